# Clock tree latency and skew check
source flow/settings.tcl
source flow/corners.tcl

set check_name clock_tree
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/vdec/final.odb"}]
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$out/reports"}]
set sdc [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/vdec_func.sdc"}]
set max_insertion 2.7
set max_skew 0.6
set max_lead 0.25

proc finish {ok detail} {
    puts "CHECK $::check_name [expr {$ok ? "PASS" : "FAIL"}] $detail"
    exit [expr {$ok ? 0 : 1}]
}

# Read the design at the slow corner
foreach path [list $database $sdc] {
    if {![file exists $path]} { finish 0 "no file $path" }
}
puts "clock_tree: reading $database"
read_libraries
read_db $database
read_sdc $sdc
routing_setup
set block [ord::get_db_block]

# Walk a clock from its port through buffers, inverters, delay cells and clock gates. Each
# clock pin reached is kept with the number of tree cells above it.
proc trace_clock {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { finish 0 "no net on clock port $port" }
    set pending [list [list [$bterm getNet] 0]]
    set seen [dict create]
    set sinks [dict create]
    set buffers 0
    set gates 0
    set strays {}
    set drivers {}
    while {[llength $pending]} {
        lassign [lindex $pending end] net depth
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
        }
        foreach bterm [$net getBTerms] { lappend drivers [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set next ""
            if {[regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} $master]} {
                incr buffers
                set next [expr {$depth + 1}]
            } elseif {[regexp {^sg13g2_s?lgcp_\d+$} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr gates
                set next $depth
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                dict set sinks $iterm $depth
            } else {
                lappend strays "[$inst getName]/[[$iterm getMTerm] getName]"
            }
            if {$next eq ""} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $next] }
            }
        }
    }
    return [dict create sinks $sinks buffers $buffers gates $gates strays $strays drivers $drivers]
}

set trees [dict create]
foreach clock {clk_core clk_fab} {
    dict set trees $clock [trace_clock $clock]
    puts "clock_tree: $clock reaches [dict size [dict get $trees $clock sinks]] clock pins through\
        [dict get $trees $clock buffers] buffers and [dict get $trees $clock gates] clock gates"
}

# Propagate the clocks first, because the placement estimate skips ideal clock nets
set_propagated_clock [all_clocks]

# Take parasitics from a given nominal SPEF, else extract a routed database, else estimate
# from placement. Extracted capacitance is scaled to the slow corner as sign-off scales it.
set slow_scale [dict get $cap_scale slow]
set routed_nets 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr routed_nets } }
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)]} { finish 0 "cannot read $::env(CHECK_SPEF)" }
    close [file tempfile spef_path /tmp/check_clock_tree_slow.spef]
    if {[catch {scale_spef $::env(CHECK_SPEF) $spef_path $slow_scale} message]} { finish 0 $message }
    read_spef $spef_path
    file delete $spef_path
    set parasitics "read from $::env(CHECK_SPEF) with capacitance x$slow_scale"
} elseif {$routed_nets} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    # Pass the extraction on through a SPEF, because extract_parasitics alone leaves every
    # driver unannotated for timing.
    close [file tempfile nominal_path /tmp/check_clock_tree.spef]
    close [file tempfile spef_path /tmp/check_clock_tree_slow.spef]
    write_spef $nominal_path
    if {[catch {scale_spef $nominal_path $spef_path $slow_scale} message]} { finish 0 $message }
    read_spef $spef_path
    file delete $nominal_path $spef_path
    set parasitics "extracted from $routed_nets routed nets with IHP_rcx_patterns.rules, capacitance x$slow_scale"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement and not scaled, because the database is not routed"
}
puts "clock_tree: parasitics $parasitics"

# Stop if a clock net has no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} { dict set unannotated $driver 1 }
}
set bare_nets {}
foreach clock {clk_core clk_fab} {
    foreach driver [dict get $trees $clock drivers] {
        if {[dict exists $unannotated $driver]} { lappend bare_nets $driver }
    }
}
if {[llength $bare_nets]} { finish 0 "no parasitics on [llength $bare_nets] clock nets, for example [lindex $bare_nets 0]" }
puts "clock_tree: parasitics on every clock net, [dict size $unannotated] other drivers without"

