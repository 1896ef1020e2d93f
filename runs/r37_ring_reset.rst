=====================================================================
Run r37: release 1.3, the ring reset change in metal
=====================================================================

Run r37 built every level from a clean checkout with ``build/`` an empty
folder in ``/var/cache`` beside the repository, made both metal changes on
the routed top, and signed off the partitions and both metal tops. It was
not one ``make signoff`` command. The stages and the sign-off runs were
started by hand, each with the make target or the ``signoff run`` command
that ``make signoff`` gives, so that the partitions' sign-off and the own
checks that need no top could run while the warp and the top were built.

- The partitions' stages ran from commit 651d267 (release 1.2's records):
  ``make macro-views``, ``bank-built``, ``bank-spare-built``,
  ``eco-built``, ``eco-tb``, ``warp-built``, ``warp-route-built`` and
  ``warp-spare-built``. The checkout then moved forward to the commits of
  the change, which touch no file that those stages key, and every key
  stayed as written.
- The top's stages (``top-built``, ``top-timing-built``,
  ``top-spare-built``) started at commit 61141d0, and the metal stage
  (``top-metal-built``), ``top-eco`` and ``top-eco-metal`` ran at commit
  f0fd7bf. The top's keyed files are the same in both.
- ``signoff run signoff/NAME.toml --out build/signoff/NAME --record`` ran
  for each configuration once its layout was built.
- The own checks ran by name, as ``make own-checks`` lists them, in groups
  beside the builds and the sign-off runs.

Cause and change
----------------

A ring reset alone of exactly 40 ns, falling just after a ``ring_clk``
edge, released the core side of the ring crossing two ``core_clk`` edges
after the pin rose, while the ring side clears its request toggle at the
fourth ``ring_clk`` edge after the fall, within about 1 ns of the rise.
With an odd count of accesses since the last ring reset, the core side's
synchronized request still read 1 when it left reset, differed from its
acknowledge, and the last access ran again with the held words. The
derivation of the minimum length had counted the reset's path into the
core and the acknowledge's path back, but not the cleared toggle's path
into the core.

``eco/ring_reset.patch`` makes ``u_reset.u_sync_ring_core`` sample the ring
side's reset register (``!ring_reset``) instead of the pin, so the core side
is held until two or three ``core_clk`` edges after the ring side leaves
reset, and the toggle is cleared at least two ``ring_clk`` periods before
that. The specification's section 2.3 derives the 40 ns minimum for the
mended crossing. The core reset's own order was read as well: the core
side leaves a core reset within four ``core_clk`` edges, before the ring
side, two or three ``ring_clk`` edges after the rise, can pass a request,
so it is left as it is.

The metal stage made the change after the flag's wire repair
(``eco_metal_reset.py``)::

  eco_metal_reset: u_reset.u_sync_ring_core.stage1$_DFF_P_ samples net200 (0 inversions from ring_rst_n), u_reset.ring_reset$_DFF_P_ drives _02542_ (0 inversions)
  eco_metal_reset: tap net8678 (2 pins, 2.4 um from the stage)
  eco_metal: 2 nets routed on M2-M7

``net8678`` is the register's output after the hold buffer ``hold8679``,
which fed only the scan input of ``u_reset.u_sync_ring.q``. Both nets run on
M1 to M4 (3.5 and 3.8 um), and the route left an empty violation report.
The flag's part of the stage repeated run r36: the same map of 11 spares
and 24 nets, and the wire repair found its ten, six and three points on
``_08166_``.

Timeline
--------

Times are from the stages' key files, status files and logs.

