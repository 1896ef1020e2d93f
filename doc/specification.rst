=====================================================
Lanarkite-TCF temporal consistency filter: datasheet
=====================================================

.. sectnum::

Design
======

The filter confirms or demotes each return of the current lidar scan by
comparing it with the previous frame, warped into the current sensor pose.
One head's range image of 128 beams by 4,096 columns is processed per frame in
scan order, column by column and beams 0 to 127 within a column.

Previous-frame returns enter the warp partition (``tcf_warp``), which turns
each return into a column, row and range of the current image. The top
(``tcf_top``) expands each warped point into a 2 x 2 footprint with one pixel
in each of four bank partitions (``tcf_bank``, instances ``u_bank0`` to
``u_bank3``). A bank holds its quarter of a 32-column window of the image with
``SLOTS`` range-sorted slots per pixel. Each current-scan pixel is voted in the
bank that holds it, and the results leave on the filtered output a fixed eight
cycles after the pixel was accepted.

The levels are listed in the following table. The planned cell counts are
the placed cells of run r29, and the first estimates stand beside them
(section 9.4).

=========  =========  ===================  ===================  =========================================
Level      Instances  Cells (first plan)   Cells (plan, r29)    Macros
=========  =========  ===================  ===================  =========================================
tcf_top    1          10,000 of its own    21,732 of its own    none of its own
tcf_warp   u_warp     23,000               61,043               fakeram_256x64, 2 x fakeram7_128x64
tcf_bank   u_bank0-3  20,000 each          9,114 each           4 x SLOTS fakeregfile_128x64 (1R1W)
total                 113,000              119,231
=========  =========  ===================  ===================  =========================================

``SLOTS`` is a parameter of ``tcf_bank`` (1 to 3, default 2). Throughput does
not depend on it. With ``SLOTS`` = 2 the design holds 35 macros.

Bank ``k`` holds the pixels with ``k = 2*beam[0] + (column[0] ^ beam[1])``, so
any 2 x 2 footprint has one pixel in each bank and the 128 votes of a column
fall 32 on each bank.

Clocks, resets and modes
========================

Clocks
------

Both clocks are top-level ports. The SDC clock names equal the port names.

==========  ===============  ===============  ===========================================
Clock       func             shift            Domain
==========  ===============  ===============  ===========================================
core_clk    1.250 ns         10.0 ns          everything except the ring side of the ring node
ring_clk    10.0 ns          10.0 ns          ring side of the ring node
==========  ===============  ===============  ===========================================

The clocks are asynchronous to each other. Setup uncertainty is 30 ps and hold
uncertainty 10 ps in both modes. Timing is signed off at SS 0.63 V 100 C and
at FF with 5% OCV, early and late. The SRAM views are typical-only, so they
carry a 10% derate and every figure that rests on them is an estimate.

Modes
-----

Mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` holds it at 1. Every
flop is a scan flop and every clock gate opens while ``scan_en`` is 1. Scan
chains never mix clock domains.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each passes a two-stage synchronizer in its own clock, then a register of the
top, and then a register inside each partition. No flop has an asynchronous
reset, because no ASAP7 scan flop has one.

The reset timing in ``core_clk`` is given below. Edge 0 is the first rising
edge of ``core_clk`` at which ``core_rst_n`` is sampled low.

========================================  ==================
Event                                     core_clk edge
========================================  ==================
synchronizer output asserted              1
top reset register asserted               2
``prev_ready``, ``cur_ready`` and
``out_valid`` low (gated by the top
reset register)                           from the cycle after edge 2
top flops reset                           3
partition reset pin asserted              3
bank and warp internal reset register     4
========================================  ==================

Release follows the same count. After release the banks wipe their SRAMs in
128 cycles (section 5.7) before either ready rises. Wipe word 0 is issued in
the cycle after edge 3 of the release, and ``prev_ready`` is first 1 in the
cycle after edge 131. The same wipe runs at every frame boundary, because the
SRAMs hold arbitrary data at power-up.

The ring side counts ``ring_rst_n`` the same way in ``ring_clk``. A packet
sampled from edge 2 of the assertion to edge 2 of the release is ignored, and
``ring_out_valid`` is low from the cycle after edge 3 of the assertion to the
cycle after edge 3 of the release.

While the core is in reset, ``prev_ready``, ``cur_ready`` and ``out_valid``
are low, and the ring node answers each access to a register with status
``RESET`` and forwards every other packet. While the ring is in reset the ring
node drives ``ring_out_valid`` low and ignores ``ring_in``. The core side of
the ring crossing is held in reset while the core is in reset and while the
ring reset register of the top is set, which reaches it through a two-stage
synchronizer in ``core_clk``. The ring side is held only by ``ring_rst_n`` and
answers for the core while the core is in reset.

Each reset's minimum length is 40 ns, four ``ring_clk`` periods and 32
``core_clk`` periods. It is set by the slower clock. A core reset must pass a
two-stage synchronizer into ``ring_clk`` so that the ring side answers a
pending access with ``RESET``, which takes up to three ``ring_clk`` edges with
the sampling uncertainty. After a core reset the core side is released three
or four ``core_clk`` edges after the pin rises, before the ring side, released
two or three ``ring_clk`` edges after it, can pass another request.

A ring reset of 40 ns is sampled low by at least three ``ring_clk`` edges,
with a metastable first stage counted at the fall or at the rise, so the ring
reset register is set for at least three ``ring_clk`` periods. The request
toggle is cleared at the first ``ring_clk`` edge after the register is set,
at least two periods before its release. The core side is held from two or
three ``core_clk`` edges after the register is set until two or three after
it is released. The cleared toggle passes the core's request synchronizer
within three ``core_clk`` edges and the acknowledge follows one edge later,
within 5 ns, so the core side is released with its acknowledge equal to the
cleared request and starts no access. The acknowledge settles 5 ns before the
next ``ring_clk`` edge, so it passes the ring side's synchronizer by the third
``ring_clk`` edge after the register is set, while the ring side is still in
reset, and no stale acknowledge is seen after release. A shorter reset could
leave the register set for two periods only, and the first cycle after
release would then see the old acknowledge.

Streams
=======

Both input streams use valid and ready. A source holds its beat stable while
valid is high and ready is low, and a beat is transferred in each cycle in
which both are high. The filtered output has no ready.

Previous-frame stream
---------------------

The fields of ``prev_data`` are given below.

=========  ======  ===================================================
Bits       Field   Meaning
=========  ======  ===================================================
[17:0]     range   2 mm units, 0 means no return
[25:18]    conf    confidence
[32:26]    beam    0 to 127
[44:33]    column  source column, 0 to 4,095
[45]       last    last beat of the previous frame
[63:46]    --      reserved, ignored
=========  ======  ===================================================

Beats arrive in scan order of their source pixel, so their column never
decreases within a frame. A frame with no previous returns arrives as one
beat with ``last`` set and range 0.

Current-scan stream
-------------------

The fields of ``cur_data`` are given below. A pixel carries two returns.

=========  ============  ==============================================
Bits       Field         Meaning
=========  ============  ==============================================
[17:0]     range0        2 mm units, 0 means no return
[25:18]    conf0
[43:26]    range1
[51:44]    conf1
[58:52]    beam
[70:59]    column
[71]       frame_start   first pixel of a frame
=========  ============  ==============================================

Pixels arrive in scan order. The source may skip pixels.

Filtered output
---------------

The fields of ``out_data`` are given below.

=========  ============  ==============================================
Bits       Field         Meaning
=========  ============  ==============================================
[17:0]     range0        as accepted
[25:18]    conf0         filtered confidence
[27:26]    status0       0 none, 1 new, 2 confirmed
[45:28]    range1        as accepted
[53:46]    conf1
[55:54]    status1
[62:56]    beam
[74:63]    column
[75]       frame_start   as accepted
[79:76]    --            0
=========  ============  ==============================================

Every accepted pixel gives exactly one output beat, with ``out_valid`` high in
the eighth cycle after the cycle of its acceptance.

Warp
====

Function
--------

The warp computes, for each previous-frame return, its column, row and range
in the current image. All arithmetic is on two's complement integers, and
``>>>`` is an arithmetic shift right, rounding towards minus infinity. The
result is bit-exact as defined here.

The azimuth of column ``c`` is ``2*pi*c/4096``. Let ``o = c[11:9]`` (octant)
and ``j = c[8:0]``. The table index is ``j' = j`` for even ``o`` and
``j' = 512 - j`` for odd ``o``. Word ``i`` of the azimuth-sine table holds the
sine and cosine of first-octant columns ``2i`` and ``2i+1`` (section 4.3).
For ``j' = 512``, which is exactly 45 degrees and occurs at columns 512,
1,536, 2,560 and 3,584, the table is not read and ``s0 = c0 = 23170``
(0.70711 in units of 2^-15). Otherwise ``s0`` and ``c0`` are the sine and
cosine of column ``j'``. The octant gives the signed sine and cosine of the
azimuth as follows.

======  ==========  ==========
o       sin_az      cos_az
======  ==========  ==========
0       s0          c0
1       c0          s0
2       c0          -s0
3       s0          -c0
4       -s0         -c0
5       -c0         -s0
6       -c0         s0
7       -s0         c0
======  ==========  ==========

The point is formed from the beam-direction word of the return's beam, which
holds ``sin_el``, ``cos_el`` (units of 2^-14), ``z_off`` and ``r_off`` (2 mm
units)::

    r_eff = range + r_off
    h     = (r_eff * cos_el) >>> 14
    z     = ((r_eff * sin_el) >>> 14) + z_off
    x     = (h * cos_az) >>> 15
    y     = (h * sin_az) >>> 15

The frame's small-angle rotation and translation follow. ``yaw``, ``pitch``
and ``roll`` are in units of 2^-20 rad and ``tx``, ``ty``, ``tz`` in 2 mm
units. Each product is shifted on its own::

    x2 = x - ((yaw * y) >>> 20) + ((pitch * z) >>> 20) + tx
    y2 = y + ((yaw * x) >>> 20) - ((roll * z) >>> 20) + ty
    z2 = z - ((pitch * x) >>> 20) + ((roll * y) >>> 20) + tz

Both vectoring CORDICs use 16 iterations on 24-bit signed values and 16-bit
angles in units of 2^-16 turn, with ``ATAN[i]`` = 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0 for ``i`` = 0 to 15. One iteration
is::

    if Y >= 0:  X, Y, A = X + (Y >>> i), Y - (X >>> i), A + ATAN[i]
    else:       X, Y, A = X - (Y >>> i), Y + (X >>> i), A - ATAN[i]

CORDIC 1 starts from ``(X, Y, A) = (x2, y2, 0)``, or from
``(-x2, -y2, 32768)`` when ``x2 < 0``. Its angle, taken modulo 2^16, is the
azimuth ``az``. Its final ``X`` is corrected for gain,
``rho = (X * 39797) >>> 16``. CORDIC 2 starts from ``(rho, z2, 0)``. Its
angle, taken as a signed 16-bit value, is the elevation ``el``. The range is
``(X * 39797) >>> 16`` of its final ``X``, saturated to 262,143.

The column position is ``az`` itself, 12 integer and 4 fractional bits, so
the target column is ``t = az[15:4]``. The azimuth is taken modulo a full
turn, so a point that lands just below column 0 gives ``t`` = 4,095. The top
places ``t`` relative to the source column (section 5.2).

The elevation-to-row table is indexed by ``e = (el >>> 7) + 64``. For
``e < 0`` the index is 0 and ``frac`` is 0; for ``e > 127`` the index is 127
and ``frac`` is 127; otherwise the index is ``e`` and ``frac = el[6:0]``. The word holds ``row0`` and ``slope``, and the row
position, a 16-bit signed value with 8 fractional bits, is::

    row = (row0 + ((slope * frac) >>> 7)) mod 2^16

The footprint's upper row is ``u = row >>> 8``.

A return with range 0 is carried through the warp as an empty point, which
splats nothing but counts for the window sequencer.

Pipeline
--------

The warp is a pipeline of 36 register stages. A beat on the warp's input in
cycle ``t`` leaves on its point output in cycle ``t + 36`` when nothing
stalls. The stages are: input register, table reads of beam direction and
azimuth sine, octant mapping, point forming (two multiplier stages),
rotation and translation, CORDIC 1 (two iterations a stage), gain correction,
CORDIC 2, range correction and elevation index, elevation-to-row read, row
interpolation and output register.

The top stalls the warp with ``pt_hold``, which is a register of the top. The
warp registers it again at its pins, and that copy is the stall. While the
stall is 1 every stage keeps its content, no input is taken and no point is
given (``pt_valid`` is the output register's valid and not the stall). The
stall drives the stages' clock-gate enables and the table reads. A table read
stage that is stalled keeps reading the same address.

Tables
------

The tables are written through the register port while the warp holds no
point (section 8.4). Their words are laid out as follows.

=================  ======  ===========  ================================================
Table              Words   Bits         Field
=================  ======  ===========  ================================================
beam direction     128     [15:0]       sin_el, signed, 2^-14
(fakeram7_128x64)  (beam)  [31:16]      cos_el, signed, 2^-14
                           [47:32]      z_off, signed, 2 mm
                           [63:48]      r_off, signed, 2 mm
azimuth sine       256     [15:0]       sine of column 2i, unsigned, 2^-15
(fakeram_256x64)           [31:16]      cosine of column 2i
                           [47:32]      sine of column 2i+1
                           [63:48]      cosine of column 2i+1
elevation to row   128     [15:0]       row0, signed, 2^-8 row
(fakeram7_128x64)          [31:16]      slope, signed, 2^-8 row per 128 elevation units
                           [63:32]      unused
=================  ======  ===========  ================================================

Entry ``i`` of the elevation-to-row table covers elevations ``128*(i - 64)``
to ``128*(i - 64) + 127``. Entry ``i`` of the azimuth-sine table covers the
angles ``2*pi*(2i)/4096`` and ``2*pi*(2i+1)/4096``.

Transform
---------

The six transform registers are shadowed. Writes go to the shadow copy, and
the warp uses the active copy. Writing 1 to ``XFORM_COMMIT`` marks the shadow
ready. The shadow is loaded into the active copy in any cycle in which the
commit mark is set and the top's ``xform_open`` is 1, and the load clears the
mark. ``xform_open`` rises when the frame-boundary wipe starts (and at reset),
once the warp has drained, and falls when the first previous-frame beat of
the next frame is accepted. A transform committed in that interval therefore applies to the
frame that follows, and one committed later applies to the frame after it.
The first beat needs at least five cycles to reach the rotation stage, and
the load takes effect within two, so no point is warped with a mixed
transform.

Top
===

Pin registers and the previous-frame path
-----------------------------------------

Every stream is registered at its pins. The previous-frame pin register
drives the warp's input. A beat in it is taken by the warp in its first
cycle there unless the warp is stalled, since ``prev_ready`` is only high when
the next cycle's stall is 0. The top counts the points inside the warp.

Fan-out and splat queues
------------------------

A point from the warp is registered in the fan-out register and pushed, in
the next cycle, into the four splat queues as one entry each. The image is a
strip of columns 0 to 4,095, while the azimuth wraps at a full turn. The
target column is therefore read relative to the source column: when
``t - source column`` is above 2,047 the top uses ``t - 4096``, and when it is
below -2,048 it uses ``t + 4096``. A return in column 0 that lands at
``t`` = 4,095 thus has ``t`` = -1, and only its footprint pixels in column 0
lie in the image. The signed ``t`` is used from here on. The entry for
bank ``k`` is the footprint pixel of that bank among ``(t, u)``,
``(t+1, u)``, ``(t, u+1)`` and ``(t+1, u+1)``. An entry carries the pixel's
column and beam, the point's range, confidence and source column, and a
no-operation mark, which is set when

* the point is empty (range 0),
* the shift ``t - source column`` is beyond ``MAX_SHIFT`` either way (the
  whole point is dropped and counted under ``DROP_SHIFT``), or
* the pixel's column lies outside 0 to 4,095 or its row outside 0 to 127
  (counted under ``DROP_OUTSIDE``).

Each queue holds 16 entries. The stall ``pt_hold`` is set in a cycle when any
queue held 13 or more entries in the cycle before. The threshold follows from
the round trip: a count seen in cycle ``n`` sets ``pt_hold`` in ``n+1`` and
the warp's stall in ``n+2``, so points given in ``n`` and ``n+1`` and the one
in the fan-out register are still pushed, three entries in all.

Bank operation port
-------------------

Each bank takes one operation a cycle from a register of the top. In each
cycle the register of bank ``k`` is loaded, in this order of priority, with

#. a wipe, during the wipe (section 5.7),
#. the vote of the pixel in the current-scan pin register, if it belongs to
   bank ``k``,
#. a clear of a skipped pixel (section 5.5),
#. the splat at the head of queue ``k``, if it may leave,
#. nothing.

The head of queue ``k`` leaves without an operation if it is a no-operation;
is dropped and counted under ``DROP_LATE`` if the current frame has ended; is
dropped and counted under ``DROP_BEHIND`` if its column is below ``c_cur``;
waits if its column is ``c_cur + 32`` or above; and otherwise leaves as a
splat when the register is free. ``c_cur`` is the column of the retire
pointer (section 5.5). A point is issued when its entries have left all four
queues.

Current-scan acceptance
-----------------------

``cur_ready`` is a register, because the input and ready budgets together take
the whole period. The presented pixel is checked at the pins in a cycle when
``cur_ready`` is 0, and ``cur_ready`` is 1 in the next cycle only if the check
passed, so the same pixel is accepted then. A pixel therefore takes at least
two cycles. The check passes when

* the top is running (not in reset or wipe) and the current frame has not
  ended,
* the pixel is the retire pointer (its column and beam), and
* its column is at most ``acc_limit`` (section 5.6).

Retire pointer and skipped pixels
---------------------------------

Every pixel of a frame is retired in scan order, either by its vote or by a
clear when the source skipped it. The retire pointer is the next pixel to
retire, and its column is ``c_cur``, the lowest column not fully retired.
The window holds the columns ``c_cur`` to ``c_cur + 31``.

When the presented pixel lies after the retire pointer, the top clears the
skipped pixels before it. A clear is issued in a cycle when the current-scan
pin register holds no vote and the pointer's column is at most
``acc_limit``. It covers the pointer and the following pixels up to the end
of its group of four beams (``beam | 3``) or up to the presented pixel,
whichever comes first. The pixels of one group lie in four different banks.
The pointer then moves past them. An accepted pixel moves the pointer to the
pixel after it.

A presented pixel with ``frame_start`` set, or one that lies before the
retire pointer, ends the current frame as truncated (counted under
``TRUNCATED``) if any pixel of the frame has been accepted. It then waits,
with ``cur_ready`` low, and becomes the first pixel of the next frame. A
``frame_start`` pixel while nothing is accepted is the frame's first pixel,
and the pixels before it are cleared as skipped.
The current frame also ends when pixel (4095, 127) is accepted.

Window rule
-----------

A pixel of column ``c`` may be retired only when every previous-frame point
whose source column is at most ``c + MAX_SHIFT + 1`` has been issued, or the
previous frame has ended and all its points have been issued or dropped.
Because source columns never decrease within a frame, the smallest source
column that an unissued point can still have is

* the least source column at the heads of the non-empty queues, if any queue
  holds an entry, else
* the source column of the last point pushed into the queues, if a point is
  in the warp, the fan-out register or the pin register, else
* the column of the last accepted beat.

Call it ``B``. The register ``acc_limit`` is loaded each cycle with
``B - MAX_SHIFT - 2`` (signed), or with 4,095 once the previous frame has
ended with nothing left in the warp, the fan-out register, the queues or the
pin register (a waiting beat aside). It is
loaded with -1 while the top is not running. ``acc_limit`` therefore lags the
state by one cycle, which is safe because ``B`` never decreases within a
frame.

A point whose footprint reaches ``c_cur + 32`` waits at the head of its queue
and, through the queue's fill, holds the warp. A held point is never one that
the current column waits for: with ``MAX_SHIFT`` at most 14 its source column
is above ``c_cur + 15``, and two columns of slack remain.

Frame boundary
--------------

The previous frame ends when its beat with ``last`` is accepted, or when a
beat is accepted whose column is below the column of the beat before it
(a lost tail, counted under ``MALFORMED``). That beat waits in the pin
register and becomes the first beat of the next frame. ``prev_ready`` falls in
the cycle after the ending beat, because both conditions are checked at the
pins. A beat accepted after the current frame has ended is dropped and counted
under ``DROP_LATE`` (four pixels each, also for range 0), except that its
``last`` flag still ends the previous frame. Counters change one cycle after
their event.

When both frames have ended and the warp, the fan-out register and the queues
are empty, the top wipes the banks: for 128 cycles every bank receives a wipe
of words 0 to 127. ``FRAME_COUNT`` counts these boundaries. In the cycle after
the last wipe the top runs the new frame: the retire pointer is (0, 0), both
frames are open, the previous-frame column history is 0 and ``xform_open`` is
1, unless a beat waited in the pin register. That beat is accepted as the wipe
ends, under the rules for an accepted beat, and enters the warp in the first
run cycle. The same wipe runs
after each core reset, without a count.

Gather and output
-----------------

The vote of a pixel accepted in cycle ``a`` reaches its bank's pins in cycle
``a+2`` and its result leaves the bank in cycle ``a+6``. The gather register
selects that bank's result by a tag pipeline that carries the pixel's bank,
beam, column, frame-start flag and ranges, and the output register drives
``out_data`` in cycle ``a+8``. The latency is the same for every pixel.
A result is taken only while the selected bank's ``res_valid`` is 1, and
otherwise both returns leave with confidence 0 and status none.

Cycle rules of the top
----------------------

The rules below fix the top's behaviour cycle by cycle, which the reference
model follows. For cycle ``n``, a register's value is the one it holds during
``n`` and "next" is the value it takes at the edge that ends ``n``. The state
is one of reset, wipe and run. ``stall`` is ``pt_hold`` of the cycle before.

#. Previous-frame acceptance. ``prev_ready`` high and ``prev_valid`` high
   accept beat ``b``, and ``POINT_COUNT`` counts it. If a beat was accepted
   earlier in the frame and ``b.column`` is below the last accepted column,
   ``b`` is malformed: it waits in the pin register, the previous frame ends
   and ``MALFORMED`` counts it. Otherwise the last accepted column becomes
   ``b.column``, ``xform_open`` falls and ``last`` ends the previous frame; if
   the current frame has ended, ``b`` is dropped (``DROP_LATE`` counts 4),
   else it enters the pin register.
#. Warp input. A beat in the pin register that is not waiting is taken by
   the warp in any cycle in which ``stall`` is 0. The warp is a chain of 36
   stages that moves in every cycle in which ``stall`` is 0, and its last
   stage gives the point in such a cycle.
#. Fan-out. A point given in cycle ``n`` is in the fan-out register in
   ``n+1`` and is pushed into the four queues at the end of ``n+1``. The
   target column is placed relative to the source column in the cycle the
   point is given and registered with it. The push sets the last pushed
   column to its source column and counts shift and outside drops.
#. Queue heads. Each head is judged in cycle ``n`` against ``c_cur``, the
   current frame's end and the bank's operation register as in section 5.3.
#. Current-scan port. In a cycle with ``cur_ready`` high and ``cur_valid``
   high the pixel is accepted: it enters the pin register, the retire pointer
   moves to the pixel after it, and (4095, 127) ends the current frame. In a
   cycle with ``cur_ready`` low, in the run state, with ``cur_valid`` high and
   the current frame open, the presented pixel ``P`` is compared with the
   retire pointer ``R``. A ``frame_start`` pixel presented after a pixel of the frame has been
   accepted, or any ``P`` before ``R``, ends the frame as truncated. ``P`` equal to ``R``
   sets next ``cur_ready`` if ``R``'s column is at most ``acc_limit``. ``P``
   after ``R`` issues a clear as in section 5.5. In every other case next
   ``cur_ready`` is 0.
#. ``acc_limit`` is loaded as in section 5.6. The previous frame's points
   count as all issued when it has ended and the warp, the fan-out register,
   the queues and the pin register (other than a waiting beat) are empty.
#. Next ``pt_hold`` is 1 when any queue holds 13 or more entries.
#. Next ``prev_ready`` is 1 when the next state is run, and next the previous
   frame is open, no beat waits in the pin register and ``pt_hold`` is 0.
#. Boundary. In the run state, when the current frame has ended and the
   previous frame's points count as all issued, the next state is wipe,
   ``FRAME_COUNT`` counts, and ``xform_open`` rises. The wipe lasts 128
   cycles with words 0 to 127. At its end the frame's state is cleared and a
   waiting beat counts as accepted under rule 1 without a second count.
   Reset leaves the top in the wipe state at word 0 with ``xform_open`` high.

Bank
====

Memory
------

A slot record has 32 bits: valid [31], epoch [30], range [29:12], confidence
[11:4] and hit count [3:0]. The pixel index in a bank is
``{column[4:1], beam[6:1]}``. For slot ``s``, macro ``4s + m`` holds word
``w`` of group ``m = pixel[9:8]`` with ``w = pixel[7:1]``, and ``pixel[0]``
(beam bit 1) selects the half, bits [31:0] or [63:32], through the write
mask. The epoch is column bit 5. A slot counts only when valid and of the
operation's epoch.

Pipeline
--------

An operation at the bank pins in cycle ``t`` is registered (B0), gives the
read address and the tolerance windows in ``t+1`` (B1), reads, computes and
writes back in ``t+3`` (B2) and gives its result in ``t+4`` (B3). The
tolerance of a range ``r`` is ``(r >> tol_shift) + tol_floor``. B2 is a
one-cycle read-modify-write loop, so a splat in every cycle sees every
earlier one. Two pixels share a word, so forwarding matches on the group and
word: an operation whose read coincides with the write of the operation
ahead takes that operation's whole word (its written half and the other half
of its read) from a forwarding register. A wipe forwards zero to any group.

Operations
----------

The operations are listed in the following table.

======  ====  ================================================================
Kind    Code  Effect
======  ====  ================================================================
splat   0     merge into the first slot within tolerance, or insert
              nearest-first
vote    1     result for both returns, then the pixel is left empty
clear   2     the pixel is left empty, no result
wipe    3     word ``pixel[6:0]`` of every macro is written with zero
======  ====  ================================================================

A splat with range ``r`` and confidence ``c`` merges into the lowest-indexed
slot whose range lies within the tolerance of ``r``: its confidence becomes
``min(255, conf + c)`` and its hit count ``min(15, hits + 1)``. Otherwise the
new slot (range ``r``, confidence ``c``, one hit) is inserted before the first
slot of a larger range, and the slots behind it move down. When all slots
were full, the last one, or the new one if it lies beyond every slot, is lost
and counted under ``BANK_DROPS``.

A vote matches each return with a range above 0 against the slot nearest in
range among those within its tolerance, the lower index winning a tie. A
match gives status confirmed and confidence
``min(255, max(c, slot conf) + conf_up + hits)``, where ``hits`` is the hit
count of the matched slot. No match gives status new and confidence
``max(0, c - conf_down)``. A return of range 0 gives status none and
confidence 0.

Latency and throughput
======================

The acceptance-to-output latency is eight cycles: pin register, fan-out
register, bank input register, SRAM address register, result register, bank
output register, gather register and output register. The block's
requirements allow ten.

A pixel takes two cycles at the current-scan port, so a full frame of 524,288
pixels needs at least 1,048,576 cycles there. Each bank port takes one vote
in eight cycles on average and a splat in the other seven, so the warp runs
at 7/8 of a point a cycle at most, and a frame with two previous returns per
pixel takes about 1,048,576 / 0.875 = 1,198,000 cycles against the
requirement's 1,250,000.

The bench measures the frame time on a strip. It counts the cycles between
the acceptance of the last pixel of the strip's 8th column and that of its
last column in steady state, divides by the number of columns between them,
and reports ``frame_cycles`` as 4,096 times that figure plus the fill, the
cycles from the start of traffic to the acceptance of the last pixel of the
8th column. A full-frame run on the RTL (``make frame``) confirms the
scaling.

Register ring and registers
===========================

Ring packets
------------

A ring packet has 64 bits, with fields as follows.

=========  ========  ======================================================
Bits       Field     Meaning
=========  ========  ======================================================
[31:0]     data      write data, or read data in a response
[43:32]    address   register address
[47:44]    tag       copied into the response
[53:48]    node      the node addressed, or the node answering
[55:54]    status    response only: 0 OK, 1 RESET, 2 BUSY, 3 BAD_ADDRESS
[57:56]    kind      0 read request, 1 write request, 2 read response,
                     3 write response
[63:58]    --        0
=========  ========  ======================================================

The node's number is the parameter ``NODE_ID`` of ``tcf_top`` (default 1).

Ring node
---------

A packet on ``ring_in`` in ``ring_clk`` cycle ``n`` leaves on ``ring_out`` in
cycle ``n+2`` unless it is a request to this node. Such a request is taken.
It is answered at once, in its own slot, with ``BUSY`` if another access is in
flight and with ``RESET`` while the core is in reset. Otherwise it crosses to
the core as a toggle request with held address, data and kind. The core side
performs the register access and returns a toggle acknowledge with held read
data and status. The response leaves in the first slot that carries no
forwarded packet. An access is in flight until its response has left. A new
request is answered ``BUSY`` unless that response leaves in a slot before the
request's own slot. A response echoes node, address, tag and kind (plus 2), and
carries 0 as data for a write.

Only requests (kind 0 or 1) are taken. Responses addressed to the node are
forwarded, and bits [63:58] of a request are ignored. While the core is in
reset every request to the node is answered ``RESET``, even when another
access is in flight. ``BUSY``, ``RESET`` and ``BAD_ADDRESS`` responses carry 0
as data.

A pending access that meets a core reset is answered with ``RESET``, which
means that it may or may not have been performed. On leaving reset the core
side sets its acknowledge toggle to the synchronized request, so ``OK`` is
returned only for an access that ran. The ring side's copy of the core reset
comes straight from its synchronizer, so it arrives no later than an
acknowledge toggle caused by that reset. An access pending when the ring
enters reset gets no response. A new access starts only when the acknowledge
seen on the ring side equals the request.

With an idle ring, a request on ``ring_in`` in ``ring_clk`` cycle ``n`` is
answered in cycle ``n+6``, or ``n+7`` when a synchronizer resolves late.

Register port of the partitions
-------------------------------

The core side drives ``cfg_valid`` of one partition for one cycle and holds
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` from that cycle to two cycles
after it. The partition gives ``cfg_rdata`` two cycles after ``cfg_valid``.
Address bits [11:8] select the level: 0 the top, 1 the warp, 2 to 5 banks 0
to 3. Any other value is answered with ``BAD_ADDRESS``. Unmapped words within
a level read 0 and ignore writes.

