=====================================================================
Run r32: make signoff with the spare stage as committed
=====================================================================

Run r32 is ``make signoff`` with ``SIGNOFF_RECORD`` left empty, in a
checkout at commit df60e85 whose ``build/`` was a copy of run r31's build,
sign-off folders left out. The stage's tie wires keep clear of other nets'
M3 and M4 wires near the spares too (commit 0df4155). The own check
scripts were brought to commit 6c01883 before the own checks began (flat
timing with spare flops, ``handoff-bad``). The bank, the warp, its wire
repair, the top and the top's last repair kept their keys, as in run r31.
The spare stages of all three levels, the ECO bank, both tops' merges, the
five sign-off runs and the own checks ran. The command started at 16:14.
In the sign-off runs of both tops, ``drc`` alone took about 30 minutes.

Verdicts
--------

All five configurations are signed off on this build, as listed below. The
[frozen] figures are against release 1.0's databases, and for the ECO
revisions against the levels with spares.

==============  ============  ==========  =========  =======  ===========  =======================
Configuration   Verdict       Setup, SS   Hold, FF   Islands  Spare cells  Added, moved, rerouted
==============  ============  ==========  =========  =======  ===========  =======================
tcf_bank        SIGNOFF PASS  +79.4 ps    +9.8 ps    4        76           76, 0, 8
tcf_warp        SIGNOFF PASS  +17.2 ps    +6.9 ps    48       912          912, 0, 96
tcf_top         SIGNOFF PASS  +6.5 ps     +3.0 ps    17       323          323, 0, 34
tcf_bank_eco    SIGNOFF PASS  +28.3 ps    +6.8 ps    4        76           109, 0, 276
tcf_top_eco     SIGNOFF PASS  +6.5 ps     +3.0 ps    17       323          0, 0, 0
==============  ============  ==========  =========  =======  ===========  =======================

Setup is in mode ``func`` at SS, and hold the worse of both modes at FF.
In mode ``shift`` the tops keep +768.2 ps of setup at SS. Against run r29
every slack is within 1 ps: the ECO bank's setup is +28.3 against +29.3 ps
and its hold +6.8 against +5.9 ps. The partitions' abstracts equal release
1.0's byte for byte, and their Liberty views lie within 0.5 ps or 1% of
release 1.0's at SS, TT and FF. The spare cells total 1,539 of 120,770
placed cells (1.27%). Clock skew at sign-off is unchanged: 77.5 ps in the
bank, 132.6 ps in the warp and 127.7 ps at the top.

Own checks
----------

The command ended at 17:52 with status 0, and every own check passed. Their
figures are listed below.

==============================  ==============================================================
Check                           Result
==============================  ==============================================================
flat timing, base revision      met: +6.5 ps setup at SS and +3.0 ps hold at FF in func,
                                +768.2 ps and +3.0 ps in shift; 162 spare flops with their
                                clock tied low, no other finding
flat timing, ECO revision       met in all four runs
scan shift                      bank 4 chains, 622 flops; warp 4, 4,317; top 8, 9,413 through
                                the partitions; ECO top 9,417; ECO bank 623; spares listed
                                apart
loop slack                      +79.4 ps base, +28.3 ps ECO, 640 endpoints
loop density                    61.4% base, 64.8% ECO, no spare in a loop bin in either
spare report                    pass at all five; farthest cell 37.5 um (bank), 35.0 um
                                (warp), 34.9 um (top)
spare views                     LEF equal, Liberty within 0.5 ps or 1% at SS, TT and FF
targets                         120,770 placed cells, 1,539 spares (1.27%), 119,231 without
top key                         unchanged by a warp GDS with other dates, changed by a moved
                                point
planted faults                  every ``-bad`` target and ``bench-assert-bad`` caught its fault
==============================  ==============================================================

The layout pictures in ``doc/images`` were drawn from this build, with the
top's own islands marked.

What was not run
----------------

This is not the release run. The build started from run r29's layouts and
the top's keys were written by hand, so the top was not built again from an
empty folder, and ``--release`` was not run. ``runs/signoff.csv`` was not
renewed. The hand-off sets were not written.
