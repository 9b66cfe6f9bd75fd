# ---------------------------------------------------------------------------
# floorplan.tcl    Outline, macro row, pins, reserved bands, scan swap
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/scan.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} { return [expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}] }
proc microns {value} { return [expr {double($value) / $::dbu}] }
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# ABC buffers come out, so that repair buffers from the placement instead
remove_buffers

set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] in $macro_masters} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core outline is fixed in the settings. The expected placed area (the
# synthesized cells grown for scan, repair, hold buffers and the clock tree,
# then taps and macros) must fill it to within a point of the plan.
lassign $core_outline core_width core_height
if {[snap $core_width $site_width] != $core_width || [snap $core_height $row_height] != $core_height} {
    error "core outline $core_outline is not on the site grid"
}
set expected_utilization [expr {($cell_area * $placed_growth + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts "expected utilization [format %.2f [expr {100 * $expected_utilization}]]%"
if {abs($expected_utilization - $utilization) > 0.01} {
    error "expected utilization [format %.4f $expected_utilization] is more than a point from $utilization"
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts "cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2,\
      core [format %.3f $core_width] x [format %.3f $core_height] um"

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Macro row
# ---------------------------------------------------------------------------

proc find_macro {name} {
    foreach inst $::macros {
        if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} { return $inst }
    }
    error "no macro instance named $name"
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_top  [microns [$core yMax]]

# The macros' pins lie on the left edge in M4, so each macro is lowered
# onto the M4 track grid. A pin between tracks has no access point, and the
# router then left thousands of violations around the SRAM pins.
set x $core_left
foreach column $macro_columns {
    set x [snap [expr {$x + $macro_channel}] $site_width]
    set top $core_top
    set column_width 0.0
    foreach name $column {
        set inst [find_macro $name]
        set master [$inst getMaster]
        set width  [microns [$master getWidth]]
        set height [microns [$master getHeight]]
        lassign [lindex [macro_pins $master] 0] layer offset
        lassign [track_grid $layer] first pitch
        set y [to_dbu [expr {$top - $height}]]
        set y [expr {$y - (($y + $offset - $first) % $pitch + $pitch) % $pitch}]
        place_macro -macro_name [$inst getName] -location [list $x [microns $y]] \
            -orientation $macro_orientation -exact
        set top [expr {[microns $y] - $macro_stack_gap}]
        set column_width [expr {max($column_width, $width)}]
    }
    set x [expr {$x + $column_width}]
}
check_macros
check_macro_tracks

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

place_pins_by_side

# ---------------------------------------------------------------------------
# Reserved M7 bands
# ---------------------------------------------------------------------------

# Vertical bands at an even pitch, one third of each period, centred in it.
# Widths are whole tracks so that the share of tracks is exactly a third.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set track_pitch [microns [$layer getPitchX]]
set track_offset [microns [lindex [[$block findTrackGrid $layer] getGridX] 0]]
set periods [expr {max(1, round($die_width / $reserved_pitch))}]
set band_tracks [expr {round($die_width / $periods / $track_pitch / 3.0)}]
set period [expr {3 * $band_tracks * $track_pitch}]
set start [expr {($die_width - $periods * $period) / 2.0 + $band_tracks * $track_pitch}]
set start [expr {$track_offset - $track_pitch / 2.0 + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
for {set band 0} {$band < $periods} {incr band} {
    set left [expr {$start + $band * $period}]
    odb::dbObstruction_create $block $layer [to_dbu $left] 0 \
        [to_dbu [expr {$left + $band_tracks * $track_pitch}]] [to_dbu $die_height]
}
puts "$reserved_layer bands: $periods of $band_tracks tracks at [format %.3f $period] um"

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# SI stays open until the chains are stitched after global placement
puts "scan flops swapped: [swap_scan_flops]"

report_stage 2_floorplan
write_checkpoint 2_floorplan
