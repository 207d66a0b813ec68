# Clock steps of the ECO rounds, sourced by the second round (flow/eco_size.tcl), which makes
# them on the first round's extracted wires, and by the third (flow/eco_electrical.tcl), whose
# hold repair then times them on their routed and extracted wires. Run 34 made them in the
# third round, whose hold repair timed the new clock buffer's input net on a placement
# estimate: 0.149 pF and a 0.055 ns stage there, 0.233 pF and 0.130 ns once routed. The
# registers below that buffer were clocked 70 ps later than the repair had assumed, and
# row1.wdata_q[54]_reg missed hold by 3.9 ps at sign-off. Sourced after the constraints.

# Loads of a net as sign-off counts them: input pins of cells other than antenna diodes,
# and the top-level outputs that it drives
proc net_loads {db_net} {
    set loads {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        lappend loads $iterm
    }
    foreach bterm [$db_net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
    return $loads
}
proc net_driver {db_net} {
    set drivers {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers $iterm }
    }
    foreach bterm [$db_net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers $bterm }
    }
    return $drivers
}
proc term_name {term} {
    if {[string match *dbBTerm* $term]} { return [$term getName] }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
proc term_xy {term} {
    if {[string match *dbBTerm* $term]} {
        lassign [$term getFirstPinLocation] ok x y
    } else {
        lassign [$term getAvgXY] ok x y
    }
    return [list $x $y]
}

# The nets of the cells whose names begin with prefix
proc new_buffer_nets {prefix} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${prefix}* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
        }
    }
    return $nets
}

# Clock nets over the fanout limit, antenna diodes aside
proc clock_fanout_nets {} {
    set nets {}
    foreach db_net [[ord::get_db_block] getNets] {
        if {[$db_net isSpecial] || [$db_net getSigType] ne "CLOCK"} continue
        if {[llength [net_loads $db_net]] > $::max_fanout} { lappend nets $db_net }
    }
    return $nets
}

