..
   ===========================================================================
   budgets.rst - port budgets against flat timing
   ===========================================================================

.. Written by scripts/flat_timing/budget_doc.py from the budget tables of
   the flat timing sessions (make flat-budget-doc). Do not edit by hand.

#############################################
Port budgets against flat timing
#############################################

Each row is one port group of a partition instance in flat run F8, with
the figures of its worst bit. The budget is the partition's own SDC delay
for the group and the flat figure is the one that the Flegetonte-MJU
Integration Notes define in section 9.2, so a negative margin is a miss.
Setup is judged at SS and hold at FF. All figures are in ps.

1. Func mode
============

The table holds 202 port groups, of which 0 miss a budget.

========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
Instance  Port            Dir  Clock     Setup budget  Setup flat  Setup margin  Hold budget  Hold flat  Hold margin
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
u_ingest  bcast_count     out  clk       664.0         351.4       312.6         0.0          45.0       45.0
u_ingest  bcast_first     out  clk       664.0         363.7       300.3         0.0          33.8       33.8
u_ingest  bcast_idx       out  clk       664.0         537.0       127.0         0.0          123.6      123.6
u_ingest  bcast_last      out  clk       664.0         354.8       309.2         0.0          47.6       47.6
u_ingest  bcast_live      out  clk       664.0         427.4       236.6         0.0          47.1       47.1
u_ingest  bcast_lower     out  clk       664.0         430.9       233.1         0.0          28.7       28.7
u_ingest  bcast_mode      out  clk       664.0         356.4       307.6         0.0          40.0       40.0
u_ingest  bcast_row       out  clk       664.0         488.7       175.3         0.0          47.5       47.5
u_ingest  bcast_seq       out  clk       664.0         449.6       214.4         0.0          48.3       48.3
u_ingest  bcast_step      out  clk       664.0         414.8       249.2         0.0          41.4       41.4
u_ingest  bcast_upper     out  clk       664.0         444.7       219.3         0.0          26.3       26.3
u_ingest  bcast_valid     out  clk       664.0         385.5       278.5         0.0          42.6       42.6
u_ingest  crd0_lane       inp  clk       664.0         162.3       501.7         0.0          64.0       64.0
u_ingest  crd0_pass       inp  clk       664.0         142.8       521.2         0.0          73.9       73.9
u_ingest  crd1_lane       inp  clk       664.0         460.2       203.8         0.0          235.2      235.2
u_ingest  crd1_pass       inp  clk       664.0         458.9       205.1         0.0          268.0      268.0
u_ingest  crd2_lane       inp  clk       664.0         152.5       511.5         0.0          60.7       60.7
u_ingest  crd2_pass       inp  clk       664.0         199.3       464.7         0.0          109.7      109.7
u_ingest  crd3_lane       inp  clk       664.0         483.8       180.2         0.0          211.1      211.1
u_ingest  crd3_pass       inp  clk       664.0         449.8       214.2         0.0          261.5      261.5
u_ingest  dead0_count     inp  clk       664.0         153.5       510.5         0.0          60.7       60.7
u_ingest  dead0_valid     inp  clk       664.0         138.3       525.7         0.0          66.5       66.5
u_ingest  dead1_count     inp  clk       664.0         519.6       144.4         0.0          220.2      220.2
u_ingest  dead2_count     inp  clk       664.0         160.3       503.7         0.0          60.5       60.5
u_ingest  dead3_count     inp  clk       664.0         540.8       123.2         0.0          218.6      218.6
u_ingest  inner_key       inp  clk       400.0         386.2       13.8          0.0          13.2       13.2
u_ingest  inner_last      inp  clk       400.0         383.2       16.8          0.0          14.5       14.5
u_ingest  inner_payload   inp  clk       400.0         382.1       17.9          0.0          11.4       11.4
u_ingest  inner_ready     out  clk       400.0         310.5       89.5          0.0          64.5       64.5
u_ingest  inner_valid     inp  clk       400.0         381.6       18.4          0.0          14.6       14.6
u_ingest  ins_idx         out  clk       664.0         471.6       192.4         0.0          39.3       39.3
u_ingest  ins_key         out  clk       664.0         405.6       258.4         0.0          34.5       34.5
u_ingest  ins_payload     out  clk       664.0         478.5       185.5         0.0          38.9       38.9
u_ingest  ins_row         out  clk       664.0         479.0       185.0         0.0          28.6       28.6
u_ingest  ins_valid       out  clk       664.0         400.4       263.6         0.0          96.5       96.5
u_ingest  orec_key        out  clk       664.0         404.7       259.3         0.0          170.1      170.1
u_ingest  orec_last       out  clk       664.0         402.0       262.0         0.0          214.6      214.6
u_ingest  orec_mode       out  clk       664.0         415.2       248.8         0.0          223.0      223.0
u_ingest  orec_payload    out  clk       664.0         442.5       221.5         0.0          190.4      190.4
u_ingest  orec_present    out  clk       664.0         469.7       194.3         0.0          258.2      258.2
u_ingest  orec_seq        out  clk       664.0         442.6       221.4         0.0          194.0      194.0
u_ingest  orec_valid      out  clk       664.0         532.2       131.8         0.0          216.5      216.5
u_ingest  outer_key       inp  clk       400.0         381.4       18.6          0.0          11.4       11.4
u_ingest  outer_last      inp  clk       400.0         381.4       18.6          0.0          13.7       13.7
u_ingest  outer_payload   inp  clk       400.0         381.6       18.4          0.0          12.3       12.3
u_ingest  outer_ready     out  clk       400.0         307.8       92.2          0.0          62.9       62.9
u_ingest  outer_valid     inp  clk       400.0         377.7       22.3          0.0          11.7       11.7
u_ingest  ret_valid       inp  clk       664.0         467.6       196.4         0.0          285.1      285.1
u_ingest  ring_in_data    inp  ring_clk  2000.0        556.3       1443.7        0.0          204.4      204.4
u_ingest  ring_in_valid   inp  ring_clk  2000.0        471.1       1528.9        0.0          256.7      256.7
u_ingest  ring_out_data   out  ring_clk  2000.0        292.2       1707.8        0.0          112.0      112.0
u_ingest  ring_out_valid  out  ring_clk  2000.0        288.0       1712.0        0.0          125.0      125.0
u_ingest  ring_rst_n      inp  ring_clk  2000.0        712.5       1287.5        0.0          344.0      344.0
u_ingest  rst_n           inp  clk       664.0         583.9       80.1          0.0          344.7      344.7
u_ingest  scan_in         inp  clk                                               0.0          126.3      126.3
u_ingest  scan_out        out  clk                                               0.0          157.8      157.8
u_ingest  scan_out        out  ring_clk                                          0.0          168.9      168.9
u_slice0  bcast_count     inp  clk       664.0         212.8       451.2         30.0         95.5       65.5
u_slice0  bcast_first     inp  clk       664.0         192.4       471.6         30.0         80.2       50.2
u_slice0  bcast_idx       inp  clk       664.0         251.2       412.8         30.0         138.4      108.4
u_slice0  bcast_last      inp  clk       664.0         191.5       472.5         30.0         82.4       52.4
u_slice0  bcast_live      inp  clk       664.0         250.8       413.2         30.0         87.4       57.4
u_slice0  bcast_lower     inp  clk       664.0         259.9       404.1         30.0         70.7       40.7
u_slice0  bcast_mode      inp  clk       664.0         183.3       480.7         30.0         75.7       45.7
u_slice0  bcast_row       inp  clk       664.0         236.9       427.1         30.0         111.8      81.8
u_slice0  bcast_seq       inp  clk       664.0         260.1       403.9         30.0         84.2       54.2
u_slice0  bcast_step      inp  clk       664.0         221.0       443.0         30.0         74.0       44.0
u_slice0  bcast_upper     inp  clk       664.0         259.4       404.6         30.0         70.2       40.2
u_slice0  bcast_valid     inp  clk       664.0         221.7       442.3         30.0         104.4      74.4
u_slice0  crd_lane        out  clk       664.0         150.8       513.2         0.0          54.8       54.8
u_slice0  crd_pass        out  clk       664.0         147.0       517.0         0.0          58.9       58.9
u_slice0  dead_count      out  clk       664.0         148.6       515.4         0.0          41.6       41.6
u_slice0  dead_valid      out  clk       664.0         143.8       520.2         0.0          53.2       53.2
u_slice0  ins_idx         inp  clk       664.0         243.8       420.2         30.0         103.1      73.1
u_slice0  ins_key         inp  clk       664.0         250.4       413.6         30.0         70.5       40.5
u_slice0  ins_payload     inp  clk       664.0         275.3       388.7         30.0         69.5       39.5
u_slice0  ins_row         inp  clk       664.0         234.0       430.0         30.0         102.4      72.4
u_slice0  ins_valid       inp  clk       664.0         186.6       477.4         30.0         109.7      79.7
u_slice0  match_hit       out  clk       664.0         201.1       462.9         0.0          128.1      128.1
u_slice0  match_key       out  clk       664.0         303.5       360.5         0.0          90.6       90.6
u_slice0  match_last      out  clk       664.0         138.1       525.9         0.0          95.6       95.6
u_slice0  match_offset    out  clk       664.0         183.4       480.6         0.0          91.9       91.9
u_slice0  match_payload   out  clk       664.0         257.4       406.6         0.0          80.4       80.4
u_slice0  match_ready     inp  clk       664.0         399.3       264.7         30.0         198.0      168.0
u_slice0  match_valid     out  clk       664.0         567.4       96.6          0.0          133.0      133.0
u_slice0  ring_in_data    inp  ring_clk  2000.0        543.3       1456.7        0.0          180.2      180.2
u_slice0  ring_in_valid   inp  ring_clk  2000.0        331.7       1668.3        0.0          169.1      169.1
u_slice0  ring_out_data   out  ring_clk  2000.0        233.3       1766.7        0.0          122.9      122.9
u_slice0  ring_out_valid  out  ring_clk  2000.0        212.2       1787.8        0.0          107.8      107.8
u_slice0  ring_rst_n      inp  ring_clk  2000.0        530.0       1470.0        0.0          251.4      251.4
u_slice0  rst_n           inp  clk       664.0         517.3       146.7         30.0         264.4      234.4
u_slice0  scan_in         inp  clk                                               0.0          99.1       99.1
u_slice0  scan_out        out  clk                                               0.0          117.1      117.1
u_slice0  scan_out        out  ring_clk                                          0.0          114.3      114.3
u_slice1  bcast_count     inp  clk       664.0         407.5       256.5         30.0         190.9      160.9
u_slice1  bcast_first     inp  clk       664.0         440.4       223.6         30.0         202.4      172.4
u_slice1  bcast_idx       inp  clk       664.0         512.4       151.6         30.0         248.7      218.7
u_slice1  bcast_last      inp  clk       664.0         418.3       245.7         30.0         199.1      169.1
u_slice1  bcast_live      inp  clk       664.0         456.7       207.3         30.0         191.8      161.8
u_slice1  bcast_lower     inp  clk       664.0         474.5       189.5         30.0         177.5      147.5
u_slice1  bcast_mode      inp  clk       664.0         416.4       247.6         30.0         193.2      163.2
u_slice1  bcast_row       inp  clk       664.0         477.4       186.6         30.0         215.9      185.9
u_slice1  bcast_seq       inp  clk       664.0         469.9       194.1         30.0         198.4      168.4
u_slice1  bcast_step      inp  clk       664.0         423.5       240.5         30.0         186.9      156.9
u_slice1  bcast_upper     inp  clk       664.0         498.7       165.3         30.0         185.0      155.0
u_slice1  bcast_valid     inp  clk       664.0         496.0       168.0         30.0         265.1      235.1
u_slice1  crd_lane        out  clk       664.0         473.4       190.6         0.0          223.7      223.7
u_slice1  crd_pass        out  clk       664.0         446.2       217.8         0.0          249.1      249.1
u_slice1  dead_count      out  clk       664.0         497.9       166.1         0.0          202.7      202.7
u_slice1  ins_idx         inp  clk       664.0         474.8       189.2         30.0         208.9      178.9
u_slice1  ins_key         inp  clk       664.0         442.2       221.8         30.0         168.5      138.5
u_slice1  ins_payload     inp  clk       664.0         502.5       161.5         30.0         170.5      140.5
u_slice1  ins_row         inp  clk       664.0         486.8       177.2         30.0         200.7      170.7
u_slice1  ins_valid       inp  clk       664.0         419.0       245.0         30.0         243.8      213.8
u_slice1  match_hit       out  clk       664.0         82.8        581.2         0.0          40.8       40.8
u_slice1  match_key       out  clk       664.0         131.3       532.7         0.0          26.9       26.9
u_slice1  match_last      out  clk       664.0         3.2         660.8         0.0          11.2       11.2
u_slice1  match_offset    out  clk       664.0         107.8       556.2         0.0          29.7       29.7
u_slice1  match_payload   out  clk       664.0         122.8       541.2         0.0          22.1       22.1
u_slice1  match_ready     inp  clk       664.0         173.3       490.7         30.0         77.3       47.3
u_slice1  match_valid     out  clk       664.0         350.5       313.5         0.0          50.0       50.0
u_slice1  ring_in_data    inp  ring_clk  2000.0        322.6       1677.4        0.0          135.5      135.5
u_slice1  ring_in_valid   inp  ring_clk  2000.0        224.5       1775.5        0.0          108.0      108.0
u_slice1  ring_out_data   out  ring_clk  2000.0        211.7       1788.3        0.0          122.2      122.2
u_slice1  ring_out_valid  out  ring_clk  2000.0        269.2       1730.8        0.0          149.1      149.1
u_slice1  ring_rst_n      inp  ring_clk  2000.0        352.4       1647.6        0.0          161.4      161.4
u_slice1  rst_n           inp  clk       664.0         335.9       328.1         30.0         174.3      144.3
u_slice1  scan_in         inp  clk                                               0.0          161.2      161.2
u_slice1  scan_out        out  clk                                               0.0          116.3      116.3
u_slice1  scan_out        out  ring_clk                                          0.0          140.1      140.1
u_slice2  bcast_count     inp  clk       664.0         209.1       454.9         30.0         91.5       61.5
u_slice2  bcast_first     inp  clk       664.0         188.5       475.5         30.0         76.8       46.8
u_slice2  bcast_idx       inp  clk       664.0         243.7       420.3         30.0         133.7      103.7
u_slice2  bcast_last      inp  clk       664.0         187.3       476.7         30.0         78.5       48.5
u_slice2  bcast_live      inp  clk       664.0         254.6       409.4         30.0         80.3       50.3
u_slice2  bcast_lower     inp  clk       664.0         250.2       413.8         30.0         64.7       34.7
u_slice2  bcast_mode      inp  clk       664.0         178.0       486.0         30.0         70.9       40.9
u_slice2  bcast_row       inp  clk       664.0         230.1       433.9         30.0         92.6       62.6
u_slice2  bcast_seq       inp  clk       664.0         239.2       424.8         30.0         81.6       51.6
u_slice2  bcast_step      inp  clk       664.0         246.6       417.4         30.0         84.6       54.6
u_slice2  bcast_upper     inp  clk       664.0         259.2       404.8         30.0         67.5       37.5
u_slice2  bcast_valid     inp  clk       664.0         217.8       446.2         30.0         100.7      70.7
u_slice2  crd_lane        out  clk       664.0         154.7       509.3         0.0          51.5       51.5
u_slice2  crd_pass        out  clk       664.0         158.4       505.6         0.0          79.2       79.2
u_slice2  dead_count      out  clk       664.0         150.9       513.1         0.0          44.2       44.2
u_slice2  ins_idx         inp  clk       664.0         245.4       418.6         30.0         104.2      74.2
u_slice2  ins_key         inp  clk       664.0         261.0       403.0         30.0         91.5       61.5
u_slice2  ins_payload     inp  clk       664.0         252.0       412.0         30.0         91.6       61.6
u_slice2  ins_row         inp  clk       664.0         234.2       429.8         30.0         104.0      74.0
u_slice2  ins_valid       inp  clk       664.0         187.3       476.7         30.0         110.3      80.3
u_slice2  match_hit       out  clk       664.0         267.6       396.4         0.0          157.5      157.5
u_slice2  match_key       out  clk       664.0         347.1       316.9         0.0          136.8      136.8
u_slice2  match_last      out  clk       664.0         318.0       346.0         0.0          206.6      206.6
u_slice2  match_offset    out  clk       664.0         344.0       320.0         0.0          129.7      129.7
u_slice2  match_payload   out  clk       664.0         342.5       321.5         0.0          116.9      116.9
u_slice2  match_ready     inp  clk       664.0         379.9       284.1         30.0         182.7      152.7
u_slice2  match_valid     out  clk       664.0         585.2       78.8          0.0          218.2      218.2
u_slice2  ring_in_data    inp  ring_clk  2000.0        323.8       1676.2        0.0          130.7      130.7
u_slice2  ring_in_valid   inp  ring_clk  2000.0        277.2       1722.8        0.0          144.7      144.7
u_slice2  ring_out_data   out  ring_clk  2000.0        231.7       1768.3        0.0          137.8      137.8
u_slice2  ring_out_valid  out  ring_clk  2000.0        244.9       1755.1        0.0          131.5      131.5
u_slice2  ring_rst_n      inp  ring_clk  2000.0        529.7       1470.3        0.0          251.2      251.2
u_slice2  rst_n           inp  clk       664.0         517.4       146.6         30.0         264.5      234.5
u_slice2  scan_in         inp  clk                                               0.0          147.2      147.2
u_slice2  scan_out        out  clk                                               0.0          147.4      147.4
u_slice2  scan_out        out  ring_clk                                          0.0          142.1      142.1
u_slice3  bcast_count     inp  clk       664.0         407.7       256.3         30.0         191.1      161.1
u_slice3  bcast_first     inp  clk       664.0         439.9       224.1         30.0         202.0      172.0
u_slice3  bcast_idx       inp  clk       664.0         511.5       152.5         30.0         248.1      218.1
u_slice3  bcast_last      inp  clk       664.0         418.1       245.9         30.0         198.9      168.9
u_slice3  bcast_live      inp  clk       664.0         457.8       206.2         30.0         191.8      161.8
u_slice3  bcast_lower     inp  clk       664.0         469.1       194.9         30.0         175.9      145.9
u_slice3  bcast_mode      inp  clk       664.0         415.9       248.1         30.0         192.9      162.9
u_slice3  bcast_row       inp  clk       664.0         476.0       188.0         30.0         215.1      185.1
u_slice3  bcast_seq       inp  clk       664.0         469.4       194.6         30.0         198.3      168.3
u_slice3  bcast_step      inp  clk       664.0         422.8       241.2         30.0         186.4      156.4
u_slice3  bcast_upper     inp  clk       664.0         523.4       140.6         30.0         184.6      154.6
u_slice3  bcast_valid     inp  clk       664.0         494.4       169.6         30.0         263.7      233.7
u_slice3  crd_lane        out  clk       664.0         478.8       185.2         0.0          199.1      199.1
u_slice3  crd_pass        out  clk       664.0         414.3       249.7         0.0          234.2      234.2
u_slice3  dead_count      out  clk       664.0         520.1       143.9         0.0          211.4      211.4
u_slice3  ins_idx         inp  clk       664.0         479.8       184.2         30.0         210.8      180.8
u_slice3  ins_key         inp  clk       664.0         441.7       222.3         30.0         169.2      139.2
u_slice3  ins_payload     inp  clk       664.0         553.8       110.2         30.0         181.0      151.0
u_slice3  ins_row         inp  clk       664.0         490.0       174.0         30.0         203.4      173.4
u_slice3  ins_valid       inp  clk       664.0         419.8       244.2         30.0         244.5      214.5
u_slice3  match_hit       out  clk       664.0         43.5        620.5         0.0          26.9       26.9
u_slice3  match_key       out  clk       664.0         93.7        570.3         0.0          24.0       24.0
u_slice3  match_last      out  clk       664.0         -10.1       674.1         0.0          11.4       11.4
u_slice3  match_offset    out  clk       664.0         65.3        598.7         0.0          32.4       32.4
u_slice3  match_payload   out  clk       664.0         90.4        573.6         0.0          23.8       23.8
u_slice3  match_ready     inp  clk       664.0         230.7       433.3         30.0         101.7      71.7
u_slice3  match_valid     out  clk       664.0         254.2       409.8         0.0          61.6       61.6
u_slice3  ring_in_data    inp  ring_clk  2000.0        351.8       1648.2        0.0          139.7      139.7
u_slice3  ring_in_valid   inp  ring_clk  2000.0        245.8       1754.2        0.0          126.9      126.9
u_slice3  ring_out_data   out  ring_clk  2000.0        126.8       1873.2        0.0          21.4       21.4
u_slice3  ring_out_valid  out  ring_clk  2000.0        137.3       1862.7        0.0          65.3       65.3
u_slice3  ring_rst_n      inp  ring_clk  2000.0        325.7       1674.3        0.0          148.3      148.3
u_slice3  rst_n           inp  clk       664.0         305.3       358.7         30.0         158.6      128.6
u_slice3  scan_in         inp  clk                                               0.0          153.3      153.3
u_slice3  scan_out        out  clk                                               0.0          129.2      129.2
u_slice3  scan_out        out  ring_clk                                          0.0          123.7      123.7
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========

