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
# M7 stack columns
# ---------------------------------------------------------------------------

# One VDD and one VSS column in the middle of every gap between the
# reserved bands, found from the routing blockages of the floorplan.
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
set stack_spacing 1.0
set m7_offset [expr {fmod($gap_centre - [microns [$core xMin]] - $m7_stack_width - $stack_spacing / 2.0, $band_period)}]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# M8 straps lie on every second M6 strap of their net, so that M7 needs
# only short stacks where the two overlap.
set m6_spacing [expr {$m6_pitch / 2.0 - $m6_width}]
set m8_offset  [expr {$m6_offset + ($m6_width - $m8_width) / 2.0}]
set m8_spacing [expr {$m6_pitch / 2.0 - $m8_width}]
set m9_spacing [expr {$m9_pitch / 2.0 - $m9_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_stack_width -spacing $stack_spacing -pitch $band_period -offset $m7_offset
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
# M7 trimmed to stacks
# ---------------------------------------------------------------------------

# Each M7 column is cut back to the windows under the M8 straps, and the
# M6 vias left outside them are removed.
proc via_layers {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set kept 0
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set columns {}
        set windows {}
        set lower_vias {}
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                switch -- [via_layers $sbox] {
                    {M7 M8} { lappend windows $sbox }
                    {M6 M7} { lappend lower_vias $sbox }
                }
            } elseif {[[$sbox getTechLayer] getName] eq $reserved_layer} {
                lappend columns $sbox
            }
        }
        foreach column $columns {
            set x0 [$column xMin]
            set x1 [$column xMax]
            set spans {}
            foreach window $windows {
                if {[$window xMin] >= $x0 && [$window xMax] <= $x1} {
                    lappend spans [list [$window yMin] [$window yMax]]
                }
            }
            odb::dbSBox_destroy $column
            foreach span $spans {
                odb::dbSBox_create $swire $layer $x0 [lindex $span 0] $x1 [lindex $span 1] STRIPE
                incr kept
            }
            foreach via $lower_vias {
                if {[$via xMin] < $x0 || [$via xMax] > $x1} continue
                set y [expr {([$via yMin] + [$via yMax]) / 2}]
                set inside 0
                foreach span $spans {
                    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { set inside 1 }
                }
                if {!$inside} { odb::dbSBox_destroy $via }
            }
        }
    }
}
puts "$reserved_layer stacks: $kept"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_supply_pins
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_checkpoint 3_pdn
