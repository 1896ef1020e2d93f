=========
Run table
=========

Each run that decided something is listed below, with its record beside
this file. Timing is at SS in mode ``func`` unless stated. WNS and TNS are
in ps, area in um2 (standard cells, then macros).

=====  ==========  ==================  =======  =========  ======  ========  =====  ================
Run    Level       Stage reached       WNS      TNS        Hold    Overflow  DRC    Area
=====  ==========  ==================  =======  =========  ======  ========  =====  ================
r01    tcf_bank    global placement    -29.7    -1,072.9   -9.0    --        --     913.6 + 2,247.2
r02    tcf_warp    global placement    -181.4   -463.1     -21.6   --        --     7,100.6 + 1,424.5
=====  ==========  ==================  =======  =========  ======  ========  =====  ================
