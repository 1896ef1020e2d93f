==================================================
Run r23: top ECO revision on the ECO bank
==================================================

Run r23 made the ECO revision of the top from the routed base top and the
ECO bank of run r21, and signed it off. The base top was built by a clean
``make signoff`` in a clone at commit 3c0c127, whose top sources equal
those of this checkout, on the same base bank as run r21 (equal
``built.key``, ``final.odb`` and ``final.gds``). Its ``6_final.*`` results,
``build/tcf_top``, the warp's ``build/tcf_warp`` and the warp's sign-off
report were copied in. The base top's own sign-off report of that build is
the reference below.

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
had the size of the base top's GDS to the byte (124,361,460).

A trial on the placed base top found one fault in the target. With the
views passed as ``ADDITIONAL_LEFS``, the platform's R and SL cell LEFs fell
out of the list, and the DEF reader placed those cells without their
heights: ``tcf_top against .../6_final.gds: 13230 instances differ``. The
views now go in through ``TCF_VIEWS``.

Configuration
-------------

``signoff/tcf_top_eco.toml`` is the base top's configuration with the ECO
bank's views and GDS, the bank's sign-off report for ``levels``, the ECO
RTL copy in ``designs/tcf_top_eco.json``, and a ``[frozen]`` table that
keeps every kind and layer M1 to M9. The first whole run stopped frozen
with ``error run: frozen.start is the final layout itself``, because the
start was the base ``final.odb`` that ``final.odb`` copies. The start is
now the base top's ``6_final.def``. The bench carries the seven ECO cases
and five base cases, and the six other base cases but ``ring`` run as an
``[[extra_bench]]``, as in the bank's ECO configuration.

Result
------

``signoff run signoff/tcf_top_eco.toml -j 3 --out build/signoff/tcf_top_eco``
took 54 min and ended ``SIGNOFF FAIL tcf_top_eco (not signed off): 24
passed; failed: mutants, ir, slack, clocks, electrical, levels, record``.
Frozen passed on all 27 items with 0 changes, and equiv proved 2,608
registers and 148 outputs. The failing checks are compared with the base
top's run in the following table.

===========  =============================================  ====================  ==================
Check        ECO top (r23)                                  Base top              Same failure
===========  =============================================  ====================  ==================
slack        setup -17.0 ps at SS (11 endpoints), hold      open on the same      yes
             -13.1 ps at FF (15 endpoints)                  figures
electrical   18 pins over 320 ps at SS, worst 639.9 ps at   open on the same      yes
             ``wire4512/A``                                 figures
clocks       port skew 78.6 ps at SS, 62.8 ps at FF         fail, same figures    yes
ir           VDD 4.584%, VSS 3.785%                         VDD 4.584%, VSS       yes
                                                            3.784%
levels       ``tcf_warp`` report says FAIL                  open, same item       yes
mutants      25 of 30 caught (83.3%)                        pass, 26 of 30        no
record       no row for ``tcf_top_eco``                     fail, figures moved   no
                                                            since r19
===========  =============================================  ====================  ==================

Slack, electrical and levels are open in the base run only through its
pending rows, which name ``tcf_top`` and do not cover ``tcf_top_eco``. The
base run also failed drc and goals, each only on a pending row that no
longer matches a failure. In the ECO run drc passed on 123 of the die's
612 windows, and goals passed with ``eco_cells_added_and_moved`` at 0.

The mutants differ from the base run's only in the ECO files' line numbers
and in one drawn mutant. The one catch that is lost is ``tcf_ring_link.sv:63:
'!pin_kind[1]' stuck at 1``, which the base case ``ring`` caught and which
no run of the ECO bench reaches, because ``ring`` is left out on the ECO
RTL.

Not checked
-----------

Run r23 is not one ``make signoff``. The flat timing check, the scan shift,
``make handoff`` and ``make layout-pictures`` were not run on the ECO top.
No row of ``runs/signoff.csv`` was written for it. Slack rests on the
typical-only memory views with a 10% derate, so it is an estimate.
