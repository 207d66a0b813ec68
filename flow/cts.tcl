# Clock trees and repair after them
source flow/settings.tcl
source flow/corners.tcl
source flow/trim_delay_buffers.tcl

read_corners {slow fast}
read_db $out/3_place.odb
read_sdc $::env(SDC_FUNC)
routing_setup
clock_wires

# Split each clock gate whose sinks spread wider than gate_span (half perimeter) into one gate
# per group of nearby sinks, and stand every gate at the centre of its sinks. The tree builder
# spreads a gated net's leaves evenly over the box of its sinks and fills each leaf to eight,
# so where the sinks lie in distant clumps a leaf reaches across the die (run 20: sinks 1.5 mm
# apart on one leaf of u_ovl.high_gclk). A copy of a gate has the same inputs, so each
# register keeps its enable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_span [expr {300 * $dbu}]

proc sink_groups {sinks} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $::gate_span || [llength $sinks] < 2} { return [list $sinks] }

    # Cut along the longer side at the widest gap, or at the median where no gap stands out
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut [expr {[llength $sorted] / 2}]
    set widest 0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
        if {$gap > $widest} { set widest $gap; set gap_cut $index }
    }
    if {$widest > $::gate_span / 4} { set cut $gap_cut }
    return [concat [sink_groups [lrange $sorted 0 $cut-1]] [sink_groups [lrange $sorted $cut end]]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?lgcp_\d+$} [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$sinks eq {}} continue
    set master [$gate getMaster]
    set index 0
    foreach group [sink_groups $sinks] {
        if {$index == 0} {
            set target $gate
        } else {
            set target [odb::dbInst_create $block $master "[$gate getName]_split$index"]
            foreach pin {CLK GATE SCE} { [$target findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set group_net [odb::dbNet_create $block "[$net getName]_split$index"]
            $group_net setSigType [$net getSigType]
            [$target findITerm GCLK] connect $group_net
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $group_net
            }
            incr copies
        }
        set count [llength $group]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / $count - [$master getWidth] / 2}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / $count - [$master getHeight] / 2}]
        $target setLocation [expr {int($x)}] [expr {int($y)}]
        $target setPlacementStatus PLACED
        incr index
    }
}
global_connect
puts "cts: [llength $gates] clock gates, $copies copies added for sinks spread over [expr {$gate_span / $dbu}] um"

# Take the SRAM clock pins off the tree. The builder would balance them against the
# gated registers and clock them late, where they must lead their read registers.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend srams $inst
    [$inst findITerm A_CLK] disconnect
}

# Build both trees. Clusters stay within the fanout limit of 8, and drive-16 buffers
# are allowed only here.
#
# Name the leaf and branch buffers. Left to itself the builder puts its characterization
# buffer, sg13g2_buf_16, at every leaf and branch (run 25: 3,837 of them), although a leaf
# drives at most 8 clock pins and about 60 um of wire. Drive-4 leaves and drive-8 branches
# took the tree stage's clock power from 69.0 to 45.3 mW (run 26, every clock pin switching) for
# 0.11 ns more insertion. Dummy loads are left out: the 728 that the builder added changed
# the tree stage's skew by 1 ps and cost 1.7 mW.
#
# Trunk and branches are drive-16 buffers every 700 um. With drive-8 buffers every 200 um
# (run 29) the trunk from the root to a clock gate was seven buffers of 0.15 ns, and the
# latency balancing padded every other path to match. On run 29's placement (run 31, global
# route, arrivals read in the same session) the latest clk_core pin went from 3.678 to
# 2.819 ns with 700 um, and to 3.085 ns with 400 um; at 1000 um the tree stage's own
# estimate already read 3.058 ns, since the long unbuffered branches slow the edges.
set_dont_use [dont_use_data_only]
set cluster_size 8
set cluster_diameter 60
set buffer_distance 700
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_buffer sg13g2_buf_4 \
    -tree_buf sg13g2_buf_16 \
    -dont_use_dummy_load \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -repair_clock_nets