Register map
------------

The registers are listed below with their reset values.

=======  ==============  =====  ======================================================
Address  Name            Reset  Fields
=======  ==============  =====  ======================================================
0x000    TOP_CTRL        14     [3:0] MAX_SHIFT (a write of 15 stores 14)
0x001    TOP_STATUS      --     [0] previous frame ended, [1] current frame ended,
                                [2] wiping, [3] xform_open (read-only). Bits 0
                                and 1 read 0 from a core reset until a frame
                                ends.
0x002    FRAME_COUNT     0      frame boundaries since reset (read-only)
0x003    POINT_COUNT     0      previous-frame beats accepted (read-only)
0x004    DROP_SHIFT      0      footprint pixels dropped for shift (read-only)
0x005    DROP_OUTSIDE    0      footprint pixels outside the image (read-only)
0x006    DROP_BEHIND     0      footprint pixels behind the window (read-only)
0x007    DROP_LATE       0      footprint pixels after the current frame ended
0x008    MALFORMED       0      previous frames ended by a lower column
0x009    TRUNCATED       0      current frames ended early
0x100    WARP_YAW        0      [15:0] signed, 2^-20 rad (shadow), [31:16] read 0
0x101    WARP_PITCH      0      [15:0], [31:16] read 0
0x102    WARP_ROLL       0      [15:0], [31:16] read 0
0x103    WARP_TX         0      [15:0] signed, 2 mm, [31:16] read 0
0x104    WARP_TY         0      [15:0], [31:16] read 0
0x105    WARP_TZ         0      [15:0], [31:16] read 0
0x106    XFORM_COMMIT    0      [0] write 1 to commit, reads 1 until loaded
0x108    TABLE_ADDR      0      [7:0] word index, [9:8] table: 0 beam direction,
                                1 azimuth sine, 2 elevation to row
