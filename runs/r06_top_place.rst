=======================================
Run r06: top on the new partition views
=======================================

The top was placed again (``build/flow/tcf_top``, 4 threads) with the
lying warp's views, the bank views from run r03, chain 7 kept for the
``ring_clk`` flops, and the RTL before the pin checks were moved into kept
modules. The cross-clock path of run r04 is gone, and all 113 failing
endpoints at SS are paths from the input pins.

=========================================  ===========  =======================
Path                                       Worst (ps)   Endpoints
=========================================  ===========  =======================
``prev_data`` to the last-column register  -201.5       12
``cur_data`` to the queue read pointers    -176.2       20
``cur_data`` to the retire pointer         -159.3       12
``cur_data`` to the operation registers    -145.3       40
=========================================  ===========  =======================

The top's core is 314.8 x 164.4 um (1.91:1), 14,278 cells of its own with
2,102.6 um2, SLVT 11.4%. A separate run on the next RTL, with the pin checks
in kept modules (``build/top_timing``, run 4), took the paths from
``prev_*`` to +5.2 ps and from ``cur_*`` to -85.9 ps, TNS -2,482 ps.
