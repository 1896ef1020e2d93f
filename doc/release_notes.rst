===========================
Lanarkite-TCF release notes
===========================

Release 1.3
===========

Release 1.3 mends the order in which the two sides of the ring crossing
leave a ring reset, in both revisions. In release 1.2 a ring reset alone of
the minimum length could release the core side before its request
synchronizer had passed the request toggle that the ring side clears, and
the core side then performed the last register access again. The core side
now takes the ring reset from the ring side's reset register through its
synchronizer (specification, section 2.3). The RTL change is
``eco/ring_reset.patch``, applied to both release copies after the
late-drop flag. It is made in metal in the same stage as the flag, on the
routed release 1.1 top with its spares: one synchronizer input moves
between two existing nets, with no spare cell used and no cell added,
removed, moved or resized (the ECO note, section 6). Both revisions were
built by run r37 from a clean checkout with ``build/`` empty and signed off
at commit d3413e0. Every figure in this section is from that run. Release 1.2
rebuilds from its tag, ``release-1.2``.

Revisions
---------

========  ==============================================================  =====================================
Revision  Content                                                         Configurations
========  ==============================================================  =====================================
base      ``tcf_top_metal``, the release 1.1 top with the flag and the    ``tcf_bank``, ``tcf_warp``,
          ring reset change in metal, with one ``tcf_warp`` and four      ``tcf_top_metal``
          ``tcf_bank`` with spares
ECO       the same metal top merged with the ECO banks (``BANK_CTRL``     ``tcf_bank_eco``, ``tcf_warp``,
          bit 28, specification, section 13)                              ``tcf_top_eco_metal``
========  ==============================================================  =====================================

Release 1.1's configurations ``tcf_top`` and ``tcf_top_eco``, on which the
metal tops are made, stay signed off in the same run.

Verdicts
--------

The figures below are from each configuration's sign-off run in run r37
(its ``report.json``), with slacks in ps. The last column gives sign-off's
frozen figures: the partitions against release 1.0, the ECO bank against
the bank with spares, and the metal tops against the release 1.1 top with
spares, keeping every layer from M1 to V9 with only the 26 nets and the
flag register excepted.

==================  ========  ============  =================  ==============  ==========================
Configuration       Revision  Sign-off      Setup, SS, func /  Hold, FF, func  Added, moved, removed,
                                            shift              / shift         resized; nets rerouted
==================  ========  ============  =================  ==============  ==========================
tcf_bank            base      SIGNOFF PASS  +79.4 / +2,714.8   +9.8 / +9.8     76, 0, 0, 0; 8
tcf_warp            both      SIGNOFF PASS  +17.2 / +2,646.2   +6.9 / +6.9     912, 0, 0, 0; 96
tcf_bank_eco        ECO       SIGNOFF PASS  +28.3 / +2,714.7   +6.8 / +6.8     109, 0, 0, 0; 276
tcf_top_metal       base      SIGNOFF PASS  +6.5 / +768.3      +3.0 / +3.0     0, 0, 0, 0; 26
tcf_top_eco_metal   ECO       SIGNOFF PASS  +6.5 / +768.3      +3.0 / +3.0     0, 0, 0, 0; 26
==================  ========  ============  =================  ==============  ==========================

The partitions' figures equal run r36's. Release 1.1's tops ``tcf_top``
and ``tcf_top_eco`` were not signed off again in run r37 (listed below).

Metal change
------------

