# Synthesis
yosys -import

set out $::env(OUT_DIR)
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set period_ps [expr {round($::env(CORE_PERIOD_NS) * 1000)}]

# Collect the don't-use list
set dont_use {}
foreach list {cells_dont_use.txt cells_clock_only.txt} {
    set handle [open $out/$list]
    foreach cell [split [string trim [read $handle]] \n] { lappend dont_use -dont_use $cell }
    close $handle
}

# Keep the delay cells and clock gates out of the mapping, they are placed by hand in the RTL
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp} {
    lappend dont_use -dont_use $cell
}

# Read the kit cells and SRAMs as black boxes
puts "synth: reading libraries"
read_liberty -lib $cell_lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty -lib $lib_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the RTL
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
read_slang --top $::env(TOP) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# Elaborate and optimize flat
synth -top $::env(TOP) -flatten -run :fine
opt -fast -full
memory_map
select -assert-none {t:$mem_v2}
opt -full
techmap
opt -fast
chformal -remove

# Name every flop after its register, so that equivalence can match them
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}
yosys rename -wire -suffix _reg {t:$_*DLATCH*}

# Map the flops, then the logic for delay
dfflibmap -liberty $cell_lib {*}$dont_use
opt -purge
setundef -zero
puts "synth: abc at $period_ps ps"
abc -D $period_ps -liberty $cell_lib {*}$dont_use \
    -script "+strash;dch -f;map -B 0.9 {D};topo;stime -c;upsize {D};dnsize {D};stime -p"
splitnets
opt_clean -purge

# Tie constants, one cell for each
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Check and write
tee -o $out/reports/synth_check.txt check -mapped
tee -o $out/reports/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Count cells by role
set handle [open $out/synth.v]
set counts [dict create logic 0 flop 0 buffer 0 tie 0 delay 0 clock_gate 0 macro 0]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\($} $line -> cell]} continue
    switch -glob -- $cell {
        RM_* { set role macro }
        sg13g2_buf_* { set role buffer }
        sg13g2_tie* { set role tie }
        sg13g2_dlygate* { set role delay }
        sg13g2_*gcp_* { set role clock_gate }
        sg13g2_*df* { set role flop }
        default { set role logic }
    }
    dict incr counts $role
}
close $handle
set handle [open $out/reports/synth_cells.txt w]
dict for {role count} $counts {
    puts $handle [format "%-11s %6d" $role $count]
}
set counted [expr {[dict get $counts logic] + [dict get $counts flop] + [dict get $counts clock_gate] + [dict get $counts delay]}]
puts $handle [format "%-11s %6d" "without buffers and ties" $counted]
close $handle
puts "synth: $counted cells without buffers and ties ([dict get $counts flop] flops, [dict get $counts buffer] buffers)"
