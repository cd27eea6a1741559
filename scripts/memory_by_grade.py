#!/usr/bin/env python3
"""Peak memory of each configuration during a release run.

Usage: memory_by_grade.py LOG [SECONDS]

Every SECONDS (10) the resident memory of every process is summed by the
configuration that make names in its environment (GRADE=... in MAKEFLAGS),
or else in that of its nearest ancestor that has one, since sign-off starts
its tools with an environment of its own. A line with those sums and the
machine's used memory is appended to LOG.
The script ends when its parent ends or on SIGTERM, and then appends the peak
of each configuration and of the machine, with the time at which each peak
was seen. A sample that can't be read ends the script with an error.
"""

import os
import re
import signal
import sys
import time

GRADE = re.compile(rb"(?:^| )GRADE=(\S+)")


def grade_of(pid):
    try:
        with open(f"/proc/{pid}/environ", "rb") as handle:
            environ = handle.read().split(b"\0")
    except (FileNotFoundError, ProcessLookupError, PermissionError):
        return None
    for entry in environ:
        if entry.startswith(b"MAKEFLAGS="):
            found = GRADE.search(entry[len(b"MAKEFLAGS="):])
            if found:
                return found.group(1).decode()
    return None


def resident_kib(pid):
    try:
        with open(f"/proc/{pid}/status") as handle:
            for line in handle:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except (FileNotFoundError, ProcessLookupError):
        return 0
    return 0


def machine_used_kib():
    fields = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    return fields["MemTotal"] - fields["MemAvailable"]


def parent_of(pid):
    try:
        with open(f"/proc/{pid}/stat") as handle:
            fields = handle.read().rsplit(")", 1)[1].split()
    except (FileNotFoundError, ProcessLookupError):
        return None
    return fields[1]


def sample():
    pids = [entry for entry in os.listdir("/proc") if entry.isdigit()]
    own = {pid: grade_of(pid) for pid in pids}
    parents = {pid: parent_of(pid) for pid in pids}
    by_grade = {}
    for pid in pids:
        ancestor = pid
        seen = set()
        while ancestor in own and own[ancestor] is None and ancestor not in seen:
            seen.add(ancestor)
            ancestor = parents.get(ancestor)
        grade = own.get(ancestor)
        if grade is not None:
            by_grade[grade] = by_grade.get(grade, 0) + resident_kib(pid)
    return by_grade, machine_used_kib()


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip().splitlines()[2])
    log_path = sys.argv[1]
    period = float(sys.argv[2]) if len(sys.argv) == 3 else 10.0
    parent = os.getppid()
    peaks = {}
    stopping = []
    signal.signal(signal.SIGTERM, lambda *_: stopping.append(True))

    with open(log_path, "a") as log:
        while not stopping and os.getppid() == parent:
            stamp = time.strftime("%Y-%m-%d %H:%M:%S")
            by_grade, used = sample()
            by_grade["machine"] = used
            for name, kib in by_grade.items():
                if kib > peaks.get(name, (0, ""))[0]:
                    peaks[name] = (kib, stamp)
            log.write(stamp + " " + " ".join(f"{name}={kib / 1048576:.1f}GB"
                                             for name, kib in sorted(by_grade.items())) + "\n")
            log.flush()
            time.sleep(period)
        if not peaks:
            log.write("MEMORY no sample was taken\n")
            sys.exit(1)
        for name, (kib, stamp) in sorted(peaks.items()):
            log.write(f"MEMORY peak {name} {kib / 1048576:.1f} GB at {stamp}\n")


if __name__ == "__main__":
    main()
