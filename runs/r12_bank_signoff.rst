=====================================
Run r12: bank with the r11 fixes
=====================================

Run r12 took the bank from global placement to GDS again with the fixes
that the signoff run of r11 called for: the ``scan_en`` tree built in
``post_cts.tcl`` (62 buffers), the scan-out buffers renamed, one free site
padded on each side of every cell, and ``cfg_wdata[31:29]`` listed as
unread. It took 18 min 19 s on 4 threads, with no routing violation.

Signoff (``build/signoff_runs/bank_r12``, on 3 cores) passed parasitics,
power and structure now, and failed four items:

==========  ======================================================  =============================
Check       Report line                                             Cause
==========  ======================================================  =============================
electrical  ``port_buffers: 1 ports meet logic with no buffer or    the scan stitch hangs the
            pad between: scan_in[0]``                               first flop on the port net
slack       ``hold/func/SS: -0.001497 ns ... scan_in[0] to          the same link, unbuffered
            forward_other[3]$_DFF_P_/SI``
ir          ``drop/VSS: 0.88129 % (at most 0.6), 6.17 mV at         M5 straps over the memories
            g_macro[3].u_sram/u_macro``                             at 5.4 um only
clocks      ``slew/func/TT: 90.992 ps (at most 60),                 a leaf buffer 40 um from the
            g_half_select[5].u_copy/q$_DFF_P_/CLK``                 half-select copies that sit
                                                                    at the memories' pins
==========  ======================================================  =============================

The fixes, for run r13: the scan stitch puts a buffer of its own behind
each ``scan_in`` port; ``post_cts.tcl`` runs ``repair_clock_nets`` with a
30 um wire limit; the partition grid adds M5 straps over the memories at
half the core pitch and joins them to M6.

============================  ========  ========
Figure (SS, func)             r11       r12
============================  ========  ========
Setup slack, final stage      +53.40    +56.30
Standard cells (with taps)    10,622    10,660
Standard cell area, um2       1,134.2   1,141.4
Utilization                   59.1%     59.2%
Densest loop bin              67.6%     67.9%
Static drop VDD / VSS         --        0.85% / 0.88%
============================  ========  ========

The padding did not lower the densest bin that holds loop logic, which
lies at the east edge among the B0 and B1 registers, the port buffers and
the hold buffers (``scripts/loop_density.py`` on the final database,
95th percentile 56.3%).