# Slow clock stages above the latest clk_core pins. In run 32 the own check read 0.610 ns of
# clk_core skew (limit 0.6) on the final database: its latest pins, row1.wdata[57..62]_reg,
# hung on a clock gate copy whose drive-4 leaf stood across row2.macro, and the wire round the
# macro took 0.56 ns from the leaf's input to the gate's clock pin. That leaf at drive 8, timed
# on run 32's final extraction, read 0.544 ns; at drive 16 its other sinks became the earliest
# pins (0.580 ns). Run 34 met the same case at row1.macro (row0.wdata registers, 0.575 ns from
# a drive-4 leaf to its gate copy) with 0.740 ns of skew after the first round. So while the
# skew of the register clock pins is over skew_target, the clock buffers below drive 16 on the
# paths to the latest pins (within latest_window of the latest, walked up through clock gates)
# whose stage takes over slow_stage are tried one at a time, slowest stage first, one drive
# step up (to 8, then 16). A step is kept only if the skew falls by at least min_gain and the
# worst setup slack stays at or above min(0, its value before); otherwise it is undone. Figures
# here are on the scaled extraction, which reads about 6% more skew than the own check's.
set skew_target 0.55
set latest_window 0.02
set slow_stage 0.3
set min_gain 0.005
set max_steps 12
proc rise_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    return [sta::time_sta_ui [$path arrival]]
}
set core_clock_pins [all_registers -clock_pins -clock [get_clocks clk_core]]
proc core_spread {} {
    # bring the arrivals up to date after a cell change
    sta::find_timing
    set pins {}
    foreach pin $::core_clock_pins {
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} { lappend pins [list $pin $arrival] }
    }
    if {[llength $pins] == 0} { error "eco: no clk_core register clock pin has an arrival" }
    return [lsort -real -index 1 $pins]
}
proc worst_setup {} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    if {$path eq ""} { error "eco: no setup path" }
    return [get_property $path slack]
}
# Buffers below drive 16 on the tree paths to the latest pins, with their slowest stage
proc slow_stages {pins latest} {
    set stages [dict create]
    foreach item [lreverse $pins] {
        lassign $item pin arrival
        if {$arrival < $latest - $::latest_window} break
        set reached [sta::sta_to_db_pin $pin]
        for {set depth 0} {$depth < 40} {incr depth} {
            set driver [lindex [net_driver [$reached getNet]] 0]
            if {$driver eq "" || [string match *dbBTerm* $driver]} break
            set above [$driver getInst]
            set master [[$above getMaster] getName]
            if {[string match *lgcp* $master]} {
                set reached [$above findITerm CLK]
                continue
            }
            if {![string match sg13g2_buf_* $master]} break
            if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
                set stage [expr {[rise_arrival [get_pins [term_name $reached]]] - [rise_arrival [get_pins [$above getName]/A]]}]
                if {$stage > $::slow_stage && (![dict exists $stages $above] || [dict get $stages $above] < $stage)} {
                    dict set stages $above $stage
                }
            }
            set reached [$above findITerm A]
        }
    }
    return [lsort -real -decreasing -stride 2 -index 1 $stages]
}
# Returns the buffers sized up, each with its cell before
proc clock_skew_steps {} {
    global skew_target max_steps min_gain
    set slow_leaves [dict create]
    set tried [dict create]
    set pins [core_spread]
    set skew [expr {[lindex $pins end 1] - [lindex $pins 0 1]}]
    set setup_before [worst_setup]
    set setup_floor [expr {min(0.0, $setup_before)}]
    puts [format "eco: clk_core register clock pins %d, %.3f to %.3f ns, skew %.3f ns, worst setup %.3f ns" \
        [llength $pins] [lindex $pins 0 1] [lindex $pins end 1] $skew $setup_before]
    for {set step 0} {$step < $max_steps && $skew > $skew_target} {incr step} {
        set kept 0
        foreach {inst stage} [slow_stages $pins [lindex $pins end 1]] {
            set old [[$inst getMaster] getName]
            set new [dict get {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16} $old]
            if {[dict exists $tried "[$inst getName] $new"]} continue
            dict set tried "[$inst getName] $new" 1
            replace_cell [get_cells [$inst getName]] $new
            set trial [core_spread]
            set trial_skew [expr {[lindex $trial end 1] - [lindex $trial 0 1]}]
            set trial_setup [worst_setup]
            if {$trial_skew <= $skew - $min_gain && $trial_setup >= $setup_floor} {
                puts [format "eco: %s %s -> %s (stage %.3f ns): skew %.3f -> %.3f ns, %.3f to %.3f ns, worst setup %.3f ns" \
                    [$inst getName] $old $new $stage $skew $trial_skew [lindex $trial 0 1] [lindex $trial end 1] $trial_setup]
                if {![dict exists $slow_leaves $inst]} { dict set slow_leaves $inst $old }
                set pins $trial
                set skew $trial_skew
                set kept 1
                break
            }
            puts [format "eco: %s %s -> %s (stage %.3f ns) undone: skew %.3f ns, worst setup %.3f ns" \
                [$inst getName] $old $new $stage $trial_skew $trial_setup]
            replace_cell [get_cells [$inst getName]] $old
        }
        if {!$kept} break
    }
    puts [format "eco: %d clock buffers above the latest clk_core pins sized up, skew %.3f ns" [dict size $slow_leaves] $skew]
    return [clock_early_steps $slow_leaves]
}

# Early clock subtrees. Sizing at the late end stops where the latest pins sit behind a
# drive-16 stage or a wire round an SRAM. The other end is free to move, since the latest pin
# lies 0.5 ns under the insertion limit: the earliest pins (run 36: pic and u_itx.u_bfly
# registers at 1.62 ns against a mean of 1.94) hang on short branches near the root. So the
# highest clock buffers whose whole subtree lies more than early_room under the latest pin
# are sized one step down (16 to 8 to 4 to 2), all at once, while pins stand under the latest
# less early_goal. A batch is kept if the early deficit (the sum of each pin's distance under
# that line) falls, the latest pin stays, and the worst setup slack stays at or above
# min(0, its value before), and every SRAM still leads its earliest interface register by
# lead_low to lead_high (or by no less and no more than before, where it was outside);
# otherwise its buffers are tried one at a time under the same rule. The SRAM clock pins hang
# on branches above their read leaves, so they are among the earliest pins and move with the
# branch above them.
set early_goal 0.55
set early_room 0.15
set early_rounds 8
set lead_low 0.02
set lead_high 0.23
set smaller_buffer {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}

# Each SRAM clock pin with the clock pins of the registers that drive its inputs or take its
# outputs, all as database terminals
proc sram_interfaces {} {
    set interfaces [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::sram_cells} continue
        set cell [get_cells [$inst getName]]
        set sram_pin [$inst findITerm A_CLK]
        set names [dict create]
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $cell] {
            set direction [get_property $pin direction]
            if {$direction eq "input" && [get_name $pin] ne "A_CLK"} { lappend inputs $pin }
            if {$direction eq "output"} { lappend outputs $pin }
        }
        set ends [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]]
        foreach pin $ends {
            set owner [[sta::sta_to_db_pin $pin] getInst]
            foreach iterm [$owner getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $iterm ne $sram_pin} { dict set names $iterm 1 }
            }
        }
        dict set interfaces $sram_pin [dict keys $names]
    }
    return $interfaces
}

