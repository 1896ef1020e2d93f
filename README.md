# Lanarkite-TCF temporal consistency filter

## Release 1.3

Release 1.3 mends the order in which the two sides of the ring crossing
leave a ring reset, in both revisions. In release 1.2 a ring reset alone of
the minimum length could release the core side before its request
synchronizer had passed the request toggle that the ring side clears, and
the core side then performed the last register access again. The core side
now takes the ring reset from the ring side's reset register through its
synchronizer, not from the `ring_rst_n` pin (specification, section 2.3,
which derives the 40 ns minimum for it). The RTL change is a patch beside
the frozen RTL, `eco/ring_reset.patch`, applied to both release copies
after the late-drop flag. It is made in metal in the same stage as the
flag, on the routed release 1.1 top with its spares: the synchronizer's
first stage moves from the pin's net to a net of the register's output, with
no spare cell used and no cell added, removed, moved or resized (the ECO
note, [doc/eco_metal.rst](doc/eco_metal.rst), section 6). The
configurations `tcf_top_metal` and `tcf_top_eco_metal` now hold both metal
changes, and `make signoff` signs off all seven configurations. Release 1.2
rebuilds from its tag, `release-1.2`.

Run r37 built every level from a clean checkout with `build/` empty and
signed off the partitions and both metal tops with the change, at commit
64f3679 and then d3413e0 for the metal tops' second runs (record in
[runs/r37_ring_reset.rst](runs/r37_ring_reset.rst)). It was not one `make
signoff` command: the stages, sign-off runs and own checks were started by
hand with the targets and commands that `make signoff` gives, so that they
could run side by side. The release 1.1 tops were not signed off again in
run r37 (their stages keep run r36's keys, where they passed), because the
first runs of the four tops together ran the machine out of memory.

| Configuration | Revision | Sign-off (run r37) | Setup at SS, func / shift | Hold at FF, func / shift | Cells added, moved, removed, resized | Nets rerouted |
|---|---|---|---|---|---|---|
| tcf_bank | base | SIGNOFF PASS | +79.4 / +2,714.8 ps | +9.8 / +9.8 ps | 76, 0, 0, 0 | 8 |
| tcf_warp | both | SIGNOFF PASS | +17.2 / +2,646.2 ps | +6.9 / +6.9 ps | 912, 0, 0, 0 | 96 |
| tcf_bank_eco | ECO | SIGNOFF PASS | +28.3 / +2,714.7 ps | +6.8 / +6.8 ps | 109, 0, 0, 0 | 276 |
| tcf_top_metal | base | SIGNOFF PASS | +6.5 / +768.3 ps | +3.0 / +3.0 ps | 0, 0, 0, 0 | 26 |
| tcf_top_eco_metal | ECO | SIGNOFF PASS | +6.5 / +768.3 ps | +3.0 / +3.0 ps | 0, 0, 0, 0 | 26 |

The partitions' figures equal run r36's. The metal tops' frozen check
holds them to the release 1.1 top with spares on every layer from M1 to V9,
with only the flag's 24 nets, the ring reset's two and the flag register
excepted. All 305 registers that the two changes touch meet at SS and FF in
both modes (`make metal-table`), and flat timing of both metal revisions
gives +6.5 ps setup at SS and +3.0 ps hold at FF in func, +768.3 ps and
+3.0 ps in shift. The testbench's ring reset sweep (48 ring resets alone of
exactly 40 ns over the ring and core phases) passes on both release RTL
copies and in sign-off's gate-level runs of both metal tops, and fails on
the release RTL without the patch (`make ring-reset-bench-unmended`).

Closed: the ring reset change in both revisions, with the locked limits
unchanged and nothing pending. The listed misses are in the release notes:
run r37 was not one `make signoff`; the release 1.1 tops were not signed
off again in it; the metal stage was built before a comment-only change of
its constraints file, so `make signoff` at the release commit builds it
again; several own checks of the release 1.1 tops, and the metal tops' chain comparison, did not complete in the run; `scripts/stage_key.py` does not key the two constraint
files that the levels' SDC files source; and release 1.2's misses.

### Release 1.2

