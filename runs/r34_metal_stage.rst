=====================================================================
Run r34: late-drop flag in metal on the routed top with spares
=====================================================================

Run r34 is the development of the release 1.2 metal stage
(``eco/metal.mk``, ``flow/scripts/eco_metal.py``) on run r33's build, with
``signoff run`` on the result. Each attempt below changed one thing, for the
cause that the attempt before it showed.

Mapping
-------

The stage found its taps by query on the first attempt and kept them in
every later one. Its log gives the choices and the start's measured timing:

::

  eco_metal: flag island 8 at (167.9, 38.9) um
  eco_metal: address decode: upper bits zero on _04438_, lower bits one on _04200_ (inverted)
  eco_metal: core reset inverse on net8268 (2 pins)
  eco_metal: read cone _19858_/B: setup slack 413.5 ps at SS
  eco_metal: read cone _19858_/C: setup slack 419.5 ps at SS
  eco_metal: the read term enters at _19858_/C, from island 3
  eco_metal: scan enable tap net5185 (5 pins)
  eco_metal: talker arrivals: SS 453.5 to 491.5 ps, FF 235.6 to 253.8 ps
  eco_metal: leaf clock_leaf_6: 3 flops, SS 492.9 ps, FF 254.9 ps, outside
  eco_metal: leaf clknet_4_1_0_core_clk_regs: 5 flops, SS 453.7 ps, FF 235.8 ps
  eco_metal: 11 spare cells, 11 new nets, 10 nets that gain or lose a pin, 3 tie nets

The first scan pair chosen was the nearest one in the register block,
``u_drop_shift.count[3]`` to ``u_drop_outside.count[0]``, whose second flop
sits on a gated leaf 19 ps later than the flag's at FF. The pair must now
end on an ungated leaf, which gave ``u_drop_behind.count[3]`` to
``u_drop_outside.pending[2]``, and the flag's scan output got a spare
buffer of its own for hold margin. The spares are ``dont_touch``, which the
database enforces on connecting, so the stage lifts the mark for each
connection and sets it again.

Routing
-------

The first route, on M2 to M7 with held wires drawn 18 nm wider except
within 0.1 um of a cell with a pin on a routed net, ended with no router
violation after nine passes. ``signoff run`` on that top without the
function checks passed equiv, rtl, slack (+6.5 ps setup at SS, +3.0 ps hold
at FF), ir and lvs, and failed routing and drc on one spot:

::

  fail rules/Corner_Spacing/M2: 3 in .../violations.txt: _00193_ and _08166_ at 184.131 56.637 um,
       _08166_ and net4315 at 184.203 56.601 um, _08166_ and net8299 at 184.131 56.601 um
  fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm'

Net ``_08166_``, the behind counter's inverted gate enable, reached pin A of
its inverter on the M2 track at y = 56.619 um, and the left end of its M2
patch stood 19.7 nm from two held line ends at x = 184.127 um. The router
keeps only its 18 nm minimum spacing from special wiring. The attempts
below, each on the same mapping, did not close it:

=============================================  ===================================================
Attempt                                        Result
=============================================  ===================================================
Route on M2 to M5 alone                        201 violations after ten passes (shorts on M2, M3)
Held wires 4 nm wider near the pins            98 violations after nine passes
2 nm squares on the held wires' corners        53 violations after ten passes, at the same pin
near the pins
Held nets kept as fixed regular wiring         the first pass took 9 minutes and left 104
                                               violations, so it was stopped
Pins' release 1.1 access points kept           routed clean, then crashed writing access points
                                               (``dbITerm::setAccessPoint``, as in run r30)
The same, the access points of the routed      the router kept the new access at y = 56.619 um
nets alone kept
Release 1.1 wires of the tapped nets kept      141, then 10 violations against held wires
A keep-out beside the two line ends            one M2 short with ``_00190_`` after ten passes
=============================================  ===================================================

The route of the first attempt is therefore kept, and the one access is
repaired as the warp's marker was (run r28): ``flow/scripts/eco_wire_move.py``
moves the points of ``_08166_`` so that it reaches the pin where its
release 1.1 route did, with its M2 stub on the track at y = 56.655 um from
x = 184.162 to 184.208 um, 35 nm from the line ends on that track. Moving
the M3 jog alone left one corner 19.7 nm from ``net4315`` on the other side.
With the three moves ``signoff run --only routing`` passed (6 of 6 items).
The moves hold for this route alone, and ``eco_wire_move.py`` refuses a
database whose point counts differ.

Mask layers
-----------

The flag's nets use M2 to M7 and their vias, and the pins' access adds M1
and V1 shapes. V7, M8, M9 and their vias do not change.