# Lead of each SRAM clock over its earliest interface register, from the arrivals of core_spread
proc sram_leads {pins} {
    set arrival [dict create]
    foreach item $pins { dict set arrival [sta::sta_to_db_pin [lindex $item 0]] [lindex $item 1] }
    set leads [dict create]
    dict for {sram_pin flops} $::interfaces {
        set first 1e9
        foreach flop $flops {
            if {[dict exists $arrival $flop]} { set first [expr {min($first, [dict get $arrival $flop])}] }
        }
        dict set leads $sram_pin [expr {$first - [dict get $arrival $sram_pin]}]
    }
    return $leads
}

# Each clock buffer of a tree with the clock pins below it, through buffers and clock gates
proc clock_subtrees {port} {
    set below [dict create]
    set order {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_\d+$} $master] || ([string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                if {[string match sg13g2_buf_* $master]} { lappend order $inst }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    # Fill the sink lists from the leaves up, deepest buffers first
    foreach inst [lreverse $order] {
        set sinks {}
        set children {}
        set next [list [[$inst findITerm X] getNet]]
        while {[llength $next]} {
            set net [lindex $next 0]
            set next [lrange $next 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[regexp {^sg13g2_buf_\d+$} $master]} {
                    lappend children $load
                    set sinks [concat $sinks [dict get $below $load sinks]]
                } elseif {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend next [[$load findITerm GCLK] getNet]
                } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    lappend sinks $iterm
                }
            }
        }
        dict set below $inst [dict create sinks $sinks children $children]
    }
    return $below
}

proc early_deficit {pins line} {
    set deficit 0.0
    foreach item $pins {
        if {[lindex $item 1] >= $line} break
        set deficit [expr {$deficit + $line - [lindex $item 1]}]
    }
    return $deficit
}

# Size the given buffers one step down and keep them if the rule above holds; returns 1 if kept
proc try_smaller {insts pins_var setup_floor sized_var} {
    upvar $pins_var pins
    upvar $sized_var sized
    set latest [lindex $pins end 1]
    set line [expr {$latest - $::early_goal}]
    set deficit [early_deficit $pins $line]
    set old {}
    foreach inst $insts {
        lappend old [[$inst getMaster] getName]
        replace_cell [get_cells [$inst getName]] [dict get $::smaller_buffer [[$inst getMaster] getName]]
    }
    set trial [core_spread]
    set trial_deficit [early_deficit $trial $line]
    set trial_setup [worst_setup]
    set ok [expr {$trial_deficit < $deficit - 0.001 && [lindex $trial end 1] <= $latest + 0.001 && $trial_setup >= $setup_floor}]
    set leads [sram_leads $pins]
    set trial_leads [sram_leads $trial]
    set lead_range {}
    dict for {sram_pin lead} $trial_leads {
        set before [dict get $leads $sram_pin]
        if {$lead < min($::lead_low, $before) - 0.001 || $lead > max($::lead_high, $before) + 0.001} { set ok 0 }
        lappend lead_range $lead
    }
    puts [format "eco: %d clock buffers one step smaller: early deficit %.3f -> %.3f ns, %.3f to %.3f ns, worst setup %.3f ns, SRAM leads %.3f to %.3f ns, %s" \
        [llength $insts] $deficit $trial_deficit [lindex $trial 0 1] [lindex $trial end 1] $trial_setup \
        [tcl::mathfunc::min {*}$lead_range] [tcl::mathfunc::max {*}$lead_range] [expr {$ok ? "kept" : "undone"}]]
    if {$ok} {
        foreach inst $insts cell $old {
            if {![dict exists $sized $inst]} { dict set sized $inst $cell }
        }
        set pins $trial
        return 1
    }
    foreach inst $insts cell $old {
        replace_cell [get_cells [$inst getName]] $cell
    }
    return 0
}