==================================================  ==============  ===========
Stage                                               Ended           Took
==================================================  ==============  ===========
macro views, start                                  20:17
tcf_bank, 4 threads, with views                     20:42           25 min
bank spares                                         20:44           2 min
ECO bank on the bank with spares                    21:04           20 min
sign-off of ``tcf_bank`` and ``tcf_bank_eco``       21:51           7 min
tcf_warp, 8 threads, with views                     21:56           99 min
warp wire repair                                    22:02           6 min
warp spares                                         22:16           14 min
sign-off of ``tcf_warp``                            22:25           9 min
tcf_top, 8 threads                                  23:48           92 min
top's last repair                                   23:52           4 min
top spares                                          00:00           8 min
metal stage, with the release synthesis             00:20           19 min
ECO top and ECO metal top                           00:22           2 min
first sign-off runs of the four tops                stopped 01:06
second sign-off runs of both metal tops             01:53           46 min
==================================================  ==============  ===========

The warp and the top took longer than in run r36 (74 minutes each),
because the own checks and the partitions' sign-off ran beside them.

Keys
----

Every key of a stage that the change does not touch equals run r36's: bank
``de630a39...``, warp ``940b786c...``, the warp's wire repair
``e9b8fdac...``, top ``6626e4dd...``, the top's last repair
``01f89b80...``, and the spare stages (bank ``e323aed6...``, warp
``e14d53e6...``, top ``37407c8c...``). The metal stage's key is new
(``0a8a3c59...``), since it keys the patch and the stage's scripts. After
the stage was built, commit d3413e0 moved the comments of
``constraints/tcf_top_metal.sdc`` (below), which the stage keys for its
measurements. The constraints are the same, but a ``make signoff`` at that
commit builds the metal stage again.

Sign-off
--------

The four tops' first sign-off runs started together at 00:22, beside the
own checks. The machine ran out of memory at 00:32 and again at 01:00: the
kernel ended a routing tile of the ECO metal top's run and then the whole
run of ``tcf_top``. The run of ``tcf_top_eco`` was stopped by hand to keep
the metal tops' runs, with the processes left behind by both. Both metal
runs then failed one check of their own::

  FAIL  exceptions   2 of 3 items passed
        fail reasons: 2 of 13 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_max_delay at constraints/tcf_top_metal.sdc:16, set_false_path at constraints/tcf_top_metal.sdc:17

The reason stood above the ``set`` lines of the exceptions rather than
right above each. Commit d3413e0 put a reason right above each, and the
two metal tops were signed off again on the same build, alone.

The figures below are from each configuration's sign-off run (its
``report.json``), in ps. The frozen figures of the metal tops are against
the release 1.1 top with spares.

=========================  ============  ============  ============  ============  =============
Figure                     tcf_bank      tcf_bank_eco  tcf_warp      metal top     ECO metal top
=========================  ============  ============  ============  ============  =============
Verdict                    PASS          PASS          PASS          PASS          PASS
Setup, func SS             +79.4         +28.3         +17.2         +6.5          +6.5
Setup, shift SS            +2,714.8      +2,714.7      +2,646.2      +768.3        +768.3
Hold, func / shift FF      +9.8          +6.8          +6.9          +3.0          +3.0
Frozen: cells added        76            109           912           0             0
Frozen: moved, removed,    0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0
resized
Frozen: nets rerouted      8             276           96            26            26
Static IR drop             0.49%         0.49%         0.22%         1.04%         1.04%
DRC violations             0             0             0             0             0
Mutants caught             86.7%         86.7%         90.0%         93.3%         90.0%
=========================  ============  ============  ============  ============  =============

The partitions' figures equal run r36's. The metal tops' slacks, IR drop
and DRC equal run r36's; only 26 nets are rerouted, the flag's 24 and
``net200`` and ``net8678``. The crossing, equivalence, RTL, gate-level
(24 runs, the sweep included) and exceptions checks passed at both. The
runs ended::

    SIGNOFF PASS tcf_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_warp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS tcf_top_eco_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``--record`` runs changed ``runs/signoff.csv`` only in the metal tops'
exception count (11 to 13) and wire length (244,089 to 244,090 um).

``tcf_top`` and ``tcf_top_eco`` are not signed off in this run. Their
stages are release 1.1's with run r36's keys, where both passed, and the
change does not touch them.

Own checks
----------

