#!/usr/bin/env bash
# Physical check fault runs
set -u -o pipefail

export OUT_DIR=${OUT_DIR:-build/vdec}
export THREADS=${THREADS:-2}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
export SDC_FUNC=${SDC_FUNC:-constraints/vdec_func.sdc}
work=build/checks
placed=$OUT_DIR/3_place.odb
built=${FAULT_DB:-$OUT_DIR/4_cts.odb}

if [[ -z ${PDK_ROOT:-} ]]; then echo "faults: PDK_ROOT is not set"; exit 1; fi
for database in "$placed" "$built"; do
    if [[ ! -f $database ]]; then echo "faults: no database $database"; exit 1; fi
done
mkdir -p "$work/faults" "$work/logs" "$work/reports"

# Build a bad database with an odb script read from standard input
build_fault() {
    local fault=$1 base=$2
    local script=$work/faults/$fault.tcl
    cat > "$script"
    echo "faults: building $work/faults/$fault.odb from $base"
    if ! FAULT_BASE=$base FAULT_OUT=$work/faults/$fault.odb \
            openroad -no_init -exit -threads "$THREADS" "$script" > "$work/logs/build_$fault.log" 2>&1; then
        echo "faults: could not build $fault, see $work/logs/build_$fault.log"
        exit 1
    fi
    grep '^fault:' "$work/logs/build_$fault.log"
}

# Run a check once on a database and keep its verdict line
declare -A verdicts
verdict_of() {
    local check=$1 database=$2 log=$3
    CHECK_DB=$database CHECK_REPORTS=$work/reports/$(basename "$log" .log) \
        openroad -no_init -exit -threads "$THREADS" "scripts/$check.tcl" > "$log" 2>&1
    local status=$?
    verdicts[$check:$database]=$(grep '^CHECK ' "$log" | tail -1)
    return $status
}

# Run a check on a bad database and require a FAIL line that names the fault. When the
# database that the fault was built from fails for the same reason, the figure that the
# reason captures must be worse by more than 0.1 ns.
run_check() {
    local fault=$1 check=$2 database=$3 reason=$4 base=${5:-}
    if [[ -n $base && -z ${verdicts[$check:$base]+set} ]]; then
        echo "faults: running $check on $base for reference"
        verdict_of "$check" "$base" "$work/logs/reference_$check.log"
        echo "${verdicts[$check:$base]:-no verdict line}"
    fi
    echo "faults: running $check on $database"
    mkdir -p "$work/reports/$fault"
    if verdict_of "$check" "$database" "$work/logs/$fault.log"; then
        echo "faults: $check passed the bad input $fault"
        echo "${verdicts[$check:$database]}"
        exit 1
    fi
    local verdict=${verdicts[$check:$database]}
    if [[ $verdict != "CHECK "*" FAIL "* || ! $verdict =~ $reason ]]; then
        echo "faults: $check failed on $fault for another reason, see $work/logs/$fault.log"
        echo "${verdict:-no verdict line}"
        exit 1
    fi
    local after=${BASH_REMATCH[1]:-}
    echo "$verdict"
    if [[ -n $base && ${verdicts[$check:$base]} == "CHECK "*" FAIL "* && ${verdicts[$check:$base]} =~ $reason ]]; then
        local before=${BASH_REMATCH[1]:-}
        if [[ -z $before ]] || ! awk -v after="$after" -v before="$before" 'BEGIN { exit !(after > before + 0.1) }'; then
            echo "faults: $check gives the same reason on $base, so $fault is not told apart"
            exit 1
        fi
        echo "faults: $before ns on $base, $after ns with the fault"
    fi
    echo "fault $fault caught"
}

# Place a banned cell
build_fault banned_cell "$built" <<'EOF'
read_db $::env(FAULT_BASE)
set block [ord::get_db_block]
set anchor [lindex [$block getInsts] 0]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand4_1] fault_nand4]
$inst setLocation {*}[$anchor getLocation]
$inst setPlacementStatus PLACED
puts "fault: placed [$inst getName] sg13g2_nand4_1 at [$anchor getLocation]"
write_db $::env(FAULT_OUT)
EOF
run_check banned_cell check_cells "$work/faults/banned_cell.odb" "FAIL 1 instances outside the approved list" "$built"

