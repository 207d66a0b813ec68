# Flow settings

set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set sram_cells {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

proc read_libraries {} {
    global kit corner sram_cells dbu
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
    foreach cell $sram_cells {
        read_lef $kit/sg13g2_sram/lef/$cell.lef
        read_liberty $kit/sg13g2_sram/lib/${cell}_$corner.lib
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
}

# Cells that no stage may add
proc dont_use_list {} {
    set names {}
    foreach list {cells_dont_use.txt cells_clock_only.txt} {
        set handle [open $::out/$list]
        lappend names {*}[split [string trim [read $handle]] \n]
        close $handle
    }
    return $names
}

# Floorplan
set site_width 0.48
set row_height 3.78
set utilization 0.52
set aspect 1.5
set growth 1.0
set margin 10.0
set halo 20.0
set axi_gap 350.0
set row_channel 140.0
set plane_gap 30.0
set west_span 200.0
set south_span 120.0
set strap_pitch 75.6

# Placement
set place_density 0.60
set scan_chains 16

# Routing layers and parasitics, for every stage from placement on
proc routing_setup {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.45
    set_global_routing_layer_adjustment Metal3 0.30
    set_global_routing_layer_adjustment Metal4-Metal5 0.10
}
