# Report a routed checkpoint's timing on the flow's extraction, before any repair: worst setup
# and hold at both corners on nominal capacitance and on capacitance scaled as sign-off scales it,
# the endpoints that fail setup and the slew and capacitance violations on the scaled
# extraction. A report for comparing runs, not a check: it has no limit.
# Environment: as for the flow scripts, with REPORT_DB the checkpoint without its extension
# (REPORT_DB.odb, .sdc and .spef, the last written by flow/extract.tcl).
source flow/settings.tcl
source flow/corners.tcl
read_corners {slow fast}
read_db $::env(REPORT_DB).odb
read_sdc $::env(REPORT_DB).sdc
routing_setup
clock_wires
set spef $::env(REPORT_DB).spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_corners "routed_timing: nominal"

# Scaled as every stage after routing reads it (read_scaled_spef of flow/corners.tcl)
read_scaled_spef $spef
report_corners "routed_timing: scaled"

sta::with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
set pins 0
set sram_pins 0
foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    incr pins
    if {[string match *.macro/* $name]} { incr sram_pins }
}
puts "routed_timing: scaled: $pins slew or capacitance violations (a pin over both counts twice), $sram_pins of them at SRAM pins"
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
puts "routed_timing: scaled: [llength $paths] endpoints failing setup"
