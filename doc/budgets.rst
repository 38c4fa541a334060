..
   ===========================================================================
   budgets.rst - port budgets against flat timing
   ===========================================================================

.. Written by scripts/flat_timing/budget_doc.py from the budget tables of
   the flat timing sessions (make flat-budget-doc). Do not edit by hand.

#############################################
Port budgets against flat timing
#############################################

Each row is one port group of a partition instance in flat run F10, with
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
u_ingest  bcast_count     out  clk       664.0         351.8       312.2         0.0          45.2       45.2
u_ingest  bcast_first     out  clk       664.0         363.7       300.3         0.0          33.8       33.8
u_ingest  bcast_idx       out  clk       664.0         535.6       128.4         0.0          123.9      123.9
u_ingest  bcast_last      out  clk       664.0         353.9       310.1         0.0          47.6       47.6
u_ingest  bcast_live      out  clk       664.0         427.4       236.6         0.0          46.9       46.9
u_ingest  bcast_lower     out  clk       664.0         430.7       233.3         0.0          29.0       29.0
u_ingest  bcast_mode      out  clk       664.0         356.0       308.0         0.0          39.6       39.6
u_ingest  bcast_row       out  clk       664.0         489.1       174.9         0.0          47.5       47.5
u_ingest  bcast_seq       out  clk       664.0         449.7       214.3         0.0          48.4       48.4
u_ingest  bcast_step      out  clk       664.0         414.5       249.5         0.0          41.3       41.3
u_ingest  bcast_upper     out  clk       664.0         445.9       218.1         0.0          26.5       26.5
u_ingest  bcast_valid     out  clk       664.0         385.3       278.7         0.0          42.5       42.5
u_ingest  crd0_lane       inp  clk       664.0         161.8       502.2         0.0          64.0       64.0
u_ingest  crd0_pass       inp  clk       664.0         142.9       521.1         0.0          73.9       73.9
u_ingest  crd1_lane       inp  clk       664.0         460.3       203.7         0.0          235.3      235.3
u_ingest  crd1_pass       inp  clk       664.0         459.0       205.0         0.0          268.1      268.1
u_ingest  crd2_lane       inp  clk       664.0         152.6       511.4         0.0          60.7       60.7
u_ingest  crd2_pass       inp  clk       664.0         199.3       464.7         0.0          109.7      109.7
u_ingest  crd3_lane       inp  clk       664.0         483.9       180.1         0.0          211.1      211.1
u_ingest  crd3_pass       inp  clk       664.0         449.8       214.2         0.0          261.6      261.6
u_ingest  dead0_count     inp  clk       664.0         153.5       510.5         0.0          60.6       60.6
u_ingest  dead0_valid     inp  clk       664.0         138.2       525.8         0.0          66.5       66.5
u_ingest  dead1_count     inp  clk       664.0         519.7       144.3         0.0          220.2      220.2
u_ingest  dead2_count     inp  clk       664.0         160.4       503.6         0.0          60.5       60.5
u_ingest  dead3_count     inp  clk       664.0         540.9       123.1         0.0          218.7      218.7
u_ingest  inner_key       inp  clk       400.0         387.8       12.2          0.0          13.7       13.7
u_ingest  inner_last      inp  clk       400.0         384.8       15.2          0.0          15.0       15.0
u_ingest  inner_payload   inp  clk       400.0         383.7       16.3          0.0          11.9       11.9
u_ingest  inner_ready     out  clk       400.0         308.9       91.1          0.0          64.0       64.0
u_ingest  inner_valid     inp  clk       400.0         383.2       16.8          0.0          15.2       15.2
u_ingest  ins_idx         out  clk       664.0         471.6       192.4         0.0          39.2       39.2
u_ingest  ins_key         out  clk       664.0         405.6       258.4         0.0          34.6       34.6
u_ingest  ins_payload     out  clk       664.0         477.9       186.1         0.0          38.9       38.9
u_ingest  ins_row         out  clk       664.0         479.0       185.0         0.0          28.6       28.6
u_ingest  ins_valid       out  clk       664.0         403.6       260.4         0.0          98.5       98.5
u_ingest  orec_key        out  clk       664.0         404.9       259.1         0.0          171.6      171.6
u_ingest  orec_last       out  clk       664.0         371.5       292.5         0.0          218.4      218.4
u_ingest  orec_mode       out  clk       664.0         397.9       266.1         0.0          221.2      221.2
u_ingest  orec_payload    out  clk       664.0         429.9       234.1         0.0          190.5      190.5
u_ingest  orec_present    out  clk       664.0         407.9       256.1         0.0          246.2      246.2
u_ingest  orec_seq        out  clk       664.0         442.3       221.7         0.0          192.8      192.8
u_ingest  orec_valid      out  clk       664.0         530.5       133.5         0.0          215.7      215.7
u_ingest  outer_key       inp  clk       400.0         383.0       17.0          0.0          11.9       11.9
u_ingest  outer_last      inp  clk       400.0         383.0       17.0          0.0          14.2       14.2
u_ingest  outer_payload   inp  clk       400.0         383.2       16.8          0.0          12.8       12.8
u_ingest  outer_ready     out  clk       400.0         306.1       93.9          0.0          62.4       62.4
u_ingest  outer_valid     inp  clk       400.0         379.3       20.7          0.0          12.2       12.2
u_ingest  ret_valid       inp  clk       664.0         467.3       196.7         0.0          284.8      284.8
u_ingest  ring_in_data    inp  ring_clk  2000.0        522.5       1477.5        0.0          188.2      188.2
u_ingest  ring_in_valid   inp  ring_clk  2000.0        437.2       1562.8        0.0          240.4      240.4
u_ingest  ring_out_data   out  ring_clk  2000.0        322.5       1677.5        0.0          130.2      130.2
u_ingest  ring_out_valid  out  ring_clk  2000.0        318.2       1681.8        0.0          143.2      143.2
u_ingest  ring_rst_n      inp  ring_clk  2000.0        673.1       1326.9        0.0          324.0      324.0
u_ingest  rst_n           inp  clk       664.0         583.0       81.0          0.0          344.2      344.2
u_ingest  scan_in         inp  clk                                               0.0          126.8      126.8
u_ingest  scan_out        out  clk                                               0.0          157.3      157.3
u_ingest  scan_out        out  ring_clk                                          0.0          182.1      182.1
u_slice0  bcast_count     inp  clk       664.0         213.4       450.6         30.0         95.7       65.7
u_slice0  bcast_first     inp  clk       664.0         192.5       471.5         30.0         80.2       50.2
u_slice0  bcast_idx       inp  clk       664.0         250.0       414.0         30.0         138.7      108.7
u_slice0  bcast_last      inp  clk       664.0         191.5       472.5         30.0         82.4       52.4
u_slice0  bcast_live      inp  clk       664.0         251.0       413.0         30.0         87.5       57.5
u_slice0  bcast_lower     inp  clk       664.0         259.9       404.1         30.0         70.6       40.6
u_slice0  bcast_mode      inp  clk       664.0         182.3       481.7         30.0         75.3       45.3
u_slice0  bcast_row       inp  clk       664.0         236.1       427.9         30.0         111.8      81.8
u_slice0  bcast_seq       inp  clk       664.0         260.0       404.0         30.0         84.3       54.3
u_slice0  bcast_step      inp  clk       664.0         220.9       443.1         30.0         74.0       44.0
u_slice0  bcast_upper     inp  clk       664.0         259.3       404.7         30.0         70.1       40.1
u_slice0  bcast_valid     inp  clk       664.0         221.4       442.6         30.0         104.2      74.2
u_slice0  crd_lane        out  clk       664.0         150.9       513.1         0.0          54.8       54.8
u_slice0  crd_pass        out  clk       664.0         147.0       517.0         0.0          58.9       58.9
u_slice0  dead_count      out  clk       664.0         148.6       515.4         0.0          41.5       41.5
u_slice0  dead_valid      out  clk       664.0         143.7       520.3         0.0          53.2       53.2
u_slice0  ins_idx         inp  clk       664.0         243.8       420.2         30.0         103.2      73.2
u_slice0  ins_key         inp  clk       664.0         250.3       413.7         30.0         70.4       40.4
u_slice0  ins_payload     inp  clk       664.0         275.7       388.3         30.0         69.5       39.5
u_slice0  ins_row         inp  clk       664.0         234.0       430.0         30.0         102.4      72.4
u_slice0  ins_valid       inp  clk       664.0         188.9       475.1         30.0         111.6      81.6
u_slice0  match_hit       out  clk       664.0         201.2       462.8         0.0          128.4      128.4
u_slice0  match_key       out  clk       664.0         253.0       411.0         0.0          90.8       90.8
u_slice0  match_last      out  clk       664.0         159.5       504.5         0.0          110.9      110.9
u_slice0  match_offset    out  clk       664.0         183.5       480.5         0.0          91.7       91.7
u_slice0  match_payload   out  clk       664.0         243.4       420.6         0.0          80.8       80.8
u_slice0  match_ready     inp  clk       664.0         399.0       265.0         30.0         197.8      167.8
u_slice0  match_valid     out  clk       664.0         567.5       96.5          0.0          133.2      133.2
u_slice0  ring_in_data    inp  ring_clk  2000.0        577.2       1422.8        0.0          196.5      196.5
u_slice0  ring_in_valid   inp  ring_clk  2000.0        365.5       1634.5        0.0          185.3      185.3
u_slice0  ring_out_data   out  ring_clk  2000.0        221.7       1778.3        0.0          122.9      122.9
u_slice0  ring_out_valid  out  ring_clk  2000.0        212.2       1787.8        0.0          107.8      107.8
u_slice0  ring_rst_n      inp  ring_clk  2000.0        524.4       1475.6        0.0          247.7      247.7
u_slice0  rst_n           inp  clk       664.0         516.3       147.7         30.0         263.8      233.8
u_slice0  scan_in         inp  clk                                               0.0          97.6       97.6
u_slice0  scan_out        out  clk                                               0.0          115.2      115.2
u_slice0  scan_out        out  ring_clk                                          0.0          111.3      111.3
u_slice1  bcast_count     inp  clk       664.0         408.4       255.6         30.0         191.3      161.3
u_slice1  bcast_first     inp  clk       664.0         440.4       223.6         30.0         202.3      172.3
u_slice1  bcast_idx       inp  clk       664.0         511.0       153.0         30.0         248.6      218.6
u_slice1  bcast_last      inp  clk       664.0         417.6       246.4         30.0         198.8      168.8
u_slice1  bcast_live      inp  clk       664.0         456.9       207.1         30.0         191.5      161.5
u_slice1  bcast_lower     inp  clk       664.0         474.3       189.7         30.0         177.4      147.4
u_slice1  bcast_mode      inp  clk       664.0         415.2       248.8         30.0         192.7      162.7
u_slice1  bcast_row       inp  clk       664.0         477.2       186.8         30.0         215.4      185.4
u_slice1  bcast_seq       inp  clk       664.0         469.8       194.2         30.0         198.4      168.4
u_slice1  bcast_step      inp  clk       664.0         424.0       240.0         30.0         186.9      156.9
u_slice1  bcast_upper     inp  clk       664.0         499.1       164.9         30.0         185.0      155.0
u_slice1  bcast_valid     inp  clk       664.0         495.7       168.3         30.0         264.9      234.9
u_slice1  crd_lane        out  clk       664.0         473.5       190.5         0.0          223.7      223.7
u_slice1  crd_pass        out  clk       664.0         446.3       217.7         0.0          249.1      249.1
u_slice1  dead_count      out  clk       664.0         497.9       166.1         0.0          202.7      202.7
u_slice1  ins_idx         inp  clk       664.0         474.8       189.2         30.0         208.8      178.8
u_slice1  ins_key         inp  clk       664.0         441.4       222.6         30.0         167.3      137.3
u_slice1  ins_payload     inp  clk       664.0         497.6       166.4         30.0         170.8      140.8
u_slice1  ins_row         inp  clk       664.0         486.8       177.2         30.0         200.6      170.6
u_slice1  ins_valid       inp  clk       664.0         422.2       241.8         30.0         246.9      216.9
u_slice1  match_hit       out  clk       664.0         83.1        580.9         0.0          41.0       41.0
u_slice1  match_key       out  clk       664.0         131.6       532.4         0.0          27.1       27.1
u_slice1  match_last      out  clk       664.0         3.4         660.6         0.0          11.4       11.4
u_slice1  match_offset    out  clk       664.0         108.2       555.8         0.0          29.6       29.6
u_slice1  match_payload   out  clk       664.0         123.0       541.0         0.0          22.2       22.2
u_slice1  match_ready     inp  clk       664.0         172.9       491.1         30.0         77.1       47.1
u_slice1  match_valid     out  clk       664.0         350.7       313.3         0.0          50.2       50.2
u_slice1  ring_in_data    inp  ring_clk  2000.0        322.6       1677.4        0.0          135.5      135.5
u_slice1  ring_in_valid   inp  ring_clk  2000.0        224.5       1775.5        0.0          108.0      108.0
u_slice1  ring_out_data   out  ring_clk  2000.0        211.7       1788.3        0.0          122.2      122.2
u_slice1  ring_out_valid  out  ring_clk  2000.0        269.2       1730.8        0.0          149.1      149.1
u_slice1  ring_rst_n      inp  ring_clk  2000.0        347.3       1652.7        0.0          158.0      158.0
u_slice1  rst_n           inp  clk       664.0         334.9       329.1         30.0         173.8      143.8
u_slice1  scan_in         inp  clk                                               0.0          160.4      160.4
u_slice1  scan_out        out  clk                                               0.0          115.9      115.9
u_slice1  scan_out        out  ring_clk                                          0.0          135.4      135.4
u_slice2  bcast_count     inp  clk       664.0         209.8       454.2         30.0         91.8       61.8
u_slice2  bcast_first     inp  clk       664.0         188.5       475.5         30.0         76.8       46.8
u_slice2  bcast_idx       inp  clk       664.0         242.6       421.4         30.0         134.0      104.0
u_slice2  bcast_last      inp  clk       664.0         187.2       476.8         30.0         78.5       48.5
u_slice2  bcast_live      inp  clk       664.0         254.7       409.3         30.0         80.2       50.2
u_slice2  bcast_lower     inp  clk       664.0         250.2       413.8         30.0         64.7       34.7
u_slice2  bcast_mode      inp  clk       664.0         177.0       487.0         30.0         70.5       40.5
u_slice2  bcast_row       inp  clk       664.0         230.0       434.0         30.0         92.7       62.7
u_slice2  bcast_seq       inp  clk       664.0         239.2       424.8         30.0         81.7       51.7
u_slice2  bcast_step      inp  clk       664.0         247.3       416.7         30.0         84.4       54.4
u_slice2  bcast_upper     inp  clk       664.0         259.9       404.1         30.0         67.3       37.3
u_slice2  bcast_valid     inp  clk       664.0         217.6       446.4         30.0         100.6      70.6
u_slice2  crd_lane        out  clk       664.0         154.8       509.2         0.0          51.6       51.6
u_slice2  crd_pass        out  clk       664.0         158.5       505.5         0.0          79.2       79.2
u_slice2  dead_count      out  clk       664.0         150.9       513.1         0.0          44.2       44.2
u_slice2  ins_idx         inp  clk       664.0         245.4       418.6         30.0         104.2      74.2
u_slice2  ins_key         inp  clk       664.0         260.3       403.7         30.0         91.3       61.3
u_slice2  ins_payload     inp  clk       664.0         251.7       412.3         30.0         91.8       61.8
u_slice2  ins_row         inp  clk       664.0         234.2       429.8         30.0         104.0      74.0
u_slice2  ins_valid       inp  clk       664.0         189.7       474.3         30.0         112.2      82.2
u_slice2  match_hit       out  clk       664.0         267.7       396.3         0.0          157.6      157.6
u_slice2  match_key       out  clk       664.0         346.9       317.1         0.0          136.9      136.9
u_slice2  match_last      out  clk       664.0         317.6       346.4         0.0          206.5      206.5
u_slice2  match_offset    out  clk       664.0         343.8       320.2         0.0          129.8      129.8
u_slice2  match_payload   out  clk       664.0         342.5       321.5         0.0          116.9      116.9
u_slice2  match_ready     inp  clk       664.0         379.1       284.9         30.0         182.2      152.2
u_slice2  match_valid     out  clk       664.0         584.9       79.1          0.0          218.4      218.4
u_slice2  ring_in_data    inp  ring_clk  2000.0        323.8       1676.2        0.0          130.7      130.7
u_slice2  ring_in_valid   inp  ring_clk  2000.0        277.3       1722.7        0.0          144.7      144.7
u_slice2  ring_out_data   out  ring_clk  2000.0        232.0       1768.0        0.0          137.6      137.6
u_slice2  ring_out_valid  out  ring_clk  2000.0        245.0       1755.0        0.0          131.5      131.5
u_slice2  ring_rst_n      inp  ring_clk  2000.0        524.2       1475.8        0.0          247.5      247.5
u_slice2  rst_n           inp  clk       664.0         516.4       147.6         30.0         263.9      233.9
u_slice2  scan_in         inp  clk                                               0.0          124.1      124.1
u_slice2  scan_out        out  clk                                               0.0          146.6      146.6
u_slice2  scan_out        out  ring_clk                                          0.0          137.5      137.5
u_slice3  bcast_count     inp  clk       664.0         408.6       255.4         30.0         191.5      161.5
u_slice3  bcast_first     inp  clk       664.0         440.0       224.0         30.0         201.9      171.9
u_slice3  bcast_idx       inp  clk       664.0         510.0       154.0         30.0         248.0      218.0
u_slice3  bcast_last      inp  clk       664.0         417.5       246.5         30.0         198.6      168.6
u_slice3  bcast_live      inp  clk       664.0         458.0       206.0         30.0         191.5      161.5
u_slice3  bcast_lower     inp  clk       664.0         469.0       195.0         30.0         175.8      145.8
u_slice3  bcast_mode      inp  clk       664.0         414.8       249.2         30.0         192.4      162.4
u_slice3  bcast_row       inp  clk       664.0         475.9       188.1         30.0         214.7      184.7
u_slice3  bcast_seq       inp  clk       664.0         469.3       194.7         30.0         198.2      168.2
u_slice3  bcast_step      inp  clk       664.0         422.9       241.1         30.0         186.4      156.4
u_slice3  bcast_upper     inp  clk       664.0         523.5       140.5         30.0         184.6      154.6
u_slice3  bcast_valid     inp  clk       664.0         494.1       169.9         30.0         263.5      233.5
u_slice3  crd_lane        out  clk       664.0         478.9       185.1         0.0          199.2      199.2
u_slice3  crd_pass        out  clk       664.0         414.3       249.7         0.0          234.3      234.3
u_slice3  dead_count      out  clk       664.0         520.2       143.8         0.0          211.4      211.4
u_slice3  ins_idx         inp  clk       664.0         479.8       184.2         30.0         210.7      180.7
u_slice3  ins_key         inp  clk       664.0         441.0       223.0         30.0         167.9      137.9
u_slice3  ins_payload     inp  clk       664.0         553.6       110.4         30.0         181.9      151.9
u_slice3  ins_row         inp  clk       664.0         490.1       173.9         30.0         203.1      173.1
u_slice3  ins_valid       inp  clk       664.0         423.1       240.9         30.0         247.7      217.7
u_slice3  match_hit       out  clk       664.0         44.0        620.0         0.0          27.2       27.2
u_slice3  match_key       out  clk       664.0         93.4        570.6         0.0          24.0       24.0
u_slice3  match_last      out  clk       664.0         -10.1       674.1         0.0          11.5       11.5
u_slice3  match_offset    out  clk       664.0         65.3        598.7         0.0          32.5       32.5
u_slice3  match_payload   out  clk       664.0         90.4        573.6         0.0          24.0       24.0
u_slice3  match_ready     inp  clk       664.0         230.3       433.7         30.0         101.5      71.5
u_slice3  match_valid     out  clk       664.0         254.3       409.7         0.0          61.7       61.7
u_slice3  ring_in_data    inp  ring_clk  2000.0        351.8       1648.2        0.0          139.9      139.9
u_slice3  ring_in_valid   inp  ring_clk  2000.0        245.8       1754.2        0.0          126.9      126.9
u_slice3  ring_out_data   out  ring_clk  2000.0        126.6       1873.4        0.0          23.0       23.0
u_slice3  ring_out_valid  out  ring_clk  2000.0        140.1       1859.9        0.0          67.9       67.9
u_slice3  ring_rst_n      inp  ring_clk  2000.0        321.2       1678.8        0.0          145.3      145.3
u_slice3  rst_n           inp  clk       664.0         304.2       359.8         30.0         158.1      128.1
u_slice3  scan_in         inp  clk                                               0.0          145.3      145.3
u_slice3  scan_out        out  clk                                               0.0          128.8      128.8
u_slice3  scan_out        out  ring_clk                                          0.0          137.5      137.5
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========

