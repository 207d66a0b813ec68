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
    return $slow_leaves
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
