# ---------------------------------------------------------------------------
# final.tcl    Final database, netlist, SPEF and GDS
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/settings_backend.tcl
set ::clock_tree_built 1
read_checkpoint 10_eco
set_propagated_clock [all_clocks]
set_layers

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

global_connect
check_placement -verbose
check_macros
check_supply_pins
check_constraints

# SLVT is capped by the specification, as a share of all cells. Fill of
# both flavors and the taps are left out of the count and the netlist.
set fill_cells [concat $filler_cells \
                    [lmap cell $filler_cells { string map {_75t_L _75t_SL} $cell }] \
                    [lmap cell $filler_cells { string map {_75t_L _75t_R} $cell }]]
set physical_cells [list {*}$fill_cells $tap_cell]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in $physical_cells} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]
puts "SLVT: $slvt of $cells cells ([format %.1f [expr {100 * $share}]]%)"
if {$share > $slvt_cell_limit} { error "SLVT share [format %.3f $share] is over $slvt_cell_limit" }

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# Routed view without the supply grid, drawn off screen
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/final.png

# ---------------------------------------------------------------------------
# Extraction and timing
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner [dict keys $lib_corners] {
    read_spef -corner $corner $build_dir/final.spef
}

report_stage final
utl::redirectFileBegin $build_dir/reports/final_hold.rpt
foreach corner [dict keys $lib_corners] {
    puts "$corner hold: worst slack [format %.1f [sta::worst_slack -min -scene $corner]] ps,\
          total negative slack [format %.1f [sta::total_negative_slack -min -scene $corner]] ps"
}
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# KLayout reads the DEF with absolute LEF paths, because the platform's
# technology file names them relative to the DEF's folder and the vias are
# lost with only a warning otherwise. Cells are then replaced by their GDS.
# The SRAMs have no layout in the platform and stay empty black boxes.
set lefs [list $tech_lef {*}$cell_lefs {*}[lmap master $macro_masters { file join $lef_dir $master.lef }]]
set stream {
import re
import sys
import klayout.db as db

def_file, gds_file, top_name, technology, lefs, libraries, allowed_empty, reserved, reserved_gds = sys.argv[1:10]

tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in libraries.split():
    layout.read(library)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = []
for cell in result.each_cell():
    if cell.name != top_name and cell.is_empty() and cell.name not in allowed_empty.split():
        errors.append(f"{cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"{cell.name} is not placed under {top_name}")
# No metal of the block may lie in the reserved bands
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = re.search(r"\nBLOCKAGES .*?\nEND BLOCKAGES", text, re.S)
bands = db.Region()
for box in re.findall(r"- LAYER %s\s[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % reserved,
                      section.group(0) if section else ""):
    x0, y0, x1, y1 = (round(int(value) / units / result.dbu) for value in box)
    bands.insert(db.Box(x0, y0, x1, y1))
if bands.is_empty():
    errors.append(f"no {reserved} blockages in {def_file}")
layer, datatype = (int(value) for value in reserved_gds.split("/"))
metal = db.Region(result.top_cell().begin_shapes_rec(result.layer(layer, datatype)))
intruders = metal & bands
if not intruders.is_empty():
    errors.append(f"{intruders.count()} {reserved} shapes lie in the reserved bands, first at {intruders[0].bbox().to_dtype(result.dbu)}")

if errors:
    sys.exit("\n".join(errors))
result.write(gds_file)
print(f"{bands.count()} {reserved} bands clear")
print(f"{gds_file}: {sum(1 for _ in result.each_cell())} cells")
}
puts [exec $::env(PYTHON_EXE) - $build_dir/final.def $build_dir/final.gds $design \
    $gds_layer_map [join $lefs] [join $cell_gds] [join $macro_masters] \
    $reserved_layer $reserved_gds_layer << $stream 2>@1]
