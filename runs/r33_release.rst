=====================================================================
Run r33: make signoff from a clean checkout, and release 1.1
=====================================================================

Run r33 is ``make signoff`` from a clean checkout at commit 41347d3, with
``build/`` an empty folder in ``/var/cache`` beside the repository, so
every level, its spares and both revisions were rebuilt from the committed
files. It ran as one command from 18:04 to 22:01 (3 hours 57 minutes) and
ended with status 0. ``SIGNOFF_RECORD`` kept its default, ``--record``.
The checkout lies beside the locked limits, so ``lock`` passes at every
level. Each of the five configurations then passed ``signoff run
--release`` on the same build, with an ``--out`` of its own. That makes
release 1.1 of both revisions.

Timeline
--------

Times are from the stages' key files and status files.

==============================================  ==============  ===========
Stage                                           Ended           Took
==============================================  ==============  ===========
tcf_bank, 4 threads, with views                 18:24           20 min
bank spares (``bank-spare-built``)              18:26           2 min
ECO bank on the bank with spares, its bench     18:40           14 min
tcf_warp, 8 threads, with views                 19:20           76 min
warp wire repair (``warp-route-built``)         19:25           5 min
warp spares (``warp-spare-built``)              19:37           12 min
sign-off of bank, warp, bank ECO                19:48           12 min
tcf_top, 8 threads                              20:54           77 min
top's last repair (``top-timing-built``)        20:57           3 min
top spares (``top-spare-built``), ECO top       21:02           5 min
sign-off of both tops                           21:28           26 min
own checks                                      22:01           33 min
==============================================  ==============  ===========

The bank and the warp were built side by side, and the top was built while
the partitions' sign-off runs went on. The three partitions' ``--release``
runs ran from 20:03 beside the top's build.

Every content key equals the one of run r32 and of release 1.0 where the
stage existed then: bank ``de630a39...``, warp ``940b786c...``, the warp's
wire repair ``e9b8fdac...``, bank spares ``0622dd6d...``, warp spares
``08d2c0f2...``, ECO bank ``4033a1c4...``, top ``6626e4dd...``, the top's
last repair ``01f89b80...`` and top spares ``5ec1b625...``. The top's key
and the key of its last repair, written by hand in runs r31 and r32 after
the GDS keying changed, are therefore the ones that a clean build gives.
The bank's views with spares equal run r32's byte for byte. The top's last
repair swapped the same 13 cells as in release 1.0.

Verdicts
--------

The figures below are from each configuration's sign-off run in ``make
signoff`` (its ``report.json``), in ps unless stated. The [frozen] figures
of the base configurations are against release 1.0's databases, those of
the ECO revisions against the levels with spares.

=============================  ==============  ==============  ==============  ==============  ==============
Figure                         tcf_bank        tcf_bank_eco    tcf_warp        tcf_top         tcf_top_eco
=============================  ==============  ==============  ==============  ==============  ==============
Verdict                        SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup, func SS                 +79.4           +28.3           +17.2           +6.5            +6.5
Setup, shift SS                +2,714.8        +2,714.7        +2,646.2        +768.2          +768.2
Hold, func FF                  +9.8            +6.8            +6.9            +3.0            +3.0
Hold, shift FF                 +9.8            +6.8            +6.9            +3.0            +3.0
Clock skew at SS               77.5            77.4            132.6           127.7           127.7
Placed cells with spares       9,190           9,299           61,955          22,055          22,055
Placed cells without spares    9,114           9,223           61,043          21,732          21,732
Islands, spare cells           4, 76           4, 76           48, 912         17, 323         17, 323
Farthest cell from an island   37.5 um         37.5 um         35.0 um         34.9 um         34.9 um
Frozen: cells added            76              109             912             323             0
Frozen: cells moved            0               0               0               0               0
Frozen: removed, resized       0, 0            0, 0            0, 0            0, 0            0, 0
Frozen: nets rerouted          8               276             96              34              0
Bank loop slack at SS          +79.4           +28.3           --              --              --
Bank loop density              61.4%           64.8%           --              --              --
=============================  ==============  ==============  ==============  ==============  ==============

Placed cells, islands and distances are from ``make spare-report``, the
loop slack from ``make loop-slack`` and ``make eco-checks``, the loop
density from ``make loop-density`` (the densest 5 um bin, with 0 of the 76
spares in a loop bin in either revision). Every slack is within 1 ps of
run r29's: the ECO bank's setup is +28.3 against +29.3 ps and its hold
+6.8 against +5.9 ps. The ECO's cells are now placed and routed on the
bank with spares rather than on release 1.0's bank; which paths moved was
not traced. The runs ended::

    SIGNOFF PASS tcf_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_warp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS tcf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every [frozen] item passed with 0 changes outside the names under
