==============================================================
Run r26: make signoff after the top's scan, clock and slew fixes
==============================================================

Run r26 is the third ``make signoff`` from a clean checkout with
``build/`` empty, in ``/var/cache`` beside the repository, on a new
machine, so every level was rebuilt from the committed files. It ran as
one command at commit f9af4d5, from 16:54 to 20:55 (4 hours): the bank (4
threads) in 27 minutes and its ECO in 16, the warp (8 threads) in 91
minutes with its views, the top in 88 (detailed routing 55), the merge on
the ECO banks, the sign-off runs of all five configurations with
``--record`` and the project's own checks. It ended ``make signoff exit
2``. While the partitions were built, signoff/pending in the checkout was
brought to commit ea0574d, which removed the two crossings rows and keys
no level. The checkout had no locked limits beside it, so each run reports
``lock`` as not applicable; the copies in ``signoff/`` equal the locked
limits.

The bank, its ECO and the warp came out with the content keys of run r25
(``de630a39...``, ``d310501b...``, ``940b786c...``) and the same figures to
the last digit, so their layouts rebuild exactly on another machine.

Changes since run r25
---------------------

=====================================  ============================================
Miss in run r25                        Change
=====================================  ============================================
Scan chain 3 ends on the request       After global placement, a chain that ends on
synchronizer's first stage             a synchronizer's first stage (a flop whose D
                                       comes from a port or a flop of the other
                                       clock through buffers and inverters only)
                                       ends instead on the nearest flop before it
                                       that is not one
                                       (``flow/tcf_top/post_global_place.tcl``)
Port register skew 82.6 ps,            A clock sink fed from a tree buffer across the
last_column[10] late; hold -19.6 ps    warp moves to the ungated tree buffer on its
on prev_data into warp_data, whose     own side; a leaf still more than 20 ps after
leaves were fed across the warp        the mean takes its input from the nearby tree
                                       buffer nearest the mean
                                       (``flow/tcf_top/clock.tcl``)
Setup -9.4 ps                          Early leaves get delay buffers beyond 20 ps
                                       before the mean instead of 30 (explorations
                                       x4 and x5)
26 slew pins up to 342.2 ps            The repair after placement keeps 40% slew and
                                       20% capacitance margin; the detour buffers
                                       are added to nets over 150 ps on the global
                                       routes instead of 220
=====================================  ============================================

In the flow, the placement hook reported ``scan_out[3] ended on
u_ring.u_access.u_sync_request.stage1$_DFF_P_, now on
u_ring.u_access.acknowledge_toggle$_DFFE_PP_``, and the tree steps
``wire4591 moved from wire4592 to clkbuf_leaf_2_core_clk on its own side of
the warp``, ``5 late leaves moved nearer their registers`` and ``23 early
leaves delayed by 35 buffers``.

Explorations x4 and x5
----------------------

Both built the top of commit b3f9e4b on run r25's partitions (8 threads)
and were stopped in detailed routing when the machine was replaced. At
global routing, with the early-leaf margin at 30 ps (x4), setup read -19.2
ps (TNS -145.4 ps) from ``cur_data`` into ``u_sequencer.retire_column[5]``,
whose leaf stayed 41 ps before the mean; hold read +9.0 ps, no pin was over
the slew limit and 30 nets took 115 detour buffers. At 20 ps (x5) setup read
-8.7 ps (TNS -37.9 ps) and hold +4.3 ps, with 28 nets and 107 detour
buffers. Run r26 takes the 20 ps margin and reproduced x5's global-routing
figures exactly.

The warp's routing marker
-------------------------

The marker is the same for the third time (runs r24, r25 and r26, at 3
and 8 threads, on two machines)::

    fail rules/Corner_Spacing/M3: 1 in build/signoff/tcf_warp/routing/violations.txt:
      net5171 and net9993 at 68.355 36.855 um

