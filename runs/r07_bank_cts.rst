===============================
Run r07: bank clock tree, first
===============================

The first clock tree of the bank (on the placement of run r03,
``build/flow/bank_cts``) stopped in hold repair after 1,791 buffers at
-373 ps. All sixteen memory clock pins had been hung on the two leaves of
the ungated register tree, which drive seven flops, so the memories'
``rclk`` and ``wclk`` arrived 419 ps late at FF.

Each memory now gets its own leaf buffer, a copy of the nearest ungated
leaf buffer on the same net. ``scan_en`` is cut only while repair runs, so
repair no longer chases the unbuffered test enable.

===============================  ===============  ========
Figure                           Before           After
===============================  ===============  ========
Hold at FF before repair         -434.8           -67.4
Setup at SS before repair        -529.5           -100.1
Hold buffers                     1,791 (stopped)  549
Setup at SS after the tree       --               -11.2 / TNS -130.0
Hold at FF after the tree        --               -1.3 / TNS -2.0
===============================  ===============  ========

The worst setup path after the tree is from ``g_macro[6]`` read data to
``res_conf1[5]``, and the worst hold path from ``b2_range[13]`` to the write
data of ``g_macro[5]``. The memory clocks still arrive about 85 ps after the
gated flops at FF. Routing was not tried.
