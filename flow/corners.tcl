# Corners and clock wires for the stages from the clock tree on

# Liberty of each corner: cells, then SRAMs, whose fast view is characterized at -55 C
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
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
        read_liberty -corner $name $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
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
