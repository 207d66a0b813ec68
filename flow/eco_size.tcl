# Second ECO round on a routed database: ECO_IN (5_3_eco by default) with its extracted
# parasitics ECO_IN.spef, written as ECO_OUT (5_4_size by default).
#
# The first round buffers long nets at points of their straight-line estimates. Where such a
# net passes a row SRAM the router takes it round, so the round leaves slew, capacitance and
# setup misses on wires up to three times their estimate (run 16), and a second round of the
# same kind meets the same estimates (run 17: -0.611 ns). This round decides every change on
# the extracted wires, before anything is re-estimated: a driver that is too weak for its
# extracted load is sized up, or, where no larger cell may be used (an SRAM output, a cell
# with one drive, a flop at its largest), gets a buffer beside it that takes the whole wire.
# The wire keeps its course, since both ends stay where they were. Setup is then repaired by
# sizing only, and hold by delay cells beside their capture pins. The round first makes the
# clock steps of flow/eco_clock_steps.tcl.
source flow/settings.tcl
source flow/corners.tcl

set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_3_eco"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_4_size"}]
read_corners {slow fast}
read_db $out/$eco_in.odb
read_sdc $out/$eco_in.sdc
routing_setup
clock_wires
set_dont_use [dont_use_list]
set block [ord::get_db_block]
set reports $out/reports
set spef $out/$eco_in.spef

read_scaled_spef $spef
report_corners "$eco_out before repair, extracted"
set slow_scene [lindex [sta::scenes] 0]

# Clock steps first, on the first round's extracted wires (flow/eco_clock_steps.tcl): slow
# clock stages above the latest clk_core pins sized up, and the clock nets over the fanout
# limit, which get their buffer with the round's other buffers. This round routes them, so
# the third round's hold repair times them on their extracted wires.
set max_fanout 8
source flow/eco_clock_steps.tcl
set slow_leaves [clock_skew_steps]
set clock_fanout [clock_fanout_nets]
foreach db_net $clock_fanout { puts "eco: clock net over the fanout limit: [$db_net getName] [llength [net_loads $db_net]]" }

# Cells that data paths may use, and the next larger cell of the same function among them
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
proc sized_cell {name drive} {
    if {![regexp {^(.*)_([0-9]+)$} $name -> base now]} { return "" }
    foreach bigger {2 4 8} {
        if {$bigger > $now && $bigger >= $drive && [dict exists $::usable ${base}_$bigger]} { return ${base}_$bigger }
    }
    return ""
}

# Load that one unit of drive serves well: about 50 fF (the drive-1 cells' delay is about
# 1 ns at 0.1 pF and 0.3 ns at 0.02 pF at the slow corner)
set unit_load 0.05e-12

# Driver pins to treat: every net with a pin over its slew or capacitance limit at any corner
# with a fifth more wire capacitance than sign-off reads, and every net on a path within 0.3 ns
# of the setup limit at the slow corner. The round's own buffers and legalization lengthen
# neighbouring nets: in run 20 a write data net went from 158 to 200 fF and an SRAM input from
# 54 to 83 fF, so that pins at 85% of their limit before the round were over it at sign-off.
read_scaled_spef $spef [list slow [expr {1.2 * [dict get $cap_scale slow]}] fast [dict get $cap_scale fast]]
sta::with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
read_scaled_spef $spef
set nets [dict create]
set unread 0
foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { incr unread; continue }
    dict set nets [get_nets -of_objects $pin] electrical
}
if {$unread} { error "eco: $unread violating pins of the report not found" }
puts "eco: [dict size $nets] nets over the slew or capacitance limit"
set paths [find_timing_paths -path_delay max -scenes $slow_scene -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 0.3 -sort_by_slack]
foreach path $paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $nets $net]} continue
        dict set nets $net setup
    }
}
puts "eco: [llength $paths] endpoints within 0.3 ns of the setup limit"

