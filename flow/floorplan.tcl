# Floorplan
source flow/settings.tcl

# Load the netlist
read_libraries
read_verilog $out/synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# Drop the buffers that ABC left, except the hold delay cells of the SRAM wrappers
set abc_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend abc_buffers [$inst getName] }
}
puts "floorplan: removing [llength $abc_buffers] synthesis buffers"
if {[llength $abc_buffers]} { remove_buffers {*}$abc_buffers }

# Map every flop to its scan twin. This must run before the power grid, which
# makes scan_replace crash.
scan_replace

# Size the core from the cell area after scan
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set core_width [format %.3f [expr {$site_width * ceil(sqrt($core_area * $aspect) / $site_width)}]]
set core_height [format %.3f [expr {$row_height * ceil($core_width / $aspect / $row_height)}]]
set margin_x [format %.3f [expr {$site_width * ceil($margin / $site_width)}]]
set margin_y [format %.3f [expr {$row_height * ceil($margin / $row_height)}]]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2 (x %.2f growth), macros %.0f um2, core %.1f x %.1f um" \
    $cell_area $growth $macro_area $core_width $core_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]

# Lay the tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the SRAMs by their wrapper instance
proc macro_of {wrapper} {
    set inst [[ord::get_db_block] findInst $wrapper.macro]
    if {$inst eq "NULL"} { error "floorplan: no SRAM under $wrapper" }
    return $inst
}

proc place_sram {wrapper x y orient} {
    set inst [macro_of $wrapper]
    set x [expr {$::core_left + $::site_width * floor(($x - $::core_left) / $::site_width)}]
    set y [expr {$::core_bottom + $::row_height * floor(($y - $::core_bottom) / $::row_height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts [format "floorplan: %-5s at %8.2f %8.2f %s" $wrapper $x $y $orient]
}

set wide_width 784.48
set narrow_width 236.8
set sram_height 191.34

# Place the window SRAMs along the north edge, pins south, with the AXI gap between them
set win1_x [expr {$core_right - $wide_width}]
set win0_x [expr {$win1_x - $axi_gap - $wide_width}]
set win_y [expr {$core_top - $sram_height}]
place_sram win1 $win1_x $win_y R0
place_sram win0 $win0_x $win_y R0

# Stack the row SRAMs in the south-east corner, pins north
for {set i 0} {$i < 3} {incr i} {
    place_sram row$i $win1_x [expr {$core_bottom + $i * ($sram_height + $row_channel)}] MX
}

# Line up the plane SRAMs from the south-west corner, pins north
for {set i 0} {$i < 3} {incr i} {
    place_sram bp$i [expr {$core_left + $i * ($narrow_width + $plane_gap)}] $core_bottom MX
}

# Keep rows clear of the macros and their halos, and keep global placement out of the halos too
cut_rows -halo_width_x $halo -halo_width_y $halo
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo_dbu, round($core_left * $dbu))}] \
        [expr {max([$box yMin] - $halo_dbu, round($core_bottom * $dbu))}] \
        [expr {min([$box xMax] + $halo_dbu, round($core_right * $dbu))}] \
        [expr {min([$box yMax] + $halo_dbu, round($core_top * $dbu))}]
}

# Check the macros are legal before anything is built on them
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % $grid} { error "floorplan: [$inst getName] is off the manufacturing grid" }
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}
puts "floorplan: [llength $macros] macros legal"

# Place the pins by edge and order from the pin order file
set win0_box [[macro_of win0] getBBox]
set win1_box [[macro_of win1] getBBox]
set row2_box [[macro_of row2] getBBox]
set bp2_box [[macro_of bp2] getBBox]
set row0_box [[macro_of row0] getBBox]
set centre_x [expr {($core_left + $core_right) / 2.0}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]
set regions [dict create \
    north [format "top:%.2f-%.2f" [expr {[$win0_box xMax] / double($dbu) + $halo}] [expr {[$win1_box xMin] / double($dbu) - $halo}]] \
    west [format "left:%.2f-%.2f" [expr {$centre_y - $west_span / 2}] [expr {$centre_y + $west_span / 2}]] \
    east [format "right:%.2f-%.2f" [expr {[$row2_box yMax] / double($dbu) + $halo}] [expr {[$win1_box yMin] / double($dbu) - $halo}]] \
    south [format "bottom:%.2f-%.2f" [expr {$centre_x - $south_span / 2}] [expr {$centre_x + $south_span / 2}]]]

