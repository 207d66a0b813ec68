# Clock tree clean-up after the tree builder: delay buffers and gated leaves
#
# Take out the tree builder's latency-balancing delay buffers where they only make the
# clock later. The builder balances each clock gate's subtree against the free registers
# with its own delay model and chains sg13g2_buf_16 delay buffers (delaybuf_*) into the
# trunk; on the gated register transfer level it put 186 of them into clk_core (run 28), five
# of them (0.56 ns) on the path to the latest register, whose clock then arrived 0.61 ns
# after the earliest. A delay buffer is removed when every clock pin below it would still arrive no
# earlier than the earliest clock pin of its clock, so that removal lowers the latest
# arrival without lowering the earliest: the skew and the insertion delay can only fall.
# Arrivals are read with propagated clocks and placement parasitics at the corners loaded.

proc trim_clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_\d+|inv_\d+)$} $master] ||
            ([regexp {^sg13g2_s?lgcp_\d+$} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[trim_clock_sinks [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}


proc trim_pin_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    return [sta::time_sta_ui [$path arrival]]
}

proc trim_delay_buffers {} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack -max

    # Arrival at every register clock pin, and the earliest one of each clock
    set arrival [dict create]
    set clock_of [dict create]
    set earliest [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach pin [all_registers -clock_pins -clock $name] {
            set time [trim_pin_arrival $pin]
            if {$time eq ""} continue
            set iterm [sta::sta_to_db_pin $pin]
            dict set arrival $iterm $time
            dict set clock_of $iterm $name
            if {![dict exists $earliest $name] || $time < [dict get $earliest $name]} {
                dict set earliest $name $time
            }
        }
    }

    # Each delay buffer with its own delay and the clock pins below it, latest first
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set input [$inst findITerm A]
        set output [$inst findITerm X]
        set in_time [trim_pin_arrival [get_pins "[$inst getName]/A"]]
        set out_time [trim_pin_arrival [get_pins "[$inst getName]/X"]]
        if {$in_time eq "" || $out_time eq ""} continue
        set sinks [lmap iterm [trim_clock_sinks [$output getNet]] {
            if {![dict exists $arrival $iterm]} continue
            set iterm
        }]
        if {![llength $sinks]} continue
        set first [tcl::mathfunc::min {*}[lmap iterm $sinks { dict get $arrival $iterm }]]
        lappend candidates [list $inst [expr {$out_time - $in_time}] $first $sinks]
    }
    set candidates [lsort -real -decreasing -index 2 $candidates]

    set removed 0
    set saved 0.0
    foreach candidate $candidates {
        lassign $candidate inst delay first sinks
        set clock [dict get $clock_of [lindex $sinks 0]]
        set first [tcl::mathfunc::min {*}[lmap iterm $sinks { dict get $arrival $iterm }]]
        if {$first - $delay < [dict get $earliest $clock]} continue
        foreach iterm $sinks { dict set arrival $iterm [expr {[dict get $arrival $iterm] - $delay}] }
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm X] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $in_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr removed
        set saved [expr {$saved + $delay}]
    }
    estimate_parasitics -placement
    puts [format "cts: %d of %d delay buffers removed (%.3f ns of delay), each where every clock pin below it still arrives after the earliest of its clock" \
        $removed [llength $candidates] $saved]
    return $removed
}

# Collapse each clock gate's two-level subtree that clocks eight registers or fewer into one
# buffer. The builder gives every gated net a root buffer and leaf buffers below it, even
# where all its registers fit on one leaf within the fanout limit of 8 (run 28: 141 gated
# nets of exactly 8 registers each got three buffers), which puts one buffer delay more on
# those registers than on the free ones. The root buffer keeps the registers; it becomes
# the given leaf master.
proc collapse_gated_leaves {leaf_master} {
    set block [ord::get_db_block]
    set master [odb::dbDatabase_findMaster [ord::get_db] $leaf_master]
    set collapsed 0
    set removed 0
    foreach gate [$block getInsts] {
        if {![regexp {^sg13g2_s?lgcp_\d+$} [[$gate getMaster] getName]]} continue
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set loads [lmap iterm [$gated getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads] != 1} continue
        set root [[lindex $loads 0] getInst]
        if {![string match clkbuf_* [$root getName]]} continue
        set root_net [[$root findITerm X] getNet]
        set leaves {}
        set sinks {}
        set simple 1
        foreach iterm [$root_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match clkbuf_* [$inst getName]]} { set simple 0; break }
            lappend leaves $inst
            foreach sink [[[$inst findITerm X] getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                if {[[$sink getInst] findITerm CLK] eq "NULL" || [string match clkbuf_* [[$sink getInst] getName]]} { set simple 0; break }
                lappend sinks $sink
            }
        }
        if {!$simple || ![llength $leaves] || [llength $sinks] > 8} continue
        foreach sink $sinks {
            $sink disconnect
            $sink connect $root_net
        }
        foreach leaf $leaves {
            set leaf_net [[$leaf findITerm X] getNet]
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $leaf_net
            incr removed
        }
        $root swapMaster $master
        incr collapsed
    }
    puts "cts: $collapsed gated subtrees of at most 8 registers collapsed into one $leaf_master each, $removed leaf buffers removed"
    return $collapsed
}

