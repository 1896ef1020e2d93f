=====================================================================
Run r28: make signoff with the routed warp's wire repair
=====================================================================

Run r28 is ``make signoff`` at commit 72810ad in a checkout whose
``build/`` was a copy of run r26's build (as run r27 left it), linked from
``/var/cache``. The bank, its ECO and the warp kept their content keys
(``de630a39...``, ``3fe153bc...``, ``940b786c...``). The new stage
``warp-route-built`` ran on the routed warp, and the top was built again
because its key holds the warp's GDS. Then came the top's last repair, the
sign-off runs of all five configurations with ``--record`` and the own
checks. The command started at 03:35. The checkout lies beside the locked
limits, so ``lock`` passes at every level.

The warp's marker
-----------------

Runs r24 to r27 left the warp SIGNOFF OPEN on one routing marker, the same
in every rebuild: M3 corner spacing between ``net5171`` and ``net9993`` at
(68.355, 36.855) um. The router's own last pass reported no violation there. The database of
run r26's warp shows the cause (``6_final.def`` and the GDS around the
marker):

- ``net9993`` joins two neighbouring hold buffers (``hold9994/Y`` to
  ``hold5537/A``) with a short M3 jog on the track at x = 68.337 um, from
  y = 36.765 to 36.837 um.
- ``net5171``, a buffered scan enable to eleven scan flops, climbs M3 at
  x = 68.121 um to y = 36.876 um. The track above is taken by another net
  from 36.936 um. It steps east over M4 to a jog on the next track at
  x = 68.373 um, rises to 37.068 um, and returns west over M4.
- The lower-left corner of that jog stands 18 nm across and 21 nm above
  the upper-right corner of net9993's jog.

The track at x = 68.409 um is free from 36.653 um to beyond 37.2 um, and
the M4 tracks at y = 36.876 and 37.068 um are net5171's own east of
68.385 um. The stage ``make warp-route-eco`` (``scripts/warp_route.mk``,
``flow/scripts/eco_wire_move.py``) moves the six wire points of net5171
at x = 68.373 um to 68.409 um. The two vias and the jog move one track
east, and the two M4 stubs grow by 36 nm. The script decodes the net's
wire and encodes it again in the same order, with junctions mapped to the
new points. It stops (``FLW-0960``) unless it finds exactly six such
points. A ``write_def`` of the result differs from the base warp's in
those five DEF lines alone. The stage then runs the flow's final report
and GDS merge in the flow variant ``route``, and writes the views again,
one corner a session.

Exploration w5 ran the move by hand on run r26's routed warp and
``signoff run --only routing`` on it: every routing item passed, and only
the stale pending row failed. In run r28 the stage took about 4 minutes
with its report, GDS and three views. The LEF, the three Liberty views
and the latency files came out byte for byte as the base warp's, because
only a wire inside the warp changed. The warp's final report read setup
+17.19 ps at SS, as before.

The earlier attempts rerouted the two nets with the router on the
reloaded warp (run r26's three attempts, explorations w1 to w4). They
stopped on ``DRT-1231`` or left a new M3 spacing marker to VSS.

Results
-------

=============================  ==============  ==============  ==============  ==============  ==============
Figure                         tcf_bank        tcf_bank_eco    tcf_warp        tcf_top         tcf_top_eco
=============================  ==============  ==============  ==============  ==============  ==============
Verdict                        SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup, func SS                 +79.4 ps        +29.3 ps        +17.2 ps        +6.5 ps         +6.5 ps
Hold, func and shift FF        +9.8 ps         +5.9 ps         +6.9 ps         +3.0 ps         +3.0 ps
Die area                       6,383.6 um2     6,383.6 um2     16,864.0 um2    60,537.1 um2    60,537.1 um2
Power at TT                    26.6 mW         26.6 mW         12.5 mW         122.4 mW        122.5 mW
=============================  ==============  ==============  ==============  ==============  ==============

The runs ended::

    SIGNOFF PASS tcf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_warp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tcf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The rebuilt top read the same views as run r26's top, so its layout and
figures are run r27's. The top's last repair made the same 13 swaps, and
``--record`` left ``runs/signoff.csv`` unchanged. ``levels`` now passes at
both tops. The top's drc took 41 minutes of its 45-minute run.

A trial ``signoff run signoff/tcf_bank.toml --release`` on the same build
passed every check, with the same figures.

Own checks
----------

Every own check passed, and ``make signoff`` ended with status 0 at 06:29.
The checks read the warp's flow variant ``route``. Flat timing met in all
four runs: setup +6.5 ps at SS and hold +3.0 ps at FF in func, +768.2 ps
and +3.0 ps in shift. Scan shift passed at every level (bank 4 chains, 622
flops; warp 4, 4,317; top 8, 9,413). The targets read 119,231 cells and 35
macros, SLVT 22.1%, 16.5% and 10.9%, and the IR split 0.49%, 0.22% and
1.04%. Loop slack read +79.4 ps on the base bank and +29.3 ps on the ECO
bank (640 endpoints). The new planted fault ``warp-route-bad`` passed: the
move with a wrong point count stopped with ``FLW-0960`` and wrote nothing.

Run r28's build is not a clean build; run r29 repeats it from an empty
``build/``.