# Returns the dictionary it is given with the buffers it sized down added, each with its cell before
proc clock_early_steps {sized} {
    set ::interfaces [sram_interfaces]
    set subtrees [clock_subtrees clk_core]
    set pins [core_spread]
    set setup_floor [expr {min(0.0, [worst_setup])}]
    puts [format "eco: early clk_core subtrees, %d clock buffers, %d SRAMs with %d interface registers" \
        [dict size $subtrees] [dict size $::interfaces] [llength [concat {*}[dict values $::interfaces]]]]
    for {set round 0} {$round < $::early_rounds} {incr round} {
        set arrival [dict create]
        foreach item $pins { dict set arrival [sta::sta_to_db_pin [lindex $item 0]] [lindex $item 1] }
        set latest [lindex $pins end 1]
        if {$latest - [lindex $pins 0 1] <= $::early_goal} break

        # Buffers that can shrink, whose subtree is early and holds a pin under the line
        set line [expr {$latest - $::early_goal}]
        set early [dict create]
        dict for {inst entry} $subtrees {
            if {![dict exists $::smaller_buffer [[$inst getMaster] getName]]} continue
            set sinks [dict get $entry sinks]
            if {![llength $sinks]} continue
            set high 0.0
            set low 1e9
            set free 1
            foreach sink $sinks {
                if {![dict exists $arrival $sink]} { set free 0; break }
                set high [expr {max($high, [dict get $arrival $sink])}]
                set low [expr {min($low, [dict get $arrival $sink])}]
            }
            if {$free && $high < $latest - $::early_room && $low < $line} { dict set early $inst 1 }
        }

        # Keep the highest of them, those with no such buffer anywhere above, walking from the root
        set covered [dict create]
        set chosen {}
        foreach inst [lreverse [dict keys $subtrees]] {
            if {[dict exists $covered $inst]} {
                set below 1
            } else {
                set below [dict exists $early $inst]
                if {$below} { lappend chosen $inst }
            }
            if {$below} {
                foreach child [dict get $subtrees $inst children] { dict set covered $child 1 }
            }
        }
        if {![llength $chosen]} break
        if {[try_smaller $chosen pins $setup_floor sized]} continue
        set kept 0
        foreach inst $chosen {
            incr kept [try_smaller [list $inst] pins $setup_floor sized]
        }
        if {!$kept} break
    }
    puts [format "eco: %d clock buffers sized in all, clk_core %.3f to %.3f ns, skew %.3f ns" [dict size $sized] \
        [lindex $pins 0 1] [lindex $pins end 1] [expr {[lindex $pins end 1] - [lindex $pins 0 1]}]]
    return $sized
}

# A clock net over the fanout limit (run 34: the first round split a 9-pin leaf into two
# buffers, and the branch above it then drove 9) keeps 7 of its loads, and the rest, starting
# from the two that stand closest together, go behind one buffer of the driver's cell at
# their centre: one more stage for the fewest pins that brings the net to 8.
# Returns the names of the nets to route again; the buffers are named prefix, a count and _.
proc clock_fanout_buffers {clock_fanout prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rebuilt {}
    set count 0
    foreach db_net $clock_fanout {
        set name [$db_net getName]
        set drivers [net_driver $db_net]
        if {[llength $drivers] != 1 || [string match *dbBTerm* [lindex $drivers 0]]} {
            error "eco: clock net $name over the fanout limit has no cell driver"
        }
        set cell [[[[lindex $drivers 0] getInst] getMaster] getName]
        set loads [net_loads $db_net]
        set moving [expr {[llength $loads] - ($::max_fanout - 1)}]
        set best ""
        set best_distance 1e30
        foreach a $loads {
            foreach b $loads {
                if {$a eq $b} continue
                lassign [term_xy $a] ax ay
                lassign [term_xy $b] bx by
                set distance [expr {abs($ax - $bx) + abs($ay - $by)}]
                if {$distance < $best_distance} { set best_distance $distance; set best [list $a $b] }
            }
        }
        set group $best
        while {[llength $group] < $moving} {
            set xs [lmap term $group { lindex [term_xy $term] 0 }]
            set ys [lmap term $group { lindex [term_xy $term] 1 }]
            set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
            set next ""
            set next_distance 1e30
            foreach term $loads {
                if {[lsearch -exact $group $term] >= 0} continue
                lassign [term_xy $term] x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $next_distance} { set next_distance $distance; set next $term }
            }
            lappend group $next
        }
        set xs [lmap term $group { lindex [term_xy $term] 0 }]
        set ys [lmap term $group { lindex [term_xy $term] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        set buffer_name "${prefix}${count}_"
        insert_buffer -buffer_cell $cell -load_pins [lmap term $group { get_pins [term_name $term] }] \
            -location [list $x $y] -buffer_name $buffer_name -net_name "${buffer_name}net"
        foreach net [new_buffer_nets $buffer_name] {
            lappend rebuilt [$net getName]
            $net setSigType CLOCK
        }
        lappend rebuilt $name
        puts [format "eco: clock net %s: %d of its loads behind a %s at (%.0f, %.0f) um: %s" $name [llength $group] \
            $cell $x $y [join [lmap term $group { term_name $term }] {, }]]
        incr count
    }
    return $rebuilt
}
