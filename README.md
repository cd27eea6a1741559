# Staysail-CHAN

Staysail-CHAN is the channelizer and symbol-timing block of a DVB-S2X satellite
gateway receiver. It takes one 531.25 Msample/s complex stream, splits it into
up to eight carriers with a 1,024-point overlap-save filter bank (forward FFT,
per-bin root-raised-cosine weights, a fractional-delay phase ramp applied by a
CORDIC rotator, and subband IFFTs of 16 to 256 points, or 512 in the wideband
derivative), tracks each carrier's
symbol timing with a Gardner loop, and sends two samples per clk_div4 cycle to
the carrier equalizers. Every received symbol reaches the east port once and in
order across the wraps of the timing delay. It is one flat ASAP7 block, top
module `chan`, with 18 SRAM macros and about 72,000 cells after routing, in
three configurations of the same function, outline and pins: `chan` at
1.0625 GHz, `chan_1188` at 1.1875 GHz, and `chan_lp`, the 1.0625 GHz block
with clock gates on its SRAM clock pins, which draws 89.2 mW against 141.9 mW.
A fourth configuration, `chan_512`, is the wideband derivative with a
512-point subband IFFT for carriers up to 132.8 Mbaud, 19 SRAMs and an outline
of its own.

![routed layout, releases 1.0 and 1.1, supply straps left out](runs/layout.png)

## Since release 1.4

- The bench's `b2` run at 512 points holds a pair across a wrap of the loop,
  so that the held window count differs from the new one, moves by the bound
  with an extra beat in the block, and moves 480 slots net in two steps
  (commit 60e87ec). Run 26 (runs/r26_bench_wrap_trials.rst) ran every
  sign-off step that reads the bench on all four configurations with it.
- The interface, integration notes and specification state the register
  port's acknowledge in both modes, the shortest `rst_n` pulse, resets in
  scan capture, the pass's latency from the west port and the signal at
  which the loop's tracking figure holds (commit 18a6b1b). Nothing that the
  build reads changed.
- The release's memory sampler counts sign-off's tools for their
  configuration (commit 4a15b6e).

## Release 1.4

Release 1.4 adds the wideband derivative `chan_512` beside releases 1.1 to
1.3, at commit b9da296. Its release run is run 25
(runs/r25_release_1_4.rst): `make signoff` from a clean checkout of that
commit with an empty HOME, which exited without error after 159 minutes. It
built all four configurations to GDS, the released three to the last byte of
their earlier DEFs and `chan_512` to the picture and figures of its first
layout (run 24, runs/r24_wideband_first_layout.rst). All four ended in
**SIGNOFF PASS** with sign-off's lock check passed, so runs/signoff.csv did
not move; each wrote and read back its hand-off views and passed every one of
the project's own checks. `chan_512` holds every released target, with the
die at 37,987 µm² against the goal of 38,500 µm² and the widest carrier at
132.81 Mbaud against at least 132. The figures in its column below come from
runs 24 and 25, which agree.

Changes since release 1.3:

- The configuration `chan_512`: the released RTL with the top's default
  `IFFT_MAX_POINTS` set to 512 and the patch eco/chan_512_slope_hold.patch,
  both applied by make to a copy under `build/rtl_512/`. The patch makes the
  weighting pass hold a carrier's slope from its first slot, together with its
  window count, so that a start slot moved down by more than the new rule
  allows leaves the carrier on the earlier pair for one block rather than
  splitting it between two slopes. Its own constraints (the released ones,
  read unchanged), flow settings (outline from its netlist, the grade's grid
  pitches), sign-off configuration (signoff/chan_512.toml, with the locked
  signoff/chan_512.limits.toml) and hand-off views (`build/flow/handoff_512/`).
- The bench is no longer locked. It takes the size from a define that each
  configuration's design file sets (256 where none is), since sign-off's bench
  cannot override parameters; at 512 points `sizes`, `workload` and `b2` carry
  512-point carriers, the workload prints the widest carrier's symbol rate and
  `b2` checks the rule on moves (doc/interface.rst) and prints the measured
  loop latency. At 256 points every run and every mutant gives what it gave.
- `make signoff` runs the four configurations in two lanes, and a lock keeps
  every other configuration's sign-off and checks from running beside
  `chan`'s sign-off; each configuration's peak memory is sampled
  (`scripts/memory_by_grade.py`). `make ci` has a fourth lane for `chan_512`.

## Release 1.3

