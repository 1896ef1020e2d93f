========================================
Run r21: bank ECO revision, replace rule
========================================

Run r21 took the replace rule of the ECO revision (specification section
13) into the routed base bank. The base bank was built with ``make
bank-built`` (4 threads) in a clone at commit 85aee9a, whose bank sources,
flow scripts and constraints equal those of this checkout, and its
``build/flow/tcf_bank`` and ``build/tcf_bank`` folders were copied in. The
ECO was then run here with ``make bank-eco`` (3 threads, 14 min), signed off
with ``signoff run signoff/tcf_bank_eco.toml --out build/signoff/tcf_bank_eco``
and checked with ``make eco-checks``. The base figures below come from
``signoff run signoff/tcf_bank.toml --only parasitics,slack`` on the copied
base and ``make loop-slack`` on its parasitics.

Patch
-----

``eco/rtl.patch`` adds the flop ``u_config.replace_enable`` to the
``BANK_CTRL`` group (reset 0, loaded from ``cfg_wdata[28]``, read back at bit
28) and a range select on the merged word of each slot in
``tcf_bank_splat.sv``. ``make eco-rtl`` applies it to a copy in
``build/eco/src/rtl`` and lints the copy, and fails when a hunk does not
apply (``Hunk #1 FAILED at 73`` on a copy of the patch with one context
line changed). ``make eco-bench`` passed all seven ECO cases on the copy.

``flow/scripts/eco_bank.tcl`` reads the base ``6_final.odb`` and adds the
logic by hand-mapped cells. Nets are found by the names of the base's
synthesized netlist, followed back through the synthesis buffers that the
flow removed (``own_slot[4]`` survives as ``_1208_``). The write data
keeps its routed fan-out, and each of the 36 range bits gets an AO22 after
its AO222 driver. Every start cell is locked during ``detailed_placement``.
The wires of the 205 touched nets are destroyed, and the script then routes
globally and in detail, places fill and writes ``6_1_fill.odb`` for the
flow's report and GDS steps.

The cells added are listed in the following table (from the final database
against ``start.odb``).

=====================================  =====  =======================================
Group                                  Cells  Cells used
=====================================  =====  =======================================
Range selects on the write data        36     AO22x2
Confidence compares, two slots         52     NOR2, NAND2, AOI21, OAI21
Replace and keep selects               11     AND2, NAND2, NOR2, OR2, AND3x4, OR3x4,
                                              NAND3
BANK_CTRL bit 28 and its read data     6      SDFHx1, AND2, AND4 (two), INV, AO31
Hold buffers on the bit 28 load        2      BUFx2 (``repair_timing``)
Total                                  109
=====================================  =====  =======================================

The new flop hangs on ``clknet_1_0__leaf_u_config.ctrl_clock`` beside
``conf_down[7]`` and follows it in chain ``scan_in[3]``, whose next flop is
``conf_up[5]``.

Attempts
--------

The first layout let ``repair_timing`` work on every new net. The flow's
estimate after global routing showed hold misses on the memories' write
pins (``wdata_in[30]`` at -30.6 ps at FF), which sign-off does not see, and
the repair put three HB4xp67 on the range selects, a cell outside the flow's
list. Sign-off then gave ``fail setup/func/SS: -0.055266 ns ...
g_macro[4].u_sram/u_macro/rdata_out[46] to
g_macro[3].u_sram/u_macro/wdata_in[21]; 82 of 2407 endpoints miss``, with
130.8 ps in ``hold2972``. The repair now gets only the new flop's nets and
the flow's cell list.

The second layout compared confidences with a ripple of seven MAJx2. The
slot confidence arrives at 837 ps at SS, and the ripple took 300 ps, so
sign-off gave ``fail setup/func/SS: -0.033815 ns ...
g_half_select[4].u_copy/q$_DFF_P_/QN to
g_macro[6].u_sram/u_macro/wdata_in[22]; 60 of 2407 endpoints miss``. The
compare is now a tree of three AOI21 and OAI21 levels, and the worst loop
path runs through the base select and the new AO22 (49.5 ps).

Two faults of the configuration were found on the way. The base case
``ring`` fails on the ECO RTL (``MISMATCH 1 [ring] ... data
0fffffff/1fffffff``), because it expects bit 28 to read back 0, and is
replaced by ``eco_ring``. The design file holds at most twelve bench runs
(``fail bench/runs: 19 runs (at most 12)``), so it carries the seven ECO
cases and five base cases, and the other six base cases run as an
``[[extra_bench]]``.

Result
------

The third layout passed: ``SIGNOFF PASS tcf_bank_eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, with ``equiv`` and
``frozen`` among them (``clock_tree: frozen.except allows 1 changes``). The
run before it wrote the 17 figures of ``tcf_bank_eco`` to
``runs/signoff.csv`` with ``--record``.

The figures before and after the ECO are given in the following table.
Slack is in ps, with the mode and corner named.

=====================================  ==============  ==============
Figure                                 Base            ECO
=====================================  ==============  ==============
Setup, func SS                         +79.4           +29.3
Setup, func FF                         +209.9          +209.8
Setup, shift SS                        +2,714.8        +2,714.7
Setup, shift FF                        +2,834.9        +2,834.8
Hold, func FF                          +9.8            +5.9
Hold, func SS                          +31.3           +32.0
Hold, shift FF                         +9.8            +5.9
Hold, shift SS                         +31.3           +32.0
Loop slack, 640 endpoints              +79.4           +29.3
Cells added, moved, removed, resized   --              109, 0, 0, 0
Nets rerouted                          --              283
Cell area (um2)                        1,103.4         1,116.5
Loop density, densest 5 um bin         61.4%           64.8%
Scan flops, chain ``scan_in[3]``       622, 154        623, 155
=====================================  ==============  ==============

Slack comes from the two sign-off runs (figures ``setup_slack_MODE_CORNER_ns``
and ``hold_slack_MODE_CORNER_ns``), loop slack from ``make loop-slack`` and
``make eco-checks`` (``LOOP SLACK 29.3 ps at SS func, 640 endpoints``),
density from ``make loop-density`` and ``make eco-checks`` (``densest 64.8%
at (56.0, 36.1)``), and the chains from ``make scan-shift LEVEL=bank`` on
each database (``SCAN-SHIFT PASS  tcf_bank: 4 chains, 623 flops``). Chain
``scan_in[3]`` now inverts, which the top's scan check takes from the bank
database.

Not checked
-----------

The flow's own estimate after global routing read +138.4 ps of setup where
sign-off read +29.3 ps, so only sign-off was used for closure. The ECO was
not run inside ``make signoff``, and the top was not built on the ECO bank.
The loop density of 64.8% is 0.2 points below its limit. Slack rests on the
typical-only memory views with a 10% derate, so it is an estimate.