Release 1.2 adds the late-drop flag, bit 4 of `TOP_STATUS`, to both
revisions (specification, section 15). It is made on the routed release
1.1 top in metal alone, from eleven of the top's spare cells, with no cell
added, removed, moved or resized, and the partitions are release 1.1's.
The ECO note is [doc/eco_metal.rst](doc/eco_metal.rst). Two sign-off
configurations are added, `tcf_top_metal` (base stepping) and
`tcf_top_eco_metal` (ECO revision), and `make signoff` signs off all seven.
Both releases were built and signed off by run r36 from a clean checkout
at commit 198427f with `build/` empty: one `make signoff` built every
stage, and its sign-off runs were refused because it had been given
`--release` beside `--record`, so `make signoff` ran again on that build
with its default, kept every stage and passed whole. Then `signoff run
--release` passed on each of the seven configurations. The release is
tagged `release-1.2`; its build inputs are those of commit 198427f, and
the commits after it change docs and records only. The record is in
[runs/r36_release.rst](runs/r36_release.rst), and the revisions, views and
listed misses are in [doc/release_notes.rst](doc/release_notes.rst).

| Configuration | Revision | `make signoff` (run r36) | `signoff run --release` | Setup at SS, func / shift | Hold at FF, func / shift | Cells added, moved, removed, resized | Nets rerouted |
|---|---|---|---|---|---|---|---|
| tcf_bank | both releases, base | SIGNOFF PASS | PASS | +79.4 / +2,714.8 ps | +9.8 / +9.8 ps | 76, 0, 0, 0 | 8 |
| tcf_warp | both releases, both revisions | SIGNOFF PASS | PASS | +17.2 / +2,646.2 ps | +6.9 / +6.9 ps | 912, 0, 0, 0 | 96 |
| tcf_bank_eco | both releases, ECO | SIGNOFF PASS | PASS | +28.3 / +2,714.7 ps | +6.8 / +6.8 ps | 109, 0, 0, 0 | 276 |
| tcf_top | 1.1, base | SIGNOFF PASS | PASS | +6.5 / +768.2 ps | +3.0 / +3.0 ps | 323, 0, 0, 0 | 34 |
| tcf_top_eco | 1.1, ECO | SIGNOFF PASS | PASS | +6.5 / +768.2 ps | +3.0 / +3.0 ps | 0, 0, 0, 0 | 0 |
| tcf_top_metal | 1.2, base | SIGNOFF PASS | PASS | +6.5 / +768.3 ps | +3.0 / +3.0 ps | 0, 0, 0, 0 | 24 |
| tcf_top_eco_metal | 1.2, ECO | SIGNOFF PASS | PASS | +6.5 / +768.3 ps | +3.0 / +3.0 ps | 0, 0, 0, 0 | 24 |

The added, moved and rerouted figures are sign-off's frozen check: the
partitions and the release 1.1 base top against release 1.0, the ECO bank
and the ECO top against the levels with spares, and the metal tops against
the release 1.1 top with spares. The release 1.1 figures equal run r33's.

The metal change uses 11 of the top's 289 spare logic cells (10 in island
8, one in island 3), and only its 24 nets differ from release 1.1, on M1
to M7; V7 and M8 to V9 are unchanged. All 301 touched registers meet at SS and FF in
both modes: the flag has +441.9 ps setup at SS and +25.3 ps hold at FF, and
the read path of `cfg_rdata[4]` went from +413.5 to +345.3 ps (`make
metal-table`, run r36). Flat timing and scan shift pass on both metal
tops, with top chain `scan_in[3]` one flop longer.

Closed: the flag in both revisions, signed off at all seven configurations
with the locked limits unchanged and nothing pending. Open: no sign-off
item. The listed misses are in the release notes: 17 slacks of registers
with no logical path through a changed net moved by more than 1 ps (7.4 ps
at most, each on a path through a coupled net); the stage's own table has
no `shift` figure for registers behind a clock gate; the wire repair at
`_08166_` holds for this route alone; and release 1.1's misses.

### Release 1.1

