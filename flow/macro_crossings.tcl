# Clock tree repair: clock nets that must go round an SRAM
#
# The tree builder splits the sinks by position and ignores the SRAMs. A branch buffer in the
# channel below a row SRAM then drives leaves above it (run 31: clkbuf_6_44__f_clk_core_regs
# at y 648 um, between row1 and row2, drove the leaf of the row2 interface registers at
# y 897 um across row2.macro). Over an SRAM the macro blocks Metal1 to Metal4, so the only
# free layer is Metal5, which runs horizontally: a clock wire cannot cross a macro upright
# and goes round its end, here about 1.4 mm. On global route that leaf's input arrived
# 0.48 ns after its branch buffer's input, and its registers were the latest clk_core pins
# (2.819 ns, against a mean of 2.270 ns).
#
# Each clock pin whose driver lies on the other side of an SRAM is moved to another buffer
# of the same tree (the same clock gate or clock port above it) that lies on its own side,
# whose output arrives within `tolerance` of its own driver's output and that drives fewer
# than eight pins; the nearest such buffer is taken. A pin with no such buffer stays.
# Arrivals are read with propagated clocks and placement parasitics.

# The length of the way round the SRAMs between two points, or 0 where a straight way is free
proc crossing_detour {boxes x1 y1 x2 y2} {
    set detour 0
    foreach box $boxes {
        lassign $box xlo ylo xhi yhi
        if {$x1 > $xlo && $x1 < $xhi && $x2 > $xlo && $x2 < $xhi &&
            $ylo >= min($y1, $y2) && $yhi <= max($y1, $y2)} {
            set round [expr {min($x1 + $x2 - 2 * $xlo, 2 * $xhi - $x1 - $x2) + abs($y1 - $y2)}]
            set detour [expr {max($detour, $round)}]
        }
    }
    return $detour
}

proc crossing_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc crossing_is_buffer {inst} {
    return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

# The clock gate output or clock port at the top of a buffer chain
proc crossing_root {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![crossing_is_buffer $inst]} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
        return [crossing_root [[$inst findITerm A] getNet]]
    }
    foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
    return "net [$net getName]"
}

proc reparent_macro_crossings {{tolerance 0.05}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack -max

    # Every clock buffer with its place, tree, output arrival and pin count
    set drivers {}
    foreach inst [$block getInsts] {
        if {![crossing_is_buffer $inst]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set time [trim_pin_arrival [get_pins "[$inst getName]/X"]]
        if {$time eq ""} continue
        set count 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
        dict set drivers $inst [list {*}[crossing_centre $inst] [crossing_root $net] $time $count]
    }

    set moved 0
    set stayed 0
    foreach inst [dict keys $drivers] {
        lassign [dict get $drivers $inst] x y root time count
        set net [[$inst findITerm X] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] ok px py
            set detour [crossing_detour $boxes $x $y $px $py]
            if {$detour == 0} continue
            set best ""
            set best_distance $detour
            dict for {other entry} $drivers {
                lassign $entry ox oy oroot otime ocount
                if {$other eq $inst || $oroot ne $root || $ocount >= 8} continue
                if {abs($otime - $time) > $tolerance} continue
                if {[crossing_detour $boxes $ox $oy $px $py] > 0} continue
                set distance [expr {abs($ox - $px) + abs($oy - $py)}]
                if {$distance >= $best_distance} continue
                if {$best eq "" || $distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                incr stayed
                puts [format "macro_crossings: %s stays on %s, %.0f um round an SRAM, no nearer buffer of its tree on its side" \
                    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName] [expr {$detour / $dbu}]]
                continue
            }
            puts [format "macro_crossings: %s from %s (%.0f um round an SRAM) to %s (%.0f um)" \
                "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$inst getName] [expr {$detour / $dbu}] \
                [$best getName] [expr {$best_distance / $dbu}]]
            $iterm disconnect
            $iterm connect [[$best findITerm X] getNet]
            dict set drivers $best [lreplace [dict get $drivers $best] 4 4 [expr {[lindex [dict get $drivers $best] 4] + 1}]]
            dict set drivers $inst [lreplace [dict get $drivers $inst] 4 4 [expr {[lindex [dict get $drivers $inst] 4] - 1}]]
            incr moved
        }
    }
    # A buffer left with no pins goes
    set removed 0
    dict for {inst entry} $drivers {
        if {[lindex $entry 4] > 0} continue
        set net [[$inst findITerm X] getNet]
        foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        incr removed
    }
    estimate_parasitics -placement
    puts "macro_crossings: $removed buffers left without pins removed"
    puts "macro_crossings: $moved clock pins moved to a buffer on their side of an SRAM, $stayed left"
    return $moved
}
