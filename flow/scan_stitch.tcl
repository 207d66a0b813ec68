# Scan stitching by placement

set block [ord::get_db_block]

# Follow a clock pin back through clock gates and buffers to its port
proc clock_root {net} {
    global roots
    set start $net
    set path {}
    while {$net ne "NULL"} {
        if {[info exists roots($net)]} { set root $roots($net); break }
        lappend path $net
        set bterms [$net getBTerms]
        if {[llength $bterms]} { set root [[lindex $bterms 0] getName]; break }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { set root ""; break }
        set input "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK A}} { set input [$iterm getNet] }
        }
        set net $input
    }
    if {![info exists root]} { set root "" }
    foreach visited $path { set roots($visited) $root }
    return $root
}

# Sort the scan flops by clock domain
set flops [dict create]
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk_core clk_fab}} { error "scan: [$inst getName] is clocked from '$domain'" }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $x $y $inst]
}
set total 0
dict for {domain members} $flops { incr total [llength $members] }

# Share the chains between the domains so that the longest chain is as short as it can be,
# the fabric taking the last ones
set core_flops [llength [dict get $flops clk_core]]
set fabric_flops [llength [dict get $flops clk_fab]]
set best ""
for {set chains_fab 1} {$chains_fab < $scan_chains} {incr chains_fab} {
    set longest [expr {max(($core_flops + $scan_chains - $chains_fab - 1) / ($scan_chains - $chains_fab),
                           ($fabric_flops + $chains_fab - 1) / $chains_fab)}]
    if {$best eq "" || $longest < $best} {
        set best $longest
        set fabric_chains $chains_fab
    }
}
set counts [dict create clk_core [expr {$scan_chains - $fabric_chains}] clk_fab $fabric_chains]

# Order one stripe as a U: north along its west half, south along its east half, so that
# both ends lie near the scan pins on the south edge
proc order_stripe {members} {
    set band [expr {40 * $::dbu}]
    set members [lsort -integer -index 0 $members]
    set half [expr {[llength $members] / 2}]
    set ordered {}
    foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {up down} {
        set keyed {}
        foreach member $part {
            lassign $member x y inst
            set level [expr {$y / $band}]
            set across [expr {$level % 2 ? -$x : $x}]
            lappend keyed [list [expr {$direction eq "up" ? $level : -$level}] $across $inst]
        }
        foreach member [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $member 2]
        }
    }
    return $ordered
}

# A chain must not end on a synchronizer's first stage, so such a tail swaps with the flop before it
proc first_stage {inst} {
    return [string match *stage?0?_reg [string map {\\ ""} [$inst getName]]]
}

set chains {}
dict for {domain count} $counts {
    set members [lsort -integer -index 0 [dict get $flops $domain]]
    set size [llength $members]
    for {set k 0} {$k < $count} {incr k} {
        set stripe [lrange $members [expr {$k * $size / $count}] [expr {($k + 1) * $size / $count - 1}]]
        set chain [order_stripe $stripe]
        for {set i [expr {[llength $chain] - 1}]} {$i > 0 && [first_stage [lindex $chain $i]]} {incr i -1} {
            set tail [lindex $chain $i]
            lset chain $i [lindex $chain $i-1]
            lset chain $i-1 $tail
        }
        lappend chains [list $domain $chain]
    }
}

# Connect scan enable, then each chain from its scan_in port to its scan_out port
set enable [[$block findBTerm scan_en] getNet]
foreach pair $chains {
    foreach inst [lindex $pair 1] { [$inst findITerm SCE] connect $enable }
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ ""} [$inst getName]]_scan"]
        $q connect $net
    }
    return [$q getNet]
}

set handle [open $out/chains.txt w]
puts $handle "# chain position domain instance"
set index 0
foreach pair $chains {
    lassign $pair domain chain
    set port [$block findBTerm "scan_in\[$index\]"]
    if {[$port getNet] eq "NULL"} { $port connect [odb::dbNet_create $block "scan_in\[$index\]"] }
    set previous [$port getNet]
    set position 0
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        puts $handle "$index $position $domain [string map {\\ ""} [$inst getName]]"
        incr position
    }

    # Detach the scan output from its tie-off and hang it on the chain's last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect $previous
    puts [format "scan: chain %2d %-8s %5d flops" $index $domain [llength $chain]]
    incr index
}
close $handle

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        puts "scan: removing unused [$inst getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
