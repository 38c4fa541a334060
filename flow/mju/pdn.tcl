# =============================================================================
# pdn.tcl - mju power mesh from M1 rails to M9
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------

# Rails and M5/M6 straps serve the top's rows in the channels and the east
# column. M7 crosses every partition to reach its M6 supply pins, and the M8
# and M9 mesh is fed at the bump points.
#
# M8 and M9 carry no signal, and the kit gives them the resistance of M7,
# so they are nearly as dense as their rules allow: 1.96 um straps (the
# deck's maximum width check is 2 um) with 1.04 um gaps (over the 1 um
# wide-metal spacing). On the former 24 um pitch the
# partitions' supply pins read 33 to 43 mV of drop in S5, against the top's
# 14 mV share. The 6 um pitch keeps a strap under every bump point of the
# 24 um mesh. With 1.7 um straps, M8 and M9 gave 12 of the 18.6 mV that the
# key register file read on VSS in S13, spreading current from bumps up to
# 37 um away.
define_pdn_grid -name top -voltage_domains CORE -pins M9

#   layer  width   spacing  pitch   offset
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.960 -spacing 1.040 -pitch  6.00 -offset 5.870
add_pdn_stripe -grid top -layer M9 -width 1.960 -spacing 1.040 -pitch  6.00 -offset 5.870

# Vias above M6 get an explicit cut pitch, because pdngen's default arrays
# break the kit's V6 and V8 spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# The sign-off drop analysis draws a partition's current from its M6 supply
# pins, whose own resistance gave 13 of the 15.7 mV read at u_slice3 in S13
# (VSS, K25e). A second set of M7 straps halfway between the top grid's
# halves the M6 path to the nearest via, 7.5 mV in a trial on the same
# layout.
define_pdn_grid -macro -name partitions -cells {mju_ingest mju_slice} -voltage_domains CORE

#   layer  width   spacing  pitch   offset
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 5.40 -offset 4.700

add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# -----------------------------------------------------------------------------
# Outer store
# -----------------------------------------------------------------------------

# Each register file draws 11.2 mW in the sign-off drop analysis (6.2 mW of
# its own view at the workload's activity and 5 mW for an active SRAM), or
# 16 mA, through 45 M4 supply pins of 8.3 um each. The top grid's 5.4 um M5
# pitch crossed each pin once or twice, so the file hung on a few V4 and V5
# cuts of 11.8 ohm. M5 straps every 0.96 um give each pin eight feeds, and
# M7 straps every 2.4 um over the file take its current to M8. M6 straps
# every 1.08 um join the two, since M5 and M7 run the same way.
define_pdn_grid -macro -name store -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}

#   layer  width   spacing  pitch   offset
add_pdn_stripe -grid store -layer M5 -width 0.120 -spacing 0.360 -pitch 0.96 -offset 0.300
add_pdn_stripe -grid store -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 1.000
add_pdn_stripe -grid store -layer M7 -width 0.544 -spacing 0.256 -pitch 2.40 -offset 0.400

add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}
add_pdn_connect -grid store -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid store -layers {M7 M8}
