..
   ===========================================================================
   budgets.rst - port budgets against flat timing
   ===========================================================================

.. Written by scripts/flat_timing/budget_doc.py from the budget tables of
   the flat timing sessions (make flat-budget-doc). Do not edit by hand.

#############################################
Port budgets against flat timing
#############################################

Each row is one port group of a partition instance in flat run F6b, with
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
u_ingest  bcast_count     out  clk       664.0         384.3       279.7         0.0          44.0       44.0
u_ingest  bcast_first     out  clk       664.0         376.0       288.0         0.0          39.9       39.9
u_ingest  bcast_idx       out  clk       664.0         476.7       187.3         0.0          76.4       76.4
u_ingest  bcast_last      out  clk       664.0         375.7       288.3         0.0          41.2       41.2
u_ingest  bcast_live      out  clk       664.0         435.6       228.4         0.0          66.2       66.2
u_ingest  bcast_lower     out  clk       664.0         413.6       250.4         0.0          23.7       23.7
u_ingest  bcast_mode      out  clk       664.0         369.0       295.0         0.0          49.6       49.6
u_ingest  bcast_row       out  clk       664.0         440.8       223.2         0.0          75.3       75.3
u_ingest  bcast_seq       out  clk       664.0         424.6       239.4         0.0          50.4       50.4
u_ingest  bcast_step      out  clk       664.0         416.2       247.8         0.0          36.7       36.7
u_ingest  bcast_upper     out  clk       664.0         493.8       170.2         0.0          22.4       22.4
u_ingest  bcast_valid     out  clk       664.0         347.9       316.1         0.0          36.7       36.7
u_ingest  crd0_lane       inp  clk       664.0         185.7       478.3         0.0          79.2       79.2
u_ingest  crd0_pass       inp  clk       664.0         139.5       524.5         0.0          84.4       84.4
u_ingest  crd1_lane       inp  clk       664.0         478.6       185.4         0.0          223.5      223.5
u_ingest  crd1_pass       inp  clk       664.0         399.3       264.7         0.0          237.6      237.6
u_ingest  crd2_lane       inp  clk       664.0         183.2       480.8         0.0          77.7       77.7
u_ingest  crd2_pass       inp  clk       664.0         187.8       476.2         0.0          108.1      108.1
u_ingest  crd3_lane       inp  clk       664.0         501.8       162.2         0.0          217.9      217.9
u_ingest  crd3_pass       inp  clk       664.0         403.6       260.4         0.0          242.4      242.4
u_ingest  dead0_count     inp  clk       664.0         184.4       479.6         0.0          78.7       78.7
u_ingest  dead0_valid     inp  clk       664.0         160.3       503.7         0.0          84.7       84.7
u_ingest  dead1_count     inp  clk       664.0         494.2       169.8         0.0          230.1      230.1
u_ingest  dead2_count     inp  clk       664.0         186.3       477.7         0.0          77.9       77.9
u_ingest  dead3_count     inp  clk       664.0         503.9       160.1         0.0          223.6      223.6
u_ingest  inner_key       inp  clk       400.0         383.4       16.6          0.0          14.9       14.9
u_ingest  inner_last      inp  clk       400.0         381.2       18.8          0.0          15.0       15.0
u_ingest  inner_payload   inp  clk       400.0         382.2       17.8          0.0          13.7       13.7
u_ingest  inner_ready     out  clk       400.0         302.4       97.6          0.0          66.1       66.1
u_ingest  inner_valid     inp  clk       400.0         377.9       22.1          0.0          14.5       14.5
u_ingest  ins_idx         out  clk       664.0         487.8       176.2         0.0          27.4       27.4
u_ingest  ins_key         out  clk       664.0         424.0       240.0         0.0          29.3       29.3
u_ingest  ins_payload     out  clk       664.0         466.5       197.5         0.0          44.0       44.0
u_ingest  ins_row         out  clk       664.0         487.9       176.1         0.0          75.0       75.0
u_ingest  ins_valid       out  clk       664.0         363.6       300.4         0.0          29.9       29.9
u_ingest  orec_key        out  clk       664.0         430.7       233.3         0.0          156.5      156.5
u_ingest  orec_last       out  clk       664.0         440.4       223.6         0.0          238.6      238.6
u_ingest  orec_mode       out  clk       664.0         406.2       257.8         0.0          217.4      217.4
u_ingest  orec_payload    out  clk       664.0         427.9       236.1         0.0          187.2      187.2
u_ingest  orec_present    out  clk       664.0         413.4       250.6         0.0          223.0      223.0
u_ingest  orec_seq        out  clk       664.0         413.4       250.6         0.0          192.4      192.4
u_ingest  orec_valid      out  clk       664.0         568.2       95.8          0.0          226.6      226.6
u_ingest  outer_key       inp  clk       400.0         383.1       16.9          0.0          13.9       13.9
u_ingest  outer_last      inp  clk       400.0         384.6       15.4          0.0          16.7       16.7
u_ingest  outer_payload   inp  clk       400.0         383.7       16.3          0.0          14.9       14.9
u_ingest  outer_ready     out  clk       400.0         307.0       93.0          0.0          68.8       68.8
u_ingest  outer_valid     inp  clk       400.0         383.6       16.4          0.0          17.1       17.1
u_ingest  ret_valid       inp  clk       664.0         489.3       174.7         0.0          297.7      297.7
u_ingest  ring_in_data    inp  ring_clk  2000.0        683.0       1317.0        0.0          188.4      188.4
u_ingest  ring_in_valid   inp  ring_clk  2000.0        442.6       1557.4        0.0          222.6      222.6
u_ingest  ring_out_data   out  ring_clk  2000.0        453.6       1546.4        0.0          137.5      137.5
u_ingest  ring_out_valid  out  ring_clk  2000.0        290.9       1709.1        0.0          153.8      153.8
u_ingest  ring_rst_n      inp  ring_clk  2000.0        637.7       1362.3        0.0          307.8      307.8
u_ingest  rst_n           inp  clk       664.0         532.9       131.1         0.0          294.0      294.0
u_ingest  scan_in         inp  clk                                               0.0          129.5      129.5
u_ingest  scan_out        out  clk                                               0.0          173.8      173.8
u_ingest  scan_out        out  ring_clk                                          0.0          190.2      190.2
u_slice0  bcast_count     inp  clk       664.0         267.4       396.6         30.0         114.2      84.2
u_slice0  bcast_first     inp  clk       664.0         213.3       450.7         30.0         87.4       57.4
u_slice0  bcast_idx       inp  clk       664.0         200.5       463.5         30.0         83.2       53.2
u_slice0  bcast_last      inp  clk       664.0         209.0       455.0         30.0         85.6       55.6
u_slice0  bcast_live      inp  clk       664.0         238.7       425.3         30.0         68.7       38.7
u_slice0  bcast_lower     inp  clk       664.0         261.7       402.3         30.0         56.9       26.9
u_slice0  bcast_mode      inp  clk       664.0         218.7       445.3         30.0         92.0       62.0
u_slice0  bcast_row       inp  clk       664.0         239.8       424.2         30.0         80.6       50.6
u_slice0  bcast_seq       inp  clk       664.0         264.0       400.0         30.0         96.2       66.2
u_slice0  bcast_step      inp  clk       664.0         227.5       436.5         30.0         55.9       25.9
u_slice0  bcast_upper     inp  clk       664.0         259.8       404.2         30.0         57.7       27.7
u_slice0  bcast_valid     inp  clk       664.0         251.2       412.8         30.0         107.8      77.8
u_slice0  crd_lane        out  clk       664.0         159.1       504.9         0.0          62.1       62.1
u_slice0  crd_pass        out  clk       664.0         162.0       502.0         0.0          60.2       60.2
u_slice0  dead_count      out  clk       664.0         164.7       499.3         0.0          54.2       54.2
u_slice0  dead_valid      out  clk       664.0         147.1       516.9         0.0          58.8       58.8
u_slice0  ins_idx         inp  clk       664.0         204.7       459.3         30.0         81.5       51.5
u_slice0  ins_key         inp  clk       664.0         219.8       444.2         30.0         66.5       36.5
u_slice0  ins_payload     inp  clk       664.0         216.4       447.6         30.0         61.6       31.6
u_slice0  ins_row         inp  clk       664.0         178.3       485.7         30.0         78.4       48.4
u_slice0  ins_valid       inp  clk       664.0         179.4       484.6         30.0         81.8       51.8
u_slice0  match_hit       out  clk       664.0         188.8       475.2         0.0          133.8      133.8
u_slice0  match_key       out  clk       664.0         206.3       457.7         0.0          90.6       90.6
u_slice0  match_last      out  clk       664.0         172.2       491.8         0.0          130.3      130.3
u_slice0  match_offset    out  clk       664.0         187.9       476.1         0.0          95.2       95.2
u_slice0  match_payload   out  clk       664.0         263.9       400.1         0.0          111.5      111.5
u_slice0  match_ready     inp  clk       664.0         278.1       385.9         30.0         150.7      120.7
u_slice0  match_valid     out  clk       664.0         546.7       117.3         0.0          152.8      152.8
u_slice0  ring_in_data    inp  ring_clk  2000.0        541.5       1458.5        0.0          227.7      227.7
u_slice0  ring_in_valid   inp  ring_clk  2000.0        290.6       1709.4        0.0          167.5      167.5
u_slice0  ring_out_data   out  ring_clk  2000.0        243.1       1756.9        0.0          107.7      107.7
u_slice0  ring_out_valid  out  ring_clk  2000.0        202.6       1797.4        0.0          118.2      118.2
u_slice0  ring_rst_n      inp  ring_clk  2000.0        483.0       1517.0        0.0          231.5      231.5
u_slice0  rst_n           inp  clk       664.0         472.7       191.3         30.0         224.3      194.3
u_slice0  scan_in         inp  clk                                               0.0          89.9       89.9
u_slice0  scan_out        out  clk                                               0.0          127.9      127.9
u_slice0  scan_out        out  ring_clk                                          0.0          106.9      106.9
u_slice1  bcast_count     inp  clk       664.0         459.7       204.3         30.0         217.1      187.1
u_slice1  bcast_first     inp  clk       664.0         408.3       255.7         30.0         191.8      161.8
u_slice1  bcast_idx       inp  clk       664.0         479.0       185.0         30.0         209.9      179.9
u_slice1  bcast_last      inp  clk       664.0         402.7       261.3         30.0         187.5      157.5
u_slice1  bcast_live      inp  clk       664.0         442.9       221.1         30.0         200.7      170.7
u_slice1  bcast_lower     inp  clk       664.0         459.5       204.5         30.0         180.6      150.6
u_slice1  bcast_mode      inp  clk       664.0         389.8       274.2         30.0         183.2      153.2
u_slice1  bcast_row       inp  clk       664.0         423.8       240.2         30.0         199.0      169.0
u_slice1  bcast_seq       inp  clk       664.0         457.5       206.5         30.0         189.0      159.0
u_slice1  bcast_step      inp  clk       664.0         431.5       232.5         30.0         179.6      149.6
u_slice1  bcast_upper     inp  clk       664.0         501.2       162.8         30.0         181.6      151.6
u_slice1  bcast_valid     inp  clk       664.0         423.3       240.7         30.0         212.4      182.4
u_slice1  crd_lane        out  clk       664.0         485.5       178.5         0.0          206.7      206.7
u_slice1  crd_pass        out  clk       664.0         411.8       252.2         0.0          216.0      216.0
u_slice1  dead_count      out  clk       664.0         483.7       180.3         0.0          206.9      206.9
u_slice1  ins_idx         inp  clk       664.0         463.4       200.6         30.0         205.3      175.3
u_slice1  ins_key         inp  clk       664.0         459.5       204.5         30.0         176.3      146.3
u_slice1  ins_payload     inp  clk       664.0         459.4       204.6         30.0         182.9      152.9
u_slice1  ins_row         inp  clk       664.0         443.9       220.1         30.0         205.3      175.3
u_slice1  ins_valid       inp  clk       664.0         413.2       250.8         30.0         209.9      179.9
u_slice1  match_hit       out  clk       664.0         69.9        594.1         0.0          39.0       39.0
u_slice1  match_key       out  clk       664.0         86.4        577.6         0.0          30.0       30.0
u_slice1  match_last      out  clk       664.0         9.5         654.5         0.0          17.3       17.3
u_slice1  match_offset    out  clk       664.0         87.7        576.3         0.0          32.0       32.0
u_slice1  match_payload   out  clk       664.0         97.3        566.7         0.0          28.8       28.8
u_slice1  match_ready     inp  clk       664.0         115.8       548.2         30.0         58.5       28.5
u_slice1  match_valid     out  clk       664.0         331.6       332.4         0.0          31.5       31.5
u_slice1  ring_in_data    inp  ring_clk  2000.0        372.0       1628.0        0.0          116.0      116.0
u_slice1  ring_in_valid   inp  ring_clk  2000.0        224.1       1775.9        0.0          110.9      110.9
u_slice1  ring_out_data   out  ring_clk  2000.0        232.7       1767.3        0.0          118.4      118.4
u_slice1  ring_out_valid  out  ring_clk  2000.0        224.9       1775.1        0.0          140.9      140.9
u_slice1  ring_rst_n      inp  ring_clk  2000.0        249.3       1750.7        0.0          112.4      112.4
u_slice1  rst_n           inp  clk       664.0         314.6       349.4         30.0         150.6      120.6
u_slice1  scan_in         inp  clk                                               0.0          152.5      152.5
u_slice1  scan_out        out  clk                                               0.0          117.5      117.5
u_slice1  scan_out        out  ring_clk                                          0.0          112.7      112.7
u_slice2  bcast_count     inp  clk       664.0         206.8       457.2         30.0         83.9       53.9
u_slice2  bcast_first     inp  clk       664.0         151.9       512.1         30.0         56.8       26.8
u_slice2  bcast_idx       inp  clk       664.0         196.2       467.8         30.0         79.2       49.2
u_slice2  bcast_last      inp  clk       664.0         149.8       514.2         30.0         56.0       26.0
u_slice2  bcast_live      inp  clk       664.0         239.3       424.7         30.0         85.1       55.1
u_slice2  bcast_lower     inp  clk       664.0         220.6       443.4         30.0         59.1       29.1
u_slice2  bcast_mode      inp  clk       664.0         157.9       506.1         30.0         61.4       31.4
u_slice2  bcast_row       inp  clk       664.0         222.5       441.5         30.0         76.3       46.3
u_slice2  bcast_seq       inp  clk       664.0         243.6       420.4         30.0         86.2       56.2
u_slice2  bcast_step      inp  clk       664.0         212.7       451.3         30.0         57.6       27.6
u_slice2  bcast_upper     inp  clk       664.0         231.6       432.4         30.0         60.8       30.8
u_slice2  bcast_valid     inp  clk       664.0         192.0       472.0         30.0         78.7       48.7
u_slice2  crd_lane        out  clk       664.0         161.1       502.9         0.0          57.4       57.4
u_slice2  crd_pass        out  clk       664.0         179.1       484.9         0.0          79.2       79.2
u_slice2  dead_count      out  clk       664.0         168.2       495.8         0.0          54.0       54.0
u_slice2  ins_idx         inp  clk       664.0         205.9       458.1         30.0         81.9       51.9
u_slice2  ins_key         inp  clk       664.0         251.0       413.0         30.0         88.9       58.9
u_slice2  ins_payload     inp  clk       664.0         248.5       415.5         30.0         87.0       57.0
u_slice2  ins_row         inp  clk       664.0         180.2       483.8         30.0         78.2       48.2
u_slice2  ins_valid       inp  clk       664.0         180.5       483.5         30.0         82.8       52.8
u_slice2  match_hit       out  clk       664.0         336.4       327.6         0.0          216.2      216.2
u_slice2  match_key       out  clk       664.0         397.1       266.9         0.0          141.4      141.4
u_slice2  match_last      out  clk       664.0         361.3       302.7         0.0          245.4      245.4
u_slice2  match_offset    out  clk       664.0         357.0       307.0         0.0          164.0      164.0
u_slice2  match_payload   out  clk       664.0         369.2       294.8         0.0          148.1      148.1
u_slice2  match_ready     inp  clk       664.0         481.2       182.8         30.0         235.4      205.4
u_slice2  match_valid     out  clk       664.0         643.1       20.9          0.0          193.3      193.3
u_slice2  ring_in_data    inp  ring_clk  2000.0        365.0       1635.0        0.0          131.7      131.7
u_slice2  ring_in_valid   inp  ring_clk  2000.0        246.9       1753.1        0.0          129.2      129.2
u_slice2  ring_out_data   out  ring_clk  2000.0        251.0       1749.0        0.0          115.5      115.5
u_slice2  ring_out_valid  out  ring_clk  2000.0        222.2       1777.8        0.0          132.2      132.2
u_slice2  ring_rst_n      inp  ring_clk  2000.0        482.7       1517.3        0.0          231.3      231.3
u_slice2  rst_n           inp  clk       664.0         472.5       191.5         30.0         224.1      194.1
u_slice2  scan_in         inp  clk                                               0.0          144.6      144.6
u_slice2  scan_out        out  clk                                               0.0          140.7      140.7
u_slice2  scan_out        out  ring_clk                                          0.0          127.0      127.0
u_slice3  bcast_count     inp  clk       664.0         458.6       205.4         30.0         216.0      186.0
u_slice3  bcast_first     inp  clk       664.0         407.0       257.0         30.0         190.6      160.6
u_slice3  bcast_idx       inp  clk       664.0         477.6       186.4         30.0         209.0      179.0
u_slice3  bcast_last      inp  clk       664.0         402.0       262.0         30.0         186.8      156.8
u_slice3  bcast_live      inp  clk       664.0         442.2       221.8         30.0         197.8      167.8
u_slice3  bcast_lower     inp  clk       664.0         456.4       207.6         30.0         179.3      149.3
u_slice3  bcast_mode      inp  clk       664.0         389.4       274.6         30.0         182.8      152.8
u_slice3  bcast_row       inp  clk       664.0         422.2       241.8         30.0         197.6      167.6
u_slice3  bcast_seq       inp  clk       664.0         454.9       209.1         30.0         188.0      158.0
u_slice3  bcast_step      inp  clk       664.0         427.7       236.3         30.0         176.4      146.4
u_slice3  bcast_upper     inp  clk       664.0         500.3       163.7         30.0         178.5      148.5
u_slice3  bcast_valid     inp  clk       664.0         420.3       243.7         30.0         209.7      179.7
u_slice3  crd_lane        out  clk       664.0         480.5       183.5         0.0          190.1      190.1
u_slice3  crd_pass        out  clk       664.0         398.0       266.0         0.0          215.2      215.2
u_slice3  dead_count      out  clk       664.0         501.9       162.1         0.0          192.0      192.0
u_slice3  ins_idx         inp  clk       664.0         462.4       201.6         30.0         208.7      178.7
u_slice3  ins_key         inp  clk       664.0         473.0       191.0         30.0         176.6      146.6
u_slice3  ins_payload     inp  clk       664.0         503.0       161.0         30.0         194.9      164.9
u_slice3  ins_row         inp  clk       664.0         445.0       219.0         30.0         206.0      176.0
u_slice3  ins_valid       inp  clk       664.0         414.2       249.8         30.0         210.8      180.8
u_slice3  match_hit       out  clk       664.0         14.4        649.6         0.0          20.1       20.1
u_slice3  match_key       out  clk       664.0         88.3        575.7         0.0          20.2       20.2
u_slice3  match_last      out  clk       664.0         3.8         660.2         0.0          16.9       16.9
u_slice3  match_offset    out  clk       664.0         67.4        596.6         0.0          27.4       27.4
u_slice3  match_payload   out  clk       664.0         81.7        582.3         0.0          21.1       21.1
u_slice3  match_ready     inp  clk       664.0         220.3       443.7         30.0         113.2      83.2
u_slice3  match_valid     out  clk       664.0         415.4       248.6         0.0          50.7       50.7
u_slice3  ring_in_data    inp  ring_clk  2000.0        389.8       1610.2        0.0          120.2      120.2
u_slice3  ring_in_valid   inp  ring_clk  2000.0        225.7       1774.3        0.0          118.5      118.5
u_slice3  ring_out_data   out  ring_clk  2000.0        129.5       1870.5        0.0          26.9       26.9
u_slice3  ring_out_valid  out  ring_clk  2000.0        115.1       1884.9        0.0          52.8       52.8
u_slice3  ring_rst_n      inp  ring_clk  2000.0        248.8       1751.2        0.0          112.0      112.0
u_slice3  rst_n           inp  clk       664.0         314.2       349.8         30.0         150.2      120.2
u_slice3  scan_in         inp  clk                                               0.0          145.8      145.8
u_slice3  scan_out        out  clk                                               0.0          129.1      129.1
u_slice3  scan_out        out  ring_clk                                          0.0          114.6      114.6
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========

