================================
Run r15: warp to GDS and signoff
================================

The warp was first routed on the lying floorplan of run r05 with the
memory clock step of run r10 (4,494 hold buffers after the tree, detailed
routing in 42 min 22 s on 8 threads, no violation, +24.2 ps at SS). That
database carried the two faults that the bank's signoff found (unbuffered
``scan_en``, bracketed scan-out buffer names). A second run from placement
(r14) was stopped when the bank's run r12 showed the missing ``scan_in``
buffers, the clock leaf slew and the IR drop. Run r15 rebuilt the warp from
the floorplan with every fix of runs r11 to r13, in 54 min 40 s on 8
threads, again with no routing violation.

The whole signoff run (``build/signoff/tcf_warp``, 6 cores, with
``--record``) passed 25 checks, among them slack at SS, TT and FF in both
modes, ir, drc, lvs, routing, equiv, rtl, gatesim, mutants and coverage.
Two failed::

    FAIL structure  unread_input: ... prev_data[45]
    FAIL clocks     port_skew/func/SS/core_clk: 0.093993 ns (at most 0.0625),
                    transform_open$_DFF_P_/CLK at 0.392, mean 0.298; 4 of 341 port registers over

Bit 45 is the previous frame's last flag, which the top acts on; it is now
listed as an unread input. The four late port registers hang on a deep
gated branch of the tree, which the post-tree step does not move, so the
port skew stays open for the next pass.

===============================  ==========  ==========
Figure (SS, func)                r05 (GP)    r15 (GDS)
===============================  ==========  ==========
Setup slack                      +21.7       +20.7
Hold slack (FF)                  --          +9.8
Standard cells (with taps)       53,749      62,245
Standard cell area, um2          7,039.3     7,713.7
Utilization                      55.8%       60.2%
Routing violations               --          0
===============================  ==========  ==========

The scan shift simulation passes on the four chains of the final netlist
(1,080, 1,080, 1,080 and 1,077 flops, 1 min 53 s in Icarus).
