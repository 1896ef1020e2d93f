===========================================
Run r08: bank compares kept as their module
===========================================

After run r03 the loop kept 26.5 ps, short of the 60 ps that the ECO's
replace mux needs, and the vote path 16.4 ps. The per-source window
compares of the second return were still mapped as an 11-stage ripple in
the flat bank, while the same tree inside ``tcf_bank_vote.sv`` kept its
shape. They now sit in ``tcf_bank_compare.sv``, which synthesis keeps as a
module. Cycle behaviour is unchanged (bench 24 of 24, 400,000 random cycles
against the previous bank without a mismatch). Moving all 40 compares into
the module was tried and dropped: the loop then fell to -11.0 ps, because
the select logic behind module inputs was built for area.

The slacks at SS after global placement, ideal clocks, are given below
(``build/bank_timing/v3``).

===================================  ===========  =======
Path                                 r03          r08
===================================  ===========  =======
SRAM read data to SRAM write pins    +26.5        +82.4
SRAM read data to forwarding reg.    +54.7        +105.4
Vote path to ``res_*``               +16.4        +109.0
Cells (no taps)                      7,049        7,813
Cell area (um2)                      947.2        1,027.7
Core (um)                            74.3 x 75.1  76.4 x 75.1
SLVT share                           23.9 %       23.5 %
Hold at FF, ideal clocks             -11.1        -10.0
===================================  ===========  =======

The largest placement density in 5 x 5 um bins clear of the macros is 70%
(95th percentile 64%), against the 65% that the ECO needs around the loop.
Hold padding is not yet in: the plan puts it on the short branch ahead of
the insert mux, off the loop's long path.