# Size a data buffer up to drive 16
build_fault strong_data_buffer "$built" <<'EOF'
read_db $::env(FAULT_BASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }]
    if {"D" ni $loads} continue
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    puts "fault: [$inst getName] is now sg13g2_buf_16 on data net [$net getName]"
    break
}
write_db $::env(FAULT_OUT)
EOF
run_check strong_data_buffer check_cells "$work/faults/strong_data_buffer.odb" ", 1 drive-16 cells off the clock nets" "$built"

# Check a placed design without a clock tree
run_check unbuilt_tree check_clock_tree "$placed" "tree not built"

# Hang the clock of bp1 behind two delay cells
build_fault late_sram "$built" <<'EOF'
read_db $::env(FAULT_BASE)
set block [ord::get_db_block]
set clock_pin [[$block findInst bp1.macro] findITerm A_CLK]
set source [$clock_pin getNet]
set location [[$clock_pin getInst] getLocation]
foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} { set location [[$iterm getInst] getLocation] }
}
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set i 0} {$i < 2} {incr i} {
    set inst [odb::dbInst_create $block $master fault_late_clock_$i]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block fault_late_clock_net_$i]
    [$inst findITerm A] connect $source
    [$inst findITerm X] connect $net
    set source $net
}
$clock_pin disconnect
$clock_pin connect $source
puts "fault: bp1.macro/A_CLK behind two sg13g2_dlygate4sd3_1 at $location"
write_db $::env(FAULT_OUT)
EOF
run_check late_sram check_clock_tree "$work/faults/late_sram.odb" "bp1.macro clock ([0-9.]+) ns after" "$built"

# Move the clock of row1 up to the root buffer of clk_core
build_fault early_sram "$built" <<'EOF'
read_db $::env(FAULT_BASE)
set block [ord::get_db_block]
set root ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set root [$iterm getInst] }
}
if {$root eq ""} { error "no buffer on the clk_core port net" }
set clock_pin [[$block findInst row1.macro] findITerm A_CLK]
$clock_pin disconnect
$clock_pin connect [[$root findITerm X] getNet]
puts "fault: row1.macro/A_CLK on the output of [$root getName]"
write_db $::env(FAULT_OUT)
EOF
run_check early_sram check_clock_tree "$work/faults/early_sram.odb" "row1.macro clock ([0-9.]+) ns ahead" "$built"

# Add hold buffers in front of flop D pins until they take 9% of the cell area
build_fault many_hold_buffers "$built" <<'EOF'
read_db $::env(FAULT_BASE)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc area {master} { return [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}] }
set cell_area 0.0
set hold_area 0.0
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {^hold\d+$} [$inst getName]] || [$master getName] eq "sg13g2_dlygate4sd3_1"} {
        set hold_area [expr {$hold_area + [area $master]}]
    }
    if {[$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"} { lappend flops $inst }
}
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set added 0
foreach flop $flops {
    if {$hold_area >= 0.09 * $cell_area} break
    set pin [$flop findITerm D]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set index [expr {900000 + $added}]
    set inst [odb::dbInst_create $block $master hold$index]
    $inst setLocation {*}[$flop getLocation]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block fault_hold_net_$index]
    $pin disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $pin connect $output
    set cell_area [expr {$cell_area + [area $master]}]
    set hold_area [expr {$hold_area + [area $master]}]
    incr added
}
puts [format "fault: added %d hold buffers, hold cells now %.2f%% of the cell area" $added [expr {100 * $hold_area / $cell_area}]]
write_db $::env(FAULT_OUT)
EOF
run_check many_hold_buffers check_hold_cells "$work/faults/many_hold_buffers.odb" "% \(limit 8.0%\)$" "$built"

echo "faults: every bad input failed its check"
