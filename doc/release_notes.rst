==========================
Lanarkite-TCF release 1.0
==========================

Release 1.0 holds both revisions of the block, built and signed off by run
r29: one ``make signoff`` from a clean checkout at commit 72810ad with
``build/`` empty, followed by ``signoff run --release`` on each of the
five configurations (the run r29 record). Every figure
below is from that run.

Revisions
=========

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
========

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
=====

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
========================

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
