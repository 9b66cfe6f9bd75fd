# ---------------------------------------------------------------------------
# roraima_vpu.limits.toml    Specification limits of the block
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                      # planned size: 95,849 cells synthesized with eight lanes

[limits]
ir_drop_pct = 2                     # static drop on each rail

[timing]
max_delay_ns = 1.0                  # longest bound on a crossing or asynchronous input

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]     # hold, setup

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------------------
# Port budgets, functional mode
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["in_*"]                # data in, NoC router
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["out_*", "scal_*"]     # data out and scalar out, matrix engine
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["desc_*"]              # descriptors
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["ahb_*"]               # AHB-Lite, fabric clock
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------------------
# Port budgets, scan shift
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------------------
# Clocks, resets and scan ports in every mode
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------------------
# Routing and power
# ---------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64  = 2.0
fakeram7_128x64 = 2.0

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

# Least rate over operations and ports in the sustained workload run
[[goal]]
figure = "bench_elements_per_cycle"
min    = 7.9

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Die at 53% utilization of the frozen design's routed area (24,977 um2 of
# cells, macros and taps), 1.4:1, with a 2.16 um margin and site snapping
[[goal]]
figure = "die_area_um2"
max    = 49150
