# ---------------------------------------------------------------------------
# raised_macro.tcl    One SRAM raised by half an M4 pitch
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(CHECK_DB)
check_macro_tracks

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 24}]
    puts "[$inst getName] raised by 24 nm"
    break
}
check_macro_tracks
