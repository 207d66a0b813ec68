# Floorplan and scan check
source flow/settings.tcl

read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "check: reading $::env(CHECK_DB)"

set failures 0
proc verdict {name ok detail} {
    puts [format "check: %-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} { return [expr {$value / double($::dbu)}] }

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Sort the instances into cells and macros
set macros [dict create]
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        dict set macros [lindex [split [$inst getName] .] 0] $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check the outline and utilization
set ratio [expr {$core_width / $core_height}]
verdict outline [expr {abs($ratio - $aspect) < 0.01}] [format "core %.1f x %.1f um, ratio %.3f" $core_width $core_height $ratio]
# Hold a database from before repair to the starting utilization, and a repaired one to a
# band above it, because repair adds ties and buffers.
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {[regexp {(2_floorplan|3_1_global)\.odb$} $::env(CHECK_DB)]} {
    set ok [expr {abs($used - $utilization) <= 0.01}]
    set detail [format "%.1f%% of the core at the start, planned %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
} else {
    set ok [expr {$used >= $utilization - 0.01 && $used <= 0.70}]
    set detail [format "%.1f%% of the core after repair, started at %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
}
verdict utilization $ok $detail

# Check the macro orientation and places
set wanted {win0 R0 win1 R0 row0 MX row1 MX row2 MX bp0 MX bp1 MX bp2 MX}
set ok [expr {[dict size $macros] == 8}]
set wrong {}
dict for {name orient} $wanted {
    if {![dict exists $macros $name] || [[dict get $macros $name] getOrient] ne $orient} {
        set ok 0
        lappend wrong $name
    }
}
verdict macro_orientation $ok [expr {$ok ? "windows face south, rows and planes north" : "wrong: $wrong"}]

proc box {name} { return [[dict get $::macros $name] getBBox] }
set site [expr {round($site_width * $dbu)}]
set near [expr {2 * $site}]
set near_y [expr {round($row_height * $dbu)}]
set win1 [box win1]
set win0 [box win0]
set places [list \
    win1_north_east [expr {[$core xMax] - [$win1 xMax] < $near && [$core yMax] - [$win1 yMax] < $near_y}] \
    win0_north [expr {[$core yMax] - [$win0 yMax] < $near_y && [$win0 xMax] < [$win1 xMin]}] \
    axi_gap [expr {abs([um [expr {[$win1 xMin] - [$win0 xMax]}]] - $axi_gap) < 1.0}] \
    row0_south_east [expr {[$core xMax] - [[box row0] xMax] < $near && [[box row0] yMin] == [$core yMin]}]]
for {set i 1} {$i < 3} {incr i} {
    set channel [um [expr {[[box row$i] yMin] - [[box row[expr {$i - 1}]] yMax]}]]
    lappend places row_channel_$i [expr {abs($channel - $row_channel) < $row_height}]
}
for {set i 0} {$i < 3} {incr i} {
    set expected [expr {[$core xMin] + round($i * (236.8 + $plane_gap) * $dbu)}]
    lappend places bp$i [expr {abs([[box bp$i] xMin] - $expected) < $near && [[box bp$i] yMin] == [$core yMin]}]
}
set missed {}
foreach {name ok} $places { if {!$ok} { lappend missed $name } }
verdict macro_places [expr {![llength $missed]}] [expr {[llength $missed] ? "missed: $missed" : "as planned"}]

# Check that no cell comes closer to a macro than the halo
set halo_dbu [expr {round($halo * $dbu)}]
set intruders 0
dict for {name inst} $macros {
    set box [$inst getBBox]
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMax] > [$box xMin] - $halo_dbu && [$cbox xMin] < [$box xMax] + $halo_dbu &&
            [$cbox yMax] > [$box yMin] - $halo_dbu && [$cbox yMin] < [$box yMax] + $halo_dbu} {
            incr intruders
        }
    }
}
verdict halos [expr {!$intruders}] "$intruders cells inside a $halo um halo"

# Check the soft blockages over both row channels
set covered 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set bbox [$blockage getBBox]
    for {set i 0} {$i < 2} {incr i} {
        if {[$bbox yMin] >= [[box row$i] yMax] && [$bbox yMax] <= [[box row[expr {$i + 1}]] yMin] &&
            [$bbox xMin] <= [[box row$i] xMin] && [$bbox xMax] >= [[box row$i] xMax]} {
            incr covered
        }
    }
}
verdict channel_blockages [expr {$covered == 2}] "$covered of 2 row channels soft-blocked"

# Check each pin's edge and stretch
set regions [dict create \
    north [list [$win0 xMax] [$win1 xMin]] \
    south [list [[box bp2] xMax] [[box row0] xMin]] \
    east [list [[box row2] yMax] [$win1 yMin]] \
    west [list [expr {[$core yMin] + [$core dy] / 4}] [expr {[$core yMax] - [$core dy] / 4}]]]
set die [$block getDieArea]
set handle [open $::env(PIN_ORDER)]
set misplaced {}
set counted 0
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set edge [lindex $line 0]
    lassign [dict get $regions $edge] low high
    foreach item [lrange $line 1 end] {
        regsub {\[\d+:\d+\]$} $item {\\[*\\]} pattern
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name] && $name ne $item} continue
            incr counted
            set pin_box [[lindex [$bterm getBPins] 0] getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            switch $edge {
                north { set ok [expr {[$pin_box yMax] == [$die yMax] && $x > $low && $x < $high}] }
                south { set ok [expr {[$pin_box yMin] == [$die yMin] && $x > $low && $x < $high}] }
                east { set ok [expr {[$pin_box xMax] == [$die xMax] && $y > $low && $y < $high}] }
                west { set ok [expr {[$pin_box xMin] == [$die xMin] && $y > $low && $y < $high}] }
            }
            if {!$ok} { lappend misplaced $name }
        }
    }
}
close $handle
set signal_ports 0
foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports } }
verdict pin_sides [expr {![llength $misplaced] && $counted == $signal_ports}] \
    "$counted of $signal_ports ports by the pin order file[expr {[llength $misplaced] ? ", off: [lrange $misplaced 0 7]" : ""}]"

