=====================================================================
Run r29: make signoff from a clean checkout, and release 1.0
=====================================================================

Run r29 is the fourth ``make signoff`` from a clean checkout with
``build/`` empty, in ``/var/cache`` beside the repository, so every level
was rebuilt from the committed files. It ran as one command at commit
72810ad, from 03:36 to 07:47 (4 hours 10 minutes), and ended with status 0. The checkout lies beside the locked
limits, so ``lock`` passes at every level. Each of the five configurations
then passed ``signoff run --release`` on the same build, with an ``--out``
of its own. That makes release 1.0 of both revisions.

Timeline
--------

==========================================  ==============  ===========
Stage                                       Ended           Took
==========================================  ==============  ===========
tcf_bank, 4 threads, with views             04:04           28 min
tcf_bank_eco on the built bank              04:20           16 min
tcf_warp, 8 threads, with views             05:08           92 min
warp wire repair (``warp-route-built``)     05:13           5 min
sign-off of bank, warp, bank ECO            05:31           18 min
tcf_top, 8 threads (detailed route 52 min)  06:46           93 min
top's last repair (``top-timing-built``)    06:49           3 min
sign-off of both tops                       07:31           42 min
own checks                                  07:47           16 min
==========================================  ==============  ===========

The bank and the warp were built side by side, and the top was built
while the partitions' sign-off runs went on. A second ``make signoff``
(run r28, on run r26's build) ran beside this one until 06:29, so both
shared the 15 cores.

The bank, its ECO and the warp came out with the content keys of runs r25
to r28 (``de630a39...``, ``3fe153bc...``, ``940b786c...``). The rebuilt
warp's routing is the one the wire repair was written for: the stage found
its six points of ``net5171`` at x = 68.373 um. The warp's LEF, Liberty and latency files
equal run r28's byte for byte. The GDS files differ from run r28's only
in their time stamps, so the top's content key (``1084e6f6...``) differs
from run r28's. The top's last repair swapped the same 13 cells as in runs
r27 and r28.

Results
-------

The figures below are from each configuration's sign-off run in
``make signoff`` (its ``report.json``), in ps unless stated.

=============================  ==============  ==============  ==============  ==============  ==============
Figure                         tcf_bank        tcf_bank_eco    tcf_warp        tcf_top         tcf_top_eco
=============================  ==============  ==============  ==============  ==============  ==============
Verdict                        SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup, func SS                 +79.4           +29.3           +17.2           +6.5            +6.5
Setup, shift SS                +2,714.8        +2,714.7        +2,646.3        +768.2          +768.2
Hold, func FF                  +9.8            +5.9            +6.9            +3.0            +3.0
Hold, shift FF                 +9.8            +5.9            +6.9            +3.0            +3.0
Die                            80.5 x 79.3 um  as the bank     147.8 x 114.1   338.7 x 178.7   as the top
                                                               um              um
Die area                       6,383.6 um2     6,383.6 um2     16,864.0 um2    60,537.1 um2    60,537.1 um2
Utilization                    56.1%           56.3%           56.4%           81.9% (with     81.9%
                                                                               partitions)
Placed cells                   9,114           9,223           61,043          21,732          21,732
SLVT share                     22.1%           --              16.5%           10.9%           --
Clock latency, skew at SS      234.3, 77.5     235.5, 77.5     303.1, 132.6    456.8, 127.7    456.8, 127.7
Port register skew at SS       22.9            22.9            38.1            44.5            44.5
Clock slew at TT               30.7            30.7            34.8            45.9            45.9
Power at TT                    26.6 mW         26.6 mW         12.5 mW         122.4 mW        122.5 mW
Bank loop slack at SS          +79.4           +29.3           --              --              --
ECO cells added and moved      --              109             --              --              0
=============================  ==============  ==============  ==============  ==============  ==============

SLVT shares and the loop slack are from the own checks (``make targets``,
``make loop-slack``, ``make eco-checks``). The runs ended::

    SIGNOFF PASS tcf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_warp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tcf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every figure equals run r28's, and ``--record`` left ``runs/signoff.csv``
as committed. Sign-off's drc ran the deck on 36 of 72 windows at the bank,
36 of 180 at the warp and 123 of 612 at the top. The tops' mutants check
passed with 27 of 30 caught. The survivors are 0 and 31 in the bank's
vote, and 15, the inverted clock at ``u_gather.u_tag_gate0``; the run r27
record argues each unreachable. The ECO top caught 90.0% by its own bench.

Release
-------

``signoff run signoff/NAME.toml --release --out build/release/NAME`` ran
on each configuration after its run in ``make signoff`` had passed, on the
same build and checkout:

=============  ==================================================================  ===========
Configuration  Result                                                              Ended
=============  ==================================================================  ===========
tcf_bank       SIGNOFF PASS tcf_bank: 29 passed                                    06:09
tcf_warp       SIGNOFF PASS tcf_warp: 29 passed                                    06:16
tcf_bank_eco   SIGNOFF PASS tcf_bank_eco: 30 passed                                06:09
tcf_top        SIGNOFF PASS tcf_top: 30 passed                                     08:16
tcf_top_eco    SIGNOFF PASS tcf_top_eco: 31 passed                                 07:25
=============  ==================================================================  ===========

Each run's other items were not applicable (frozen where nothing is
frozen, antenna, rebuilt, levels at the partitions, and faults). At a
release the mutants and coverage checks count each design's own bench
alone, without the ECO configurations' extra bench. In ``make signoff``
the ECO bank caught 86.7% of its mutants by its own bench and the ECO top
90.0%, and at the release both checks passed.

