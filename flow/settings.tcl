# ---------------------------------------------------------------------------
# settings.tcl    Flow settings of roraima_vpu by stage
# ---------------------------------------------------------------------------

set design          roraima_vpu
set threads         8
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set lef_dir         $platform_dir/lef

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT comes first and gives the flops, ties and clock buffers. SLVT is for
# timing repair only. RVT is read for the port driver named in the SDC.
set vt_primary      L
set vt_repair       SL
set vt_driver       R

set lib_groups      {AO INVBUF OA SEQ SIMPLE}
set lib_dates       {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set lib_corners     {slow SS fast FF}
set typical_corner  {typical TT}
set macro_masters   {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

set tech_lef        $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs       [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                          $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                          $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

proc liberty_file {group vt corner} {
    global lib_dir lib_dates
    set date [dict get $lib_dates $group]
    set name $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib
    if {[file exists $name.gz]} { return $name.gz }
    return $name
}

set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_R}
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set min_buffer      {BUFx2_ASAP7_75t_L A Y}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set synth_period_ps     1000
set synth_driver        BUFx2_ASAP7_75t_L
set synth_load_ff       3.9

# The host request and its four copies for the store groups
set kept_registers      {u_host.u_csr.mem_req u_host.u_csr.mem_req_store}
set kept_register_count 5

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

# Slew margin of every repair_design, in percent of the library's 320 ps.
# Without it, placement buffer place10240 (BUFx24, 155 loads) and
# place10105 (BUFx2, 27 loads) of run F15 met the limit on estimated wires
# and reached 361 ps at SS and 394 ps at FF on the routed SPEF (sign-off run
# SO5, 80 to 105 pins over). The worst of them was 23% over the limit, so
# repair aims 25% under it.
set repair_slew_margin  25
set repair_cap_margin   10

# Fanout limit of every repair_design. With the margin alone, placement
# buffer place10215 (BUFx24, 137 loads) of run F16 still reached 367 ps on
# the routed SPEF (sign-off run SO6): one tree over so many loads spreads
# far, and its routed wire is longer and more resistive than its estimate.
# Trees of at most 32 loads bound the span of every net the repair drives.
set repair_max_fanout   32

proc repair_electrical {} {
    set_max_fanout $::repair_max_fanout [current_design]
    repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Growth of the cell area from synthesis to the routed block after its
# ECO: 13,837.0 um2 of cells in run F12 over 11,406.6 um2 synthesized
# (after the removal of synthesis buffers)
set placed_growth       1.213
set tap_area            245.1
set utilization         0.53
set aspect_ratio        1.4

# Core outline, held at the one of release 1.0 (run F14), so that the die
# handed to integration stays 260.766 x 187.650 um (48,933 um2, within the
# specification's 49,150 um2) as the RTL changes. Sized from the placed
# area above, the outline followed the larger RTL of the bridge and softmax
# mends to a 49,520 um2 die (run F15). The floorplan stage reports the
# utilization that the growth estimate gives and stops when it is more than
# a point from the plan; the own utilization check holds the placed design
# to the same point.
set core_outline        {256.446 183.330}
set core_margin         2.16

set site                asap7sc7p5t
set row_height          0.270
set site_width          0.054

# Macro row along the north edge, west to east, found by master and name
set macro_orientation   R0
set macro_channel       7.02
set macro_halo          1.08
set macro_stack_gap     2.16
set macro_columns       {
    {u_rowbuf0}
    {u_rowbuf1}
    {u_rowbuf2}
    {u_rowbuf3}
    {u_gain0}
    {u_gain1}
    {u_rope_table}
    {u_softmax_stats u_rope_state}
}

# Pin sides by port group; south groups share the edge by fraction
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_groups {
    data_in      {west  {0.00 1.00} {in_*}}
    data_out     {east  {0.00 1.00} {out_* scal_*}}
    scan         {south {0.02 0.22} {scan_*}}
    descriptors  {south {0.24 0.54} {desc_*}}
    clocks       {south {0.56 0.62} {core_clk core_rst_n fabric_clk}}
    ahb          {south {0.64 0.98} {ahb_*}}
}

# Reserved M7 bands for the top level, one third of the tracks
set reserved_layer      M7
set reserved_fraction   [expr {1.0 / 3.0}]
set reserved_pitch      15.36

# Scan
set scan_swap {
    DFFHQNx1_ASAP7_75t_L    SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L    SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L    SDFHx3_ASAP7_75t_L
}
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_out_buffer     BUFx2_ASAP7_75t_L
set scan_chains         {core_clk 15 fabric_clk 1}
set asynchronous_ports  {core_rst_n}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set power_net           VDD
set ground_net          VSS
set rail_width          0.018
set rail_pitch          0.54
set m5_width            0.216
set m5_pitch            2.7
set m5_offset           0.300
set m6_width            0.544
set m6_pitch            5.4
set m6_offset           0.385
set m7_column_width     0.544
set m7_column_spacing   1.0
set m7_band_clearance   0.45
set m8_width            1.6
set m8_pitch            10.8
set m9_width            1.6
set m9_pitch            21.6
set m9_offset           5.4
set cut_pitch_m6_m7     {0.34 0.08}
set cut_pitch_m8_m9     0.114

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set min_routing_layer   M2
set max_routing_layer   M7
set min_clock_layer     M4
set routing_adjustment  0.25
set place_density       0.62
set pin_pass_overflow   0.4
set setup_margin_ps     0
set slvt_cell_limit     0.28

# Input port buffers; a load of these cells counts as a buffer already
set port_buffer_cell    BUFx4_ASAP7_75t_L
set port_buffer_pattern {^(BUF|INV|HB)}
