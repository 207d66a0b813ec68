# Final database, netlist and timing on extracted parasitics
source flow/settings.tcl
source flow/corners.tcl

read_corners {slow fast}
read_db $out/5_5_elec.odb
read_sdc $out/5_5_elec.sdc
routing_setup
clock_wires
set reports $out/reports

# Connect the supplies of every cell added since the floorplan
global_connect

# Write the hand-off database before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_sdc $out/final.sdc

# Extract with the platform's rules. The rules hold one process model, so each corner reads
# the parasitics scaled as sign-off scales them.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $out/final.spef
read_scaled_spef $out/final.spef

# Reports
report_corners "final"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/final_hold_paths.txt
report_tns -digits 3 > $reports/final_summary.txt
report_clock_skew -setup -digits 3 > $reports/final_skew.txt
puts "final: done"
