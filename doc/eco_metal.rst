=========================================
Lanarkite-TCF metal changes: ECO note
=========================================

.. sectnum::

Change
======

The metal top holds two changes, made in one stage on the routed release 1.1
top with its spares, in metal alone. The late-drop flag, bit 4 of
``TOP_STATUS`` (specification, section 15), is made of spare cells of
release 1.1 in their places and with their masters. The ring reset change
moves the input of one synchronizer stage from one existing net to another
(section 6). No cell is added, removed, moved or resized, fill is not
touched, and the partitions do not change. The ECO revision is the same top
merged with the ECO banks. The figures below come from run r37 (``make
top-metal-built`` and ``make metal-table`` on a build from an empty
``build/``). The flag's map, spares and routes are those of runs r35 and
r36, whose stage made the flag alone.

Spares used
===========

The spares used are listed in the following table by island and master.
Island 8 stands at (167.9, 38.9) um, next to the register block, and
island 3 at (101.6, 48.2) um, next to ``cfg_rdata[4]``.

======  ============  ====================  =================================
Island  Spare         Master                Function
======  ============  ====================  =================================
8       spare_8_0     SDFHx1_ASAP7_75t_L    the flag register
8       spare_8_6     OR2x2_ASAP7_75t_R     flag not read out
8       spare_8_8     OAI22xp5_ASAP7_75t_R  next state, inverted, with reset
8       spare_8_10    BUFx2_ASAP7_75t_R     the flag's scan output
8       spare_8_11    INVx2_ASAP7_75t_R     address bits [1:0] at 1
8       spare_8_12    INVx2_ASAP7_75t_R     next state
8       spare_8_13    NAND2xp5_ASAP7_75t_R  ``TOP_STATUS`` not addressed
8       spare_8_14    NAND2xp5_ASAP7_75t_R  either drop counter counts
8       spare_8_15    NOR2xp33_ASAP7_75t_R  a read clears
8       spare_8_16    NOR2xp33_ASAP7_75t_R  flag kept
3       spare_3_5     AND2x2_ASAP7_75t_R    read term into ``cfg_rdata[4]``
======  ============  ====================  =================================

The layout of the metal top is shown below, drawn from its GDS in run r35
(``make layout-picture-metal``), with the two used islands in red and the
other islands in green.

.. image:: images/tcf_top_metal_gds.png

Eleven of the top's 289 spare logic cells are used, ten in island 8 and one
in island 3. The other inputs of those islands stay on their tie nets, and
the other 15 islands are untouched.

Nets changed
============

The 26 nets that the changes route are listed below, the flag's 24 and the
ring reset's two. Only these nets differ from release 1.1 on any layer.

==========================  =========  ====================================================
Net                         Kind       Change
==========================  =========  ====================================================
late_drop_seen_n            new        flag output (QN)
late_drop_status_low        new        address bits [1:0] at 1
late_drop_status_n          new        ``TOP_STATUS`` not addressed
late_drop_read_n            new        flag not read out
late_drop_term              new        read term into ``_19858_/C``
late_drop_clear             new        a read of ``TOP_STATUS`` clears
late_drop_hold              new        flag kept
late_drop_set               new        a drop is counted
late_drop_next_n            new        next state, inverted
late_drop_next              new        next state
late_drop_scan_out          new        scan output to ``u_drop_outside.pending[2]``
_00078_                     gains pin  read strobe, inverted (``read_pending`` QN)
_04200_                     gains pin  address bits [1:0] not at 1
_04438_                     gains pin  address bits [7:2] at 0
_08166_                     gains pin  behind counter's gate enable, inverted
_08167_                     gains pin  late counter's gate enable, inverted
net8268                     gains pin  core reset, inverted
clknet_4_1_0_core_clk_regs  gains pin  the flag's clock leaf (5 flops before)
net5185                     gains pin  scan enable, a buffer's input net
_04429_                     pin moved  old read term, now into the AND2
net8961                     pin moved  scan link, now into the flag
spare_3_tie1                loses pin  tie net of island 3
spare_8_tie0                loses pin  tie net of island 8
spare_8_tie1                loses pin  tie net of island 8
net200                      loses pin  ``ring_rst_n`` after its input buffer, no longer into
                                       ``u_sync_ring_core.stage1``
