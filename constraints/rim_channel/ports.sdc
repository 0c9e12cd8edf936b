source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Func and bist place 70% of the period outside the channel on each side of its
# ports and leave the channel 30%: the hub takes 60% of the boundary and 10% is
# kept for setup and skew.
if {$rim_mode eq "shift"} {
    set port_budget [expr {0.4 * $core_period}]
} else {
    set port_budget [expr {0.7 * $core_period}]
}

# RESET
set_input_delay {*}$core -max $port_budget [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]

# TEST
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max $port_budget $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# SAMPLES AND SEQUENCER
set sample_inputs [get_ports {smp_valid smp_first smp_data[*] seq_last seq_abort seq_clear}]
set_input_delay {*}$core -max $port_budget $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs

# REGISTER BUS
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_commit}]
set_input_delay {*}$core -max $port_budget $config_inputs
set_input_delay {*}$core -min 0.0 $config_inputs
set_output_delay {*}$core -max $port_budget [get_ports {cfg_rdata[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {cfg_rdata[*]}]

# READOUT
set readout_outputs [get_ports {rdo_valid rdo_last rdo_data[*]}]
set_output_delay {*}$core -max $port_budget $readout_outputs
set_output_delay {*}$core -min 0.0 $readout_outputs
set_input_delay {*}$core -max $port_budget [get_ports rdo_ready]
set_input_delay {*}$core -min 0.0 [get_ports rdo_ready]

# MEMORY BIST
set bist_inputs [get_ports {bist_en bist_write bist_read bist_addr[*] bist_data bist_clear}]
set_input_delay {*}$core -max $port_budget $bist_inputs
set_input_delay {*}$core -min 0.0 $bist_inputs
set_output_delay {*}$core -max $port_budget [get_ports {bist_fail[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_fail[*]}]
