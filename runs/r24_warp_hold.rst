=============================================
Run r24: warp hold at the memory inputs
=============================================

The warp of run r22 (``make signoff``, ``warp-built`` on 8 threads, kept in
the build at ``/var/cache/tcf-run2``) passed every sign-off check except
hold at FF, on one memory input::

    fail hold/func/FF: -0.001526 ns (at least 0), u_config.data_high[16]$_DFF_P_/QN
         to u_sine_table/u_macro/wd_in[48]; 1 of 8896 endpoints miss

Shift mode failed on the same path by the same figure. Setup was +13.7 ps at
SS. Run r24 found the cause on a copy of that build, changed the hold repair
after the tree, and proved the margin on the routed copy with a hold repair
on its extracted parasitics and a full sign-off run. Every session of the
run used at most 3 threads.

1. Cause
--------

1.1 What was ruled out
~~~~~~~~~~~~~~~~~~~~~~

The memory's hold check is the same in the flow and at sign-off. Both
report a library hold time of 55.00 ps, the 50 ps of the typical-only view
with the SDC's 10% check derate, and the flow's SDCs after the tree carry
every derate of ``tcf_partition.sdc``.

The routed parasitics are not the cause either. An OpenSTA session on a
copy of ``6_final.odb`` with the fast corner alone gave the same slack from
the flow's ``6_final.spef`` as from sign-off's ``parasitics/FF.spef``
(-1.53 ps on the same path). The flow's final report shows -4.74 ps and 8
hold misses at the fast corner because it reads the SPEF once with both
corners loaded, so it is 3.2 ps more pessimistic than sign-off here.

The repairs worked to their margin at both corners. The repair after the
tree inserted 5,551 hold buffers and the one after global routing 60::

    final |  0 | 5551 | 0 | +4.6% | 15.005 | 0.000 | g_z_carry[16].value[5]$_DFF_P_/D
    final |  0 |   60 | 0 | +0.0% | 15.002 | 0.000 | s2_side[9]$_DFF_P_/D

1.2 What the repairs saw
~~~~~~~~~~~~~~~~~~~~~~~~

The same endpoint was timed at the fast corner in three own sessions: on
``4_cts.odb`` with placement estimates (what the repair after the tree
saw), on ``5_1_grt.odb`` after global routing again in the session (what
the repair after global routing saw) and on the routed database with its
SPEF. The path to ``wd_in[48]`` lost its margin between global routing and
the routed extraction as the following table shows (arrival times in ps).

=====================================  ==============  ======  ======
Point of the path                      Global routing  Routed  Change
=====================================  ==============  ======  ======
Clock at the launching register        199.6           172.7   -26.9
Clock at the memory                    203.4           185.1   -18.4
Register to the driving inverter       57.1            54.0    -3.2
Wire into ``wd_in[48]``                25.1            19.9    -5.2
Hold slack                             +15.6           -1.5    -17.1
=====================================  ==============  ======  ======

On placement estimates the slack was +17.1 ps, and the wire into the pin
took 31.5 ps. Two effects add up at the memory inputs. The memory's clock
comes through six delay buffers and four repeaters with short wires, chosen
in ``post_cts.tcl`` to meet the mean register arrival, while the registers
are clocked through longer tree wires. The estimates overrate wire delay,
so after routing the registers' clocks arrive earlier against the memory's
(5.3 ps more skew from placement estimates, 8.5 ps from global routing).
The memory's data pins load 5 fF each, against 0.64 fF for an SDFHx1 data
pin, so the estimated last wire is too slow as well.

The effect holds for the memory inputs as a group. Every endpoint within
40 ps of hold at the estimate was compared with its sign-off slack at FF,
as summarized in the following table (loss in ps).

===================================  =========  ======  ===============  =====
Group and estimate                   Endpoints  Median  5th percentile   Worst
===================================  =========  ======  ===============  =====
Memory inputs, placement             124        7.2     18.5             25.6
Register inputs, placement           6,079      -0.1    3.9              19.4
Memory inputs, global routing        123        9.7     18.6             21.3
Register inputs, global routing      5,978      0.9     4.8              14.9
===================================  =========  ======  ===============  =====

The 15 ps margin of ``HOLD_SLACK_MARGIN`` covers what almost every register
input loses, but not what a memory input can lose. The warp of r20 had 7.1
ps on its worst hold path by the chance of its placement. Its build was not
kept, so its memory inputs could not be compared.

2. Fix
------

The repair after the tree now gives the memories' clock pins a hold
uncertainty of their own when ``TCF_MEMORY_HOLD_UNCERTAINTY_PS`` is set
(``flow/scripts/post_cts.tcl``), and removes it after the repair, so the
later stages read the constraints as committed. The warp sets 30 ps
(``flow/tcf_warp/config.mk``), the SDC's 10 ps and 20 ps more. Its memory
inputs are then repaired to 35 ps on placement estimates, which covers the
worst loss of 25.6 ps seen here with 9.4 ps to spare. The bank and the top
set nothing and are repaired as before, but every level's content key
changes with ``post_cts.tcl``.

A margin of 35 ps for the whole warp was not taken, because 5,452 register
inputs lay between 15 and 35 ps after the tree, against 104 memory inputs.

3. Proof on the routed copy
---------------------------