net8678                     gains pin  ring reset register's output after hold buffer
                                       ``hold8679``, now into ``u_sync_ring_core.stage1``
==========================  =========  ====================================================

The route of ``_08166_`` reached pin A of its inverter ``_24725_`` with an
M2 patch 19.7 nm from two held line ends, so its access to that pin is
moved back to where its release 1.1 route had it: the M3 jog from
x = 184.149 to 184.185 um, the M2 stub from y = 56.619 to 56.655 um and the
via on the pin to x = 184.176 um (run r34 record).

Mask layers
===========

The routed nets use M2 to M7 and their vias, and the access to each pin
adds M1 and V1 shapes. The masks that change are therefore M1, V1, M2, V2,
M3, V3, M4, V4, M5, V5, M6, V6 and M7. V7, M8, V8, M9 and V9 do not change,
nor does any base layer.

Touched paths
=============

The registers that the change touches are listed below with their slack
before and after, in ps (``make metal-table``, run r37). The flag is new, so
it has no slack before. The other registers that the flag reads or feeds,
those on its clock leaf and those on the tapped scan enable net keep
positive slack, and the read path to ``cfg_rdata[4]`` loses 68.2 ps of its
413.5 ps. The ring reset register's setup slack falls from 9,784.4 to
1,092.8 ps, because it now reaches a ``core_clk`` first stage under the
crossing's 1,250 ps bound. Registers behind a clock gate show no figure in mode ``shift``,
because the stage's measurement reads no clock arrival there. Sign-off's
slack check times them in both modes.

====================================  ============  ================  ==============  =================  ==============
Register                              Why           Setup SS func     Hold FF func    Setup SS shift     Hold FF shift
====================================  ============  ================  ==============  =================  ==============
``spare_8_0``                         flag          - / 441.9         - / 25.3        - / 9330.4         - / 25.3
``u_queue.entry[313]``                scan enable   289.6 / 289.7     27.1 / 27.1     - / -              - / -
``u_queue.entry[435]``                scan enable   324.4 / 324.3     26.9 / 26.9     - / -              - / -
``u_regs.cfg_rdata[4]``               read or fed   413.5 / 345.3     28.8 / 28.8     - / -              - / -
``u_regs.read_pending``               read or fed   834.6 / 797.0     16.6 / 30.5     9584.6 / 9547.0    30.8 / 30.5
``u_regs.u_drop_behind.pending[0]``   read or fed   96.0 / 95.9       19.7 / 19.6     8918.1 / 8918.0    35.0 / 35.0
``u_regs.u_drop_behind.pending[1]``   read or fed   106.5 / 106.4     12.7 / 12.7     8912.5 / 8912.5    85.2 / 85.2
``u_regs.u_drop_behind.pending[2]``   read or fed   173.4 / 173.3     11.1 / 11.0     8923.4 / 8923.3    83.3 / 84.0
``u_regs.u_drop_late.pending[0]``     read or fed   107.1 / 107.1     18.5 / 18.5     9081.5 / 9081.4    34.1 / 34.1
``u_regs.u_drop_late.pending[1]``     read or fed   126.3 / 126.3     16.5 / 16.5     9092.5 / 9092.5    35.0 / 35.0
``u_regs.u_drop_late.pending[2]``     read or fed   25.0 / 25.0       20.6 / 20.5     5295.3 / 5295.3    34.1 / 34.1
``u_regs.u_drop_late.pending[3]``     read or fed   52.2 / 52.1       21.7 / 21.7     5322.4 / 5322.5    99.2 / 107.4
``u_regs.u_drop_outside.pending[0]``  clock leaf    102.6 / 102.0     32.3 / 32.2     9311.6 / 9313.2    37.1 / 37.3
``u_regs.u_drop_outside.pending[2]``  read or fed   191.0 / 190.6     21.9 / 21.9     9345.6 / 9345.6    78.4 / 25.3
``u_reset.core_reset``                read or fed   205.5 / 205.6     20.2 / 22.4     5459.0 / 5459.0    35.6 / 35.6
``u_reset.ring_reset``                ring reset    9784.4 / 1092.8   26.7 / 26.7     9784.4 / 1092.8    26.7 / 26.7
``u_reset.u_sync_ring_core.stage1``   ring reset    752.4 / 752.3     34.7 / 34.7     904.8 / 1092.8     34.7 / 34.7
``u_ring.u_access.cfg_addr[0]``       read or fed   301.8 / 302.2     35.1 / 35.1     - / -              - / -
``u_ring.u_access.cfg_addr[1]``       read or fed   205.6 / 205.7     36.7 / 36.7     - / -              - / -
``u_ring.u_access.cfg_addr[2]``       read or fed   492.6 / 493.3     25.6 / 25.7     - / -              - / -
``u_ring.u_access.cfg_addr[3]``       read or fed   535.0 / 535.1     25.6 / 25.7     - / -              - / -
``u_ring.u_access.cfg_addr[4]``       read or fed   459.5 / 459.6     31.6 / 31.6     - / -              - / -
``u_ring.u_access.cfg_addr[5]``       read or fed   439.6 / 439.7     38.4 / 38.4     - / -              - / -
``u_ring.u_access.cfg_addr[6]``       read or fed   430.4 / 430.5     29.8 / 29.9     - / -              - / -
``u_ring.u_access.cfg_addr[7]``       read or fed   471.2 / 471.3     31.6 / 31.6     - / -              - / -
``u_ring.u_access.cfg_valid_top``     clock leaf    800.8 / 801.5     30.8 / 30.5     9550.8 / 9551.5    30.8 / 30.5
``u_ring.u_access.cfg_valid_warp``    clock leaf    788.5 / 790.1     16.8 / 17.6     9538.5 / 9540.1    69.3 / 70.1
``u_sequencer.op_valid[2]``           clock leaf    20.2 / 21.6       17.2 / 17.6     5415.5 / 5417.0    102.2 / 102.6
====================================  ============  ================  ==============  =================  ==============