The first ``--release`` run of tcf_top, started at 06:55 beside the two
tops' runs of ``make signoff`` and ``make handoff``, was killed by the
kernel for memory at 07:12 during drc. It had been given the higher
out-of-memory score so that ``make signoff`` would keep running. It was
run again alone from 08:03 and passed at 08:16.

Own checks
----------

Every own check passed. Flat timing met in all four runs (``make
flat-timing``, build/flat/summary.txt):

======  ======  ===============  ===============
Mode    Corner  Setup WNS        Hold WNS
======  ======  ===============  ===============
func    SS      +6.5 ps          +32.0 ps
func    FF      +217.3 ps        +3.0 ps
shift   SS      +768.2 ps        +32.0 ps
shift   FF      +951.0 ps        +3.0 ps
======  ======  ===============  ===============

- Scan shift passed at every level: bank 4 chains, 622 flops (ECO bank
  623); warp 4, 4,317; top 8, 9,413 through the partitions.
- The four-state reset check passed on 1,921 samples.
- The targets passed: 119,231 cells (+5.5% on about 113,000), 35 macros,
  SLVT 22.1%, 16.5% and 10.9%, and the IR split 0.49%, 0.22% and 1.04%.
- Loop slack read +79.4 ps on the base bank and +29.3 ps on the ECO bank
  (640 endpoints).
- Loop density's densest 5 um bin is 61.4% in the base bank and 64.8% in
  the ECO bank, against 65%.
- The ECO checks passed: 7 ECO cases on the ECO RTL, each failing on the
  base RTL with its control passing, the ECO LEF equal to the base's, and
  the ECO bank's scan shift.
- Each planted-fault check caught its faults, ``warp-route-bad``
  included.

``make clock-report`` on the same build, run after the command, gave the
tree without derates. At the bank, the register mean is 240.1 ps with
79.5 ps skew; at the warp, 309.9 ps with 136.4 ps; and at the top's core
registers, 465.2 ps with 130.0 ps. Sign-off's figures in the results
table are its own.

Hand-off views
--------------

``make handoff`` ran on the same build from 06:56, beside the tops'
sign-off runs, and wrote 27 files a revision into ``build/handoff/base``
and ``build/handoff/eco``. ``sha256sum -c SHA256SUMS`` passed in both
folders, and every handed-off GDS equals the file that sign-off read
(``cmp`` against ``build/tcf_*/final.gds``). The base warp's GDS is the
repaired one.

Layout pictures
---------------

``make layout-pictures`` with ``PICTURES_BUILD`` set to this run's build
drew the three levels from their final GDS. The PNGs equal the committed
ones byte for byte, so ``doc/images`` is unchanged and its captions name
run r29.
