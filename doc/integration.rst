=================================
Lanarkite-TCF integration notes
=================================

.. sectnum::

Connection
==========

``tcf_top`` is one hard block with its ports on all four edges: the
previous-frame stream on the north edge, the current-scan stream on the
west, the filtered output on the east, and the ring, clocks, resets and
scan on the south. The port budgets are those of the interface datasheet,
section 1, counted from the mean clock arrival at the block's registers.
The frame-buffer DMA that drives ``prev_*`` must sit next to the north edge,
because its 500 ps budget leaves no room for repeaters across the die.

``core_clk`` (800 MHz) and ``ring_clk`` (100 MHz) are asynchronous to each
other. Both resets are asynchronous at the pins and must be held low for at
least 40 ns (specification, section 2.3). The ring node's number is the
parameter ``NODE_ID`` (default 1), which the chip sets by its position on
the ring.

Start-up sequence
=================

After both resets are released the banks wipe their memories for 128
``core_clk`` cycles, and the readies stay low until the wipe ends. Software
then programs the block over the ring, one access at a time:

#. the beam-direction, azimuth-sine and elevation-to-row tables, through
   ``TABLE_ADDR``, ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``, while no
   previous-frame beat is being sent,
#. ``BANK_CTRL`` of each bank and ``TOP_CTRL``,
#. the first frame's transform, followed by ``XFORM_COMMIT``.

A table write while the warp holds a point is dropped and flagged in
``WARP_STATUS[0]``. ``BANK_CTRL`` and ``TOP_CTRL`` take effect at an
unspecified cycle, so they are written between frames.

Per-frame operation
===================

Each frame's transform is written to the shadow registers and committed
before the frame's first previous-frame beat is sent. A commit that arrives
after that beat applies to the frame after it. The two streams run
independently, and the filtered output leaves eight cycles after each pixel
is accepted. The drop counters, ``FRAME_COUNT`` and ``POINT_COUNT`` can be
read at any time.

Test
====

Mode ``shift`` holds ``scan_en`` at 1 and runs both clocks at 10 ns. Chains
0 to 6 hold ``core_clk`` flops and chain 7 the ring node's ``ring_clk``
flops (interface datasheet, section 4). The ASAP7 scan flop has only an
inverted output, so each chain inverts at every stage, and a chain as a
whole inverts when it holds an odd number of flops and inverters. ``make
scan-shift`` gives each chain's length and inversion from the database.

Hand-off views
==============

The block is handed off in two revisions, the base and the ECO. The ECO
revision changes the bank alone (the replace rule under ``BANK_CTRL`` bit
28). Its bank is laid out by the ECO script on the routed base bank with its
spares (flow variant ``eco``), and its top is the base top on the ECO bank's
views and GDS. From release 1.1 every level of both revisions holds spare
islands (specification, section on spare cells), which a later fix in metal
alone can wire up. ``make handoff`` writes each revision into one folder,
``build/handoff/base`` and ``build/handoff/eco``, with a subfolder per level
(``tcf_bank``, ``tcf_warp`` and ``tcf_top``) and the file ``SHA256SUMS``,
which lists every file of the revision with its SHA-256 sum and is checked
with ``sha256sum -c SHA256SUMS`` in that folder. The GDS of ``tcf_top``
holds the partitions' layouts and is the layout of the whole block that goes
into the chip.

Each level folder holds the views in the following table. ``6_final.*``
are the flow's results of the level, in
``build/flow/tcf_<level>/results/asap7/tcf_<level>/spare`` for the base
levels (the routed level with its spare islands, on the bank as built, on
the warp after its one wire repair and on the top after its
threshold-voltage swaps) and ``eco`` for the ECO bank and top.

=================  =========================  ==============================================  =================
View               File                       Source                                          Corner
=================  =========================  ==============================================  =================
Layout             ``<level>.gds``            ``6_final.gds``                                 none
Abstract           ``<level>.lef``            partitions: their views folder, top:            none
                                              ``write_abstract_lef`` on ``6_final.odb``