The own checks below ran in run r37, each by its make target, with status
0. Their figures:

==============================  ==============================================================
Check                           Result
==============================  ==============================================================
release benches                 ``metal-bench``: 12 runs on the base copy and 18 on the ECO
                                copy, the sweep in ``sameword`` included;
                                ``metal-bench-base``: the 4 flag runs fail on ``rtl/`` and
                                ``sameword`` fails there with the sweep and passes without;
                                ``ring-reset-bench-unmended``: the sweep fails on the
                                release RTL without the patch; ``regs-bench``: 518 checks
four-state reset check          ``xcheck``: 1,921 samples, 403 core and 49 ring edges after
                                release
touched registers               ``metal-table``: 305 touched registers meet at SS and FF in both
                                modes; 17 untouched slacks moved by more than 1 ps, 7.4 ps at
                                most, each beside a changed net
flat timing, metal tops         ``flat-timing-metal`` and ``flat-timing-eco-metal``: +6.5 ps
                                setup at SS and +3.0 ps hold at FF in func, +768.3 ps and
                                +3.0 ps in shift; 3 reset synchronizer stages bounded from the
                                pins, the fourth now timed from the ring reset register
scan shift                      bank 4 chains, 622 flops; warp 4 chains, 4,317 flops
loop slack, loop density        +79.4 ps at SS on 640 loop endpoints; no spare in a loop bin
planted faults                  ``xcheck-bad``, ``regs-bench-bad``, ``bench-assert-bad``,
                                ``loop-slack-bad``, ``loop-density-bad``, ``warp-route-bad``,
                                ``scan-shift-bad``, ``scan-shift-spare-bad``,
                                ``metal-table-bad`` and ``flat-timing-metal-bad`` caught their
                                faults
scan shift, metal top           ``tcf_top_metal``: 8 chains, 9,414 flops, every chain passes;
                                the target then failed, see below
==============================  ==============================================================

``make handoff`` ran from 01:06 to 01:26 and wrote the four sets of 27
files (``base``, ``eco``, ``metal``, ``eco_metal``); ``sha256sum -c``
passed in each, and both metal tops' GDS equal the files that sign-off
read. The metal sets' top SDC holds the ring reset bound.

Not run or not checked
----------------------

- The own checks of the release 1.1 tops did not all run:
  ``scan-shift-top`` ran to its end (8 chains, 9,413 flops, ``SCAN-SHIFT
  PASS``) but outside the grouped runner, and ``scan-shift-top-eco``,
  ``flat-timing``, ``flat-timing-eco``, ``flat-timing-bad``, ``targets``,
  ``targets-bad``, ``eco-bench`` and ``eco-bench-base`` were not started.
  Run r36 passed them on the same release 1.1 stages.
- ``scan-shift-top-metal`` shifted every chain of the metal top and passed
  (9,414 flops), but its comparison with the base top's chains read
  ``build/scan/top.log`` while ``scan-shift-top`` was rewriting it, and the
  target failed (``SCAN CHAINS FAIL  build/scan/top.log holds no passing
  shift``). Once that shift had ended, the comparison's command, run by
  hand, gave ``SCAN CHAINS PASS  scan_in[3] gained 1, every other chain as
  before``. ``scan-shift-top-eco-metal`` and ``scan-chains-metal-bad`` did
  not run.
- At the end of the run, after the metal tops' sign-off, ``targets-metal``,
  ``spare-report``, ``spare-report-bad``, ``spare-views-check``,
  ``spare-views-bad``, ``eco-lef-check``, ``eco-lef-check-bad``,
  ``eco-top-gds-bad``, ``handoff-bad``, ``top-key-gds`` and
  ``spare-report-metal-bad`` ran and passed. ``handoff-metal-bad``,
  ``layout-picture-metal-bad`` and ``eco-checks`` were still running or
  not started when the run was closed, and are not counted.
- ``tcf_top`` and ``tcf_top_eco`` were not signed off (above).
- No ``--release`` run was made.