0x109    TABLE_DATA_LO   0      [31:0] low half of the next table word
0x10A    TABLE_DATA_HI   --     write: table word {HI, LO} is written at
                                TABLE_ADDR, whose index then increments
0x10B    WARP_STATUS     0      [0] table write dropped (sticky, write 1 to
                                clear), [1] warp busy
0x200    BANK_CTRL       --     [3:0] tol_shift (6), [11:4] tol_floor (16),
+0x100k                         [19:12] conf_up (16), [27:20] conf_down (32),
                                [28] reserved: reads 0 (section 13)
0x201    BANK_DROPS      0      slot-insert drops (read-only)
+0x100k
=======  ==============  =====  ======================================================

Counters are 32 bits wide and saturate. A table write while the warp holds a
point or the pin register offers it a beat (a beat waiting after a malformed
end is not offered), or to table 3, is dropped and sets ``WARP_STATUS[0]``,
and the index still increments. Tables of 128 words use index bits [6:0].

Floorplan
=========

The die is a rectangle of about 2:1 with the four banks at its corners, the
warp in the centre column at the north and the top's logic south of the
warp, with channels of at most 10 um between partitions. Each partition core
is (cell area + macro area) / 0.56 with an aspect of at most 1.5:1.

Partition sizes
---------------

The partition outlines are fixed at RTL freeze. Each core holds the routed
cell area (taps, tree, hold and repair buffers included) and the macro area
of the first full pass at 56%, with the aspect of the cores of that pass,
as listed below. A 1 um margin surrounds each core.

