# ---------------------------------------------------------------------------
# settings_backend.tcl    Settings of the clock tree, routing and views
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um, the tree's own M5 has 19
set clock_wire_layer    M5
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx12_ASAP7_75t_L
set macro_clock_pin     clk

# SRAM inputs need 50 ps of hold, so hold repair keeps some room
set hold_margin_ps      20
set repair_buffer_share 40

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set congestion_iterations   50

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set route_end_iteration     64
set filler_cells            {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# Repair runs only when the routed slack at either corner is below these
set eco_setup_margin_ps     0
set eco_hold_margin_ps      2

# ---------------------------------------------------------------------------
# Final
# ---------------------------------------------------------------------------

set extraction_rules        $platform_dir/rcx_patterns.rules
set cell_gds                [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                                  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
                                  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
set gds_layer_map           $platform_dir/KLayout/asap7.lyt
set reserved_gds_layer      70/0

# Extraction values for the M8 and M9 straps, which the platform leaves at zero
set strap_resistance        {M8 8.4e-3 M9 8.9e-3}
set strap_capacitance       1e-10

# Static drop at the slow corner supply
set supply_voltage          0.63
set macro_power_mw          {fakeram_256x128 3.0 fakeram_256x64 2.0 fakeram7_128x64 2.0}
set ir_drop_limit_pct       2.0

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set abstract_bloat          1
