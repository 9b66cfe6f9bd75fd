# ---------------------------------------------------------------------------
# setup_uncertainty.sdc    Functional constraints with 600 ps setup uncertainty
# ---------------------------------------------------------------------------

source constraints/roraima_vpu.func.sdc

# Leaves less than half the period to every core_clk path
set_clock_uncertainty -setup 600 [get_clocks core_clk]