Timing model       ``<level>_slow.lib``       partitions: their views folder, top:            SS, 0.63 V, 100 C
                                              ``write_timing_model`` on ``6_final.odb``
                                              with ``6_final.spef`` and the func SDC
Timing model       ``<level>_typical.lib``    as above                                        TT, 0.70 V, 25 C
Timing model       ``<level>_fast.lib``       as above                                        FF, 0.77 V, 0 C
Routed netlist     ``<level>.v``              ``write_verilog`` on ``6_final.odb``            none
Parasitics         ``<level>.spef``           ``6_final.spef`` (OpenRCX)                      the one RC corner
Constraints        ``<level>.func.sdc``       ``write_sdc`` after reading                     every corner
                                              ``constraints/<level>.func.sdc`` on
                                              ``6_final.odb`` with its SPEF
Constraints        ``<level>.shift.sdc``      as above, from                                  every corner
                                              ``constraints/<level>.shift.sdc``
=================  =========================  ==============================================  =================

The partitions' LEF and Liberty are the files that ``make signoff`` writes
into ``build/tcf_<level>/spare/views`` with ``flow/scripts/write_views.tcl``
from the level with its spares. The top was built on the release 1.0 views
in ``build/tcf_<level>/views``, whose LEF is the same file byte for byte,
and is signed off on the views with spares. The ECO bank's views are read from
``build/tcf_bank_eco/views``. The top's LEF and Liberty are written the same
way by ``scripts/handoff_model.tcl``, one corner per OpenROAD session,
because with several corners loaded the fast view takes the slow corner's
delays. The top is timed there through the partitions' Liberty of the same
corner and revision, and the driving cell that its SDC sets on every input
is left out, as the partitions' SDC leaves it out for their views, because
``write_timing_model`` would add the driver's delay to every arc. Run on
the partitions, the same script gives their SS Liberty and LEF byte for
byte (bank and warp built by ``make signoff`` at commit 85aee9a).

The netlist is written from the final database, which sign-off reads, with
taps, fill and other cells without function left out as in the flow's
``6_final.v``. The source SDC files read the sign-off command's helpers and
count the port budgets from the register nearest the mean clock arrival,
which is found at SS on the routed tree with its parasitics. The handed-off SDC is
that result as the timer holds it, with the reference register named and
``set_units`` on its first line, so it needs neither the helpers nor the
partition and top SDC files that the mode files source. The flow's own
``6_final.sdc`` holds the function mode alone and is not handed off.

The ASAP7 platform gives OpenRCX one set of extraction rules
(``rcx_patterns.rules``, one density model) and the flow one set of layer
values (``setRC.tcl``), so each level has one SPEF, and the SS, TT and FF
views are all timed on it.

The warp is the same in both revisions. The files in
``build/handoff/eco/tcf_warp`` are relative symbolic links to those in
``build/handoff/base/tcf_warp``, so the ECO folder is complete only beside
the base folder, and a copy of it alone must follow the links (``cp -L``,
``tar -h``). Its ``SHA256SUMS`` lists the warp files with the base's sums.

Release 1.2 adds two sets, ``build/handoff/metal`` (base stepping) and
``build/handoff/eco_metal`` (ECO revision), written the same way by ``make
handoff`` after the release 1.1 sets. Their partitions are the release 1.1
ones: the metal set holds the base bank and warp written again from the
same results, and the ECO metal set the ECO bank, with its warp files
linked to the metal set's as above. Their top files come from the metal
tops (flow variants ``metal`` and ``eco_metal``): the flag of the
specification, section 15, made in metal on the release 1.1 top. Its
ports, pins and outline are those of release 1.1, so a chip floorplan made
for release 1.1 takes it in the same place.