A further 277 registers have a path through a changed net. Their worst
slacks after the change are +16.6 ps setup at SS and +11.0 ps hold at FF in
``func``, and +907.5 ps and +25.3 ps in ``shift``. Of the other 2,337
registers, 17 slacks moved by more than 1 ps, by 7.4 ps at most, and each
of those registers has a path through a net that is coupled to a changed
net before or after the change. The top's worst slacks are unchanged:
+6.5 ps setup at SS and +3.0 ps hold at FF in both modes.

Ring reset
==========

The core side of the ring crossing takes its ring reset from the ring side's
reset register ``u_reset.ring_reset`` through the two-stage synchronizer
``u_reset.u_sync_ring_core``, so that it leaves a ring reset only after the
ring side has cleared its request toggle (specification, section 2.3). The
RTL change is ``eco/ring_reset.patch``, applied to both release copies after
the flag. In the routed top the synchronizer's first stage sampled
``net200``, the ``ring_rst_n`` pin after its input buffer ``input201``. The
stage keeps its cell and place, and its D pin moves to ``net8678``, which
carries the register's output with the same polarity as the old input, no
inversion from the pin. The register drives ``_02542_``, and ``net8678`` is
that net after the hold buffer ``hold8679``, which fed only the scan input
of ``u_reset.u_sync_ring.q``. It is the net of the register's output tree
nearest the stage (2.4 um) with few pins, so no spare cell is used, and
the scan chains do not change. ``flow/scripts/eco_metal_reset.py`` makes the
change after the flag's wire repair and routes both nets again with every
other net held. They run on M1 to M4 with their vias (3.5 and 3.8 um), and
the stage's own route check found no violation.

The path from the register to the first stage is bounded to 1,250 ps with
no hold check, as the ring crossing's toggles are
(``constraints/tcf_top_metal.sdc``, used by the metal tops in both modes).
Sign-off's crossing check takes it as a synchronizer from
``u_reset.ring_reset``.

