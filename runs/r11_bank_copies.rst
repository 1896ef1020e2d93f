=======================================
Run r11: bank select copies, 60 ps aim
=======================================

Run r10 left the half select ``b2_half`` as the worst path at global
routing. Each memory's read word now has its own copy of that register, and
each slot its own copy of the source and forwarding selects
(``tcf_bank_copy``, kept whole so that synthesis does not merge the
copies). The bench gives the same cycle traces (24 of 24 runs). The repair
after the tree and after global routing now aims at 60 ps
(``SETUP_SLACK_MARGIN``), the loop margin held for the ECO, and placement
runs at 50% density instead of 60%.

The worst path at global routing starts at a half-select copy::

    Startpoint: g_half_select[6].u_copy/q$_DFF_P_
    Endpoint:   g_macro[5].u_sram/u_macro (wdata)
    worst slack max 61.20

The run went to GDS in 20 min 24 s on 4 threads, with no routing
violation. Signoff was run whole on it (``build/signoff_runs/bank_r11``,
2 min 49 s) and failed on four groups, listed below with their causes.

==============  =====================================================
Check           Cause
==============  =====================================================
electrical      ``scan_en`` unbuffered: 632 pins, slew 7.4 ns at SS,
                because every repair skipped the constant net
parasitics,     the scan-out buffers' bracketed names, which the SPEF
power, ir       escapes differently from the netlist
structure       ``cfg_wdata[31:29]`` unread and not listed
record          no row in ``runs/signoff.csv`` yet
==============  =====================================================

Every other check passed, among them slack at SS, TT and FF in both modes
(setup +53.4 ps, hold +9.2 ps), drc, lvs, routing, equiv, rtl, gatesim,
mutants (28 of 30) and coverage.

==============================  =========  =========
Figure (SS, func)               r10        r11
==============================  =========  =========
Setup slack at global routing   +3.45      +61.20
Setup slack at the final stage  --         +53.40
Hold slack at the final stage   --         +3.85 (FF)
Standard cells (with taps)      --         10,622
Standard cell area, um2         --         1,134.2
Utilization                     --         59.1%
Routing violations              0          0
==============================  =========  =========

The fixes went into run r12. The final slack is 6.6 ps below the 60 ps
aim because extraction adds to the estimate that repair works on.
