# Timing repair on the routed database
source flow/settings.tcl
source flow/corners.tcl

read_corners {slow fast}
read_db $out/5_2_route.odb
read_sdc $out/5_2_route.sdc
routing_setup
clock_wires
set_dont_use [dont_use_list]
set block [ord::get_db_block]
set reports $out/reports

# Time on the parasitics extracted from this database, both corners from the one process model
foreach corner {slow fast} {
    read_spef -corner $corner $out/5_2_route.spef
}
report_corners "eco before repair"

# Note where every cell stands, to find the nets that repair touches
remove_fillers
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Split each clock buffer that drives more than 8 pins into two buffers of the same cell,
# because the kit's fanout limit of 8 binds clock nets too and the tree builder left a few
# gated branches at 16
set split_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
    if {[llength $loads] <= 8} continue
    set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
    set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    set twin_net [odb::dbNet_create $block "[$net getName]_split"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
        $load disconnect
        $load connect $twin_net
    }
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    lappend split_nets $net $twin_net [[$inst findITerm A] getNet]
    puts "eco: [$inst getName] split, [llength $loads] loads"
}
global_connect

# Repair slew, capacitance, setup, then hold with the test controls free, on the routed wires
global_route -start_incremental
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 5 -skip_buffer_removal -match_cell_footprint
set hold_margin 0.05
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -skip_buffer_removal -match_cell_footprint
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize the new and resized cells around the others, which stay where they are
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [[$inst getMaster] isBlock]} continue
    if {[lindex [dict get $places $name] 1] eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Drop the wires of every net on a new, resized or moved cell, so that the router redoes them
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
    }
}
foreach net $split_nets { dict set touched $net 1 }
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the touched nets
detailed_route \
    -output_drc $reports/eco_violations.rpt \
    -droute_end_iter 64 \
    -or_seed 42 \
    -verbose 1

# Protect the long nets that routing left over the antenna ratio, and route their diodes,
# for up to three rounds, because the rerouted nets can break the ratio again
for {set round 0} {$round < 3} {incr round} {
    if {![repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30]} break
    detailed_route \
        -output_drc $reports/eco_antenna_violations.rpt \
        -droute_end_iter 64 \
        -or_seed 42 \
        -verbose 1
}
check_antennas -report_file $reports/eco_antennas.rpt

# Fill and connect the supplies again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

write_db $out/5_3_eco.odb
write_sdc $out/5_3_eco.sdc
puts "eco: done"