# Match every register and SRAM clock pin to its tree
set register_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set register_pins [sta::sta_to_db_pin $pin] $pin }
if {![dict size $register_pins]} { finish 0 "no register clock pins found" }
set unreached {}
dict for {iterm pin} $register_pins {
    if {![dict exists $trees clk_core sinks $iterm] && ![dict exists $trees clk_fab sinks $iterm]} {
        lappend unreached [get_full_name $pin]
    }
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_cells} continue
    set iterm [$inst findITerm A_CLK]
    if {![dict exists $register_pins $iterm] || ![dict exists $trees clk_core sinks $iterm]} {
        lappend unreached "[$inst getName]/A_CLK"
    }
    lappend srams $inst
}
puts "clock_tree: [dict size $register_pins] register clock pins, [llength $srams] SRAMs, [llength $unreached] not reached from a clock port"
if {[llength $srams] != 8} { finish 0 "found [llength $srams] SRAMs instead of 8" }

# Read the late arrival of each rising clock pin, less the time of its source edge
puts "clock_tree: updating timing"
sta::worst_slack -max
set arrivals [dict create clk_core {} clk_fab {}]
set unclocked {}
foreach clock {clk_core clk_fab} {
    dict for {iterm depth} [dict get $trees $clock sinks] {
        if {![dict exists $register_pins $iterm]} continue
        set pin [dict get $register_pins $iterm]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source mark] || $source ne $clock} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set latency [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        dict set arrivals $clock [get_full_name $pin] [list $latency $depth]
    }
}
puts "clock_tree: arrivals at [expr {[dict size [dict get $arrivals clk_core]] + [dict size [dict get $arrivals clk_fab]]}] pins,\
    [llength $unclocked] without their clock"

# Sum up each clock
set failures {}
set clock_rows {}
foreach clock {clk_core clk_fab} {
    set times {}
    set bare 0
    dict for {pin_name entry} [dict get $arrivals $clock] {
        lassign $entry latency depth
        lappend times $latency
        if {!$depth} { incr bare }
    }
    if {![llength $times]} { finish 0 "no arrivals for $clock" }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    set verdict report
    if {$clock eq "clk_core"} {
        set verdict pass
        if {$high > $max_insertion} { lappend failures [format "clk_core insertion %.3f ns" $high]; set verdict fail }
        if {$skew > $max_skew} { lappend failures [format "clk_core skew %.3f ns" $skew]; set verdict fail }
    }
    if {$bare} {
        lappend failures "$clock tree not built ($bare clock pins without a buffer above them)"
        set verdict fail
    }
    lappend clock_rows [list $clock [llength $times] [dict get $trees $clock buffers] [dict get $trees $clock gates] $bare $low $mean $high $skew $verdict]
    puts [format "clock_tree: %s %d pins, insertion %.3f to %.3f ns, mean %.3f, skew %.3f, %d pins without a buffer above" \
        $clock [llength $times] $low $high $mean $skew $bare]
}

# Find the clock pin of the register that owns a pin
proc register_clock {pin} {
    foreach iterm [[[sta::sta_to_db_pin $pin] getInst] getITerms] {
        if {[dict exists $::register_pins $iterm]} { return [get_full_name [dict get $::register_pins $iterm]] }
    }
    return ""
}

# Compare each SRAM clock with its interface flops, the registers that drive its inputs and
# those that its read data reaches. They are found by timing arcs rather than by name,
# because the registers of the parent that drive a wrapper's ports carry its prefix too.
set core_arrivals [dict get $arrivals clk_core]
set sram_rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    set sram_name [$inst getName]
    set iterm [$inst findITerm A_CLK]
    set sram_pin [expr {[dict exists $register_pins $iterm] ? [get_full_name [dict get $register_pins $iterm]] : "$sram_name/A_CLK"}]
    if {![dict exists $core_arrivals $sram_pin]} { lappend failures "$sram_pin has no clk_core arrival"; continue }
    set sram_time [lindex [dict get $core_arrivals $sram_pin] 0]
    set sram_cell [get_cells $sram_name]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $sram_cell] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [get_name $pin] ne "A_CLK"} { lappend inputs $pin }
        if {$direction eq "output"} { lappend outputs $pin }
    }
    set flops [dict create]
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set clock_pin [register_clock $pin]
        if {$clock_pin ni [list "" $sram_pin]} { dict set flops $clock_pin input }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set clock_pin [register_clock $pin]
        if {$clock_pin ni [list "" $sram_pin]} { dict set flops $clock_pin rdata }
    }
    set times {}
    set missing 0
    dict for {clock_pin side} $flops {
        if {[dict exists $core_arrivals $clock_pin]} { lappend times [lindex [dict get $core_arrivals $clock_pin] 0] } else { incr missing }
    }
    if {$missing} { lappend failures "$sram_name has $missing interface flops off clk_core" }
    if {![llength $times]} { lappend failures "$sram_name has no interface flops"; continue }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set lead [expr {$low - $sram_time}]
    set verdict pass
    if {$lead < 0} {
        lappend failures [format "%s clock %.3f ns after its earliest flop" $sram_name [expr {-$lead}]]
        set verdict late
    } elseif {$lead > $max_lead} {
        lappend failures [format "%s clock %.3f ns ahead of its earliest flop" $sram_name $lead]
        set verdict early
    }
    set sides [dict values $flops]
    set input_count [llength [lsearch -all $sides input]]
    set rdata_count [llength [lsearch -all $sides rdata]]
    lappend sram_rows [list $sram_name $sram_time $input_count $rdata_count $low $mean $high $lead [expr {$mean - $sram_time}] $verdict]
    puts [format "clock_tree: %s A_CLK %.3f ns, %d input and %d rdata flops %.3f to %.3f ns, lead %.3f ns, %s" \
        $sram_name $sram_time $input_count $rdata_count $low $high $lead $verdict]
}
if {[llength $unreached]} { lappend failures "[llength $unreached] clock pins not reached from a clock port" }
if {[llength $unclocked]} { lappend failures "[llength $unclocked] clock pins without an arrival of their clock" }

