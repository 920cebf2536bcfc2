add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 is cut into periods of 120 tracks, the first 40 of each reserved for the buses that cross
# the block. A pair of supply straps stands in the middle of every free stretch, so the M6 to
# M8 vias never fall in a reserved band.
set m7_pitch 0.064
set m7_offset 0.016
set band_period [expr {$reserved_period * $m7_pitch}]
set free_middle [expr {$m7_offset + ($reserved_tracks + ($reserved_period - $reserved_tracks - 1) / 2.0) * $m7_pitch}]
set m7_strap_width 0.288
set m7_strap_spacing 0.096
set m7_strap_offset [expr {$free_middle - $m7_strap_width - $m7_strap_spacing / 2.0}]

# The M5 pairs are centred on the die. A pair near a side edge puts its M4 rail vias on the
# side pins, which end 0.192 um inside the edge, so every pair keeps 1 um clear of both sides.
set m5_pitch 5.4
set m5_pair_width [expr {2 * 0.12 + 0.072}]
set m5_count [expr {int(($die_width - 2.0 - $m5_pair_width) / $m5_pitch) + 1}]
set m5_offset [expr {($die_width - ($m5_count - 1) * $m5_pitch - $m5_pair_width) / 2.0}]

# core grid, with the M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset [format %.3f $m5_offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $band_period -offset [format %.3f $m7_strap_offset]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants wider cut spacing above M6 than pdngen's default arrays give
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros draw about 15 W/mm2, fifteen times the logic, so their M5 straps across the M4
# supply rails stand four times closer than the core's.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The core-to-L2 data buses cross the block on the reserved M7 tracks at the chip level, so
# each band is an obstruction over the full height that both routers respect.
set tech [ord::get_db_tech]
set reserved [$tech findLayer $reserved_layer]
set band_width [expr {($reserved_tracks - 1) * $m7_pitch + [$reserved getWidth] / double($dbu)}]
set band_count 0
for {set x [expr {$m7_offset - [$reserved getWidth] / 2.0 / $dbu}]} {$x < $die_width} {set x [expr {$x + $band_period}]} {
  set x_high [expr {min($x + $band_width, $die_width)}]
  odb::dbObstruction_create $block $reserved [expr {round($x * $dbu)}] 0 \
    [expr {round($x_high * $dbu)}] [expr {round($die_height * $dbu)}]
  incr band_count
}
puts [format "reserved %s: %d bands of %.3f um every %.2f um" $reserved_layer $band_count $band_width $band_period]
