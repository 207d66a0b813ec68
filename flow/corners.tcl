# Corners and clock wires for the stages from the clock tree on

# Liberty of each corner: cells, then SRAMs, whose fast view is characterized at -55 C
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Standard cell Liberty of a view: the copy in the flow's platform folder, which is what
# sign-off reads. The kit's own copy is a later revision (0.1.4 against 0.1.3) with the same
# delay tables but pin capacitance ranges, whose upper ends OpenSTA takes for late paths; timed
# on it, run 22's final stage read 0.170 ns less setup slack than sign-off on the same wires
# (2.02% of the period), most of it in the loads of the data path. Synthesis and placement
# keep the kit's copy.
proc stdcell_liberty {view} {
    return $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$view.lib
}

# Read the kit's views, each Liberty into its own corner
proc read_corners {corners} {
    global kit sram_cells dbu corner_views
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach cell $sram_cells {
        read_lef $kit/sg13g2_sram/lef/$cell.lef
    }
    define_corners {*}$corners
    foreach name $corners {
        lassign [dict get $corner_views $name] cell_view sram_view
        read_liberty -corner $name [stdcell_liberty $cell_view]
        foreach cell $sram_cells {
            read_liberty -corner $name $kit/sg13g2_sram/lib/${cell}_$sram_view.lib
        }
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
}

# Cells that no stage may add, the clock-only ones aside
proc dont_use_data_only {} {
    set handle [open $::out/cells_dont_use.txt]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

# Worst setup and hold slack of each corner, for the stage logs
proc report_corners {stage} {
    foreach scene [sta::scenes] {
        set line "$stage: $scene"
        foreach check {max min} label {setup hold} {
            set path [lindex [find_timing_paths -path_delay $check -scenes $scene -sort_by_slack] 0]
            set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
            append line " $label $slack ns"
        }
        puts $line
    }
}

# Route clocks on Metal3 to Metal5 and estimate them on Metal4, to keep the tree off
# the resistive lower layers
proc clock_wires {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
    set_wire_rc -clock -layer Metal4
}

# Remove every group of at least `minimum` rebuffer cells that drive one another. Setup
# repair can string dozens of them on one path and then fail on it (run 21: 40 cells on
# u_ovl.vert_tag[5]_reg to u_ovl.read_mbx[0]_reg). The names are always listed, because
# remove_buffers with no argument strips every buffer, the clock tree too. With remove 0 the
# chains are only counted: once nets are routed globally, remove_buffers crashes in the global
# router when it merges two routed nets (run 22, signal 11 in GlobalRouter::removeNet).
proc remove_rebuffer_chains {minimum {remove 1}} {
    set block [ord::get_db_block]
    set above [dict create]
    set rebuffers {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        lappend rebuffers [$inst getName]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [string match rebuffer* [[$driver getInst] getName]]} {
                    dict set above [$inst getName] [[$driver getInst] getName]
                }
            }
        }
    }

    # Group the cells by the first rebuffer of their chain
    set groups [dict create]
    foreach name $rebuffers {
        set first $name
        while {[dict exists $above $first]} { set first [dict get $above $first] }
        dict lappend groups $first $name
    }
    set names {}
    dict for {first members} $groups {
        if {[llength $members] >= $minimum} { lappend names {*}$members }
    }
    puts "rebuffer chains: [llength $rebuffers] rebuffer cells, [llength $names] in chains of $minimum or more"
    if {[llength $names] == 0 || !$remove} { return 0 }
    remove_buffers {*}$names
    return [llength $names]
}

# Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast corner
# with 0.88 times (maximum and minimum RC). Timed on nominal capacitance at both corners, run 18
# read +0.227 ns of setup where sign-off read -0.113 ns, and left the nets that sign-off finds
# over their slew and capacitance limits unlisted; so every stage that times extracted wires
# reads, at each corner, a copy of the extraction with its capacitance unit scaled as sign-off
# scales it.
# A copy's header must hold exactly one line '*C_UNIT <number> <unit>'; multiplying the unit
# scales every capacitance, ground and coupling alike, and leaves the resistances.
set cap_scale {slow 1.12 fast 0.88}
proc scale_spef {spef scaled factor} {
    set in [open $spef r]
    set copy [open $scaled w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[string match {[*]D_NET *} $line]} {
            puts $copy $line
            break
        }
        if {[string match {[*]C_UNIT*} $line]} {
            if {![regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)\s*$} $line -> value unit]} {
                error "spef: unread line '$line' in $spef"
            }
            incr found
            set line "*C_UNIT [format %.6g [expr {$value * $factor}]] $unit"
        }
        puts $copy $line
    }
    fcopy $in $copy
    close $in
    close $copy
    if {$found != 1} { error "spef: $found *C_UNIT lines in the header of $spef" }
}
proc read_scaled_spef {spef {scale {}}} {
    if {$scale eq {}} { set scale $::cap_scale }
    foreach {corner factor} $scale {
        # A name of this process's own, so that two sessions on one extraction do not collide
        set scaled [file rootname $spef]_${corner}_[pid].spef
        scale_spef $spef $scaled $factor
        read_spef -corner $corner $scaled
        file delete $scaled
    }
}
