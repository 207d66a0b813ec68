# Hand-off views

source flow/settings.tcl
source flow/corners.tcl

set top $::env(TOP)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$out/views"}]
file mkdir $views

# Corner of this session. The SRAM's fast views are characterized at -55 C only, the nearest
# to the cells' -40 C.
set corner $::env(VIEW_CORNER)
set sram_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}
if {![dict exists $sram_corners $corner]} {
    error "views: unknown corner $corner, expected one of [dict keys $sram_corners]"
}

# Mode of this session. The functional session writes the timing model, and the shift
# session writes its constraints only.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
switch -- $mode {
    func { set sdc_file $::env(SDC_FUNC) }
    shift { set sdc_file $::env(SDC_SHIFT) }
    default { error "views: unknown mode $mode, expected func or shift" }
}
puts "views: corner $corner, mode $mode, from $::env(VIEW_DB)"
set liberty $views/${top}_$corner.lib
if {$mode eq "func"} { file delete -force $liberty }

# Read the kit's views at this corner
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty [stdcell_liberty $corner]
foreach cell $sram_cells {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
    read_liberty $kit/sg13g2_sram/lib/${cell}_[dict get $sram_corners $corner].lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# Count routed signal nets
set routed 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} { incr routed }
}
puts "views: $routed of $signal_nets signal nets are routed"

# Extract parasitics from the routing, or estimate them on a placed database. The shift
# session reads the functional session's SPEF of the same corner.
set spef $views/${top}_$corner.spef
if {$mode eq "shift"} {
    if {$routed > 0} {
        read_spef $spef
        puts "views: parasitics read from $spef"
    } else {
        routing_setup
        estimate_parasitics -placement
        puts "views: no routing, so parasitics were estimated from placement"
    }
} elseif {$routed > 0} {

    # Scale the capacitance of the one extraction by corner, as sign-off does, because the
    # platform's rules hold a single process model
    set capacitance_scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $spef.nominal
    scale_spef $spef.nominal $spef $capacitance_scale
    file delete $spef.nominal
    read_spef $spef
    puts "views: extracted parasitics written to $spef with capacitance x$capacitance_scale"
} else {
    routing_setup
    estimate_parasitics -placement -spef_file $spef
    puts "views: no routing, so parasitics were estimated from placement into $spef"
}

# Read the constraints of the mode. Port budgets are measured from the tree's mean latency
# when the SDC is read, so the parasitics are loaded first.
# The driving cells of the inputs are left out: a timing model would count the SoC's driver
# into every input arc, and the top level, which drives the pins with its own cells, would
# count it twice and read hold from the block better than it is. The shift constraints are
# handed off the same way.
if {$routed > 0} { set ::clock_tree_built 1 }
set handle [open $sdc_file]
set sdc_lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $sdc_lines] - 1} {
    error "views: expected one set_driving_cell line in $sdc_file, found [expr {[llength $sdc_lines] - [llength $kept]}]"
}
set model_sdc [file tempfile temp_path views.sdc]
puts $model_sdc [join $kept \n]
close $model_sdc
read_sdc $temp_path
file delete $temp_path
puts "views: $sdc_file read without its set_driving_cell line"
if {$routed > 0} {
    set_propagated_clock [all_clocks]
} else {
    puts "views: clocks stay ideal on a database without routing"
}

# Write the shift constraints and stop. The file is renamed into place last, because make
# takes it as the sign that the session passed.
if {$mode eq "shift"} {
    set shift_sdc $views/${top}_shift.sdc
    write_sdc -no_timestamp $shift_sdc.part
    file rename -force $shift_sdc.part $shift_sdc
    puts "views: wrote $shift_sdc"
    exit 0
}

# Write the corner-free views in one session only
if {[info exists ::env(VIEWS_COMMON)] && $::env(VIEWS_COMMON)} {

    # Write the functional constraints as used
    write_sdc -no_timestamp $views/${top}_func.sdc

    # Write netlists without and with fill and decap cells
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set type [$master getType]
            if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$top.v
    write_verilog -include_pwr_gnd $views/${top}_pg.v

    # Write the abstract
    set lef $views/$top.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Read back the layers of each pin in the abstract
    set abstract_layers [dict create]
    set pin ""
    set handle [open $lef]
    foreach line [split [read $handle] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set pin [lindex $words 1]; dict set abstract_layers $pin {} }
            END { if {[lindex $words 1] eq $pin} { set pin "" } }
            LAYER { if {$pin ne ""} { dict lappend abstract_layers $pin [lindex $words 1] } }
        }
    }
    close $handle

    # Compare them with the database, and keep signal pins on the signal layers
    set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    set mismatches 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
        set layers [lsort -unique $layers]
        set written {}
        if {[dict exists $abstract_layers $name]} { set written [lsort -unique [dict get $abstract_layers $name]] }
        if {$layers eq {} || $written ne $layers} {
            puts "views: pin $name is on {$layers} in the database and on {$written} in the abstract"
            incr mismatches
            continue
        }
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach layer $layers {
            if {$layer ni $signal_layers} {
                puts "views: signal pin $name is on $layer, outside $signal_layers"
                incr mismatches
            }
        }
    }
    set pins [llength [$block getBTerms]]
    if {$mismatches > 0 || [dict size $abstract_layers] != $pins} {
        error "views: $mismatches pin errors, [dict size $abstract_layers] pins in the abstract for $pins block pins"
    }
    puts "views: $pins pins of the abstract are on the database's layers"
}

# Write the timing model last, since make takes it as the sign that the session passed
write_timing_model -library_name ${top}_$corner -cell_name $top $liberty
puts "views: wrote $liberty"
