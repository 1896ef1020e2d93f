=====================================================================
Run r36: make signoff from a clean checkout, and release 1.2
=====================================================================

Run r36 built every level of release 1.2 from a clean checkout at commit
198427f, with ``build/`` an empty folder in ``/var/cache`` beside the
repository, and signed off all seven configurations. It was made as two
``make signoff`` commands on the same checkout and build, because the
first one was started with a value of ``SIGNOFF_RECORD`` that ``signoff``
refuses:

- Run A, ``make signoff SIGNOFF_RECORD="--record --release"``, from 04:08
  with ``build/`` empty. It built every stage: the bank, its spares and its
  ECO, the warp, its wire repair and its spares, the top, its last repair,
  its spares, the metal stage, the ECO top and the ECO metal top. Each of
  its ``signoff run`` calls stopped at once with exit status 2 and
  ``SIGNOFF ERROR: CI and releases compare figures with the record; write
  it in a run of your own``: ``--record`` and ``--release`` are not taken
  together. Run A was stopped at 07:14, as its own checks began, and the check
  processes it had started were ended by 07:17; run B ran every own check
  again.
- Run B, ``make signoff`` with ``SIGNOFF_RECORD`` at its default
  (``--record``), from 07:14 on run A's build. Every keyed stage was kept,
  each with the key that run A wrote. The ECO top and the ECO metal top,
  which are not keyed, were merged again. Then all seven sign-off runs and
  the whole list of own checks ran. It ended at 09:50 with status 0.

``signoff run --release`` ran on each configuration with an ``--out`` of
its own, on the same build and checkout: the partitions' once their build
was done, the tops' after run B had signed them off. No file of the
checkout changed during the run (``git status`` showed none afterwards).
The checkout lies beside the locked limits, so ``lock`` passes at every
level.

Timeline
--------

Times are from the stages' key files and status files.

==================================================  ==============  ===========
Stage                                               Ended           Took
==================================================  ==============  ===========
run A: tcf_bank, 4 threads, with views              04:30           22 min
bank spares (``bank-spare-built``)                  04:32           2 min
ECO bank on the bank with spares                    04:45           13 min
tcf_warp, 8 threads, with views                     05:22           74 min
warp wire repair (``warp-route-built``)             05:27           5 min
warp spares (``warp-spare-built``)                  05:39           12 min
tcf_top, 8 threads                                  06:53           74 min
top's last repair (``top-timing-built``)            06:56           3 min
top spares (``top-spare-built``)                    07:01           5 min
metal stage (``top-metal-built``)                   07:13           12 min
ECO top and ECO metal top                           07:14           1 min
run B: stages kept, sign-off of the partitions      07:25           11 min
ECO top and ECO metal top merged again              07:26           1 min
sign-off of ``tcf_top`` and ``tcf_top_eco``         07:53           27 min
sign-off of both metal tops                         08:20           27 min
own checks                                          09:50           89 min
==================================================  ==============  ===========

The three partitions' ``--release`` runs ran from 06:10 to 06:22 beside
the top's build in run A. The four tops' ``--release`` runs ran in two
pairs beside run B's own checks.

Keys
----

The stages' content keys equal run r33's where their inputs are unchanged:
bank ``de630a39...``, warp ``940b786c...``, the warp's wire repair
``e9b8fdac...``, top ``6626e4dd...`` and the top's last repair
``01f89b80...``. The spare stages' keys changed (bank ``e323aed6...``,
warp ``e14d53e6...``, top ``37407c8c...``), because they key the spare
script, whose entry point release 1.2 put behind a main guard so that the
metal stage can import it. Their results did not change: the bank's
database with spares, its island list and its abstract, Liberty views and
latency files equal run r33's byte for byte, as do the warp's views and the
top's database with spares and its island list. The metal stage reproduced
run r35's route, and its wire repair found its ten, six and three points
on ``_08166_``. The stage's flag map and its measurements at SS and FF in
both modes, before and after the change, equal run r35's byte for byte::

  eco_wire_move: _08166_: 10 points moved from x = 184149 to 184185: ...
  eco_wire_move: _08166_: 6 points moved from y = 56619 to 56655: ...
  eco_wire_move: _08166_: 3 points moved from x = 184167 to 184176: ...

Verdicts
--------

The figures below are from each configuration's sign-off run in run B (its
``report.json``), in ps unless stated. The [frozen] figures of the base
configurations are against release 1.0's databases, those of the ECO bank
and the ECO top against the levels with spares, and those of the metal tops
against the release 1.1 top with spares.

=========================  ============  ============  ============  ============  ============  ============  ============
Figure                     tcf_bank      tcf_bank_eco  tcf_warp      tcf_top       tcf_top_eco   metal top     ECO metal top
=========================  ============  ============  ============  ============  ============  ============  ============
Verdict                    PASS          PASS          PASS          PASS          PASS          PASS          PASS
Setup, func SS             +79.4         +28.3         +17.2         +6.5          +6.5          +6.5          +6.5
Setup, shift SS            +2,714.8      +2,714.7      +2,646.2      +768.2        +768.2        +768.3        +768.3
Hold, func FF              +9.8          +6.8          +6.9          +3.0          +3.0          +3.0          +3.0
Hold, shift FF             +9.8          +6.8          +6.9          +3.0          +3.0          +3.0          +3.0
Clock skew at SS           77.5          77.4          132.6         127.7         127.7         127.8         127.8
Placed cells               9,190         9,299         61,955        22,055        22,055        22,055        22,055
Frozen: cells added        76            109           912           323           0             0             0
Frozen: cells moved        0             0             0             0             0             0             0
Frozen: removed, resized   0, 0          0, 0          0, 0          0, 0          0, 0          0, 0          0, 0
Frozen: nets rerouted      8             276           96            34            0             24            24
Static IR drop             0.49%         0.49%         0.22%         1.04%         1.04%         1.04%         1.04%
DRC violations             0             0             0             0             0             0             0
Mutants caught             86.7%         86.7%         90.0%         90.0%         90.0%         93.3%         93.3%
=========================  ============  ============  ============  ============  ============  ============  ============

