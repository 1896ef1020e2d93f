===========================================
Lanarkite-TCF interface datasheet
===========================================

.. sectnum::

Top-level ports
===============

The ports of ``tcf_top`` are listed below. Times are budgets from the mean
clock arrival at the registers in mode ``func``. In mode ``shift`` every port
has 4.0 ns in and out on its clock.

==================  ====  =====  =========  ========  ==========================================
Port                Dir   Width  Clock      Edge      Budget and use
==================  ====  =====  =========  ========  ==========================================
core_clk            in    1      --         south     800 MHz core clock
ring_clk            in    1      --         south     100 MHz ring clock, asynchronous
core_rst_n          in    1      async      south     core reset, active low
ring_rst_n          in    1      async      south     ring reset, active low
prev_valid          in    1      core_clk   north     input 0.500 ns
prev_ready          out   1      core_clk   north     output 0.500 ns, from a register
prev_data           in    64     core_clk   north     input 0.500 ns
cur_valid           in    1      core_clk   west      input 0.625 ns
cur_ready           out   1      core_clk   west      output 0.625 ns, from a register
cur_data            in    72     core_clk   west      input 0.625 ns
out_valid           out   1      core_clk   east      output 0.560 ns, from a register
out_data            out   80     core_clk   east      output 0.560 ns, from a register
ring_in_valid       in    1      ring_clk   south     input 4.0 ns
ring_in_data        in    64     ring_clk   south     input 4.0 ns
ring_out_valid      out   1      ring_clk   south     output 4.0 ns
ring_out_data       out   64     ring_clk   south     output 4.0 ns
scan_en             in    1      --         south     0 in func, 1 in shift
scan_in             in    8      both       south     chain inputs
scan_out            out   8      both       south     chain outputs
==================  ====  =====  =========  ========  ==========================================

The stream formats, the ring packet and the register map are given in the
specification, sections 3, 8.1 and 8.4. A chain carries flops of one clock
only (section 4).

Partition ports
===============

Every partition port is registered inside the partition and driven from a
register of the top, so each crossing has a register at both ends. Inputs
are given 70% of the period as input delay and outputs 70% as output delay.

Bank
----

The ports of ``tcf_bank`` are listed below.

===========  ====  =====  ===================================================
Port         Dir   Width  Use
===========  ====  =====  ===================================================
core_clk     in    1      clock
rst_n        in    1      synchronous reset from the top, active low.
                          Operations and register strobes are taken from
                          the second cycle after ``rst_n`` rises.
scan_en      in    1      scan enable
scan_in      in    4      chain inputs
scan_out     out   4      chain outputs
op_valid     in    1      operation valid
op_kind      in    2      0 splat, 1 vote, 2 clear, 3 wipe
op_pixel     in    10     ``{column[4:1], beam[6:1]}``, or the word for a wipe
op_epoch     in    1      column bit 5
op_range0    in    18     splat range, or return 0 of a vote
op_conf0     in    8
op_range1    in    18     return 1 of a vote
op_conf1     in    8
res_valid    out   1      vote result, four cycles after the operation
res_conf0    out   8
res_status0  out   2      0 none, 1 new, 2 confirmed
res_conf1    out   8
res_status1  out   2
cfg_valid    in    1      one-cycle access strobe. A ``BANK_CTRL`` write
                          takes effect in the second cycle after it.
cfg_write    in    1      held from the strobe to two cycles after it
cfg_addr     in    8      held likewise
cfg_wdata    in    32     held likewise, bit 28 the replace enable of the ECO
                          revision (section 5). An operation at the pins in
                          the strobe's cycle or the cycle before takes
                          ``tol_shift`` and ``tol_floor`` from the old
                          ``BANK_CTRL`` and the other fields, bit 28
                          included, from the new.
cfg_rdata    out   32     two cycles after the strobe
===========  ====  =====  ===================================================

Warp
----

The ports of ``tcf_warp`` are listed below.

===========  ====  =====  ===================================================
Port         Dir   Width  Use
===========  ====  =====  ===================================================
core_clk     in    1      clock
rst_n        in    1      synchronous reset from the top, active low
scan_en      in    1      scan enable
scan_in      in    4      chain inputs
scan_out     out   4      chain outputs
prev_valid   in    1      beat from the top's pin register
prev_data    in    46     bits [45:0] of the previous-frame beat
pt_hold      in    1      the top's hold, registered again as the stall
xform_open   in    1      transform load window
pt_valid     out   1      point valid, 36 cycles after its beat
pt_col       out   16     azimuth, column with 4 fractional bits
pt_row       out   16     row, signed with 8 fractional bits
pt_range     out   18     range, 2 mm
pt_conf      out   8      confidence
pt_src       out   12     source column
pt_empty     out   1      the beat had no return
cfg_*        --    --     as for the bank
===========  ====  =====  ===================================================

Scan chains
===========