A third attempt ran on a copy of run r25's routed warp before the machine
was replaced: the wires of the two nets destroyed and rerouted from
``5_2_route.odb`` in a new session (``detailed_route -droute_end_iter 64``).
It reported 499 and then 491 violations and stopped on ``[ERROR DRT-1231]
Pin u_cordic_elevation/g_stage[0].x_register[22]$_DFF_P_/D does not have
access point``. With that pin's net destroyed as well it read 500, 491 and
497 violations after the first three passes and was stopped as not
converging. The reloaded routed warp shows about 500 router violations
that the building session's last pass did not (13,800, 1,332, 695, 13, 0).
Three attempts have not closed the marker, and it stays on the pending
list; a warp change would also rebuild the top.

Results
-------

=============================  ==============  ==============  ==============  ==============
Figure                         tcf_bank        tcf_bank_eco    tcf_warp        tcf_top
=============================  ==============  ==============  ==============  ==============
Verdict                        SIGNOFF PASS    SIGNOFF PASS    SIGNOFF OPEN    FAIL
Checks failed or open          --              --              routing         clocks (stale row);
                                                                               slack, electrical,
                                                                               levels open
Setup, func SS                 +79.4 ps        +29.3 ps        +17.2 ps        -5.3 ps (1)
Setup, shift SS                +2,714.8 ps     +2,714.7 ps     +2,646.3 ps     +768.2 ps
Hold, func and shift FF        +9.8 ps         +5.9 ps         +6.9 ps         -6.2 ps (2)
Die area                       6,383.6 um2     6,383.6 um2     16,864.0 um2    60,537.1 um2
Utilization                    56.1%           56.3%           56.4%           --
Placed cells                   9,114           9,223           61,043          21,732
SLVT share                     22.1%           --              16.5%           10.9%
Clock latency, skew at SS      234.3, 77.5 ps  235.5, 77.5 ps  303.1, 132.6    457.1, 156.0 ps
Port register skew at SS       22.9 ps         22.9 ps         38.1 ps         44.3 ps
Clock slew at TT               --              --              --              45.9 ps
Power at TT                    26.6 mW         26.6 mW         12.5 mW         122.4 mW
Static IR drop                 0.49%           0.49%           0.22%           1.04%
Bank loop slack at SS          +79.4 ps        +29.3 ps        --              --
=============================  ==============  ==============  ==============  ==============

The partitions' figures are those of run r25. The top's run ends::

    SIGNOFF FAIL tcf_top (not signed off): 24 passed; failed: clocks;
      open: slack, electrical, levels

Crossings now pass, and so do the port register skew (44.3 ps at SS, was
82.6) and the clock slew (45.9 ps at TT, was 62.8): clocks fails only
because its pending row no longer covers a miss (``nothing fails under the
pending row tcf_top:clocks: remove the row``). The row is removed after
the run. What is still open:

- Setup -5.3 ps at SS on one endpoint, ``u_queue.g_read[1].popped`` to
  the enable of ``u_sequencer.g_op[1].u_op_gate.u_icg``. The launching
  register's leaf is one of the 23 early leaves and arrives at 464.8 ps
  behind two delay buffers, while the gate is timed at its own clock pin,
  ahead of its registers.
- Hold -6.2 ps at FF on 2 endpoints, ``u_regs.u_frame_count.pending[0]``
  to ``count[1]``: the capturing register hangs on a late-register
  buffer behind an early-leaf delay and a long clock wire (22.7 ps of wire
  at FF), which global routing underestimated.
- Slew: 6 pins up to 325.3 ps (was 26 up to 342.2 ps), all on the net of
  one BUFx5 (``place4240``, driving ``clone10125/A``).
- Levels: the warp's run is OPEN on its routing marker.

The top on the ECO banks gave the same figures (frozen and equivalence
pass, 0 cells changed): ``SIGNOFF FAIL tcf_top_eco (not signed off): 25
passed; failed: clocks; open: slack, electrical, levels``.

