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

![tcf_top after global placement (run r06)](doc/images/tcf_top_place.png)

*tcf_top after global placement, run r06: the four banks at the corners,
the warp lying in the centre column at the north, the top's own logic south
of it; shading is cell density.*

## Targets and results

The targets are the block's requirements, held in `signoff/*.limits.toml`.
Each measured figure names the run that gave it (records in [runs/](runs/)).
Figures that rest on the typical-only SRAM views are estimates.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Frame time, two previous returns per pixel | at most 1,250,000 cycles | 1,186,344 (strip method); 1,175,207 for a full frame | bench `workload`; `make frame` |
| Current-scan pixel to filtered output | at most 10 cycles | 8 | every bench run |
| Latency spread | 0 | 0 | every bench run |
| core_clk 800 MHz at SS, tcf_bank | slack >= 0 | +82.4 ps at global placement (ideal clocks) | r08 |
| core_clk 800 MHz at SS, tcf_warp | slack >= 0 | +21.7 ps at global placement | r05 |
| core_clk 800 MHz at SS, tcf_top | slack >= 0 | -13.1 ps at global placement | r09 |
| Bank loop margin for the ECO | 60 ps after hold padding | +82.4 ps before the clock tree | r08 |
| Partition utilization | 56% | bank 57.1%, warp 55.8% at global placement | r08, r05 |
| Partition aspect | at most 1.5:1 | bank 1.02, warp 1.30 | r08, r05 |
| Die aspect, channels | about 2:1, at most 10 um | 1.91:1 core, channels 9.7 to 9.9 um | r06 |
| SLVT share | at most 25% per level | bank 23.5%, warp 18.0%, top 11.4% | r08, r05, r06 |
| Placed cells, all levels | about 113,000 | about 99,000 (open) | r05, r06, r08 |
| Macros | 35 | 35 at SLOTS = 2 | `make sizes` |
| Static IR drop | 3% per rail (0.6% per partition, 2.4% top) | not yet measured | |
| Sign-off | SIGNOFF PASS at every level | not signed off | |

## Building and testing

The project needs the installed tools of this machine kind: OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Python 3, and the sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): model self-checks, the four-state reset check and its bad input, `signoff` lock, design, bench and mutants at every level, the bank through global placement with its checks, `signoff --early` at every level, and the floorplan check with its bad input |
| `make xcheck` | four-state Icarus run: no control output unknown after reset (`xcheck-bad` shows it fails on a bad input) |
| `make bench` | every testbench run on the RTL, from the usual and from all-ones starts |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make frame` | one full 4,096-column frame on the RTL |
| `make sizes` | bank cell counts at SLOTS = 1, 2 and 3 |
| `make place` | every level through global placement |

`build/` may be a link to a scratch disk. Every result rebuilds from the
committed files.

## Open items

Open items stand in [signoff/pending](signoff/pending) with their figures.
The design is not signed off: no level has been routed, and the whole
`signoff` run, flat timing, static IR drop and the scan shift simulation
are still to come. Figures at global placement use ideal clocks and the
typical-only SRAM views with a 10% derate, so they are estimates.
