# Third ECO round on a routed database: the electrical limits that sign-off judges, on the
# second round's extracted wires. ECO_IN (5_4_size by default) with its extraction
# ECO_IN.spef, written as ECO_OUT (5_5_elec by default).
#
# Run 22 left one pin over a limit after the second round: a port buffer whose 1.3 mm wire
# grew from 244 to 371 fF when that round routed again round it, after the round had listed
# it under its margin; and a register's data pin came within 5 ps of its slew limit. Sign-off
# counts fanout without antenna diodes and on nets that switch in its modes; the kit's limit
# of 8 binds the others too, such as the test enables of the clock gates (up to 46 loads in
# run 22), which both modes hold constant. This round counts every signal net's loads without
# the diodes and splits each net over the limit by the location of its loads, sizes up the
# driver of every pin within a tenth of its slew or capacitance limit, and routes only what it
# touched. It repairs hold with delay cells and leaves setup to the rounds before it: the most
# critical loads of a split net stay on its driver.
source flow/settings.tcl
source flow/corners.tcl

set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_4_size"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_5_elec"}]
read_corners {slow fast}
read_db $out/$eco_in.odb
read_sdc $out/$eco_in.sdc
routing_setup
clock_wires
set_dont_use [dont_use_list]
set block [ord::get_db_block]
set reports $out/reports
set spef $out/$eco_in.spef
set max_fanout 8
# Margin on the extracted capacitance when listing slew and capacitance pins
set listing_margin 1.1

read_scaled_spef $spef
report_corners "$eco_out before repair, extracted"
set slow_scene [lindex [sta::scenes] 0]

# Cells that data paths may use
set usable [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { dict set usable [$master getName] 1 }
}
set handle [open $out/cells_clock_only.txt]
set clock_only [split [string trim [read $handle]] \n]
close $handle
foreach name [concat [dont_use_data_only] $clock_only] { dict unset usable $name }
proc drive_of {name} {
    if {[regexp {_([0-9]+)$} $name -> drive]} { return $drive }
    return 1
}
# The smallest usable cell of the same function with at least the given drive, or ""
proc sized_cell {name drive} {
    if {![regexp {^(.*)_([0-9]+)$} $name -> base now]} { return "" }
    foreach bigger {2 4 8} {
        if {$bigger > $now && $bigger >= $drive && [dict exists $::usable ${base}_$bigger]} { return ${base}_$bigger }
    }
    return ""
}

# Net helpers, the clock steps and their settings (skew_target and the rest)
source flow/eco_clock_steps.tcl

# 1. Fanout over the limit, antenna diodes aside
set fanout_nets {}
set clock_fanout {}
foreach db_net [$block getNets] {
    if {[$db_net isSpecial]} continue
    set count [llength [net_loads $db_net]]
    if {$count <= $max_fanout} continue
    if {[$db_net getSigType] eq "CLOCK"} {
        lappend clock_fanout $db_net
    } else {
        lappend fanout_nets $db_net
    }
}
puts "eco: [llength $fanout_nets] signal nets over the fanout limit of $max_fanout"
foreach db_net $clock_fanout { puts "eco: clock net over the fanout limit: [$db_net getName] [llength [net_loads $db_net]]" }

# 2. Pins over their slew or capacitance limit with a tenth more wire capacitance than
# sign-off reads. Every violating line of the report must be read.
set scaled [dict create]
dict for {corner factor} $cap_scale { dict set scaled $corner [expr {$listing_margin * $factor}] }
read_scaled_spef $spef $scaled
sta::with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
read_scaled_spef $spef
set electrical_nets [dict create]
set violated 0
set read 0
foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    incr violated
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    incr read
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set electrical_nets $db_net $name
}
if {$read != $violated} { error "eco: [expr {$violated - $read}] of $violated violating lines not read" }
puts "eco: [dict size $electrical_nets] nets with a pin within [format %.0f [expr {($listing_margin - 1) * 100}]]% of its slew or capacitance limit"

