..
   ===========================================================================
   budgets.rst - port budgets against flat timing
   ===========================================================================

.. Written by scripts/flat_timing/budget_doc.py from the budget tables of
   the flat timing sessions (make flat-budget-doc). Do not edit by hand.

#############################################
Port budgets against flat timing
#############################################

Each row is one port group of a partition instance in flat run F7, with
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
u_ingest  bcast_count     out  clk       664.0         413.9       250.1         0.0          53.1       53.1
u_ingest  bcast_first     out  clk       664.0         381.0       283.0         0.0          46.4       46.4
u_ingest  bcast_idx       out  clk       664.0         472.7       191.3         0.0          85.6       85.6
u_ingest  bcast_last      out  clk       664.0         406.1       257.9         0.0          50.0       50.0
u_ingest  bcast_live      out  clk       664.0         453.3       210.7         0.0          76.4       76.4
u_ingest  bcast_lower     out  clk       664.0         442.3       221.7         0.0          31.2       31.2
u_ingest  bcast_mode      out  clk       664.0         401.4       262.6         0.0          56.8       56.8
u_ingest  bcast_row       out  clk       664.0         465.8       198.2         0.0          78.3       78.3
u_ingest  bcast_seq       out  clk       664.0         468.3       195.7         0.0          60.9       60.9
u_ingest  bcast_step      out  clk       664.0         439.6       224.4         0.0          43.4       43.4
u_ingest  bcast_upper     out  clk       664.0         500.6       163.4         0.0          29.0       29.0
u_ingest  bcast_valid     out  clk       664.0         419.4       244.6         0.0          43.0       43.0
u_ingest  crd0_lane       inp  clk       664.0         169.8       494.2         0.0          74.1       74.1
u_ingest  crd0_pass       inp  clk       664.0         127.4       536.6         0.0          79.0       79.0
u_ingest  crd1_lane       inp  clk       664.0         483.3       180.7         0.0          241.9      241.9
u_ingest  crd1_pass       inp  clk       664.0         458.8       205.2         0.0          281.4      281.4
u_ingest  crd2_lane       inp  clk       664.0         168.1       495.9         0.0          72.8       72.8
u_ingest  crd2_pass       inp  clk       664.0         176.0       488.0         0.0          102.8      102.8
u_ingest  crd3_lane       inp  clk       664.0         467.2       196.8         0.0          207.9      207.9
u_ingest  crd3_pass       inp  clk       664.0         426.6       237.4         0.0          260.1      260.1
u_ingest  dead0_count     inp  clk       664.0         169.9       494.1         0.0          71.7       71.7
u_ingest  dead0_valid     inp  clk       664.0         149.7       514.3         0.0          79.8       79.8
u_ingest  dead1_count     inp  clk       664.0         492.1       171.9         0.0          228.8      228.8
u_ingest  dead2_count     inp  clk       664.0         172.7       491.3         0.0          71.7       71.7
u_ingest  dead3_count     inp  clk       664.0         494.3       169.7         0.0          184.7      184.7
u_ingest  inner_key       inp  clk       400.0         366.9       33.1          0.0          5.9        5.9
u_ingest  inner_last      inp  clk       400.0         365.2       34.8          0.0          6.4        6.4
u_ingest  inner_payload   inp  clk       400.0         365.8       34.2          0.0          5.0        5.0
u_ingest  inner_ready     out  clk       400.0         317.9       82.1          0.0          75.2       75.2
u_ingest  inner_valid     inp  clk       400.0         361.4       38.6          0.0          5.7        5.7
u_ingest  ins_idx         out  clk       664.0         504.7       159.3         0.0          36.0       36.0
u_ingest  ins_key         out  clk       664.0         443.0       221.0         0.0          36.9       36.9
u_ingest  ins_payload     out  clk       664.0         488.0       176.0         0.0          50.2       50.2
u_ingest  ins_row         out  clk       664.0         514.1       149.9         0.0          80.9       80.9
u_ingest  ins_valid       out  clk       664.0         385.9       278.1         0.0          40.3       40.3
u_ingest  orec_key        out  clk       664.0         452.3       211.7         0.0          178.7      178.7
u_ingest  orec_last       out  clk       664.0         484.6       179.4         0.0          268.9      268.9
u_ingest  orec_mode       out  clk       664.0         462.1       201.9         0.0          255.6      255.6
u_ingest  orec_payload    out  clk       664.0         473.8       190.2         0.0          206.9      206.9
u_ingest  orec_present    out  clk       664.0         491.9       172.1         0.0          273.7      273.7
u_ingest  orec_seq        out  clk       664.0         450.0       214.0         0.0          218.9      218.9
u_ingest  orec_valid      out  clk       664.0         549.4       114.6         0.0          189.9      189.9
u_ingest  outer_key       inp  clk       400.0         366.9       33.1          0.0          5.2        5.2
u_ingest  outer_last      inp  clk       400.0         368.4       31.6          0.0          8.1        8.1
u_ingest  outer_payload   inp  clk       400.0         367.4       32.6          0.0          6.1        6.1
u_ingest  outer_ready     out  clk       400.0         322.7       77.3          0.0          78.0       78.0
u_ingest  outer_valid     inp  clk       400.0         367.3       32.7          0.0          8.4        8.4
u_ingest  ret_valid       inp  clk       664.0         474.0       190.0         0.0          293.1      293.1
u_ingest  ring_in_data    inp  ring_clk  2000.0        654.6       1345.4        0.0          138.7      138.7
u_ingest  ring_in_valid   inp  ring_clk  2000.0        390.9       1609.1        0.0          194.4      194.4
u_ingest  ring_out_data   out  ring_clk  2000.0        440.8       1559.2        0.0          129.6      129.6
u_ingest  ring_out_valid  out  ring_clk  2000.0        323.9       1676.1        0.0          152.4      152.4
u_ingest  ring_rst_n      inp  ring_clk  2000.0        600.8       1399.2        0.0          284.3      284.3
u_ingest  rst_n           inp  clk       664.0         557.5       106.5         0.0          322.0      322.0
u_ingest  scan_in         inp  clk                                               0.0          120.3      120.3
u_ingest  scan_out        out  clk                                               0.0          177.6      177.6
u_ingest  scan_out        out  ring_clk                                          0.0          205.8      205.8
u_slice0  bcast_count     inp  clk       664.0         281.3       382.7         30.0         121.5      91.5
u_slice0  bcast_first     inp  clk       664.0         231.2       432.8         30.0         95.2       65.2
u_slice0  bcast_idx       inp  clk       664.0         216.0       448.0         30.0         90.3       60.3
u_slice0  bcast_last      inp  clk       664.0         230.4       433.6         30.0         95.9       65.9
u_slice0  bcast_live      inp  clk       664.0         254.5       409.5         30.0         79.3       49.3
u_slice0  bcast_lower     inp  clk       664.0         253.2       410.8         30.0         61.8       31.8
u_slice0  bcast_mode      inp  clk       664.0         237.7       426.3         30.0         101.0      71.0
u_slice0  bcast_row       inp  clk       664.0         247.8       416.2         30.0         87.3       57.3
u_slice0  bcast_seq       inp  clk       664.0         267.4       396.6         30.0         101.7      71.7
u_slice0  bcast_step      inp  clk       664.0         243.9       420.1         30.0         59.3       29.3
u_slice0  bcast_upper     inp  clk       664.0         266.2       397.8         30.0         63.8       33.8
u_slice0  bcast_valid     inp  clk       664.0         261.1       402.9         30.0         112.5      82.5
u_slice0  crd_lane        out  clk       664.0         145.0       519.0         0.0          55.4       55.4
u_slice0  crd_pass        out  clk       664.0         150.2       513.8         0.0          54.4       54.4
u_slice0  dead_count      out  clk       664.0         151.8       512.2         0.0          47.6       47.6
u_slice0  dead_valid      out  clk       664.0         136.5       527.5         0.0          54.0       54.0
u_slice0  ins_idx         inp  clk       664.0         218.9       445.1         30.0         91.1       61.1
u_slice0  ins_key         inp  clk       664.0         236.6       427.4         30.0         72.8       42.8
u_slice0  ins_payload     inp  clk       664.0         234.6       429.4         30.0         68.4       38.4
u_slice0  ins_row         inp  clk       664.0         191.9       472.1         30.0         84.0       54.0
u_slice0  ins_valid       inp  clk       664.0         194.9       469.1         30.0         89.4       59.4
u_slice0  match_hit       out  clk       664.0         195.4       468.6         0.0          142.8      142.8
u_slice0  match_key       out  clk       664.0         220.4       443.6         0.0          101.2      101.2
u_slice0  match_last      out  clk       664.0         219.4       444.6         0.0          165.2      165.2
u_slice0  match_offset    out  clk       664.0         212.8       451.2         0.0          110.3      110.3
u_slice0  match_payload   out  clk       664.0         273.1       390.9         0.0          114.6      114.6
u_slice0  match_ready     inp  clk       664.0         301.2       362.8         30.0         160.0      130.0
u_slice0  match_valid     out  clk       664.0         546.4       117.6         0.0          128.5      128.5
u_slice0  ring_in_data    inp  ring_clk  2000.0        523.6       1476.4        0.0          211.9      211.9
u_slice0  ring_in_valid   inp  ring_clk  2000.0        318.5       1681.5        0.0          172.3      172.3
u_slice0  ring_out_data   out  ring_clk  2000.0        230.7       1769.3        0.0          111.7      111.7
u_slice0  ring_out_valid  out  ring_clk  2000.0        240.0       1760.0        0.0          149.6      149.6
u_slice0  ring_rst_n      inp  ring_clk  2000.0        416.7       1583.3        0.0          195.2      195.2
u_slice0  rst_n           inp  clk       664.0         477.5       186.5         30.0         229.6      199.6
u_slice0  scan_in         inp  clk                                               0.0          90.3       90.3
u_slice0  scan_out        out  clk                                               0.0          134.3      134.3
u_slice0  scan_out        out  ring_clk                                          0.0          134.7      134.7
u_slice1  bcast_count     inp  clk       664.0         486.4       177.6         30.0         234.1      204.1
u_slice1  bcast_first     inp  clk       664.0         419.7       244.3         30.0         194.9      164.9
u_slice1  bcast_idx       inp  clk       664.0         472.6       191.4         30.0         224.0      194.0
u_slice1  bcast_last      inp  clk       664.0         439.0       225.0         30.0         211.0      181.0
u_slice1  bcast_live      inp  clk       664.0         459.0       205.0         30.0         206.3      176.3
u_slice1  bcast_lower     inp  clk       664.0         463.5       200.5         30.0         192.2      162.2
u_slice1  bcast_mode      inp  clk       664.0         425.8       238.2         30.0         203.4      173.4
u_slice1  bcast_row       inp  clk       664.0         455.9       208.1         30.0         206.7      176.7
u_slice1  bcast_seq       inp  clk       664.0         504.4       159.6         30.0         211.0      181.0
u_slice1  bcast_step      inp  clk       664.0         456.3       207.7         30.0         199.3      169.3
u_slice1  bcast_upper     inp  clk       664.0         518.7       145.3         30.0         194.5      164.5
u_slice1  bcast_valid     inp  clk       664.0         493.2       170.8         30.0         260.0      230.0
u_slice1  crd_lane        out  clk       664.0         450.7       213.3         0.0          216.7      216.7
u_slice1  crd_pass        out  clk       664.0         473.7       190.3         0.0          260.4      260.4
u_slice1  dead_count      out  clk       664.0         474.7       189.3         0.0          193.7      193.7
u_slice1  ins_idx         inp  clk       664.0         486.4       177.6         30.0         208.0      178.0
u_slice1  ins_key         inp  clk       664.0         478.6       185.4         30.0         193.4      163.4
u_slice1  ins_payload     inp  clk       664.0         481.5       182.5         30.0         196.5      166.5
u_slice1  ins_row         inp  clk       664.0         473.0       191.0         30.0         220.3      190.3
u_slice1  ins_valid       inp  clk       664.0         436.5       227.5         30.0         224.9      194.9
u_slice1  match_hit       out  clk       664.0         75.5        588.5         0.0          36.7       36.7
u_slice1  match_key       out  clk       664.0         95.4        568.6         0.0          23.6       23.6
u_slice1  match_last      out  clk       664.0         17.4        646.6         0.0          23.6       23.6
u_slice1  match_offset    out  clk       664.0         70.8        593.2         0.0          37.1       37.1
u_slice1  match_payload   out  clk       664.0         104.0       560.0         0.0          27.9       27.9
u_slice1  match_ready     inp  clk       664.0         141.8       522.2         30.0         77.0       47.0
u_slice1  match_valid     out  clk       664.0         338.3       325.7         0.0          18.1       18.1
u_slice1  ring_in_data    inp  ring_clk  2000.0        381.3       1618.7        0.0          119.3      119.3
u_slice1  ring_in_valid   inp  ring_clk  2000.0        246.3       1753.7        0.0          130.7      130.7
u_slice1  ring_out_data   out  ring_clk  2000.0        255.5       1744.5        0.0          125.3      125.3
u_slice1  ring_out_valid  out  ring_clk  2000.0        243.6       1756.4        0.0          155.2      155.2
u_slice1  ring_rst_n      inp  ring_clk  2000.0        186.6       1813.4        0.0          72.5       72.5
u_slice1  rst_n           inp  clk       664.0         337.2       326.8         30.0         167.3      137.3
u_slice1  scan_in         inp  clk                                               0.0          176.8      176.8
u_slice1  scan_out        out  clk                                               0.0          114.1      114.1
u_slice1  scan_out        out  ring_clk                                          0.0          119.0      119.0
u_slice2  bcast_count     inp  clk       664.0         219.7       444.3         30.0         90.5       60.5
u_slice2  bcast_first     inp  clk       664.0         169.4       494.6         30.0         63.9       33.9
u_slice2  bcast_idx       inp  clk       664.0         212.2       451.8         30.0         85.8       55.8
u_slice2  bcast_last      inp  clk       664.0         168.9       495.1         30.0         64.1       34.1
u_slice2  bcast_live      inp  clk       664.0         249.9       414.1         30.0         88.4       58.4
u_slice2  bcast_lower     inp  clk       664.0         242.7       421.3         30.0         65.8       35.8
u_slice2  bcast_mode      inp  clk       664.0         173.9       490.1         30.0         68.2       38.2
u_slice2  bcast_row       inp  clk       664.0         232.0       432.0         30.0         79.4       49.4
u_slice2  bcast_seq       inp  clk       664.0         250.6       413.4         30.0         90.5       60.5
u_slice2  bcast_step      inp  clk       664.0         227.6       436.4         30.0         64.4       34.4
u_slice2  bcast_upper     inp  clk       664.0         246.9       417.1         30.0         66.0       36.0
u_slice2  bcast_valid     inp  clk       664.0         203.1       460.9         30.0         84.3       54.3
u_slice2  crd_lane        out  clk       664.0         149.9       514.1         0.0          51.2       51.2
u_slice2  crd_pass        out  clk       664.0         166.8       497.2         0.0          73.2       73.2
u_slice2  dead_count      out  clk       664.0         156.7       507.3         0.0          48.6       48.6
u_slice2  ins_idx         inp  clk       664.0         217.3       446.7         30.0         88.7       58.7
u_slice2  ins_key         inp  clk       664.0         258.5       405.5         30.0         92.2       62.2
u_slice2  ins_payload     inp  clk       664.0         277.5       386.5         30.0         93.4       63.4
u_slice2  ins_row         inp  clk       664.0         195.0       469.0         30.0         88.3       58.3
u_slice2  ins_valid       inp  clk       664.0         195.0       469.0         30.0         89.5       59.5
u_slice2  match_hit       out  clk       664.0         305.1       358.9         0.0          186.5      186.5
u_slice2  match_key       out  clk       664.0         427.2       236.8         0.0          165.2      165.2
u_slice2  match_last      out  clk       664.0         276.9       387.1         0.0          172.9      172.9
u_slice2  match_offset    out  clk       664.0         396.9       267.1         0.0          183.9      183.9
u_slice2  match_payload   out  clk       664.0         389.6       274.4         0.0          163.8      163.8
u_slice2  match_ready     inp  clk       664.0         464.2       199.8         30.0         231.8      201.8
u_slice2  match_valid     out  clk       664.0         658.3       5.7           0.0          205.2      205.2
u_slice2  ring_in_data    inp  ring_clk  2000.0        409.2       1590.8        0.0          126.7      126.7
u_slice2  ring_in_valid   inp  ring_clk  2000.0        259.4       1740.6        0.0          140.1      140.1
u_slice2  ring_out_data   out  ring_clk  2000.0        217.0       1783.0        0.0          114.0      114.0
u_slice2  ring_out_valid  out  ring_clk  2000.0        229.6       1770.4        0.0          140.3      140.3
u_slice2  ring_rst_n      inp  ring_clk  2000.0        416.2       1583.8        0.0          194.8      194.8
u_slice2  rst_n           inp  clk       664.0         477.4       186.6         30.0         229.5      199.5
u_slice2  scan_in         inp  clk                                               0.0          130.6      130.6
u_slice2  scan_out        out  clk                                               0.0          141.6      141.6
u_slice2  scan_out        out  ring_clk                                          0.0          127.7      127.7
u_slice3  bcast_count     inp  clk       664.0         484.1       179.9         30.0         231.9      201.9
u_slice3  bcast_first     inp  clk       664.0         418.5       245.5         30.0         193.7      163.7
u_slice3  bcast_idx       inp  clk       664.0         471.2       192.8         30.0         223.1      193.1
u_slice3  bcast_last      inp  clk       664.0         438.2       225.8         30.0         210.3      180.3
u_slice3  bcast_live      inp  clk       664.0         457.4       206.6         30.0         203.6      173.6
u_slice3  bcast_lower     inp  clk       664.0         460.8       203.2         30.0         189.3      159.3
u_slice3  bcast_mode      inp  clk       664.0         424.3       239.7         30.0         202.0      172.0
u_slice3  bcast_row       inp  clk       664.0         454.9       209.1         30.0         204.7      174.7
u_slice3  bcast_seq       inp  clk       664.0         502.9       161.1         30.0         209.8      179.8
u_slice3  bcast_step      inp  clk       664.0         453.1       210.9         30.0         196.6      166.6
u_slice3  bcast_upper     inp  clk       664.0         520.3       143.7         30.0         193.6      163.6
u_slice3  bcast_valid     inp  clk       664.0         490.0       174.0         30.0         257.1      227.1
u_slice3  crd_lane        out  clk       664.0         484.9       179.1         0.0          186.0      186.0
u_slice3  crd_pass        out  clk       664.0         421.5       242.5         0.0          230.9      230.9
u_slice3  dead_count      out  clk       664.0         476.7       187.3         0.0          162.7      162.7
u_slice3  ins_idx         inp  clk       664.0         488.3       175.7         30.0         211.1      181.1
u_slice3  ins_key         inp  clk       664.0         497.0       167.0         30.0         195.7      165.7
u_slice3  ins_payload     inp  clk       664.0         514.5       149.5         30.0         205.9      175.9
u_slice3  ins_row         inp  clk       664.0         475.5       188.5         30.0         222.4      192.4
u_slice3  ins_valid       inp  clk       664.0         435.8       228.2         30.0         224.4      194.4
u_slice3  match_hit       out  clk       664.0         20.4        643.6         0.0          26.3       26.3
u_slice3  match_key       out  clk       664.0         91.8        572.2         0.0          26.7       26.7
u_slice3  match_last      out  clk       664.0         9.7         654.3         0.0          22.4       22.4
u_slice3  match_offset    out  clk       664.0         73.5        590.5         0.0          30.8       30.8
u_slice3  match_payload   out  clk       664.0         89.9        574.1         0.0          29.3       29.3
u_slice3  match_ready     inp  clk       664.0         224.1       439.9         30.0         107.5      77.5
u_slice3  match_valid     out  clk       664.0         428.2       235.8         0.0          45.9       45.9
u_slice3  ring_in_data    inp  ring_clk  2000.0        381.1       1618.9        0.0          123.5      123.5
u_slice3  ring_in_valid   inp  ring_clk  2000.0        227.5       1772.5        0.0          121.8      121.8
u_slice3  ring_out_data   out  ring_clk  2000.0        177.3       1822.7        0.0          65.6       65.6
u_slice3  ring_out_valid  out  ring_clk  2000.0        165.8       1834.2        0.0          98.7       98.7
u_slice3  ring_rst_n      inp  ring_clk  2000.0        186.4       1813.6        0.0          72.3       72.3
u_slice3  rst_n           inp  clk       664.0         336.8       327.2         30.0         167.0      137.0
u_slice3  scan_in         inp  clk                                               0.0          141.1      141.1
u_slice3  scan_out        out  clk                                               0.0          126.3      126.3
u_slice3  scan_out        out  ring_clk                                          0.0          124.2      124.2
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========

