==========================================================
Run r25: make signoff with the warp's hold fix and the ECO
==========================================================

Run r25 is the second ``make signoff`` from a clean checkout with
``build/`` empty, in ``/var/cache`` beside the repository. It ran in two
parts joined by the levels' content keys. The first part, at commit
a70ebf3, built the bank (4 threads), the warp (8 threads, 88 minutes with
its views) and the bank's ECO from nothing. Its sign-off runs were stopped
once the second part was ready. The second part, at commit 03b03ea, kept
all three (``tcf_warp: kept, inputs unchanged (940b786c...)``, ``tcf_bank:
kept, inputs unchanged (de630a39...)``, ``tcf_bank_eco: kept, inputs
unchanged (d310501b...)``), built the top in 82 minutes (detailed routing
65), merged the top on the ECO banks, signed off all five configurations
with ``--record`` and ran the project's own checks. It ended ``make
signoff exit 2``.

Changes since run r22
---------------------

The memory views charge their own energy on every clock edge, 4.45 mW for
each register file, and sign-off added the limits' 3 mW on top, so every
memory was counted twice (bank 62.1 mW, of which 59.6 mW memories). Sign-off
now reads copies of the views without power groups (``make macro-views``),
and the bank reads 26.6 mW with identical slack. The other top changes
follow from run r22's misses.

=====================================  ============================================
Miss in run r22                        Change
=====================================  ============================================
VDD 4.59% at the last row below the    Top grid halo 0.5 um instead of 1 um, so the
warp, 150 um without a via             M5 straps reach that rail (``flow/tcf_top/pdn.tcl``)
Banks at 2.7% to 2.8% on the top grid  Feed points along each M9 strap under the
                                       whole 16 um pad, 644 and 598 instead of 92
18 slew pins round the warp            Buffer chains along the detour for nets over
                                       220 ps on the global routes, one BUFx6f every
                                       80 um (``flow/tcf_top/post_global_route.tcl``)
Setup -17.0 ps into retire_column,     Register-tree leaves more than 30 ps before
captured 130 ps before the mean        the mean get delay buffers
                                       (``flow/tcf_top/clock.tcl``)
Late-register buffer on a net across   Its net must be driven within 100 um
the warp (slew 330 ps)
Warp hold -1.5 ps at a memory input    30 ps of hold uncertainty on the memories'
                                       clock pins in the repair (run r24)
ECO mutants 25 of 30                   ``eco_ring`` runs the directed ring accesses
                                       through a patched testbench copy
=====================================  ============================================

The top-only scripts moved from ``flow/scripts`` to ``flow/tcf_top``, so
that their changes key the top alone.

Exploration x3
--------------

The detours and the leaf delays were tried first on run r22's placed top
(clock tree and global routing only, 4 threads). With one BUFx4f every 60
um, 26 nets took 134 buffers and no pin was left over the slew limit at
global routing. With the leaf delays as well, setup read -20.1 ps at the
prev_pin gate's enable, whose net ran through six detour buffers (47 ps
each). BUFx6f every 80 um gave +7.4 ps setup and +3.6 ps hold. A timing
repair after the detours stopped twice on ``[ERROR EST-0104] inconsistent
parasitics state``, so the repair runs ahead of them.

Results
-------

The figures of each configuration's whole run are given in the following
table.

=============================  ==============  ==============  ==============  ==============
Figure                         tcf_bank        tcf_bank_eco    tcf_warp        tcf_top
=============================  ==============  ==============  ==============  ==============
Verdict                        SIGNOFF PASS    SIGNOFF PASS    FAIL            FAIL
Checks failed or open          --              --              routing         crossings, slack,
                                                                               clocks, electrical,
                                                                               levels
Setup, func SS                 +79.4 ps        +29.3 ps        +17.2 ps        -9.4 ps (4)
Setup, shift SS                +2,714.8 ps     +2,714.7 ps     +2,646.3 ps     +751.2 ps
Hold, func and shift FF        +9.8 ps         +5.9 ps         +6.9 ps         -19.6 ps (15)
Die area                       6,383.6 um2     6,383.6 um2     16,864.0 um2    60,537.1 um2
Utilization                    56.1%           56.3%           56.4%           --
Placed cells                   9,114           9,223           61,043          21,694
SLVT share                     22.1%           --              16.5%           10.7%
Clock latency, skew at SS      234.3, 77.5 ps  235.5, 77.5 ps  303.1, 132.6    452.6, 132.2 ps
Port register skew at SS       22.9 ps         22.9 ps         38.1 ps         82.6 ps
Power at TT                    26.6 mW         26.6 mW         12.5 mW         122.4 mW
Static IR drop                 0.49%           0.49%           0.22%           1.04%
Bank loop slack at SS          +79.4 ps        +29.3 ps        --              --
=============================  ==============  ==============  ==============  ==============

The warp passed slack (the memory inputs' hold is fixed) and failed
routing on one marker::

    fail rules/Corner_Spacing/M3: 1 in build/signoff/tcf_warp/routing/violations.txt:
      net5171 and net9993 at 68.355 36.855 um

It is the same marker as in run r24's rebuild at 3 threads, so it is not
a matter of thread count, and the router's own last pass reported 0
violations. Rerouting the two nets on a copy of the routed warp (wires
destroyed, incremental global route, detailed route) stopped on ``[ERROR
DRT-1231] Pin u_cordic_elevation/g_stage[0].x_register[22]$_DFF_P_/D
does not have access point``. The ECO revision of the bank was kept from
the first part and passed with 109 cells added and none moved.

The top met its IR drop for the first time (1.04% against its 2.4% share,
at 122.4 mW instead of 271.2 mW), and the slew pins fell from 18 up to
639.9 ps to 26 up to 342.2 ps. Setup into ``retire_column`` now has +0.6
ps in flat timing, and the hold buffers from the tree fell from 5,079 to
3,171. Its own run ends::

    SIGNOFF FAIL tcf_top (not signed off): 22 passed; failed: crossings, ir;
      open: slack, clocks, electrical, levels

The ir item fails only because its pending row no longer covers a miss.
Crossings is new: scan chain 3 now ends on the first stage of the ring
request synchronizer, which the stitch by location put last. The top on
the ECO banks gave the same figures (frozen and equivalence pass, 0 cells
changed) and ``SIGNOFF FAIL tcf_top_eco (not signed off): 24 passed;
failed: crossings, slack, clocks, electrical, levels``, with no pending
rows of its own at the time.

Own checks
----------

Every own check passed but flat timing: scan shift at every level (the
top's 8 chains, 9,413 flops) and on the ECO bank, four-state reset, loop
slack (+79.4 and +29.3 ps), loop density, the targets (IR split, SLVT,
119,193 cells, 35 macros), the ECO bench on both revisions, the ECO LEF
and top GDS checks, and every planted fault. Flat timing gave setup -9.4
ps at SS on 3 top paths and hold -17.5 ps (func) and -18.6 ps (shift) at
FF on 14 prev_data inputs. No path across a partition boundary misses.

Not run
-------

The hand-off views of the ECO revision and release 1.0 were not made,
because no configuration but the bank's two passed at every level. DRC ran
on 123 of the top's 612 windows. Slack rests on the typical-only memory
views with a 10% derate.