- Ring reset: the first stage of ``u_reset.u_sync_ring_core`` moves from
  ``net200`` (the ``ring_rst_n`` pin after its input buffer) to ``net8678``
  (the ring reset register's output after hold buffer ``hold8679``), with
  the same polarity. Both nets are routed again on M1 to M4.
- Late-drop flag: as release 1.2, with the same 11 spares, 24 nets and
  routes (the flag's stage repeats run r36's map and wire repair).
- Nets changed: 26 in all. Mask layers changed: M1 to M7 and V1 to V6, as
  in release 1.2. V7, M8, V8, M9, V9 and every base layer are unchanged.
- The path from the ring reset register to the first stage is bounded to
  1,250 ps with no hold check, like the ring crossing's toggles, in
  ``constraints/tcf_top_metal.*.sdc``, which the metal tops' sign-off,
  flat timing and hand-off sets read.

All 305 registers that the two changes touch meet timing at SS and FF in
both modes (``make metal-table``). The flag's figures are release 1.2's.
The ring reset register's setup slack at SS falls from +9,784.4 to
+1,092.8 ps under the new bound, and the first stage keeps +752.3 ps. Of
the 2,337 other registers, 17 slacks moved by more than 1 ps, by 7.4 ps at
most, as in release 1.2.

Function
--------

The testbench's ring reset sweep (``+min_ring_reset``, given to the run
``sameword`` of both metal designs) makes 48 ring resets alone of exactly
40 ns, each after an odd count of accesses since the last, ending in a write
of ``TOP_CTRL`` or a table word load. The falls lie 25, 50 and 75 ps after a
ring edge, at eight ``core_clk`` phases and ring periods of 10.000, 10.004
and 9.996 ns. Each reset is followed by reads of ``TOP_CTRL`` and
``TABLE_ADDR``, which must have kept their values. It passes on both
release 1.3 RTL copies and, in sign-off's gate-level runs, on both metal
tops' netlists. ``make ring-reset-bench-unmended`` shows it fails on the
release 1.2 RTL (``TOP_CTRL after release: data 00000006/00000000``).

Listed misses and limits
------------------------

- Run r37 was not one ``make signoff``. The stages, the sign-off runs and
  the own checks were started by hand with the targets and commands that
  ``make signoff`` gives, in groups, and the partitions' stages were built
  at commit 651d267, whose keys equal the release commit's.
- ``tcf_top`` and ``tcf_top_eco`` were not signed off in run r37: the first
  runs of the four tops together ran the machine out of memory, the kernel
  ended ``tcf_top``'s run, and ``tcf_top_eco``'s was stopped by hand. Both
  are release 1.1's tops, untouched by the change, with run r36's keys, and
  passed there.
- The metal stage was built before commit d3413e0 moved the comments of
  ``constraints/tcf_top_metal.sdc``, which the stage keys. The constraints
  are the same, but ``make signoff`` at the release commit builds the metal
  stage again.
- Of the own checks, those of the release 1.1 tops (scan shift of the ECO
  top, flat timing and its planted fault, targets and its planted fault,
  the ECO benches) and ``scan-shift-top-eco-metal`` and
  ``scan-chains-metal-bad`` did not run in run r37. ``scan-shift-top-metal``
  shifted every chain (9,414 flops), and its chain comparison passed when
  run by hand after a clash with the base top's shift. The run r37 record
  lists each check.
- The ring reset change taps ``net8678``, the ring reset register's output
  after the hold buffer ``hold8679`` on the ring scan chain. A later change
  of that chain's stitching must keep the buffer and its net.
- The sweep checks ``TOP_CTRL`` and ``TABLE_ADDR`` after each reset. The
  loaded table word has no read port and is not compared.
- ``scripts/stage_key.py`` keys ``constraints/tcf_LEVEL.*.sdc`` but not the
  files that they source, ``constraints/tcf_top.sdc`` and
  ``constraints/tcf_partition.sdc``, so an edit of those alone would not
  rebuild a level. They are unchanged since the levels' builds of record.
- No ``--release`` run was made in run r37.
- Release 1.2's misses still hold: the 17 untouched slacks moved by up to
  7.4 ps, the missing ``shift`` figures behind clock gates in the stage's own
  table, the wire repair of ``_08166_`` for this route alone, 11 spares and
  24 nets against about 15 and 25, and release 1.1's misses (4 bank islands,
  tree steps 5 and 7, bench assertions not run on the mutants, typical-only
  SRAM views, the top's 3.0 ps hold margin at FF).

Release 1.2
===========

