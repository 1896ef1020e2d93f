# Lanarkite-TCF temporal consistency filter

Lanarkite-TCF confirms or demotes each return of a lidar scan by comparing
it with the previous frame, warped into the current sensor pose. It filters
one head's 128 x 4,096 range image per frame on the central perception
processor, ahead of object detection. It is implemented in ASAP7 at an
800 MHz core clock (SS, 0.63 V, 100 C) as three levels: `tcf_top`, the warp
partition `tcf_warp` (placed once) and the bank partition `tcf_bank`
(placed four times), with 35 SRAM macros. The function, pipeline, clocking
and floorplan are specified in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).

![tcf_top routed (run r19)](doc/images/tcf_top_gds.png)

*tcf_top routed, run r19, drawn from its GDS with KLayout: the four banks
at the corners with their register files, the warp lying in the centre
column at the north, the top's M7 signals in orange, the M8 and M9 grid
faint.*

## Targets and results

The targets are the block's requirements, held in `signoff/*.limits.toml`.
Each measured figure names the run that gave it (records in [runs/](runs/)).
Figures that rest on the typical-only SRAM views are estimates.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Frame time, two previous returns per pixel | at most 1,250,000 cycles | 1,186,344 (strip method); 1,175,207 for a full frame | bench `workload`; `make frame` |
| Current-scan pixel to filtered output | at most 10 cycles | 8 | every bench run |
| Latency spread | 0 | 0 | every bench run |
| core_clk 800 MHz at SS, tcf_bank | slack >= 0 | +79.4 ps setup at SS, +9.8 ps hold at FF, routed, signoff | r20 |
| core_clk 800 MHz at SS, tcf_warp | slack >= 0 | +12.0 ps setup at SS, +7.1 ps hold at FF, routed, signoff | r20 |
| core_clk 800 MHz at SS, tcf_top | slack >= 0 | -29.0 ps setup at SS, -8.7 ps hold at FF (open, on the partitions of r19) | r19 |
| Bank loop margin for the ECO | 60 ps at SS after hold repair | +79.4 ps on 640 loop endpoints | r20 (`make loop-slack`) |
| Placement density around the bank loop | below 65% | 61.4% in the densest 5 um bin | r20 (`make loop-density`) |
| Partition outline | 56% of routed cell and macro area, die within 2% of the specification | bank die 80.5 x 79.3 um (6,383.6 um2, 56.1% used); warp die 147.8 x 114.1 um (16,864 um2, 56.3% used) | r20 |
| Partition aspect | at most 1.5:1 | bank 1.02, warp 1.30 | r20 |
| Die aspect, channels | about 2:1, at most 10 um | 1.88:1 (329.1 x 174.7 um), channels 9.8 um; the frozen 338.7 x 178.7 um die is not yet built | r19 |
| SLVT share | at most 25% per level | bank 21.7%, warp 16.5%, top 10.7% | r19 (`make targets`) |
| Placed cells, all levels | about 113,000 | 116,624 (+3.2%, taps and fill left out) | r19 (`make targets`) |
| Macros | 35 | 35 at SLOTS = 2 | r19 (`make targets`) |
| Flat timing across the levels | slack >= 0 | -30.1 ps setup at SS (the top's current-scan input paths), -20.4 ps hold in shift at SS | `make flat-timing` on r19 |
| Scan shift through every chain | every chain | pass: 4 bank, 4 warp and 8 top chains through the partitions | `make scan-shift-*` on r19 |
| Static IR drop | 0.6% per partition, 2.4% top, 3% total | bank 0.49%, warp 0.28%, top 0.36% (r19) | r20 |
| Sign-off | SIGNOFF PASS at every level | bank SIGNOFF PASS (r20); warp passes every check, and its whole run failed only on a pending row left from r19 that nothing failed under any more; top not rebuilt on the frozen outline, its r19 run failed drc and was open on slack, slew and levels | r20, r19 |

## Building and testing

The project needs the installed tools of this machine kind: OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, Python 3, and the sign-off command `signoff`, which
is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): model self-checks, the four-state reset check and its bad input, `signoff` lock, design, bench, mutants and coverage at every level, the bank through global placement with its checks, `signoff --early` at every level, and the floorplan check with its bad input |
| `make signoff` | every level from a clean checkout to GDS, ECO aside: bank and warp side by side, each with its views and sign-off files, then their `signoff` runs beside the top's build, the top's run and the project's own checks. Each level is built once and kept while the content key of its inputs (`scripts/stage_key.py`) is unchanged, so an interrupted run resumes at the first level not built. The partitions took 3 h 15 min side by side and the top 2 h 9 min in run r19, the warp's clock tree 40 minutes less in r20; the whole command has not yet run in one piece |
| `make bench` | every testbench run on the RTL, from the usual and from all-ones starts |
| `make xcheck` | four-state Icarus run: no control output unknown after reset (`xcheck-bad` shows it fails on a bad input) |
| `make scan-shift LEVEL=bank` | shifts a pattern through every chain of a level's final netlist in Icarus (`scan-shift-bad`) |
| `make flat-timing` | setup and hold across all levels in OpenSTA, SS and FF, both modes (`flat-timing-bad`) |
| `make targets` | SLVT share, placed cells, macros and the IR split (`targets-bad`) |
| `make clock-report LEVEL=top` | insertion delay and skew of a level's tree |
| `make loop-density` | placement density beside the bank loop, for the ECO (`loop-density-bad`) |
| `make loop-slack` | worst setup slack of the bank loop at SS on the routed bank with its sign-off parasitics (`loop-slack-bad`) |
| `make layout-pictures` | small PNGs of every level's routed GDS, drawn with KLayout, in `doc/images/` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make frame` | one full 4,096-column frame on the RTL |
| `make sizes` | bank cell counts at SLOTS = 1, 2 and 3 |
| `make place` | every level through global placement |

`build/` may be a link to a scratch disk. Every result rebuilds from the
committed files.

## Status

The RTL is frozen (specification, section 12): a later change needs a
reason from a report, a review or a failing test. The partitions have been
rebuilt on the outlines fixed at RTL freeze (run r20). The bank is signed
off (SIGNOFF PASS). The warp passes every check, port register skew included (38.7 ps against 62.5 ps), and its whole run failed only on a stale pending row. The top has not been rebuilt on the frozen
outline. Its last whole run (r19, on the earlier partitions) broke M4.W.3,
whose cause was in the partitions' memory grid and is removed, and missed
setup on the current-scan inputs, which the queue now takes from a
register. A top built on the r20 bank (exploration run x1) stopped at
global routing on a scan link's hold. The design is not signed off. Each
miss stands in [signoff/pending](signoff/pending) with its figure and
cause. Figures rest on the typical-only SRAM views with a 10% derate, so
they are estimates.
