# Global routing, repair on routed parasitics, antennas and fill
source flow/settings.tcl
source flow/corners.tcl

read_corners {slow fast}
read_db $out/4_cts.odb
read_sdc $out/4_cts.sdc
routing_setup
clock_wires
set_dont_use [dont_use_list]
set reports $out/reports

# Route globally and stop on overflow
global_route -congestion_iterations 30 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

# Repair what the routed wires changed, then route the repaired nets again
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 5 -skip_buffer_removal -match_cell_footprint
remove_rebuffer_chains 8 0
set hold_margin 0.05
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -skip_buffer_removal -match_cell_footprint
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "global route after repair"

# Protect long nets with diodes, then route them again
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# Fill every empty site with plain fill cells, because decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/grt_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/grt_hold_paths.txt
report_tns -digits 3 > $reports/grt_summary.txt

write_guides $out/5_1_grt.guide
write_db $out/5_1_grt.odb
write_sdc $out/5_1_grt.sdc
puts "global_route: done"