Release 1.2 adds the late-drop flag, bit 4 of ``TOP_STATUS``, to both
revisions (specification, section 15). It is made on the routed release
1.1 top with its spares, in metal alone: eleven of the top's spare cells,
in their places and with their masters, with no cell added, removed, moved
or resized, and 24 nets routed. The partitions are release 1.1's. The ECO
note gives the spares, nets, mask layers and touched paths. Both
revisions were built and signed off by run r36 from a clean checkout at
commit 198427f with ``build/`` empty, followed by ``signoff run --release``
on each of the seven configurations (the run r36 record). Every figure in
this section is from that run.

Revisions
---------

========  ==============================================================  =====================================
Revision  Content                                                         Configurations
========  ==============================================================  =====================================
base      ``tcf_top_metal``, the release 1.1 top with the flag in metal,  ``tcf_bank``, ``tcf_warp``,
          with one ``tcf_warp`` and four ``tcf_bank`` with spares         ``tcf_top_metal``
ECO       the same metal top merged with the ECO banks (``BANK_CTRL``     ``tcf_bank_eco``, ``tcf_warp``,
          bit 28, specification, section 13)                              ``tcf_top_eco_metal``
========  ==============================================================  =====================================

Release 1.1's configurations ``tcf_top`` and ``tcf_top_eco`` stay signed
off in the same run, so both releases rebuild from one checkout.

Verdicts
--------

==================  ========  ============  ============  =================  ==============  ==========================
Configuration       Revision  make signoff  --release     Setup, SS, func /  Hold, FF, func  Added, moved, removed,
                                                          shift              / shift         resized; nets rerouted
==================  ========  ============  ============  =================  ==============  ==========================
tcf_bank            base      SIGNOFF PASS  SIGNOFF PASS  +79.4 / +2,714.8   +9.8 / +9.8     76, 0, 0, 0; 8
tcf_warp            both      SIGNOFF PASS  SIGNOFF PASS  +17.2 / +2,646.2   +6.9 / +6.9     912, 0, 0, 0; 96
tcf_bank_eco        ECO       SIGNOFF PASS  SIGNOFF PASS  +28.3 / +2,714.7   +6.8 / +6.8     109, 0, 0, 0; 276
tcf_top             1.1 base  SIGNOFF PASS  SIGNOFF PASS  +6.5 / +768.2      +3.0 / +3.0     323, 0, 0, 0; 34
tcf_top_eco         1.1 ECO   SIGNOFF PASS  SIGNOFF PASS  +6.5 / +768.2      +3.0 / +3.0     0, 0, 0, 0; 0
tcf_top_metal       base      SIGNOFF PASS  SIGNOFF PASS  +6.5 / +768.3      +3.0 / +3.0     0, 0, 0, 0; 24
tcf_top_eco_metal   ECO       SIGNOFF PASS  SIGNOFF PASS  +6.5 / +768.3      +3.0 / +3.0     0, 0, 0, 0; 24
==================  ========  ============  ============  =================  ==============  ==========================

Slacks are in ps. The partitions and the release 1.1 tops are release
1.1's configurations, signed off again in the same run.

The last column gives sign-off's frozen figures. The metal tops are judged
against the release 1.1 top with spares, keeping ports, pins, pin order,
outline, placement, base layers, clock tree and every layer from M1 to V9,
with only the 24 nets and the flag register excepted; cells added, moved,
removed and resized are all 0. The release 1.1 configurations' figures
equal run r33's.

Metal change
------------

- Spares used: 11 of the top's 289 spare logic cells, ten in island 8 at
  (167.9, 38.9) um (the flag register ``spare_8_0``, an SDFHx1, and OR2,
  OAI22, BUFx2, two INVx2, two NAND2 and two NOR2) and one AND2 in island
  3 (``spare_3_5``), which enters the read path of ``cfg_rdata[4]``.
- Nets changed: 24, 11 new (``late_drop_*``), 10 that gain or move a pin
  and 3 tie nets that lose one (``make spare-report``, the ECO note).
- Mask layers changed: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and
  M7. V7, M8, V8, M9, V9 and every base layer are unchanged.
