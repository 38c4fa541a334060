..
   ===========================================================================
   budgets.rst - port budgets against flat timing
   ===========================================================================

.. Written by scripts/flat_timing/budget_doc.py from the budget tables of
   the flat timing sessions (make flat-budget-doc). Do not edit by hand.

#############################################
Port budgets against flat timing
#############################################

Each row is one port group of a partition instance in flat run F6, with
the figures of its worst bit. The budget is the partition's own SDC delay
for the group and the flat figure is the one that the Flegetonte-MJU
Integration Notes define in section 9.2, so a negative margin is a miss.
Setup is judged at SS and hold at FF. All figures are in ps.

1. Func mode
============

The table holds 202 port groups, of which 18 miss a budget.

========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
Instance  Port            Dir  Clock     Setup budget  Setup flat  Setup margin  Hold budget  Hold flat  Hold margin
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
u_ingest  bcast_count     out  clk       664.0         428.4       235.6         0.0          17.5       17.5
u_ingest  bcast_first     out  clk       664.0         420.1       243.9         0.0          13.5       13.5
u_ingest  bcast_idx       out  clk       664.0         520.8       143.2         0.0          50.0       50.0
u_ingest  bcast_last      out  clk       664.0         419.8       244.2         0.0          14.7       14.7
u_ingest  bcast_live      out  clk       664.0         479.7       184.3         0.0          39.8       39.8
u_ingest  bcast_lower     out  clk       664.0         457.7       206.3         0.0          -2.7       -2.7
u_ingest  bcast_mode      out  clk       664.0         413.1       250.9         0.0          23.2       23.2
u_ingest  bcast_row       out  clk       664.0         484.9       179.1         0.0          48.9       48.9
u_ingest  bcast_seq       out  clk       664.0         468.7       195.3         0.0          23.9       23.9
u_ingest  bcast_step      out  clk       664.0         460.2       203.8         0.0          10.3       10.3
u_ingest  bcast_upper     out  clk       664.0         537.9       126.1         0.0          -4.0       -4.0
u_ingest  bcast_valid     out  clk       664.0         392.0       272.0         0.0          10.3       10.3
u_ingest  crd0_lane       inp  clk       664.0         229.7       434.3         0.0          52.8       52.8
u_ingest  crd0_pass       inp  clk       664.0         183.6       480.4         0.0          57.9       57.9
u_ingest  crd1_lane       inp  clk       664.0         522.6       141.4         0.0          197.1      197.1
u_ingest  crd1_pass       inp  clk       664.0         443.3       220.7         0.0          211.2      211.2
u_ingest  crd2_lane       inp  clk       664.0         227.2       436.8         0.0          51.2       51.2
u_ingest  crd2_pass       inp  clk       664.0         231.9       432.1         0.0          81.6       81.6
u_ingest  crd3_lane       inp  clk       664.0         545.8       118.2         0.0          191.5      191.5
u_ingest  crd3_pass       inp  clk       664.0         447.6       216.4         0.0          216.0      216.0
u_ingest  dead0_count     inp  clk       664.0         228.5       435.5         0.0          52.3       52.3
u_ingest  dead0_valid     inp  clk       664.0         204.4       459.6         0.0          58.3       58.3
u_ingest  dead1_count     inp  clk       664.0         538.3       125.7         0.0          203.7      203.7
u_ingest  dead2_count     inp  clk       664.0         230.3       433.7         0.0          51.5       51.5
u_ingest  dead3_count     inp  clk       664.0         547.9       116.1         0.0          197.2      197.2
u_ingest  inner_key       inp  clk       400.0         427.4       -27.4         0.0          -11.5      -11.5
u_ingest  inner_last      inp  clk       400.0         425.2       -25.2         0.0          -11.5      -11.5
u_ingest  inner_payload   inp  clk       400.0         426.2       -26.2         0.0          -12.7      -12.7
u_ingest  inner_ready     out  clk       400.0         346.4       53.6          0.0          39.6       39.6
u_ingest  inner_valid     inp  clk       400.0         421.9       -21.9         0.0          -11.9      -11.9
u_ingest  ins_idx         out  clk       664.0         531.9       132.1         0.0          1.0        1.0
u_ingest  ins_key         out  clk       664.0         468.1       195.9         0.0          2.9        2.9
u_ingest  ins_payload     out  clk       664.0         510.5       153.5         0.0          17.6       17.6
u_ingest  ins_row         out  clk       664.0         532.0       132.0         0.0          48.6       48.6
u_ingest  ins_valid       out  clk       664.0         407.7       256.3         0.0          3.5        3.5
u_ingest  orec_key        out  clk       664.0         474.8       189.2         0.0          130.1      130.1
u_ingest  orec_last       out  clk       664.0         484.4       179.6         0.0          212.1      212.1
u_ingest  orec_mode       out  clk       664.0         450.3       213.7         0.0          191.0      191.0
u_ingest  orec_payload    out  clk       664.0         472.0       192.0         0.0          160.8      160.8
u_ingest  orec_present    out  clk       664.0         457.5       206.5         0.0          196.6      196.6
u_ingest  orec_seq        out  clk       664.0         457.5       206.5         0.0          165.9      165.9
u_ingest  orec_valid      out  clk       664.0         612.2       51.8          0.0          200.2      200.2
u_ingest  outer_key       inp  clk       400.0         427.2       -27.2         0.0          -12.5      -12.5
u_ingest  outer_last      inp  clk       400.0         428.7       -28.7         0.0          -9.7       -9.7
u_ingest  outer_payload   inp  clk       400.0         427.7       -27.7         0.0          -11.5      -11.5
u_ingest  outer_ready     out  clk       400.0         351.1       48.9          0.0          42.4       42.4
u_ingest  outer_valid     inp  clk       400.0         427.7       -27.7         0.0          -9.3       -9.3
u_ingest  ret_valid       inp  clk       664.0         533.4       130.6         0.0          271.2      271.2
u_ingest  ring_in_data    inp  ring_clk  2000.0        714.8       1285.2        0.0          168.6      168.6
u_ingest  ring_in_valid   inp  ring_clk  2000.0        474.5       1525.5        0.0          202.7      202.7
u_ingest  ring_out_data   out  ring_clk  2000.0        485.5       1514.5        0.0          117.7      117.7
u_ingest  ring_out_valid  out  ring_clk  2000.0        322.8       1677.2        0.0          133.9      133.9
u_ingest  ring_rst_n      inp  ring_clk  2000.0        669.6       1330.4        0.0          287.9      287.9
u_ingest  rst_n           inp  clk       664.0         576.9       87.1          0.0          267.5      267.5
u_ingest  scan_in         inp  clk                                               0.0          103.1      103.1
u_ingest  scan_out        out  clk                                               0.0          147.4      147.4
u_ingest  scan_out        out  ring_clk                                          0.0          170.3      170.3
u_slice0  bcast_count     inp  clk       664.0         311.4       352.6         30.0         87.9       57.9
u_slice0  bcast_first     inp  clk       664.0         257.4       406.6         30.0         61.1       31.1
u_slice0  bcast_idx       inp  clk       664.0         244.5       419.5         30.0         57.0       27.0
u_slice0  bcast_last      inp  clk       664.0         253.1       410.9         30.0         59.3       29.3
u_slice0  bcast_live      inp  clk       664.0         282.8       381.2         30.0         42.4       12.4
u_slice0  bcast_lower     inp  clk       664.0         305.7       358.3         30.0         30.7       0.7
u_slice0  bcast_mode      inp  clk       664.0         262.8       401.2         30.0         65.8       35.8
u_slice0  bcast_row       inp  clk       664.0         283.9       380.1         30.0         54.3       24.3
u_slice0  bcast_seq       inp  clk       664.0         308.1       355.9         30.0         69.9       39.9
u_slice0  bcast_step      inp  clk       664.0         271.6       392.4         30.0         29.6       -0.4
u_slice0  bcast_upper     inp  clk       664.0         303.8       360.2         30.0         31.4       1.4
u_slice0  bcast_valid     inp  clk       664.0         295.2       368.8         30.0         81.5       51.5
u_slice0  crd_lane        out  clk       664.0         203.2       460.8         0.0          35.8       35.8
u_slice0  crd_pass        out  clk       664.0         206.1       457.9         0.0          34.0       34.0
u_slice0  dead_count      out  clk       664.0         208.8       455.2         0.0          27.9       27.9
u_slice0  dead_valid      out  clk       664.0         191.2       472.8         0.0          32.6       32.6
u_slice0  ins_idx         inp  clk       664.0         248.7       415.3         30.0         55.2       25.2
u_slice0  ins_key         inp  clk       664.0         263.9       400.1         30.0         40.2       10.2
u_slice0  ins_payload     inp  clk       664.0         260.5       403.5         30.0         35.3       5.3
u_slice0  ins_row         inp  clk       664.0         222.3       441.7         30.0         52.1       22.1
u_slice0  ins_valid       inp  clk       664.0         223.5       440.5         30.0         55.5       25.5
u_slice0  match_hit       out  clk       664.0         232.9       431.1         0.0          107.5      107.5
u_slice0  match_key       out  clk       664.0         250.4       413.6         0.0          64.3       64.3
u_slice0  match_last      out  clk       664.0         216.3       447.7         0.0          104.0      104.0
u_slice0  match_offset    out  clk       664.0         232.0       432.0         0.0          68.9       68.9
u_slice0  match_payload   out  clk       664.0         308.0       356.0         0.0          85.3       85.3
u_slice0  match_ready     inp  clk       664.0         322.2       341.8         30.0         124.4      94.4
u_slice0  match_valid     out  clk       664.0         590.8       73.2          0.0          126.5      126.5
u_slice0  ring_in_data    inp  ring_clk  2000.0        571.3       1428.7        0.0          209.9      209.9
u_slice0  ring_in_valid   inp  ring_clk  2000.0        320.5       1679.5        0.0          149.6      149.6
u_slice0  ring_out_data   out  ring_clk  2000.0        273.0       1727.0        0.0          89.9       89.9
u_slice0  ring_out_valid  out  ring_clk  2000.0        232.5       1767.5        0.0          100.4      100.4
u_slice0  ring_rst_n      inp  ring_clk  2000.0        512.8       1487.2        0.0          213.7      213.7
u_slice0  rst_n           inp  clk       664.0         516.8       147.2         30.0         198.0      168.0
u_slice0  scan_in         inp  clk                                               0.0          63.7       63.7
u_slice0  scan_out        out  clk                                               0.0          101.6      101.6
u_slice0  scan_out        out  ring_clk                                          0.0          89.1       89.1
u_slice1  bcast_count     inp  clk       664.0         503.5       160.5         30.0         191.0      161.0
u_slice1  bcast_first     inp  clk       664.0         452.0       212.0         30.0         165.7      135.7
u_slice1  bcast_idx       inp  clk       664.0         522.7       141.3         30.0         183.8      153.8
u_slice1  bcast_last      inp  clk       664.0         446.5       217.5         30.0         161.5      131.5
u_slice1  bcast_live      inp  clk       664.0         486.6       177.4         30.0         174.7      144.7
u_slice1  bcast_lower     inp  clk       664.0         503.2       160.8         30.0         154.6      124.6
u_slice1  bcast_mode      inp  clk       664.0         433.6       230.4         30.0         157.2      127.2
u_slice1  bcast_row       inp  clk       664.0         467.5       196.5         30.0         172.9      142.9
u_slice1  bcast_seq       inp  clk       664.0         501.2       162.8         30.0         163.0      133.0
u_slice1  bcast_step      inp  clk       664.0         475.2       188.8         30.0         153.6      123.6
u_slice1  bcast_upper     inp  clk       664.0         544.9       119.1         30.0         155.6      125.6
u_slice1  bcast_valid     inp  clk       664.0         467.0       197.0         30.0         186.3      156.3
u_slice1  crd_lane        out  clk       664.0         529.3       134.7         0.0          180.7      180.7
u_slice1  crd_pass        out  clk       664.0         455.6       208.4         0.0          190.0      190.0
u_slice1  dead_count      out  clk       664.0         527.4       136.6         0.0          180.8      180.8
u_slice1  ins_idx         inp  clk       664.0         507.1       156.9         30.0         179.2      149.2
u_slice1  ins_key         inp  clk       664.0         503.3       160.7         30.0         150.3      120.3
u_slice1  ins_payload     inp  clk       664.0         503.1       160.9         30.0         156.8      126.8
u_slice1  ins_row         inp  clk       664.0         487.7       176.3         30.0         179.3      149.3
u_slice1  ins_valid       inp  clk       664.0         457.0       207.0         30.0         183.9      153.9
u_slice1  match_hit       out  clk       664.0         113.6       550.4         0.0          13.0       13.0
u_slice1  match_key       out  clk       664.0         130.1       533.9         0.0          4.0        4.0
u_slice1  match_last      out  clk       664.0         53.3        610.7         0.0          -8.8       -8.8
u_slice1  match_offset    out  clk       664.0         131.5       532.5         0.0          6.0        6.0
u_slice1  match_payload   out  clk       664.0         141.0       523.0         0.0          2.7        2.7
u_slice1  match_ready     inp  clk       664.0         159.5       504.5         30.0         32.5       2.5
u_slice1  match_valid     out  clk       664.0         375.4       288.6         0.0          5.5        5.5
u_slice1  ring_in_data    inp  ring_clk  2000.0        402.1       1597.9        0.0          98.0       98.0
u_slice1  ring_in_valid   inp  ring_clk  2000.0        254.1       1745.9        0.0          92.9       92.9
u_slice1  ring_out_data   out  ring_clk  2000.0        262.8       1737.2        0.0          100.4      100.4
u_slice1  ring_out_valid  out  ring_clk  2000.0        255.0       1745.0        0.0          122.9      122.9
u_slice1  ring_rst_n      inp  ring_clk  2000.0        279.4       1720.6        0.0          94.4       94.4
u_slice1  rst_n           inp  clk       664.0         358.3       305.7         30.0         124.5      94.5
u_slice1  scan_in         inp  clk                                               0.0          126.5      126.5
u_slice1  scan_out        out  clk                                               0.0          91.4       91.4
u_slice1  scan_out        out  ring_clk                                          0.0          94.6       94.6
u_slice2  bcast_count     inp  clk       664.0         250.9       413.1         30.0         57.6       27.6
u_slice2  bcast_first     inp  clk       664.0         195.9       468.1         30.0         30.5       0.5
u_slice2  bcast_idx       inp  clk       664.0         240.2       423.8         30.0         53.0       23.0
u_slice2  bcast_last      inp  clk       664.0         193.9       470.1         30.0         29.7       -0.3
u_slice2  bcast_live      inp  clk       664.0         283.4       380.6         30.0         58.8       28.8
u_slice2  bcast_lower     inp  clk       664.0         264.7       399.3         30.0         32.8       2.8
u_slice2  bcast_mode      inp  clk       664.0         202.0       462.0         30.0         35.1       5.1
u_slice2  bcast_row       inp  clk       664.0         266.6       397.4         30.0         50.1       20.1
u_slice2  bcast_seq       inp  clk       664.0         287.7       376.3         30.0         59.9       29.9
u_slice2  bcast_step      inp  clk       664.0         256.7       407.3         30.0         31.3       1.3
u_slice2  bcast_upper     inp  clk       664.0         275.7       388.3         30.0         34.5       4.5
u_slice2  bcast_valid     inp  clk       664.0         236.1       427.9         30.0         52.4       22.4
u_slice2  crd_lane        out  clk       664.0         205.2       458.8         0.0          31.1       31.1
u_slice2  crd_pass        out  clk       664.0         223.2       440.8         0.0          52.9       52.9
u_slice2  dead_count      out  clk       664.0         212.3       451.7         0.0          27.7       27.7
u_slice2  ins_idx         inp  clk       664.0         250.0       414.0         30.0         55.7       25.7
u_slice2  ins_key         inp  clk       664.0         295.1       368.9         30.0         62.6       32.6
u_slice2  ins_payload     inp  clk       664.0         292.6       371.4         30.0         60.7       30.7
u_slice2  ins_row         inp  clk       664.0         224.3       439.7         30.0         52.0       22.0
u_slice2  ins_valid       inp  clk       664.0         224.5       439.5         30.0         56.5       26.5
u_slice2  match_hit       out  clk       664.0         380.5       283.5         0.0          189.9      189.9
u_slice2  match_key       out  clk       664.0         441.2       222.8         0.0          115.1      115.1
u_slice2  match_last      out  clk       664.0         405.4       258.6         0.0          219.1      219.1
u_slice2  match_offset    out  clk       664.0         401.1       262.9         0.0          137.7      137.7
u_slice2  match_payload   out  clk       664.0         413.2       250.8         0.0          121.9      121.9
u_slice2  match_ready     inp  clk       664.0         525.3       138.7         30.0         209.1      179.1
u_slice2  match_valid     out  clk       664.0         687.2       -23.2         0.0          167.0      167.0
u_slice2  ring_in_data    inp  ring_clk  2000.0        394.9       1605.1        0.0          113.9      113.9
u_slice2  ring_in_valid   inp  ring_clk  2000.0        276.8       1723.2        0.0          111.4      111.4
u_slice2  ring_out_data   out  ring_clk  2000.0        280.9       1719.1        0.0          97.6       97.6
u_slice2  ring_out_valid  out  ring_clk  2000.0        252.0       1748.0        0.0          114.3      114.3
u_slice2  ring_rst_n      inp  ring_clk  2000.0        512.6       1487.4        0.0          213.5      213.5
u_slice2  rst_n           inp  clk       664.0         516.6       147.4         30.0         197.8      167.8
u_slice2  scan_in         inp  clk                                               0.0          118.3      118.3
u_slice2  scan_out        out  clk                                               0.0          114.4      114.4
u_slice2  scan_out        out  ring_clk                                          0.0          109.2      109.2
u_slice3  bcast_count     inp  clk       664.0         502.3       161.7         30.0         190.0      160.0
u_slice3  bcast_first     inp  clk       664.0         450.7       213.3         30.0         164.5      134.5
u_slice3  bcast_idx       inp  clk       664.0         521.3       142.7         30.0         182.9      152.9
u_slice3  bcast_last      inp  clk       664.0         445.7       218.3         30.0         160.8      130.8
u_slice3  bcast_live      inp  clk       664.0         486.0       178.0         30.0         171.8      141.8
u_slice3  bcast_lower     inp  clk       664.0         500.2       163.8         30.0         153.3      123.3
u_slice3  bcast_mode      inp  clk       664.0         433.1       230.9         30.0         156.8      126.8
u_slice3  bcast_row       inp  clk       664.0         465.9       198.1         30.0         171.5      141.5
u_slice3  bcast_seq       inp  clk       664.0         498.6       165.4         30.0         162.0      132.0
u_slice3  bcast_step      inp  clk       664.0         471.5       192.5         30.0         150.4      120.4
u_slice3  bcast_upper     inp  clk       664.0         544.0       120.0         30.0         152.4      122.4
u_slice3  bcast_valid     inp  clk       664.0         464.0       200.0         30.0         183.7      153.7
u_slice3  crd_lane        out  clk       664.0         524.2       139.8         0.0          164.0      164.0
u_slice3  crd_pass        out  clk       664.0         441.7       222.3         0.0          189.2      189.2
u_slice3  dead_count      out  clk       664.0         545.6       118.4         0.0          166.0      166.0
u_slice3  ins_idx         inp  clk       664.0         506.2       157.8         30.0         182.7      152.7
u_slice3  ins_key         inp  clk       664.0         516.8       147.2         30.0         150.5      120.5
u_slice3  ins_payload     inp  clk       664.0         546.7       117.3         30.0         168.9      138.9
u_slice3  ins_row         inp  clk       664.0         488.8       175.2         30.0         179.9      149.9
u_slice3  ins_valid       inp  clk       664.0         458.0       206.0         30.0         184.7      154.7
u_slice3  match_hit       out  clk       664.0         58.2        605.8         0.0          -6.0       -6.0
u_slice3  match_key       out  clk       664.0         132.0       532.0         0.0          -5.8       -5.8
u_slice3  match_last      out  clk       664.0         47.5        616.5         0.0          -9.2       -9.2
u_slice3  match_offset    out  clk       664.0         111.1       552.9         0.0          1.3        1.3
u_slice3  match_payload   out  clk       664.0         125.4       538.6         0.0          -4.9       -4.9
u_slice3  match_ready     inp  clk       664.0         264.0       400.0         30.0         87.2       57.2
u_slice3  match_valid     out  clk       664.0         459.1       204.9         0.0          24.6       24.6
u_slice3  ring_in_data    inp  ring_clk  2000.0        419.9       1580.1        0.0          102.2      102.2
u_slice3  ring_in_valid   inp  ring_clk  2000.0        255.8       1744.2        0.0          100.4      100.4
u_slice3  ring_out_data   out  ring_clk  2000.0        159.6       1840.4        0.0          8.9        8.9
u_slice3  ring_out_valid  out  ring_clk  2000.0        145.2       1854.8        0.0          34.8       34.8
u_slice3  ring_rst_n      inp  ring_clk  2000.0        278.9       1721.1        0.0          94.0       94.0
u_slice3  rst_n           inp  clk       664.0         357.9       306.1         30.0         124.1      94.1
u_slice3  scan_in         inp  clk                                               0.0          119.7      119.7
u_slice3  scan_out        out  clk                                               0.0          103.0      103.0
u_slice3  scan_out        out  ring_clk                                          0.0          96.6       96.6
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========

