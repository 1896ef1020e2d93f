===========================================
Run r10: bank memory clocks, first routing
===========================================

The bank was taken through the clock tree, global routing and detailed
routing for the first time (4 threads, the RTL of run r08). In the first
attempt the memory leaf buffers of ``post_cts.tcl`` hung below the five
delay buffers that the tree builder puts ahead of the ungated register
branch to balance it against the gated ones. The memory clock pins then
arrived 60 to 80 ps after the registers, which cost the read path its
setup and gave the memory inputs hold buffers.

``post_cts.tcl`` now drives each memory buffer from the net up its leaf's
chain whose arrival at the memory lies nearest the mean arrival at the
registers, measured by the timer on the placed tree. At the top the same
step allows for each partition's own latency, read from its views.

The worst path at global routing then moved to ``b2_half``, the register
that selects the half of every read word. It drove 1,024 select inputs
through an inverter of fanout 67 and about 280 ps of buffers, so it arrived
after the read data::

    b2_half$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)      326.03
    place2171/Y (BUFx2_ASAP7_75t_L)               608.10
    g_macro[4].u_sram/u_macro/wdata_in[24]       1415.81
    slack (MET)                                      3.45

Detailed routing finished with no violation in 12 min 52 s. The run was
stopped before the final stage, because run r11 changed the RTL.

=================================  ==============  ==============
Figure (SS, func)                  First attempt   Run r10
=================================  ==============  ==============
Memory clock arrival, ps           291.5 to 331.7  253.2 to 283.0
Mean register clock arrival, ps    250.1           260.5
Hold buffers after the tree        618             809
Worst setup at global routing, ps  +5.27           +3.45
Worst path at global routing       memory read to  ``b2_half`` to
                                   forwarding reg  memory write
Detailed routing violations        not run         0
Densest 5 x 5 um bin, clock tree   not measured    82.6%
=================================  ==============  ==============

The hold buffers rose because most of them sit on scan links (``SI``
pins), which the flow repairs with ``scan_en`` left free. The repair
stops at zero slack (``SETUP_SLACK_MARGIN`` was 0), so the slack at
global routing says nothing of the loop's margin. Neither the final
stage, the signoff run nor the FF corner was run on this database.