2. Shift mode
=============

The table holds 202 port groups, of which 0 miss a budget.

========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
Instance  Port            Dir  Clock     Setup budget  Setup flat  Setup margin  Hold budget  Hold flat  Hold margin
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
u_ingest  bcast_count     out  clk       5000.0        351.4       4648.6        0.0          45.0       45.0
u_ingest  bcast_first     out  clk       5000.0        363.7       4636.3        0.0          33.8       33.8
u_ingest  bcast_idx       out  clk       5000.0        537.0       4463.0        0.0          123.6      123.6
u_ingest  bcast_last      out  clk       5000.0        354.8       4645.2        0.0          47.6       47.6
u_ingest  bcast_live      out  clk       5000.0        427.4       4572.6        0.0          47.1       47.1
u_ingest  bcast_lower     out  clk       5000.0        430.9       4569.1        0.0          28.7       28.7
u_ingest  bcast_mode      out  clk       5000.0        356.4       4643.6        0.0          40.0       40.0
u_ingest  bcast_row       out  clk       5000.0        488.7       4511.3        0.0          47.5       47.5
u_ingest  bcast_seq       out  clk       5000.0        449.6       4550.4        0.0          48.3       48.3
u_ingest  bcast_step      out  clk       5000.0        414.8       4585.2        0.0          41.4       41.4
u_ingest  bcast_upper     out  clk       5000.0        444.7       4555.3        0.0          26.3       26.3
u_ingest  bcast_valid     out  clk       5000.0        385.5       4614.5        0.0          42.6       42.6
u_ingest  crd0_lane       inp  clk       5000.0        162.3       4837.7        0.0          64.0       64.0
u_ingest  crd0_pass       inp  clk       5000.0        142.8       4857.2        0.0          73.9       73.9
u_ingest  crd1_lane       inp  clk       5000.0        460.2       4539.8        0.0          235.2      235.2
u_ingest  crd1_pass       inp  clk       5000.0        458.9       4541.1        0.0          268.0      268.0
u_ingest  crd2_lane       inp  clk       5000.0        152.5       4847.5        0.0          60.7       60.7
u_ingest  crd2_pass       inp  clk       5000.0        199.3       4800.7        0.0          109.7      109.7
u_ingest  crd3_lane       inp  clk       5000.0        483.8       4516.2        0.0          211.1      211.1
u_ingest  crd3_pass       inp  clk       5000.0        449.8       4550.2        0.0          261.5      261.5
u_ingest  dead0_count     inp  clk       5000.0        153.5       4846.5        0.0          60.7       60.7
u_ingest  dead0_valid     inp  clk       5000.0        138.3       4861.7        0.0          66.5       66.5
u_ingest  dead1_count     inp  clk       5000.0        519.6       4480.4        0.0          220.2      220.2
u_ingest  dead2_count     inp  clk       5000.0        160.3       4839.7        0.0          60.5       60.5
u_ingest  dead3_count     inp  clk       5000.0        540.8       4459.2        0.0          218.6      218.6
u_ingest  inner_key       inp  clk       5000.0        386.2       4613.8        0.0          13.2       13.2
u_ingest  inner_last      inp  clk       5000.0        383.2       4616.8        0.0          14.5       14.5
u_ingest  inner_payload   inp  clk       5000.0        382.1       4617.9        0.0          11.4       11.4
u_ingest  inner_ready     out  clk       5000.0        310.5       4689.5        0.0          64.5       64.5
u_ingest  inner_valid     inp  clk       5000.0        381.6       4618.4        0.0          14.6       14.6
u_ingest  ins_idx         out  clk       5000.0        471.6       4528.4        0.0          39.3       39.3
u_ingest  ins_key         out  clk       5000.0        405.6       4594.4        0.0          34.5       34.5
u_ingest  ins_payload     out  clk       5000.0        478.5       4521.5        0.0          38.9       38.9
u_ingest  ins_row         out  clk       5000.0        479.0       4521.0        0.0          28.6       28.6
u_ingest  ins_valid       out  clk       5000.0        400.4       4599.6        0.0          96.5       96.5
u_ingest  orec_key        out  clk       5000.0        404.7       4595.3        0.0          170.1      170.1
u_ingest  orec_last       out  clk       5000.0        402.0       4598.0        0.0          214.6      214.6
u_ingest  orec_mode       out  clk       5000.0        415.2       4584.8        0.0          223.0      223.0
u_ingest  orec_payload    out  clk       5000.0        442.5       4557.5        0.0          190.4      190.4
u_ingest  orec_present    out  clk       5000.0        469.7       4530.3        0.0          258.2      258.2
u_ingest  orec_seq        out  clk       5000.0        442.6       4557.4        0.0          194.0      194.0
u_ingest  orec_valid      out  clk       5000.0        532.2       4467.8        0.0          216.5      216.5
u_ingest  outer_key       inp  clk       5000.0        381.4       4618.6        0.0          11.4       11.4
u_ingest  outer_last      inp  clk       5000.0        381.4       4618.6        0.0          13.7       13.7
u_ingest  outer_payload   inp  clk       5000.0        381.6       4618.4        0.0          12.3       12.3
u_ingest  outer_ready     out  clk       5000.0        307.8       4692.2        0.0          62.9       62.9
u_ingest  outer_valid     inp  clk       5000.0        377.7       4622.3        0.0          11.7       11.7
u_ingest  ret_valid       inp  clk       5000.0        467.6       4532.4        0.0          285.1      285.1
u_ingest  ring_in_data    inp  ring_clk  5000.0        556.3       4443.7        0.0          204.4      204.4
u_ingest  ring_in_valid   inp  ring_clk  5000.0        471.1       4528.9        0.0          256.7      256.7
u_ingest  ring_out_data   out  ring_clk  5000.0        292.2       4707.8        0.0          112.0      112.0
u_ingest  ring_out_valid  out  ring_clk  5000.0        288.0       4712.0        0.0          125.0      125.0
u_ingest  ring_rst_n      inp  ring_clk  5000.0        712.5       4287.5        0.0          344.0      344.0
u_ingest  rst_n           inp  clk       5000.0        583.9       4416.1        0.0          344.7      344.7
u_ingest  scan_in         inp  clk       6000.0        5254.3      745.7         0.0          126.3      126.3
u_ingest  scan_out        out  clk       6000.0        5204.0      796.0         0.0          157.8      157.8
u_ingest  scan_out        out  ring_clk  6000.0        5163.8      836.2         0.0          168.9      168.9
u_slice0  bcast_count     inp  clk       5000.0        212.8       4787.2        30.0         95.5       65.5
u_slice0  bcast_first     inp  clk       5000.0        192.4       4807.6        30.0         80.2       50.2
u_slice0  bcast_idx       inp  clk       5000.0        251.2       4748.8        30.0         138.4      108.4
u_slice0  bcast_last      inp  clk       5000.0        191.5       4808.5        30.0         82.4       52.4
u_slice0  bcast_live      inp  clk       5000.0        250.8       4749.2        30.0         87.4       57.4
u_slice0  bcast_lower     inp  clk       5000.0        259.9       4740.1        30.0         70.7       40.7
u_slice0  bcast_mode      inp  clk       5000.0        183.3       4816.7        30.0         75.7       45.7
u_slice0  bcast_row       inp  clk       5000.0        236.9       4763.1        30.0         111.8      81.8
u_slice0  bcast_seq       inp  clk       5000.0        260.1       4739.9        30.0         84.2       54.2
u_slice0  bcast_step      inp  clk       5000.0        221.0       4779.0        30.0         74.0       44.0
u_slice0  bcast_upper     inp  clk       5000.0        259.4       4740.6        30.0         70.2       40.2
u_slice0  bcast_valid     inp  clk       5000.0        221.7       4778.3        30.0         104.4      74.4
u_slice0  crd_lane        out  clk       5000.0        150.8       4849.2        0.0          54.8       54.8
u_slice0  crd_pass        out  clk       5000.0        147.0       4853.0        0.0          58.9       58.9
u_slice0  dead_count      out  clk       5000.0        148.6       4851.4        0.0          41.6       41.6
u_slice0  dead_valid      out  clk       5000.0        143.8       4856.2        0.0          53.2       53.2
u_slice0  ins_idx         inp  clk       5000.0        243.8       4756.2        30.0         103.1      73.1
u_slice0  ins_key         inp  clk       5000.0        250.4       4749.6        30.0         70.5       40.5
u_slice0  ins_payload     inp  clk       5000.0        275.3       4724.7        30.0         69.5       39.5
u_slice0  ins_row         inp  clk       5000.0        234.0       4766.0        30.0         102.4      72.4
u_slice0  ins_valid       inp  clk       5000.0        186.6       4813.4        30.0         109.7      79.7
u_slice0  match_hit       out  clk       5000.0        201.1       4798.9        0.0          128.1      128.1
u_slice0  match_key       out  clk       5000.0        303.5       4696.5        0.0          90.6       90.6
u_slice0  match_last      out  clk       5000.0        138.1       4861.9        0.0          95.6       95.6
u_slice0  match_offset    out  clk       5000.0        183.4       4816.6        0.0          91.9       91.9
u_slice0  match_payload   out  clk       5000.0        257.4       4742.6        0.0          80.4       80.4
u_slice0  match_ready     inp  clk       5000.0        399.3       4600.7        30.0         198.0      168.0
u_slice0  match_valid     out  clk       5000.0        567.4       4432.6        0.0          133.0      133.0
u_slice0  ring_in_data    inp  ring_clk  5000.0        543.3       4456.7        0.0          180.2      180.2
u_slice0  ring_in_valid   inp  ring_clk  5000.0        331.7       4668.3        0.0          169.1      169.1
u_slice0  ring_out_data   out  ring_clk  5000.0        233.3       4766.7        0.0          122.9      122.9
u_slice0  ring_out_valid  out  ring_clk  5000.0        212.2       4787.8        0.0          107.8      107.8
u_slice0  ring_rst_n      inp  ring_clk  5000.0        530.0       4470.0        0.0          251.4      251.4
u_slice0  rst_n           inp  clk       5000.0        517.3       4482.7        30.0         264.4      234.4
u_slice0  scan_in         inp  clk       6000.0        5197.8      802.2         0.0          99.1       99.1
u_slice0  scan_out        out  clk       6000.0        5041.2      958.8         0.0          117.1      117.1
u_slice0  scan_out        out  ring_clk  6000.0        5067.8      932.2         0.0          114.3      114.3
u_slice1  bcast_count     inp  clk       5000.0        407.5       4592.5        30.0         190.9      160.9
u_slice1  bcast_first     inp  clk       5000.0        440.4       4559.6        30.0         202.4      172.4
u_slice1  bcast_idx       inp  clk       5000.0        512.4       4487.6        30.0         248.7      218.7
u_slice1  bcast_last      inp  clk       5000.0        418.3       4581.7        30.0         199.1      169.1
u_slice1  bcast_live      inp  clk       5000.0        456.7       4543.3        30.0         191.8      161.8
u_slice1  bcast_lower     inp  clk       5000.0        474.5       4525.5        30.0         177.5      147.5
u_slice1  bcast_mode      inp  clk       5000.0        416.4       4583.6        30.0         193.2      163.2
u_slice1  bcast_row       inp  clk       5000.0        477.4       4522.6        30.0         215.9      185.9
u_slice1  bcast_seq       inp  clk       5000.0        469.9       4530.1        30.0         198.4      168.4
u_slice1  bcast_step      inp  clk       5000.0        423.5       4576.5        30.0         186.9      156.9
u_slice1  bcast_upper     inp  clk       5000.0        498.7       4501.3        30.0         185.0      155.0
u_slice1  bcast_valid     inp  clk       5000.0        496.0       4504.0        30.0         265.1      235.1
u_slice1  crd_lane        out  clk       5000.0        473.4       4526.6        0.0          223.7      223.7
u_slice1  crd_pass        out  clk       5000.0        446.2       4553.8        0.0          249.1      249.1
u_slice1  dead_count      out  clk       5000.0        497.9       4502.1        0.0          202.7      202.7
u_slice1  ins_idx         inp  clk       5000.0        474.8       4525.2        30.0         208.9      178.9
u_slice1  ins_key         inp  clk       5000.0        442.2       4557.8        30.0         168.5      138.5
u_slice1  ins_payload     inp  clk       5000.0        502.5       4497.5        30.0         170.5      140.5
u_slice1  ins_row         inp  clk       5000.0        486.8       4513.2        30.0         200.7      170.7
u_slice1  ins_valid       inp  clk       5000.0        419.0       4581.0        30.0         243.8      213.8
u_slice1  match_hit       out  clk       5000.0        82.8        4917.2        0.0          40.8       40.8
u_slice1  match_key       out  clk       5000.0        131.3       4868.7        0.0          26.9       26.9
u_slice1  match_last      out  clk       5000.0        3.2         4996.8        0.0          11.2       11.2
u_slice1  match_offset    out  clk       5000.0        107.8       4892.2        0.0          29.7       29.7
u_slice1  match_payload   out  clk       5000.0        122.8       4877.2        0.0          22.1       22.1
u_slice1  match_ready     inp  clk       5000.0        173.3       4826.7        30.0         77.3       47.3
u_slice1  match_valid     out  clk       5000.0        350.5       4649.5        0.0          50.0       50.0
u_slice1  ring_in_data    inp  ring_clk  5000.0        322.6       4677.4        0.0          135.5      135.5
u_slice1  ring_in_valid   inp  ring_clk  5000.0        224.5       4775.5        0.0          108.0      108.0
u_slice1  ring_out_data   out  ring_clk  5000.0        211.7       4788.3        0.0          122.2      122.2
u_slice1  ring_out_valid  out  ring_clk  5000.0        269.2       4730.8        0.0          149.1      149.1
u_slice1  ring_rst_n      inp  ring_clk  5000.0        352.4       4647.6        0.0          161.4      161.4
u_slice1  rst_n           inp  clk       5000.0        335.9       4664.1        30.0         174.3      144.3
u_slice1  scan_in         inp  clk       6000.0        5311.4      688.6         0.0          161.2      161.2
u_slice1  scan_out        out  clk       6000.0        5059.4      940.6         0.0          116.3      116.3
u_slice1  scan_out        out  ring_clk  6000.0        5105.0      895.0         0.0          140.1      140.1
u_slice2  bcast_count     inp  clk       5000.0        209.1       4790.9        30.0         91.5       61.5
u_slice2  bcast_first     inp  clk       5000.0        188.5       4811.5        30.0         76.8       46.8
u_slice2  bcast_idx       inp  clk       5000.0        243.7       4756.3        30.0         133.7      103.7
u_slice2  bcast_last      inp  clk       5000.0        187.3       4812.7        30.0         78.5       48.5
u_slice2  bcast_live      inp  clk       5000.0        254.6       4745.4        30.0         80.3       50.3
u_slice2  bcast_lower     inp  clk       5000.0        250.2       4749.8        30.0         64.7       34.7
u_slice2  bcast_mode      inp  clk       5000.0        178.0       4822.0        30.0         70.9       40.9
u_slice2  bcast_row       inp  clk       5000.0        230.1       4769.9        30.0         92.6       62.6
u_slice2  bcast_seq       inp  clk       5000.0        239.2       4760.8        30.0         81.6       51.6
u_slice2  bcast_step      inp  clk       5000.0        246.6       4753.4        30.0         84.6       54.6
u_slice2  bcast_upper     inp  clk       5000.0        259.2       4740.8        30.0         67.5       37.5
u_slice2  bcast_valid     inp  clk       5000.0        217.8       4782.2        30.0         100.7      70.7
u_slice2  crd_lane        out  clk       5000.0        154.7       4845.3        0.0          51.5       51.5
u_slice2  crd_pass        out  clk       5000.0        158.4       4841.6        0.0          79.2       79.2
u_slice2  dead_count      out  clk       5000.0        150.9       4849.1        0.0          44.2       44.2
u_slice2  ins_idx         inp  clk       5000.0        245.4       4754.6        30.0         104.2      74.2
u_slice2  ins_key         inp  clk       5000.0        261.0       4739.0        30.0         91.5       61.5
u_slice2  ins_payload     inp  clk       5000.0        252.0       4748.0        30.0         91.6       61.6
u_slice2  ins_row         inp  clk       5000.0        234.2       4765.8        30.0         104.0      74.0
u_slice2  ins_valid       inp  clk       5000.0        187.3       4812.7        30.0         110.3      80.3
u_slice2  match_hit       out  clk       5000.0        267.6       4732.4        0.0          157.5      157.5
u_slice2  match_key       out  clk       5000.0        347.1       4652.9        0.0          136.8      136.8
u_slice2  match_last      out  clk       5000.0        318.0       4682.0        0.0          206.6      206.6
u_slice2  match_offset    out  clk       5000.0        344.0       4656.0        0.0          129.7      129.7
u_slice2  match_payload   out  clk       5000.0        342.5       4657.5        0.0          116.9      116.9
u_slice2  match_ready     inp  clk       5000.0        379.9       4620.1        30.0         182.7      152.7
u_slice2  match_valid     out  clk       5000.0        585.2       4414.8        0.0          218.2      218.2
u_slice2  ring_in_data    inp  ring_clk  5000.0        323.8       4676.2        0.0          130.7      130.7
u_slice2  ring_in_valid   inp  ring_clk  5000.0        277.2       4722.8        0.0          144.7      144.7
u_slice2  ring_out_data   out  ring_clk  5000.0        231.7       4768.3        0.0          137.8      137.8
u_slice2  ring_out_valid  out  ring_clk  5000.0        244.9       4755.1        0.0          131.5      131.5
u_slice2  ring_rst_n      inp  ring_clk  5000.0        529.7       4470.3        0.0          251.2      251.2
u_slice2  rst_n           inp  clk       5000.0        517.4       4482.6        30.0         264.5      234.5
u_slice2  scan_in         inp  clk       6000.0        5343.5      656.5         0.0          147.2      147.2
u_slice2  scan_out        out  clk       6000.0        5101.2      898.8         0.0          147.4      147.4
u_slice2  scan_out        out  ring_clk  6000.0        5136.6      863.4         0.0          142.1      142.1
u_slice3  bcast_count     inp  clk       5000.0        407.7       4592.3        30.0         191.1      161.1
u_slice3  bcast_first     inp  clk       5000.0        439.9       4560.1        30.0         202.0      172.0
u_slice3  bcast_idx       inp  clk       5000.0        511.5       4488.5        30.0         248.1      218.1
u_slice3  bcast_last      inp  clk       5000.0        418.1       4581.9        30.0         198.9      168.9
u_slice3  bcast_live      inp  clk       5000.0        457.8       4542.2        30.0         191.8      161.8
u_slice3  bcast_lower     inp  clk       5000.0        469.1       4530.9        30.0         175.9      145.9
u_slice3  bcast_mode      inp  clk       5000.0        415.9       4584.1        30.0         192.9      162.9
u_slice3  bcast_row       inp  clk       5000.0        476.0       4524.0        30.0         215.1      185.1
u_slice3  bcast_seq       inp  clk       5000.0        469.4       4530.6        30.0         198.3      168.3
u_slice3  bcast_step      inp  clk       5000.0        422.8       4577.2        30.0         186.4      156.4
u_slice3  bcast_upper     inp  clk       5000.0        523.4       4476.6        30.0         184.6      154.6
u_slice3  bcast_valid     inp  clk       5000.0        494.4       4505.6        30.0         263.7      233.7
u_slice3  crd_lane        out  clk       5000.0        478.8       4521.2        0.0          199.1      199.1
u_slice3  crd_pass        out  clk       5000.0        414.3       4585.7        0.0          234.2      234.2
u_slice3  dead_count      out  clk       5000.0        520.1       4479.9        0.0          211.4      211.4
u_slice3  ins_idx         inp  clk       5000.0        479.8       4520.2        30.0         210.8      180.8
u_slice3  ins_key         inp  clk       5000.0        441.7       4558.3        30.0         169.2      139.2
u_slice3  ins_payload     inp  clk       5000.0        553.8       4446.2        30.0         181.0      151.0
u_slice3  ins_row         inp  clk       5000.0        490.0       4510.0        30.0         203.4      173.4
u_slice3  ins_valid       inp  clk       5000.0        419.8       4580.2        30.0         244.5      214.5
u_slice3  match_hit       out  clk       5000.0        43.5        4956.5        0.0          26.9       26.9
u_slice3  match_key       out  clk       5000.0        93.7        4906.3        0.0          24.0       24.0
u_slice3  match_last      out  clk       5000.0        -10.1       5010.1        0.0          11.4       11.4
u_slice3  match_offset    out  clk       5000.0        65.3        4934.7        0.0          32.4       32.4
u_slice3  match_payload   out  clk       5000.0        90.4        4909.6        0.0          23.8       23.8
u_slice3  match_ready     inp  clk       5000.0        230.7       4769.3        30.0         101.7      71.7
u_slice3  match_valid     out  clk       5000.0        254.2       4745.8        0.0          61.6       61.6
u_slice3  ring_in_data    inp  ring_clk  5000.0        351.8       4648.2        0.0          139.7      139.7
u_slice3  ring_in_valid   inp  ring_clk  5000.0        245.8       4754.2        0.0          126.9      126.9
u_slice3  ring_out_data   out  ring_clk  5000.0        126.8       4873.2        0.0          21.4       21.4
u_slice3  ring_out_valid  out  ring_clk  5000.0        137.3       4862.7        0.0          65.3       65.3
u_slice3  ring_rst_n      inp  ring_clk  5000.0        325.7       4674.3        0.0          148.3      148.3
u_slice3  rst_n           inp  clk       5000.0        305.3       4694.7        30.0         158.6      128.6
u_slice3  scan_in         inp  clk       6000.0        5342.6      657.4         0.0          153.3      153.3
u_slice3  scan_out        out  clk       6000.0        5079.2      920.8         0.0          129.2      129.2
u_slice3  scan_out        out  ring_clk  6000.0        5110.1      889.9         0.0          123.7      123.7
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