2. Shift mode
=============

The table holds 202 port groups, of which 17 miss a budget.

========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
Instance  Port            Dir  Clock     Setup budget  Setup flat  Setup margin  Hold budget  Hold flat  Hold margin
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
u_ingest  bcast_count     out  clk       5000.0        428.4       4571.6        0.0          17.5       17.5
u_ingest  bcast_first     out  clk       5000.0        420.1       4579.9        0.0          13.5       13.5
u_ingest  bcast_idx       out  clk       5000.0        520.8       4479.2        0.0          50.0       50.0
u_ingest  bcast_last      out  clk       5000.0        419.8       4580.2        0.0          14.7       14.7
u_ingest  bcast_live      out  clk       5000.0        479.6       4520.4        0.0          39.8       39.8
u_ingest  bcast_lower     out  clk       5000.0        457.7       4542.3        0.0          -2.7       -2.7
u_ingest  bcast_mode      out  clk       5000.0        413.1       4586.9        0.0          23.2       23.2
u_ingest  bcast_row       out  clk       5000.0        484.9       4515.1        0.0          48.9       48.9
u_ingest  bcast_seq       out  clk       5000.0        468.7       4531.3        0.0          23.9       23.9
u_ingest  bcast_step      out  clk       5000.0        460.2       4539.8        0.0          10.3       10.3
u_ingest  bcast_upper     out  clk       5000.0        537.9       4462.1        0.0          -4.0       -4.0
u_ingest  bcast_valid     out  clk       5000.0        392.0       4608.0        0.0          10.3       10.3
u_ingest  crd0_lane       inp  clk       5000.0        229.7       4770.3        0.0          52.8       52.8
u_ingest  crd0_pass       inp  clk       5000.0        183.6       4816.4        0.0          57.9       57.9
u_ingest  crd1_lane       inp  clk       5000.0        522.6       4477.4        0.0          197.1      197.1
u_ingest  crd1_pass       inp  clk       5000.0        443.3       4556.7        0.0          211.2      211.2
u_ingest  crd2_lane       inp  clk       5000.0        227.2       4772.8        0.0          51.2       51.2
u_ingest  crd2_pass       inp  clk       5000.0        231.9       4768.1        0.0          81.6       81.6
u_ingest  crd3_lane       inp  clk       5000.0        545.8       4454.2        0.0          191.5      191.5
u_ingest  crd3_pass       inp  clk       5000.0        447.6       4552.4        0.0          216.0      216.0
u_ingest  dead0_count     inp  clk       5000.0        228.5       4771.5        0.0          52.3       52.3
u_ingest  dead0_valid     inp  clk       5000.0        204.4       4795.6        0.0          58.3       58.3
u_ingest  dead1_count     inp  clk       5000.0        538.3       4461.7        0.0          203.7      203.7
u_ingest  dead2_count     inp  clk       5000.0        230.3       4769.7        0.0          51.5       51.5
u_ingest  dead3_count     inp  clk       5000.0        547.9       4452.1        0.0          197.2      197.2
u_ingest  inner_key       inp  clk       5000.0        427.4       4572.6        0.0          -11.5      -11.5
u_ingest  inner_last      inp  clk       5000.0        425.2       4574.8        0.0          -11.5      -11.5
u_ingest  inner_payload   inp  clk       5000.0        426.2       4573.8        0.0          -12.7      -12.7
u_ingest  inner_ready     out  clk       5000.0        346.4       4653.6        0.0          39.6       39.6
u_ingest  inner_valid     inp  clk       5000.0        421.9       4578.1        0.0          -11.9      -11.9
u_ingest  ins_idx         out  clk       5000.0        531.9       4468.1        0.0          1.0        1.0
u_ingest  ins_key         out  clk       5000.0        468.1       4531.9        0.0          2.9        2.9
u_ingest  ins_payload     out  clk       5000.0        510.5       4489.5        0.0          17.6       17.6
u_ingest  ins_row         out  clk       5000.0        532.0       4468.0        0.0          48.6       48.6
u_ingest  ins_valid       out  clk       5000.0        407.7       4592.3        0.0          3.5        3.5
u_ingest  orec_key        out  clk       5000.0        474.8       4525.2        0.0          130.1      130.1
u_ingest  orec_last       out  clk       5000.0        484.4       4515.6        0.0          212.1      212.1
u_ingest  orec_mode       out  clk       5000.0        450.3       4549.7        0.0          191.0      191.0
u_ingest  orec_payload    out  clk       5000.0        472.0       4528.0        0.0          160.8      160.8
u_ingest  orec_present    out  clk       5000.0        457.5       4542.5        0.0          196.6      196.6
u_ingest  orec_seq        out  clk       5000.0        457.5       4542.5        0.0          165.9      165.9
u_ingest  orec_valid      out  clk       5000.0        612.2       4387.8        0.0          200.2      200.2
u_ingest  outer_key       inp  clk       5000.0        427.2       4572.8        0.0          -12.5      -12.5
u_ingest  outer_last      inp  clk       5000.0        428.7       4571.3        0.0          -9.7       -9.7
u_ingest  outer_payload   inp  clk       5000.0        427.7       4572.3        0.0          -11.5      -11.5
u_ingest  outer_ready     out  clk       5000.0        351.1       4648.9        0.0          42.4       42.4
u_ingest  outer_valid     inp  clk       5000.0        427.7       4572.3        0.0          -9.3       -9.3
u_ingest  ret_valid       inp  clk       5000.0        533.4       4466.6        0.0          271.2      271.2
u_ingest  ring_in_data    inp  ring_clk  5000.0        714.8       4285.2        0.0          168.6      168.6
u_ingest  ring_in_valid   inp  ring_clk  5000.0        474.5       4525.5        0.0          202.7      202.7
u_ingest  ring_out_data   out  ring_clk  5000.0        485.5       4514.5        0.0          117.7      117.7
u_ingest  ring_out_valid  out  ring_clk  5000.0        322.8       4677.2        0.0          133.9      133.9
u_ingest  ring_rst_n      inp  ring_clk  5000.0        669.6       4330.4        0.0          287.9      287.9
u_ingest  rst_n           inp  clk       5000.0        576.9       4423.1        0.0          267.5      267.5
u_ingest  scan_in         inp  clk       6000.0        5295.4      704.6         0.0          103.1      103.1
u_ingest  scan_out        out  clk       6000.0        5199.0      801.0         0.0          147.4      147.4
u_ingest  scan_out        out  ring_clk  6000.0        5219.7      780.3         0.0          170.3      170.3
u_slice0  bcast_count     inp  clk       5000.0        311.4       4688.6        30.0         87.9       57.9
u_slice0  bcast_first     inp  clk       5000.0        257.4       4742.6        30.0         61.1       31.1
u_slice0  bcast_idx       inp  clk       5000.0        244.5       4755.5        30.0         57.0       27.0
u_slice0  bcast_last      inp  clk       5000.0        253.1       4746.9        30.0         59.3       29.3
u_slice0  bcast_live      inp  clk       5000.0        282.8       4717.2        30.0         42.4       12.4
u_slice0  bcast_lower     inp  clk       5000.0        305.7       4694.3        30.0         30.7       0.7
u_slice0  bcast_mode      inp  clk       5000.0        262.8       4737.2        30.0         65.8       35.8
u_slice0  bcast_row       inp  clk       5000.0        283.9       4716.1        30.0         54.3       24.3
u_slice0  bcast_seq       inp  clk       5000.0        308.1       4691.9        30.0         69.9       39.9
u_slice0  bcast_step      inp  clk       5000.0        271.6       4728.4        30.0         29.6       -0.4
u_slice0  bcast_upper     inp  clk       5000.0        303.8       4696.2        30.0         31.4       1.4
u_slice0  bcast_valid     inp  clk       5000.0        295.2       4704.8        30.0         81.5       51.5
u_slice0  crd_lane        out  clk       5000.0        203.2       4796.8        0.0          35.8       35.8
u_slice0  crd_pass        out  clk       5000.0        206.1       4793.9        0.0          34.0       34.0
u_slice0  dead_count      out  clk       5000.0        208.8       4791.2        0.0          27.9       27.9
u_slice0  dead_valid      out  clk       5000.0        191.2       4808.8        0.0          32.6       32.6
u_slice0  ins_idx         inp  clk       5000.0        248.7       4751.3        30.0         55.2       25.2
u_slice0  ins_key         inp  clk       5000.0        263.9       4736.1        30.0         40.2       10.2
u_slice0  ins_payload     inp  clk       5000.0        260.5       4739.5        30.0         35.3       5.3
u_slice0  ins_row         inp  clk       5000.0        222.3       4777.7        30.0         52.1       22.1
u_slice0  ins_valid       inp  clk       5000.0        223.5       4776.5        30.0         55.5       25.5
u_slice0  match_hit       out  clk       5000.0        232.9       4767.1        0.0          107.5      107.5
u_slice0  match_key       out  clk       5000.0        250.4       4749.6        0.0          64.3       64.3
u_slice0  match_last      out  clk       5000.0        216.3       4783.7        0.0          104.0      104.0
u_slice0  match_offset    out  clk       5000.0        232.0       4768.0        0.0          68.9       68.9
u_slice0  match_payload   out  clk       5000.0        308.0       4692.0        0.0          85.3       85.3
u_slice0  match_ready     inp  clk       5000.0        322.2       4677.8        30.0         124.4      94.4
u_slice0  match_valid     out  clk       5000.0        590.8       4409.2        0.0          126.5      126.5
u_slice0  ring_in_data    inp  ring_clk  5000.0        571.3       4428.7        0.0          209.9      209.9
u_slice0  ring_in_valid   inp  ring_clk  5000.0        320.5       4679.5        0.0          149.6      149.6
u_slice0  ring_out_data   out  ring_clk  5000.0        273.0       4727.0        0.0          89.9       89.9
u_slice0  ring_out_valid  out  ring_clk  5000.0        232.5       4767.5        0.0          100.4      100.4
u_slice0  ring_rst_n      inp  ring_clk  5000.0        512.8       4487.2        0.0          213.7      213.7
u_slice0  rst_n           inp  clk       5000.0        516.8       4483.2        30.0         198.0      168.0
u_slice0  scan_in         inp  clk       6000.0        5367.9      632.1         0.0          63.7       63.7
u_slice0  scan_out        out  clk       6000.0        5154.5      845.5         0.0          101.6      101.6
u_slice0  scan_out        out  ring_clk  6000.0        5090.0      910.0         0.0          89.1       89.1
u_slice1  bcast_count     inp  clk       5000.0        503.5       4496.5        30.0         191.0      161.0
u_slice1  bcast_first     inp  clk       5000.0        452.0       4548.0        30.0         165.7      135.7
u_slice1  bcast_idx       inp  clk       5000.0        522.7       4477.3        30.0         183.8      153.8
u_slice1  bcast_last      inp  clk       5000.0        446.5       4553.5        30.0         161.5      131.5
u_slice1  bcast_live      inp  clk       5000.0        486.6       4513.4        30.0         174.7      144.7
u_slice1  bcast_lower     inp  clk       5000.0        503.2       4496.8        30.0         154.6      124.6
u_slice1  bcast_mode      inp  clk       5000.0        433.6       4566.4        30.0         157.2      127.2
u_slice1  bcast_row       inp  clk       5000.0        467.5       4532.5        30.0         172.9      142.9
u_slice1  bcast_seq       inp  clk       5000.0        501.2       4498.8        30.0         163.0      133.0
u_slice1  bcast_step      inp  clk       5000.0        475.2       4524.8        30.0         153.6      123.6
u_slice1  bcast_upper     inp  clk       5000.0        544.9       4455.1        30.0         155.6      125.6
u_slice1  bcast_valid     inp  clk       5000.0        467.0       4533.0        30.0         186.3      156.3
u_slice1  crd_lane        out  clk       5000.0        529.3       4470.7        0.0          180.7      180.7
u_slice1  crd_pass        out  clk       5000.0        455.5       4544.5        0.0          190.0      190.0
u_slice1  dead_count      out  clk       5000.0        527.4       4472.6        0.0          180.8      180.8
u_slice1  ins_idx         inp  clk       5000.0        507.1       4492.9        30.0         179.2      149.2
u_slice1  ins_key         inp  clk       5000.0        503.3       4496.7        30.0         150.3      120.3
u_slice1  ins_payload     inp  clk       5000.0        503.1       4496.9        30.0         156.8      126.8
u_slice1  ins_row         inp  clk       5000.0        487.7       4512.3        30.0         179.3      149.3
u_slice1  ins_valid       inp  clk       5000.0        457.0       4543.0        30.0         183.9      153.9
u_slice1  match_hit       out  clk       5000.0        113.6       4886.4        0.0          13.0       13.0
u_slice1  match_key       out  clk       5000.0        130.1       4869.9        0.0          4.0        4.0
u_slice1  match_last      out  clk       5000.0        53.3        4946.7        0.0          -8.8       -8.8
u_slice1  match_offset    out  clk       5000.0        131.5       4868.5        0.0          6.0        6.0
u_slice1  match_payload   out  clk       5000.0        141.0       4859.0        0.0          2.7        2.7
u_slice1  match_ready     inp  clk       5000.0        159.5       4840.5        30.0         32.5       2.5
u_slice1  match_valid     out  clk       5000.0        375.4       4624.6        0.0          5.5        5.5
u_slice1  ring_in_data    inp  ring_clk  5000.0        402.1       4597.9        0.0          98.0       98.0
u_slice1  ring_in_valid   inp  ring_clk  5000.0        254.1       4745.9        0.0          92.9       92.9
u_slice1  ring_out_data   out  ring_clk  5000.0        262.8       4737.2        0.0          100.4      100.4
u_slice1  ring_out_valid  out  ring_clk  5000.0        255.0       4745.0        0.0          122.9      122.9
u_slice1  ring_rst_n      inp  ring_clk  5000.0        279.4       4720.6        0.0          94.4       94.4
u_slice1  rst_n           inp  clk       5000.0        358.3       4641.7        30.0         124.5      94.5
u_slice1  scan_in         inp  clk       6000.0        5397.7      602.3         0.0          126.5      126.5
u_slice1  scan_out        out  clk       6000.0        5077.3      922.7         0.0          91.4       91.4
u_slice1  scan_out        out  ring_clk  6000.0        5111.5      888.5         0.0          94.6       94.6
u_slice2  bcast_count     inp  clk       5000.0        250.9       4749.1        30.0         57.6       27.6
u_slice2  bcast_first     inp  clk       5000.0        195.9       4804.1        30.0         30.5       0.5
u_slice2  bcast_idx       inp  clk       5000.0        240.2       4759.8        30.0         53.0       23.0
u_slice2  bcast_last      inp  clk       5000.0        193.9       4806.1        30.0         29.7       -0.3
u_slice2  bcast_live      inp  clk       5000.0        283.4       4716.6        30.0         58.8       28.8
u_slice2  bcast_lower     inp  clk       5000.0        264.7       4735.3        30.0         32.8       2.8
u_slice2  bcast_mode      inp  clk       5000.0        202.0       4798.0        30.0         35.1       5.1
u_slice2  bcast_row       inp  clk       5000.0        266.6       4733.4        30.0         50.1       20.1
u_slice2  bcast_seq       inp  clk       5000.0        287.7       4712.3        30.0         59.9       29.9
u_slice2  bcast_step      inp  clk       5000.0        256.7       4743.3        30.0         31.3       1.3
u_slice2  bcast_upper     inp  clk       5000.0        275.7       4724.3        30.0         34.5       4.5
u_slice2  bcast_valid     inp  clk       5000.0        236.1       4763.9        30.0         52.4       22.4
u_slice2  crd_lane        out  clk       5000.0        205.2       4794.8        0.0          31.1       31.1
u_slice2  crd_pass        out  clk       5000.0        223.2       4776.8        0.0          52.9       52.9
u_slice2  dead_count      out  clk       5000.0        212.3       4787.7        0.0          27.7       27.7
u_slice2  ins_idx         inp  clk       5000.0        250.0       4750.0        30.0         55.7       25.7
u_slice2  ins_key         inp  clk       5000.0        295.1       4704.9        30.0         62.6       32.6
u_slice2  ins_payload     inp  clk       5000.0        292.6       4707.4        30.0         60.7       30.7
u_slice2  ins_row         inp  clk       5000.0        224.3       4775.7        30.0         52.0       22.0
u_slice2  ins_valid       inp  clk       5000.0        224.5       4775.5        30.0         56.5       26.5
u_slice2  match_hit       out  clk       5000.0        380.5       4619.5        0.0          189.9      189.9
u_slice2  match_key       out  clk       5000.0        441.2       4558.8        0.0          115.1      115.1
u_slice2  match_last      out  clk       5000.0        405.4       4594.6        0.0          219.1      219.1
u_slice2  match_offset    out  clk       5000.0        401.1       4598.9        0.0          137.7      137.7
u_slice2  match_payload   out  clk       5000.0        413.2       4586.8        0.0          121.9      121.9
u_slice2  match_ready     inp  clk       5000.0        525.3       4474.7        30.0         209.1      179.1
u_slice2  match_valid     out  clk       5000.0        687.2       4312.8        0.0          167.0      167.0
u_slice2  ring_in_data    inp  ring_clk  5000.0        394.9       4605.1        0.0          113.9      113.9
u_slice2  ring_in_valid   inp  ring_clk  5000.0        276.8       4723.2        0.0          111.4      111.4
u_slice2  ring_out_data   out  ring_clk  5000.0        280.9       4719.1        0.0          97.6       97.6
u_slice2  ring_out_valid  out  ring_clk  5000.0        252.0       4748.0        0.0          114.3      114.3
u_slice2  ring_rst_n      inp  ring_clk  5000.0        512.6       4487.4        0.0          213.5      213.5
u_slice2  rst_n           inp  clk       5000.0        516.6       4483.4        30.0         197.8      167.8
u_slice2  scan_in         inp  clk       6000.0        5348.7      651.3         0.0          118.3      118.3
u_slice2  scan_out        out  clk       6000.0        5146.1      853.9         0.0          114.4      114.4
u_slice2  scan_out        out  ring_clk  6000.0        5151.2      848.8         0.0          109.2      109.2
u_slice3  bcast_count     inp  clk       5000.0        502.3       4497.7        30.0         190.0      160.0
u_slice3  bcast_first     inp  clk       5000.0        450.7       4549.3        30.0         164.5      134.5
u_slice3  bcast_idx       inp  clk       5000.0        521.3       4478.7        30.0         182.9      152.9
u_slice3  bcast_last      inp  clk       5000.0        445.7       4554.3        30.0         160.8      130.8
u_slice3  bcast_live      inp  clk       5000.0        486.0       4514.0        30.0         171.8      141.8
u_slice3  bcast_lower     inp  clk       5000.0        500.2       4499.8        30.0         153.3      123.3
u_slice3  bcast_mode      inp  clk       5000.0        433.1       4566.9        30.0         156.8      126.8
u_slice3  bcast_row       inp  clk       5000.0        465.9       4534.1        30.0         171.5      141.5
u_slice3  bcast_seq       inp  clk       5000.0        498.6       4501.4        30.0         162.0      132.0
u_slice3  bcast_step      inp  clk       5000.0        471.5       4528.5        30.0         150.4      120.4
u_slice3  bcast_upper     inp  clk       5000.0        544.0       4456.0        30.0         152.4      122.4
u_slice3  bcast_valid     inp  clk       5000.0        464.0       4536.0        30.0         183.7      153.7
u_slice3  crd_lane        out  clk       5000.0        524.2       4475.8        0.0          164.0      164.0
u_slice3  crd_pass        out  clk       5000.0        441.7       4558.3        0.0          189.2      189.2
u_slice3  dead_count      out  clk       5000.0        545.6       4454.4        0.0          166.0      166.0
u_slice3  ins_idx         inp  clk       5000.0        506.2       4493.8        30.0         182.7      152.7
u_slice3  ins_key         inp  clk       5000.0        516.8       4483.2        30.0         150.5      120.5
u_slice3  ins_payload     inp  clk       5000.0        546.7       4453.3        30.0         168.9      138.9
u_slice3  ins_row         inp  clk       5000.0        488.8       4511.2        30.0         179.9      149.9
u_slice3  ins_valid       inp  clk       5000.0        458.0       4542.0        30.0         184.7      154.7
u_slice3  match_hit       out  clk       5000.0        58.2        4941.8        0.0          -6.0       -6.0
u_slice3  match_key       out  clk       5000.0        132.0       4868.0        0.0          -5.8       -5.8
u_slice3  match_last      out  clk       5000.0        47.5        4952.5        0.0          -9.2       -9.2
u_slice3  match_offset    out  clk       5000.0        111.1       4888.9        0.0          1.3        1.3
u_slice3  match_payload   out  clk       5000.0        125.4       4874.6        0.0          -4.9       -4.9
u_slice3  match_ready     inp  clk       5000.0        264.0       4736.0        30.0         87.2       57.2
u_slice3  match_valid     out  clk       5000.0        459.1       4540.9        0.0          24.6       24.6
u_slice3  ring_in_data    inp  ring_clk  5000.0        419.9       4580.1        0.0          102.2      102.2
u_slice3  ring_in_valid   inp  ring_clk  5000.0        255.8       4744.2        0.0          100.4      100.4
u_slice3  ring_out_data   out  ring_clk  5000.0        159.6       4840.4        0.0          8.9        8.9
u_slice3  ring_out_valid  out  ring_clk  5000.0        145.2       4854.8        0.0          34.8       34.8
u_slice3  ring_rst_n      inp  ring_clk  5000.0        278.9       4721.1        0.0          94.0       94.0
u_slice3  rst_n           inp  clk       5000.0        357.9       4642.1        30.0         124.1      94.1
u_slice3  scan_in         inp  clk       6000.0        5374.6      625.4         0.0          119.7      119.7
u_slice3  scan_out        out  clk       6000.0        5121.2      878.8         0.0          103.0      103.0
u_slice3  scan_out        out  ring_clk  6000.0        5127.1      872.9         0.0          96.6       96.6
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