# Decide every change before making any
set splits {}
set resize {}
set buffer {}
set split_set [dict create]
foreach db_net $fanout_nets {
    set drivers [net_driver $db_net]
    if {[llength $drivers] != 1} { error "eco: [$db_net getName] has [llength $drivers] drivers" }
    # The most critical loads stay on the driver; the rest go to buffers in groups of at
    # most max_fanout by location, so that the driver has at most max_fanout loads
    set loads {}
    foreach load [net_loads $db_net] {
        set slack 1e30
        if {![string match *dbBTerm* $load]} {
            set value [get_property [get_pins [term_name $load]] slack_max]
            if {[string is double -strict $value]} { set slack $value }
        } else {
            set slack -1e30
        }
        lappend loads [list $load $slack]
    }
    set loads [lsort -real -index 1 $loads]
    set n [llength $loads]
    for {set direct [expr {$max_fanout - 1}]} {$direct >= 0} {incr direct -1} {
        set groups [expr {($n - $direct + $max_fanout - 1) / $max_fanout}]
        if {$direct + $groups <= $max_fanout} break
    }
    set moved [lmap item [lrange $loads $direct end] { lindex $item 0 }]
    foreach item [lrange $loads $direct end] {
        if {[string match *dbBTerm* [lindex $item 0]]} { error "eco: port load of [$db_net getName] would leave its driver" }
    }
    # Cut the moved loads into groups along the axis of their larger spread
    set xs [lmap term $moved { lindex [term_xy $term] 0 }]
    set ys [lmap term $moved { lindex [term_xy $term] 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set moved [lsort -command [list apply {{axis a b} {
        expr {[lindex [term_xy $a] $axis] - [lindex [term_xy $b] $axis]}
    }} $axis] $moved]
    set size [expr {([llength $moved] + $groups - 1) / $groups}]
    set parts {}
    for {set i 0} {$i < [llength $moved]} {incr i $size} {
        lappend parts [lrange $moved $i [expr {$i + $size - 1}]]
    }
    lappend splits [list $db_net [lindex [net_driver $db_net] 0] $direct $parts]
    dict set split_set $db_net 1
}
dict for {db_net pin_name} $electrical_nets {
    if {[dict exists $split_set $db_net]} continue
    if {[$db_net getSigType] ne "SIGNAL"} {
        puts "eco: [$db_net getName] ($pin_name) is a [$db_net getSigType] net, left to the clock rounds"
        continue
    }
    set drivers [net_driver $db_net]
    if {[llength $drivers] != 1} { error "eco: [$db_net getName] has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    set net [get_nets [$db_net getName]]
    set load [sta::Net_capacitance $net $slow_scene max]
    set cell ""
    if {![string match *dbBTerm* $driver] && ![[[$driver getInst] getMaster] isBlock]} {
        set master [[$driver getInst] getMaster]
        # The kit's limit is 0.3 pF a unit of drive; size for the listing margin and a third more
        set wanted [expr {int(ceil($load * $listing_margin * 1.3 / 0.3e-12))}]
        set cell [sized_cell [$master getName] [expr {max($wanted, 2 * [drive_of [$master getName]])}]]
    }
    if {$cell ne ""} {
        lappend resize [list [$driver getInst] $cell $load $pin_name]
    } else {
        lappend buffer [list $db_net $driver $load $pin_name]
    }
}
# 3. The clock steps again, sizing only, on the second round's routed and extracted wires.
# Run 35 read 0.552 ns of skew after the second round's steps and 0.603 ns here once that
# round had routed them.
set slow_leaves [clock_skew_steps]
puts "eco: [llength $splits] nets to split, [llength $resize] drivers to size up, [llength $buffer] nets to buffer"

if {[llength $splits] + [llength $resize] + [llength $buffer] + [dict size $slow_leaves] + [llength $clock_fanout] == 0} {
    puts "eco: nothing to change"
    write_db $out/$eco_out.odb
    write_sdc $out/$eco_out.sdc
    puts "eco: $eco_out done"
    return
}

# Note where every cell stands, to find the nets that the round touches
remove_fillers
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# The clock buffers sized in step 3 count as resized: legalized, and their nets routed again
dict for {inst old} $slow_leaves {
    dict set places [$inst getName] [list [$inst getLocation] $old]
}
global_route -start_incremental

set dbu [$block getDbUnitsPerMicron]
set rebuilt [dict create]
set count 0
foreach item $splits {
    lassign $item db_net driver direct parts
    set name [$db_net getName]
    set sizes {}
    foreach part $parts {
        set xs [lmap term $part { lindex [term_xy $term] 0 }]
        set ys [lmap term $part { lindex [term_xy $term] 1 }]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set cell [expr {$span > 300 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
        set pins [lmap term $part { get_pins [term_name $term] }]
        set buffer_name "eco_fanout_${count}_"
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
            -buffer_name $buffer_name -net_name "${buffer_name}net"
        foreach net [new_buffer_nets $buffer_name] { dict set rebuilt [$net getName] 1 }
        lappend sizes "[llength $part]@[format %.0f $span]um"
        incr count
    }
    dict set rebuilt $name 1
    puts "eco: $name split: $direct loads on [term_name $driver], groups [join $sizes {, }]"
}
# A clock net over the fanout limit: the second round leaves none, so any here comes from
# this round, and is timed on estimates like the rest of its changes
foreach name [clock_fanout_buffers $clock_fanout eco_clock_fanout_] { dict set rebuilt $name 1 }
foreach item $resize {
    lassign $item inst cell load pin_name
    puts [format "eco: %s %s -> %s for %.0f fF (%s)" [$inst getName] [[$inst getMaster] getName] $cell [expr {$load * 1e15}] $pin_name]
    if {![$inst swapMaster [odb::dbDatabase_findMaster [ord::get_db] $cell]]} {
        error "eco: [$inst getName] could not take $cell"
    }
}
# A driver that cannot be sized (a port, an SRAM output, a cell at its largest) gets a
# buffer: half-way along a net with one load, beside the driver otherwise
foreach item $buffer {
    lassign $item db_net driver load pin_name
    set name [$db_net getName]
    set loads [net_loads $db_net]
    lassign [term_xy $driver] x y
    if {[llength $loads] == 1} {
        lassign [term_xy [lindex $loads 0]] lx ly
        set x [expr {($x + $lx) / 2}]
        set y [expr {($y + $ly) / 2}]
    } elseif {![string match *dbBTerm* $driver] && [[[$driver getInst] getMaster] isBlock]} {
        set box [[$driver getInst] getBBox]
        set gap [expr {round(($::halo + 2) * $dbu)}]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $gap : [$box yMax] + $gap}]
    }
    set buffer_name "eco_load_${count}_"
    insert_buffer -buffer_cell [expr {$load > 0.2e-12 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] -net [get_nets $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer_name -net_name "${buffer_name}net"
    foreach net [new_buffer_nets $buffer_name] { dict set rebuilt [$net getName] 1 }
    puts [format "eco: buffer on %s (%.0f fF, %s)" $name [expr {$load * 1e15}] $pin_name]
    incr count
}

# Time the nets that the round changed on estimates from placement, and every other net on
# its extracted wires
set names_file $out/${eco_out}_dropped_nets.txt
set handle [open $names_file w]
puts $handle [join [dict keys $rebuilt] \n]
close $handle
set filtered $out/${eco_out}_kept.spef
exec python3 flow/spef_drop.py $spef $names_file $filtered
estimate_parasitics -placement
read_scaled_spef $filtered
file delete $filtered
report_corners "$eco_out after the splits and sizing, changed nets estimated from placement"

# Hold with the test controls free, as in the rounds before
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1 -skip_buffer_removal
set_false_path -hold -from [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_corners "$eco_out after repair"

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

# Drop the wires of every net on a new, resized or moved cell and of every split net
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
    }
}
foreach name [dict keys $rebuilt] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $net 1 }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells new, resized or moved; [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route \
    -output_drc $reports/${eco_out}_violations.rpt \
    -droute_end_iter 64 \
    -or_seed 42 \
    -verbose 1

for {set round 0} {$round < 3} {incr round} {
    if {![repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30]} break
    detailed_route \
        -output_drc $reports/${eco_out}_antenna_violations.rpt \
        -droute_end_iter 64 \
        -or_seed 42 \
        -verbose 1
}
check_antennas -report_file $reports/${eco_out}_antennas.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Count again on the new netlist: no signal net may be left over the fanout limit
set left 0
foreach db_net [$block getNets] {
    if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} continue
    if {[llength [net_loads $db_net]] > $max_fanout} {
        puts "eco: [$db_net getName] still has [llength [net_loads $db_net]] loads"
        incr left
    }
}
if {$left} { error "eco: $left signal nets still over the fanout limit" }

write_db $out/$eco_out.odb
write_sdc $out/$eco_out.sdc
puts "eco: $eco_out done"
