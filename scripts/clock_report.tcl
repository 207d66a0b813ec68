# Clock arrival report of one corner
source flow/settings.tcl
source flow/corners.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/vdec/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/vdec/final.spef"}]
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$out/reports"}]
set sdc [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/vdec_func.sdc"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow_1p08V_125C"}]

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

# The SRAM's fast view is characterized at -55 C only, the nearest to the cells' -40 C
set sram_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}
if {![dict exists $sram_corners $corner]} { fail "unknown corner $corner, expected one of [dict keys $sram_corners]" }
foreach path [list $database $spef $sdc] {
    if {![file readable $path]} { fail "cannot read $path" }
}

# Read the kit's views of this corner and the design
puts "clock_report: corner $corner, reading $database"
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty [stdcell_liberty $corner]
foreach cell $sram_cells {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
    read_liberty $kit/sg13g2_sram/lib/${cell}_[dict get $sram_corners $corner].lib
}
read_db $database
read_sdc $sdc
set_propagated_clock [all_clocks]

# Scale the nominal extraction's capacitance to the corner, as sign-off does
set corner_scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
puts "clock_report: reading $spef with capacitance x$corner_scale"
close [file tempfile scaled_spef /tmp/clock_report.spef]
if {[catch {scale_spef $spef $scaled_spef $corner_scale} message]} { fail $message }
read_spef $scaled_spef
file delete $scaled_spef

# Walk each clock from its port through buffers, inverters, delay cells and clock gates
proc clock_drivers {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no net on clock port $port" }
    set pending [list [$bterm getNet]]
    set seen [dict create]
    set drivers [list $port]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                lappend drivers [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
                continue
            }
            if {![$iterm isInputSignal]} continue
            if {![regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+|s?lgcp_\d+)$} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $drivers
}

# Stop if any net of a clock tree has no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} { dict set unannotated $driver 1 }
}
set bare_clock_nets {}
set tree_drivers 0
foreach clock {clk_core clk_fab} {
    foreach driver [clock_drivers $clock] {
        incr tree_drivers
        if {[dict exists $unannotated $driver]} { lappend bare_clock_nets $driver }
    }
}
if {[llength $bare_clock_nets]} {
    fail "no parasitics on [llength $bare_clock_nets] clock nets, for example [lindex $bare_clock_nets 0]"
}
puts "clock_report: parasitics on all $tree_drivers clock tree nets, [dict size $unannotated] other drivers without"

# Read the rising arrival at every flop and SRAM clock pin, less its source edge
proc read_arrivals {side} {
    sta::worst_slack -max
    set arrivals [dict create clk_core {} clk_fab {}]
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        if {[regexp {^sg13g2_s?lgcp_} [[[$pin instance] cell] name]]} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
        if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
            incr unclocked
            continue
        }
        if {![dict exists $arrivals $clock]} { fail "[get_full_name $pin] is clocked by $clock" }
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        dict set arrivals $clock [get_full_name $pin] [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    }
    if {$unclocked} { fail "$unclocked register clock pins without a propagated clock" }
    return $arrivals
}

proc summary {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}

# Measure late with the derates of the constraints, then without derates
puts "clock_report: timing late with the derates of the constraints"
set late [read_arrivals max]
puts "clock_report: timing without derates"
unset_timing_derate
set nominal [read_arrivals max]

# Find the SRAM clock pins
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_cells} { lappend srams "[$inst getName]/A_CLK" }
}
set srams [lsort $srams]
if {[llength $srams] != 8} { fail "found [llength $srams] SRAMs instead of 8" }

# Write the report
file mkdir $reports
set report $reports/clock_report_$corner.txt
set handle [open $report w]
puts $handle "Clock arrivals of $database at $corner"
puts $handle "Parasitics from $spef with capacitance x$corner_scale, constraints $sdc, clocks propagated, rising edge less its source time."
puts $handle ""
puts $handle [format "%-9s %-8s %6s %8s %8s %8s %8s" clock derate pins "min ns" "mean ns" "max ns" "skew ns"]
foreach clock {clk_core clk_fab} {
    foreach label {none late} arrivals [list $nominal $late] {
        set times [dict values [dict get $arrivals $clock]]
        if {![llength $times]} { fail "no arrivals for $clock" }
        set row [summary $times]
        puts $handle [format "%-9s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock $label {*}$row]
        puts [format "clock_report: %s %s %d pins, %.3f to %.3f ns, mean %.3f, skew %.3f" $clock $label \
            [lindex $row 0] [lindex $row 1] [lindex $row 3] [lindex $row 2] [lindex $row 4]]
    }
}
puts $handle ""
puts $handle [format "%-16s %10s %10s" "SRAM clock pin" "none ns" "late ns"]
foreach sram $srams {
    foreach arrivals [list $nominal $late] {
        if {![dict exists $arrivals clk_core $sram]} { fail "$sram has no clk_core arrival" }
    }
    set row [list [dict get $nominal clk_core $sram] [dict get $late clk_core $sram]]
    puts $handle [format "%-16s %10.3f %10.3f" $sram {*}$row]
    puts [format "clock_report: %s %.3f ns, late %.3f ns" $sram {*}$row]
}
close $handle
puts "clock_report: report in $report"
puts "clock_report: done"
