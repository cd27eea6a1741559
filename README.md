# Staysail-CHAN

Staysail-CHAN is the channelizer and symbol-timing block of a DVB-S2X satellite
gateway receiver. It takes one 531.25 Msample/s complex stream, splits it into
up to eight carriers with a 1,024-point overlap-save filter bank (forward FFT,
per-bin root-raised-cosine weights, a fractional-delay phase ramp applied by a
CORDIC rotator, and subband IFFTs of 16 to 128 points), tracks each carrier's
symbol timing with a Gardner loop, and sends two samples per clk_div4 cycle to
the carrier equalizers. It is one flat ASAP7 block, top module `chan`, at
1.0625 GHz, with 17 SRAM macros and about 69,000 cells after routing.

![routed layout, run 04](runs/layout.png)

## Targets and results

Figures are from run 04 (runs/r04_first_signoff.rst), the routed layout of
commit e0a9808, unless another run is named. Nothing is signed off yet: the
whole sign-off run ends in SIGNOFF FAIL, and every miss stands in
signoff/pending with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | ≤ 1,024 clk_core cycles per block | 1,024 | r04 (bench `workload`) |
| Setup at SS, both modes | ≥ 0 | +52.4 ps | r04 |
| Hold, all corners, both modes | ≥ 0 | −6.4 ps at FF on a scan input (open) | r04 |
| Die area, placed utilization | 54% starting | 226.7 × 152.6 µm (34,701 µm²), 54.7% | r04, r02 check in CI |
| Local density | < 65% | 58.2% | r04 |
| Insertion delay clk_core / clk_div2 / clk_div4, SS | ≤ 350 / 420 / 420 ps | 300.8 / 281.4 / 334.7 ps | r04 |
| Skew within domains / at crossings, SS | ≤ 80 ps | 24.6 / 43.2 ps at most | r04 |
| Six clock pairs, SS and FF | ≥ 0 | pass, worst hold 19.3 ps | r04 |
| SLVT share | ≤ 35% | 1.20% | r04 |
| Static IR drop, block share | ≤ 1% per rail | 3.18% VDD, 4.26% VSS (open) | r04 |
| DRC, LVS (metal traced), equivalence, crossings | clean | pass | r04 |
| Bench | 12 runs pass | 12 pass (`make ci-function` at commit b713c0b); in r04, 5 failed | CI |
| Coverage, mutants | ≥ 90% lines and branches | not yet measured (need every run to pass) | |

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface (doc/interface.rst), the
RTL of every unit at full size, the constraints by mode, the flow from
synthesis to GDS with hand-off views, and the project's own checks (clock
trees, clock pairs, SLVT share, utilization, scan shift and four-state reset),
each of which is seen to refuse a bad input (`make checks-cases`).

Open: coverage, mutants (the unmutated baseline fails the resets run on the
netlist that mutation reads) and gate-level simulation on the new RTL; the
routed layout predates the last RTL fixes (b713c0b) and has to be rebuilt;
hold on two scan inputs (a fix is in the flow, not yet through sign-off); IR
drop, which needs a denser grid over the macro rows; review case C2 (a τ wrap
repeats or skips a symbol). The RTL is not frozen yet, since coverage and
mutants may still call for RTL changes. See signoff/pending and
doc/design_review.rst.

## Using it

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD for pictures, and the synthesis, layout, simulation and equivalence
tools named in tools/README.rst.

| Command | What it does |
|---|---|
| `make ci` | the landing test: function checks on the RTL, the flow through placement, equivalence, early sign-off, floorplan check |
| `make place` | synthesis, floorplan and placement |
| `make signoff` | every stage to GDS, then the whole sign-off and the project's own checks |

Build output goes to `build/`.