Release 1.1 holds both revisions of the block with spare cells in every
level, added on the routed release 1.0 layouts so that a later logic fix
can be made in metal alone (specification, section on spare cells). No
release 1.0 cell or wire moves: sign-off's frozen check holds every base
level to its release 1.0 database. Both revisions were built and signed off
by run r33: one `make signoff` from a clean checkout at commit 41347d3 with
`build/` empty. Then `signoff run --release` passed on each of the five
configurations. The release is tagged `release-1.1`; its build inputs
are those of commit 41347d3, and the commits after it change docs and
records only. The record is in [runs/r33_release.rst](runs/r33_release.rst),
and the revisions, their views and the listed misses are in
[doc/release_notes.rst](doc/release_notes.rst).

| Configuration | Revision | `make signoff` (run r33) | `signoff run --release` | Setup at SS (func) | Hold at FF | Islands, spare cells | Added, moved, nets rerouted |
|---|---|---|---|---|---|---|---|
| tcf_bank | base | SIGNOFF PASS | PASS | +79.4 ps | +9.8 ps | 4, 76 | 76, 0, 8 |
| tcf_warp | both | SIGNOFF PASS | PASS | +17.2 ps | +6.9 ps | 48, 912 | 912, 0, 96 |
| tcf_top | base | SIGNOFF PASS | PASS | +6.5 ps | +3.0 ps | 17, 323 | 323, 0, 34 |
| tcf_bank_eco | ECO | SIGNOFF PASS | PASS | +28.3 ps | +6.8 ps | 4, 76 | 109, 0, 276 |
| tcf_top_eco | ECO | SIGNOFF PASS | PASS | +6.5 ps | +3.0 ps | 17, 323 | 0, 0, 0 |

The added, moved and rerouted figures are sign-off's frozen check: the base
levels against release 1.0, the ECO bank against the bank with spares (its
109 ECO cells), the ECO top against the top with spares. The spares are
1,539 of 120,770 placed cells (1.27%), and every standard cell lies within 37.5 um
of an island. Every own check of the run passed, flat timing and scan shift
of both revisions included.

Closed: every level of both revisions passes every sign-off check with its
spares, with the locked limits unchanged and nothing pending. Open: no
sign-off item. The listed misses are in the release notes: the SRAMs have
typical-only timing views, so every figure that rests on them is an
estimate; three mutants survive at the tops, and bench assertions check
in `make bench` the state that each would need, without having seen it; the top's hold margin is 3.0 ps at FF; the bank holds 4 islands
rather than about 9; and the clock skew of the warp and the top (tree
steps 5 and 7) is left to a later stepping.

### Release 1.0

Release 1.0 holds both revisions of the block, and every level of each is
signed off. The base stepping is `tcf_top` with one `tcf_warp` and four
`tcf_bank`. The ECO revision adds the replace rule to every bank, enabled by
`BANK_CTRL` bit 28 (specification, section 13). Both were built and signed
off by run r29: one `make signoff` from a clean checkout at commit 72810ad
with `build/` empty. Then `signoff run --release` passed on each of the
five configurations. The record is in
[runs/r29_release.rst](runs/r29_release.rst), and the revisions, their
views and the listed misses are in
[doc/release_notes.rst](doc/release_notes.rst).

| Configuration | Revision | `make signoff` (run r29) | `signoff run --release` | Setup at SS (func) | Hold at FF | Die |
|---|---|---|---|---|---|---|
| tcf_bank | base | SIGNOFF PASS | PASS | +79.4 ps | +9.8 ps | 80.5 x 79.3 um |
| tcf_warp | both | SIGNOFF PASS | PASS | +17.2 ps | +6.9 ps | 147.8 x 114.1 um |
| tcf_top | base | SIGNOFF PASS | PASS | +6.5 ps | +3.0 ps | 338.7 x 178.7 um |
| tcf_bank_eco | ECO | SIGNOFF PASS | PASS | +29.3 ps | +5.9 ps | as the bank |
| tcf_top_eco | ECO | SIGNOFF PASS | PASS | +6.5 ps | +3.0 ps | as the top |

Release 1.0 has no spare cells. It stays buildable from its tag,
`release-1.0` (commit ffe8f33).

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

![tcf_top routed with its spares (run r33)](doc/images/tcf_top_gds.png)

*tcf_top routed on the frozen outline with its spare islands, run r33,
drawn from its GDS with KLayout: the four banks at the corners with their
register files, the warp lying in the centre column at the north, the top's
M7 signals in orange, the M8 and M9 grid faint, and the top's own 17 spare
islands as green squares.*

