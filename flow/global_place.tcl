# Global placement and scan stitching
source flow/settings.tcl

read_libraries
read_db $out/2_floorplan.odb
read_sdc $::env(SDC_FUNC)
routing_setup
set_dont_use [dont_use_list]

# Place with timing and routability in view
global_placement -density $place_density -timing_driven -routability_driven -skip_io

# Legalize, so that the chains and the floorplan check see cells in their rows
detailed_placement

# Stitch the chains on the placed flops
source flow/scan_stitch.tcl

# Hold the constraints to the netlist: every endpoint timed, no clock or loop trouble
set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
    > $out/reports/check_setup.txt]
puts "global_place: check_setup [expr {$clean ? "clean" : "failed"}]"
if {!$clean} { error "global_place: constraints leave paths untimed, see reports/check_setup.txt" }

write_db $out/3_1_global.odb
puts "global_place: done"