After the run, the top's checks that the pending rows touch were run
again on the same top with the rows of commit ab47d3e (``signoff run
signoff/tcf_top.toml --only clocks,slack,electrical,levels``): clocks
passed (16 of 16), and slack, electrical and levels were open on their
rows (``SIGNOFF PARTIAL``).

Both tops' mutant runs passed (26 of 30 caught, 86.7% against 85%) with
four survivors that no bench catches yet, and each needs a better test:
bit 2 of the vote's carry term stuck at 0 (``tcf_bank_vote.sv`` line 37,
in ``u_bank2``), bit 14 of the same term stuck at 1 (in ``u_bank1``), the
compare's ``equal & above`` term stuck at 0 (``tcf_bank_compare.sv`` line
23, in ``u_bank0``), and an inverted clock at one tag gate
(``tcf_clock_gate.sv`` line 13). For the ECO top, the tool notes that the
design's own bench alone catches 80.0%, and that figure is what a release
is judged on.

Own checks
----------

Every own check passed but flat timing: scan shift at every level (the
top's 8 chains, 9,413 flops) and on the ECO bank, four-state reset, loop
slack (+79.4 and +29.3 ps), loop density, the targets (SLVT 22.1, 16.5 and
10.9%, 119,231 cells, 35 macros, IR 1.53% worst sum), the ECO bench on
both revisions, the ECO LEF and top GDS checks, and every planted fault.
Flat timing gave setup -5.3 ps at SS on the same top endpoint and hold
-6.2 ps at FF in both modes on the same 2 endpoints; every path across a
partition boundary meets.

Explorations e1 and e2: a last repair of the routed top
-------------------------------------------------------

``flow/scripts/eco_top_timing.tcl`` (``make top-timing-eco``, not part of
``make signoff``) was tried on a copy of run r26's routed top at 8 threads.
It reads ``6_final.odb`` with the flow's SPEF at both corners and the
func SDC, with ``scan_en`` free, and read the same misses as sign-off
(setup -5.3 ps, hold -6.2 ps, the same 6 slew pins). It sized
``place4240`` from BUFx5 to BUFx6f for the slew, and the repairs resized 3
cells, swapped one pin pair and added 8 hold buffers: 13 cells, with
setup +6.5 ps and hold +10.2 ps on estimates for the changed nets.

- e1 destroyed and rerouted only the 26 touched nets. The detailed router
  read 567 and then 304 violations in the reloaded top and stopped on
  ``[ERROR DRT-1231] Pin u_regs.u_drop_outside.count[9]$_SDFF_PP0_/SE
  does not have access point``, a pin on the scan enable net.
- e2 destroyed every signal and clock wire (22,011 nets) and rerouted them
  on the kept global routes: 11,095, 2,409, 2,027, 104, 6, 1 and 0
  violations in 65 minutes. ``signoff run --only clocks,slack,electrical``
  on the result: clocks pass, hold at FF passes (+8.6 ps), setup -6.8 ps at SS on 4
  endpoints (``u_queue.g_read[3].popped`` to the enable of
  ``u_sequencer.g_op[3].u_op_gate.u_icg``) and 35 pins over the slew limit
  up to 348.8 ps (``place4001/A``). The new routes moved the parasitics
  that the repair had been made on, so the repair hid nothing and fixed
  only hold.

Neither closes the top. A repair on the routed top needs an incremental
route that converges on the reloaded database; the cause of the router's
violations there, also seen on the warp, is not found.

Hand-off views
--------------

``make handoff`` ran after the sign-off on the same build (2 threads,
about 10 minutes) and wrote 27 files for each revision, with their
checksums: for tcf_bank, tcf_warp and tcf_top, the GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF and the func and shift SDC. The ECO set's top
GDS is the chip on the ECO banks. Neither top is signed off, so the sets
are for trial integration only.

Not run
-------

Release 1.0 was not made, because no top passes.
DRC of each top ran on 123 of the die's 612 windows (36 minutes).