Release 1.3 adds the low-power configuration `chan_lp` beside releases 1.1
and 1.2, at commit 797b21c. Its release run is run 23
(runs/r23_release_1_3.rst): `make signoff CPUS=0-6 THREADS=7` from a clean
checkout of that commit with an empty HOME, which exited without error after
202 minutes. It built all three configurations to GDS, the timing ECO
included, each to the last byte of its earlier DEF (`chan` run 14's,
`chan_1188` run 19's, `chan_lp` run 21's, runs/r21_low_power.rst). All three
ended in **SIGNOFF PASS** with their earlier figures and sign-off's lock
check passed, so runs/signoff.csv did not move; each wrote and read back its
hand-off views and passed every one of the project's own checks. Release
1.3's first commit, 0beff5c, signed off the same way in run 22
(runs/r22_release_1_3.rst), but its make steps failed after sign-off on a
missing checks folder; commit 4e7eba4 mends that, and nothing else that the
build reads changed since 0beff5c.

Changes since release 1.2:

- The configuration `chan_lp`: the released RTL with the patch in `eco/`,
  which make applies to a copy under `build/rtl_lp/`. An ICGx8DC gate in a
  wrapper of its own (`chan_macro_clock_gate`) stands in front of each of the
  29 clock pins of the 16 SRAMs whose ports idle, opened by that port's
  enable, or by scan_en, which now reaches every unit that holds SRAMs. The
  IFFT's two register files are enabled on every cycle and stay ungated. Its
  own constraints (the released ones, read unchanged), flow settings, sign-off
  configuration (signoff/chan_lp.toml, with the locked
  signoff/chan_lp.limits.toml) and hand-off views (`build/flow/handoff_lp/`).
- The clock scripts find each SRAM clock gate by query, take its clock pin off
  the network before the tree and stand it where the released block has the
  pin's buffer. The released layouts come out as before.
- New measurements: power by class, unit and SRAM with each SRAM port's enable
  duty (`scripts/power_breakdown.py`, after each sign-off), insertion and
  enable slack of every SRAM clock pin (`make macro-clocks`), a bound on gates
  for register groups (`scripts/gating_estimate.py`) and a power recovery
  experiment on the routed design (`make recover-experiment GRADE=chan_lp`).
  The four-state reset simulation checks every gate's enable and gated clock.
- `make signoff` takes all three configurations, the low-power one on cores of
  its own beside the released grades, and `make ci` runs in three lanes.
- The documents say which part of each power figure rests on the SRAMs'
  views: 27 mW of the released block's SRAM power is the requirement's 1.5 mW
  per SRAM, which sign-off adds, not the views.

