========================================================
Run r22: one make signoff on the frozen outline
========================================================

Run r22 is the first ``make signoff`` from a clean checkout with ``build/``
empty. It ran in two parts, joined by the content keys of the levels
(``scripts/stage_key.py``). The first part, at commit 85aee9a, built both
partitions from nothing (bank at 4 threads, warp at 8, side by side, about
20 and 90 minutes), wrote their views, signed them off and stopped in the
top's clock tree. The second part, at commit 3c0c127, carried the top's
fixes below. It kept both partitions, whose keys had not changed
(``tcf_bank: kept, inputs unchanged (aa8d31d7...)``, ``tcf_warp: kept,
inputs unchanged (9854c538...)``), signed them off again on the same files,
built the top in 80 minutes and signed it off, and ran the project's own
checks. The top was also judged before routing in an exploration run, x2,
built on the first part's partitions at their clock tree stage.

A whole run of the top's configuration was made again on run r22's top
with the supply feed points of the frozen die and with ``--record``
(commit 5ea6143), because the feed points in the configuration were still
those of the r19 die. It ended ``SIGNOFF OPEN tcf_top (not signed off): 23
passed; open: ir, slack, clocks, electrical, levels``.

Partitions
----------

The bank reproduced run r20 figure for figure and passed all 28 checks.
The warp, built this time without the date-based redo of run r20, failed
on one endpoint::

    fail hold/func/FF: -0.001526 ns (at least 0), u_config.data_high[16]$_DFF_P_/QN
      to u_sine_table/u_macro/wd_in[48]; 1 of 8896 endpoints miss

The figures are given in the following table.

=============================  ==================  ==================
Figure                         tcf_bank            tcf_warp
=============================  ==================  ==================
Verdict                        SIGNOFF PASS        FAIL (slack)
Setup, func SS                 +79.4 ps            +13.7 ps
Hold, func and shift FF        +9.8 ps             -1.5 ps
Die                            80.5 x 79.3 um      147.8 x 114.1 um
Die area                       6,383.6 um2         16,864.0 um2
Utilization                    56.1%               56.3%
Placed cells                   9,114               60,897
SLVT share                     22.1%               16.5%
Clock latency, skew at SS      234.3, 77.5 ps      302.9, 132.7 ps
Port register skew             22.9 ps             38.0 ps
Static IR drop                 0.49%               0.28%
Bank loop slack at SS          +79.4 ps            --
=============================  ==================  ==================

Top clock tree
--------------

The first part stopped in the tree builder's legalization::

    [INFO DPL-0035]  clkbuf_0_u_sequencer.prev_pin_clk
    [ERROR DPL-0036] Detailed placement failed.

The prev_* pins lie along the north edge over the warp, so their pin
register sits in the two channels beside the warp's north corners, 23
registers on each side. The builder put the gate's upper buffers at the
registers' centre, over the warp, where no row exists. Before the tree,
each clock gate whose registers straddle a partition is now cloned, and
each copy clocks its own side (``flow/tcf_top/pre_cts.tcl``). Four gates
were split in run r22. Equivalence passed on the result.

Exploration x2 then stopped in the repair after global routing on a hold
buffer (``DPL-0035 hold7988``). That repair legalizes its buffers within
the legalizer's default reach of 500 sites, whatever reach the flow sets
before it, and a buffer on a net across a partition found no site there.
The hold margin moved to the repair after the tree (25 ps instead of 15),
where the flow's legalizer reaches 2,000 um, and the repair after routing
mends only negative hold. The tree stage then inserted 5,079 hold buffers
(2,819 at 15 ps in x2), and global routing found no hold violation.

Top results
-----------

The top passed drc for the first time on the frozen outline (no marker of
M4.W.3 or any judged rule on the 123 windows that the deck drew), and its
die (338.7 x 178.7 um, 60,537 um2) meets the outline goal. Both rows of
``signoff/pending`` were therefore stale and are removed. The figures of
the top's own run are given in the following table.