The build folders were copied into a clone of this repository with the
changes above. ``flow/scripts/eco_warp_hold.tcl`` then repaired hold on the
routed database with the same margins, on the flow's SPEF at both corners,
with the memory clock pins at 30 ps of hold uncertainty and ``scan_en``
free as after the tree. It removes fill, inserts the buffers, legalizes
them with every other cell locked, destroys the wires of the touched nets,
routes them globally and in detail, and places fill again. The run took 68
minutes, 60 of them in detailed routing (peak 17.9 GB), with these
commands from the clone's root::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/tcf_warp/config.mk \
      WORK_HOME=build/flow/tcf_warp FLOW_VARIANT=hold NUM_CORES=3 \
      DONT_USE_CELLS="$FLOW_DONT_USE" run RUN_SCRIPT=flow/scripts/eco_warp_hold.tcl \
      TCF_ECO_START=$BASE/6_final.odb TCF_ECO_SPEF=$BASE/6_final.spef
    make -f $FLOW_HOME/Makefile (the same settings) do-6_report do-gds
    signoff run signoff/tcf_warp.toml -j 3 --out build/signoff/tcf_warp_fix

``FLOW_DONT_USE`` is the list of ``flow/flow.mk`` and ``BASE`` the copied
``results/asap7/tcf_warp/base``.

``6_1_fill.sdc`` of the variant is the base ``6_final.sdc``, and the new
``6_final.odb`` and ``6_final.gds`` were copied to ``build/tcf_warp``. The
repair started from -21.5 ps against the raised margin::

    [INFO RSZ-0046] Found 341 endpoints with hold violations.
        0 |  0 |  0 | 0 | +0.0% | -21.526 | -806.268 | u_sine_table/u_macro/wd_in[48]
    final |  0 | 38 | 0 | +0.4% |  15.002 |    0.000 | s12_x[8]$_DFF_P_/SI
    eco: 445 cells added or resized
    eco: 882 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    SIGNOFF PASS tcf_warp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The repair ran in several passes, so its last line counts only the last
pass. The 445 new cells are all BUFx2 hold buffers, and no start cell was
resized or removed (``6_final.v`` of both). The flow's final report of the
copy shows no hold miss.

4. Rebuild from the placed database
-----------------------------------

The fix before routing was built as well. The r22 ``3_place.odb`` and its
earlier results were copied into a second work folder of the clone, and
``do-cts``, ``do-route``, ``do-finish`` and ``do-gds`` ran with 3 threads
(2 h 12 min, 1 h 26 min of it in detailed routing). The tree and every
``post_cts`` line before the repair were the same as in r22, so the
layouts differ by the memory margin and by routing on 3 threads instead of
8. The memory clock pins got their uncertainty, and ``4_cts.sdc`` holds
only the SDC's 10 ps::

    post_cts: 3 memory clock pins at 30 ps of hold uncertainty
    [INFO RSZ-0032] Inserted 5699 hold buffers.
    [INFO RSZ-0032] Inserted 58 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off (``--out build/signoff/tcf_warp_rebuild``) passed slack, with
+6.9 ps of hold at FF on the scan link ``g_side[11].value[0]`` to
``g_side[9].value[17]``, the register endpoint that had 6.9 ps in r22
too. Its worst memory input had +22.3 ps (``u_sine_table`` ``wd_in[58]``),
and ``wd_in[48]`` +29.4 ps. The run failed on one routing marker that the
router had not reported::

    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net5171 and net9993 at 68.355 36.855 um

``net5171`` is a scan enable net (``load_slew5172`` to eleven SE pins) and
``net9993`` joins two hold buffers (``hold9994`` to ``hold5537``).

5. Figures
----------

Sign-off of the r22 warp, the repaired copy and the rebuild are compared
in the following table. The worst memory input comes from an own
fast-corner session on each database with its flow SPEF, which matched
sign-off on r22.

================================  ============  =============  ===============
Figure                            r22           Repaired copy  Rebuild
================================  ============  =============  ===============
Verdict                           FAIL (slack)  PASS           FAIL (routing)
Hold at FF, func and shift, ps    -1.5          +14.6          +6.9
Hold at TT, ps                    +18.5         +21.8          +18.5
Hold at SS, ps                    +34.5         +35.6          +33.5
Setup at SS, func, ps             +13.7         +13.0          +17.2
Worst memory input hold at FF     -1.5          +31.3          +22.3
Placed cells                      60,897        61,342         61,043
Cell area, um2                    7,692.2       7,724.6        7,702.7
Utilization, %                    56.29         56.49          56.35
Wire length, um                   220,284       220,855        220,819
Power at TT, mW                   19.38         19.39          19.38
Clock skew, ps                    132.7         133.7          132.6
Port register skew, ps            38.0          38.0           38.1
Router violations at sign-off     0             0              1
================================  ============  =============  ===============

In the repaired copy the worst hold path is a scan link between registers
(``s2_beam[3]`` to ``s2_beam[2]``), and ``wd_in[48]`` has 63.0 ps. In the
rebuild the memory inputs lost at most 15.2 ps from the placement estimates
to the routed extraction, among the 38 that lay within 40 ps.

6. Where the margin belongs
---------------------------

The margin stays in the repair after the tree, and the repair after routing
does not become a stage of the flow. The rebuild left every memory input
22.3 ps or more above its hold at FF, with 148 more hold buffers at the
tree than r22, and setup at SS was not worse. The repair after routing costs about
an hour of detailed routing and 18 GB on 3 threads for each build, and at
the same margins it buffered 341 endpoints, most of them register inputs
that already passed. ``flow/scripts/eco_warp_hold.tcl`` is kept for
closing a warp that is already routed, such as the warp of r22, without a
new build. No make target runs it.

7. Not run
----------

No ``make signoff`` and no ``make warp-built`` ran with the change, so the
warp's content key, its views and its 8-thread layout were not rebuilt,
and the routing marker of the rebuild was not chased. The flat timing,
scan shift and target checks were not run on either layout. The bank and
the top were not rebuilt, although the change to ``post_cts.tcl`` changes
their keys. The bank's memory inputs were not studied.
