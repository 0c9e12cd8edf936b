# CLOCKS
source constraints/grade.sdc
if {$rim_mode eq "shift"} {
    set core_period 40.0
    set adc_period 40.0
    set reg_period 40.0
} else {
    set core_period $rim_core_period
    set adc_period 20.0
    set reg_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_adc -period $adc_period [get_ports clk_adc]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

# UNCERTAINTY
# Setup uncertainty is 3% of each period, rounded up to the picosecond.
foreach {clock period} [list clk_core $core_period clk_adc $adc_period clk_reg $reg_period] {
    set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# CROSSINGS
set periods [dict create clk_core $core_period clk_adc $adc_period clk_reg $reg_period]
foreach from {clk_core clk_adc clk_reg} {
    foreach to {clk_core clk_adc clk_reg} {
        if {$from eq $to} continue
        set bound [expr {min([dict get $periods $from], [dict get $periods $to])}]
        # The clocks are asynchronous and every crossing goes through a synchronizer
        # or the Gray-coded FIFO pointers, so the path is bounded by the shorter period
        # of the two clocks, without latency, and has no hold check.
        set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $bound
        # Hold between asynchronous clocks has no meaning.
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}