- The flag's clock is the ungated leaf ``clknet_4_1_0_core_clk_regs`` (5
  flops before), its scan sits on top chain ``scan_in[3]`` between
  ``u_drop_behind.count[3]`` and ``u_drop_outside.pending[2]`` (one flop
  longer), and its scan enable taps ``net5185`` (5 pins).

All 301 registers that the change touches meet timing at SS and FF in both
modes (``make metal-table``, run r36). The flag register has +441.9 ps of
setup at SS and +25.3 ps of hold at FF in ``func``. The read path of
``cfg_rdata[4]`` goes from +413.5 to +345.3 ps of setup at SS. The worst
slacks of the other touched registers are +16.6 ps setup at SS and +11.0 ps
hold at FF in ``func``, and +5,295.3 ps and +25.3 ps in ``shift``.

Views
-----

``make handoff`` writes four sets: ``build/handoff/base`` and
``build/handoff/eco`` as for release 1.1, and ``build/handoff/metal`` and
``build/handoff/eco_metal`` for release 1.2, 27 files a set with a
``SHA256SUMS`` list. The release 1.2 sets hold release 1.1's partition
files; their top files are the metal tops'. The top's abstract, pins and
outline are release 1.1's.

Listed misses and limits
------------------------

- Of the registers with no path through a changed net, 17 slacks moved by
  more than 1 ps, by 7.4 ps at most (``make metal-table``), so the aim of
  1 ps for every path that the change does not touch is missed. Each of
  them has a path through a net coupled to a changed net, and the top's
  worst slacks are unchanged.
- The metal stage's own measurement gives no ``shift`` figure for
  registers behind a clock gate, so the touched-register table leaves
  those cells empty. Sign-off's slack check times them in both modes.
- The wire repair of ``_08166_``'s pin access holds for this route alone;
  any other route stops the stage until the repair is read again.
- The plan expected about 15 spares and 25 nets; the change took 11 and
  24.
- Two mutants survive at each metal top (28 of 30 caught): mutants 0 and
  16, of the same kinds as release 1.1's survivors, argued unreachable in
  the run r35 record.
- Release 1.1's misses below still hold: 4 bank islands, not 9; the skew
  of tree steps 5 and 7; the bench assertions not run on the mutants;
  typical-only SRAM views; the top's 3.0 ps hold margin at FF.

Release 1.1
===========

Release 1.1 adds spare cells to every level of both revisions, on the
routed layouts of release 1.0, so that a later logic fix can be made in
metal alone (specification, section on spare cells). No release 1.0 cell
or wire moves. Both revisions were built and signed off by run r33: one
``make signoff`` from a clean checkout at commit 41347d3 with ``build/``
empty, followed by ``signoff run --release`` on each of the five
configurations (the run r33 record). Every figure in this section is from
that run.

Verdicts
--------

==============  ========  =============  ============  ==========  =========  =======  ======  ====================
Configuration   Revision  make signoff   --release     Setup, SS   Hold, FF   Islands  Spares  Added, moved, nets
                                                                                               rerouted
==============  ========  =============  ============  ==========  =========  =======  ======  ====================
tcf_bank        base      SIGNOFF PASS   SIGNOFF PASS  +79.4 ps    +9.8 ps    4        76      76, 0, 8
tcf_warp        both      SIGNOFF PASS   SIGNOFF PASS  +17.2 ps    +6.9 ps    48       912     912, 0, 96
tcf_top         base      SIGNOFF PASS   SIGNOFF PASS  +6.5 ps     +3.0 ps    17       323     323, 0, 34
tcf_bank_eco    ECO       SIGNOFF PASS   SIGNOFF PASS  +28.3 ps    +6.8 ps    4        76      109, 0, 276
tcf_top_eco     ECO       SIGNOFF PASS   SIGNOFF PASS  +6.5 ps     +3.0 ps    17       323     0, 0, 0
==============  ========  =============  ============  ==========  =========  =======  ======  ====================

