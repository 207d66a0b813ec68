# vdec scan shift mode

# Shift clocks
# The tester drives both clock ports from one 25 MHz shift clock, so the two clocks are
# synchronous in this mode.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fab}]

# Shift holds scan_en high and test_mode high, which opens every clock gate and hands the
# flop resets to the reset ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains
set outside [at_mean_arrival clk_core]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 16.0 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 16.0 $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# Core side ports
set core_in [get_ports {cmd_valid cmd_data[*] pix_ready}]
set core_out [get_ports {cmd_ready cmd_err cmd_fault pix_valid pix_data[*] pix_last}]
set_input_delay {*}$outside -max 3.8 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 3.8 $core_out
set_output_delay {*}$outside -min 0 $core_out

# AXI4 read master
set outside [at_mean_arrival clk_fab]
set axi_in [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_out [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arvalid m_axi_rready}]
set_input_delay {*}$outside -max 3.75 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 3.75 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# With test_mode high the reset ports reach every flop directly, also the D pins of the reset
# state synchronizers. They are static during shift, so they get an input delay of 0 against
# their own clock and a bound of one shift period with no hold check. Their tree to some
# 4,000 flops is longer than a functional period and need not be shorter.
set core_reset [get_ports core_rst_n]
set fabric_reset [get_ports fab_rst_n]
set_input_delay {*}[at_mean_arrival clk_core] 0 $core_reset
set_input_delay {*}[at_mean_arrival clk_fab] 0 $fabric_reset
set resets [get_ports {core_rst_n fab_rst_n}]
set_max_delay 40.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The paths between the domains keep the functional mode's bound. In shift the scan muxes
# select SCD, so their D pins carry no shift data, and the two trees are not balanced to
# each other, which would otherwise show as hold misses on these pins.
set first_stages [get_pins -of_objects [get_cells {
    u_fab_rst_to_core.stage?0?_reg
    u_core_rst_to_fab.stage?0?_reg
    u_reqf.*.stage?0?_reg
    u_rdf.*.stage?0?_reg
}] -filter "direction == input && name == D"]
set_max_delay 7.518 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# FIFO storage read in the other domain, as in the functional mode. The bound ends at the
# other domain's registers, because a chain that ends on a storage register shifts out
# through scan_out against its 16 ns budget.
set request_storage {}
foreach cell [all_registers -clock clk_core -cells] {
    if {[string match u_reqf.* [get_full_name $cell]]} { lappend request_storage $cell }
}
set read_storage {}
foreach cell [all_registers -clock clk_fab -cells] {
    if {[string match u_rdf.* [get_full_name $cell]]} { lappend read_storage $cell }
}
set_max_delay 7.518 -ignore_clock_latency -from $request_storage -to [all_registers -clock clk_fab]
set_false_path -hold -from $request_storage -to [all_registers -clock clk_fab]
set_max_delay 7.518 -ignore_clock_latency -from $read_storage -to [all_registers -clock clk_core]
set_false_path -hold -from $read_storage -to [all_registers -clock clk_core]