2. Shift mode
=============

The table holds 202 port groups, of which 0 miss a budget.

========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
Instance  Port            Dir  Clock     Setup budget  Setup flat  Setup margin  Hold budget  Hold flat  Hold margin
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
u_ingest  bcast_count     out  clk       5000.0        384.3       4615.7        0.0          44.0       44.0
u_ingest  bcast_first     out  clk       5000.0        376.0       4624.0        0.0          39.9       39.9
u_ingest  bcast_idx       out  clk       5000.0        476.7       4523.3        0.0          76.4       76.4
u_ingest  bcast_last      out  clk       5000.0        375.7       4624.3        0.0          41.2       41.2
u_ingest  bcast_live      out  clk       5000.0        435.6       4564.4        0.0          66.2       66.2
u_ingest  bcast_lower     out  clk       5000.0        413.6       4586.4        0.0          23.7       23.7
u_ingest  bcast_mode      out  clk       5000.0        369.0       4631.0        0.0          49.6       49.6
u_ingest  bcast_row       out  clk       5000.0        440.8       4559.2        0.0          75.3       75.3
u_ingest  bcast_seq       out  clk       5000.0        424.6       4575.4        0.0          50.4       50.4
u_ingest  bcast_step      out  clk       5000.0        416.2       4583.8        0.0          36.7       36.7
u_ingest  bcast_upper     out  clk       5000.0        493.8       4506.2        0.0          22.4       22.4
u_ingest  bcast_valid     out  clk       5000.0        347.9       4652.1        0.0          36.7       36.7
u_ingest  crd0_lane       inp  clk       5000.0        185.7       4814.3        0.0          79.2       79.2
u_ingest  crd0_pass       inp  clk       5000.0        139.5       4860.5        0.0          84.4       84.4
u_ingest  crd1_lane       inp  clk       5000.0        478.6       4521.4        0.0          223.5      223.5
u_ingest  crd1_pass       inp  clk       5000.0        399.3       4600.7        0.0          237.6      237.6
u_ingest  crd2_lane       inp  clk       5000.0        183.2       4816.8        0.0          77.7       77.7
u_ingest  crd2_pass       inp  clk       5000.0        187.8       4812.2        0.0          108.1      108.1
u_ingest  crd3_lane       inp  clk       5000.0        501.8       4498.2        0.0          217.9      217.9
u_ingest  crd3_pass       inp  clk       5000.0        403.6       4596.4        0.0          242.4      242.4
u_ingest  dead0_count     inp  clk       5000.0        184.4       4815.6        0.0          78.7       78.7
u_ingest  dead0_valid     inp  clk       5000.0        160.3       4839.7        0.0          84.7       84.7
u_ingest  dead1_count     inp  clk       5000.0        494.2       4505.8        0.0          230.1      230.1
u_ingest  dead2_count     inp  clk       5000.0        186.3       4813.7        0.0          77.9       77.9
u_ingest  dead3_count     inp  clk       5000.0        503.9       4496.1        0.0          223.6      223.6
u_ingest  inner_key       inp  clk       5000.0        383.4       4616.6        0.0          14.9       14.9
u_ingest  inner_last      inp  clk       5000.0        381.2       4618.8        0.0          15.0       15.0
u_ingest  inner_payload   inp  clk       5000.0        382.2       4617.8        0.0          13.7       13.7
u_ingest  inner_ready     out  clk       5000.0        302.4       4697.6        0.0          66.1       66.1
u_ingest  inner_valid     inp  clk       5000.0        377.9       4622.1        0.0          14.5       14.5
u_ingest  ins_idx         out  clk       5000.0        487.8       4512.2        0.0          27.4       27.4
u_ingest  ins_key         out  clk       5000.0        424.0       4576.0        0.0          29.3       29.3
u_ingest  ins_payload     out  clk       5000.0        466.5       4533.5        0.0          44.0       44.0
u_ingest  ins_row         out  clk       5000.0        487.9       4512.1        0.0          75.0       75.0
u_ingest  ins_valid       out  clk       5000.0        363.6       4636.4        0.0          29.9       29.9
u_ingest  orec_key        out  clk       5000.0        430.7       4569.3        0.0          156.5      156.5
u_ingest  orec_last       out  clk       5000.0        440.4       4559.6        0.0          238.6      238.6
u_ingest  orec_mode       out  clk       5000.0        406.2       4593.8        0.0          217.4      217.4
u_ingest  orec_payload    out  clk       5000.0        427.9       4572.1        0.0          187.2      187.2
u_ingest  orec_present    out  clk       5000.0        413.4       4586.6        0.0          223.0      223.0
u_ingest  orec_seq        out  clk       5000.0        413.4       4586.6        0.0          192.4      192.4
u_ingest  orec_valid      out  clk       5000.0        568.2       4431.8        0.0          226.6      226.6
u_ingest  outer_key       inp  clk       5000.0        383.1       4616.9        0.0          13.9       13.9
u_ingest  outer_last      inp  clk       5000.0        384.6       4615.4        0.0          16.7       16.7
u_ingest  outer_payload   inp  clk       5000.0        383.7       4616.3        0.0          14.9       14.9
u_ingest  outer_ready     out  clk       5000.0        307.0       4693.0        0.0          68.8       68.8
u_ingest  outer_valid     inp  clk       5000.0        383.6       4616.4        0.0          17.1       17.1
u_ingest  ret_valid       inp  clk       5000.0        489.3       4510.7        0.0          297.7      297.7
u_ingest  ring_in_data    inp  ring_clk  5000.0        683.0       4317.0        0.0          188.4      188.4
u_ingest  ring_in_valid   inp  ring_clk  5000.0        442.6       4557.4        0.0          222.6      222.6
u_ingest  ring_out_data   out  ring_clk  5000.0        453.6       4546.4        0.0          137.5      137.5
u_ingest  ring_out_valid  out  ring_clk  5000.0        290.9       4709.1        0.0          153.8      153.8
u_ingest  ring_rst_n      inp  ring_clk  5000.0        637.7       4362.3        0.0          307.8      307.8
u_ingest  rst_n           inp  clk       5000.0        532.9       4467.1        0.0          294.0      294.0
u_ingest  scan_in         inp  clk       6000.0        5251.3      748.7         0.0          129.5      129.5
u_ingest  scan_out        out  clk       6000.0        5154.9      845.1         0.0          173.8      173.8
u_ingest  scan_out        out  ring_clk  6000.0        5187.8      812.2         0.0          190.2      190.2
u_slice0  bcast_count     inp  clk       5000.0        267.4       4732.6        30.0         114.2      84.2
u_slice0  bcast_first     inp  clk       5000.0        213.3       4786.7        30.0         87.4       57.4
u_slice0  bcast_idx       inp  clk       5000.0        200.5       4799.5        30.0         83.2       53.2
u_slice0  bcast_last      inp  clk       5000.0        209.0       4791.0        30.0         85.6       55.6
u_slice0  bcast_live      inp  clk       5000.0        238.7       4761.3        30.0         68.7       38.7
u_slice0  bcast_lower     inp  clk       5000.0        261.7       4738.3        30.0         56.9       26.9
u_slice0  bcast_mode      inp  clk       5000.0        218.7       4781.3        30.0         92.0       62.0
u_slice0  bcast_row       inp  clk       5000.0        239.8       4760.2        30.0         80.6       50.6
u_slice0  bcast_seq       inp  clk       5000.0        264.0       4736.0        30.0         96.2       66.2
u_slice0  bcast_step      inp  clk       5000.0        227.5       4772.5        30.0         55.9       25.9
u_slice0  bcast_upper     inp  clk       5000.0        259.8       4740.2        30.0         57.7       27.7
u_slice0  bcast_valid     inp  clk       5000.0        251.2       4748.8        30.0         107.8      77.8
u_slice0  crd_lane        out  clk       5000.0        159.1       4840.9        0.0          62.1       62.1
u_slice0  crd_pass        out  clk       5000.0        162.0       4838.0        0.0          60.2       60.2
u_slice0  dead_count      out  clk       5000.0        164.7       4835.3        0.0          54.2       54.2
u_slice0  dead_valid      out  clk       5000.0        147.1       4852.9        0.0          58.8       58.8
u_slice0  ins_idx         inp  clk       5000.0        204.7       4795.3        30.0         81.5       51.5
u_slice0  ins_key         inp  clk       5000.0        219.8       4780.2        30.0         66.5       36.5
u_slice0  ins_payload     inp  clk       5000.0        216.4       4783.6        30.0         61.6       31.6
u_slice0  ins_row         inp  clk       5000.0        178.3       4821.7        30.0         78.4       48.4
u_slice0  ins_valid       inp  clk       5000.0        179.4       4820.6        30.0         81.8       51.8
u_slice0  match_hit       out  clk       5000.0        188.8       4811.2        0.0          133.8      133.8
u_slice0  match_key       out  clk       5000.0        206.3       4793.7        0.0          90.6       90.6
u_slice0  match_last      out  clk       5000.0        172.2       4827.8        0.0          130.3      130.3
u_slice0  match_offset    out  clk       5000.0        187.9       4812.1        0.0          95.2       95.2
u_slice0  match_payload   out  clk       5000.0        263.9       4736.1        0.0          111.5      111.5
u_slice0  match_ready     inp  clk       5000.0        278.1       4721.9        30.0         150.7      120.7
u_slice0  match_valid     out  clk       5000.0        546.7       4453.3        0.0          152.8      152.8
u_slice0  ring_in_data    inp  ring_clk  5000.0        541.5       4458.5        0.0          227.7      227.7
u_slice0  ring_in_valid   inp  ring_clk  5000.0        290.6       4709.4        0.0          167.5      167.5
u_slice0  ring_out_data   out  ring_clk  5000.0        243.1       4756.9        0.0          107.7      107.7
u_slice0  ring_out_valid  out  ring_clk  5000.0        202.6       4797.4        0.0          118.2      118.2
u_slice0  ring_rst_n      inp  ring_clk  5000.0        483.0       4517.0        0.0          231.5      231.5
u_slice0  rst_n           inp  clk       5000.0        472.7       4527.3        30.0         224.3      194.3
u_slice0  scan_in         inp  clk       6000.0        5323.8      676.2         0.0          89.9       89.9
u_slice0  scan_out        out  clk       6000.0        5110.4      889.6         0.0          127.9      127.9
u_slice0  scan_out        out  ring_clk  6000.0        5060.2      939.8         0.0          106.9      106.9
u_slice1  bcast_count     inp  clk       5000.0        459.7       4540.3        30.0         217.1      187.1
u_slice1  bcast_first     inp  clk       5000.0        408.3       4591.7        30.0         191.8      161.8
u_slice1  bcast_idx       inp  clk       5000.0        479.0       4521.0        30.0         209.9      179.9
u_slice1  bcast_last      inp  clk       5000.0        402.7       4597.3        30.0         187.5      157.5
u_slice1  bcast_live      inp  clk       5000.0        442.9       4557.1        30.0         200.7      170.7
u_slice1  bcast_lower     inp  clk       5000.0        459.5       4540.5        30.0         180.6      150.6
u_slice1  bcast_mode      inp  clk       5000.0        389.8       4610.2        30.0         183.2      153.2
u_slice1  bcast_row       inp  clk       5000.0        423.8       4576.2        30.0         199.0      169.0
u_slice1  bcast_seq       inp  clk       5000.0        457.5       4542.5        30.0         189.0      159.0
u_slice1  bcast_step      inp  clk       5000.0        431.5       4568.5        30.0         179.6      149.6
u_slice1  bcast_upper     inp  clk       5000.0        501.2       4498.8        30.0         181.6      151.6
u_slice1  bcast_valid     inp  clk       5000.0        423.3       4576.7        30.0         212.4      182.4
u_slice1  crd_lane        out  clk       5000.0        485.5       4514.5        0.0          206.7      206.7
u_slice1  crd_pass        out  clk       5000.0        411.8       4588.2        0.0          216.0      216.0
u_slice1  dead_count      out  clk       5000.0        483.7       4516.3        0.0          206.9      206.9
u_slice1  ins_idx         inp  clk       5000.0        463.4       4536.6        30.0         205.3      175.3
u_slice1  ins_key         inp  clk       5000.0        459.5       4540.5        30.0         176.3      146.3
u_slice1  ins_payload     inp  clk       5000.0        459.4       4540.6        30.0         182.9      152.9
u_slice1  ins_row         inp  clk       5000.0        443.9       4556.1        30.0         205.3      175.3
u_slice1  ins_valid       inp  clk       5000.0        413.2       4586.8        30.0         209.9      179.9
u_slice1  match_hit       out  clk       5000.0        69.9        4930.1        0.0          39.0       39.0
u_slice1  match_key       out  clk       5000.0        86.4        4913.6        0.0          30.0       30.0
u_slice1  match_last      out  clk       5000.0        9.5         4990.5        0.0          17.3       17.3
u_slice1  match_offset    out  clk       5000.0        87.7        4912.3        0.0          32.0       32.0
u_slice1  match_payload   out  clk       5000.0        97.3        4902.7        0.0          28.8       28.8
u_slice1  match_ready     inp  clk       5000.0        115.8       4884.2        30.0         58.5       28.5
u_slice1  match_valid     out  clk       5000.0        331.6       4668.4        0.0          31.5       31.5
u_slice1  ring_in_data    inp  ring_clk  5000.0        372.0       4628.0        0.0          116.0      116.0
u_slice1  ring_in_valid   inp  ring_clk  5000.0        224.1       4775.9        0.0          110.9      110.9
u_slice1  ring_out_data   out  ring_clk  5000.0        232.7       4767.3        0.0          118.4      118.4
u_slice1  ring_out_valid  out  ring_clk  5000.0        224.9       4775.1        0.0          140.9      140.9
u_slice1  ring_rst_n      inp  ring_clk  5000.0        249.3       4750.7        0.0          112.4      112.4
u_slice1  rst_n           inp  clk       5000.0        314.6       4685.4        30.0         150.6      120.6
u_slice1  scan_in         inp  clk       6000.0        5354.0      646.0         0.0          152.5      152.5
u_slice1  scan_out        out  clk       6000.0        5033.6      966.4         0.0          117.5      117.5
u_slice1  scan_out        out  ring_clk  6000.0        5081.4      918.6         0.0          112.7      112.7
u_slice2  bcast_count     inp  clk       5000.0        206.8       4793.2        30.0         83.9       53.9
u_slice2  bcast_first     inp  clk       5000.0        151.9       4848.1        30.0         56.8       26.8
u_slice2  bcast_idx       inp  clk       5000.0        196.2       4803.8        30.0         79.2       49.2
u_slice2  bcast_last      inp  clk       5000.0        149.8       4850.2        30.0         56.0       26.0
u_slice2  bcast_live      inp  clk       5000.0        239.3       4760.7        30.0         85.1       55.1
u_slice2  bcast_lower     inp  clk       5000.0        220.6       4779.4        30.0         59.1       29.1
u_slice2  bcast_mode      inp  clk       5000.0        157.9       4842.1        30.0         61.4       31.4
u_slice2  bcast_row       inp  clk       5000.0        222.5       4777.5        30.0         76.3       46.3
u_slice2  bcast_seq       inp  clk       5000.0        243.6       4756.4        30.0         86.2       56.2
u_slice2  bcast_step      inp  clk       5000.0        212.7       4787.3        30.0         57.6       27.6
u_slice2  bcast_upper     inp  clk       5000.0        231.6       4768.4        30.0         60.8       30.8
u_slice2  bcast_valid     inp  clk       5000.0        192.0       4808.0        30.0         78.7       48.7
u_slice2  crd_lane        out  clk       5000.0        161.1       4838.9        0.0          57.4       57.4
u_slice2  crd_pass        out  clk       5000.0        179.1       4820.9        0.0          79.2       79.2
u_slice2  dead_count      out  clk       5000.0        168.2       4831.8        0.0          54.0       54.0
u_slice2  ins_idx         inp  clk       5000.0        205.9       4794.1        30.0         81.9       51.9
u_slice2  ins_key         inp  clk       5000.0        251.0       4749.0        30.0         88.9       58.9
u_slice2  ins_payload     inp  clk       5000.0        248.5       4751.5        30.0         87.0       57.0
u_slice2  ins_row         inp  clk       5000.0        180.2       4819.8        30.0         78.2       48.2
u_slice2  ins_valid       inp  clk       5000.0        180.5       4819.5        30.0         82.8       52.8
u_slice2  match_hit       out  clk       5000.0        336.4       4663.6        0.0          216.2      216.2
u_slice2  match_key       out  clk       5000.0        397.1       4602.9        0.0          141.4      141.4
u_slice2  match_last      out  clk       5000.0        361.3       4638.7        0.0          245.4      245.4
u_slice2  match_offset    out  clk       5000.0        357.0       4643.0        0.0          164.0      164.0
u_slice2  match_payload   out  clk       5000.0        369.2       4630.8        0.0          148.1      148.1
u_slice2  match_ready     inp  clk       5000.0        481.2       4518.8        30.0         235.4      205.4
u_slice2  match_valid     out  clk       5000.0        643.1       4356.9        0.0          193.3      193.3
u_slice2  ring_in_data    inp  ring_clk  5000.0        365.0       4635.0        0.0          131.7      131.7
u_slice2  ring_in_valid   inp  ring_clk  5000.0        246.9       4753.1        0.0          129.2      129.2
u_slice2  ring_out_data   out  ring_clk  5000.0        251.0       4749.0        0.0          115.5      115.5
u_slice2  ring_out_valid  out  ring_clk  5000.0        222.2       4777.8        0.0          132.2      132.2
u_slice2  ring_rst_n      inp  ring_clk  5000.0        482.7       4517.3        0.0          231.3      231.3
u_slice2  rst_n           inp  clk       5000.0        472.5       4527.5        30.0         224.1      194.1
u_slice2  scan_in         inp  clk       6000.0        5304.6      695.4         0.0          144.6      144.6
u_slice2  scan_out        out  clk       6000.0        5102.1      897.9         0.0          140.7      140.7
u_slice2  scan_out        out  ring_clk  6000.0        5121.4      878.6         0.0          127.0      127.0
u_slice3  bcast_count     inp  clk       5000.0        458.6       4541.4        30.0         216.0      186.0
u_slice3  bcast_first     inp  clk       5000.0        407.0       4593.0        30.0         190.6      160.6
u_slice3  bcast_idx       inp  clk       5000.0        477.6       4522.4        30.0         209.0      179.0
u_slice3  bcast_last      inp  clk       5000.0        402.0       4598.0        30.0         186.8      156.8
u_slice3  bcast_live      inp  clk       5000.0        442.2       4557.8        30.0         197.8      167.8
u_slice3  bcast_lower     inp  clk       5000.0        456.4       4543.6        30.0         179.3      149.3
u_slice3  bcast_mode      inp  clk       5000.0        389.4       4610.6        30.0         182.8      152.8
u_slice3  bcast_row       inp  clk       5000.0        422.2       4577.8        30.0         197.6      167.6
u_slice3  bcast_seq       inp  clk       5000.0        454.9       4545.1        30.0         188.0      158.0
u_slice3  bcast_step      inp  clk       5000.0        427.7       4572.3        30.0         176.4      146.4
u_slice3  bcast_upper     inp  clk       5000.0        500.3       4499.7        30.0         178.5      148.5
u_slice3  bcast_valid     inp  clk       5000.0        420.3       4579.7        30.0         209.7      179.7
u_slice3  crd_lane        out  clk       5000.0        480.5       4519.5        0.0          190.1      190.1
u_slice3  crd_pass        out  clk       5000.0        398.0       4602.0        0.0          215.2      215.2
u_slice3  dead_count      out  clk       5000.0        501.9       4498.1        0.0          192.0      192.0
u_slice3  ins_idx         inp  clk       5000.0        462.4       4537.6        30.0         208.7      178.7
u_slice3  ins_key         inp  clk       5000.0        473.0       4527.0        30.0         176.6      146.6
u_slice3  ins_payload     inp  clk       5000.0        503.0       4497.0        30.0         194.9      164.9
u_slice3  ins_row         inp  clk       5000.0        445.0       4555.0        30.0         206.0      176.0
u_slice3  ins_valid       inp  clk       5000.0        414.2       4585.8        30.0         210.8      180.8
u_slice3  match_hit       out  clk       5000.0        14.4        4985.6        0.0          20.1       20.1
u_slice3  match_key       out  clk       5000.0        88.3        4911.7        0.0          20.2       20.2
u_slice3  match_last      out  clk       5000.0        3.8         4996.2        0.0          16.9       16.9
u_slice3  match_offset    out  clk       5000.0        67.4        4932.6        0.0          27.4       27.4
u_slice3  match_payload   out  clk       5000.0        81.7        4918.3        0.0          21.1       21.1
u_slice3  match_ready     inp  clk       5000.0        220.3       4779.7        30.0         113.2      83.2
u_slice3  match_valid     out  clk       5000.0        415.4       4584.6        0.0          50.7       50.7
u_slice3  ring_in_data    inp  ring_clk  5000.0        389.8       4610.2        0.0          120.2      120.2
u_slice3  ring_in_valid   inp  ring_clk  5000.0        225.7       4774.3        0.0          118.5      118.5
u_slice3  ring_out_data   out  ring_clk  5000.0        129.5       4870.5        0.0          26.9       26.9
u_slice3  ring_out_valid  out  ring_clk  5000.0        115.1       4884.9        0.0          52.8       52.8
u_slice3  ring_rst_n      inp  ring_clk  5000.0        248.8       4751.2        0.0          112.0      112.0
u_slice3  rst_n           inp  clk       5000.0        314.2       4685.8        30.0         150.2      120.2
u_slice3  scan_in         inp  clk       6000.0        5330.9      669.1         0.0          145.8      145.8
u_slice3  scan_out        out  clk       6000.0        5077.4      922.6         0.0          129.1      129.1
u_slice3  scan_out        out  ring_clk  6000.0        5097.0      903.0         0.0          114.6      114.6
========  ==============  ===  ========  ============  ==========  ============  ===========  =========  ===========