| Target | Limit | `chan`, 1.0625 GHz (run 14) | `chan_1188`, 1.1875 GHz (run 19) | `chan_lp`, 1.0625 GHz (run 21, repeated by runs 22, 23 and 25) | `chan_512`, 512 points, 1.0625 GHz (run 24, repeated by run 25) |
|---|---|---|---|---|---|
| Power at the sustained workload | `chan_lp`: ≤ 100 mW | 141.9 mW | 158.4 mW | 89.2 mW | 151.7 mW (recorded, not bounded) |
| Throughput, sustained workload | ≤ 1,024 clk_core cycles per block | 1,024 | 1,024 | 1,024 | 1,024 |
| Setup at SS, both modes | ≥ 0 | +57.8 ps | +45.1 ps | +43.3 ps | +50.0 ps |
| Hold at SS and FF, both modes | ≥ 0 | +5.5 ps at FF (shift), +6.1 ps (func) | +3.2 ps at FF (shift), +9.4 ps (func) | +5.0 ps at FF (shift), +7.2 ps (func) | +7.3 ps at FF (shift), +4.9 ps (func) |
| Die area | goal ≤ 36,000 µm² | 230.31 × 154.98 µm (35,693 µm²) | the same | the same | 237.65 × 159.84 µm (37,987 µm²), goal ≤ 38,500 µm² |
| Starting utilization, local density | 54%, < 65% | 54.8%, 60.1% | 55.3%, 60.8% | 54.7%, 58.8% | 54.8%, 60.6% |
| Insertion delay clk_core / clk_div2 / clk_div4, SS | ≤ 350 / 420 / 420 ps | 330.6 / 329.1 / 369.6 ps | 297.7 / 288.4 / 336.2 ps | 339.9 / 345.9 / 365.5 ps | 307.7 / 288.5 / 319.4 ps |
| Skew within domains / at crossings, SS | ≤ 80 ps | 30.8 / 41.7 ps at most | 33.7 / 31.0 ps at most | 48.8 / 53.0 ps at most | 32.0 / 37.3 ps at most |
| Six clock pairs, SS and FF | ≥ 0 | all met, worst hold 21.4 ps at FF | all met, worst hold 17.2 ps at FF | all met, worst hold 21.0 ps at FF | all met, worst hold 22.2 ps at FF |
| SLVT share | ≤ 35% | 0.81% of 70,634 cells | 1.34% of 73,000 cells | 1.14% of 71,710 cells | 1.17% of 77,285 cells |
| Static IR drop, block share | ≤ 1% (7 mV) per rail | 6.18 mV VDD, 6.59 mV VSS | 5.82 mV VDD, 5.93 mV VSS | 5.53 mV VDD, 6.47 mV VSS | 5.59 mV VDD, 5.45 mV VSS |
| Equivalence, netlist to RTL | proved | pass; 765 of 47,268 compare points rest on 20,000 random cycles | pass; 770 of 47,267 compare points rest on 20,000 random cycles | pass; 756 of 47,297 rest on 20,000 random cycles; the placed netlist proved equal to the patched RTL by the project's own job | pass; 970 of 50,180 compare points rest on 20,000 random cycles |
| Equivalence, final to synthesized netlist | proved | pass, every point proved | pass, every point proved | pass, every point proved | pass, every point proved |
| DRC | no class of error beyond a stock block's | pass; 77 of 384 windows, 75,096 markers in 12 stock-block rules not judged | pass; 77 of 384 windows, 92,350 markers in 14 stock-block rules not judged | pass; 77 of 384 windows, 75,288 markers in 13 stock-block rules not judged | pass; 77 of 384 windows, 99,690 markers in 13 stock-block rules not judged |
| LVS | clean | pass; metal and vias traced to the cells' pins, no device extraction | the same | the same | the same |
| Clock-domain crossings | clean | pass | pass | pass | pass |
| Bench on RTL, gate-level simulation on both netlists | 12 runs pass | pass, 24 of 24 at gate level | pass, 24 of 24 at gate level | pass on the patched RTL, 24 of 24 at gate level | pass on the 512-point RTL, 24 of 24 at gate level |
| Review faults W1, W4, W5, W7, W10 | each caught | 5 of 5 caught | planted by `chan` only (same RTL) | planted by `chan` only (the patch leaves the timing loop as it is) | planted by `chan` only (the copy takes the timing loop unchanged) |
| Coverage | ≥ 90% lines and branches | 98.8% lines, 96.9% branches | the same | the same, on the patched RTL | 98.8% lines, 97.2% branches, on the 512-point RTL |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 29 of 30, 18 of 20 | 28 of 30, 18 of 20, on the 512-point RTL |
| Liberty model against the flat layout, SS and FF | within 2 ps | within 0.3 ps | within 0.3 ps | within 0.4 ps | within 0.3 ps |
| Scan shift, four-state reset | every chain, no unknown control output | pass, 16 chains | pass, 16 chains | pass, 16 chains; every SRAM gate's enable and gated clock known | pass, 16 chains |
| Widest carrier's symbol rate, workload | `chan_512`: ≥ 132 Mbaud | 66.4 Mbaud by design (256 points) | the same | the same | 132.81 Mbaud |
| SRAMs | 18; 19 in `chan_512` | 18 | 18 | 18 | 19 |

Power at the sustained workload by part, in mW, from sign-off (the SRAMs'
views are typical only, so every figure that rests on them is an estimate):

| Part | `chan` (run 14) | `chan_1188` (run 19) | `chan_lp` (runs 21 to 23) | `chan_512` (runs 24 and 25) |
|---|---|---|---|---|
| Standard cells: clock / sequential / combinational | 7.1 / 18.1 / 7.2 | 8.0 / 20.1 / 8.1 | 6.8 / 18.1 / 7.2 | 7.7 / 19.4 / 7.7 |
| SRAMs, from their views | 82.5 | 92.0 | 30.1 | 88.4 |
| SRAMs, added by sign-off (1.5 mW each, 1.68 in the grade) | 27.0 | 30.2 | 27.0 | 28.5 |
| Total | 141.9 | 158.4 | 89.2 | 151.7 |

The views charge an SRAM clock edge whose port is disabled like an access, so
on silicon the released block draws less and the gates save less than the
52.4 mW that these figures show (doc/plan.rst, "Low-power configuration").

## Release 1.2

