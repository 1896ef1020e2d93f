===============================
Run r16: top to GDS and signoff
===============================

The top was built from synthesis to GDS on the views of bank run r13 and
of the first routed warp (r15 gives the same abstract), on 6 threads.
Three stops on the way were fixed in the flow before this run went
through, each found by trial runs of the top on the same floorplan:

* hold repair after the tree stopped at the buffer cap (``RSZ-0060``,
  3,633 buffers), so the top's repair gets a larger cap;
* the hold buffers then found no site near the partitions' pins
  (``DPL-0036``), so the legalizer after the tree searches further;
* the repair after global routing buffered long wires over the
  partitions, whose buffers found no site either, so the top keeps the
  repair made after the tree.

The final report then stopped on the supply layers (``PSM-0021``), which
now get their resistance, and the GDS merge on the partitions' layouts,
which are now named to it. Detailed routing took 40 min 30 s with no
violation.

The whole signoff run (``build/signoff/tcf_top``) failed these checks:

===========  ==========================================================
Check        Report line, cause
===========  ==========================================================
slack        ``setup/func/SS: -0.085166 ns ... u_queue.read_ptr[0] to
             u_sequencer.acc_limit[12]``, 52 endpoints; the path of r09,
             left without the repair after global routing.
             ``hold/func/FF: -0.02185 ns ... u_sequencer.g_op[1] ...
             to u_bank1/op_range1[7]``, 54 endpoints; ``u_bank1``'s clock
             pin arrived 124 ps after its target
electrical   136 data pins over the 320 ps slew limit (worst 552 ps),
             long wires unbuffered for the same reason
clocks       port skew 75.5 ps on 14 of 339 port registers (limit 62.5);
             132 ps of clock slew at TT on 42 op-register pins
ir           ``drop/VSS: 8.0257 % (at most 2.4), 56.2 mV at u_bank3``
crossings    the core reset synchronizer's first stage ends a chain
             section ahead of ``u_bank0``; the stitch did not see a first
             stage whose reset comes through a port buffer
equiv, rtl   7 partition scan inputs differ from the RTL, because the
             top's flops were stitched ahead of the partitions
structure    reserved stream bits not listed (now listed)
drc          ``rule/M8.L.1: 9 of 'Minimum feature length of M8'`` at
             y = 168.33 um, short M8 supply pieces along the north edge
levels       the bank's and the warp's whole runs are not passes
===========  ==========================================================

Placement, grid, macros, routing, lvs, parasitics, corners, power,
constraints, exceptions, sdc, goals, bench, coverage, gatesim and mutants
passed (19 checks; 17 min 31 s on 12 cores, most of it in drc).
The clock report gives the top's registers 473.2 ps of mean insertion
(116.8 ps skew) and the partition pins 136.0 to 337.5 ps. Flat timing over
r13, r15 and r16 (``make flat-timing``) gives -85.2 ps of setup at SS on
the same top path and -30.1 ps of hold at FF on the paths into
``u_bank1``. The scan shift simulation through all three levels passes on
chains 0 to 7 of the final netlists.

The next run (r17) stitches each chain through the partitions first and
the top's flops after them, treats a flop behind a port buffer as a first
stage, keeps 40 ps of setup and 30% of slew margin in the repair after
the tree, and widens the top's M7, M8 and M9 straps.