2. Shift mode
=============

The table holds 202 port groups, of which 0 miss a budget.

========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
Instance  Port            Dir  Clock     Setup budget  Setup flat  Setup margin  Hold budget  Hold flat  Hold margin
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
u_ingest  bcast_count     out  clk       5000.0        351.8       4648.2        0.0          45.2       45.2
u_ingest  bcast_first     out  clk       5000.0        363.7       4636.3        0.0          33.8       33.8
u_ingest  bcast_idx       out  clk       5000.0        535.6       4464.4        0.0          123.9      123.9
u_ingest  bcast_last      out  clk       5000.0        353.9       4646.1        0.0          47.6       47.6
u_ingest  bcast_live      out  clk       5000.0        427.4       4572.6        0.0          46.9       46.9
u_ingest  bcast_lower     out  clk       5000.0        430.7       4569.3        0.0          29.0       29.0
u_ingest  bcast_mode      out  clk       5000.0        356.0       4644.0        0.0          39.6       39.6
u_ingest  bcast_row       out  clk       5000.0        489.1       4510.9        0.0          47.5       47.5
u_ingest  bcast_seq       out  clk       5000.0        449.7       4550.3        0.0          48.4       48.4
u_ingest  bcast_step      out  clk       5000.0        414.5       4585.5        0.0          41.3       41.3
u_ingest  bcast_upper     out  clk       5000.0        445.9       4554.1        0.0          26.5       26.5
u_ingest  bcast_valid     out  clk       5000.0        385.3       4614.7        0.0          42.5       42.5
u_ingest  crd0_lane       inp  clk       5000.0        161.8       4838.2        0.0          64.0       64.0
u_ingest  crd0_pass       inp  clk       5000.0        142.9       4857.1        0.0          73.9       73.9
u_ingest  crd1_lane       inp  clk       5000.0        460.3       4539.7        0.0          235.3      235.3
u_ingest  crd1_pass       inp  clk       5000.0        459.0       4541.0        0.0          268.1      268.1
u_ingest  crd2_lane       inp  clk       5000.0        152.6       4847.4        0.0          60.7       60.7
u_ingest  crd2_pass       inp  clk       5000.0        199.3       4800.7        0.0          109.7      109.7
u_ingest  crd3_lane       inp  clk       5000.0        483.9       4516.1        0.0          211.1      211.1
u_ingest  crd3_pass       inp  clk       5000.0        449.8       4550.2        0.0          261.6      261.6
u_ingest  dead0_count     inp  clk       5000.0        153.5       4846.5        0.0          60.6       60.6
u_ingest  dead0_valid     inp  clk       5000.0        138.2       4861.8        0.0          66.5       66.5
u_ingest  dead1_count     inp  clk       5000.0        519.7       4480.3        0.0          220.2      220.2
u_ingest  dead2_count     inp  clk       5000.0        160.4       4839.6        0.0          60.5       60.5
u_ingest  dead3_count     inp  clk       5000.0        540.9       4459.1        0.0          218.7      218.7
u_ingest  inner_key       inp  clk       5000.0        387.8       4612.2        0.0          13.7       13.7
u_ingest  inner_last      inp  clk       5000.0        384.8       4615.2        0.0          15.0       15.0
u_ingest  inner_payload   inp  clk       5000.0        383.7       4616.3        0.0          11.9       11.9
u_ingest  inner_ready     out  clk       5000.0        308.9       4691.1        0.0          64.0       64.0
u_ingest  inner_valid     inp  clk       5000.0        383.2       4616.8        0.0          15.2       15.2
u_ingest  ins_idx         out  clk       5000.0        471.6       4528.4        0.0          39.2       39.2
u_ingest  ins_key         out  clk       5000.0        405.6       4594.4        0.0          34.6       34.6
u_ingest  ins_payload     out  clk       5000.0        477.9       4522.1        0.0          38.9       38.9
u_ingest  ins_row         out  clk       5000.0        479.0       4521.0        0.0          28.6       28.6
u_ingest  ins_valid       out  clk       5000.0        403.6       4596.4        0.0          98.5       98.5
u_ingest  orec_key        out  clk       5000.0        404.9       4595.1        0.0          171.6      171.6
u_ingest  orec_last       out  clk       5000.0        371.5       4628.5        0.0          218.4      218.4
u_ingest  orec_mode       out  clk       5000.0        397.9       4602.1        0.0          221.2      221.2
u_ingest  orec_payload    out  clk       5000.0        429.9       4570.1        0.0          190.5      190.5
u_ingest  orec_present    out  clk       5000.0        407.9       4592.1        0.0          246.2      246.2
u_ingest  orec_seq        out  clk       5000.0        442.3       4557.7        0.0          192.8      192.8
u_ingest  orec_valid      out  clk       5000.0        530.5       4469.5        0.0          215.7      215.7
u_ingest  outer_key       inp  clk       5000.0        383.0       4617.0        0.0          11.9       11.9
u_ingest  outer_last      inp  clk       5000.0        383.0       4617.0        0.0          14.2       14.2
u_ingest  outer_payload   inp  clk       5000.0        383.2       4616.8        0.0          12.8       12.8
u_ingest  outer_ready     out  clk       5000.0        306.1       4693.9        0.0          62.4       62.4
u_ingest  outer_valid     inp  clk       5000.0        379.3       4620.7        0.0          12.2       12.2
u_ingest  ret_valid       inp  clk       5000.0        467.3       4532.7        0.0          284.8      284.8
u_ingest  ring_in_data    inp  ring_clk  5000.0        522.5       4477.5        0.0          188.2      188.2
u_ingest  ring_in_valid   inp  ring_clk  5000.0        437.2       4562.8        0.0          240.4      240.4
u_ingest  ring_out_data   out  ring_clk  5000.0        322.5       4677.5        0.0          130.2      130.2
u_ingest  ring_out_valid  out  ring_clk  5000.0        318.2       4681.8        0.0          143.2      143.2
u_ingest  ring_rst_n      inp  ring_clk  5000.0        673.1       4326.9        0.0          324.0      324.0
u_ingest  rst_n           inp  clk       5000.0        583.0       4417.0        0.0          344.2      344.2
u_ingest  scan_in         inp  clk       6000.0        5255.9      744.1         0.0          126.8      126.8
u_ingest  scan_out        out  clk       6000.0        5202.4      797.6         0.0          157.3      157.3
u_ingest  scan_out        out  ring_clk  6000.0        5186.9      813.1         0.0          182.1      182.1
u_slice0  bcast_count     inp  clk       5000.0        213.4       4786.6        30.0         95.7       65.7
u_slice0  bcast_first     inp  clk       5000.0        192.5       4807.5        30.0         80.2       50.2
u_slice0  bcast_idx       inp  clk       5000.0        250.0       4750.0        30.0         138.7      108.7
u_slice0  bcast_last      inp  clk       5000.0        191.5       4808.5        30.0         82.4       52.4
u_slice0  bcast_live      inp  clk       5000.0        251.0       4749.0        30.0         87.5       57.5
u_slice0  bcast_lower     inp  clk       5000.0        259.9       4740.1        30.0         70.6       40.6
u_slice0  bcast_mode      inp  clk       5000.0        182.3       4817.7        30.0         75.3       45.3
u_slice0  bcast_row       inp  clk       5000.0        236.1       4763.9        30.0         111.8      81.8
u_slice0  bcast_seq       inp  clk       5000.0        260.0       4740.0        30.0         84.3       54.3
u_slice0  bcast_step      inp  clk       5000.0        220.9       4779.1        30.0         74.0       44.0
u_slice0  bcast_upper     inp  clk       5000.0        259.3       4740.7        30.0         70.1       40.1
u_slice0  bcast_valid     inp  clk       5000.0        221.4       4778.6        30.0         104.2      74.2
u_slice0  crd_lane        out  clk       5000.0        150.9       4849.1        0.0          54.8       54.8
u_slice0  crd_pass        out  clk       5000.0        147.0       4853.0        0.0          58.9       58.9
u_slice0  dead_count      out  clk       5000.0        148.6       4851.4        0.0          41.5       41.5
u_slice0  dead_valid      out  clk       5000.0        143.7       4856.3        0.0          53.2       53.2
u_slice0  ins_idx         inp  clk       5000.0        243.8       4756.2        30.0         103.2      73.2
u_slice0  ins_key         inp  clk       5000.0        250.3       4749.7        30.0         70.4       40.4
u_slice0  ins_payload     inp  clk       5000.0        275.7       4724.3        30.0         69.5       39.5
u_slice0  ins_row         inp  clk       5000.0        234.0       4766.0        30.0         102.4      72.4
u_slice0  ins_valid       inp  clk       5000.0        188.9       4811.1        30.0         111.6      81.6
u_slice0  match_hit       out  clk       5000.0        201.2       4798.8        0.0          128.4      128.4
u_slice0  match_key       out  clk       5000.0        253.0       4747.0        0.0          90.8       90.8
u_slice0  match_last      out  clk       5000.0        159.5       4840.5        0.0          110.9      110.9
u_slice0  match_offset    out  clk       5000.0        183.5       4816.5        0.0          91.7       91.7
u_slice0  match_payload   out  clk       5000.0        243.4       4756.6        0.0          80.8       80.8
u_slice0  match_ready     inp  clk       5000.0        399.0       4601.0        30.0         197.8      167.8
u_slice0  match_valid     out  clk       5000.0        567.5       4432.5        0.0          133.2      133.2
u_slice0  ring_in_data    inp  ring_clk  5000.0        577.2       4422.8        0.0          196.5      196.5
u_slice0  ring_in_valid   inp  ring_clk  5000.0        365.5       4634.5        0.0          185.3      185.3
u_slice0  ring_out_data   out  ring_clk  5000.0        221.7       4778.3        0.0          122.9      122.9
u_slice0  ring_out_valid  out  ring_clk  5000.0        212.2       4787.8        0.0          107.8      107.8
u_slice0  ring_rst_n      inp  ring_clk  5000.0        524.4       4475.6        0.0          247.7      247.7
u_slice0  rst_n           inp  clk       5000.0        516.3       4483.7        30.0         263.8      233.8
u_slice0  scan_in         inp  clk       6000.0        5198.9      801.1         0.0          97.6       97.6
u_slice0  scan_out        out  clk       6000.0        5039.9      960.1         0.0          115.2      115.2
u_slice0  scan_out        out  ring_clk  6000.0        5063.5      936.5         0.0          111.3      111.3
u_slice1  bcast_count     inp  clk       5000.0        408.4       4591.6        30.0         191.3      161.3
u_slice1  bcast_first     inp  clk       5000.0        440.4       4559.6        30.0         202.3      172.3
u_slice1  bcast_idx       inp  clk       5000.0        511.0       4489.0        30.0         248.6      218.6
u_slice1  bcast_last      inp  clk       5000.0        417.6       4582.4        30.0         198.8      168.8
u_slice1  bcast_live      inp  clk       5000.0        456.9       4543.1        30.0         191.5      161.5
u_slice1  bcast_lower     inp  clk       5000.0        474.3       4525.7        30.0         177.4      147.4
u_slice1  bcast_mode      inp  clk       5000.0        415.2       4584.8        30.0         192.7      162.7
u_slice1  bcast_row       inp  clk       5000.0        477.2       4522.8        30.0         215.4      185.4
u_slice1  bcast_seq       inp  clk       5000.0        469.8       4530.2        30.0         198.4      168.4
u_slice1  bcast_step      inp  clk       5000.0        424.0       4576.0        30.0         186.9      156.9
u_slice1  bcast_upper     inp  clk       5000.0        499.1       4500.9        30.0         185.0      155.0
u_slice1  bcast_valid     inp  clk       5000.0        495.7       4504.3        30.0         264.9      234.9
u_slice1  crd_lane        out  clk       5000.0        473.5       4526.5        0.0          223.7      223.7
u_slice1  crd_pass        out  clk       5000.0        446.3       4553.7        0.0          249.1      249.1
u_slice1  dead_count      out  clk       5000.0        497.9       4502.1        0.0          202.7      202.7
u_slice1  ins_idx         inp  clk       5000.0        474.8       4525.2        30.0         208.8      178.8
u_slice1  ins_key         inp  clk       5000.0        441.4       4558.6        30.0         167.3      137.3
u_slice1  ins_payload     inp  clk       5000.0        497.6       4502.4        30.0         170.8      140.8
u_slice1  ins_row         inp  clk       5000.0        486.8       4513.2        30.0         200.6      170.6
u_slice1  ins_valid       inp  clk       5000.0        422.2       4577.8        30.0         246.9      216.9
u_slice1  match_hit       out  clk       5000.0        83.1        4916.9        0.0          41.0       41.0
u_slice1  match_key       out  clk       5000.0        131.6       4868.4        0.0          27.1       27.1
u_slice1  match_last      out  clk       5000.0        3.4         4996.6        0.0          11.4       11.4
u_slice1  match_offset    out  clk       5000.0        108.2       4891.8        0.0          29.6       29.6
u_slice1  match_payload   out  clk       5000.0        123.0       4877.0        0.0          22.2       22.2
u_slice1  match_ready     inp  clk       5000.0        172.9       4827.1        30.0         77.1       47.1
u_slice1  match_valid     out  clk       5000.0        350.7       4649.3        0.0          50.2       50.2
u_slice1  ring_in_data    inp  ring_clk  5000.0        322.6       4677.4        0.0          135.5      135.5
u_slice1  ring_in_valid   inp  ring_clk  5000.0        224.5       4775.5        0.0          108.0      108.0
u_slice1  ring_out_data   out  ring_clk  5000.0        211.7       4788.3        0.0          122.2      122.2
u_slice1  ring_out_valid  out  ring_clk  5000.0        269.2       4730.8        0.0          149.1      149.1
u_slice1  ring_rst_n      inp  ring_clk  5000.0        347.3       4652.7        0.0          158.0      158.0
u_slice1  rst_n           inp  clk       5000.0        334.9       4665.1        30.0         173.8      143.8
u_slice1  scan_in         inp  clk       6000.0        5319.8      680.2         0.0          160.4      160.4
u_slice1  scan_out        out  clk       6000.0        5057.8      942.2         0.0          115.9      115.9
u_slice1  scan_out        out  ring_clk  6000.0        5098.3      901.7         0.0          135.4      135.4
u_slice2  bcast_count     inp  clk       5000.0        209.8       4790.2        30.0         91.8       61.8
u_slice2  bcast_first     inp  clk       5000.0        188.5       4811.5        30.0         76.8       46.8
u_slice2  bcast_idx       inp  clk       5000.0        242.6       4757.4        30.0         134.0      104.0
u_slice2  bcast_last      inp  clk       5000.0        187.2       4812.8        30.0         78.5       48.5
u_slice2  bcast_live      inp  clk       5000.0        254.7       4745.3        30.0         80.2       50.2
u_slice2  bcast_lower     inp  clk       5000.0        250.2       4749.8        30.0         64.7       34.7
u_slice2  bcast_mode      inp  clk       5000.0        177.0       4823.0        30.0         70.5       40.5
u_slice2  bcast_row       inp  clk       5000.0        230.0       4770.0        30.0         92.7       62.7
u_slice2  bcast_seq       inp  clk       5000.0        239.2       4760.8        30.0         81.7       51.7
u_slice2  bcast_step      inp  clk       5000.0        247.3       4752.7        30.0         84.4       54.4
u_slice2  bcast_upper     inp  clk       5000.0        259.9       4740.1        30.0         67.3       37.3
u_slice2  bcast_valid     inp  clk       5000.0        217.6       4782.4        30.0         100.6      70.6
u_slice2  crd_lane        out  clk       5000.0        154.8       4845.2        0.0          51.6       51.6
u_slice2  crd_pass        out  clk       5000.0        158.5       4841.5        0.0          79.2       79.2
u_slice2  dead_count      out  clk       5000.0        150.9       4849.1        0.0          44.2       44.2
u_slice2  ins_idx         inp  clk       5000.0        245.4       4754.6        30.0         104.2      74.2
u_slice2  ins_key         inp  clk       5000.0        260.3       4739.7        30.0         91.3       61.3
u_slice2  ins_payload     inp  clk       5000.0        251.7       4748.3        30.0         91.8       61.8
u_slice2  ins_row         inp  clk       5000.0        234.2       4765.8        30.0         104.0      74.0
u_slice2  ins_valid       inp  clk       5000.0        189.7       4810.3        30.0         112.2      82.2
u_slice2  match_hit       out  clk       5000.0        267.7       4732.3        0.0          157.6      157.6
u_slice2  match_key       out  clk       5000.0        346.9       4653.1        0.0          136.9      136.9
u_slice2  match_last      out  clk       5000.0        317.6       4682.4        0.0          206.5      206.5
u_slice2  match_offset    out  clk       5000.0        343.8       4656.2        0.0          129.8      129.8
u_slice2  match_payload   out  clk       5000.0        342.5       4657.5        0.0          116.9      116.9
u_slice2  match_ready     inp  clk       5000.0        379.1       4620.9        30.0         182.2      152.2
u_slice2  match_valid     out  clk       5000.0        584.9       4415.1        0.0          218.4      218.4
u_slice2  ring_in_data    inp  ring_clk  5000.0        323.8       4676.2        0.0          130.7      130.7
u_slice2  ring_in_valid   inp  ring_clk  5000.0        277.3       4722.7        0.0          144.7      144.7
u_slice2  ring_out_data   out  ring_clk  5000.0        232.0       4768.0        0.0          137.6      137.6
u_slice2  ring_out_valid  out  ring_clk  5000.0        244.9       4755.1        0.0          131.5      131.5
u_slice2  ring_rst_n      inp  ring_clk  5000.0        524.2       4475.8        0.0          247.5      247.5
u_slice2  rst_n           inp  clk       5000.0        516.4       4483.6        30.0         263.9      233.9
u_slice2  scan_in         inp  clk       6000.0        5274.2      725.8         0.0          124.1      124.1
u_slice2  scan_out        out  clk       6000.0        5099.2      900.8         0.0          146.6      146.6
u_slice2  scan_out        out  ring_clk  6000.0        5130.4      869.6         0.0          137.5      137.5
u_slice3  bcast_count     inp  clk       5000.0        408.6       4591.4        30.0         191.5      161.5
u_slice3  bcast_first     inp  clk       5000.0        440.0       4560.0        30.0         201.9      171.9
u_slice3  bcast_idx       inp  clk       5000.0        510.0       4490.0        30.0         248.0      218.0
u_slice3  bcast_last      inp  clk       5000.0        417.5       4582.5        30.0         198.6      168.6
u_slice3  bcast_live      inp  clk       5000.0        458.0       4542.0        30.0         191.5      161.5
u_slice3  bcast_lower     inp  clk       5000.0        469.0       4531.0        30.0         175.8      145.8
u_slice3  bcast_mode      inp  clk       5000.0        414.8       4585.2        30.0         192.4      162.4
u_slice3  bcast_row       inp  clk       5000.0        475.9       4524.1        30.0         214.7      184.7
u_slice3  bcast_seq       inp  clk       5000.0        469.3       4530.7        30.0         198.2      168.2
u_slice3  bcast_step      inp  clk       5000.0        422.9       4577.1        30.0         186.4      156.4
u_slice3  bcast_upper     inp  clk       5000.0        523.5       4476.5        30.0         184.6      154.6
u_slice3  bcast_valid     inp  clk       5000.0        494.1       4505.9        30.0         263.5      233.5
u_slice3  crd_lane        out  clk       5000.0        478.9       4521.1        0.0          199.2      199.2
u_slice3  crd_pass        out  clk       5000.0        414.3       4585.7        0.0          234.3      234.3
u_slice3  dead_count      out  clk       5000.0        520.2       4479.8        0.0          211.4      211.4
u_slice3  ins_idx         inp  clk       5000.0        479.8       4520.2        30.0         210.7      180.7
u_slice3  ins_key         inp  clk       5000.0        441.0       4559.0        30.0         167.9      137.9
u_slice3  ins_payload     inp  clk       5000.0        553.6       4446.4        30.0         181.9      151.9
u_slice3  ins_row         inp  clk       5000.0        490.1       4509.9        30.0         203.1      173.1
u_slice3  ins_valid       inp  clk       5000.0        423.1       4576.9        30.0         247.7      217.7
u_slice3  match_hit       out  clk       5000.0        44.0        4956.0        0.0          27.2       27.2
u_slice3  match_key       out  clk       5000.0        93.4        4906.6        0.0          24.0       24.0
u_slice3  match_last      out  clk       5000.0        -10.1       5010.1        0.0          11.5       11.5
u_slice3  match_offset    out  clk       5000.0        65.3        4934.7        0.0          32.5       32.5
u_slice3  match_payload   out  clk       5000.0        90.4        4909.6        0.0          24.0       24.0
u_slice3  match_ready     inp  clk       5000.0        230.3       4769.7        30.0         101.5      71.5
u_slice3  match_valid     out  clk       5000.0        254.3       4745.7        0.0          61.7       61.7
u_slice3  ring_in_data    inp  ring_clk  5000.0        351.8       4648.2        0.0          139.9      139.9
u_slice3  ring_in_valid   inp  ring_clk  5000.0        245.8       4754.2        0.0          126.9      126.9
u_slice3  ring_out_data   out  ring_clk  5000.0        126.6       4873.4        0.0          23.0       23.0
u_slice3  ring_out_valid  out  ring_clk  5000.0        140.1       4859.9        0.0          67.9       67.9
u_slice3  ring_rst_n      inp  ring_clk  5000.0        321.2       4678.8        0.0          145.3      145.3
u_slice3  rst_n           inp  clk       5000.0        304.2       4695.8        30.0         158.1      128.1
u_slice3  scan_in         inp  clk       6000.0        5343.7      656.3         0.0          145.3      145.3
u_slice3  scan_out        out  clk       6000.0        5077.7      922.3         0.0          128.8      128.8
u_slice3  scan_out        out  ring_clk  6000.0        5130.5      869.5         0.0          137.5      137.5
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