=============================  =========================================
Figure                         tcf_top, run r22
=============================  =========================================
Setup, func SS                 -17.0 ps on 11 of 5,795 endpoints
Setup, shift SS                +749.4 ps
Hold, func and shift FF        -13.1 ps on 15 endpoints (prev_data pins)
Hold, func SS                  +23.3 ps
Die                            338.7 x 178.7 um, 60,537 um2
Placed cells                   21,812 (15,067 synthesized)
Hold buffers from the tree     5,079
SLVT share                     10.5%
Clock latency, skew at SS      459.9, 188.7 ps
Port register skew             78.6 ps at SS, 62.8 ps at FF
Data pins over 320 ps slew     18 at SS, worst 639.9 ps
DRC, LVS                       0 markers judged, LVS passes
Static IR drop, VDD and VSS    4.58%, 3.78% (4.59%, 2.84% with the frozen die's points)
=============================  =========================================

The slew misses are nets from one side of the warp to the other. Nearly
all carry bank 0's result bits to the gather's gates beside bank 1. The
partitions hold M1 to M6 and the top's M7 runs north to south, so such a
net is routed round the warp, while the repair buffers it on a straight
tree across it. Its buffers are legalized to the channel ends, and the
detour between them has no repeater. The one-hot bank select of the gather
removed the select nets from this list, and the data nets remain.

Exploration x2 tried buffers that bridge each such net through the rows
south of the warp, before the repair: 115 nets bridged cut the pins over
the limit from 8 to 4, but setup at global routing fell from -13.5 ps to
-106.0 ps (``u_sequencer.retire_column``). With only nets on paths of at
least 500 ps of slack at placement bridged (112 of them), setup read
-83.4 ps and the repair left slews up to 2.2 ns. The bridges were taken
out again. The hold and port skew misses share one cause: the prev_* pin
registers stand far up the side channels on their own gate copies, and
their clock arrives up to 78.6 ps from the mean.

The IR drop of the top's own run used the feed points of the r19 die
(VDD 4.58%, VSS 3.78%). With points written again from the frozen
floorplan (``make bump-sources``), the whole run at commit 5ea6143 reads
VDD 4.59% at a clock buffer just south of the warp
(``clkbuf_1_1_0_core_clk (215.352, 58.32)``) and VSS 2.84% at u_bank3. A
run of the ir check alone had read 4.52% and 0.67%, because without the
partitions' own runs at hand it counts only what their Liberty states. The
cause of the VDD hot spot is not yet found.

Own checks
----------

The project's checks ran after the top's sign-off. Scan shift passed at
every level (the top's 8 chains through the partitions, 9,413 flops),
loop slack gave +79.4 ps on 640 endpoints, loop density 61.4%, and every
planted fault of flat timing, loop slack, scan shift and the targets was
caught. Four checks failed:

* ``xcheck`` and ``xcheck-bad``: Icarus stopped on the gather's new select
  (``failed assertion base_index.size()+1 == net->packed_dimensions()``),
  on a field read from an array element. Commit 4e2cd5a names the element
  first, with no change in function, and both pass again.
* ``targets``: the top's IR drop above its share (above).
* ``loop-density-bad``: its 40 buffers stood at a fixed spot of the r19
  outline, in no loop bin of the frozen one, so the bad input passed.
  Commit b2563b9 stacks them on the gates that drive the memories' write
  data, and the bad input then reads 83.7% and fails.

Flat timing gave setup -21.6 ps at SS on the top's current-scan path,
hold -8.7 ps at FF in func and -26.7 ps in shift, all on the prev_data
inputs. No path across a partition boundary misses. The target then
passed, because it failed only on an incomplete analysis. It now fails on
negative slack too.

Not run
-------

The ECO revision of the bank was built and signed off in run r21 beside
this run, not inside it. The top on the ECO banks, the hand-off views of
a routed top, and DRC on all 612 windows of the die were not run. Every
slack rests on the typical-only memory views with a 10% derate.
