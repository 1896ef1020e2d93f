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

![tcf_bank after global placement (run r01)](doc/images/tcf_bank_place.png)

*tcf_bank after global placement, run r01: eight register files in four
columns of two, pins facing two logic channels, partition pins on the east
edge.*

## Targets and results

The targets are the block's requirements, held in `signoff/*.limits.toml`.
Each measured figure names the run that gave it (records in [runs/](runs/)).
Figures that rest on the typical-only SRAM views are estimates.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Frame time, two previous returns per pixel | at most 1,250,000 cycles | 1,186,344 (strip method); 1,175,207 for a full frame | bench `workload`; `make frame` |
| Current-scan pixel to filtered output | at most 10 cycles | 8 | every bench run |
| Latency spread | 0 | 0 | every bench run |
| core_clk | 800 MHz at SS | bank placed at -29.7 ps WNS | r01 |
| Partition utilization | 56% | bank 57.9% at global placement | r01 |
| SLVT share | at most 25% per level | bank 20.6% | r01 |
| Placed cells, all levels | about 113,000 | open: bank 6,804 (planned 20,000) | r01 |
| Macros | 35 | 35 at SLOTS = 2 | `make sizes` |
| Static IR drop | 3% per rail | not yet measured | |
| Sign-off | SIGNOFF PASS at every level | not signed off | |

## Building and testing

The project needs the installed tools of this machine kind: OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Python 3, and the sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): model self-checks, `signoff` lock, design, bench and mutants at every level, the bank through global placement with its checks, `signoff --early` at every level, and the floorplan check with its bad input |
| `make bench` | every testbench run on the RTL, from the usual and from all-ones starts |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make frame` | one full 4,096-column frame on the RTL |
| `make sizes` | bank cell counts at SLOTS = 1, 2 and 3 |
| `make place` | every level through global placement |

`build/` may be a link to a scratch disk. Every result rebuilds from the
committed files.

## Open items

Open items stand in [signoff/pending](signoff/pending) with their figures.
The design is not signed off.
