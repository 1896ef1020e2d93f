==================================
Run r18: top clock structure
==================================

Run r18 rebuilt the top from the placement of r17 (``3_place.odb``) with a
new clock structure after the tree, then routed it and ran it whole
through signoff (``build/signoff_runs/top_r18``, not recorded). The tree
step took 5.5 minutes and detailed routing ended with no violation on 6
threads.

In r17 the partition pins hung on copies of the nearest leaf buffer, and
the farthest of them arrived late however far up the leaf's chain its
input moved (``u_bank1`` 100 ps after its target). The op-register gates
sat on early nets, and one leaf of the prev_data pin registers' gate was
186 um long. ``post_cts.tcl`` now adds, in this order:

- a BUFx16f at the ``core_clk`` port, because the port net, driven by the
  SDC's BUFx2, ran about 300 um to the tree's root and delay buffers;
- repeaters on clock wires over 60 um (``repair_clock_nets``) and a leaf
  buffer of their own for registers and gates over 30 um from their leaf;
- delay buffers ahead of each clock gate whose registers arrive more than
  15 ps before the mean;
- a BUFx16f chain from the root to each partition pin, one buffer each
  50 um along the south edge and up the channel, with the register tree
  delayed at its root until the farthest partition can meet the top's mean
  less its view's latency, and delay buffers at the pin end of the others.

The step's own lines give the result at the tree stage, with placement
parasitics at SS::

    post_cts: u_sequencer.g_op\[1\].u_op_gate.u_icg delayed by 3 buffers, registers 370.3 to 448.0 ps for a mean of 461.5 ps
    post_cts: register tree delayed by 1 buffers to 513.0 ps for the partitions' 502.9 ps
    post_cts: u_bank1 clock by 6 chain and 1 delay buffers at 267.6 ps for 252.4 ps
    post_cts: u_warp clock by 3 chain and 3 delay buffers at 216.7 ps for 201.1 ps

The hold repair after the tree then needed 2,092 buffers, where r17 had
stopped at its cap of 3,633 and needed a larger share. The table compares
the two whole signoff runs.

=====================================  ============  ============
Figure (signoff, SS unless stated)     r17           r18
=====================================  ============  ============
Setup slack, ps                        -67.7 (107)   -43.4 (100)
Hold slack at FF, ps                   -14.6 (45)    -6.1 (3)
Port registers over the skew limit     13            20
Clock slew at TT, worst, ps            154           30.9
Data pins over the slew limit          12            20
Register clock arrival, mean, ps       502.4         466.4
Checks passed                          19            25
Verdict                                FAIL          OPEN
=====================================  ============  ============

The hold misses into ``u_bank1`` are gone. The three hold misses left are
``cur_data`` input paths (-6.1 ps at FF). Setup is bound by the enables of
the op-register gates: on ``u_queue.read_ptr[15]`` to the ``g_op[3]``
gate the enable arrives with a 98 ps edge through a long last net, so the
gate's setup time is 78.6 ps, and the gate's clock pin sits 145 ps before
the launching register's. The port skew item now names the prev_data pin
registers, 95.4 ps after the mean, behind their gate's 146 um tree along
the north edge. The slew misses are nets that cross the warp from one
channel to the other, where no buffer can stand (497 ps at SS on
``_23252_/B``). The drop figures are those of r17 (3.57% and 3.82%), read
at the partitions' single supply nodes (pending row ``tcf_top:ir``).

Three changes followed, and run r19 carries them: the registers of a
leaf that arrive over 40 ps late get a buffer driven from the net up their
chain that brings them nearest the mean (warp and top); slew and timing are
repaired on the global routes (``post_global_route.tcl``, which on r18's
tree database took setup from -37.5 to -16.0 ps there, with 27 slew
violations buffered); and the structure net rename now happens in the
stitch, so r18's database was renamed by ``rename_scan_nets.tcl`` as r17's
was. A repair on the routed database with an incremental detailed route
was tried first and dropped, because the router took every net up again
(240,072 violations at 30% of its first pass). Flat timing was not run on
r18.
