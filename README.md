# Staysail-CHAN

Staysail-CHAN is the channelizer and symbol-timing block of a DVB-S2X satellite
gateway receiver. It takes one 531.25 Msample/s complex stream, splits it into
up to eight carriers with a 1,024-point overlap-save filter bank (forward FFT,
per-bin root-raised-cosine weights, a fractional-delay phase ramp applied by a
CORDIC rotator, and subband IFFTs of 16 to 128 points), tracks each carrier's
symbol timing with a Gardner loop, and sends two samples per clk_div4 cycle to
the carrier equalizers. It is one flat ASAP7 block, top module `chan`, at
1.0625 GHz, with 17 SRAM macros and about 69,000 cells after routing.

![routed layout, run 07, supply straps left out](runs/layout.png)

## Targets and results

Figures are from run 07 (runs/r07_m5_pitch_signoff.rst): the routed layout of
commit 7eb1259, a whole `signoff run signoff/chan.toml --record` on it, and the
project's own checks on the same database and netlist. Run 08 repeated the
whole sign-off on that layout with no pending row and ended in **SIGNOFF
PASS** (29 checks passed, five not applicable). Run 09, `make signoff` from a
clean checkout of commit ed3c8bf, rebuilt every level, passed sign-off with
the same figures, wrote the hand-off views and passed every own check
(runs/r08_signoff_pass.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | ≤ 1,024 clk_core cycles per block | 1,024 | r07 (bench `workload`) |
| Setup at SS, both modes | ≥ 0 | +44.3 ps | r07 |
| Hold, all corners, both modes | ≥ 0 | +3.7 ps at FF | r07 |
| Die area, placed utilization | 54% starting | 227.07 × 152.82 µm (34,582 µm²), 54.8% | r07 |
| Local density | < 65% | 58.4% | r07 |
| Insertion delay clk_core / clk_div2 / clk_div4, SS | ≤ 350 / 420 / 420 ps | 287.5 / 283.6 / 327.9 ps | r07 |
| Skew within domains / at crossings, SS | ≤ 80 ps | 27.9 / 36.5 ps at most | r07 |
| Six clock pairs, SS and FF | ≥ 0 | pass, worst hold 12.1 ps at FF | r07 |
| SLVT share | ≤ 35% | 1.02% of 68,281 cells | r07 |
| Static IR drop, block share | ≤ 1% (7 mV) per rail | 6.34 mV VDD, 6.03 mV VSS | r07 |
| DRC, LVS (metal traced), equivalence, crossings | clean | pass | r07 |
| Bench, gate-level simulation on both netlists | 12 runs pass | pass | r07 |
| Coverage | ≥ 90% lines and branches | 98.2% lines, 96.0% branches | r07, and CI |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | r07, and CI |
| Scan shift, four-state reset | every chain, no unknown control output | pass | r07 |

The die is 227.07 × 152.82 µm (34,582 µm²) with a core of 32,962 µm², and
placement fills 54.8% of the core (cells, taps and the 17 SRAMs). Power at the
workload is 133.5 mW, of which the SRAMs' Liberty views give 102 mW.

## RTL freeze

The RTL is frozen at commit 3a475cb. Run 07 and every later run use that RTL
unchanged. A change to rtl/ from here on is an ECO, with its own sign-off
configuration.

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst),
the RTL of every unit at full size, the testbench with coverage and mutants in
CI, the constraints by mode, the flow from synthesis to GDS with hand-off
views, and the project's own checks (clock trees, clock pairs, SLVT share,
utilization, scan shift and four-state reset), each of which is seen to refuse
a bad input (`make checks-cases`).

Open or weak:

- Review case C2: a τ wrap repeats or skips one received symbol, and nothing at
  the east port marks it (doc/design_review.rst).
- Five mutants survive that no bench on the functional ports can catch
  (runs/r06_reset_fix_and_grid.rst lists them with the reason for each). No run
  uses test mode.
- The SRAMs' timing and power come from typical-only Liberty views, so every
  figure that rests on them is an estimate, as sign-off notes.
- The FF corner of the clock and clock-pair checks reads the flow's one SPEF,
  extracted with a single set of RC rules.
- The IR limit is met with 0.66 mV to spare on VDD, at the SRAMs' Liberty
  power, which is two to four times the plan's 1.5 mW per SRAM.

## Using it

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD for pictures, and the synthesis, layout, simulation and equivalence
tools named in tools/README.rst.

| Command | What it does |
|---|---|
| `make ci` | the landing test: bench, coverage and mutants on the RTL, the flow through placement, equivalence, early sign-off, floorplan check |
| `make place` | synthesis, floorplan and placement |
| `make signoff` | every stage to GDS, then the whole sign-off and the project's own checks |

Build output goes to `build/`.
