===================================
Run r17: top stitch order and grid
===================================

Run r17 rebuilt the top from the floorplan with the fixes that the
signoff run of r16 called for: each chain passes the partitions first and
the top's flops after them, a flop behind a port buffer counts as a
synchronizer first stage, the repair after the tree keeps 40 ps of setup
and 30% of slew margin, and the grid has M7 straps of 0.544 um and M8 and
M9 straps of 2.0 um at 5.4 um (pdngen refused 3.2 um, ``PDN-0107``). The
bump feed points were written again from the new grid. The run took
78 min 45 s on 6 threads, and detailed routing ended with no violation.

The whole signoff run (``build/signoff/tcf_top``, 14 cores, with
``--record``) passed crossings, equiv and rtl now, and drc. It failed
structure on a name::

    fail drivers: 7 nets with drivers that can fight ...: scan_out[0], ...

The net between each chain's last partition and the top's first flop kept
the name of its ``scan_out`` port, and the written netlist merged the two.
The scan shift simulation failed on the same seven chains. The stitch now
renames that net; the routed database of this run was renamed by
``flow/scripts/rename_scan_nets.tcl``, which changes names only. On the
renamed database structure passes (``build/signoff_runs/top_r17_structure``)
and the scan shift simulation passes on all eight chains through the
partitions (9,406 flops).

=====================================  =============  ============
Figure                                 r16            r17
=====================================  =============  ============
Setup slack at SS, ps                  -85.2 (52)     -67.7 (107)
Hold slack at FF, ps                   -21.9 (54)     -14.6 (45)
Data pins over the slew limit at SS    136            12
Port registers over the skew limit     14             13
Static drop VDD / VSS                  7.09 / 8.03%   3.57 / 3.81%
drc markers judged                     9 (M8.L.1)     0
Checks passed in the whole run         19             19 + 3 on the
                                                      pending list
Power at TT, mW                        --             270.4
Top register insertion, mean / skew    473.2 / 116.8  510.1 / 139.0
=====================================  =============  ============

The worst setup path now ends at the enable of an op-register clock gate
in the sequencer, which is placed beside the banks, and the op registers
there are clocked about 108 ps before the mean (the port skew item). The
hold misses into ``u_bank1`` remain, because its clock pin arrives about
100 ps after its target: the post-tree step can only choose among the
nets on its leaf's chain. Flat timing was not run again on r17.
