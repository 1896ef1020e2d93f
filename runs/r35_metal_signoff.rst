=====================================================================
Run r35: the metal tops by make, signed off
=====================================================================

Run r35 ran the release 1.2 stages as ``make signoff`` runs them, on run
r33's build: ``make top-metal-built`` (release 1.2 synthesis, the start's
measurement, the flag's mapping and route, the wire repair of run r34, the
report, GDS and the result's measurement), then ``make top-eco-metal``, then
``signoff run`` on ``tcf_top_metal`` and ``tcf_top_eco_metal`` side by
side. The stage reproduced run r34's route: the repair found its ten, six
and three points on ``_08166_``.

::

  eco_wire_move: _08166_: 10 points moved from x = 184149 to 184185: ...
  eco_wire_move: _08166_: 6 points moved from y = 56619 to 56655: ...
  eco_wire_move: _08166_: 3 points moved from x = 184167 to 184176: ...
  ECO TOP GDS PASS  .../tcf_top_eco_metal/final.gds: 211 cells under tcf_bank equal
       .../tcf_bank_eco/final.gds, 265 other cells equal .../metal/6_final.gds

Sign-off
--------

Both configurations passed 30 checks and failed only ``record``, because
``runs/signoff.csv`` had no row for them yet:

::

  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for tcf_top_metal: run once with --record, and commit it
  SIGNOFF FAIL tcf_top_metal (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Both were then run again whole with ``--record``, which wrote their rows
into ``runs/signoff.csv``, and both ended in SIGNOFF PASS:

::

  SIGNOFF PASS tcf_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS tcf_top_eco_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures are given below, with run r33's top beside them, and are the
same in both runs of each configuration. Slacks are in ps.

=========================  ===========  ===========  =================  ==========
Figure                     r33 top      metal top    ECO metal top      Source
=========================  ===========  ===========  =================  ==========
Setup, func, SS            +6.5         +6.5         +6.5               slack
Hold, func, FF             +3.0         +3.0         +3.0               slack
Setup, shift, SS           +768.2       +768.3       +768.3             slack
Hold, shift, FF            +3.0         +3.0         +3.0               slack
Cells added / moved        323 / 0      0 / 0        0 / 0              frozen
Cells removed / resized    --           0 / 0        0 / 0              frozen
Nets rerouted              34           24           24                 frozen
DRC violations             0            0            0                  drc
Static IR drop             1.04%        1.04%        1.04%              ir
Mutants caught             27 of 30     28 of 30     28 of 30           mutants
=========================  ===========  ===========  =================  ==========

The frozen check kept ports, pins, pin order, outline, placement, base
layers and clock tree against the release 1.1 top with spares, and every
layer from M1 to V9 with only the 24 nets and the flag register excepted.
The changes lie on M1 to M7 and V1 to V6 (23, 24, 24, 13, 13, 12 and 9
nets on M1, M2, M3, M4, M5, M6 and M7). Equivalence with the release 1.2
synthesis and the rtl check passed, with the flag register found under its
spare's name.

The surviving mutants are the ones that survived at release 1.1, and both
cases' records give the reason: mutant 0 changes a compare of slot 1 in a
way that only shows when slot 1 lies below slot 0, which the bank's order
never allows, and mutant 16 inverts the clock of the first tag register of
the gather, which loads a value that is stable for the whole cycle.

Own checks
----------

``make metal-table`` passed: 301 touched registers meet at SS and FF in
both modes. The flag has +441.9 ps setup at SS and +25.3 ps hold at FF in
both modes, and ``cfg_rdata[4]``'s read path went from +413.5 to +345.3 ps.
Of the registers with no path through a changed net, 17 slacks moved by
more than 1 ps, by 7.4 ps at most, and each has a path through a net
coupled to a changed net. ``metal-table-bad`` caught its two planted
faults. Flat timing on both metal tops, scan shift (one chain one flop
longer, ``scan_in[3]`` with 1,732 flops in the metal top and 1,734 in the
ECO metal top), the spare report (11 of 289 spares used, in islands 3 and
8) and their planted faults passed. The spare report's map reader first
stopped on the map's register lines, which the stage had gained after the
reader was written, and passed once it read them.

The hand-off sets of both metal revisions were written from this run's
tops (``make -f scripts/handoff.mk handoff-metal handoff-eco-metal``, 27
files each, ``sha256sum -c`` passing), and the layout picture
``doc/images/tcf_top_metal_gds.png`` was drawn from its GDS with islands 3
and 8 marked. ``make targets-metal`` (SLVT share, cells, macros and the IR
split with the metal top), ``metal-bench``, ``metal-bench-base``,
``metal-first-read-bad``, ``handoff-metal-bad`` and ``ci-metal`` passed.

The whole list of ``make own-checks``, with the release 1.2 checks added,
then ran on this build in 61 minutes and passed (status 0), and ``.ci/run``
passed on a clean clone of commit 7ca4c6c with an empty ``HOME`` in about
14 minutes.

Not done in this run: the five release 1.1 configurations were not run
again, and ``make signoff`` was not run whole. Release 1.2 needs one clean
``make signoff``.