Setup is in mode ``func`` at SS, and hold the worse of both modes at FF.
The last column gives sign-off's frozen figures: cells added, cells moved
and nets rerouted. The base configurations are judged against release
1.0's databases, keeping ports, pins, pin order, outline, placement, clock
tree and every layer from M3 up, with only the spares, their fill and their
tie nets excepted. The ECO bank is judged against the bank with spares
(the ECO's 109 cells), and the ECO top against the top with spares, with
no cell added or moved. Every slack is within 2 ps of release 1.0's.

Spares
------

Each island holds 19 cells: two inverters, two buffers, two NAND2, two
NOR2, one each of AND2, OR2, AOI22, OAI22, XOR2 and XNOR2, two scan flops
of the chains' type, one clock gate, and a TIELO and a TIEHI that tie every
input. Outputs are open, the flops are on no chain, and every spare is
``dont_touch``. Island ``N`` holds cells ``spare_N_0`` to ``spare_N_18``
with the tie nets ``spare_N_tie0`` and ``spare_N_tie1``;
``make spare-report`` lists each island's place. The spares are 1,539 of
120,770 placed cells (1.27%), and 119,231 without them. Every standard cell lies within
37.5 um of an island in the bank, 35.0 um in the warp and 34.9 um at the top.
The densest 5 um bin beside the bank loop is 61.4% in the base and 64.8%
in the ECO bank, with no spare in a loop bin, and the loop's worst setup
slack at SS is +79.4 ps and +28.3 ps.

Views
-----

``make handoff`` writes each revision into ``build/handoff/base`` and
``build/handoff/eco`` as for release 1.0, now from the levels with their
spares: 27 files a revision, with a ``SHA256SUMS`` list. The partitions'
abstracts equal release 1.0's byte for byte, and their Liberty views lie
within 0.5 ps or 1% of release 1.0's at SS, TT and FF, so chip integration
that planned on release 1.0 keeps its floorplan and budgets.

Findings on release 1.0, closed
-------------------------------

- Flat timing and scan shift now run on the ECO revision's top too, inside
  ``make signoff``: flat timing met in all four runs (+6.5 ps setup at SS
  and +3.0 ps hold at FF in ``func``), and 8 chains shifted 9,417 flops.
- GDS files are keyed on their content without their dates, so a partition
  GDS written again leaves the top's key unchanged (``make top-key-gds``).
- The bench asserts that a pixel's live slots stay in range order after
  every write (``slot_order``) and that the tag gate's vote is never valid
  in two cycles running (``vote_twice``), each seen to fail on a planted
  fault (``make bench-assert-bad``).
- The specification gives the measured cells of each level beside the
  plan, and says which sinks set each clock tree's early and late ends.

Listed misses and limits
------------------------

- The bank holds 4 islands, not the 9 that one per 1,000 cells asks for.
  The ECO's cells turn the bins next to the loop into loop bins, so asked
  for islands keep out of those too, and only one found room; three more
  stand where the 40 um reach needs them.
- The three mutants of release 1.0 still survive at both tops (27 of 30
  caught). The assertions ``slot_order`` (mutants 0 and 31) and
  ``vote_twice`` (mutant 15) check in ``make bench`` the state that each
  survivor needs in order to be seen, and no bench run has reached it. They
  were not run on the mutants themselves, and they do not run inside
  sign-off's own bench builds, whose netlists lose the hierarchy.
- The warp's and the top's late tree ends come from faults of tree steps 5
  and 7 (specification, section 11.1). Release 1.1 moves no cell, so they
  stay, with 132.6 ps of skew in the warp and 127.7 ps at the top.
- The limits of release 1.0 below still hold: typical-only SRAM views,
  sampled drc windows, and lvs without device extraction.

Release 1.0
===========

Release 1.0 holds both revisions of the block, built and signed off by run
r29: one ``make signoff`` from a clean checkout at commit 72810ad with
``build/`` empty, followed by ``signoff run --release`` on each of the
five configurations (the run r29 record). Every figure
in this section is from that run.

Revisions
---------


========  ==============================================================  =====================================
Revision  Content                                                         Configurations
========  ==============================================================  =====================================
base      the base stepping: ``tcf_top`` with one ``tcf_warp`` and four   ``tcf_bank``, ``tcf_warp``,
          ``tcf_bank``                                                    ``tcf_top``
ECO       the base with the replace rule in every bank, enabled by        ``tcf_bank_eco``, ``tcf_top_eco``
          ``BANK_CTRL`` bit 28 (specification, section 13); laid out by
          script on the routed base bank, 109 cells added and none
          moved; the warp is the base warp
========  ==============================================================  =====================================

With bit 28 at 0 the ECO revision behaves as the base. The base ignores
the bit and reads it back as 0.

Verdicts
--------

==============  ========  =============  ==============  ===========  ===========  ====================
Configuration   Revision  make signoff   --release       Setup, SS    Hold, FF     Cells
==============  ========  =============  ==============  ===========  ===========  ====================
tcf_bank        base      SIGNOFF PASS   SIGNOFF PASS    +79.4 ps     +9.8 ps      9,114
tcf_warp        both      SIGNOFF PASS   SIGNOFF PASS    +17.2 ps     +6.9 ps      61,043
tcf_top         base      SIGNOFF PASS   SIGNOFF PASS    +6.5 ps      +3.0 ps      21,732
tcf_bank_eco    ECO       SIGNOFF PASS   SIGNOFF PASS    +29.3 ps     +5.9 ps      109 added, 0 moved
tcf_top_eco     ECO       SIGNOFF PASS   SIGNOFF PASS    +6.5 ps      +3.0 ps      0 added or moved
==============  ========  =============  ==============  ===========  ===========  ====================

Setup is in mode ``func`` at SS and hold the worse of both modes at FF.
Cells are placed standard cells without taps and fill. The bank loop's
worst setup slack at SS is +79.4 ps in the base and +29.3 ps in the ECO
revision (``make loop-slack``), so the loop stays one cycle at 800 MHz.
The ECO netlists are proved equivalent to the changed RTL, and the frozen
checks pass against the base layouts. ``signoff/pending`` is empty.

Views
-----

``make handoff`` writes each revision into ``build/handoff/base`` and
``build/handoff/eco``, with a folder per level and a ``SHA256SUMS`` list,
27 files a revision. For every level there are the GDS, the LEF, Liberty
at SS, TT and FF, the routed netlist, the SPEF and an SDC for each of the
modes ``func`` and ``shift``. The two chip layouts are
``base/tcf_top/tcf_top.gds`` and ``eco/tcf_top/tcf_top.gds``, each with
the partitions' layouts inside. The ECO folder's warp files are links to
the base's. The integration guide says where each
view comes from and how chip integration uses it.

Listed misses and limits
------------------------

- The SRAM macros have typical-only timing views, used at every corner
  with a 10% derate. Timing, power and IR figures of paths and supplies
  that touch them are estimates. The memories count in power and IR drop
  with the requirements' analysis figures alone (3 mW for a 1R1W and 2 mW
  for a single-port memory).
- Sign-off's mutants check passes at every level. Three mutants survive at
  both tops (27 of 30 caught, 20 of 20 in control logic). The ECO top
  catches 90.0% by its own bench. Two of the survivors sit in the bank's
  vote and need a pixel's live slots out of range order, and the third
  inverts the clock at ``u_gather.u_tag_gate0``; each is argued
  unreachable in the run r27 record. The partitions' survivors are named
  in their sign-off logs.
- Sign-off's drc runs the kit's deck on a sample of 10 um windows: 36 of
  72 at the bank, 36 of 180 at the warp and 123 of 612 at the top. The
  routing check, which found the warp's last marker, covers every wire.
- ASAP7 has no LVS deck. Sign-off's lvs traces the GDS's metal and vias to
  every pin and extracts no device.
- The top meets hold at FF by 3.0 ps, at the top alone and in the flat
  timing of all levels. Its last repair swapped 13 cells between threshold-
  voltage flavours on the routed top.
- The warp's routing was repaired by moving one wire of ``net5171`` one M3
  track (specification, section 11). The move is written for the
  warp's build of record and stops on any other build.
- Placed cells total 119,231 against about 113,000 planned (+5.5%).
- The flat timing check and the scan shift were run on the base revision
  only, not on the ECO revision's top.
