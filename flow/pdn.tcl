# ---------------------------------------------------------------------------
# pdn.tcl    Power grid from M1 rails to M9 pins
# ---------------------------------------------------------------------------

source flow/load.tcl
read_checkpoint 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc microns {value} { return [expr {double($value) / $::dbu}] }

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------------------
# M7 columns
# ---------------------------------------------------------------------------

# Two VDD and VSS column pairs in every gap between the reserved bands,
# found from the routing blockages of the floorplan. Each edge strip
# outside the outer bands gets a pair too, because its cells were fed only
# sideways through M6 across the band and held the worst drop.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} { lappend bands [list [$box xMin] [$box xMax]] }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] < 2} { error "no reserved $reserved_layer bands in the floorplan" }
set band_period [microns [expr {[lindex $bands 1 0] - [lindex $bands 0 0]}]]
set band_width  [microns [expr {[lindex $bands 0 1] - [lindex $bands 0 0]}]]
set gap_centre  [expr {[microns [lindex $bands 0 1]] + ($band_period - $band_width) / 2.0}]
set pair_width  [expr {2 * $m7_column_width + $m7_column_spacing}]
set pair_shift  [expr {($band_period - $band_width) / 4.0}]
set m7_offset   [expr {$gap_centre - [microns [$core xMin]] - $pair_width / 2.0}]
set m7_offsets  [list [expr {$m7_offset - $pair_shift}] [expr {$m7_offset + $pair_shift}]]
set west_offset [expr {[microns [lindex $bands 0 0]] - [microns [$core xMin]] - $pair_width - $m7_band_clearance}]
set east_offset [expr {[microns [lindex $bands end 1]] - [microns [$core xMin]] + $m7_band_clearance}]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# M8 straps lie on every second M6 strap of their net. The M7 columns run
# the full height, so every M6 strap gets its own via to M7.
set m6_spacing [expr {$m6_pitch / 2.0 - $m6_width}]
set m8_offset  [expr {$m6_offset + ($m6_width - $m8_width) / 2.0}]
set m8_spacing [expr {$m6_pitch / 2.0 - $m8_width}]
set m9_spacing [expr {$m9_pitch / 2.0 - $m9_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
foreach offset $m7_offsets {
    add_pdn_stripe -grid core -layer M7 -width $m7_column_width -spacing $m7_column_spacing \
        -pitch $band_period -offset $offset -number_of_straps [expr {[llength $bands] - 1}]
}
foreach offset [list $west_offset $east_offset] {
    add_pdn_stripe -grid core -layer M7 -width $m7_column_width -spacing $m7_column_spacing \
        -pitch $band_period -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro, joined to the M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_supply_pins
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_checkpoint 3_pdn
