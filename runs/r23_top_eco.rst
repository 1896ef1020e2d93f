==================================================
Run r23: top ECO revision on the ECO bank
==================================================

Run r23 made the ECO revision of the top from the routed base top of run
r22 and the ECO bank of run r21, and signed it off. Run r22's
``6_final.*`` results of the top, its ``build/tcf_top`` and
``build/tcf_warp`` folders and the warp's sign-off report were copied in.
Its bank equals the base bank of run r21 (same ``built.key``,
``final.odb`` and ``final.gds``). The reference for every check is the
base top's whole run on run r22's top with the frozen die's feed points
(commit 5ea6143), which ended ``SIGNOFF OPEN``.

Bank views
----------

``make eco-views`` wrote the ECO bank's LEF and Liberty at SS, TT and FF
with ``write_views.tcl`` from the variant ``eco`` (``6_final.odb`` and its
SPEF), one corner a session, in 39 s. Its LEF check printed ``ECO LEF PASS:
.../tcf_bank_eco/views/tcf_bank.lef equals .../tcf_bank/views/tcf_bank.lef``.
``make eco-lef-check-bad`` moved one pin edge by 1 nm in a copy and
printed ``ECO LEF FAIL``.

``scripts/eco_liberty_diff.py`` compared the views corner by corner. The
only new arcs are at ``cfg_wdata[28]``, which now loads the bit 28 flop
through its two hold buffers. Its figures are given in the following table
(ps and fF), with the largest change of any arc that both views carry.

======  ==========================  ==========================  =========  =====================
Corner  Setup, rise and fall        Hold, rise and fall         Pin cap    Largest other change
======  ==========================  ==========================  =========  =====================
SS      -75.7, -78.4                +103.6, +112.9              2.79       +4.27
TT      -63.8, -67.7                +81.5, +90.3                2.82       +4.52
FF      -55.8, -58.8                +69.3, +79.2                2.86       +3.10
======  ==========================  ==========================  =========  =====================

The largest other change is the hold arc of ``cfg_wdata[16]`` at every
corner, and no other pin capacitance moved by more than 0.041 fF. The mean
register clock arrival in the ``.latency`` files rose from 227.8 to
229.0 ps at SS.

Top layout
----------

``make top-eco`` copies the base top's ``6_final.odb``, DEF, SPEF, SDC and
netlist into the top's variant ``eco`` and reruns the flow's ``do-gds`` on
them with the ECO bank's views and GDS (49 s). ``eco_top_gds.py`` then
printed ``ECO TOP GDS PASS .../tcf_top_eco/final.gds: 202 cells under
tcf_bank equal .../tcf_bank_eco/final.gds, 259 other cells equal
.../base/6_final.gds``. ``make eco-top-gds-bad`` gives it the base top's
GDS in place of the ECO top's, and it printed ``ECO TOP GDS FAIL``, with
the bank cell's layers, its instances and the three cell masters that only
the ECO uses (AND3x4, AO22x2, OR3x4) among the differences.

The same target with the base bank's GDS (variant ``eco_control``) printed
``ECO TOP GDS PASS`` against the base top and the base bank, and its GDS
has the size of the base top's GDS to the byte (124,361,460).

A trial on the placed base top found one fault in the target. With the
views passed as ``ADDITIONAL_LEFS``, the platform's R and SL cell LEFs fell
out of the list, and the DEF reader placed those cells without their
heights: ``tcf_top against .../6_final.gds: 13230 instances differ``. The
views now go in through ``TCF_VIEWS``.

Configuration
-------------

``signoff/tcf_top_eco.toml`` is the base top's configuration with the ECO
bank's views and GDS, the ECO bank's own sign-off report for ``levels``,
the ECO RTL copy in ``designs/tcf_top_eco.json``, and a ``[frozen]`` table
that keeps every kind and the layers M1 to M9. The bench carries the seven
ECO cases and five base cases, and the other base cases but ``ring`` run as
an ``[[extra_bench]]``, as in the bank's ECO configuration.

Three whole runs were started. The first stopped frozen with ``error run:
frozen.start is the final layout itself``, because the start was the base
``final.odb`` that ``final.odb`` copies. The start is now the base top's
``6_final.def``, written by the same final step. The second ran whole on
the supply feed points of the r19 die. The third, which is this run's
result, took the feed points of the frozen die (commit 80befb2) and the
ECO RTL copy made again by ``make eco-rtl``, which now carries the gather
of commit 4e2cd5a.

Result
------

``signoff run signoff/tcf_top_eco.toml -j 3 --out build/signoff/tcf_top_eco``
took 59 min and ended::

    SIGNOFF FAIL tcf_top_eco (not signed off): 24 passed; failed: mutants, ir,
    slack, clocks, electrical, levels, record; not applicable: antenna,
    rebuilt, faults

Frozen passed on all 27 items with 0 changes (``cells_added`` and
``cells_moved`` 0), equiv proved 2,608 registers and 148 outputs, and drc
passed on 123 of the die's 612 windows. The failing checks are compared
with the base top's run in the following table.

===========  ===============================================  =====================  ====
Check        ECO top (r23)                                    Base top (r22)         Same
===========  ===============================================  =====================  ====
slack        setup -17.0 ps at SS on 11 endpoints, hold       open, same figures     yes
             -13.1 ps at FF on 15
electrical   18 pins over 320 ps at SS, worst 639.9 ps        open, same figures     yes
clocks       port skew 78.6 ps at SS, 62.8 ps at FF           open, same figures     yes
ir           VDD 4.589%, VSS 2.839%                           open, VDD 4.589%,      yes
                                                              VSS 2.838%
levels       the bank's run changed since (the gather copy),  open, the same two     yes
             the warp's run says FAIL                         items
mutants      25 of 30 caught (83.3%)                          pass, 26 of 30         no
record       no row for ``tcf_top_eco``                       recorded               no
===========  ===============================================  =====================  ====

The base run is open on the first five only through the pending rows of
``tcf_top``, which do not cover ``tcf_top_eco``. In levels, the bank's
item reads ``build/signoff/tcf_bank_eco/report.json says PASS, but changed
since: build/eco/src/rtl/tcf_top_gather.sv``, as the base run's reads
``rtl/tcf_top_gather.sv`` for the base bank. The second run, on the copy of
the earlier gather, passed that item and measured VDD 4.584% and VSS
3.785% on the r19 die's feed points.

The mutants differ from the base run's only in the ECO files' line numbers
and in one drawn mutant. The catch that is lost is ``tcf_ring_link.sv:63:
'!pin_kind[1]' stuck at 1``, which the base case ``ring`` caught and which
no run of the ECO bench reaches, because ``ring`` is left out on the ECO
RTL. The second run gave the same 25 of 30.

Not checked
-----------

Run r23 is not one ``make signoff``. The flat timing check, the scan shift,
``make handoff`` and ``make layout-pictures`` were not run on the ECO top,
and no row of ``runs/signoff.csv`` was written for it. Slack rests on the
typical-only memory views with a 10% derate, so it is an estimate.