## Targets and results

The targets are the block's requirements, held in `signoff/*.limits.toml`.
Each measured figure names the run that gave it (records in [runs/](runs/)).
Figures that rest on the typical-only SRAM views are estimates.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Frame time, two previous returns per pixel | at most 1,250,000 cycles | 1,186,344 (strip method); 1,175,207 for a full frame | bench `workload`; `make frame` |
| Current-scan pixel to filtered output | at most 10 cycles | 8 | every bench run |
| Latency spread | 0 | 0 | every bench run |
| core_clk 800 MHz at SS, tcf_bank | slack >= 0 | +79.4 ps setup at SS, +9.8 ps hold at FF (ECO revision +28.3 ps, +6.8 ps) | r33 |
| core_clk 800 MHz at SS, tcf_warp | slack >= 0 | +17.2 ps setup at SS, +6.9 ps hold at FF | r33 |
| core_clk 800 MHz at SS, tcf_top | slack >= 0 | +6.5 ps setup at SS, +3.0 ps hold at FF in both modes (ECO revision the same) | r33 |
| Bank loop margin for the ECO | 60 ps at SS after hold repair | +79.4 ps on 640 loop endpoints | r33 (`make loop-slack`) |
| Bank loop, ECO revision | one cycle at 800 MHz at SS | +28.3 ps on 640 loop endpoints | r33 (`make eco-checks`) |
| Placement density around the bank loop | below 65% | 61.4% (base), 64.8% (ECO) in the densest 5 um bin, no spare in a loop bin | r33 (`make loop-density`) |
| ECO cells added or moved | at most 300 per partition | 109 added, 0 moved in the bank; 0 in the top | r33 |
| Partition outline | 56% of routed cell and macro area, die within 2% of the specification | bank die 80.5 x 79.3 um (6,383.6 um2, 56.1% used in r29, 56.3% with spares in r33); warp die 147.8 x 114.1 um (16,864.0 um2, 56.4% in r29, 57.0% with spares in r33) | r29, r33 |
| Partition aspect | at most 1.5:1 | bank 1.02, warp 1.30 | r29 |
| Die aspect, channels | about 2:1, at most 10 um | 1.90:1 (338.7 x 178.7 um, 60,537 um2), channels 9.8 um | r29 |
| SLVT share | at most 25% per level | bank 21.9%, warp 16.3%, top 10.8%, spares counted | r33 (`make targets`) |
| Placed cells, all levels | about 113,000 | 119,231 without spares (+5.5%, taps and fill left out); 120,770 with the 1,539 spares | r33 (`make targets`) |
| Macros | 35 | 35 at SLOTS = 2 | r33 (`make targets`) |
| Flat timing across the levels | slack >= 0 | +6.5 ps setup at SS, +3.0 ps hold at FF in func, +768.2 ps and +3.0 ps in shift; the worst paths are top paths; the ECO revision the same | r33 (`make flat-timing`, `make flat-timing-eco`) |
| Scan shift through every chain | every chain | pass: 4 bank, 4 warp and 8 top chains through the partitions, 9,413 flops (ECO revision 9,417); spare flops on no chain, listed apart | r33 (`make scan-shift-*`) |
| Static IR drop | 0.6% per partition, 2.4% top, 3% total | bank 0.49%, warp 0.22%, top 1.04%, worst sum 1.53% | r33 (`make targets`) |
| Slew at SS | at most 320 ps | every level meets | r33 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at tcf_bank, tcf_warp, tcf_bank_eco, tcf_top_metal and tcf_top_eco_metal (r37); tcf_top and tcf_top_eco in r36, not run again in r37 | r37, r36 |
| Metal changes (late-drop flag, ring reset) | spares only, no cell added, moved, removed or resized; M8, M9, V8, V9 unchanged | 11 spares, 26 nets, 0 / 0 / 0 / 0; masks M1 to M7 and V1 to V6 changed; 305 touched registers meet at SS and FF in both modes; flat timing +6.5 / +3.0 ps (func), +768.3 / +3.0 ps (shift) | r37 (`make metal-table`, `make flat-timing-metal`) |
| Ring reset alone of 40 ns | every register keeps its value | the sweep of 48 resets passes on both release RTL copies and both metal netlists, and fails without `eco/ring_reset.patch` | r37 (`make metal-bench`, `make ring-reset-bench-unmended`, sign-off gatesim) |