Release 1.2 adds the 1.1875 GHz grade `chan_1188` beside the released block.
Its figures come from run 19 (runs/r19_release_1_2.rst): `make signoff
CPUS=0-6 THREADS=7` from a clean checkout of commit d9590b2 with an empty
HOME, which built both grades to GDS, the timing ECO included, and ended in
**SIGNOFF PASS** for each, wrote both sets of hand-off views and read them
back, and passed every one of the project's own checks for both. Later commits
change only the documents, run records and two measurement scripts. The
`chan` grade rebuilt run 14's layout to the last byte of its DEF, and its
recorded figures did not move. Run 20 (runs/r20_signoff_again.rst) repeated
`make signoff` on commit 0070d6c, with an empty build folder and the sign-off
command as now installed (1.6d): both grades again ended in SIGNOFF PASS with
run 19's figures.

Changes since release 1.1:

- The grade `chan_1188`: clk_core at 842.105 ps with the divided clocks
  following it, the released uncertainties and port budgets, synthesized and
  laid out for its own period in the released core, with its own sign-off
  configuration (signoff/chan_1188.toml) and hand-off views
  (`build/flow/handoff_1188/`). No RTL change, no SLVT on data cells and no
  clock change was needed (runs/r15_grade_first_layouts.rst).
- The constraints take clk_core's period from the grade's file
  (constraints/chan_1188.sdc); the reset bound and the scan ends' budget in
  `func` follow it.
- The grade's grid has its core M5 and M6 straps at 2.16 µm and its SRAM M5
  straps at 0.54 µm, for 19/17 of the released power, and its flow repairs the
  scan_en and test_mode trees again after hold repair.
- The Makefile builds the grade named by `GRADE` (default `chan`); `make ci`
  and `make signoff` take both.

Its targets stand in the table above.

## RTL freeze

The RTL is frozen at commit e03e57d. A first freeze (3a475cb, 128 points and
17 SRAMs) was reopened for two reasons: the requirements plan 256 points with
all 18 SRAMs, which the size rule does not argue against, and review case C2,
a symbol repeated or lost at each wrap of the timing delay, which the window
adjustment now fixes (doc/plan.rst, doc/design_review.rst). From e03e57d on, an
RTL change needs a reason from a report, a review or a failing test, and goes
in as an ECO with its own sign-off configuration. Releases 1.1 and 1.2 needed
none. Release 1.3's configuration `chan_lp` changes the RTL by the patch in
`eco/`, which make applies to a copy; the released RTL is not edited, and the
patch was read by a reviewer who had no part in it (doc/design_review.rst).

## What is closed and what is open

Closed: the specification (doc/plan.rst) and interface (doc/interface.rst) with
the window adjustment and its review, the RTL at full size, the testbench with
coverage and mutants in CI, the constraints by mode for all four
configurations, the flow from synthesis to GDS with its timing ECO on the
routed database, the low-power configuration within its 100 mW budget, the
wideband derivative signed off on its own with its rule on moves, the
hand-off views of all four and their read-back against the flat timing, the
integration notes (doc/integration.rst), every case of the design review with
its bench run or layout run (doc/design_review.rst), and the project's own
checks, each of which is seen to refuse a bad input (`make checks-cases`).

Open or weak:

- The grade's hold margin at FF is 3.2 ps in shift, at the head of chain 2,
  2.3 ps less than the released block's. The ECO aims at 10 ps in the flow's
  view, which reads hold better than sign-off: the layout tool's extraction
  puts 8.9% more capacitance on the median net and 28.6% more on the clock
  nets (2.9 ps of the gap at that end), and its session reads the port
  budget's reference register 3.5 ps later (run 20). A larger margin would
  pad a wall of over a thousand ends between 10 and 15 ps; on the released
  block a 15 ps margin bought 2.7 ps for 965 buffers (run 10), so neither
  grade takes it.
- The IR drop leaves 0.41 mV of the 7 mV share on VSS and 0.82 mV on VDD in
  `chan`, about 1.1 mV on each rail in `chan_1188`, and 0.53 mV on VSS in
  `chan_lp`, which keeps the released grid and the 1.5 mW per SRAM.
- `chan_lp`'s clk_core insertion keeps 10.1 ps under its 350 ps cap (at an FFT
  flop), against 19.4 ps in the released layout, and its worst skew at the
  crossing registers is 53.0 ps of 80.
- Four mutants survive in `chan` and `chan_1188`, three in `chan_lp` (the bars
  are met); runs/r11_release.rst gives for each why no port shows it. None was
  proved equivalent by the mutant check itself.
