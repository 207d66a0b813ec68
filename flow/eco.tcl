# Timing repair on a routed database: ECO_IN (5_2_route by default) with its extracted
# parasitics ECO_IN.spef, written as ECO_OUT (5_3_eco by default)
source flow/settings.tcl
source flow/corners.tcl

set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_2_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_3_eco"}]
read_corners {slow fast}
read_db $out/$eco_in.odb
read_sdc $out/$eco_in.sdc
routing_setup
clock_wires
set_dont_use [dont_use_list]
set block [ord::get_db_block]
set reports $out/reports

# Time on the parasitics extracted from this database, scaled at each corner as sign-off scales them
proc read_extracted {} {
    read_scaled_spef $::out/$::eco_in.spef
}
read_extracted
report_corners "$eco_out before repair"

# Note where every cell stands, to find the nets that repair touches
remove_fillers
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Track every change from here on for the incremental global route
global_route -start_incremental

# Split each clock buffer that drives more than 8 pins into as many buffers of the same cell as
# it takes to leave at most 8 pins on each, in bands by height, because the kit's fanout limit of
# 8 binds clock nets too and the tree builder left a few gated branches at 16 and 32 (run 32:
# halving a 32-pin net left two nets of 16, which sign-off's electrical check failed)
set split_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
    set count [llength $loads]
    if {$count <= 8} continue
    set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
    set pieces [expr {($count + 7) / 8}]
    set size [expr {($count + $pieces - 1) / $pieces}]
    lassign [$inst getLocation] x y
    lappend split_nets $net [[$inst findITerm A] getNet]
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set suffix [expr {$piece == 1 ? "_split" : "_split$piece"}]
        set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]$suffix"]
        set twin_net [odb::dbNet_create $block "[$net getName]$suffix"]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm X] connect $twin_net
        foreach load [lrange $loads [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]] {
            $load disconnect
            $load connect $twin_net
        }
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        lappend split_nets $twin_net
    }
    puts "eco: [$inst getName] split, $count loads in $pieces buffers"
}
global_connect

# Delay each SRAM clock by a buffer in front of its pin while it leads its earliest interface
# register by more than 0.22 ns, for the limit of 0.25 ns (run 15, routed: row0 led by 0.268).
# Interface registers drive the macro's inputs or take its read data, found by timing arcs.
proc slow_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "eco: no clock arrival at [get_full_name $pin]" }
    return [sta::time_sta_ui [$path arrival]]
}
proc pin_named {inst name} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_name $pin] eq $name} { return $pin }
    }
    error "eco: no pin $name on [get_full_name $inst]"
}
proc sram_lead {sram} {
    set cell [get_cells [$sram getName]]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [get_name $pin] ne "A_CLK"} { lappend inputs $pin }
        if {$direction eq "output"} { lappend outputs $pin }
    }
    set clocks [dict create]
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq $sram || [$db_inst findITerm CLK] eq "NULL"} continue
        dict set clocks [pin_named $inst CLK] 1
    }
    if {![dict size $clocks]} { error "eco: [$sram getName] has no interface registers" }
    sta::worst_slack -max
    set first [tcl::mathfunc::min {*}[lmap pin [dict keys $clocks] { slow_arrival $pin }]]
    return [expr {$first - [slow_arrival [pin_named $cell A_CLK]]}]
}
set dbu [$block getDbUnitsPerMicron]
set srams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    for {set step 0} {$step < 2} {incr step} {
        set lead [sram_lead $sram]
        puts [format "eco: %s leads its earliest interface register by %.3f ns" [$sram getName] $lead]
        # An SRAM clocked after an interface register moves one level up the tree, onto the
        # net above the buffer that drives it (run 29, routed: row2 0.104 ns late, where the
        # tree stage's estimate had it 0.138 ns ahead)
        if {$lead < 0.0} {
            set pin [$sram findITerm A_CLK]
            set clock_net [$pin getNet]
            set driver ""
            foreach iterm [$clock_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} break
            set upper [[$driver findITerm A] getNet]
            set fanout 0
            foreach iterm [$upper getITerms] { if {[$iterm isInputSignal]} { incr fanout } }
            if {$fanout >= 8} {
                puts "eco: [$sram getName] stays, [$upper getName] already drives $fanout pins"
                break
            }
            $pin disconnect
            $pin connect $upper
            lappend split_nets $clock_net $upper
            puts "eco: [$sram getName] clock pin moved from [$clock_net getName] to [$upper getName]"
            continue
        }
        if {$lead <= 0.22} break
        set pin [$sram findITerm A_CLK]
        set clock_net [$pin getNet]
        set name "clkdelay_[string map {. _} [$sram getName]]_$step"
        set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] sg13g2_buf_2] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        $pin disconnect
        $pin connect $net
        [$buffer findITerm X] connect $net
        # Stand it outside the halo, beyond the macro edge nearest the pin
        lassign [$pin getAvgXY] ok x y
        set box [$sram getBBox]
        set gap [expr {round(($::halo + 5) * $dbu)}]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $gap : [$box yMax] + $gap}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend split_nets $clock_net $net
    }
}

# Take the antenna diodes off before repair. Repair buffers a net's loads but leaves its diode
# on the driver's side, so the driver kept the whole wire to a diode at the far end (run 15:
# a drive-1 flop on 0.24 pF). The antenna rounds after routing put back the diodes that the
# new wires need.
set diode_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend diode_nets $net }
    }
    odb::dbInst_destroy $inst
}
puts "eco: [llength $diode_nets] antenna diodes taken off"

# Leaf clock buffers stay where the tree stage put them. Moving them left long wires above
# them (run 16), and the router found no access point on three moved leaf buffers (run 22,
# DRT-0073); the tree stage now keeps leaves within their sinks by splitting the clock gates.

# Estimate every net from placement, then read the extracted parasitics again over them, so
# that repair sees the routed wires and estimates from placement the nets that it changes,
# instead of leaving them without wires (EST-0027, wire load models). The estimate comes after
# the edits above, since an edit made while it is active stops repair (EST-0104).
estimate_parasitics -placement
read_extracted
report_corners "$eco_out after the clock edits"

# Repair slew, capacitance, setup, then hold with the test controls free, on the routed wires
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 5 -skip_buffer_removal -match_cell_footprint
set hold_margin 0.05
unset_case_analysis [get_ports {scan_en test_mode}]
# The functional constraints take scan_in off hold checks; the shift mode checks them from an
# input delay of 0 against the same clock (run 15: scan_in[10] missed hold there by 0.3 ps)
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -skip_buffer_removal -match_cell_footprint
set_false_path -hold -from [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_corners "$eco_out after repair, changed nets estimated from placement"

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
foreach net [concat $split_nets $diode_nets] { dict set touched $net 1 }
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the touched nets
detailed_route \
    -output_drc $reports/${eco_out}_violations.rpt \
    -droute_end_iter 64 \
    -or_seed 42 \
    -verbose 1

# Protect the long nets that routing left over the antenna ratio, and route their diodes,
# for up to three rounds, because the rerouted nets can break the ratio again
for {set round 0} {$round < 3} {incr round} {
    if {![repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30]} break
    detailed_route \
        -output_drc $reports/${eco_out}_antenna_violations.rpt \
        -droute_end_iter 64 \
        -or_seed 42 \
        -verbose 1
}
check_antennas -report_file $reports/${eco_out}_antennas.rpt

# Fill and connect the supplies again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

write_db $out/$eco_out.odb
write_sdc $out/$eco_out.sdc
puts "eco: $eco_out done"