==========  ==========  ==========  ===============  ================  ===============  ======
Partition   Cell area   Macro area  Core at 56%      Core (w x h)      Die (w x h)      Run
==========  ==========  ==========  ===============  ================  ===============  ======
tcf_bank    1,153.4     2,247.2     6,073 um2        78.5 x 77.3 um    80.5 x 79.3 um   r19
tcf_warp    7,723.7     1,424.5     16,336           145.8 x 112.1     147.8 x 114.1    r19
==========  ==========  ==========  ===============  ================  ===============  ======

The warp lies on its side (wider than tall), with its tables and the
``prev_*`` pins on its north edge, so that the die comes to about 2:1. The
bank is far smaller than the first plan's 110 x 80 um because its logic maps to
about 9,100 placed cells, not 20,000. Its core is nearly square, so that
two 33.6 um register files stack in each of its four columns.

Die
---

The die is derived from the partition outlines, as follows. The core is two
banks, two channels and the warp wide, and two banks and a channel high.

=================================================  ============  ============
Quantity                                           Width (um)    Height (um)
=================================================  ============  ============
Bank die                                           80.5          79.3
Warp die, lying                                    147.8         114.1
Channels                                           9.8           9.8
Core                                               328.4         168.4
Edge ring of 5.13 um on each side                  +10.3         +10.3
Die                                                about 338.7   about 178.7
=================================================  ============  ============

The die's aspect is 1.90:1 and its area about 60,500 um2. The warp, a
channel and the top's logic (about 2,500 um2 at 56% across
the warp, 30 um) fit within the height of two banks and a channel. With
the warp upright the die would be about 1.5:1, with 30 um between the
bank rows, against the 10 um channel rule.

Power grid
----------

The static drop is at most 3% of the supply on each rail, shared as 0.6%
inside each partition and 2.4% in the top's grid. Each partition owns its
grid from M1 to M6, with its supply pins on M6. The top joins them with M7
straps across the partitions, and carries the supply down from M8 and M9,
as listed below. The top's own straps stop 0.5 um short of each partition,
so that the last row beside it still reaches an M5 strap.

=====  ===========  ==========  =====================================
Layer  Width (um)   Pitch (um)  Use
=====  ===========  ==========  =====================================
M1/M2  0.018        0.54        rails of the top's rows
M5     0.12         5.4         top's rows, north to south
M6     0.288        5.4         top's rows, west to east
M7     0.544        5.4         over the whole die, to partition M6
M8     2.0          5.4         from M9 to M7
M9     2.0          5.4         feed layer under the bumps
=====  ===========  ==========  =====================================

Each rail has bumps on a 40 um grid, the two grids offset by half a pitch.
A bump feeds every M9 strap of its rail under its 16 um pad, along the
strap's whole length under the pad.

The drop is computed at the power of the workload run, with each memory at
the analysis figure of the block's requirements: 3 mW for a 1R1W register
file and 2 mW for a single-port memory. The kit's memory views charge a
fixed energy of their own on every clock edge, so sign-off reads copies
without those power groups (``make macro-views``), and each memory counts
once.

Size parameter
--------------

``SLOTS`` was chosen from the bank's first synthesis at each value, listed
below (``make sizes``: Yosys with ABC on the RVT SS libraries, unsized).

=====  ======  =====  ======  =========================================
SLOTS  Cells   Flops  Macros  Total macros with the warp
=====  ======  =====  ======  =========================================
1      2,627   534    4       19
2      4,341   598    8       35
3      5,755   662    12      51
=====  ======  =====  ======  =========================================

``SLOTS`` was set from these counts and the first placements, when the
design was estimated at about 96,000 placed cells at ``SLOTS`` = 2 and
106,000 at 3. The value 3 misses the planned 35 macros by 46%, while 2
meets them exactly. ``SLOTS`` is therefore 2.

Run r29 placed 119,231 cells in all, 5.5% above the first plan's 113,000.
The counts per level in section 1 are the placed cells of the sign-off
reports of run r29 (``placed_cells``), standard cells with ties but without
fill, decap and taps. ``make targets`` counts the same on the final layouts.

The warp came out at 2.7 times its first estimate, mainly because of its
arithmetic. Its cells of run r29 are divided as listed below. Each logic
cell is counted with the nearest register group that it feeds in the final
netlist.

=============================================================  ==========
Part of the warp                                               Cells
=============================================================  ==========
Multipliers of stages 5, 7 and 9 (20 partial products)         20,380
CORDIC 1 and CORDIC 2 logic (16 iterations each)               19,935
Gain, range, rotation and row products and sums                6,088
Flops of the 36 stages                                         4,317
Hold buffers                                                   5,757
Clock gates, tree buffers and clock repeaters                  1,056
Other logic and ties                                           3,510
Total                                                          61,043
=============================================================  ==========

The two CORDICs hold three adders of up to 24 bits per iteration. Of the
flops, 1,156 only carry the empty flag, source column, confidence, azimuth
and height along the pipeline, and 4,221 of the hold buffers sit on scan
inputs. The bank came out at less than half its estimate, because its slots
live in the eight register files and its logic is a single pipeline of 622
flops. The merge and insert of B2 with the forwarding registers take about
2,400 cells, the vote about 2,400, the tolerance windows of B1 about 940 and
the register group about 880, next to 955 hold buffers.

Scan and clock gating
=====================

Every flop is a scan flop. The partitions have four chains each, and the top
has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, each passing
through partition chains and then through its own flops. Chains never mix
clocks, and no chain ends on a synchronizer's first stage, a flop whose D
comes from a port or from a flop of the other clock through buffers and
inverters only. Clock gates sit behind one wrapper around the kit's
integrated clock gate, one gate per pipeline stage or register group, with
the test enable on ``scan_en``.

Clock trees
===========

Each level's tree is built by the flow's tree builder from ``core_clk`` (and
``ring_clk`` at the top), with the clock wires priced on M5. Memory and
partition clock pins are held off the net while the tree is built, because
the builder would otherwise give them a tree of their own that arrives far
from the registers. The tree is then finished in the steps below, each
measured at SS on the placed tree.

1. At the top, a BUFx16f beside the ``core_clk`` port drives the root net,
   which the SDC's BUFx2 would otherwise drive across the die. Clock wires
   longer than 60 um get repeaters, and registers and clock gates more than
   30 um from their leaf buffer get a leaf buffer of their own.
2. Each memory of a partition is driven by a leaf buffer of its own, fed
   from the point on the ungated register branch whose arrival at the pin
   is nearest the mean clock arrival at the level's registers. The loop's
   read and write paths are then clocked together with the flops at each
   end.
3. At the top, a clock gate whose registers arrive before the mean gets
   delay buffers ahead of its clock pin, because the gate's enable is timed
   at that pin, a subtree ahead of the registers.
4. At the top, each partition pin is reached by a chain of BUFx16f from the
   root, one every 50 um along the south edge and up the channel beside the
   pin. Its target is the mean arrival at the top's registers less the
   partition's own mean register latency, which its slow view gives
   (``build/tcf_<level>/views/tcf_<level>_slow.latency``), so that the
   registers on both sides of each boundary are clocked together. Where the
   farthest partition cannot reach its target, the top's register tree is
   delayed at its root until it can, and the nearer partitions get delay
   buffers at the pin end of their chains.