set handle [open $::env(PIN_ORDER)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set names {}
    foreach item [lrange $line 1 end] {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$bus\[$bit\]" }
        } else {
            lappend names $item
        }
    }
    set edge [lindex $line 0]
    puts "floorplan: [llength $names] pins [dict get $regions $edge]"
    set_io_pin_constraint -pin_names $names -region [dict get $regions $edge] -group -order
}
close $handle
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Place each SRAM's interface cells in a band along its pin edge
proc pin_edge_y {inst} {
    set box [$inst getBBox]
    return [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
}

# BAND_PINS=1 deals the band by the SRAM pins of the cells' data nets and packs each row about
# those pins (run 21; the default since run 22). Without it, a
# cell goes to the first SRAM pin that any of its nets reaches: for most registers that is the
# clock, a supply or a shared tie net, at the SRAM's centre or east end.
set band_pins [expr {[info exists ::env(BAND_PINS)] && $::env(BAND_PINS) eq "1"}]

# A net that places a band cell: with BAND_PINS=1 a signal of at most four pins, otherwise any
proc placing_net {net} {
    if {$net eq "NULL"} { return 0 }
    if {!$::band_pins} { return 1 }
    return [expr {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 4}]
}

proc wanted_x {inst macro} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![placing_net $net]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $macro} { return [lindex [$other getAvgXY] 1] }
        }
    }
    return ""
}

# With BAND_PINS=1, pack one band row: cells in order of their wanted centres, abutted in
# clusters, each cluster at the mean of its cells' wanted starts within the row (the least
# squared shift that keeps the order), on the site grid. Returns "none" when the cells are wider
# than the row.
proc pack_row {members left right site} {
    set width_sum 0
    foreach cell $members { incr width_sum [[[lindex $cell 1] getMaster] getWidth] }
    if {$width_sum > $right - $left} { return "none" }
    # Each cluster: {first_index count q width x}
    set clusters {}
    set i 0
    foreach cell $members {
        lassign $cell x inst
        set width [[$inst getMaster] getWidth]
        set wanted [expr {double($x - $width / 2)}]
        set clusters [lappend clusters [list $i 1 $wanted $width 0.0]]
        while 1 {
            lassign [lindex $clusters end] first count q cwidth
            set pos [expr {min(max($q / $count, double($left)), double($right - $cwidth))}]
            lset clusters end 4 $pos
            if {[llength $clusters] < 2} break
            lassign [lindex $clusters end-1] pfirst pcount pq pwidth ppos
            if {$ppos + $pwidth <= $pos} break
            # Merge the last cluster into the one before it
            set merged [list $pfirst [expr {$pcount + $count}] [expr {$pq + $q - $count * double($pwidth)}] [expr {$pwidth + $cwidth}] 0.0]
            set clusters [lreplace $clusters end-1 end $merged]
        }
        incr i
    }
    set starts {}
    foreach cluster $clusters {
        lassign $cluster first count q cwidth pos
        set cursor [expr {$left + $site * round(($pos - $left) / $site)}]
        if {$cursor + $cwidth > $right} { set cursor [expr {$left + $site * (($right - $cwidth - $left) / $site)}] }
        if {$cursor < $left} { set cursor $left }
        foreach cell [lrange $members $first [expr {$first + $count - 1}]] {
            lappend starts $cursor
            incr cursor [[[lindex $cell 1] getMaster] getWidth]
        }
    }
    # Rounding may close a gap between two clusters: push on where they touch
    set cursor $left
    set fixed {}
    foreach start $starts cell $members {
        set start [expr {max($start, $cursor)}]
        lappend fixed $start
        set cursor [expr {$start + [[[lindex $cell 1] getMaster] getWidth]}]
    }
    if {$cursor > $right} { return "none" }
    return $fixed
}