The top's chain ``k`` runs from ``scan_in[k]`` through partition chains,
as the RTL connects them, and then through the top's own flops to
``scan_out[k]``. Chains 0 to 3 pass
through chain ``k`` of ``u_bank0``, ``u_bank1`` and ``u_warp``. Chains 4 to 6
pass through chain ``k - 4`` of ``u_bank2`` and ``u_bank3``, and chain 6 goes
on through chain 3 of both. Chain 7 holds the ``ring_clk`` flops of the ring
node alone, so no chain mixes the clocks.

Requests that meet
==================

The following table gives the outcome wherever two requests can meet on one
address or resource.

============================  ==================================================================
Case                          Outcome
============================  ==================================================================
Splat and splat on one word   Both take effect in the order of issue, as if the second started
                              after the first had written. This holds for two pixels of one
                              word and for one pixel.
Replace and splat on one      ECO revision only. Both take effect in the order of issue, as for
word                          two splats. A splat issued after a replace sees the replaced range,
                              also on the same pixel in the next cycle, and a splat on the other
                              pixel of the word leaves that range in place.
Splat and vote on one pixel   The vote sees every splat of every point whose footprint covers
                              the pixel and whose shift is within ``MAX_SHIFT``. In one cycle
                              the vote wins the bank port and the splat waits in its queue.
                              No splat reaches a pixel after its vote in the same pass of the
                              window, because such a point would lie beyond ``MAX_SHIFT``.
                              This holds while ``MAX_SHIFT`` is not written during the frame.
                              A lower ``MAX_SHIFT`` written during a frame can let a queued
                              splat reach its pixel after the vote, and that splat is not
                              counted.
Vote and window move          The window moves in the cycle after the last pixel of ``c_cur``
                              is retired. From then a splat for column ``c_cur + 32`` may
                              leave its queue, and one for the old ``c_cur`` is dropped and
                              counted under ``DROP_BEHIND``.
Clear and splat on one pixel  As for a vote: the clear of a skipped pixel follows the window
                              rule, so every splat of the pixel comes first.
Register write during         A write to ``BANK_CTRL`` or ``TOP_CTRL`` takes effect in some
traffic                       cycle between the request and its response. Which operations
                              see the old value is free. An operation may take its tolerance
                              from one value and its confidence steps from the other. Write
                              them between frames.
Replace enable written        A splat issued between the request and the response is judged
during traffic                with the old or the new ``BANK_CTRL[28]``. Which one is free.
Transform write during        The shadow copy is written, and the active copy changes only
traffic                       when the commit mark is set and ``xform_open`` is 1, so a frame
                              is warped with one transform (specification 4.4).
Table write during traffic    Dropped, with ``WARP_STATUS[0]`` set, while the warp holds a
                              point or is offered a beat. Otherwise taken. The index still
                              increments.
Counter read and increment    The read returns the count from before or after the
in one cycle                  increment. Which one is free.
Read of ``TOP_STATUS`` and a  Release 1.2 only. The read returns the late-drop flag from before
drop counted in one edge      the edge that loads ``cfg_rdata``, and the drop sets the flag at
                              that edge, so the next read returns 1. A drop may be reported
                              twice and is never lost.
Write of ``TOP_STATUS`` and   Release 1.2 only. The write changes nothing, and the drop sets
a drop                        the flag.
Ring request while another    Answered ``BUSY`` at once, not performed.
is in flight
Ring access during a core     Answered ``RESET``, or ``OK`` if it completed before the reset
reset                         reached the ring side. It is never answered ``OK`` unless it was
                              performed. A write answered ``RESET`` may or may not have been
                              performed.
Core reset alone              The ring keeps forwarding and answers ``RESET``. Streams stop
                              with readies and ``out_valid`` low. A beat accepted in the three
                              cycles after ``core_rst_n`` falls is lost.
Ring reset alone              ``ring_out_valid`` is low and ``ring_in`` is ignored. The core
                              streams run on, and every register keeps its value.
============================  ==================================================================

ECO revision
============

The ECO revision of the bank differs from the base stepping at the ports
and registers only as listed below (specification, section 13).

=============================  ====================  ===================================
Access                         Base stepping         ECO revision
=============================  ====================  ===================================
Write of ``BANK_CTRL[28]``     ignored               loads the bank's replace enable
Read of ``BANK_CTRL[28]``      0                     the value last written, 0 after a
                                                     core reset
Splat with the bit at 1        merge or insert       replace where specification 13.1
                                                     applies, else merge or insert
=============================  ====================  ===================================

Release 1.2
===========

Release 1.2 adds the late-drop flag to ``TOP_STATUS`` in both revisions
(specification, section 15). It differs from release 1.1 at the ports and
registers only as listed below.

===============================  =====================  ==========================================
Access                           Release 1.1            Release 1.2
===============================  =====================  ==========================================
Read of ``TOP_STATUS[4]``        0                      1 if ``DROP_BEHIND`` or ``DROP_LATE``
                                                        counted since the last read of
                                                        ``TOP_STATUS`` or the last core reset
Read of ``TOP_STATUS``           no side effect         clears bit 4, unless a drop is counted in
                                                        the edge that loads ``cfg_rdata``
Write of ``TOP_STATUS``          ignored                ignored
Core reset                       --                     clears bit 4
Ring reset alone                 --                     keeps bit 4
===============================  =====================  ==========================================
