# Cell list check
source flow/settings.tcl

set check_name cells
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/vdec/final.odb"}]
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$out/reports"}]

proc finish {ok detail} {
    puts "CHECK $::check_name [expr {$ok ? "PASS" : "FAIL"}] $detail"
    exit [expr {$ok ? 0 : 1}]
}

proc read_list {path} {
    if {![file readable $path]} { finish 0 "cannot read $path" }
    set handle [open $path]
    set names [split [string trim [read $handle]] \n]
    close $handle
    if {![llength $names]} { finish 0 "$path is empty" }
    return $names
}

# Read the lists and the database
set approved [read_list $out/cells_approved.txt]
set clock_only [read_list $out/cells_clock_only.txt]
if {![file exists $database]} { finish 0 "no database $database" }
puts "cells: reading $database"
read_db $database
set block [ord::get_db_block]

# Walk each clock from its port through buffers, inverters and clock gates, and return the
# nets on the way that lead to a clock pin. A delay cell is followed like a buffer.
proc clock_nets {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { finish 0 "no net on clock port $port" }
    set pending [list [$bterm getNet]]
    set order {}
    set children [dict create]
    set clock_pins [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $children $net]} continue
        dict set children $net {}
        lappend order $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { dict set clock_pins $net 1 }
            if {![regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} $master] &&
                !([regexp {^sg13g2_s?lgcp_\d+$} $master] && $pin eq "CLK")} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    dict lappend children $net [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }

    # Keep the nets with a clock pin at or below them, leaves first
    set kept [dict create]
    foreach net [lreverse $order] {
        set below [dict exists $clock_pins $net]
        foreach child [dict get $children $net] { if {[dict exists $kept $child]} { set below 1 } }
        if {$below} { dict set kept $net $port }
    }
    return $kept
}

# Collect the clock nets
set clock_nets [dict merge [clock_nets clk_core] [clock_nets clk_fab]]
puts "cells: [dict size $clock_nets] clock nets under clk_core and clk_fab"

# Sort every instance by its master
set counts [dict create]
set outside {}
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    dict incr counts $cell
    if {[$master isBlock]} {
        if {$cell in $sram_cells} { incr srams } else { lappend outside $inst }
    } elseif {$cell ni $approved} {
        lappend outside $inst
    }
}
puts "cells: [llength [$block getInsts]] instances of [dict size $counts] masters, $srams SRAM macros"

# Find drive-16 cells off the clock nets. A cell whose input is on a clock net and whose
# output is left open is a dummy load of the clock tree, and it counts as part of the tree.
set strong {}
set dummy_loads {}
set misused {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match *_16 $cell] && $cell ni $clock_only} continue
    lappend strong $inst
    set driven 0
    set open 1
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            set open 0
            if {[dict exists $clock_nets $net]} { incr driven }
        } elseif {[$iterm isInputSignal] && [dict exists $clock_nets $net]} {
            incr clocked
        }
    }
    if {$open && $clocked} {
        lappend dummy_loads $inst
    } elseif {!$driven} {
        lappend misused $inst
    }
}
puts "cells: [llength $strong] drive-16 cells, [llength $dummy_loads] of them clock dummy loads, [llength $misused] off the clock nets"

# Write the report
file mkdir $reports
set handle [open $reports/check_cells.txt w]
puts $handle "Cell list check of $database"
puts $handle ""
puts $handle [format "%-34s %8s  %s" master count status]
dict for {cell count} [lsort -stride 2 -index 0 $counts] {
    if {$cell in $sram_cells} {
        set status macro
    } elseif {$cell ni $approved} {
        set status outside
    } elseif {$cell in $clock_only || [string match *_16 $cell]} {
        set status "clock only"
    } else {
        set status approved
    }
    puts $handle [format "%-34s %8d  %s" $cell $count $status]
}
puts $handle [format "%-34s %8d" total [llength [$block getInsts]]]
puts $handle ""
puts $handle "Instances outside the approved list: [llength $outside]"
foreach inst $outside { puts $handle "  [$inst getName] [[$inst getMaster] getName]" }
puts $handle "Drive-16 cells off the clock nets: [llength $misused]"
foreach inst $misused {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    puts $handle "  [$inst getName] [[$inst getMaster] getName] drives [expr {[llength $nets] ? $nets : "nothing"}]"
}
puts $handle "Drive-16 dummy loads on the clock nets: [llength $dummy_loads]"
foreach inst $dummy_loads { puts $handle "  [$inst getName] [[$inst getMaster] getName]" }
puts $handle "SRAM macros: $srams of 8"
close $handle

# Print the offenders
foreach inst [lrange $outside 0 19] { puts "cells: outside the list: [$inst getName] [[$inst getMaster] getName]" }
foreach inst [lrange $misused 0 19] { puts "cells: drive-16 off the clock: [$inst getName] [[$inst getMaster] getName]" }
puts "cells: report in $reports/check_cells.txt"

set ok [expr {![llength $outside] && ![llength $misused] && $srams == 8}]
finish $ok "[llength $outside] instances outside the approved list, [llength $misused] drive-16 cells off the clock nets, $srams of 8 SRAMs"
