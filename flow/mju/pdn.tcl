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
define_pdn_grid -name top -voltage_domains CORE -pins M9

#   layer  width   spacing  pitch   offset
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch 24.00 -offset 6.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.600 -pitch 24.00 -offset 6.000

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

define_pdn_grid -macro -name partitions -cells {mju_ingest mju_slice} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# -----------------------------------------------------------------------------
# Outer store
# -----------------------------------------------------------------------------

# The register files' supply pins run along M4, under the top grid's M5
define_pdn_grid -macro -name store -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid store -layers {M4 M5}
