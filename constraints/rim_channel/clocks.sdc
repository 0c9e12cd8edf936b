# CORE CLOCK
source constraints/grade.sdc
if {$rim_mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period $rim_core_period
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# UNCERTAINTY
# Setup uncertainty is 3% of the period, rounded up to the picosecond.
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
