================================================
Run r02: tcf_warp to global placement at 800 MHz
================================================

The warp was taken from RTL through global placement with
``make warp-place`` (8 threads, ``build/flow/tcf_warp``), with its
beam-direction and azimuth-sine tables at the north end under the
``prev_*`` pins and the elevation-to-row table at the south end. Every
placement check passed, and the four scan chains hold 1,079 flops each.

Three endpoints fail at SS, all from the ``prev_valid`` input, which carries
the locked 70% input budget and then 12 levels of logic into the table-write
collision check. The lines below are from ``place_check_func.rpt.path``::

    875.0  875.0 v input external delay
      3.2  878.2 v prev_valid (in)
     70.9 1102.8 ^ _57327_/Y (AND5x1_ASAP7_75t_R)
     14.9 1378.8 v _61039_/Y (NOR2x1_ASAP7_75t_R)
      0.0 1378.8 v u_config.dropped$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
         -181.4   slack (VIOLATED)

The CORDIC stages, which an unplaced estimate with ripple adders had put
650 ps short, meet timing with the flow's parallel-prefix adders: the worst
CORDIC endpoint has +86.2 ps. The fix for the three failing paths is in the
RTL: ``prev_valid`` must reach only the input stage's registers, and the
collision check must read registered state. Two trials with Booth
multipliers saved at most 1.7% of area and raised SLVT to 24.5%, so they
were not kept.

The figures are given in the following table.

=========================  ==================
Figure                     r02
=========================  ==================
Cells (no taps)            53,974
Cell area                  7,100.6 um2
Macro area                 1,424.5 um2
Core                       108.5 x 140.9 um
Utilization                55.7 %
SLVT share                 19.1 %
WNS / TNS at SS (func)     -181.4 / -463.1 ps
WNS at FF (func)           +63.7 ps
Hold at FF, ideal clocks   -21.6 ps
=========================  ==================

The warp has 2.3 times the planned 23,000 cells: six 16 x 22 rotation
multipliers, 32 CORDIC iterations of about 10,000 cells each and 4,316
flops. Shift mode shows -22.7 ns on the unbuffered ``scan_en`` net at this
stage, which was not yet repaired. Clock tree and routing were not reached.
