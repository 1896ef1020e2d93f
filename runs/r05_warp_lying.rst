====================================
Run r05: warp on its side, placed
====================================

Two changes were placed together (``build/flow/tcf_warp``, 8 threads). The
RTL now lets ``prev_valid`` reach only the input stage's registers and
decides the table-write collision from registered state. This took the three
failing input paths of run r02 from -181.4 ps to a pass (an intermediate
upright run gave -13.3 ps on a stage-9 rotation multiply). The core is laid
on its side, 140.5 x 108.0 um, so that the top's die comes to about 2:1.

=========================  =============  ===========
Figure                     r02 (upright)  r05 (lying)
=========================  =============  ===========
Cells (no taps)            53,974         53,749
Cell area (um2)            7,100.6        7,039.3
Utilization                55.7 %         55.8 %
SLVT share                 19.1 %         18.0 %
WNS / TNS at SS (func)     -181.4 / -463  +21.7 / 0
Hold at FF, ideal clocks   -21.6          -20.1
=========================  =============  ===========

The worst path is now inside the pipeline, ``s8_x[6]`` to ``s9_low[4][28]``
(stage 9), at 1,169.1 ps arrival. In mode ``shift`` the unbuffered
``scan_en`` net still shows -21.4 ns at this stage, which repair after
placement must clear. This run predates the CORDIC angle table's rewrite as
a constant function, which changes no logic.