2. Shift mode
=============

The table holds 202 port groups, of which 0 miss a budget.

========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
Instance  Port            Dir  Clock     Setup budget  Setup flat  Setup margin  Hold budget  Hold flat  Hold margin
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
u_ingest  bcast_count     out  clk       5000.0        413.9       4586.1        0.0          53.1       53.1
u_ingest  bcast_first     out  clk       5000.0        381.0       4619.0        0.0          46.4       46.4
u_ingest  bcast_idx       out  clk       5000.0        472.7       4527.3        0.0          85.6       85.6
u_ingest  bcast_last      out  clk       5000.0        406.1       4593.9        0.0          50.0       50.0
u_ingest  bcast_live      out  clk       5000.0        453.3       4546.7        0.0          76.4       76.4
u_ingest  bcast_lower     out  clk       5000.0        442.3       4557.7        0.0          31.2       31.2
u_ingest  bcast_mode      out  clk       5000.0        401.4       4598.6        0.0          56.8       56.8
u_ingest  bcast_row       out  clk       5000.0        465.8       4534.2        0.0          78.3       78.3
u_ingest  bcast_seq       out  clk       5000.0        468.3       4531.7        0.0          60.9       60.9
u_ingest  bcast_step      out  clk       5000.0        439.6       4560.4        0.0          43.4       43.4
u_ingest  bcast_upper     out  clk       5000.0        500.5       4499.5        0.0          29.0       29.0
u_ingest  bcast_valid     out  clk       5000.0        419.4       4580.6        0.0          43.0       43.0
u_ingest  crd0_lane       inp  clk       5000.0        169.8       4830.2        0.0          74.1       74.1
u_ingest  crd0_pass       inp  clk       5000.0        127.4       4872.6        0.0          79.0       79.0
u_ingest  crd1_lane       inp  clk       5000.0        483.3       4516.7        0.0          241.9      241.9
u_ingest  crd1_pass       inp  clk       5000.0        458.8       4541.2        0.0          281.4      281.4
u_ingest  crd2_lane       inp  clk       5000.0        168.1       4831.9        0.0          72.8       72.8
u_ingest  crd2_pass       inp  clk       5000.0        176.0       4824.0        0.0          102.8      102.8
u_ingest  crd3_lane       inp  clk       5000.0        467.2       4532.8        0.0          207.9      207.9
u_ingest  crd3_pass       inp  clk       5000.0        426.6       4573.4        0.0          260.1      260.1
u_ingest  dead0_count     inp  clk       5000.0        169.9       4830.1        0.0          71.7       71.7
u_ingest  dead0_valid     inp  clk       5000.0        149.7       4850.3        0.0          79.8       79.8
u_ingest  dead1_count     inp  clk       5000.0        492.1       4507.9        0.0          228.8      228.8
u_ingest  dead2_count     inp  clk       5000.0        172.7       4827.3        0.0          71.7       71.7
u_ingest  dead3_count     inp  clk       5000.0        494.3       4505.7        0.0          184.7      184.7
u_ingest  inner_key       inp  clk       5000.0        366.9       4633.1        0.0          5.9        5.9
u_ingest  inner_last      inp  clk       5000.0        365.2       4634.8        0.0          6.4        6.4
u_ingest  inner_payload   inp  clk       5000.0        365.8       4634.2        0.0          5.0        5.0
u_ingest  inner_ready     out  clk       5000.0        317.9       4682.1        0.0          75.2       75.2
u_ingest  inner_valid     inp  clk       5000.0        361.4       4638.6        0.0          5.7        5.7
u_ingest  ins_idx         out  clk       5000.0        504.7       4495.3        0.0          36.0       36.0
u_ingest  ins_key         out  clk       5000.0        443.0       4557.0        0.0          36.9       36.9
u_ingest  ins_payload     out  clk       5000.0        488.0       4512.0        0.0          50.2       50.2
u_ingest  ins_row         out  clk       5000.0        514.1       4485.9        0.0          80.9       80.9
u_ingest  ins_valid       out  clk       5000.0        385.9       4614.1        0.0          40.3       40.3
u_ingest  orec_key        out  clk       5000.0        452.3       4547.7        0.0          178.7      178.7
u_ingest  orec_last       out  clk       5000.0        484.6       4515.4        0.0          268.9      268.9
u_ingest  orec_mode       out  clk       5000.0        462.0       4538.0        0.0          255.6      255.6
u_ingest  orec_payload    out  clk       5000.0        473.8       4526.2        0.0          206.9      206.9
u_ingest  orec_present    out  clk       5000.0        491.9       4508.1        0.0          273.7      273.7
u_ingest  orec_seq        out  clk       5000.0        450.0       4550.0        0.0          218.9      218.9
u_ingest  orec_valid      out  clk       5000.0        549.4       4450.6        0.0          189.9      189.9
u_ingest  outer_key       inp  clk       5000.0        366.9       4633.1        0.0          5.2        5.2
u_ingest  outer_last      inp  clk       5000.0        368.4       4631.6        0.0          8.1        8.1
u_ingest  outer_payload   inp  clk       5000.0        367.4       4632.6        0.0          6.1        6.1
u_ingest  outer_ready     out  clk       5000.0        322.7       4677.3        0.0          78.0       78.0
u_ingest  outer_valid     inp  clk       5000.0        367.3       4632.7        0.0          8.4        8.4
u_ingest  ret_valid       inp  clk       5000.0        474.0       4526.0        0.0          293.1      293.1
u_ingest  ring_in_data    inp  ring_clk  5000.0        654.6       4345.4        0.0          138.7      138.7
u_ingest  ring_in_valid   inp  ring_clk  5000.0        390.9       4609.1        0.0          194.4      194.4
u_ingest  ring_out_data   out  ring_clk  5000.0        440.8       4559.2        0.0          129.6      129.6
u_ingest  ring_out_valid  out  ring_clk  5000.0        323.9       4676.1        0.0          152.4      152.4
u_ingest  ring_rst_n      inp  ring_clk  5000.0        600.8       4399.2        0.0          284.3      284.3
u_ingest  rst_n           inp  clk       5000.0        557.5       4442.5        0.0          322.0      322.0
u_ingest  scan_in         inp  clk       6000.0        5236.8      763.2         0.0          120.3      120.3
u_ingest  scan_out        out  clk       6000.0        5165.3      834.7         0.0          177.6      177.6
u_ingest  scan_out        out  ring_clk  6000.0        5198.1      801.9         0.0          205.8      205.8
u_slice0  bcast_count     inp  clk       5000.0        281.3       4718.7        30.0         121.5      91.5
u_slice0  bcast_first     inp  clk       5000.0        231.2       4768.8        30.0         95.2       65.2
u_slice0  bcast_idx       inp  clk       5000.0        216.0       4784.0        30.0         90.3       60.3
u_slice0  bcast_last      inp  clk       5000.0        230.4       4769.6        30.0         95.9       65.9
u_slice0  bcast_live      inp  clk       5000.0        254.5       4745.5        30.0         79.3       49.3
u_slice0  bcast_lower     inp  clk       5000.0        253.2       4746.8        30.0         61.8       31.8
u_slice0  bcast_mode      inp  clk       5000.0        237.7       4762.3        30.0         101.0      71.0
u_slice0  bcast_row       inp  clk       5000.0        247.8       4752.2        30.0         87.3       57.3
u_slice0  bcast_seq       inp  clk       5000.0        267.4       4732.6        30.0         101.7      71.7
u_slice0  bcast_step      inp  clk       5000.0        243.9       4756.1        30.0         59.3       29.3
u_slice0  bcast_upper     inp  clk       5000.0        266.2       4733.8        30.0         63.8       33.8
u_slice0  bcast_valid     inp  clk       5000.0        261.1       4738.9        30.0         112.5      82.5
u_slice0  crd_lane        out  clk       5000.0        145.0       4855.0        0.0          55.4       55.4
u_slice0  crd_pass        out  clk       5000.0        150.2       4849.8        0.0          54.4       54.4
u_slice0  dead_count      out  clk       5000.0        151.8       4848.2        0.0          47.6       47.6
u_slice0  dead_valid      out  clk       5000.0        136.5       4863.5        0.0          54.0       54.0
u_slice0  ins_idx         inp  clk       5000.0        218.9       4781.1        30.0         91.1       61.1
u_slice0  ins_key         inp  clk       5000.0        236.6       4763.4        30.0         72.8       42.8
u_slice0  ins_payload     inp  clk       5000.0        234.6       4765.4        30.0         68.4       38.4
u_slice0  ins_row         inp  clk       5000.0        191.9       4808.1        30.0         84.0       54.0
u_slice0  ins_valid       inp  clk       5000.0        194.9       4805.1        30.0         89.4       59.4
u_slice0  match_hit       out  clk       5000.0        195.4       4804.6        0.0          142.8      142.8
u_slice0  match_key       out  clk       5000.0        220.4       4779.6        0.0          101.2      101.2
u_slice0  match_last      out  clk       5000.0        219.4       4780.6        0.0          165.2      165.2
u_slice0  match_offset    out  clk       5000.0        212.8       4787.2        0.0          110.3      110.3
u_slice0  match_payload   out  clk       5000.0        273.1       4726.9        0.0          114.6      114.6
u_slice0  match_ready     inp  clk       5000.0        301.2       4698.8        30.0         160.0      130.0
u_slice0  match_valid     out  clk       5000.0        546.4       4453.6        0.0          128.5      128.5
u_slice0  ring_in_data    inp  ring_clk  5000.0        523.6       4476.4        0.0          211.9      211.9
u_slice0  ring_in_valid   inp  ring_clk  5000.0        318.5       4681.5        0.0          172.3      172.3
u_slice0  ring_out_data   out  ring_clk  5000.0        230.7       4769.3        0.0          111.7      111.7
u_slice0  ring_out_valid  out  ring_clk  5000.0        240.0       4760.0        0.0          149.6      149.6
u_slice0  ring_rst_n      inp  ring_clk  5000.0        416.7       4583.3        0.0          195.2      195.2
u_slice0  rst_n           inp  clk       5000.0        477.5       4522.5        30.0         229.6      199.6
u_slice0  scan_in         inp  clk       6000.0        5342.9      657.1         0.0          90.3       90.3
u_slice0  scan_out        out  clk       6000.0        5063.7      936.3         0.0          134.3      134.3
u_slice0  scan_out        out  ring_clk  6000.0        5094.1      905.9         0.0          134.7      134.7
u_slice1  bcast_count     inp  clk       5000.0        486.4       4513.6        30.0         234.1      204.1
u_slice1  bcast_first     inp  clk       5000.0        419.7       4580.3        30.0         194.9      164.9
u_slice1  bcast_idx       inp  clk       5000.0        472.6       4527.4        30.0         224.0      194.0
u_slice1  bcast_last      inp  clk       5000.0        439.0       4561.0        30.0         211.0      181.0
u_slice1  bcast_live      inp  clk       5000.0        459.0       4541.0        30.0         206.3      176.3
u_slice1  bcast_lower     inp  clk       5000.0        463.5       4536.5        30.0         192.2      162.2
u_slice1  bcast_mode      inp  clk       5000.0        425.8       4574.2        30.0         203.4      173.4
u_slice1  bcast_row       inp  clk       5000.0        455.9       4544.1        30.0         206.7      176.7
u_slice1  bcast_seq       inp  clk       5000.0        504.4       4495.6        30.0         211.0      181.0
u_slice1  bcast_step      inp  clk       5000.0        456.3       4543.7        30.0         199.3      169.3
u_slice1  bcast_upper     inp  clk       5000.0        518.7       4481.3        30.0         194.5      164.5
u_slice1  bcast_valid     inp  clk       5000.0        493.2       4506.8        30.0         260.0      230.0
u_slice1  crd_lane        out  clk       5000.0        450.7       4549.3        0.0          216.7      216.7
u_slice1  crd_pass        out  clk       5000.0        473.7       4526.3        0.0          260.4      260.4
u_slice1  dead_count      out  clk       5000.0        474.7       4525.3        0.0          193.7      193.7
u_slice1  ins_idx         inp  clk       5000.0        486.4       4513.6        30.0         208.0      178.0
u_slice1  ins_key         inp  clk       5000.0        478.6       4521.4        30.0         193.4      163.4
u_slice1  ins_payload     inp  clk       5000.0        481.5       4518.5        30.0         196.5      166.5
u_slice1  ins_row         inp  clk       5000.0        473.0       4527.0        30.0         220.3      190.3
u_slice1  ins_valid       inp  clk       5000.0        436.5       4563.5        30.0         224.9      194.9
u_slice1  match_hit       out  clk       5000.0        75.5        4924.5        0.0          36.7       36.7
u_slice1  match_key       out  clk       5000.0        95.4        4904.6        0.0          23.6       23.6
u_slice1  match_last      out  clk       5000.0        17.4        4982.6        0.0          23.6       23.6
u_slice1  match_offset    out  clk       5000.0        70.8        4929.2        0.0          37.1       37.1
u_slice1  match_payload   out  clk       5000.0        104.0       4896.0        0.0          27.9       27.9
u_slice1  match_ready     inp  clk       5000.0        141.8       4858.2        30.0         77.0       47.0
u_slice1  match_valid     out  clk       5000.0        338.3       4661.7        0.0          18.1       18.1
u_slice1  ring_in_data    inp  ring_clk  5000.0        381.3       4618.7        0.0          119.3      119.3
u_slice1  ring_in_valid   inp  ring_clk  5000.0        246.3       4753.7        0.0          130.7      130.7
u_slice1  ring_out_data   out  ring_clk  5000.0        255.5       4744.5        0.0          125.3      125.3
u_slice1  ring_out_valid  out  ring_clk  5000.0        243.6       4756.4        0.0          155.2      155.2
u_slice1  ring_rst_n      inp  ring_clk  5000.0        186.6       4813.4        0.0          72.5       72.5
u_slice1  rst_n           inp  clk       5000.0        337.2       4662.8        30.0         167.3      137.3
u_slice1  scan_in         inp  clk       6000.0        5336.2      663.8         0.0          176.8      176.8
u_slice1  scan_out        out  clk       6000.0        5028.6      971.4         0.0          114.1      114.1
u_slice1  scan_out        out  ring_clk  6000.0        5065.6      934.4         0.0          119.0      119.0
u_slice2  bcast_count     inp  clk       5000.0        219.7       4780.3        30.0         90.5       60.5
u_slice2  bcast_first     inp  clk       5000.0        169.4       4830.6        30.0         63.9       33.9
u_slice2  bcast_idx       inp  clk       5000.0        212.2       4787.8        30.0         85.8       55.8
u_slice2  bcast_last      inp  clk       5000.0        168.9       4831.1        30.0         64.1       34.1
u_slice2  bcast_live      inp  clk       5000.0        249.9       4750.1        30.0         88.4       58.4
u_slice2  bcast_lower     inp  clk       5000.0        242.7       4757.3        30.0         65.8       35.8
u_slice2  bcast_mode      inp  clk       5000.0        173.9       4826.1        30.0         68.2       38.2
u_slice2  bcast_row       inp  clk       5000.0        232.0       4768.0        30.0         79.4       49.4
u_slice2  bcast_seq       inp  clk       5000.0        250.6       4749.4        30.0         90.5       60.5
u_slice2  bcast_step      inp  clk       5000.0        227.6       4772.4        30.0         64.4       34.4
u_slice2  bcast_upper     inp  clk       5000.0        246.9       4753.1        30.0         66.0       36.0
u_slice2  bcast_valid     inp  clk       5000.0        203.1       4796.9        30.0         84.3       54.3
u_slice2  crd_lane        out  clk       5000.0        149.9       4850.1        0.0          51.2       51.2
u_slice2  crd_pass        out  clk       5000.0        166.8       4833.2        0.0          73.2       73.2
u_slice2  dead_count      out  clk       5000.0        156.7       4843.3        0.0          48.6       48.6
u_slice2  ins_idx         inp  clk       5000.0        217.3       4782.7        30.0         88.7       58.7
u_slice2  ins_key         inp  clk       5000.0        258.5       4741.5        30.0         92.2       62.2
u_slice2  ins_payload     inp  clk       5000.0        277.5       4722.5        30.0         93.4       63.4
u_slice2  ins_row         inp  clk       5000.0        195.0       4805.0        30.0         88.3       58.3
u_slice2  ins_valid       inp  clk       5000.0        195.0       4805.0        30.0         89.5       59.5
u_slice2  match_hit       out  clk       5000.0        305.1       4694.9        0.0          186.5      186.5
u_slice2  match_key       out  clk       5000.0        427.2       4572.8        0.0          165.2      165.2
u_slice2  match_last      out  clk       5000.0        276.9       4723.1        0.0          172.9      172.9
u_slice2  match_offset    out  clk       5000.0        396.9       4603.1        0.0          183.9      183.9
u_slice2  match_payload   out  clk       5000.0        389.6       4610.4        0.0          163.8      163.8
u_slice2  match_ready     inp  clk       5000.0        464.2       4535.8        30.0         231.8      201.8
u_slice2  match_valid     out  clk       5000.0        658.3       4341.7        0.0          205.2      205.2
u_slice2  ring_in_data    inp  ring_clk  5000.0        409.2       4590.8        0.0          126.7      126.7
u_slice2  ring_in_valid   inp  ring_clk  5000.0        259.4       4740.6        0.0          140.1      140.1
u_slice2  ring_out_data   out  ring_clk  5000.0        217.0       4783.0        0.0          114.0      114.0
u_slice2  ring_out_valid  out  ring_clk  5000.0        229.6       4770.4        0.0          140.3      140.3
u_slice2  ring_rst_n      inp  ring_clk  5000.0        416.2       4583.8        0.0          194.8      194.8
u_slice2  rst_n           inp  clk       5000.0        477.4       4522.6        30.0         229.5      199.5
u_slice2  scan_in         inp  clk       6000.0        5362.6      637.4         0.0          130.6      130.6
u_slice2  scan_out        out  clk       6000.0        5086.5      913.5         0.0          141.6      141.6
u_slice2  scan_out        out  ring_clk  6000.0        5119.2      880.8         0.0          127.7      127.7
u_slice3  bcast_count     inp  clk       5000.0        484.1       4515.9        30.0         231.9      201.9
u_slice3  bcast_first     inp  clk       5000.0        418.5       4581.5        30.0         193.7      163.7
u_slice3  bcast_idx       inp  clk       5000.0        471.2       4528.8        30.0         223.1      193.1
u_slice3  bcast_last      inp  clk       5000.0        438.2       4561.8        30.0         210.3      180.3
u_slice3  bcast_live      inp  clk       5000.0        457.4       4542.6        30.0         203.6      173.6
u_slice3  bcast_lower     inp  clk       5000.0        460.8       4539.2        30.0         189.3      159.3
u_slice3  bcast_mode      inp  clk       5000.0        424.3       4575.7        30.0         202.0      172.0
u_slice3  bcast_row       inp  clk       5000.0        454.9       4545.1        30.0         204.7      174.7
u_slice3  bcast_seq       inp  clk       5000.0        502.9       4497.1        30.0         209.8      179.8
u_slice3  bcast_step      inp  clk       5000.0        453.1       4546.9        30.0         196.6      166.6
u_slice3  bcast_upper     inp  clk       5000.0        520.3       4479.7        30.0         193.6      163.6
u_slice3  bcast_valid     inp  clk       5000.0        490.0       4510.0        30.0         257.1      227.1
u_slice3  crd_lane        out  clk       5000.0        484.9       4515.1        0.0          186.0      186.0
u_slice3  crd_pass        out  clk       5000.0        421.5       4578.5        0.0          230.9      230.9
u_slice3  dead_count      out  clk       5000.0        476.7       4523.3        0.0          162.7      162.7
u_slice3  ins_idx         inp  clk       5000.0        488.3       4511.7        30.0         211.1      181.1
u_slice3  ins_key         inp  clk       5000.0        497.0       4503.0        30.0         195.7      165.7
u_slice3  ins_payload     inp  clk       5000.0        514.5       4485.5        30.0         205.9      175.9
u_slice3  ins_row         inp  clk       5000.0        475.5       4524.5        30.0         222.4      192.4
u_slice3  ins_valid       inp  clk       5000.0        435.8       4564.2        30.0         224.4      194.4
u_slice3  match_hit       out  clk       5000.0        20.4        4979.6        0.0          26.3       26.3
u_slice3  match_key       out  clk       5000.0        91.8        4908.2        0.0          26.7       26.7
u_slice3  match_last      out  clk       5000.0        9.7         4990.3        0.0          22.4       22.4
u_slice3  match_offset    out  clk       5000.0        73.5        4926.5        0.0          30.8       30.8
u_slice3  match_payload   out  clk       5000.0        89.9        4910.1        0.0          29.3       29.3
u_slice3  match_ready     inp  clk       5000.0        224.1       4775.9        30.0         107.5      77.5
u_slice3  match_valid     out  clk       5000.0        428.2       4571.8        0.0          45.9       45.9
u_slice3  ring_in_data    inp  ring_clk  5000.0        381.1       4618.9        0.0          123.5      123.5
u_slice3  ring_in_valid   inp  ring_clk  5000.0        227.5       4772.5        0.0          121.8      121.8
u_slice3  ring_out_data   out  ring_clk  5000.0        177.3       4822.7        0.0          65.6       65.6
u_slice3  ring_out_valid  out  ring_clk  5000.0        165.8       4834.2        0.0          98.7       98.7
u_slice3  ring_rst_n      inp  ring_clk  5000.0        186.4       4813.6        0.0          72.3       72.3
u_slice3  rst_n           inp  clk       5000.0        336.8       4663.2        30.0         167.0      137.0
u_slice3  scan_in         inp  clk       6000.0        5374.5      625.5         0.0          141.1      141.1
u_slice3  scan_out        out  clk       6000.0        5067.6      932.4         0.0          126.3      126.3
u_slice3  scan_out        out  ring_clk  6000.0        5099.0      901.0         0.0          124.2      124.2
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