set_dont_use [dont_use_list]

# Collapse the gated subtrees of at most 8 registers and take out the delay buffers that
# only make the clock later (flow/trim_delay_buffers.tcl). On run 28's tree-stage database
# the two took the latest clk_core pin from 3.253 to 3.113 ns and the skew from 0.614 to
# 0.474 ns (placement estimate, slow corner; run 29 probe), with 458 leaf and 84 delay
# buffers fewer.
collapse_gated_leaves sg13g2_buf_8
trim_delay_buffers

# Give each register that the builder hung straight on a branch net a leaf buffer of its
# own, of the same cell as the leaf buffers beside it, at the register. The builder leaves
# a lone sink on the branch above the leaves, one leaf buffer earlier than the registers
# around it (run 23: 40 such registers on clk_core were its early end after routing,
# 1.94 to 2.02 ns against 2.04 ns for the rest), and the SRAM clock pins, which must lead
# their interface registers, went up the tree after them.
set lone_sinks {}
foreach net [$block getNets] {
    set sinks {}
    set leaf_master ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkbuf_* [$inst getName]] && [regexp {^sg13g2_buf_\d+$} $master]} {
            set leaf_master [$inst getMaster]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {lgcp} $master]} {
            lappend sinks $iterm
        }
    }
    if {$leaf_master ne "" && [llength $sinks]} { lappend lone_sinks [list $net $leaf_master $sinks] }
}
set lone_count 0
foreach entry $lone_sinks {
    lassign $entry net leaf_master sinks
    foreach sink $sinks {
        set name "clkbuf_lone_$lone_count"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set leaf [odb::dbNet_create $block "clknet_lone_$lone_count"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        $sink disconnect
        $sink connect $leaf
        [$buffer findITerm X] connect $leaf
        lassign [[$sink getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr lone_count
    }
}
global_connect
puts "cts: $lone_count registers on branch nets given a leaf buffer of their own"

# Registers on a net, looking through the few gates or buffers in front of them
proc registers_on {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
            continue
        }
        if {$depth == 0 || [[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[registers_on [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "cts: [$net getName] has no driver"
}

# Hang each SRAM clock pin one buffer above the leaf that clocks most of its read data
# registers, so that the macro leads them by about one buffer delay
set sram_leaves [dict create]
foreach sram $srams {
    set leaves [dict create]
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach register [registers_on [$iterm getNet] 3] {
            dict incr leaves [[$register findITerm CLK] getNet]
        }
    }
    if {[dict size $leaves] == 0} { error "cts: no read data register found for [$sram getName]" }
    set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]
    dict set sram_leaves $sram $leaf
    set parent [[[driver_of $leaf] findITerm A] getNet]
    [$sram findITerm A_CLK] connect $parent
}
# Legalize the clock buffers
estimate_parasitics -placement
detailed_placement

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# Move an SRAM clock pin one level up the tree while any of its interface registers is
# clocked before it, because the read path and the input holds both need the macro first
proc arrival {iterm} {
    set pin [dict get $::clock_pins $iterm]
    sta::worst_slack -max
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "cts: no clock arrival at [get_full_name $pin]" }
    return [sta::time_sta_ui [$path arrival]]
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set clock_pins [sta::sta_to_db_pin $pin] $pin }

proc registers_before {net depth} {
    set driver [driver_of $net]
    if {[$driver findITerm CLK] ne "NULL"} { return [list $driver] }
    set found {}
    if {$depth == 0} { return $found }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend found {*}[registers_before [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

foreach sram $srams {
    set registers {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
            lappend registers {*}[registers_on $net 3]
        } elseif {[string match A_BIST* [[$iterm getMTerm] getName]] == 0} {
            lappend registers {*}[registers_before $net 3]
        }
    }
    set register_clocks [lmap register [lsort -unique $registers] { $register findITerm CLK }]
    for {set step 0} {1} {incr step} {
        set sram_time [arrival [$sram findITerm A_CLK]]
        set first [tcl::mathfunc::min {*}[lmap iterm $register_clocks { arrival $iterm }]]
        set lead [expr {$first - $sram_time}]
        if {$lead >= 0.02 || $step == 3} break
        set net [[$sram findITerm A_CLK] getNet]
        set above [[driver_of $net] findITerm A]
        if {$above eq "NULL"} break
        [$sram findITerm A_CLK] connect [$above getNet]
        estimate_parasitics -placement
    }

    # Hang the pin on the read registers' own leaf where one buffer above leads by too much
    # (run 20: row0 0.234 ns ahead at this stage, 0.268 ns once routed, for a limit of 0.25)
    if {$lead > 0.18} {
        set upper [[$sram findITerm A_CLK] getNet]
        [$sram findITerm A_CLK] connect [dict get $sram_leaves $sram]
        estimate_parasitics -placement
        set sram_time [arrival [$sram findITerm A_CLK]]
        set first [tcl::mathfunc::min {*}[lmap iterm $register_clocks { arrival $iterm }]]
        if {$first - $sram_time >= 0.0} {
            set lead [expr {$first - $sram_time}]
        } else {
            [$sram findITerm A_CLK] connect $upper
            estimate_parasitics -placement
        }
    }

    # Otherwise delay the pin by a drive-1 buffer beside the macro, kept only if the macro
    # still leads. Routing adds about 0.03 ns to the lead (run 20: row0 0.234 ns here, 0.268
    # routed).
    if {$lead > 0.18} {
        set pin [$sram findITerm A_CLK]
        set clock_net [$pin getNet]
        set name "clkdelay_[string map {. _} [$sram getName]]"
        set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] sg13g2_buf_1] $name]
        set delayed [odb::dbNet_create $block "${name}_net"]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        $pin disconnect
        $pin connect $delayed
        [$buffer findITerm X] connect $delayed
        lassign [$pin getAvgXY] ok x y
        set box [$sram getBBox]
        set gap [expr {round(($::halo + 5) * $dbu)}]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $gap : [$box yMax] + $gap}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        global_connect
        estimate_parasitics -placement
        set sram_time [arrival $pin]
        set first [tcl::mathfunc::min {*}[lmap iterm $register_clocks { arrival $iterm }]]
        if {$first - $sram_time >= 0.02} {
            set lead [expr {$first - $sram_time}]
        } else {
            $pin disconnect
            $pin connect $clock_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delayed
            estimate_parasitics -placement
        }
    }
    puts [format "cts: %s clocked from %s, %.3f ns ahead of the first of %d interface registers" \
        [$sram getName] [[[$sram findITerm A_CLK] getNet] getName] $lead [llength $register_clocks]]
}

report_clock_skew -setup -digits 3 > $out/reports/cts_skew.txt
report_corners "cts before repair"

# Repair setup with the test controls held, as in the functional mode
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10 -skip_buffer_removal -match_cell_footprint

# Take out rebuffer chains and repair their paths again
if {[remove_rebuffer_chains 8] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10 -skip_buffer_removal -match_cell_footprint
    remove_rebuffer_chains 8
}
detailed_placement
estimate_parasitics -placement

# Repair hold with the test controls free, so that scan shift paths get their delays too
set hold_margin 0.05
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -skip_buffer_removal -match_cell_footprint
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "cts after repair"

# Reports
set reports $out/reports
report_clock_skew -setup -digits 3 >> $reports/cts_skew.txt
report_clock_skew -hold -digits 3 >> $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/cts_hold_paths.txt
report_tns -digits 3 > $reports/cts_summary.txt

write_db $out/4_cts.odb
write_sdc $out/4_cts.sdc
puts "cts: done"
