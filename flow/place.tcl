# Repair and detailed placement
source flow/settings.tcl

read_libraries
read_db $out/3_1_global.odb
read_sdc $::env(SDC_FUNC)
routing_setup
set_dont_use [dont_use_list]

# Free the SRAM band cells, so that legalizing can make room when repair resizes them
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# Give each constant load a tie cell of its own nearby
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Buffer the ports, then fix slew, capacitance, fanout and long wires
estimate_parasitics -placement
buffer_ports

# Release the test controls while repairing, because the repair skips a net that case
# analysis holds constant, and scan_en must still get a tree within the fanout limit.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize before timing repair, so that it sees real wire lengths
detailed_placement
estimate_parasitics -placement

# Keep every buffer and every cell's footprint, because repair would otherwise remove the
# SRAM hold delays or size them into plain buffers. A dont-touch on the delay cells instead
# stops repair from fixing the nets that drive them.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10 -skip_buffer_removal -match_cell_footprint
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report setup at the slow corner with ideal clocks
set reports $out/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_tns -digits 3 > $reports/place_summary.txt
set handle [open $reports/place_summary.txt a]
foreach group {clk_core clk_fab asynchronous} {
    set path [lindex [find_timing_paths -path_group $group -path_delay max -sort_by_slack] 0]
    set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    puts "place: worst setup slack in $group $slack ns"
    puts $handle "wns $group $slack"
}
close $handle

# List the worst paths by their ends
set handle [open $reports/place_worst.txt w]
puts $handle [format "%-8s %-10s %-60s %s" slack group startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    if {[catch {get_name [get_property $path endpoint_clock]} clock]} { set clock none }
    puts $handle [format "%-8.3f %-10s %-60s %s" [get_property $path slack] $clock \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle

# Count the cells and their area by master
set counts [dict create]
set areas [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    dict set areas [$master getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set handle [open $reports/place_cells.txt w]
set total_area 0.0
foreach name [lsort [dict keys $counts]] {
    set area [expr {[dict get $counts $name] * [dict get $areas $name]}]
    set total_area [expr {$total_area + $area}]
    puts $handle [format "%-34s %6d %12.1f" $name [dict get $counts $name] $area]
}
puts $handle [format "%-34s %6d %12.1f" total [llength [[ord::get_db_block] getInsts]] $total_area]
close $handle
puts "place: [llength [[ord::get_db_block] getInsts]] instances, [format %.0f $total_area] um2 with macros"

write_db $out/3_place.odb
write_sdc $out/3_place.sdc
write_verilog $out/3_place.v
puts "place: done"
