=====================================================================
Run r30: spare islands on the routed release 1.0 levels
=====================================================================

Run r30 is the development of the spare stage (``scripts/spare.mk``,
``flow/scripts/eco_spares.py``) on a copy of run r29's build, level by
level, with ``signoff run`` on each result. It ended in the stage as
committed at a507f16. Each attempt below changed one thing, for the cause
that the attempt before it showed.

Routing the tie nets alone
--------------------------

The stage places the islands on fill sites and routes only their tie nets.
The router cannot be told to leave the other nets alone, so the tie nets
are routed in a scratch copy of the level in which every other routed net
is special wiring with its shapes, and their wires are then copied into the
level. The first attempts on the bank stopped three times:

- ``DRT-0155``: the scratch copy still held the global routing guides of
  every net (``Guide in net _0002_ uses layer M4``). The stage now clears
  them.
- A crash in ``drt::io::Writer::updateDbAccessPoints`` after routing,
  because the level's own access points were still on its pins. The stage
  clears the preferred access points first.
- Twenty minutes of repair passes that ended with two M2 shorts, where a
  spare stood under another net's M2 wire and its pin could not be reached.
  Spares now take only sites that no signal wire on M1, V1 or M2 crosses.

With those changes the bank's tie nets routed clean in 45 s. Sign-off of
that bank failed only in ``routing``:

::

  fail rules/Lef58EolKeepOut/M2: 3 in .../violations.txt: inst:spare_7_1 and
       u_vote/_1061_ at 73.118 10.098 um, ...

The end of ``u_vote/_1061_``'s M2 wire stood just beside the flop
``spare_7_1``. Spares now keep 0.05 um from such wires (the keep-out
extends 0.031 um). The next bank passed sign-off whole.

The ECO on the bank with spares
-------------------------------

``make eco-built`` then stopped in the ECO script's placement twice. First
``DPL-0036``: the spare stage had locked every cell, fill included, and
``remove_fillers`` leaves locked fill, so the ECO's cells found no site.
Fill now stays movable. Then ``DPL-0011 Padding check failed (90)``, and
with the flow's padding kept on each side of a spare still 13: the check
wants the padding of both neighbours. Spares now keep twice the padding,
and the ECO bank built.

Corner spacing and coupling
---------------------------

Sign-off of the warp and of the top found what the router's own check
misses, as it did for the warp in release 1.0:

::

  tcf_warp  fail rules/Corner_Spacing/M3: 2: net4393 and spare_15_tie0 at
            62.127 62.538 um, spare_23_tie1 and u_cordic_elevation/net3543 ...
  tcf_top   fail rules/Corner_Spacing/M2: 3 ..., Corner_Spacing/M3: 2 ...

The partitions' timing views with spares also moved beyond the tolerance
of a rebuilt view (1% or 0.5 ps). The bank's ``scan_in[2]`` setup and hold
arcs moved by up to 2.49 ps at SS, and the warp's ``cfg_wdata[7]`` setup by
1.06 ps. The extraction showed the cause. ``scan_in_2_buffered`` gained
0.42 fF of coupling to ``spare_6_tie0``, whose M3 wire ran beside it at the
minimum spacing for 4.6 um.

Three ways of keeping the tie wires apart were tried on the bank:

=====================================================  ==============================================
Attempt                                                Result
=====================================================  ==============================================
non-default rule of 54 nm spacing on the tie nets      first written ``M2:0.054``, which ``create_ndr``
                                                       drops with a warning (no rule); as ``M2 0.054``
                                                       299, then 185 violations, stopped
other nets' shapes 36 nm wider in the scratch copy     60 violations left after ten passes
other nets' shapes 18 nm wider, but not within         clean; Liberty within 0.5 ps or 1% at all three
0.1 um of a spare, tie nets on M2 to M4                corners, coupling to ``scan_in_2_buffered``
                                                       0.02 fF
=====================================================  ==============================================

The third went into the stage. On the top it left 70 violations after ten
passes, 64 of them on the tie nets of islands 2 and 8, whose cells spread
over 11 um. An island's cells now first try to stand within 3 um of its
place, and the top's tie nets routed clean in 3.4 minutes. One warp island
then found no place of that size within 30 um, so an island widens to 4.5
and 6 um only where it must, and the warp's 96 tie nets routed clean.

Reach
-----

With 16 islands the top's farthest standard cell stood 41.6 um from an
island (``wire1317``). The stage now adds an island at the farthest cell
while one stands more than 38 um away. The top took 17 islands (34.9 um).
The warp (48 islands, 35.0 um) and the bank (9 islands) needed none.

The bank's loop bins in the ECO revision
----------------------------------------

A first ``make signoff`` with the stage (stopped) built the ECO bank on the
bank with 9 islands, and the loop density check of the ECO bank then
failed:

::

  loop density: 1925 loop cells in 84 bins of 5 um, densest 64.8% at (56.0, 36.1)
  loop density: 171 spare cells, 20 of them in a loop bin
  LOOP DENSITY FAIL  spare cells in loop bins: spare_2_1, spare_2_11, ...

The ECO's cells had made three more bins loop bins, at rows and columns
(2, 13), (4, 14) and (5, 14), and islands 2 and 4 stood in them. Each of
the three lies next to three or four loop bins of the base. An island that
asks for a place now keeps out of the loop bins' neighbours as well, and is
left out where it finds no room there. Islands that the reach needs may
stand in them. Of the bank's 9 places, one found room so. Three islands
were then added for the reach, two of them in the logic column at x = 12 um
between the first two memory columns, and the bank holds 4 islands with its
farthest cell 37.5 um away.

Figures of the attempts
-----------------------

The sign-off runs of the attempts gave the figures below. They are not
those of the committed stage, which run r31 gives.

==========  =========================================  ============  ============  =======
Level       Attempt                                    Setup, SS     Hold, FF      Result
==========  =========================================  ============  ============  =======
tcf_bank    keep-out 0.05 um, padding once             +79.4 ps      +9.8 ps       PASS
tcf_bank    padding twice                              +79.4 ps      +9.8 ps       PASS
tcf_warp    tie nets on M2 and M3, no clearance        +16.9 ps      +6.9 ps       routing
tcf_top     tie nets on M2 and M3, no clearance        +6.3 ps       +3.0 ps       routing
==========  =========================================  ============  ============  =======

The top's run left out the function checks and the decks (``--only
logic,timing,layout``). Its frozen check passed against the release 1.0
top with the spares, their fill and their tie nets excepted.