Every figure of the five release 1.1 configurations equals run r33's, and
every figure of the metal tops equals run r35's. The metal tops' frozen
check kept ports, pins, pin order, outline, placement, base layers and
clock tree against the release 1.1 top with spares, and every layer from
M1 to V9 with only the 24 nets and the flag register excepted. At the tops
90.0% is 27 of 30 mutants caught and 93.3% is 28 of 30; the metal tops'
survivors are mutants 0 and 16, as in run r35.

The runs ended::

    SIGNOFF PASS tcf_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_warp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS tcf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS tcf_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS tcf_top_eco_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

After the ``--record`` runs, ``runs/signoff.csv`` was unchanged (``git
status`` of the checkout showed no change), so the recorded figures of all
seven configurations are those of runs r33 and r35.

Release
-------

``signoff run signoff/NAME.toml --release --out build/release/NAME`` ran
on each configuration on the same build and checkout, the partitions after
run A had built them and the tops in two pairs after run B had signed them
off:

==================  ===========================================================================  ===========
Configuration       Result                                                                       Ended
==================  ===========================================================================  ===========
tcf_bank            SIGNOFF PASS tcf_bank: 30 passed                                             06:17
tcf_warp            SIGNOFF PASS tcf_warp: 30 passed                                             06:21
tcf_bank_eco        SIGNOFF PASS tcf_bank_eco: 30 passed                                         06:16
tcf_top             SIGNOFF PASS tcf_top: 31 passed                                              08:48
tcf_top_eco         SIGNOFF PASS tcf_top_eco: 31 passed                                          08:48
tcf_top_metal       SIGNOFF PASS tcf_top_metal: 31 passed                                        09:16
tcf_top_eco_metal   SIGNOFF PASS tcf_top_eco_metal: 31 passed                                    09:16
==================  ===========================================================================  ===========

Each run's other items were not applicable: antenna, rebuilt, levels at
the partitions, and faults (no fault is listed for these runs). The
``record`` check passed in each, and the release runs' slacks equal the
runs of ``make signoff``. The tops' release runs went on beside run B's own
checks, so the machine ran above its 15 cores for that hour; the own
checks took longer for it.

Own checks
----------

Every own check of run B passed (``make own-checks``, status 0). Their
figures are listed below.

==============================  ==============================================================
Check                           Result
==============================  ==============================================================
flat timing, release 1.1        met at both tops: +6.5 ps setup at SS and +3.0 ps hold at FF in
                                func, +768.2 ps and +3.0 ps in shift
flat timing, release 1.2        met at both metal tops: +6.5 ps and +3.0 ps in func, +768.3 ps
                                and +3.0 ps in shift
scan shift                      bank 4 chains, 622 flops; warp 4, 4,317; top 8, 9,413; ECO bank
                                623; ECO top 9,417; metal top 9,414 and ECO metal top 9,418,
                                ``scan_in[3]`` one flop longer (1,732 and 1,734)
loop slack, loop density        +79.4 ps base, +28.3 ps ECO; no spare in a loop bin
targets, targets-metal          120,770 placed cells, 1,539 spares (1.27%), 119,231 without
                                (+5.5% on about 113,000); SLVT 21.9%, 16.3% and 10.8%; 35
                                macros; the same with the metal top
spare report                    pass at all seven; 11 of 289 spare logic cells used at each
                                metal top, in islands 3 and 8
spare views                     LEF equal; Liberty within 0.5 ps or 1% at SS, TT and FF
ECO checks                      7 ECO cases pass on the ECO RTL and fail on the base, their
                                controls pass; ECO LEF equals the base's
release 1.2 benches             ``metal-bench``: 12 runs on the base copy and 18 on the ECO
                                copy; ``metal-bench-base``: the 4 flag runs fail on ``rtl/``;
                                ``regs-bench``: 518 checks
touched registers               ``metal-table``: 301 touched registers meet at SS and FF in both
                                modes; the flag +441.9 ps setup at SS, +25.3 ps hold at FF;
                                ``cfg_rdata[4]`` +413.5 to +345.3 ps; 17 slacks of untouched
                                registers moved by more than 1 ps, each beside a changed net
planted faults                  every ``-bad`` target caught its fault
==============================  ==============================================================

Hand-off views and pictures
---------------------------

``make handoff`` ran on the same build from 09:06 to 09:23, beside the own
checks, and wrote four sets of 27 files into ``build/handoff``: ``base``
and ``eco`` (release 1.1) and ``metal`` and ``eco_metal`` (release 1.2).
``sha256sum -c SHA256SUMS`` passed in all four. The metal set's bank and
warp files equal the base set's, the ECO metal set's bank files equal the
ECO set's and its warp files link to the metal set's, and the metal top's
LEF equals the release 1.1 top's. Each release 1.2 top GDS equals the file
that sign-off read (``build/tcf_top_metal/final.gds``,
``build/tcf_top_eco_metal/final.gds``), by ``cmp``.

``make layout-pictures`` and ``make layout-picture-metal``, drawn into a
scratch folder from this run's GDS, gave the four committed PNGs byte for
byte, so ``doc/images`` is unchanged.