- `chan_lp`'s saving rests on the SRAMs' views, which charge a disabled edge
  like an access; on silicon it is smaller. Of the smaller levers none is
  kept: downsizing after routing gained 0.08 mW, and gates on register groups
  (at most 1.94 mW) and a leaner clock tree were bounded but not tried
  (runs/r21_low_power.rst).
- The SRAMs' timing and power come from typical-only Liberty views, so every
  figure that rests on them is an estimate. Their power is 3 to 5.9 mW each,
  not the 1.5 mW that the requirements assume, and the grids were sized for it.
- The loop tracks ±1,000 ppm once locked, at the bench's `wraps` signal (QPSK
  at a rolloff of 1.0, on-time samples near 23,000 on each component) and
  gains; a cold start at that offset slips for about 40 blocks. Gains that
  track at the DVB-S2X rolloffs (0.35 and below) have not been established.
- The own clock checks read the flow's one SPEF at SS and FF (sign-off too
  uses one set of RC rules for both corners), whose wires carry more
  capacitance than sign-off's extraction of the same layout (run 20): their
  insertion delays lean long, and their hold figures at FF a few ps high.
- DRC, LVS and the netlist-to-RTL equivalence leave out what the targets table
  says beside them.
- The release run fits this machine's memory with almost no room: in run 25
  the lock kept every other sign-off away from `chan`'s, yet the machine
  peaked at 46.8 GB of 47 GB during `chan`'s faults step, with only a bench
  task on one core beside it, and at 42.7 GB with two other sign-offs side by
  side (review finding D2). Run 25's memory by configuration undercounts
  sign-off's tools; the mended sampler is not yet measured in a release run.
- Hold at FF inside the block keeps 3.2 to 7.2 ps, which is of the size by
  which a top's flat timing has been seen to read a block's hold worse than
  the block alone (doc/integration.rst); the block was not timed inside a top.
- The review faults are planted by the released configuration only, since the
  grade shares its RTL and the low-power and 512-point copies take the timing
  loop unchanged; CI runs coverage and mutants in the released configuration
  only, and the bench on all three RTLs.
- Release 1.4's sign-off ran the bench of commit b9da296; the `b2` trials
  added after it passed every step that reads the bench in run 26, which is
  not a whole sign-off run.
- `chan_512`'s rule on moves rests on the loop latency measured on the
  arrangements of a probe and of the bench (at most 1,601 cycles, for the
  512-point carrier itself); a move of 432 slots stays in time up to 1,616,
  and the plan's budget for arrangements not measured is 1,688. A move that is
  late keeps the carrier on the earlier slope for one block and loses no
  symbol.
- `chan_512`'s bench holds a pair across a wrap up only; a held pair across a
  wrap down (a beat left out) is not run (doc/design_review.rst, B1). The
  outcomes of its moves come from the model's fitted store delay, with about
  15 cycles of margin at the bound with an extra beat.
- `chan_512`'s twelve bench runs took 21.0 s (run 25) and 24.2 s with the
  added trials (run 26) of the 40 s that sign-off allows for them together,
  and its hold at FF keeps 4.9 ps in `func` at a scan input's port budget.

## Using it

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD and KLayout's Python module for pictures, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst.

| Command | What it does |
|---|---|
| `make ci` | the landing test: bench, coverage and mutants on the released RTL, the bench on the low-power and the 512-point RTL, and for each configuration the flow through placement, equivalence, early sign-off and the floorplan check (in four lanes side by side on a machine of 15 cores or more) |
| `make place GRADE=chan_lp` | synthesis, floorplan and placement of one configuration (`chan` by default; `chan_1188`, `chan_lp`, `chan_512`) |
| `make eco GRADE=...` | routing, then the timing ECO on the routed database |
| `make signoff` | all four configurations to GDS, the whole sign-off, the hand-off views read back, and the project's own checks, with each configuration's peak memory and times |
| `make hold-margins`, `make spef-compare`, `make macro-clocks` | measurements for the run records: hold endpoints under each margin at FF, two extractions' parasitics side by side, and each SRAM clock pin's insertion and gate |
| `make recover-experiment GRADE=chan_lp` | the power recovery lever on a copy of the routed design, with sign-off's power and timing on it |
| `make handoff GRADE=...` | the hand-off views under `build/flow/handoff/`, `build/flow/handoff_1188/`, `build/flow/handoff_lp/` or `build/flow/handoff_512/` (doc/integration.rst lists them) |

Build output goes to `build/`.
