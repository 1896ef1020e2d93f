================================================
Run r01: tcf_bank to global placement at 800 MHz
================================================

The bank was taken from RTL through global placement with
``make bank-place`` (8 threads, ``build/flow/tcf_bank``) at ``SLOTS`` = 2,
with scan flops swapped in and the four chains stitched by location. The
checks of the placed database (SDC names, unconstrained endpoints, macro
legality, supply pins and the floorplan script) passed.

The worst setup path at SS is the bank loop, from the read data of
``g_macro[0]`` to the write data of ``g_macro[4]``, as planned. The lines
below are from ``place_check_func.rpt.path``::

    239.8  239.8 v g_macro[0].u_sram/u_macro/rdata_out[14] (fakeregfile_128x64)
     58.4  342.4 ^ _4817_/Y (OA211x2_ASAP7_75t_R)
     45.4  643.0 v _5264_/Y (MAJx2_ASAP7_75t_R)
     45.0  688.0 v _5265_/Y (MAJx2_ASAP7_75t_R)
     45.0  733.0 v _5266_/Y (MAJx2_ASAP7_75t_R)
     44.7  777.8 v _5267_/Y (MAJx2_ASAP7_75t_R)
     63.4 1100.0 v _5476_/Y (AO222x2_ASAP7_75t_SL)
     29.9 1194.7 v g_macro[4].u_sram/u_macro/wdata_in[13] (fakeregfile_128x64)
    -55.0 1165.0   library setup time
           -29.7   slack (VIOLATED)

After the SRAM's 240 ps, the loop spends about 100 ps on the group, half
and forwarding select and about 400 ps in the range compares, which are
mapped as a ripple of majority cells, against the plan's 170 ps. The
compares need a parallel-prefix structure before the 60 ps that the ECO
needs can be kept.

The figures are given in the following table.

=========================  ==================
Figure                     r01
=========================  ==================
Cells (no taps)            6,804
Cell area                  913.6 um2
Macro area                 2,247.2 um2
Core                       72.7 x 75.1 um
Utilization                57.9 %
SLVT share                 20.6 %
WNS / TNS at SS (func)     -29.7 / -1,072.9 ps
WNS at FF (func)           +245.7 ps
Hold at FF, ideal clocks   -9.0 ps
=========================  ==================

Clock tree, routing and the shift mode's timing were not reached in this
run. All figures rest on the typical-only SRAM view with its 10% derate and
are estimates.
