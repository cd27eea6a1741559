# Staysail-CHAN

Staysail-CHAN is the channelizer and symbol-timing block of a DVB-S2X satellite
gateway receiver. It takes one 531.25 Msample/s complex stream, splits it into
up to eight carriers with a 1,024-point overlap-save filter bank (forward FFT,
per-bin root-raised-cosine weights, a fractional-delay phase ramp applied by a
CORDIC rotator, and subband IFFTs of 16 to 256 points), tracks each carrier's
symbol timing with a Gardner loop, and sends two samples per clk_div4 cycle to
the carrier equalizers. Every received symbol reaches the east port once and in
order across the wraps of the timing delay. It is one flat ASAP7 block, top
module `chan`, at 1.0625 GHz, with 18 SRAM macros and about 71,000 cells after
routing.

![routed layout, releases 1.0 and 1.1, supply straps left out](runs/layout.png)

## Release 1.1

Release 1.1 is the commit that carries this README. Its figures come from run
14 (runs/r13_release.rst): `make signoff` from a clean checkout of commit
c67e90d with an empty HOME (later commits change only the documents and run
records), which rebuilt every stage to GDS, the timing ECO included, ended in
**SIGNOFF PASS**, wrote the hand-off views and read them back, and passed every
one of the project's own checks. The RTL, the constraints and the flow to GDS
are release 1.0's, and so is the layout, to the last figure; only the writing
of the Liberty models changed.

Changes since release 1.0:

- The bench covers the window adjustment's five open review cases (W1, W4,
  W5, W7, W10) in its `wraps` and `resets` runs. All pass on the released RTL,
  so no ECO was made. Each case's fault, put back into the RTL, is a listed
  fault that sign-off requires the bench to catch, and it does.
- The Liberty models carry none of the block's derates, which had made their
  input checks 4 to 23 ps more demanding than the flat timing. The read-back
  now compares every port arc with the flat layout and fails beyond 2 ps; they
  agree within 0.3 ps.
- Each bench run stands in a process of its own, which cut the bench's build
  from over 20 minutes to about five on this machine.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | ≤ 1,024 clk_core cycles per block | 1,024 | r14 (bench `workload`) |
| Setup at SS, both modes | ≥ 0 | +57.8 ps | r14 |
| Hold at SS and FF, both modes | ≥ 0 | +5.5 ps at FF (shift), +6.1 ps (func) | r14 |
| Die area | goal ≤ 36,000 µm² | 230.31 × 154.98 µm (35,693 µm²) | r14 |
| Starting utilization, local density | 54%, < 65% | 54.8%, 60.1% | r14 |
| Insertion delay clk_core / clk_div2 / clk_div4, SS | ≤ 350 / 420 / 420 ps | 330.6 / 329.1 / 369.6 ps | r14 |
| Skew within domains / at crossings, SS | ≤ 80 ps | 30.8 / 41.7 ps at most | r14 |
| Six clock pairs, SS and FF | ≥ 0 | all met, worst hold 21.4 ps at FF | r14 |
| SLVT share | ≤ 35% | 0.81% of 70,634 cells | r14 |
| Static IR drop, block share | ≤ 1% (7 mV) per rail | 6.18 mV VDD, 6.59 mV VSS | r14 |
| Equivalence, netlist to RTL | proved | pass; 765 of 47,268 compare points (IFFT twiddle products) rest on 20,000 random cycles | r14 |
| Equivalence, final to synthesized netlist | proved | pass, every point proved | r14 |
| DRC | no class of error beyond a stock block's | pass; the deck ran on 77 of the die's 384 windows, and 75,096 markers in 12 rules that stock blocks break too were not judged | r14 |
| LVS | clean | pass; metal and vias traced to the cells' pins, no device extraction (the kit has no LVS deck) | r14 |
| Clock-domain crossings | clean | pass | r14 |
| Bench on RTL, gate-level simulation on both netlists | 12 runs pass | pass, 24 of 24 at gate level | r14 |
| Review faults W1, W4, W5, W7, W10 | each caught | 5 of 5 caught | r14 |
| Coverage | ≥ 90% lines and branches | 98.8% lines, 96.9% branches | r14, and CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | r14, and CI |
| Liberty model against the flat layout, SS and FF | within 2 ps | within 0.3 ps | r14 |
| Scan shift, four-state reset | every chain, no unknown control output | pass, 16 chains | r14 |

Power at the sustained workload is 141.9 mW, of which the SRAMs' Liberty views
give 109.5 mW (estimates, from typical-only views).

## RTL freeze

The RTL is frozen at commit e03e57d. A first freeze (3a475cb, 128 points and
17 SRAMs) was reopened for two reasons: the requirements plan 256 points with
all 18 SRAMs, which the size rule does not argue against, and review case C2,
a symbol repeated or lost at each wrap of the timing delay, which the window
adjustment now fixes (doc/plan.rst, doc/design_review.rst). From e03e57d on, an
RTL change needs a reason from a report, a review or a failing test, and goes
in as an ECO with its own sign-off configuration. Release 1.1 needed none.

## What is closed and what is open

Closed: the specification (doc/plan.rst) and interface (doc/interface.rst) with
the window adjustment and its review, the RTL at full size, the testbench with
coverage and mutants in CI, the constraints by mode, the flow from synthesis to
GDS with its timing ECO on the routed database, the hand-off views and their
read-back against the flat timing, the integration notes (doc/integration.rst),
every case of the design review with its bench run (doc/design_review.rst),
and the project's own checks, each of which is seen to refuse a bad input
(`make checks-cases`).

Open or weak:

- The IR drop leaves 0.41 mV of the 7 mV share on VSS and 0.82 mV on VDD. Run
  11 missed VDD by 0.26 mV at an SRAM clock buffer by the north edge, which the
  clock script now places away from the row end (runs/r11_release.rst).
- Four mutants survive (the bars are met); runs/r11_release.rst gives for each
  why no port shows it. None was proved equivalent by the mutant check itself.
- The SRAMs' timing and power come from typical-only Liberty views, so every
  figure that rests on them is an estimate. Their power is 3 to 5.9 mW each,
  not the 1.5 mW that the requirements assume, and the grid was sized for it.
- The loop tracks ±1,000 ppm once locked, at the signal level and gains of the
  bench's `wraps` run; a cold start at that offset slips for about 40 blocks.
- The own clock checks at FF read the flow's one SPEF (sign-off too uses one
  set of RC rules for both corners).
- DRC, LVS and the netlist-to-RTL equivalence leave out what the targets table
  says beside them.

## Using it

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD and KLayout's Python module for pictures, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst.

| Command | What it does |
|---|---|
| `make ci` | the landing test: bench, coverage and mutants on the RTL, the flow through placement, equivalence, early sign-off, floorplan check |
| `make place` | synthesis, floorplan and placement |
| `make eco` | routing, then the timing ECO on the routed database |
| `make signoff` | every stage to GDS, the whole sign-off, the hand-off views read back, and the project's own checks |
| `make handoff` | the hand-off views under `build/flow/handoff/` (doc/integration.rst lists them) |

Build output goes to `build/`.
