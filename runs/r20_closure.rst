=============================================
Run r20: partitions on the frozen outline
=============================================

Run r20 rebuilt the bank and the warp on the outlines fixed at RTL freeze
(specification, section 9), from clones of the repository taken as the
fixes below were committed, with ``make bank-views`` (4 threads) and
``make warp-views`` (8 threads) side by side. The top was built in an
exploration run, x1, on the r20 bank and the warp views of run r19, to
judge the top's fixes at the clock tree and at global routing. Run r20 is
not one ``make signoff``, and the top was not routed or signed off in it.
Each class of fault is recorded below with the tool's lines, the cause, the
fix and the figures before and after.

Outline
-------

Both partitions now take their core from ``TCF_CORE_UM`` in their
settings (bank 78.5 x 77.3 um, warp 145.8 x 112.1 um) with a 1 um margin,
instead of sizing it from the synthesized area. The core snaps inward to
whole rows, so the warp's core is 145.75 x 111.78 um, and the floorplan
check now allows two rows on the frozen figure. The first attempts failed
on the way, each on a fault that the run itself showed:

* ``FAIL: macro g_macro[4].u_sram/u_macro has no hold buffer strip along
  its east pin edge``. ``place_macro`` moved the upper memories 12 nm up
  onto the pin tracks, out of their strips. The strips now reach one row
  past each stack.
* ``LOOP DENSITY FAIL densest bin 67.4% exceeds 65%`` at (71.0, 51.1), in
  the logic east of the last memory column, which the wider core left
  without a cap. That region is now held to 60% like the loop channels.
* ``[ERROR MPL-0065] The movable cells do not fit in the macro placement
  area``. The macro placer counts partial blockages as lost area. The
  blockages now go in after it (``post_macro_place.tcl``), since the
  memories are placed by the floorplan script.

Top M4.W.3
----------

The 891 markers of run r19 (``rule/M4.W.3 ... at (263.65, 79.85) in
tcf_top``) are not shapes of the top. Each is the M4 landing of a five-cut
V4 via of the partitions' memory grid, 0.312 x 0.096 um, where a 0.312 um
M5 strap crosses a memory's M4 supply rail. The rule flags an M4 piece
narrower than 0.481 um whose height is an even multiple of 24 nm. In a
partition's own run the rail is drawn from the memory's LEF and the
landing merges with it. At the top the memories' GDS cells are empty and
the landing stands alone. All markers lay inside the partitions' outlines
(warp 416, banks 475), and the full die holds 4,890 such landings, of
which the deck's 119 windows saw 891.

The memory grid now connects M4 to M5 with vias of two cuts
(``-max_columns 2``), whose landing is 0.104 x 0.024 um. On the bank the
drop then rose from 0.515% to 0.630% against the 0.6% share (signoff ``ir``,
``drop/VDD: 0.62986 %``), so the bank's memory straps are set at 2.7 um
instead of 5.4 um (``TCF_MEMORY_STRAP_PITCH``), which doubles the vias to
the rails. The warp keeps 5.4 um.

Top current-scan setup
----------------------

The worst path of r19 ran from ``cur_data[64]`` through the pin check, the
clear of a skipped pixel in the same bank and the pop select to the
queue's read pointer, 496 ps of logic and wire after the 625 ps input
delay, into registers clocked 106 ps ahead of the mean::

    setup/func/SS fail -0.029031 ns, cur_data[64] to u_queue.read_step[13]$_DFF_P_/D

A pop is now only registered in the queue (``popped``), and the read
pointer is the held pointer or the held step, chosen by that register in
the next cycle. No path from the pins passes the pin check and the pop any
more, and the cycle-by-cycle behaviour is the same: every bench run passes
against the reference model's traces, from both start states
(``make bench``, 24 runs). In the x1 top the repair after global routing
ended at +13.0 ps of setup, with ``u_sequencer.retire_beam[0]`` the worst
endpoint, and legalization after it left -21.1 ps on one endpoint, which
was not named in the log. The routed figure is still to come.

