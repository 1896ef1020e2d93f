=======================================
Run r19: every level from a clean clone
=======================================

Run r19 rebuilt every level from a clean clone of commit ``62eca7b`` with
the targets of ``make signoff``, and ran ``signoff`` whole at each level
with ``--record``. It was started in pieces so that the partitions could
run side by side: ``make bank-views`` (7 threads) and ``make warp-views``
(8 threads) at once, each level's signoff run as soon as its files were
written, then ``make signoff-build`` (12 threads), which wrote the views
again, built the top from synthesis to GDS and wrote the sign-off files of
every level, and last the top's signoff run and ``make own-checks``.
A first attempt of the same run was cut off by a machine replacement
after the partitions, and its bank and warp figures were the same as
these.

Stage times are listed below, from the flow's own logs.

==========================  ============  ============  ============
Stage                       tcf_bank      tcf_warp      tcf_top
==========================  ============  ============  ============
Synthesis                   1 min 8 s     6 min 47 s    1 min 30 s
Floorplan to placement      6 min 16 s    14 min 29 s   11 min 38 s
Clock tree                  4 min 55 s    68 min 3 s    12 min 28 s
Global routing              2 min 6 s     12 min 5 s    8 min 28 s
Detailed routing            18 min 41 s   81 min 11 s   79 min 55 s
Fill, GDS and report        2 min 19 s    6 min 19 s    4 min 34 s
Whole level with views      38 min        3 h 15 min    2 h 9 min
Signoff run                 25 min        12 min        35 min
==========================  ============  ============  ============

The warp's clock tree stage took 68 minutes, against 5 for the bank. The
step that drives late registers from an earlier net runs in that stage, and
its share of the time was not measured. Its detailed routing took 81 minutes against 42 in run r15, on
the same 8 threads.

Partitions
----------

The bank passes every check (``SIGNOFF PASS tcf_bank: 26 passed``). The
memory straps of 0.312 um took its drop from 0.97% to 0.515%::

    PASS  ir  0.515 % (at most 0.6), 3.6 mV at g_macro[2].u_sram/u_macro (36.364, 19.68)

The warp passes every check but one port register::

    OPEN  clocks  port_skew/func/SS/core_clk: 0.077004 ns (at most 0.0625),
                  offered$_SDFF_PP0_/CLK at 0.3748, mean 0.2978; 1 of 341 port registers over

The late-register step moved 147 registers on 24 leaves on placement
estimates, and this register, on a leaf that met the 40 ps bound there,
was made later by routing.

The partitions' figures from the signoff runs are compared with their
previous whole runs below.

==================================  ==========  ==========  ==========  ==========
Figure                              bank r13    bank r19    warp r15    warp r19
==================================  ==========  ==========  ==========  ==========
Setup slack at SS, ps               +68.6       +65.1       +20.7       +12.1
Hold slack at FF, ps                +8.4        +2.1        +9.8        +3.4
Static drop VDD, %                  0.97        0.515       0.37        0.24
Port registers over the skew limit  0           0           4           1
Clock insertion, mean / skew, ps    --          247.9/87.9  --          297.8/117.9
Placed cells (signoff)              --          9,132       --          60,665
Cell area (signoff), um2            1,106.4     1,105.4     7,664.6     7,674.6
Utilization, %                      59.4        59.4        60.2        60.3
Power at TT, mW                     62.06       62.08       --          19.43
Mutants caught, %                   --          86.7        --          90.0
Verdict                             OPEN        PASS        OPEN        OPEN
==================================  ==========  ==========  ==========  ==========

Top
---

The top was routed on 12 threads with no violation. Its signoff run ended
``SIGNOFF FAIL tcf_top: 23 passed; failed: drc, clocks; open: slack,
electrical, levels``. Clocks failed only because its pending row had
nothing left to excuse: the port registers now lie within 54.8 ps of the
mean (95.4 ps in r18) and the worst clock slew is 39.2 ps at TT. The
static drop passes with the real bump feed points, at 0.24% VDD and 0.36%
VSS against 2.4%, so the row that blamed the solver for 3.57% is gone.
The drc check found a rule that r17 and r18 did not break::

    fail rule/M4.W.3: 891 of 'M4 vertical width may not be an even integer multiple
         of its minimum width' at (263.65, 79.85) in tcf_top ...

Its cause has not been found yet. The levels item stays open because the warp is, and because
``make signoff-build`` merged the partitions' GDS again at 12:17, after
their own runs had judged the earlier files, so the order of the targets
must change. The remaining timing misses are the
current-scan input paths::

    fail setup/func/SS: -0.029031 ns (at least 0), cur_data[64] to u_queue.read_step[13]$_DFF_P_/D;
         65 of 5777 endpoints miss
    fail hold/func/FF: -0.008656 ns (at least 0), cur_data[69] to u_sequencer.vote_pixel[69]$_DFF_P_/D;
         3 of 5723 endpoints miss

The repair on the global routes took setup from the tree's figure to
-22.8 ps there, and routing ended at -29.7 ps.

=====================================  ============  ============
Figure (signoff, SS unless stated)     r18           r19
=====================================  ============  ============
Setup slack, ps                        -43.4 (100)   -29.0 (65)
Hold slack at FF, ps                   -6.1 (3)      -8.7 (3)
Port registers over the skew limit     20            0
Clock slew at TT, worst, ps            30.9          39.2
Data pins over the slew limit          20            17
Static drop VDD / VSS, %               3.57 / 3.82   0.24 / 0.36
drc rules judged and broken            0             1 (M4.W.3)
Mutants caught, %                      --            86.7
Lines / branches covered, %            --            99.8 / 99.7
Checks passed                          25            23
Verdict                                OPEN          FAIL
=====================================  ============  ============

Own checks
----------

Every project check of ``make own-checks`` was run on this build, in
three groups as the levels were ready, and each passed: xcheck and
xcheck-bad, scan-shift-bad, scan-shift-bank, scan-shift-warp and
scan-shift-top (8 chains through the partitions, 600 s), loop-density
(64.2% in the densest loop bin) and loop-density-bad, flat-timing and
flat-timing-bad, targets and targets-bad. Flat timing across the levels
(``build/flat/summary.txt``) gives func SS setup -30.1 ps on 68
endpoints, all on the top's own current-scan input paths, and hold
misses of -2.9 ps (func SS), -6.2 ps (func FF), -20.4 ps (shift SS) and
-15.9 ps (shift FF). The clock reports (``make clock-report``) give a mean
insertion and skew of 253.4 and 89.9 ps in the bank, 304.4 and 118.1 ps
in the warp, and 470.3 and 114.8 ps for the top's registers, with the
partition clock pins at 168.6 to 239.5 ps.