# Write the report
file mkdir $reports
set handle [open $reports/check_clock_tree.txt w]
puts $handle "Clock tree check of $database"
puts $handle ""
puts $handle "Corner slow_1p08V_125C with propagated clocks and the derates of $sdc. Parasitics $parasitics."
puts $handle "Figures are late arrivals of the rising edge at each flip-flop and SRAM clock pin, less the source edge time."
puts $handle ""
puts $handle [format "%-9s %6s %8s %6s %7s %8s %8s %8s %8s  %s" clock pins buffers gates bare "min ns" "mean ns" "max ns" "skew ns" verdict]
foreach row $clock_rows {
    puts $handle [format "%-9s %6d %8d %6d %7d %8.3f %8.3f %8.3f %8.3f  %s" {*}$row]
}
puts $handle [format "Limits for clk_core: insertion %.2f ns, skew %.2f ns. clk_fab is reported only." $max_insertion $max_skew]
puts $handle ""
puts $handle [format "%-11s %8s %6s %6s %8s %8s %8s %8s %9s  %s" SRAM "A_CLK ns" inputs rdata "min ns" "mean ns" "max ns" "lead ns" "mean lead" verdict]
foreach row $sram_rows {
    puts $handle [format "%-11s %8.3f %6d %6d %8.3f %8.3f %8.3f %8.3f %9.3f  %s" {*}$row]
}
puts $handle [format "The lead is taken to the earliest interface flop and must lie between 0 and %.2f ns." $max_lead]
puts $handle "The earliest flop is the reference, because no rdata or input register may be clocked"
puts $handle "ahead of its SRAM: the read path has about 0.8 ns of margin and the input holds are large."
foreach clock {clk_core clk_fab} {
    set ranked [lsort -real -index 1 [lmap {pin_name entry} [dict get $arrivals $clock] {list $pin_name [lindex $entry 0]}]]
    puts $handle ""
    puts $handle "Earliest and latest pins of $clock:"
    foreach item [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
        puts $handle [format "  %8.3f  %s" [lindex $item 1] [lindex $item 0]]
    }
}
foreach {title items} [list "Clock pins not reached from a clock port" $unreached \
        "Clock pins without an arrival of their clock" $unclocked \
        "Clock nets reaching pins other than clock pins" [concat [dict get $trees clk_core strays] [dict get $trees clk_fab strays]]] {
    if {![llength $items]} continue
    puts $handle ""
    puts $handle "$title: [llength $items]"
    foreach item [lrange $items 0 49] { puts $handle "  $item" }
}
puts $handle ""
puts $handle [expr {[llength $failures] ? "Failures:\n  [join $failures "\n  "]" : "No failures."}]
close $handle
puts "clock_tree: report in $reports/check_clock_tree.txt"

set core_row [lindex $clock_rows 0]
set summary [format "clk_core insertion %.3f ns, skew %.3f ns, SRAM leads %s" [lindex $core_row 7] [lindex $core_row 8] \
    [expr {[llength $sram_rows] ? [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}[lmap row $sram_rows {lindex $row 7}]] [tcl::mathfunc::max {*}[lmap row $sram_rows {lindex $row 7}]]] : "none"}]]
if {[llength $failures]} { finish 0 "$summary; [join $failures {; }]" }
finish 1 $summary