Hold buffers and scan links
---------------------------

In the routed top of r19, 3,501 hold buffers stood in front of 2,747 scan
inputs, 338 data inputs and 413 other gates. The top's scan chains are now
ordered after the tree from late to early clock arrival, in 20 ps bins and
by location within a bin. Hold buffers per scan link at the clock tree:

===============================  ==========  ==========
Buffers on a link                r19         x1
===============================  ==========  ==========
0                                597         848
1                                1,477       1,562
2                                416         158
3 or more                        111         37
Hold buffers inserted            3,454       2,878
===============================  ==========  ==========

The links that needed two or more buffers, which the skew caused, fell
from 527 to 195. In the second attempt of x1 the tree placed 2,935 hold
buffers. Most links still need one buffer, which the 15 ps hold
margin of the repair and the 10 ps hold uncertainty ask of two adjacent
flops at FF.

At global routing the x1 top stopped in the repair with
``[ERROR RSZ-0060] Max buffer count reached`` after 1,152 hold buffers,
with hold at -96.9 ps on ``u_sequencer.warp_data[7]$_DFF_P_/SI``
unchanged. That scan link runs from an op register to a previous-stream
pin register, now in the strip north of the warp, whose clock branch
carried repair buffers (``wire4301``, 59 ps on placement estimates). It
met hold by 22.5 ps at the clock tree. The attempt with a 20 ps margin
after global routing and wires broken at 100 um failed the same way, and
those two settings were taken back. Timing the clock tree database on
global routing parasitics showed the cause::

    2   94.8   18.3  171.6 ^ wire4304/Y (BUFx6f_ASAP7_75t_L)
    1   59.9   27.2  198.7 ^ max_length4303/Y (BUFx4f_ASAP7_75t_SL)
    1    1.9  182.2  380.9 ^ wire4301/Y (BUFx6f_ASAP7_75t_SL)
    ...
                    -116.1   slack (VIOLATED)

The previous-stream pin gate had moved into the new strip of rows north of
the warp, and its clock net ran round the warp with no repeater, 182 ps in
one stage against 59 ps on placement estimates. The strip was removed
again and x1 restarted from its floorplan, with the queue's registered
pops and the scan order by arrival. It passed global routing::

    [INFO RSZ-0032] Inserted 32 hold buffers.
    post_global_route: after the repair
    worst slack max -21.1
    worst slack min -1.8
    tns max -21.1

==============================  ============  ============
Top at global routing           r19           x1
==============================  ============  ============
Setup WNS after the repair, ps  -22.8         -21.1
Setup TNS, ps                   --            -21.1
Hold WNS, ps                    --            -1.8
Hold buffers at the tree        3,454         2,935
Pins over the slew limit        --            12
==============================  ============  ============

The x1 top had not finished detailed routing when this record was
written, so its routed and signed-off figures are not known. Its slew
misses at global routing reach 599 ps (``place3535/A``), and one is on a
late-register clock buffer (``late_clock_buffer_1/A``, 545 ps). The 14
slew nets that pass round the warp in r19 are open.

Warp port register and clock tree time
--------------------------------------

The late-register step timed every net up each late leaf's chain with a
full parasitic estimate. That took most of the warp's 68 minutes of clock
tree stage in r19 (``Took 3882 seconds: source post_cts.tcl``). It now
times the nets from one measured buffer delay, and port registers are held
to 20 ps instead of 40 ps (``offered``, 77.0 ps late at SS after routing
in r19, was 30 ps later there than on the estimates).

==============================  ============  ============
Figure                          r19           r20
==============================  ============  ============
post_cts.tcl                    3,882 s       1,536 s
Clock tree stage                68 min 3 s    28 min 2 s
Late leaves buffered            24            30
Port registers found            --            338
==============================  ============  ============

On the prediction alone some warp leaves stayed up to 110 ps late
(``from 510.9 to 462.0 ps for a mean of 351.8 ps``), so the step now times
the three nets predicted nearest the mean before it chooses. That version
has not yet run.

Bank power
----------

