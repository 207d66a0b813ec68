# Hold cell area check
source flow/settings.tcl

set check_name hold_cells
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/vdec/final.odb"}]
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$out/reports"}]
set limit_percent 8.0
set delay_cell sg13g2_dlygate4sd3_1

# Hold repair names its buffers hold1, hold2 and so on. Any other instance name that
# contains "hold" is an unknown kind and stops the check.
set hold_pattern {^hold\d+$}

proc finish {ok detail} {
    puts "CHECK $::check_name [expr {$ok ? "PASS" : "FAIL"}] $detail"
    exit [expr {$ok ? 0 : 1}]
}

# Read the database
if {![file exists $database]} { finish 0 "no database $database" }
puts "hold_cells: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Add up the cell and hold cell areas
set cell_area 0.0
set cell_count 0
set fill_area 0.0
set repair_count 0
set repair_area 0.0
set delay_count 0
set delay_area 0.0
set unknown {}
set by_master [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    set inst_name [$inst getName]
    if {[regexp $hold_pattern $inst_name]} {
        incr repair_count
        set repair_area [expr {$repair_area + $area}]
        dict incr by_master [$master getName]
    } elseif {[$master getName] eq $delay_cell} {
        incr delay_count
        set delay_area [expr {$delay_area + $area}]
    } elseif {[string match -nocase *hold* $inst_name]} {
        lappend unknown $inst_name
    }
}
if {!$cell_count} { finish 0 "no standard cells in $database" }
set hold_count [expr {$repair_count + $delay_count}]
set hold_area [expr {$repair_area + $delay_area}]
set percent [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_cells: %d repair buffers (%.1f um2), %d delay cells (%.1f um2)" \
    $repair_count $repair_area $delay_count $delay_area]
puts [format "hold_cells: %d cells of %.1f um2 without macros and fill, %.1f um2 of fill left out" \
    $cell_count $cell_area $fill_area]
if {!$repair_count} { puts "hold_cells: no hold repair buffers in this database" }
foreach inst_name [lrange $unknown 0 9] { puts "hold_cells: unknown hold-like instance $inst_name" }

# Write the report
file mkdir $reports
set handle [open $reports/check_hold_cells.txt w]
puts $handle "Hold cell area of $database"
puts $handle ""
puts $handle [format "%-28s %8s %12s" kind count "area um2"]
puts $handle [format "%-28s %8d %12.1f" "hold repair buffers" $repair_count $repair_area]
puts $handle [format "%-28s %8d %12.1f" "SRAM input delay cells" $delay_count $delay_area]
puts $handle [format "%-28s %8d %12.1f" "hold cells" $hold_count $hold_area]
puts $handle [format "%-28s %8d %12.1f" "standard cells" $cell_count $cell_area]
puts $handle ""
puts $handle [format "Hold cells take %.2f%% of the standard cell area, limit %.1f%%." $percent $limit_percent]
puts $handle "Macros and fill cells are left out of the cell area."
if {[dict size $by_master]} {
    puts $handle ""
    puts $handle "Repair buffers by master:"
    dict for {cell count} [lsort -stride 2 -index 0 $by_master] { puts $handle [format "  %-26s %8d" $cell $count] }
}
if {[llength $unknown]} {
    puts $handle ""
    puts $handle "Instances named like hold cells outside the pattern $hold_pattern: [llength $unknown]"
    foreach inst_name $unknown { puts $handle "  $inst_name" }
}
close $handle
puts "hold_cells: report in $reports/check_hold_cells.txt"

set detail [format "%d hold cells, %.1f of %.1f um2, %.2f%% (limit %.1f%%)" $hold_count $hold_area $cell_area $percent $limit_percent]
if {[llength $unknown]} { finish 0 "$detail, [llength $unknown] hold-like instances not recognized" }
finish [expr {$percent < $limit_percent}] $detail
