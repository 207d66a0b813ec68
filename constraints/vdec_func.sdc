# vdec functional mode

# Core clock
create_clock -name clk_core -period 8.417 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Fabric clock
create_clock -name clk_fab -period 7.518 [get_ports clk_fab]
set_clock_uncertainty -setup 0.22 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# Test controls are held low by the SoC outside test, which turns off the scan muxes
# and the reset synchronizer bypass. The shift mode times the other value.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl

# DSP command stream, west edge
set outside [at_mean_arrival clk_core]
set cmd_in [get_ports {cmd_valid cmd_data[*]}]
set cmd_out [get_ports {cmd_ready cmd_err cmd_fault}]
set_input_delay {*}$outside -max 3.4 $cmd_in
set_input_delay {*}$outside -min 0 $cmd_in
set_output_delay {*}$outside -max 3.4 $cmd_out
set_output_delay {*}$outside -min 0 $cmd_out

# Sample stream, east edge
set pix_in [get_ports pix_ready]
set pix_out [get_ports {pix_valid pix_data[*] pix_last}]
set_input_delay {*}$outside -max 3.8 $pix_in
set_input_delay {*}$outside -min 0 $pix_in
set_output_delay {*}$outside -max 3.8 $pix_out
set_output_delay {*}$outside -min 0 $pix_out

# Scan ports carry no function while scan_en is low, and a chain may run on either clock.
# They are bounded like static pins here without a hold check, and the shift mode times them.
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside 0 $scan_in
set_output_delay {*}$outside 0 $scan_out
set_max_delay 8.417 -ignore_clock_latency -from $scan_in
set_false_path -hold -from $scan_in
set_max_delay 8.417 -ignore_clock_latency -to $scan_out
set_false_path -hold -to $scan_out

# AXI4 read master, north edge
set outside [at_mean_arrival clk_fab]
set axi_in [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_out [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arvalid m_axi_rready}]
set_input_delay {*}$outside -max 3.75 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 3.75 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# Resets are asserted asynchronously. Bound them to one fabric period and drop the hold
# check, which has no meaning for an asynchronous edge.
set resets [get_ports {core_rst_n fab_rst_n}]
set_max_delay 7.518 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Synchronizer first stages, found by the synchronizer's own register name. Every path into
# them crosses between the clocks, so it is bounded to one fabric period instead of timed
# between unrelated edges. The brackets are matched by ? because OpenSTA ignores escaped
# brackets in a pattern that also holds a *.
set first_stages [get_pins -of_objects [get_cells {
    u_fab_rst_to_core.stage?0?_reg
    u_core_rst_to_fab.stage?0?_reg
    u_reqf.*.stage?0?_reg
    u_rdf.*.stage?0?_reg
}] -filter "direction == input && name == D"]
set_max_delay 7.518 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Storage registers of each FIFO, by the clock that writes them
set request_storage {}
foreach cell [all_registers -clock clk_core -cells] {
    if {[string match u_reqf.* [get_full_name $cell]]} { lappend request_storage $cell }
}
set read_storage {}
foreach cell [all_registers -clock clk_fab -cells] {
    if {[string match u_rdf.* [get_full_name $cell]]} { lappend read_storage $cell }
}

# Each FIFO's storage is written in one domain and read in the other through a mux that the
# synchronized pointer qualifies, so its data paths get the same bound as the pointers.
# The bound ends at the other domain's registers: a scan chain can end on a storage
# register, and its path to scan_out keeps the scan port's own budget.
set_max_delay 7.518 -ignore_clock_latency -from $request_storage -to [all_registers -clock clk_fab]
set_false_path -hold -from $request_storage -to [all_registers -clock clk_fab]
set_max_delay 7.518 -ignore_clock_latency -from $read_storage -to [all_registers -clock clk_core]
set_false_path -hold -from $read_storage -to [all_registers -clock clk_core]
