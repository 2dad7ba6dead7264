# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own area has the partitions' grid: rails on M1 and M2, vertical straps on M5 and
# horizontal straps on M6. Vertical M7 straps run over the whole die, partitions included; they
# carry the feed points that stand for the bridge's grid above.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays break the kit's via spacing rule, hence the wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# PARTITION GRID
# Each partition's grid ends in its M6 straps, which are its supply pins; the M7 straps above
# pick them up wherever they cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ide_lane ide_mac}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# REGISTER FILE GRID
# The register files bring their supplies on M4 stripes, which the M5 straps pick up.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid regfiles -layers {M4 M5}
