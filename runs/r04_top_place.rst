====================================
Run r04: tcf_top to global placement
====================================

The top was placed with the partitions as hard macros, from views written
one corner per session from the placed partitions (global placement, ideal
clocks), on a die derived from their outlines: 323.8 x 174.7 um (1.85:1),
banks at the corners mirrored so their pins face the centre, the warp lying
in the centre column at the north and the top's logic south of it. The
channels came to 9.7 and 9.8 um. The placement checks and the floorplan
check passed (``build/flow/tcf_top``, 4 threads).

==========================  ==================
Figure                      r04
==========================  ==================
Cells of the top (no taps)  14,196
Cell area                   2,097.5 um2
Partition area              39,071.2 um2
Core                        313.5 x 164.4 um
Utilization                 79.9 %
SLVT share                  11.5 %
WNS / TNS at SS (func)      -2,876.2 / -19,096.9 ps
Hold at FF, ideal clocks    -0.4 ps
Global placement overflow   0.0985
==========================  ==================

Two causes account for the failing paths. The scan wiring put the ring
node's ``ring_clk`` flops at the head of chain 7, which also passed two
bank chains, so ``scan_out[7]`` was timed across the clocks (-2,876 ps). The
RTL now keeps chain 7 for the ``ring_clk`` flops alone. The second is a
real path from ``prev_data[33]`` into the last-column register (-282 ps):
the malformed-frame compare at the pins was mapped as a ripple of majority
cells behind the 500 ps input budget. In shift mode ``scan_en`` was not yet
buffered at this stage.