5. In the warp and the top, the registers of a leaf that arrive more than
   40 ps after the mean get a buffer of their own, driven from the net up
   the leaf's chain, within its clock gate, that brings them nearest the
   mean. The port registers must lie within 62.5 ps (5% of the period) of
   the mean.
6. At the top, no clock net runs from one channel beside the warp to the
   other, because such a net is routed round the warp's south edge. A sink
   fed across the warp moves to the ungated tree buffer on its own side
   whose arrival is nearest that of its old driver. A leaf still more than
   20 ps after the mean takes its input from the nearby ungated tree buffer
   that brings it nearest the mean.
7. At the top, each leaf whose registers arrive on average more than 20 ps
   before the mean gets delay buffers ahead of its buffer.

The bank's repair after the tree aims at 60 ps of setup slack rather than
zero. That is the margin held in the loop for the replace mux of the planned
ECO, which is enabled by the reserved bit 28 of ``BANK_CTRL`` (section 13).

The routed top gets one last repair on its own extraction, before sign-off.
Every change there is a swap between the R, L and SL flavours of one cell,
which share a layout, so no wire moves. Drivers of pins over the slew limit
take the fastest flavour. Data-path cells of setup paths within 5 ps of the
limit take a faster flavour, and those of hold paths a slower one, each
only if the cell's pins keep the other check's 5 ps margin. A capture
register that is still short of hold takes a faster flavour on the buffers
of its own clock path, up to the first clock gate, if every register and
partition that such a buffer clocks keeps both margins.

The routed warp gets one repair of its wiring before its views are
written. The build of record left one M3 corner-spacing marker that the
router's own checks do not report: ``net5171`` stepped over M4 to a short
M3 jog whose lower corner stood 18 nm across and 21 nm above the M3 end of
``net9993`` on the next track. The jog moves one track east, to a free M3
track, and its two M4 stubs grow by 36 nm; no cell moves and no other net
changes. Rerouting the two nets with the router on the reloaded database
stopped on a pin without access point or left a new marker. The move names the wire by its coordinates, so it holds
for that build alone, and the stage stops on any other build until that
build's markers have been read.

Skew
----

Sign-off reads a clock skew of 77.5 ps in the bank, 132.6 ps in the warp
and 127.7 ps at the top in run r29, the spread of the register clock
arrivals at SS. The sinks at the two ends of each tree are listed below,
with the register mean and the memory and partition pins for comparison.
They were read with OpenSTA (``sta -threads 4``) from each level's final
netlist and SPEF of run r29, with the flow's SS libraries
(``WC_NLDM_LIB_FILES``), the memory views, the partitions' slow views at the
top, the level's ``func`` constraints and propagated clocks. An arrival is
the mean of the early and the late arrival of the rising edge, as sign-off
takes it, in ps.

==========  ===========  ================================================  ==============================  ===========
Level       Sinks        Registers or pins                                 Clock path                      Arrival
==========  ===========  ================================================  ==============================  ===========
tcf_bank    earliest     B0 registers (``b0_range``, ``b0_conf``)          ``u_gate_b0``                   211.5
tcf_bank    mean         622 registers                                                                     234.3
tcf_bank    latest       ``g_half_select[0]`` and ``[1]`` (copies)         ``u_gate_b2``, three repeaters  288.9
tcf_bank    memories     8 clock pins                                      memory buffers                  244.5-291.6
tcf_warp    earliest     ``g_side[29]``, ``g_azimuth_carry[29]``, [30]     ``g_gate[29]``, ``g_gate[30]``  262.1
tcf_warp    mean         4,317 registers                                                                   303.1
tcf_warp    latest       ``s11_x``, ``s11_y`` (stage 11)                   ``g_gate[11]``, loaded          394.7
tcf_warp    memories     3 clock pins                                      memory buffers                  283.0-310.8
tcf_top     earliest     ``u_sequencer.last_column[2:1]``, ``prev_ready``  ``late_clock_buffer_4``         415.4
tcf_top     mean         2,417 ``core_clk`` registers                                                      456.8
tcf_top     latest       ``u_regs.u_frame_count.count[3:0]``               ``late_clock_buffer_1``         543.1
tcf_top     partitions   5 pins, each with its view's latency              buffer chains from the root     457.0-484.2
==========  ===========  ================================================  ==============================  ===========

In the bank the spread follows from placement. The half-select copies of
memories 0 and 1 sit beside their memories and are reached over three
repeaters, and the B0 registers, which take the operation from the top,
form the earliest branch. The memory clock pins arrive 10 to 57 ps after
the register mean, although step 2 aims them at it.

The spread of the warp is not intended. Its late end is every register
behind the clock gates of stages 11, 16, 17 and 20 (up to 394.7 ps), whose
outputs drive one to eight of the BUFx8 buffers of step 5
(``late_clock_buffer_*``) besides their own tree. Step 5 hangs each buffer
on the net up the leaf's chain that brings its registers nearest the mean,
and for these leaves that net is the gate output itself. So loaded, an
ICGx2 takes 45 to 87 ps with a slew of up to 149 ps, against 24 to 28 ps on
the 41 gates that drive only their tree, and every register behind it comes
late, those left on the tree as well. Step 5 judges each buffer by the
registers that it takes over and not by the rest of the gate. The early end
is the shortest gated branch, stages 29 and 30 of CORDIC 2, whose gates take
the clock about 90 ps before the gate of stage 11. The warp leaves it as
built, because only the top delays early leaves (step 7).

At the top neither end is intended. The latest registers are bits 0 to 3 of
``FRAME_COUNT``, which are placed beside the counter's ``pending`` register,
about 120 um east of their leaf, and are reached over two repeaters. Step 5
gave them ``late_clock_buffer_1`` on the far repeater's net. Step 7 then
delayed their leaf by two buffers (45 ps) because the two registers that the
leaf drives directly were early, and the four bits behind the repeaters were
delayed with them. The earliest registers belong to the previous-frame port,
and step 5 moved them from a far leaf to ``late_clock_buffer_4``. They
arrive 41.4 ps before the mean, inside the 62.5 ps allowed for port
registers. The partitions meet the top's registers, since each pin's
arrival plus its view's register latency lies 0.2 to 27.4 ps after the
top's register mean.

The worst paths that start or end at these sinks are listed below, setup at
SS and hold at FF. The FF figures come from the same sessions with the
flow's FF libraries and the partitions' fast views. In the warp the early end
counts every register behind ``g_gate[29]`` and ``g_gate[30]``, and the late
end every register behind the gates of stages 11, 16, 17 and 20.

==========  ========  ==================  ==================
Level       End       Setup, SS (ps)      Hold, FF (ps)
==========  ========  ==================  ==================
tcf_bank    earliest  +153.1              +14.5
tcf_bank    latest    +124.1              +17.5
tcf_warp    earliest  +39.0               +13.9
tcf_warp    latest    +48.3               +6.9
tcf_top     earliest  +98.0               +36.2
tcf_top     latest    +28.5               +3.0
==========  ========  ==================  ==================

The late end of the top costs slack. It holds the design's worst hold path,
+3.0 ps at FF from ``u_regs.u_frame_count.pending[0]`` to ``count[1]``,
whose capture clock arrives 109 ps after its launch clock, and the hold
repair covered that with two buffers. The counter's carry from ``count[0]``
to ``count[25]`` is launched 74 ps after its capture at SS and keeps
+31.5 ps of setup. In the warp and the bank the ends keep at least
+39.0 ps of setup at SS and +6.9 ps of hold at FF. The worst setup paths of the warp (+17.2 ps, stage 8 to
stage 9) and of the top (+6.5 ps, into ``u_sequencer.acc_limit``) lie away
from the ends. The worst hold path of the warp (+6.9 ps at FF) starts
behind the gate of stage 11, on a register that a step 5 buffer takes
straight from the gate, and ends at a scan input of stage 9 whose clock
arrives 15 ps after the launch clock, so the late gate does not limit it.
Paths into the registers behind the late gates of the warp took hold
buffers instead, and the worst of them keeps +8.7 ps at FF.

