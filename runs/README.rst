..
   ===========================================================================
   README.rst         Table of the implementation runs
   ===========================================================================

=====================
Brezice-MCR run table
=====================

Every run that decided something is listed below, with the stage that it
reached and its main figures. Setup figures are at the slow corner (SS,
0.63 V, 100 C) and hold figures at the fast corner. A dash marks a figure
that the stage does not give. Each run has a record of its own in this
folder, named in the first column. An overflow of "15 edges" means gcell
edges one track over their adjusted capacity with free tracks left, which
detailed routing cleared.

================================  ===========  ============  =======  =========  ==========  ========  ======  =========
Record                            Level        Stage         WNS ps   TNS ps     Hold ps     Overflow  DRC     Area um2
================================  ===========  ============  =======  =========  ==========  ========  ======  =========
tile_depth_trial.rst              mcr_tile     synthesis     -4 to 1  -          -           -         -       2,851 to
                                                                                                               3,019
tile_place_1.rst                  mcr_tile     placement     +28.4    0          -           -         -       3,421
tile_clock_tree.rst (C3)          mcr_tile     clock tree    +36.0    0          +8.1        -         -       -
tile_route_signoff.rst (F1)       mcr_tile     sign-off      +62.7    0          -1.8        15 edges  0       -
tile_route_signoff.rst (F2)       mcr_tile     sign-off      +54.2    0          +10.8       15 edges  0       3,668
tile_outline.rst (O1)             mcr_tile     sign-off      +62.2    0          +8.6        7 edges   0       3,677
tile_signoff_1.rst (S2)           mcr_tile     signed off    +62.2    0          +8.6        -         0       3,677
tile_signoff_1.rst (S3)           mcr_tile     signed off    +44.6    0          +9.4        -         0       3,772
block_place_1.rst (R4)            brezice_mcr  global route  -1168    -4,862 ns  -           130%      -       14,289
tile_signoff_2.rst (S4)           mcr_tile     sign-off      +61.1    0          +8.8        -         0       3,691
tile_signoff_2.rst (S5)           mcr_tile     signed off    +61.1    0          +8.8        -         0       3,691
block_place_2.rst (P1)            brezice_mcr  global route  -230     -210 ns    +3.0        470,996   -       -
block_place_2.rst (P3)            brezice_mcr  global route  -204     -104 ns    +2.7        479,099   -       -
block_place_2.rst (D1)            brezice_mcr  detail route  -        -          -           -         3.3e6   -
block_place_3.rst (T4)            mcr_tile     final report  +21.2    0          -           -         0       4,277
block_place_3.rst (P4)            brezice_mcr  global route  -        -          -           2.28e6    -       5,988
block_place_3.rst (P7)            brezice_mcr  placement     -        -          -           83,733    -       5,786
tile_signoff_3.rst (T5)           mcr_tile     final report  +22.2    0          -           3,993     0       4,402
tile_signoff_3.rst (S7)           mcr_tile     signed off    +37.7    0          +10.0       -         0       4,371
block_place_4.rst (P9)            brezice_mcr  global route  -        -          -           6,006     -       -
block_place_4.rst (P10)           brezice_mcr  detail route  -        -          -           -         52,653  -
block_place_4.rst (P11)           brezice_mcr  detail route  -        -          -           8,570     49,659  -
block_place_4.rst (P12)           brezice_mcr  detail route  -        -          -           13,643    92,697  -
block_place_4.rst (P13)           brezice_mcr  GDS           -49.1    -          +2.4        5 edges   0       -
block_place_4.rst (E1)            brezice_mcr  ECO           +7.6     -          +2.4        -         0       -
block_place_4.rst (B1)            brezice_mcr  sign-off      -54.4    -          -3.7        -         -       -
block_place_4.rst (S8)            mcr_tile     signed off    +37.7    0          +10.0       -         0       4,371
block_place_4.rst (B2)            brezice_mcr  sign-off      -9.8     -0.033 ns  -3.7        -         0       -
block_place_4.rst (P14, E3)       brezice_mcr  ECO           +0.5     -          +10.1       -         0       -
block_place_4.rst (B3)            brezice_mcr  sign-off      -3.0     -0.014 ns  -19.8       -         -       -
block_place_4.rst (P15)           brezice_mcr  detail route  -        -          -           -         28-59   -
block_place_4.rst (P17)           brezice_mcr  detail route  -        -          -           -         6-23    -
block_place_4.rst (P14, E4)       brezice_mcr  ECO           +0.5     -          +10.1       -         0       -
block_place_4.rst (B4)            brezice_mcr  sign-off      -3.1     -0.014 ns  +9.0        -         0       8,292
block_place_4.rst (B5)            brezice_mcr  power, ir     -        -          -           -         -       -
block_place_4.rst (S9)            mcr_tile     signed off    +37.7    0          +10.0       -         0       4,371
block_place_5.rst (P18)           brezice_mcr  detail route  -        -          -           67,101    345     -
block_place_5.rst (P19, E5)       brezice_mcr  ECO           +3.8     -          +9.5        -         0       -
block_place_5.rst (S10)           mcr_tile     signed off    +37.7    0          +10.0       -         0       4,371
block_place_5.rst (B6)            brezice_mcr  signed off    +4.2     0          +9.0        -         0       8,226
block_m6_share.rst (P20)          brezice_mcr  placement     -288.6   -141.6 ns  -           31,656    -       -
block_m6_share.rst (P21)          brezice_mcr  placement     -434.9   -318.6 ns  -           428,119   -       -
block_m6_share.rst (P22)          brezice_mcr  placement     -364.6   -188.0 ns  -           343,863   -       -
block_m6_share.rst (P23)          brezice_mcr  placement     -308.7   -96.2 ns   -           263,444   -       -
block_m6_share.rst (P24)          brezice_mcr  placement     -344.8   -242.3 ns  -           228,658   -       -
block_m6_share.rst (P25)          brezice_mcr  placement     -379.8   -306.1 ns  -           159,862   -       -
block_arbitration.rst (P26)       brezice_mcr  global route  -140.1   -10.9 ns   -           112,878   -       -
block_arbitration.rst (P28)       brezice_mcr  global route  -136.1   -34.6 ns   -           110,688   -       -
block_arbitration.rst (P29)       brezice_mcr  ECO           -394.2   -          +7.9        57,528    -       -
release_1.rst (R1)                mcr_tile     SIGNOFF PASS  +37.7    0          +10.0       -         0       4,371
release_1.rst (R1)                brezice_mcr  SIGNOFF PASS  +4.2     0          +9.0        -         0       8,225
signoff_r2.rst (R2)               mcr_tile     SIGNOFF PASS  +37.7    0          +10.0       -         0       4,371
signoff_r2.rst (R2)               brezice_mcr  SIGNOFF PASS  +8.6     0          +8.8        -         0       8,303
signoff_r2.rst (R3)               mcr_tile     SIGNOFF PASS  +37.7    0          +10.0       -         0       4,371
signoff_r2.rst (R3)               brezice_mcr  SIGNOFF PASS  +8.6     0          +8.8        -         0       8,303
block_arbitration.rst (P31)       brezice_mcr  global route  -178.3   -7.0 ns    +3.1        87,985    -       -
signoff_r5.rst (R5)               mcr_tile     SIGNOFF PASS  +57.9    0          +8.3        -         0       4,267
signoff_r5.rst (R5)               brezice_mcr  global route  -127.9   -47.9 ns   +0.8        110,603   -       -
block_arbitration.rst (P32)       brezice_mcr  placement     -511.4   -243.4 ns  -           129,159   -       -
block_arbitration.rst (P33)       brezice_mcr  placement     -388.2   -114.5 ns  -           93,841    -       -
block_arbitration.rst (P34)       brezice_mcr  placement     -558.0   -763.4 ns  -           51,473    -       -
block_arbitration.rst (P35)       brezice_mcr  placement     -301.4   -89.8 ns   -           82,212    -       -
block_arbitration.rst (P36)       brezice_mcr  placement     -        -          -           83,490    -       -
block_arbitration.rst (P37)       brezice_mcr  detail route  -93.2    -15.3 ns   +1.2        78,004    5,128   -
block_arbitration.rst (P38)       brezice_mcr  global route  -108.9   -2.9 ns    +4.1        84,988    -       -
block_arbitration.rst (P39)       brezice_mcr  global route  -117.1   -2.7 ns    +3.0        79,382    -       -
block_arbitration.rst (P40)       brezice_mcr  detail route  -88.1    -25.4 ns   +2.6        81,934    5,322   -
block_arbitration.rst (P41)       brezice_mcr  detail route  -        -          -           153,499   8,669   -
block_arbitration.rst (P42)       brezice_mcr  ECO           -64.6    -          +1.0        -         4,294   -
block_arbitration.rst (P43)       brezice_mcr  placement     -265.4   -          -           81,242    -       -
block_arbitration.rst (P49)       brezice_mcr  placement     -493.0   -          -           44,654    -       -
block_arbitration.rst (T6a)       mcr_tile     detail route  -        -          -           4,329     623     -
block_arbitration.rst (T6)        mcr_tile     final report  +16.1    0          -           92        0       4,345
block_arbitration.rst (S34)       mcr_tile     signed off    +22.4    0          +8.7        -         0       4,314
block_arbitration.rst (P50)       brezice_mcr  placement     -341.3   -          -           65,575    -       -
block_arbitration.rst (P44)       brezice_mcr  ECO           -108.1   -33.0 ns   +1.9        63,879    3       -
block_arbitration.rst (P45)       brezice_mcr  clock tree    -151.9   -4.9 ns    +5.0        -         -       -
block_arbitration.rst (P54)       brezice_mcr  clock tree    -137.0   -21.0 ns   -           -         -       -
block_arbitration.rst (P53)       brezice_mcr  detail route  -108.8   -5.2 ns    -           -         352     -
block_arbitration.rst (P55)       brezice_mcr  clock tree    -111.1   -5.8 ns    +1.9        -         -       -
block_arbitration.rst (P56)       brezice_mcr  detail route  -113.1   -8.8 ns    -           -         2,572   -
block_arbitration.rst (P57)       brezice_mcr  ECO           -88.4    -          +5.3        -         35      -
block_arbitration.rst (P58)       brezice_mcr  detail route  -116.6   -10.9 ns   -           -         736     -
block_arbitration.rst (P59)       brezice_mcr  final report  -116.8   -          +4.7        64,128    0       -
block_arbitration.rst (S35)       brezice_mcr  sign-off      -116.5   -39.5 ns   +4.7        -         0       9,827
block_arbitration.rst (P60)       brezice_mcr  detail route  -95.3    -          -13.9       59,925    0       -
block_arbitration.rst (P60b)      brezice_mcr  ECO           -111.5   -          +3.5        -         7,079   -
block_arbitration.rst (P60c)      brezice_mcr  final report  -37.0    -          +3.7        59,925    0       -
block_arbitration.rst (S36)       brezice_mcr  sign-off      -36.6    -2.8 ns    +3.7        -         0       10,232
block_arbitration.rst (P61)       brezice_mcr  ECO           -30.0    -0.4 ns    +6.4        -         -       -
block_arbitration.rst (P62)       brezice_mcr  ECO           -11.1    -0.02 ns   +6.4        -         -       -
block_arbitration.rst (P63)       brezice_mcr  ECO           -21.8    -0.1 ns    +6.2        -         -       -
block_arbitration.rst (P64)       brezice_mcr  ECO           -11.5    -0.1 ns    +5.6        -         -       -
block_arbitration.rst (P65)       brezice_mcr  ECO           +0.4     0          +5.0        -         -       -
block_arbitration.rst (S39)       brezice_mcr  sign-off      +1.0     0          +5.0        -         -       -
block_arbitration.rst (S40)       brezice_mcr  signed off    +1.0     0          +5.0        -         0       10,393
block_arbitration.rst (S41)       mcr_tile     signed off    +22.4    0          +8.7        -         0       4,314
block_arbitration.rst (P67)       brezice_mcr  ECO           -6.2     -0.01 ns   +5.9        -         -       -
block_arbitration.rst (S42)       brezice_mcr  sign-off      -5.6     -0.01 ns   +5.9        -         -       -
block_arbitration.rst (P68)       brezice_mcr  ECO           +0.1     0          +5.9        -         -       -
block_arbitration.rst (S43)       brezice_mcr  sign-off      +0.8     0          +5.9        -         -       -
block_arbitration.rst (S44)       mcr_tile     signed off    +22.4    0          +8.7        -         0       4,314
block_arbitration.rst (S45)       brezice_mcr  signed off    +0.8     0          +5.9        -         0       10,415
================================  ===========  ============  =======  =========  ==========  ========  ======  =========

The sign-off tool keeps its own record of figures in ``signoff.csv`` here,
written by ``signoff run --record``.
