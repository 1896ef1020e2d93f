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
r03    tcf_bank    global placement    +16.4    0.0        -11.1   --        --     947.2 + 2,247.2
r04    tcf_top     global placement    -2876.2  -19,096.9  -0.4    0.0985    --     2,097.5 + 39,071.2
r05    tcf_warp    global placement    +21.7    0.0        -20.1   --        --     7,039.3 + 1,424.5
r06    tcf_top     global placement    -201.5   -12,102.9  -0.7    --        --     2,102.6 + 39,268.5
r07    tcf_bank    clock tree          -11.2    -130.0     -1.3    --        --     --
r08    tcf_bank    global placement    +82.4    0.0        -10.0   --        --     1,027.7 + 2,247.2
r09    tcf_top     global placement    -13.1    --         --      --        --     --
r10    tcf_bank    detailed routing    +3.45    0.0        --      0         0      --
r11    tcf_bank    GDS, signoff        +53.4    0.0        +9.2    0         0      1,134.2 + 2,247.2
r12    tcf_bank    GDS, signoff        +56.3    0.0        -1.5    0         0      1,141.4 + 2,247.2
r13    tcf_bank    GDS, signoff        +68.6    0.0        +8.4    0         0      1,154.4 + 2,247.2
r15    tcf_warp    GDS, signoff        +20.7    0.0        +9.8    0         0      7,713.7 + 1,424.5
r16    tcf_top     GDS, signoff        -85.2    --         -21.9   0         9      --
r17    tcf_top     GDS, signoff        -67.7    --         -14.6   0         0      2,545.2 + partitions
r18    tcf_top     GDS, signoff        -43.4    --         -6.1    0         0      2,539.5 + partitions
r19    tcf_bank    GDS, signoff        +65.1    0.0        +2.1    0         0      1,105.4 + 2,247.2
r19    tcf_warp    GDS, signoff        +12.1    0.0        +3.4    0         0      7,674.6 + 1,424.5
r19    tcf_top     GDS, signoff        -29.0    -1,184.9   -8.7    0         891    2,534.2 + partitions
r20    tcf_bank    GDS, signoff        +79.4    0.0        +9.8    0         0      1,103.4 + 2,247.2
r20    tcf_warp    GDS, signoff        +12.0    0.0        +7.1    0         0      7,695.2 + 1,424.5
x1     tcf_top     global routing      -21.1    -21.1      -1.8    0         --     --
r21    tcf_bank    ECO, GDS, signoff   +29.3    0.0        +5.9    0         0      109 cells added
r22    tcf_bank    GDS, signoff        +79.4    0.0        +9.8    0         0      1,103.4 + 2,247.2
r22    tcf_warp    GDS, signoff        +13.7    0.0        -1.5    0         0      7,692.2 + 1,424.5
r22    tcf_top     GDS, signoff        -17.0    -100.2     -13.1   0         0      2,801.8 + partitions
x2     tcf_top     global routing      +19.8    0.0        +3.8    0         --     --
x2     tcf_top     global routing      -106.0   -5,986.3   -2.3    0         --     bridges, removed
r23    tcf_top     ECO, GDS, signoff   -17.0    -100.2     -13.1   0         0      0 cells changed
r24    tcf_warp    hold fix, signoff   +13.0    0.0        +14.6   0         0      7,724.6 + 1,424.5
x3     tcf_top     global routing      +7.4     0.0        +3.6    0         --     detours, leaf delays
r25    tcf_bank    GDS, signoff        +79.4    0.0        +9.8    0         0      1,103.4 + 2,247.2
r25    tcf_warp    GDS, signoff        +17.2    0.0        +6.9    0         1      7,702.7 + 1,424.5
r25    tcf_top     GDS, signoff        -9.4     -17.5      -19.6   0         0      2,798.8 + partitions
r25    tcf_bank    ECO, GDS, signoff   +29.3    0.0        +5.9    0         0      109 cells added
x4     tcf_top     global routing      -19.2    -145.4     +9.0    --        --     early leaves at 30 ps
x5     tcf_top     global routing      -8.7     -37.9      +4.3    --        --     early leaves at 20 ps
r26    tcf_bank    GDS, signoff        +79.4    0.0        +9.8    0         0      1,103.4 + 2,247.2
r26    tcf_warp    GDS, signoff        +17.2    0.0        +6.9    0         1      7,702.7 + 1,424.5
r26    tcf_top     GDS, signoff        -5.3     -5.3       -6.2    0         0      2,816.2 + partitions
r26    tcf_bank    ECO, GDS, signoff   +29.3    0.0        +5.9    0         0      109 cells added
e2     tcf_top     ECO, route, slack   -6.8     -11.2      +8.6    0         --     13 cells changed
e3     tcf_top     ECO, route          --       --         --      0         --     27 cells, DRT-1231
e4     tcf_top     ECO, slack          +6.5     0.0        +3.0    0         --     13 flavour swaps
w1     tcf_warp    ECO, route          --       --         --      --        --     2 nets, DRT-1231
w2     tcf_warp    ECO, route          --       --         --      --        --     every wire, stopped
w4     tcf_warp    ECO, route, drc     --       --         --      --        1      2 nets, marker moved
r27    tcf_bank    signoff             +79.4    0.0        +9.8    0         0      1,103.4 + 2,247.2
r27    tcf_warp    signoff             +17.2    0.0        +6.9    0         1      7,702.7 + 1,424.5
r27    tcf_top     ECO, GDS, signoff   +6.5     0.0        +3.0    0         0      13 flavour swaps
r27    tcf_bank    ECO, signoff        +29.3    0.0        +5.9    0         0      109 cells added
w5     tcf_warp    wire move, routing  --       --         --      --        0      net5171 jog moved
r28    tcf_warp    wire move, signoff  +17.2    0.0        +6.9    0         0      7,702.7 + 1,424.5
r28    tcf_top     GDS, signoff        +6.5     0.0        +3.0    0         0      2,816.2 + partitions
r29    tcf_bank    GDS, release        +79.4    0.0        +9.8    0         0      1,103.4 + 2,247.2
r29    tcf_warp    GDS, release        +17.2    0.0        +6.9    0         0      7,702.7 + 1,424.5
r29    tcf_top     GDS, release        +6.5     0.0        +3.0    0         0      2,816.2 + partitions
r29    tcf_bank    ECO, release        +29.3    0.0        +5.9    0         0      109 cells added
r30    tcf_bank    spares, signoff     +79.4    0.0        +9.8    0         0      171 spares added
r30    tcf_warp    spares, signoff     +16.9    0.0        +6.9    0         2      912 spares added
r30    tcf_top     spares, signoff     +6.3     0.0        +3.0    0         5      304 spares added
r31    tcf_bank    spares, signoff     +79.4    0.0        +9.8    0         0      76 spares added
r31    tcf_warp    spares, signoff     +17.2    0.0        +6.9    0         2      912 spares added
r31    tcf_top     spares, signoff     +6.5     0.0        +3.0    0         1      323 spares added
r31    tcf_bank    ECO, signoff        +28.4    0.0        +5.9    0         0      109 cells added
r32    tcf_bank    spares, signoff     +79.4    0.0        +9.8    0         0      76 spares added
r32    tcf_warp    spares, signoff     +17.2    0.0        +6.9    0         0      912 spares added
r32    tcf_top     spares, signoff     +6.5     0.0        +3.0    0         0      323 spares added
r32    tcf_bank    ECO, signoff        +28.3    0.0        +6.8    0         0      109 cells added
r33    tcf_bank    spares, release     +79.4    0.0        +9.8    0         0      1,112.2 + 2,247.2
r33    tcf_warp    spares, release     +17.2    0.0        +6.9    0         0      7,807.7 + 1,424.5
r33    tcf_top     spares, release     +6.5     0.0        +3.0    0         0      2,853.4 + partitions
r33    tcf_bank    ECO, release        +28.3    0.0        +6.8    0         0      109 cells added
r34    tcf_top     metal, signoff      +6.5     0.0        +3.0    0         3      11 spares used
r35    tcf_top     metal, signoff      +6.5     0.0        +3.0    0         0      11 spares used
r35    tcf_top     ECO metal, signoff  +6.5     0.0        +3.0    0         0      11 spares used
r36    tcf_bank    spares, release     +79.4    0.0        +9.8    0         0      1,112.2 + 2,247.2
r36    tcf_warp    spares, release     +17.2    0.0        +6.9    0         0      7,807.7 + 1,424.5
r36    tcf_top     spares, release     +6.5     0.0        +3.0    0         0      2,853.4 + partitions
r36    tcf_bank    ECO, release        +28.3    0.0        +6.8    0         0      109 cells added
r36    tcf_top     ECO, release        +6.5     0.0        +3.0    0         0      0 cells added
r36    tcf_top     metal, release      +6.5     0.0        +3.0    0         0      11 spares used
r36    tcf_top     ECO metal, release  +6.5     0.0        +3.0    0         0      11 spares used
r37    tcf_top     metal, ring reset   +6.5     0.0        +3.0    0         0      11 spares used
r37    tcf_top     ECO metal, reset    +6.5     0.0        +3.0    0         0      11 spares used
=====  ==========  ==================  =======  =========  ======  ========  =====  ================
