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

![tcf_top routed (run r19)](doc/images/tcf_top_final.png)

*tcf_top routed, run r19: the four banks at the corners, the warp lying in
the centre column at the north, the top's own logic south of it; shading
is cell density.*

## Targets and results

The targets are the block's requirements, held in `signoff/*.limits.toml`.
Each measured figure names the run that gave it (records in [runs/](runs/)).
Figures that rest on the typical-only SRAM views are estimates.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Frame time, two previous returns per pixel | at most 1,250,000 cycles | 1,186,344 (strip method); 1,175,207 for a full frame | bench `workload`; `make frame` |
| Current-scan pixel to filtered output | at most 10 cycles | 8 | every bench run |
| Latency spread | 0 | 0 | every bench run |
| core_clk 800 MHz at SS, tcf_bank | slack >= 0 | +65.1 ps setup at SS, +2.1 ps hold at FF, routed, signoff | r19 |
| core_clk 800 MHz at SS, tcf_warp | slack >= 0 | +12.1 ps setup at SS, +3.4 ps hold at FF, routed, signoff | r19 |
| core_clk 800 MHz at SS, tcf_top | slack >= 0 | -29.0 ps setup at SS, -8.7 ps hold at FF (open) | r19 |
| Bank loop margin for the ECO | 60 ps at SS after hold repair | at least +65.1 ps (the bank's worst path, SRAM read to a vote result register) | r19 |
| Placement density around the bank loop | below 65% | 64.2% in the densest 5 um bin | r19 (`make loop-density`) |
| Partition utilization | 56% | bank 59.4%, warp 60.3% after routing (outlines at 56% in the specification, section 9) | r19 |
| Partition aspect | at most 1.5:1 | bank 1.02, warp 1.30 | r19 |
| Die aspect, channels | about 2:1, at most 10 um | 1.91:1 core, channels 9.7 to 9.9 um | r06 |
| SLVT share | at most 25% per level | bank 21.7%, warp 16.5%, top 10.7% | r19 (`make targets`) |
| Placed cells, all levels | about 113,000 | 116,624 (+3.2%, taps and fill left out) | r19 (`make targets`) |
| Macros | 35 | 35 at SLOTS = 2 | r19 (`make targets`) |
| Flat timing across the levels | slack >= 0 | -30.1 ps setup at SS (the top's current-scan input paths), -20.4 ps hold in shift at SS | `make flat-timing` on r19 |
| Scan shift through every chain | every chain | pass: 4 bank, 4 warp and 8 top chains through the partitions | `make scan-shift-*` on r19 |
| Static IR drop | 0.6% per partition, 2.4% top, 3% total | bank 0.515%, warp 0.24%, top 0.36%, bank and top 0.88% | r19 (`make targets`) |
| Sign-off | SIGNOFF PASS at every level | bank SIGNOFF PASS; warp open on one port register's skew; top fails drc (M4.W.3) and is open on slack, slew and levels | r19 |

## Building and testing

The project needs the installed tools of this machine kind: OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, Python 3, and the sign-off command `signoff`, which
is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): model self-checks, the four-state reset check and its bad input, `signoff` lock, design, bench, mutants and coverage at every level, the bank through global placement with its checks, `signoff --early` at every level, and the floorplan check with its bad input |
| `make signoff` | every level from a clean checkout to GDS (bank, warp, their views, top), then the whole `signoff run` at every level and the project's own checks; took 3 h 15 min for the partitions side by side and 2 h 9 min for the top on 12 threads, plus 35 min for the top's signoff run (run r19) |
| `make bench` | every testbench run on the RTL, from the usual and from all-ones starts |
| `make xcheck` | four-state Icarus run: no control output unknown after reset (`xcheck-bad` shows it fails on a bad input) |
| `make scan-shift LEVEL=bank` | shifts a pattern through every chain of a level's final netlist in Icarus (`scan-shift-bad`) |
| `make flat-timing` | setup and hold across all levels in OpenSTA, SS and FF, both modes (`flat-timing-bad`) |
| `make targets` | SLVT share, placed cells, macros and the IR split (`targets-bad`) |
| `make clock-report LEVEL=top` | insertion delay and skew of a level's tree |
| `make loop-density` | placement density beside the bank loop, for the ECO (`loop-density-bad`) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make frame` | one full 4,096-column frame on the RTL |
| `make sizes` | bank cell counts at SLOTS = 1, 2 and 3 |
| `make place` | every level through global placement |

`build/` may be a link to a scratch disk. Every result rebuilds from the
committed files.

## Status

The RTL is frozen (specification, section 12): a later change needs a
reason from a report, a review or a failing test. Every level has been
rebuilt from a clean clone to GDS and run whole through `signoff` (run
r19). The bank is signed off (SIGNOFF PASS). The warp passes every check
but the skew of one port register (SIGNOFF OPEN). The top is not signed
off: it breaks the M4.W.3 rule in 891 places (SIGNOFF FAIL), and misses
setup by 29.0 ps and hold by 8.7 ps on its current-scan input paths and
the slew limit on 17 pins. Each miss stands in
[signoff/pending](signoff/pending) with its figure and cause. Figures rest
on the typical-only SRAM views with a 10% derate, so they are estimates.
