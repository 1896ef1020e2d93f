=====================================================================
Run r31: make signoff with the spare stages on release 1.0's build
=====================================================================

Run r31 is ``make signoff`` at commit a507f16 with ``SIGNOFF_RECORD`` left
empty, in a checkout whose ``build/`` was a copy of run r29's build. The
bank, the warp and its wire repair kept their content keys (``de630a39...``,
``940b786c...``). The top's key changed with the keying of GDS files without
their dates (``make top-key-gds``). Its inputs' content was that of run r29,
so its key and the key of its last repair were written anew by hand
(``6626e4dd...``) and its build and repair were kept. Every spare stage, the
ECO bank, both tops' merges, the five sign-off runs and the own checks ran.
The command started at 15:03 and ended at 16:45 with status 2.

Verdicts
--------

The results are listed below. Setup is in mode ``func`` at SS, hold the
worse of both modes at FF. The [frozen] figures are against release 1.0's
databases, and for the ECO revisions against the levels with spares.

==============  =============================  ==========  =========  =======  ===========  =======================
Configuration   Verdict                        Setup, SS   Hold, FF   Islands  Spare cells  Added, moved, rerouted
==============  =============================  ==========  =========  =======  ===========  =======================
tcf_bank        SIGNOFF PASS                   +79.4 ps    +9.8 ps    4        76           76, 0, 8
tcf_warp        FAIL: routing                  +17.2 ps    +6.9 ps    48       912          912, 0, 96
tcf_top         FAIL: routing, drc, levels     +6.5 ps     +3.0 ps    17       323          323, 0, 34
tcf_bank_eco    SIGNOFF PASS                   +28.4 ps    +5.9 ps    4        76           109, 0, 280
tcf_top_eco     FAIL: routing, drc, levels     +6.5 ps     +3.0 ps    17       323          0, 0, 0
==============  =============================  ==========  =========  =======  ===========  =======================

Every other check passed at every level, [frozen] included. Every slack is
within 1 ps of run r29's (ECO bank setup +28.4 against +29.3 ps). The
failures are M3 corner spacing markers at tie wires, and ``levels`` at the
tops follows the warp's:

::

  tcf_warp  fail rules/Corner_Spacing/M3: 2: _01773_ and spare_42_tie1 at 122.031 104.283 um,
            _24683_ and spare_35_tie0 at 105.255 89.307 um
  tcf_top   fail rules/Corner_Spacing/M3: 1: clknet_2_3_0_u_queue.g_entry[1].entry_clk and
            spare_9_tie0 at 191.547 33.489 um
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
            at (191.55, 33.49)

Each marker lies within 0.1 um of a spare, where the stage drew the held
wires at their own size on every layer so that the spares' pins stayed
within reach. Only the M2 wires need that. From commit 0df4155 the held
wires on M3 and M4 are drawn 18 nm wider near the spares too. The warp
built so in a scratch folder passed ``routing`` and ``frozen``, and the top's
database so passed ``routing`` (``signoff run --only``).

Own checks
----------

The own checks gave the figures below.

==============================  ==============================================================
Check                           Result
==============================  ==============================================================
scan shift                      bank 4 chains, 622 flops; warp 4 chains, 4,317; top 8 chains,
                                9,413; ECO top 9,417; ECO bank 623; spare flops listed apart
loop slack                      +79.4 ps base, +28.4 ps ECO, 640 endpoints
loop density                    61.4% base, 64.8% ECO, no spare in a loop bin in either
spare report                    pass at every level and revision; farthest cell 37.5 um
                                (bank), 35.0 um (warp), 34.9 um (top)
targets                         120,770 placed cells, 1,539 spares (1.27%), 119,231 without;
                                SLVT 21.9, 16.3, 10.8%; IR 0.49, 0.22, 1.04%
spare views                     bank within 0.5 ps or 1% at SS, TT and FF; warp failed
                                (cfg_wdata arcs up to 1.1 ps), as built before 0df4155
flat timing, both revisions     failed: 162 spare flops taken for unclocked registers
targets-bad, handoff-bad        failed on the spare variant's paths
every other own check           pass
==============================  ==============================================================

Flat timing stopped on the 162 spare flops of the whole chip, whose clock
pins ``check_setup`` lists as unclocked. From commit c0a4b48 a flop named as
a spare whose clock pin a TIELO cell drives is counted apart. The base
revision's func SS run then read 162 such flops, no other finding, and
setup and hold met. ``targets-bad`` swapped the flavour of dont_touch spares
and looked for the placed bank in the spare variant, and ``handoff-bad``
planted its inputs at the base variant's paths. Both were fixed (commits
df60e85, 6c01883) and pass.