# Check the routing layers, signals up to Metal5 and supply pins on TopMetal2
set top_signal [[[ord::get_db] getTech] findLayer Metal5]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [$pin_box getTechLayer]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {$supply ? [$layer getName] ne "TopMetal2" : [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend high "[$bterm getName]:[$layer getName]"
            }
        }
    }
}
set max_layer [$block getMaxRoutingLayer]
verdict routing_layers [expr {![llength $high] && $max_layer == [$top_signal getRoutingLevel]}] \
    "signals up to level $max_layer, [llength $high] pins off their layer[expr {[llength $high] ? ": [lrange $high 0 3]" : ""}]"

# Check the Metal5 straps over every SRAM
set bare {}
dict for {name inst} $macros {
    set box [$inst getBBox]
    set straps 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
                if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] &&
                    [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} { incr straps }
            }
        }
    }
    if {$straps < 4} { lappend bare $name }
}
verdict sram_straps [expr {![llength $bare]}] [expr {[llength $bare] ? "no Metal5 straps over $bare" : "Metal5 straps cross every SRAM"}]

# Trace a clock pin back to its port
proc clock_root {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}

# Follow a net forward through port buffers to the port it reaches
proc reaches_port {net port} {
    set nets [list $net]
    for {set hop 0} {$hop < 6 && [llength $nets]} {incr hop} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }

            # Follow every buffer and hold delay cell on the net, since repair can put several
            # side by side (run 22: a hold cell between a chain's last flop and its port buffer)
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                if {[$iterm isInputSignal] && ($cell in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} || [string match sg13g2_dlygate* $cell])} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# Follow a net back through repair buffers and hold delay cells to the net that the logic drives
proc source_net {net} {
    for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[$iterm isOutputSignal] && ([string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell])} {
                set next [[$inst findITerm A] getNet]
            }
        }
        if {$next eq ""} { return $net }
        set net $next
    }
    return $net
}

proc driven_by_port {net port} {
    for {set hop 0} {$hop < 4 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] eq "A"} { set next [$input getNet] }
                }
            }
        }
        set net $next
    }
    return 0
}

# Read the chain list and check it against the netlist
set chains [dict create]
set handle [open $out/chains.txt]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line chain position domain name
    dict lappend chains $chain [list $position $domain $name]
}
close $handle

set scan_flops 0
foreach inst $cells { if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops } }
set broken {}
set mixed {}
set tails {}
set lengths [dict create]
set listed 0
dict for {chain members} $chains {
    set previous_q ""
    set domains {}
    set members [lsort -integer -index 0 $members]
    foreach member $members {
        lassign $member position domain name
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} { lappend broken "$chain:$name"; continue }
        lappend domains [clock_root [[$inst findITerm CLK] getNet]]
        set scd [[$inst findITerm SCD] getNet]
        if {$previous_q eq ""} {
            if {![driven_by_port $scd "scan_in\[$chain\]"]} { lappend broken "$chain:head" }
        } elseif {[source_net $scd] ne $previous_q} {
            lappend broken "$chain:$position"
        }
        set previous_q [[$inst findITerm Q] getNet]
        incr listed
    }
    if {![reaches_port $previous_q "scan_out\[$chain\]"]} { lappend broken "$chain:tail" }
    if {[string match *stage?0?_reg $name]} { lappend tails $chain }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1 || [lindex $domains 0] ni {clk_core clk_fab}} { lappend mixed $chain }
    dict lappend lengths [lindex $domains 0] [llength $members]
}
verdict chain_count [expr {[dict size $chains] == $scan_chains}] "[dict size $chains] chains"
verdict chain_coverage [expr {$listed == $scan_flops}] "$listed of $scan_flops scan flops on a chain"
verdict chain_links [expr {![llength $broken]}] [expr {[llength $broken] ? "broken at [lrange $broken 0 7]" : "every link follows the chain list"}]
verdict chain_domains [expr {![llength $mixed]}] [expr {[llength $mixed] ? "mixed clocks in $mixed" : "one clock each"}]
verdict chain_tails [expr {![llength $tails]}] [expr {[llength $tails] ? "synchronizer first stage ends $tails" : "no chain ends on a synchronizer"}]
set balanced 1
set spread {}
dict for {domain counts} $lengths {
    set low [tcl::mathfunc::min {*}$counts]
    set high [tcl::mathfunc::max {*}$counts]
    if {$high - $low > 1} { set balanced 0 }
    lappend spread "$domain $low to $high"
}

# The longest chain must be as short as any split of the chains between the domains allows
set sizes [dict map {domain counts} $lengths { tcl::mathop::+ {*}$counts }]
set best ""
if {[dict size $sizes] == 2} {
    lassign [dict values $sizes] first second
    for {set k 1} {$k < $scan_chains} {incr k} {
        set longest [expr {max(($first + $k - 1) / $k, ($second + $scan_chains - $k - 1) / ($scan_chains - $k))}]
        if {$best eq "" || $longest < $best} { set best $longest }
    }
}
set all [concat {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}$all]
if {$best eq "" || $longest > $best} { set balanced 0 }
verdict chain_lengths $balanced "[join $spread ", "], longest $longest, best split $best"

puts "check: $failures failed"
if {$failures} { exit 1 }
