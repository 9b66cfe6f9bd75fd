# ---------------------------------------------------------------------------
# global_place.tcl    Global placement, pins and scan stitching
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/scan.tcl
read_checkpoint 4_taps
set_layers
set_dont_use $dont_use

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# A coarse pass without pins, so that each group is placed by its logic
global_placement -skip_io -overflow $pin_pass_overflow -density $place_density
place_pins_by_side

# Routability mode is off. Its inflation found no better placement in ten
# rounds on this block and doubled the run time of the stage.
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

puts "scan chains: [stitch_scan_chains]"
global_connect
check_constraints

# ---------------------------------------------------------------------------
# Input port buffers
# ---------------------------------------------------------------------------

# Every input that meets logic gets a buffer at its pin, so that the wire
# from the top level drives one known cell. Buffers, inverters and delay
# cells count as buffers already. The buffers are kept through the later
# repairs, which could otherwise remove or resize them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {core_clk fabric_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp $port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue

    # Two microns inside the core, opposite the pin
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin] + 2 * $dbu, min([$core xMax] - 2 * $dbu, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin] + 2 * $dbu, min([$core yMax] - 2 * $dbu, ([$box yMin] + [$box yMax]) / 2))}]
    set index [llength $buffered]
    insert_buffer -buffer_cell $port_buffer_cell -net [sta::find_net [$net getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_buffer_$index -net_name port_net_$index

    # The buffer's name gets a number appended, so it is found from the port
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} { error "port [$bterm getName] meets [llength $iterms] pins after its buffer" }
    lappend buffered [[lindex $iterms 0] getInst]
}
puts "input port buffers: [llength $buffered]"

# Supplies first, since global_connect passes over cells marked do not touch
global_connect
foreach buffer $buffered {
    $buffer setDoNotTouch 1
    [[$buffer findITerm A] getNet] setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

# SLVT is kept for timing repair, so the buffers of this step are LVT
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_electrical
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
global_connect
check_supply_pins

report_stage 5_global_place
write_checkpoint 5_global_place