The levels are read from ``build/`` or from the folder given as
``HANDOFF_BUILD``, and the path of every input stands in a variable at the
top of ``scripts/handoff.mk``. A trial of fewer levels (``HANDOFF_LEVELS``)
is written to ``<revision>-trial`` and never takes the place of a full set. Every input is checked before anything is
written, and the target stops with each missing or empty path named. A
revision is written aside and moved into place only when every file is
there and has passed its check (each LEF holds its macro, each Liberty its
library, each netlist its module, each SDC its units and clocks, and the
top's GDS four banks and one warp, each with its layout), so a failure
leaves the last complete set as it was. ``make handoff-bad`` plants a
missing SPEF, an empty LEF, an ECO set without its base set and a database
that OpenROAD cannot read, and fails unless each run stops, names the
faulty path or session log, and leaves no set behind.

Timing on typical-only SRAM views
=================================

The three SRAM macros (``fakeram_256x64`` and ``fakeram7_128x64`` in the
warp, ``fakeregfile_128x64`` in the bank) have one Liberty view each, at
typical (0.7 V, 25 C). Their arcs do not depend on slew or load. Every read
clock-to-output is 218 ps, and every setup and hold check on an input is
50 ps (read from the platform's ``lib/NLDM`` files).

No SS or FF view exists, so every analysis at SS or FF times the macros on
their typical arcs with a 10% derate, set in ``constraints/tcf_partition.sdc``
for the partitions and again in ``scripts/flat_timing.tcl`` and
``scripts/loop_slack.tcl``. Late delays are multiplied by 1.10 and early
delays by 0.90, and setup and hold checks by 1.10 at both ends. For the
macros this takes the place of the 5% OCV of every other cell, so a read
is timed at 239.8 ps late and 196.2 ps early at every corner
(``report_checks`` through a register file read of the bank built by
``make signoff`` at commit 85aee9a).

The standard cells of the same platform move much further between corners,
as the following table shows for two RVT cells at 20 ps input slew and
5.76 fF load (read from the platform's SS, TT and FF NLDM tables).

==========================  ===============  =======  =======  =======  =====  =====
Cell                        Arc              SS (ps)  TT (ps)  FF (ps)  SS/TT  FF/TT
==========================  ===============  =======  =======  =======  =====  =====
``BUFx2_ASAP7_75t_R``       A to Y, rise     44.8     31.5     23.5     1.42   0.74
``DFFHQNx1_ASAP7_75t_R``    CLK to QN, rise  115.6    78.0     55.8     1.48   0.72
``fakeregfile_128x64``      read, as timed   239.8    218.0    196.2    1.10   0.90
==========================  ===============  =======  =======  =======  =====  =====

The register file's row gives the late read delay as timed at SS, its
Liberty value, and the early read delay as timed at FF. If the macros
scaled as the cells do, a read would take about 310 to
323 ps at SS, 70 to 83 ps more than is timed, and about 157 to 161 ps at
FF, 35 to 39 ps less than is timed. Setup through a macro at SS and hold
from a macro at FF are therefore optimistic by amounts of the order of the
bank loop's 79.4 ps setup margin at SS (run r20).

The following figures rest on these views and are estimates:

* the setup and hold slack of every path that starts or ends at a macro, in
  the sign-off runs of the bank and the warp, in ``make flat-timing`` and in
  ``make loop-slack``,
* every figure derived from those slacks, such as the bank loop's margin for
  the ECO.

The hand-off Liberty holds no macro arc. Every port of a partition is
registered inside it, so no arc of its model passes a macro, and the top's
model is built on the partitions' models. Each partition's SS Liberty,
written again with its macros' reads slowed to 600 ps and their checks to
400 ps, was byte-identical to the one handed off (bank and warp built by
``make signoff`` at commit 85aee9a). Note also that ``write_timing_model`` leaves the SDC's
derates out of the model: on the same bank, a late derate of 1.20 instead
of 1.05 gave the same SS Liberty. The models therefore carry neither the
10% on the macros nor the 5% OCV, and the chip's own derates apply to them.