proc place_band {wrapper} {
    set block [ord::get_db_block]
    set macro [macro_of $wrapper]
    set box [$macro getBBox]
    set facing_north [expr {[$macro getOrient] eq "MX"}]
    set edge [pin_edge_y $macro]
    set halo [expr {round($::halo * $::dbu)}]

    # Find the read data registers by their nets, because flattening can name one after
    # the net that it drives instead of its wrapper
    set readers [dict create]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $macro} { dict set readers [$other getInst] 1 }
        }
    }

    # Gather the wrapper's registers and delay cells, near their macro pin
    set cells {}
    foreach inst [$block getInsts] {
        if {$inst eq $macro} continue
        if {![string match $wrapper.* [$inst getName]] && ![dict exists $readers $inst]} continue
        set x [wanted_x $inst $macro]
        if {$x eq ""} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![placing_net $net] || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [string match $wrapper.* [$neighbour getName]]} {
                        set x [wanted_x $neighbour $macro]
                        if {$x ne ""} break
                    }
                }
                if {$x ne ""} break
            }
        }
        if {$x eq ""} { set x [expr {([$box xMin] + [$box xMax]) / 2}] }
        lappend cells [list $x $inst]
    }

    # Bring the gate that drives a delay cell along, so that it cannot stray from its SRAM.
    # Synthesis may share one gate between two wrappers, and the first band keeps it.
    set gates [dict create]
    foreach cell $cells {
        lassign $cell x inst
        if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"} continue
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || [string match $wrapper.* [$driver getName]]} continue
            if {[[$driver getMaster] isSequential] || [$driver getPlacementStatus] eq "FIRM"} continue
            dict set gates $driver $x
        }
    }
    dict for {driver x} $gates { lappend cells [list $x $driver] }

    # Rows of the band, nearest the pin edge first
    set rows {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} continue
        set distance [expr {$facing_north ? [$rbox yMin] - $edge - $halo : $edge - $halo - [$rbox yMax]}]
        if {$distance < 0 || $distance > 40 * $::dbu} continue
        lappend rows [list $distance $row [expr {max([$rbox xMin], [$box xMin])}] [expr {min([$rbox xMax], [$box xMax])}]]
    }
    set rows [lsort -integer -index 0 $rows]

    # Deal the cells, in order of their pins, over as few rows as hold them. Each row keeps the
    # order and is pushed back from its east end when it runs over.
    set total 0
    foreach cell $cells { incr total [[[lindex $cell 1] getMaster] getWidth] }
    set span [expr {[$box xMax] - [$box xMin]}]
    set site [expr {round($::site_width * $::dbu)}]
    set cells [lsort -integer -index 0 $cells]
    for {set depth [expr {int(ceil(1.1 * $total / $span))}]} {$depth <= [llength $rows]} {incr depth} {
        set spots {}
        for {set index 0} {$index < $depth} {incr index} {
            lassign [lindex $rows $index] distance row left right
            set members {}
            for {set i $index} {$i < [llength $cells]} {incr i $depth} { lappend members [lindex $cells $i] }
            if {$::band_pins} {
                set starts [pack_row $members $left $right $site]
                if {$starts eq "none"} break
                foreach cell $members start $starts { lappend spots [list [lindex $cell 1] $row $start] }
                continue
            }
            set starts {}
            set cursor $left
            foreach cell $members {
                lassign $cell x inst
                set width [[$inst getMaster] getWidth]
                set start [expr {max($cursor, $x - $width / 2)}]
                set start [expr {$left + $site * (($start - $left + $site - 1) / $site)}]
                lappend starts $start
                set cursor [expr {$start + $width}]
            }
            set limit $right
            for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
                set width [[[lindex $members $i 1] getMaster] getWidth]
                set start [expr {min([lindex $starts $i], $limit - $width)}]
                set start [expr {$left + $site * (($start - $left) / $site)}]
                lset starts $i $start
                set limit $start
            }
            if {[llength $starts] && [lindex $starts 0] < $left} break
            foreach cell $members start $starts { lappend spots [list [lindex $cell 1] $row $start] }
        }
        if {[llength $spots] == [llength $cells]} break
    }
    if {[llength $spots] != [llength $cells]} { error "floorplan: no room for the band along $wrapper" }
    foreach spot $spots {
        lassign $spot inst row start
        $inst setOrient [$row getOrient]
        $inst setLocation $start [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
    }
    puts "floorplan: $wrapper band [llength $cells] cells in $depth rows"
    return $depth
}

set band_rows [dict create]
foreach wrapper {win0 win1 row0 row1 row2 bp0 bp1 bp2} {
    dict set band_rows $wrapper [place_band $wrapper]
}

# Block the rest of each row channel softly, so that global placement leaves its mouth free
for {set i 0} {$i < 2} {incr i} {
    set lower [[macro_of row$i] getBBox]
    set upper [[macro_of row[expr {$i + 1}]] getBBox]
    set bottom [expr {[$lower yMax] + round(($halo + [dict get $band_rows row$i] * $row_height) * $dbu)}]
    set top [expr {[$upper yMin] - round($halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block [$lower xMin] $bottom [$lower xMax] $top]
    $blockage setSoft
    puts [format "floorplan: soft blockage over channel %d, %.1f um high" $i [expr {($top - $bottom) / double($dbu)}]]
}

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch $strap_pitch -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -macro -name sram -voltage_domains CORE -grid_over_boundary \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Check every supply pin is on its net and each net holds together
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "floorplan: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
if {$floating} { error "floorplan: $floating supply pins unconnected" }
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Keep signals on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

write_db $out/2_floorplan.odb
puts "floorplan: done"