## Building and testing

The project needs the installed tools of this machine kind: OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, Python 3, and the sign-off command `signoff`, which
is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run`): model self-checks, the four-state reset check and its bad input, `signoff` lock, design, bench, mutants and coverage at every level, the bank through global placement with its checks, `signoff --early` at every level, the floorplan check with its bad input, and for release 1.2 (`make ci-metal`) the patched model's self-checks, the register block's testbench with its planted fault and `signoff` lock, design and bench of `tcf_top_metal` |
| `make signoff` | every level from a clean checkout to GDS: bank and warp side by side, each with its views and sign-off files, the bank's spares and its ECO on the bank with spares, the warp's wire repair (`make warp-route-eco`) and its spares, then the `signoff` runs of the bank, the warp and the bank's ECO beside the top's build, its last repair on the routed database (`make top-timing-eco`) and its spares, the top on the ECO banks (`make top-eco`), the metal stage (`make top-metal-built`) and the metal top on the ECO banks (`make top-eco-metal`), the runs of the four tops in two pairs, and the project's own checks. The top is built on the partitions' release 1.0 views and layouts, so their spares never rebuild it. Each whole run writes its figures into `runs/signoff.csv` (`SIGNOFF_RECORD`, by default `--record`, or empty); `signoff` refuses `--release` beside `--record`, so the release runs are made apart, each with an `--out` of its own. Each level is built once at a fixed thread count and kept while the content key of its inputs (`scripts/stage_key.py`) is unchanged, so an interrupted run resumes at the first level not built. In run r36 the build stages took 3 hours 6 minutes from an empty `build/` (the warp 74 minutes with its views, the top 74, the spare stages 2, 12 and 5, the metal stage 12), the partitions' sign-off runs 11 minutes, each pair of tops 27, and the own checks 89 beside the tops' release runs |
| `make eco-rtl`, `make bank-eco` | the ECO revision's RTL (a copy of `rtl/` with `eco/rtl.patch`) and its layout, made by script on the routed base bank |
| `make eco-bench`, `make eco-bench-base` | the ECO cases on the ECO revision, and the same cases on the base RTL, each of which must fail there |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode for every level and revision, with a checksum list (`handoff-bad` shows it fails on a missing input) |
| `make warp-route-eco` | the repair of the routed warp's one routing marker, in the flow variant `route`: the six points of `net5171` at x = 68.373 um move one M3 track east, then the final report, GDS and views are written again. The move holds for the warp's build of record (content key `940b786c...`), and `make signoff` stops at `warp-route-built` on another build (`warp-route-bad` shows the move refuses a database it was not written for) |
| `make bank-spare-eco`, `warp-spare-eco`, `top-spare-eco` | spare islands on a routed level, in the flow variant `spare`, which is every level's final variant: fill gives way to the islands, and only their tie nets are routed, with every other wire held. `make signoff` runs them as `<level>-spare-built` |
| `make spare-report` | every island of every level and revision with its place, cells and tied pins, and the farthest standard cell from an island (`spare-report-bad`); `make spare-views-check` holds the partitions' views with spares to release 1.0's (`spare-views-bad`) |
| `make top-key-gds` | shows that a partition GDS written again with other dates keeps the top's content key, and that a moved point changes it |
| `make metal-rtl`, `make metal-synth` | the metal tops' RTL copies (`rtl/` with `eco/late_drop.patch` and then `eco/ring_reset.patch`, and the ECO copy with `eco/rtl.patch` first), and the top's synthesis of the base copy, which both metal tops are compared with |
| `make top-metal-built`, `make top-eco-metal` | both metal changes on the routed top with spares, in the flow variant `metal`: measures the start, maps the late-drop flag onto spares by query, routes only its nets with every other wire held, repairs one pin access (`eco_wire_move.py`), moves the ring reset synchronizer's first stage to the ring reset register's net and routes those two nets the same way (`eco_metal_reset.py`), and measures the result; then the same top merged with the ECO banks. `make signoff` runs both after the top's spares |
| `make metal-table` | every register that the metal change touches, with setup at SS and hold at FF in both modes before and after, and the registers that moved without a path through a changed net (`metal-table-bad`) |
| `make metal-cases`, `make metal-bench`, `make metal-bench-base` | the late-drop cases from the patched model into `tests/cases/late_drop`, the runs of both metal designs on them, and the same runs on the release 1.1 RTL, where the flag's runs and the ring reset sweep must fail |
| `make ring-reset-bench-unmended` | the ring reset sweep (`+min_ring_reset`) on the release RTL without `eco/ring_reset.patch`, where it must fail on a read after a ring reset alone, and pass without the sweep |
| `make regs-bench` | the register block's own testbench, which proves that a drop counted at a read's load edge wins over the read's clear (`regs-bench-bad`) |
| `make top-timing-eco` | the last repair of the routed top on its own extraction, in the flow variant `timing`: swaps between the R, L and SL flavours of a cell only, so no wire moves. `make signoff` runs it as `top-timing-built` after the top, and its layout is the one signed off |
| `make bench` | every testbench run on the RTL, from the usual and from all-ones starts |
| `make xcheck` | four-state Icarus run: no control output unknown after reset (`xcheck-bad` shows it fails on a bad input) |
| `make bench-assert-bad` | the bench's two assertions, each on its planted RTL fault |
| `make scan-shift LEVEL=bank` | shifts a pattern through every chain of a level's final netlist in Icarus, spare flops counted apart (`scan-shift-bad`, `scan-shift-spare-bad`); `make scan-shift-top-eco` on the ECO revision |
| `make flat-timing` | setup and hold across all levels in OpenSTA, SS and FF, both modes (`flat-timing-bad`); `make flat-timing-eco` on the ECO revision |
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

Release 1.3 (above). The RTL in `rtl/` is frozen (specification, section
12): a later change needs a reason from a report, a review or a failing
test, and the release 1.2 flag and the release 1.3 ring reset change live
as patches beside it (`eco/late_drop.patch`, `eco/ring_reset.patch`),
built into copies of their own. Run r37 built every level from a clean
checkout with `build/` empty and signed off release 1.3 (record in
[runs/r37_ring_reset.rst](runs/r37_ring_reset.rst)). Run r36 built release
1.2 the same way (record in [runs/r36_release.rst](runs/r36_release.rst));
the metal stage was developed in runs r34 and r35
([runs/r34_metal_stage.rst](runs/r34_metal_stage.rst),
[runs/r35_metal_signoff.rst](runs/r35_metal_signoff.rst)). The hand-off
sets of all four revisions (release 1.1 base and ECO, release 1.3 base and
ECO) were written from run r37 (`make handoff`). Run r33 was a `make signoff` from a clean checkout with `build/` empty,
the first such run with spares (record in
[runs/r33_release.rst](runs/r33_release.rst)). The content keys of the
release 1.0 stages equal run r29's, and those of the spare stages equal
run r32's, so release 1.1 carries release 1.0's layouts unchanged under
its spares. The spare stages add 4 islands to each
bank, 48 to the warp and 17 to the top, of 19 cells each, and route only
their tie nets (records of the stage's development in
[runs/r30_spares.rst](runs/r30_spares.rst) to
[runs/r32_spares_signoff.rst](runs/r32_spares_signoff.rst)). The warp's
last routing marker of release 1.0 is repaired by moving one wire of
`net5171` one track, in the stage `warp-route-built` (record in
[runs/r28_warp_wire.rst](runs/r28_warp_wire.rst)). The routed top's last
repair swaps 13 cells between the R, L and SL flavours, which share a
layout, so no wire moves (record in
[runs/r27_top_repair.rst](runs/r27_top_repair.rst)). The bank's ECO
revision adds the replace rule of specification section 13: 109 cells
added on the routed bank with spares, equivalence and the frozen checks
pass, and the loop slack is +79.4 ps before and +28.3 ps after. The
hand-off sets of both revisions were written from run r33 (`make handoff`,
27 files each: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an
SDC for each mode for every level, with checksums).
[signoff/pending](signoff/pending) is empty. Figures rest on the
typical-only SRAM views with a 10% derate, so they are estimates. The
memories count in power and IR drop with the requirements' analysis
figures alone (3 mW for a 1R1W and 2 mW for a single-port memory, `make
macro-views`).