``except``: ports, pins, pin order, outline, placement and clock tree at
all five, and every layer from M3 up at the three base configurations and
the ECO top. Sign-off's drc ran the deck on 36 of 72 windows at the bank,
36 of 180 at the warp and 123 of 612 at the top. The tops' mutants check
passed with 27 of 30 caught; the survivors are 0 and 31 in the bank's vote
and 15 at ``u_gather.u_tag_gate0``, as in release 1.0. ``--record``
renewed ``runs/signoff.csv``: the partitions' cell area and wire length
grew by the spares and their tie wires, and the ECO bank's slacks moved as
above.

Release
-------

``signoff run signoff/NAME.toml --release --out build/release/NAME`` ran
on each configuration after its run in ``make signoff`` had passed, on the
same build and checkout:

=============  ==================================================================  ===========
Configuration  Result                                                              Ended
=============  ==================================================================  ===========
tcf_bank       SIGNOFF PASS tcf_bank: 30 passed                                    20:10
tcf_warp       SIGNOFF PASS tcf_warp: 30 passed                                    20:17
tcf_bank_eco   SIGNOFF PASS tcf_bank_eco: 30 passed                                20:09
tcf_top        SIGNOFF PASS tcf_top: 31 passed                                     22:14
tcf_top_eco    SIGNOFF PASS tcf_top_eco: 31 passed                                 22:14
=============  ==================================================================  ===========

Each run's other items were not applicable (antenna, rebuilt, levels at
the partitions, and faults). The tops' runs started at 21:47, side by side,
while the own checks of ``make signoff`` went on.

Own checks
----------

Every own check passed. Their figures are listed below.

==============================  ==============================================================
Check                           Result
==============================  ==============================================================
flat timing, base revision      met: +6.5 ps setup at SS and +3.0 ps hold at FF in func,
                                +768.2 ps and +3.0 ps in shift
flat timing, ECO revision       met: +6.5 ps and +3.0 ps in func, +768.2 ps and +3.0 ps in
                                shift
scan shift                      bank 4 chains, 622 flops; warp 4, 4,317; top 8, 9,413 through
                                the partitions; ECO bank 623; ECO top 9,417; spare flops
                                listed apart (8 in each bank)
loop slack                      +79.4 ps base, +28.3 ps ECO, 640 endpoints
loop density                    61.4% base, 64.8% ECO, no spare in a loop bin in either
spare report                    pass at all five configurations
spare views                     LEF equal; Liberty within 0.5 ps or 1% at SS, TT and FF (the
                                largest change +0.34 ps, at the warp's SS view)
targets                         120,770 placed cells, 1,539 spares (1.27%), 119,231 without
                                (+5.5% on about 113,000); SLVT 21.9%, 16.3% and 10.8% with
                                spares; IR 0.49%, 0.22% and 1.04%; 35 macros
ECO checks                      7 ECO cases pass on the ECO RTL and fail on the base, their
                                controls pass; ECO LEF equals the base's
top key                         ``6626e4dd...`` kept by a warp GDS with other dates, changed by
                                a moved point
planted faults                  every ``-bad`` target and ``bench-assert-bad`` caught its fault
==============================  ==============================================================

Resumed make signoff
--------------------

``make signoff-build``, the build half of ``make signoff``, ran again on
the finished build at 22:08. Every stage was kept in 5 seconds: the bank,
its spares, the warp, its wire repair, its spares, the top, the top's last
repair and the top's spares, each with the key listed above. Then, after
the hand-off below, the bank's spare key was taken away and ``make
signoff-build`` ran once more, from 22:18 to 22:20. The bank's spare stage
ran again and wrote the same key (``0622dd6d...``); its database, its
abstract, its three Liberty views and its latency files equal those of the
release run byte for byte, and its GDS equals the handed-off one apart
from the GDS dates. The top, its last repair and its spares were kept. A
partition's spare stage therefore reruns no top stage.

Hand-off views
--------------

``make handoff`` ran on the same build from 22:14 to 22:18, after the
release runs, and wrote 27 files a revision into ``build/handoff/base``
and ``build/handoff/eco``. ``sha256sum -c SHA256SUMS`` passed in both
folders. Every handed-off GDS equals the file that sign-off read, by
``cmp``: ``build/tcf_bank/spare/final.gds``,
``build/tcf_warp/spare/final.gds``, ``build/tcf_top/spare/final.gds``,
``build/tcf_bank_eco/final.gds`` and ``build/tcf_top_eco/final.gds``.

Layout pictures
---------------

``make layout-pictures`` on the same build drew the three levels from
their GDS with spares, the islands marked. The PNGs equal the committed
ones of run r32 byte for byte, so ``doc/images`` is unchanged and its
captions now name run r33.