The late ends of the warp and of the top come from two faults of the tree
steps. Step 5 should judge a buffer on a gate output by every register
behind that gate, and step 7 should delay a leaf only when every register
downstream of it, behind repeaters too, arrives early. Release 1.1 keeps the
trees as they are, because its spares may move no release 1.0 cell or wire
and every path keeps positive slack. The fix needs a new tree and therefore
a new layout of the warp and the top, and is left to a later stepping.

RTL freeze
==========

The RTL is frozen from this revision on. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and its commit names it.
The floorplan outlines of section 9 are fixed with it.

ECO revision
============

The block ships as the base stepping and as an ECO revision, which adds one
rule to the bank, the replace. The rule awaits validation on road data, so
the base stepping ships without it and both revisions are delivered. The
ECO's RTL change is a patch in ``eco/`` that is applied to a copy of
``rtl/``, so the frozen RTL of section 12 builds as before.

Replace rule
------------

A splat with range ``r`` and confidence ``c`` replaces the range of a slot
when all of the following hold:

* exactly one live slot of the pixel lies in the tolerance window of ``r``
  (the slot that the base merges into),
* ``c`` is greater than that slot's stored confidence, both compared as 8-bit
  values before the merge adds them, and
* ``BANK_CTRL`` bit 28 is 1.

The slot's range then becomes ``r``. Its confidence becomes
``min(255, conf + c)`` and its hit count ``min(15, hits + 1)``, as on a
merge, and its valid and epoch bits are kept. The other slot of the pixel is
left as it is. In every other case the splat merges or inserts as in
section 6.3.

Settled points
--------------

The points below fix the rule where the block's requirements leave it
open. Each is given with its reason.

==  ==================================================  ==================================================
#   Point                                               Reason
==  ==================================================  ==================================================
1   A replace needs a splat, exactly one live slot in   The requirements ask for a return within tolerance
    the window, a confidence strictly above the stored  of a stored slot and of higher confidence. The
    one (8-bit compare before the merge adds) and bit   window match and the stored confidence are already
    28 set.                                             in the loop, so the condition adds only an 8-bit
                                                        compare and a test that one slot matches.
2   The range becomes the splat's range. Confidence     The requirements replace the range instead of only
    and hit count change exactly as on a merge, and     adding confidence, so the addition stays, and the
    valid and epoch are kept.                           change is a select on the range field.
3   With two live slots in the window the splat merges  A lone slot's neighbours lie outside the window on
    into the first as in the base, with no replace.     their own sides, so the new range keeps the slots
    With one slot in the window the slots are not       nearest-first. With two slots in the window the new
    re-sorted.                                          range can pass the second one. No sort logic is
                                                        added to the one-cycle loop.
4   Equal confidence is not higher, and the splat       The requirements ask for a higher confidence, so a
    merges as in the base.                              tie keeps the stored range.
5   A splat that follows a replace on the same SRAM     The forwarding register takes the whole written
    word sees the replaced range through the            word (section 6.2), and the replace changes only
    forwarding register, as it sees any merge.          the data written. Nothing changes in forwarding.
6   The bit is one new flop of the ``BANK_CTRL``        A flop loaded with its register group is loaded
    register group. It is loaded from                   by a write while the bank is idle (design review
    ``cfg_wdata[28]`` with the other fields on a        of the plan, finding 12). The reset value puts the
    ``BANK_CTRL`` write, cleared to 0 by core reset     revision in the base behaviour.
    like the group's other defaults, and read back at
    bit 28.
==  ==================================================  ==================================================

Register
--------

The ECO revision defines bit 28 of ``BANK_CTRL`` as given below. The base
stepping ignores a write of the bit and reads it as 0.

=======  =========  =====  ========================================================
Address  Name       Reset  Fields
=======  =========  =====  ========================================================
0x200    BANK_CTRL  --     [3:0] tol_shift (6), [11:4] tol_floor (16),
+0x100k                    [19:12] conf_up (16), [27:20] conf_down (32),
                           [28] replace enable (0), [31:29] reserved: read 0
=======  =========  =====  ========================================================

Unchanged
---------

Votes, inserts, drops and ``BANK_DROPS`` are unchanged, as are the ports,
the bank pipeline and its forwarding, the latency and the throughput. With
bit 28 at 0 the ECO revision behaves exactly as the base stepping. The
``eco_*`` cases of the top testbench cover the rule (``make eco-bench`` on
the ECO revision), and each of them fails on the base stepping
(``make eco-bench-base``).

Spare cells
===========

Release 1.1 adds spare cells to the routed release 1.0 layout of every
level of both revisions, so that a later logic fix can be made in metal
alone. No cell or wire of release 1.0 moves, so its timing closure holds.

Islands
-------

Spares stand in islands of 19 cells, listed in the following table. Every
input is tied by the island's own tie cells, and every output is left open.
The flops are of the chains' type and sit on no chain, with clock, data,
scan input and scan enable tied low. Every spare is ``dont_touch``.

==================  =====  ==============
Cell                Count  Inputs tied to
==================  =====  ==============
INVx2               2      low
BUFx2               2      low
NAND2xp5            2      high
NOR2xp33            2      low
AND2x2              1      high
OR2x2               1      low
AOI22xp5            1      low
OAI22xp5            1      high
XOR2xp5             1      low
XNOR2xp5            1      low
SDFHx1 (LVT)        2      low
ICGx1               1      low
TIELOx1             1      drives ``tie0``
TIEHIx1             1      drives ``tie1``
==================  =====  ==============

All cells but the flops are RVT. Island ``N`` holds cells ``spare_N_0`` to
``spare_N_18`` and the nets ``spare_N_tie0`` and ``spare_N_tie1``.

Placement
---------

Islands stand where the level's standard cells stand. Their places start
from a k-means grouping of the standard cells, at about one island for every
1,000 placed cells: 9 asked for in each bank, 48 in the warp and 16 at the
top. Each
island's cells then take free sites within 3 um of a place that lies at most
30 um from its starting point, or within 4.5 or 6 um where no place has room
enough. While a standard cell lies more than 38 um
from every island, one more island is placed at that cell. A spare takes
only sites that fill held, keeps twice the detailed placement padding of its
level (the placement check adds the padding of both neighbours), stays off
the rows within 3 um of the die edge, and stays clear by 0.05 um of every
signal wire on M1, V1 and M2, so that its pins can be reached from M2
without a short or an end-of-line keep-out. In the bank no spare stands in a
5 um bin that the loop density check reads. The ECO's cells go in beside
the loop and turn the bins next to it into loop bins, so an island that
asks for a place also keeps out of those bins, or is left out where it
finds no room. An island that the reach needs may stand in them. Every standard cell of a level
must lie within 40 um of an island's centre.

Stage
-----

The spares are added by ``make <level>-spare-built``, in the flow variant
``spare``, which is the final variant of every level: on the bank as built,
on the warp after its wire repair and on the top after its last repair. The
stage takes out the fill under the new cells, places the islands, fills the
rest of those sites again and routes only the tie nets, on M2 to M4. It
routes them in a scratch copy of the level in which every other net is
special wiring with its routed shapes, and copies the tie nets' wires into
the level. In the copy the other nets' shapes on M2 to M4 are drawn 18 nm
wider on every side, except on M2 within 0.1 um of a spare. Tie wires then keep at
least twice the minimum spacing from them, so that no tie wire corner meets
the corner spacing rule, which the router's own check misses, and the
coupling of the tie wires leaves the partitions' timing views within the
tolerance of a rebuilt view. Every release 1.0 cell other than fill is ``LOCKED``. The report,
GDS and, for the partitions, the timing views are then written again. The
abstracts must equal release 1.0's byte for byte.

The ECO bank starts from the bank with spares, and its key contains the
spare stage's key. The top is built and keyed on the partitions' release 1.0
views and layouts, which keep their paths, and its GDS dates do not count
in the key. Spares in a partition therefore never rebuild the top. Both tops
merge the partitions' layouts with spares, the ECO top with the ECO bank's.

Checks
------

Each base configuration of sign-off has a ``[frozen]`` table that starts at
the level's release 1.0 database and keeps ports, pins, pin order, outline,
placement, clock tree and every layer from M3 up, with the spares, their
fill and their tie nets excepted. The ECO bank's table starts at the bank
with spares, and the ECO top's at the top with spares, with no cell added or
moved. ``make spare-report`` lists each island of each level and revision
with its place, cells and tied pins, and the largest distance from a
standard cell to its nearest island. The scan shift check counts the spare
flops apart and lists them. The loop density check fails on a spare in a
loop bin. ``make targets`` counts placed cells with and without spares, and
judges the plan's size without them.