The bank's 62.08 mW at TT in r19 is the Liberty power of every cell,
38.08 mW, plus 8 x 3 mW for the memories from the limits' analysis figure.
The memories are therefore counted twice: their Liberty views charge
1.345 pJ on each edge of ``rclk`` and of ``wclk`` with no condition on the
enables, 4.45 mW each with leakage, so 35.6 mW of the 38.08 mW. The warp's
19.4 mW is 13.43 mW of Liberty power and 3 x 2 mW. The rest of the bank
takes 2.46 mW, about 0.27 uW a cell, against 0.11 uW a cell in the warp.

===================================  ======  ==========
Part of the bank (r19, TT)           Cells   mW
===================================  ======  ==========
Memories, Liberty                    8       35.62
Memories, limits' figure             --      24.00
Clock tree (194 buffers, 9 gates)    203     0.55
Flops                                622     0.24
Loop logic                           1,823   0.73
Other logic                          6,484   0.94
Total                                9,140   62.08
===================================  ======  ==========

The activity comes from the sign-off's own simulation of the placed
netlist on the bench's workload run, with every pin annotated. Every
register group that the plan gates has its own gate in the routed
netlist: 615 of the 622 flops sit behind one of the nine gates, and the 7
others are single control bits that change in every cycle. No gate was
missing, so nothing was changed.

Rebuilds by date
----------------

The flow's own make redoes a stage when a file that it names, such as the
grid script, is newer than the stage's result. Scripts pulled into the
clone during the run made the warp start again from its floorplan once
(18:59), and, after detailed routing had finished, made the finish step
start the grid and placement again. That second rebuild was stopped, the
stage files were touched again in their order, and the finish step ran
alone on the routed database (``5_route.odb``, 21:31). The warp's grid
script had changed only in a way that leaves the warp's grid as it was
(its strap pitch stays 5.4 um). ``make signoff`` now builds a level only
when the content key of its inputs changes.

Partition results
-----------------

The bank passes every check (``SIGNOFF PASS tcf_bank: 27 passed``), the
outline goal included. The warp's whole run ended ``SIGNOFF FAIL tcf_warp
(not signed off): 26 passed; failed: clocks``, and the only failed item
was the pending row of r19, which the clone of that run still held::

    fail pending/*: nothing fails under the pending row tcf_warp:clocks: remove the row
    pass port_skew/func/SS/core_clk 0.038735 ns (at most 0.0625) ... 0 of 340 port registers over

The row is gone from the list, and the clocks check run again alone with
the present list passes (``PASS clocks 10 of 10 items passed``, ``--only
clocks``). The figures of both runs are compared with
r19 below.

==================================  ==========  ==========  ==========  ==========
Figure                              bank r19    bank r20    warp r19    warp r20
==================================  ==========  ==========  ==========  ==========
Die, um2                            6,046       6,383.6     15,707.7    16,864
Utilization after routing, %        59.4        56.1        60.3        56.3
Setup slack at SS, ps               +65.1       +79.4       +12.1       +12.0
Hold slack at FF, ps                +2.1        +9.8        +3.4        +7.1
Port register skew at SS, ps        30.5        22.9        77.0        38.7
Clock skew, ps                      87.9        77.5        117.9       133.9
IR drop, worst rail, %              0.515       0.493       0.24        0.278
Placed cells                        9,132       9,114       60,665      60,934
Power at TT, mW                     62.08       62.05       19.4        19.39
Mutants caught, %                   86.7        86.7        90          90
Bank loop slack at SS, ps           --          +79.4       --          --
Bank loop density, %                64.2        61.4        --          --
==================================  ==========  ==========  ==========  ==========

The warp placed 5,559 hold buffers at its tree (5,277 in r19).

Not run
-------

The top was not routed or signed off in this run: x1 was still in detailed
routing when the work stopped. No ``make signoff`` ran as one command,
and the flat timing, scan shift and target checks were not run again on
the r20 partitions. The DRC deck judges a fifth of the top's windows in
each sign-off run, and no run judged every window.