# Decide each change on the extracted loads, before any change
set resize {}
set buffer {}
dict for {net why} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set driver [sta::sta_to_db_pin $drivers]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]] || [string match sg13g2_tie* $master]} continue
    set load [sta::Net_capacitance $net $slow_scene max]
    set wanted [expr {$load / $unit_load}]
    if {[[$inst getMaster] isBlock]} {
        if {$why eq "electrical"} { lappend buffer [list $net $load sg13g2_buf_2] }
        continue
    }
    set drive [drive_of $master]
    if {$why eq "setup" && $wanted <= 1.5 * $drive} continue
    if {$why eq "electrical" && $wanted <= $drive} { set wanted [expr {2 * $drive}] }
    set target [expr {$wanted <= 2 ? 2 : ($wanted <= 4 ? 4 : 8)}]
    set bigger [sized_cell $master $target]
    if {$bigger ne "" && [drive_of $bigger] * 1.5 >= $wanted} {
        lappend resize [list $inst $bigger $load]
    } else {
        lappend buffer [list $net $load [expr {$load > 0.2e-12 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
    }
}
puts "eco: [llength $resize] drivers to size up, [llength $buffer] nets to buffer at their driver"

# Note where every cell stands, to find the nets that the round touches
remove_fillers
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# The clock buffers sized above count as resized: legalized, and their nets routed again
dict for {inst old} $slow_leaves {
    dict set places [$inst getName] [list [$inst getLocation] $old]
}
global_route -start_incremental

foreach item $resize {
    lassign $item inst bigger load
    puts [format "eco: %s %s -> %s for %.0f fF" [$inst getName] [[$inst getMaster] getName] $bigger [expr {$load * 1e15}]]
    if {![$inst swapMaster [odb::dbDatabase_findMaster [ord::get_db] $bigger]]} {
        error "eco: [$inst getName] could not take $bigger"
    }
}

# A buffer beside the driver takes the whole wire; beside an SRAM pin it stands just outside
# the halo, in front of the pin
set dbu [$block getDbUnitsPerMicron]
set rebuilt {}
set count 0
foreach item $buffer {
    lassign $item net load cell
    set name [get_full_name $net]
    set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]]
    set inst [$driver getInst]
    lassign [$driver getAvgXY] ok x y
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set gap [expr {round(($::halo + 2) * $dbu)}]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $gap : [$box yMax] + $gap}]
    }
    set buffer_name "eco_drive_$count"
    insert_buffer -buffer_cell $cell -net $net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer_name -net_name "${buffer_name}_net"
    # The command may append a number to the name that it is given
    set new NULL
    foreach iterm [[$driver getNet] getITerms] {
        if {[string match ${buffer_name}* [[$iterm getInst] getName]]} { set new [$iterm getInst] }
    }
    if {$new eq "NULL"} { error "eco: no buffer $buffer_name was made on $name" }
    foreach iterm [$new getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend rebuilt [$iterm getNet] }
    }
    puts [format "eco: %s on %s (%.0f fF) beside %s" $cell $name [expr {$load * 1e15}] [$inst getName]]
    incr count
}

# Clock nets over the fanout limit: some of their loads behind one more buffer
set clock_rebuilt [clock_fanout_buffers $clock_fanout eco_size_clock_fanout_]

# Time the nets that the buffers split on estimates from placement, and every other net on its
# extracted wires: read the extraction again without the split nets' records
set dropped [dict create]
foreach net $rebuilt { dict set dropped [$net getName] 1 }
foreach name $clock_rebuilt { dict set dropped $name 1 }
set names_file $out/${eco_out}_dropped_nets.txt
set handle [open $names_file w]
puts $handle [join [dict keys $dropped] \n]
close $handle
set filtered $out/${eco_out}_kept.spef
exec python3 flow/spef_drop.py $spef $names_file $filtered
estimate_parasitics -placement
read_scaled_spef $filtered
file delete $filtered
report_corners "$eco_out after sizing and driver buffers, split nets estimated from placement"

# Setup by sizing only, never down: no buffer, clone, pin swap or removal
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 10 \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down
report_corners "$eco_out after setup sizing"

# Hold with the test controls free, as in the first round
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2 -skip_buffer_removal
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

# Drop the wires of every net on a new, resized or moved cell, so that the router redoes them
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

# Protect the long nets that routing left over the antenna ratio, for up to three rounds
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

write_db $out/$eco_out.odb
write_sdc $out/$eco_out.sdc
puts "eco: $eco_out done"
