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

# A pair of M5 straps on a partition's pin edge, with its vias down to the rails and up to M6,
# shuts in the pins there (292 router violations at the MAC partition's edge). The pairs are
# therefore shifted so that both columns' pin edges fall near the middle of the 5.09 um between
# two pairs.
source [file join [file dirname [info script]] geometry.tcl]
set geometry [slice_geometry]
set pitch 5.4
set pair [expr {2 * 0.12 + 0.072}]
set west_phase [expr {fmod([dict get $geometry spine_west] - [dict get $geometry margin], $pitch)}]
set east_phase [expr {fmod([dict get $geometry spine_east] - [dict get $geometry margin], $pitch)}]
set apart [expr {fmod($east_phase - $west_phase + $pitch, $pitch)}]
set middle [expr {$apart <= $pitch / 2 ? $west_phase + $apart / 2 : $east_phase + ($pitch - $apart) / 2}]
set offset [expr {fmod($middle - $pair - ($pitch - $pair) / 2 + 2 * $pitch, $pitch)}]
set offset [expr {round($offset / 0.048) * 0.048}]
puts [format "pdn: M5 pairs at %.3f um from the core edge and every %.1f um" $offset $pitch]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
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
# The register files bring their supplies on M4 stripes. Each counts 3 mW, and with the core
# grid's M5 pairs every 5.4 um alone the io hold buffer's register files dropped 2.89% of the
# supply on the link-rate run, against the top's 2.0%. M5 straps every 1.08 um over them take the
# stripes to the M6 straps, as in the partitions.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
