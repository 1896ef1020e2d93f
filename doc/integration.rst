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

``make signoff`` builds every level to GDS. The partitions' views (LEF,
Liberty at SS, TT and FF, one corner per session, each with the mean
register latency that the top's tree allows for) are written from their
routed databases and extracted parasitics into ``build/tcf_<level>/views``.
The routed netlist, SPEF, SDC and GDS of each level stand in
``build/flow/tcf_<level>/results/asap7/tcf_<level>/base`` as ``6_final.*``,
and the files that signoff reads are copied to ``build/tcf_<level>``.
