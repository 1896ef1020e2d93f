=======================================
Run r09: top pin checks in kept modules
=======================================

Runs r04 and r06 failed on paths from the input pins into the sequencer:
the malformed-frame compare behind the 500 ps ``prev_*`` budget, and the
current-scan check behind the 625 ps ``cur_*`` budget, which decides the
clears, the pops and the next value of the read pointers, the retire
pointer and the bank operation registers. The top is synthesized flat, so
ABC did not see the input delays and mapped the compares as ripples of
majority cells.

The compares and the whole current-scan check now sit in modules kept
apart (``tcf_top_compare``, ``tcf_top_check``), and every next value is
prepared from registers so that the late decision only picks one in a kept
2:1 select (``tcf_top_select``). The cycle behaviour is unchanged (bench 24
of 24). The runs were made in ``build/top_timing`` on the views of runs
r03 and r05, with 3 threads.

=====================  ========  =======  =======  =======
Path (ps, SS)          r06       Run 4    Run 6    r09
=====================  ========  =======  =======  =======
From ``cur_*``         -176.2    -85.9    -59.5    +38.9
From ``prev_*``        -201.5    +5.1     -71.0    +152.6
Design worst           -201.5    -85.9    -71.0    -13.1
=====================  ========  =======  =======  =======

The worst remaining paths are between registers: ``acc_limit`` at
-13.1 ps (+7.5 ps in run 6 with the same logic) and the queue head select
into the read pointers at -11.5 ps. A later trial that moved the pop out of
the check (run 8) was worse on both counts and was not kept.
