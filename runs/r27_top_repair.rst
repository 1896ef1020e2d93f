=====================================================================
Run r27: make signoff with the routed top's threshold-voltage repair
=====================================================================

Run r27 is ``make signoff`` at commit 67cb24d in a checkout whose
``build/`` was run r26's build, linked from ``/var/cache``. The bank, its
ECO and the warp kept their content keys (``de630a39...``, ``940b786c...``)
and the top its own (``27785edd...``), so no level was built again; the
bank's ECO was rebuilt once because ``eco/eco.mk`` changed, and came out
equal (the ECO LEF check passed and its sign-off figures are run r26's).
The new stage ``top-timing-built`` ran on the routed top, then the
sign-off runs of all five configurations with ``--record`` and the own
checks. The command ran from 00:53 to 01:55. The checkout lies beside the
locked limits, so ``lock`` passes at every level.

A first start at commit 8910ea4 stopped at ``top-eco``: the repair's flow
variant had no ``6_final.sdc``. Commit 67cb24d copies the base top's. Two
own checks then failed on the run's own files and were fixed in commit
a86b24c, then run alone on the same build: ``loop-slack-bad`` expected the
missing SPEF under the path with ``build/`` unresolved, and ``handoff-bad``
read the top's results from an empty variant, because ``handoff.mk`` runs
on its own without the Makefile's variant table. Both passed after the fix
(``loop-slack-bad: both planted faults were caught``, ``handoff-bad:
every planted fault was caught``).

The top's repair
----------------

Run r26's top missed setup by 5.3 ps on one endpoint, hold by 6.2 ps at FF
on two and slew on one net (6 pins up to 325.3 ps). Rerouting after a
repair with new buffers and sizes did not converge on the reloaded top
(explorations e1 to e3, below). The stage ``make top-timing-eco`` therefore
changes only the threshold-voltage flavour of cells. R, L and SL cells of
one kind share their pins and outline, the stage checks that for every
swap (``FLW-0958``), and no wire is touched. In run r27 it swapped 13 cells,
as in exploration e4::

    eco: place4240 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL for clone10125/A (325.3 ps)
    eco: after 4 setup swaps
    worst slack max 5.6
    eco: min u_regs.u_frame_count.count[1]$_SDFF_PP0_/D: clock late_clock_buffer_1 BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL
    eco: after 8 clock swaps
    eco: 13 cells swapped

The data-path cells of the hold paths could not be slowed, because each
sits on a setup path of the frame counter, so the capture side was made
earlier: the frame counter's clock path from its gate to
``late_clock_buffer_1`` (6 buffers) and two buffers below the tag gate,
each kept only if every register and partition that it clocks keeps 5 ps
of setup at its inputs and 5 ps of hold at its outputs.

=============================  ======================  ======================
Figure of tcf_top              Run r26                 Run r27
=============================  ======================  ======================
Setup, func SS                 -5.3 ps (1 endpoint)    +6.5 ps
Setup, shift SS                +768.2 ps               +768.2 ps
Hold, func and shift FF        -6.2 ps (2 endpoints)   +3.0 ps
Pins over the slew limit       6, up to 325.3 ps       none
Clock latency, skew at SS      457.1, 156.0 ps         456.8, 127.7 ps
Port register skew at SS       44.3 ps                 44.5 ps
Clock slew at TT               45.9 ps                 45.9 ps
Power at TT                    122.4 mW                122.4 mW
Cells changed                  --                      13 (flavour only)
=============================  ======================  ======================

Results
-------

=============================  ==============  ==============  ==============  ==============  ==============
Figure                         tcf_bank        tcf_bank_eco    tcf_warp        tcf_top         tcf_top_eco
=============================  ==============  ==============  ==============  ==============  ==============
Verdict                        SIGNOFF PASS    SIGNOFF PASS    SIGNOFF OPEN    SIGNOFF OPEN    SIGNOFF OPEN
Checks open                    --              --              routing         levels          levels
Setup, func SS                 +79.4 ps        +29.3 ps        +17.2 ps        +6.5 ps         +6.5 ps
Hold, func and shift FF        +9.8 ps         +5.9 ps         +6.9 ps         +3.0 ps         +3.0 ps
Die area                       6,383.6 um2     6,383.6 um2     16,864.0 um2    60,537.1 um2    60,537.1 um2
Placed cells                   9,114           9,223           61,043          21,732          21,732
SLVT share                     22.1%           --              16.5%           10.9%           --
Power at TT                    26.6 mW         26.6 mW         12.5 mW         122.4 mW        122.5 mW
Mutants caught                 --              --              --              27 of 30        27 of 30
=============================  ==============  ==============  ==============  ==============  ==============

The partitions' figures are those of runs r25 and r26. Both tops end::

    SIGNOFF OPEN tcf_top (not signed off): 28 passed; open: levels
    SIGNOFF OPEN tcf_top_eco (not signed off): 29 passed; open: levels

Slack, electrical and clocks now pass at the top, and its only open check
is levels, which finds the warp's run OPEN on its routing marker. The ECO
top passes frozen with 0 cells added or moved against the repaired top.
With the bench's ``edges`` case both tops catch 27 of 30 mutants and 20 of
20 in control logic, and the ECO top 90.0% by its own bench alone. The
three survivors cannot change an output: the two in the vote need a
pixel's live slots out of range order, which the slot logic never makes,
and the inverted clock at ``u_gather.u_tag_gate0`` loads the first tag
half a cycle early with the value it would load anyway, since
``vote_valid`` is never high in two cycles running. A Verilator run of the
vote alone, 400,000 random votes with sorted slots, showed no difference
for either vote mutant.

Own checks
----------

Every own check passed, with the two planted-fault checks above after
their fix. Flat timing met in all four runs: setup +6.5 ps at SS and hold
+3.0 ps at FF in func, +768.2 ps and +3.0 ps in shift, on
``u_regs.u_frame_count.pending[0]`` to ``count[1]`` for hold, as at the
top alone. Scan shift passed at every level (the top's 8 chains, 9,413
flops), and so did the four-state reset, loop slack, loop density, the
targets (119,231 cells, 35 macros) and the ECO checks. Loop slack read
+79.4 ps on the base bank and +29.3 ps on the ECO bank (640 endpoints).

Hand-off views
--------------

``make handoff`` ran after the run on the same build and wrote 27 files for
each revision with their checksums. The base top's files come from the
repair's flow variant. Neither top is signed off, so the sets are for
trial integration only.

Explorations e3 to e5: repair of the routed top
-----------------------------------------------

All three ran ``make top-timing-eco`` on a copy of run r26's routed top at
8 threads.

- e3 kept the repair of e1 (sizing, buffering, hold buffers) with 10 ps of
  setup and 12 ps of hold margin. Setup repair with buffering stopped on
  ``[ERROR RSZ-0074] Failed to build tree from global routes``. With
  buffering and cloning left out it changed 27 cells (15 resized, 4 pin
  swaps, 12 hold buffers) and rerouted the 62 nets they touch. The router
  read 884 and 341 violations in the reloaded top and stopped on the same
  ``DRT-1231`` as e1. A second ``detailed_route`` in the same session,
  with that pin's net destroyed too, read 1,227 and 684: the M1 and M2
  spacing counts had doubled, so the second call had loaded the wiring on
  top of the first call's. The run was stopped.
- e4 changed the approach. R, L and SL cells of one kind share a layout and
  differ only in the implant layers, so a swap between them needs no new
  wire and leaves every parasitic as it was. The stage gives slew drivers
  the fastest flavour, data-path cells of setup paths a faster one and
  those of hold paths a slower one, each kept only if the cell's pins keep
  the other check's 5 ps margin, and stops if a swap would move a pin
  (``FLW-0958``). The hold miss remained, because the frame counter's
  data-path cells sit on setup paths, so a capture register short of hold
  then gets faster buffers on its own clock path, each kept only if every
  register and partition that it clocks keeps both margins. It swapped 13
  cells: ``place4240`` for the slew, 4 on the setup paths into the
  operand gates' enables and ``retire_column``, and 8 clock buffers on the
  frame counter's and the tag gate's paths.
- After the first clock swap the session's own timer read setup
  -1406.8 ps; a new session on the result read +6.5 ps, and
  ``signoff run --only slack,electrical,clocks`` on it passed every item
  apart from the stale pending rows (setup +6.47 ps, hold +3.03 ps, no
  pin over the slew limit, clocks 16 of 16). e5 rebuilt the network with
  ``sta::network_changed`` after each clock swap, which left every path
  unconstrained and stopped the repair after one swap; the stage keeps e4's
  form and is judged by the final report's new session and by sign-off.

Explorations w1 to w4: the warp's routing marker
------------------------------------------------

All four ran on a copy of run r26's routed warp.

- w1 (4 threads) destroyed the wires of ``net5171`` and ``net9993`` and
  rerouted. The router read 454 and 446 violations in the reloaded warp
  (185 M1 and 260 M2 metal spacing in the first pass) and stopped on
  ``DRT-1231`` at ``u_cordic_elevation/g_stage[0].x_register[22]$_DFF_P_/D``
  in the third pass, as in run r26's third attempt.
- w2 (6 threads) destroyed every wire and rerouted on the kept global
  routes. It read 13,800 and 1,332 violations, the building route's own
  first two figures, so it was retracing that route and was stopped.
- w3 (8 threads) rerouted the two nets with ``-droute_end_iter 2``: 454 and
  446 violations, then the same ``DRT-1231`` in the third pass. A first
  start at 6 threads was killed by the kernel for memory beside the first
  start of run r27.
- w4 (8 threads) stopped after two passes (``-droute_end_iter 1``), wrote
  the layout with the router's 446 violations left in it, and took 25
  minutes with its GDS. ``signoff run --only routing,drc`` on it: drc
  passes, and the corner-spacing marker is gone, but the rerouted
  ``net5171`` now breaks M3 spacing to a VSS shape::

      fail rules/Metal_Spacing/M3: 1 in build/so_w4/routing/violations.txt:
        VSS and net5171 at 66.079 36.720 um

The marker moved and stays open. Rerouting anything on a reloaded routed
database meets several hundred spacing violations in wiring that the router
did not touch and that sign-off's routing check does not report, and a
full reroute repeats the build. w4's layout is a lead for a next attempt,
for example a routing blockage over that VSS shape while the two nets are
rerouted. A changed warp also rebuilds the top, because the top's key
holds the warp's views and GDS.

Not run
-------

No level was built from an empty ``build/`` in this run. Release 1.0 was
not made, because no top is signed off while the warp is open.
