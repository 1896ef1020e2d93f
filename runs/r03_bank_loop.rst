=========================================
Run r03: bank loop and vote path reworked
=========================================

Run r01 and a rerun on the RTL with the hit count in the vote missed
timing at SS on two paths: the loop (-26.5 ps) and the vote path into the
result register (-49.6 ps). Both spent most of their time selecting the
source word (four macro groups and the forwarding register) and then
comparing 18-bit ranges as a ripple of majority cells.

The RTL was restructured without changing any port's cycle behaviour. B1
now decodes the source of each operation into a one-hot register, so every
select in B2 is a flat AND-OR driven from flops. The range compares run on
every source at once and only their one-bit results pass the select. The
vote finds the nearest slot from the side on which each slot lies and one
compare, without subtractors, and picks the larger confidence in parallel
with the saturating adds. The bench passed all 24 runs, and 400,000 random
cycles against the previous bank gave no mismatch at ``res_*`` or
``cfg_rdata``.

The slacks at SS after global placement, with ideal clocks, are given in the
following table (``build/bank_timing/v2``, ``loop.txt``).

===================================  =========  ==========
Path                                 Before     After (r03)
===================================  =========  ==========
SRAM read data to SRAM write pins    -26.5      +26.5
SRAM read data to forwarding reg.    -14.1      +54.7
Vote path to ``res_*``               -49.6      +16.4
TNS                                  -2,821.6   0.0
Cells (no taps)                      7,494      7,049
Cell area (um2)                      975.8      947.2
SLVT share                           20.9 %     23.9 %
Hold at FF, ideal clocks             -7.0       -11.1
===================================  =========  ==========

The loop keeps 26.5 ps, short of the 60 ps that the ECO's replace mux
needs. The remaining per-source compare in ``tcf_bank.sv`` was still mapped
as an 11-stage ripple, while the same tree inside ``tcf_bank_vote.sv`` kept
its shape. Hold was not judged before the clock tree.
