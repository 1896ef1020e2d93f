=======================================
Lanarkite-TCF ECO revision: datasheet
=======================================

.. sectnum::

Revision
========

The ECO revision adds the replace rule to the bank partition and changes
nothing else in the block. A splat replaces the range of the one live slot
that lies in its tolerance window when its confidence is higher than the
slot's and bit 28 of ``BANK_CTRL`` is 1. Confidence and hit count are then
updated as on a merge. The rule, its settled points and the register are
given in specification section 13. With bit 28 at 0, its reset value, the
revision behaves exactly as the base stepping.

The bank is changed on its routed base database by hand-mapped cells, with
no start cell moved. The top keeps its routed database and takes the ECO
bank's views and GDS in place of the base bank's. Its GDS is merged again
by the flow's own stream-out step (``make top-eco``), and the bank's LEF is
unchanged (``make eco-lef-check``).

Bank changes
============

The cells added to the bank are listed in the following table (run r21,
the same 109 cells in runs r25 to r29).
No cell was moved, removed or resized, and 283 nets were routed again.

=====================================  =====  ==================================
Group                                  Cells  Cells used
=====================================  =====  ==================================
Range selects on the write data        36     AO22x2
Confidence compares, two slots         52     NOR2, NAND2, AOI21, OAI21
Replace and keep selects               11     AND2, NAND2, NOR2, OR2, AND3x4,
                                              OR3x4, NAND3
``BANK_CTRL`` bit 28 and its read      6      SDFHx1, AND2, AND4, INV, AO31
Hold buffers on the bit 28 load        2      BUFx2
Total                                  109
=====================================  =====  ==================================

The new flop hangs on the leaf of the ``BANK_CTRL`` gated clock and is
stitched into chain ``scan_in[3]``, which now holds 155 flops and inverts
(run r21).

The timing views differ only at ``cfg_wdata[28]``, which gains a setup and
a hold arc to ``core_clk`` (setup -75.7 ps and hold +103.6 ps at SS, rise).
Every other arc moves by at most 4.5 ps (run r23,
``scripts/eco_liberty_diff.py``).

Timing
======

The bank loop was given 60 ps of setup margin at SS for this change
(specification section 11). Its worst slack before and after the ECO is
given in the following table, in ps, from sign-off and ``make loop-slack``
on each routed bank (run r21, the same figures in runs r25 to r29).

==================================  ========  ========
Figure                              Base      ECO
==================================  ========  ========
Loop setup, SS, 640 endpoints       +79.4     +29.3
Setup, func SS                      +79.4     +29.3
Hold, func FF                       +9.8      +5.9
Loop density, densest 5 um bin      61.4%     64.8%
==================================  ========  ========

Slack rests on the typical-only memory views with a 10% derate, so it is
an estimate.

Sign-off
========

Each revision of each level is judged by its own ``signoff`` configuration.
An ECO configuration carries a ``[frozen]`` table whose start is the routed
base layout, and its equivalence check compares the final netlist with the
synthesized one. The results are given in the following table.

========  ========  =============================================  ===============  =====
Level     Revision  Frozen and equivalence                         Verdict          Run
========  ========  =============================================  ===============  =====
tcf_bank  base      no frozen table, equiv pass                    SIGNOFF PASS     r29
tcf_bank  ECO       frozen pass (one new clock sink allowed),      SIGNOFF PASS     r29
                    equiv pass
tcf_top   base      no frozen table, equiv pass                    SIGNOFF PASS     r29
tcf_top   ECO       frozen pass, 27 of 27 items, with 0 cells      SIGNOFF PASS     r29
                    added or moved; equiv pass
========  ========  =============================================  ===============  =====

Each configuration also passed ``signoff run --release`` on run r29's
build, which makes release 1.0 of both revisions. Both tops of run r29
give the same figures, because the ECO top is the repaired base top with
the ECO bank's views and layout: setup +6.5 ps at SS, hold +3.0 ps at FF,
no pin over the slew limit, and crossings, clocks, IR drop, drc, LVS and
levels pass. The base top's last repair, 13 swaps between
threshold-voltage flavours on the routed top, comes before the ECO top is
made, so the ECO top's frozen start is the repaired top. Both tops catch
27 of 30 mutants, and the ECO top 90.0% by its own bench, which is what a
release is judged on. The warp is the same in both revisions.

Not run
=======

The flat timing check and the scan shift were not run on the top's ECO
revision. ``make signoff`` builds and signs it off since run
r25.