Late-drop flag
==============

Release 1.2 adds bit 4 of ``TOP_STATUS``, which tells host software whether
the previous-frame stream fell behind the window since it last looked, that
is whether any footprint pixel was counted under ``DROP_BEHIND`` or
``DROP_LATE``. Without it the host must read both counters and keep their
last values. Both revisions have the flag. It is made on the release 1.1
layout of the top in metal alone, from the top's spare cells, and the
partitions are unchanged. The release 1.1 configurations are kept, so both
releases are built and signed off from one checkout.

Function
--------

The flag is a register of ``core_clk``. Its value after each rising edge is
given in the following table, in which the first row that applies wins.

==========  ========================  ===============================  ===================
Core reset  Drop counted at the edge  Read of ``TOP_STATUS`` loads     Flag after the edge
                                      ``cfg_rdata`` at the edge
==========  ========================  ===============================  ===================
1           any                       any                              0
0           yes                       any                              1
0           no                        yes                              0
0           no                        no                               unchanged
==========  ========================  ===============================  ===================

A drop is counted at an edge when the pending increment of the
``DROP_BEHIND`` or the ``DROP_LATE`` counter is non-zero there, whether the
counter is saturated or not. The pending increment is the counter's register
of its drop inputs (section 8.4), so the flag is set one cycle after the
drop reaches the counter, in the same edge as the count. The raw drop
signals arrive late in the cycle from the queue heads and are not used.

A read of ``TOP_STATUS`` loads ``cfg_rdata`` at the second edge after
``cfg_valid`` and returns the flag as it was before that edge. A drop
counted at that edge sets the flag again, so it is reported by the next
read. A drop can therefore be reported twice, but it is never lost. No write
clears the flag, and a write to ``TOP_STATUS`` changes nothing. A clear by
write was not chosen, because the host reads at frame end, when
``DROP_LATE`` counts, and a drop counted between its read and the clearing
write would be lost. A request answered ``BUSY`` never reaches the core and
clears nothing. A ring reset alone leaves the flag as it is.

Register
--------

Release 1.2 defines ``TOP_STATUS`` as given below. Release 1.1 reads bit 4
as 0.

=======  ==========  =====  ========================================================
Address  Name        Reset  Fields
=======  ==========  =====  ========================================================
0x001    TOP_STATUS  --     [0] previous frame ended, [1] current frame ended,
                            [2] wiping, [3] xform_open, [4] late drop seen (0),
                            [31:5] read 0 (read-only)
=======  ==========  =====  ========================================================

RTL, model and cases
--------------------

The change is the patch ``eco/late_drop.patch`` to the top's register block.
``make metal-rtl`` applies it to two copies of ``rtl/``: one for the base
stepping, and one that also holds the bank's replace rule for the ECO
revision. The reference model takes the same change as
``eco/late_drop_model.patch`` and writes its cases to
``tests/cases/late_drop`` (``make metal-cases``), which only the release 1.2
designs read. The flag is checked inside the twelve runs of each design
file. ``make metal-bench-base`` shows that the cases which read the flag
fail on the release 1.1 RTL. A set and a read's clear in one edge cannot be
placed from the ring, so the register block's own testbench
(``make regs-bench``) proves that the set wins.

Metal change
------------

The flag is added by ``make top-metal-built`` in the flow variant ``metal``,
on the routed top with its spares. Every cell that it uses is a release 1.1
spare in its place and with its master, and no cell is added, removed, moved
or resized. Fill is not touched. The spares' unused inputs stay on their
island's tie nets.

The stage measures the start first, with one corner a session: the clock
arrival at every register and the slack through every pin of the cells that
drive ``cfg_rdata[4]``, at SS and FF. It then finds its taps on the routed
netlist by query, as listed below, and maps the flag's logic onto the
spares of the island nearest the registers that it reads. The mapping is
proved by equivalence with the patched RTL, not by the stage.

==========================  ============================================================
Tap                         Found as
==========================  ============================================================
Read strobe                 the inverse of the read gate's enable, the register output
                            ``u_regs.read_pending`` QN
Drop counted                the inverse of each gate enable of the ``DROP_BEHIND`` and
                            ``DROP_LATE`` counters, ahead of its inverter
Address decode              nets whose function over the eight address registers is
                            address bits [7:2] at 0, and bits [1:0] at 1 or its inverse,
                            nearest the island
Core reset                  a net of the buffer tree of ``u_reset.core_reset`` QN with at
                            most six pins, nearest the island
Read path                   the AND input of the gate ahead of ``cfg_rdata[4]``'s
                            inverter with the most setup slack at SS
Clock                       an ungated ``core_clk`` leaf with at most eight flops, whose
                            arrival lies within those of the registers that the flag
                            reads and feeds at SS and at FF
Scan                        two adjacent register-block flops on one chain, on an
                            ungated clock, nearest the island
Scan enable                 a buffer's input net of the ``scan_en`` tree with at most six
                            pins, nearest the island
==========================  ============================================================

The flag's logic is given below, as mapped onto the spares. ``seen_n`` is
the flag's inverted output.

==================  ==========  ===================================================
Net                 Cell        Function
==================  ==========  ===================================================
status_low          INVx2       address bits [1:0] at 1, from the inverse decode
status_n            NAND2xp5    ``TOP_STATUS`` not addressed
read_n              OR2x2       ``seen_n`` or ``status_n``: the flag is not read out
term                AND2x2      the old read term and ``read_n``, into the read path
clear               NOR2xp33    read strobe and not ``read_n``: a read clears
hold                NOR2xp33    flag set and not cleared
set                 NAND2xp5    either drop counter counts
next_n, next        OAI22xp5,   ``(set or hold) and not core reset``
                    INVx2
seen_n              SDFHx1      the flag register
scan_out            BUFx2       the flag's scan output to the next flop
==================  ==========  ===================================================

Only the flag's nets are routed: new nets, nets that gain or lose a pin, and
tie nets that lose a pin. They are routed on M2 to M7 in a scratch copy of
the top in which every other net is special wiring with its routed shapes,
and their wires are then copied into the top. In the copy the held shapes
on M2 to M7 are drawn 18 nm wider on every side, because the router keeps
only its minimum spacing from special wiring and would miss the 20 nm
corner spacing. Within 0.1 um of a cell with a pin on a routed net they keep
their drawn size, or some pins find no access point. A pin-access trial of
every pin on the routed nets runs before any routing and stops the stage if
a pin has no access point. On M2 to M5 alone the flag's longest nets did
not route clean, so M6 and M7 change as well, and V7, M8, M9 and their vias
do not.

At one pin the drawn-size shapes let the router place an M2 patch of
``_08166_`` 19.7 nm from two line ends, which sign-off reads as a corner
spacing error. The stage then moves that net's access to the pin to where
its release 1.1 route had it, by the points of its wire
(``METAL_WIRE_MOVES`` in ``eco/metal.mk``), as the warp's marker is
repaired. The moves hold for this route alone, and the repair refuses a
wire whose point counts differ. The report, GDS and register timing at SS
and FF in both modes are then written again.

The ECO revision of release 1.2 is the same metal top merged with the ECO
banks (``make top-eco-metal``), as the release 1.1 ECO top is.

Checks
------

Two sign-off configurations are added, ``tcf_top_metal`` and
``tcf_top_eco_metal``, each with the top's locked limits. Their
``[frozen]`` table starts at the release 1.1 top with spares and keeps
ports, pins, pin order, outline, placement, base layers and clock tree, and
every layer from M1 to V9. Only the flag's nets and the flag register, a new
sink of its clock leaf, are excepted, by name. Their goal is
``cells_added + cells_moved = 0``. ``make metal-table`` lists every register
that the change touches (the flag, the registers that it reads and feeds,
every register on the rerouted clock leaf and scan enable net, and every
other register with a path through a changed net) with its setup slack at SS
and hold slack at FF in both modes, before and after, and fails if one of
them is negative. Every other register whose slack moved by more than 1 ps
must have a path through a net that is coupled to a changed net in the
extraction before or after the change, or the check fails.
Flat timing, scan shift, the spare report, the own targets and the hand-off
views are made on both metal tops.
