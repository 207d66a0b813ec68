# Detailed routing
source flow/settings.tcl
source flow/corners.tcl

read_corners {slow fast}
read_db $out/5_1_grt.odb
read_sdc $out/5_1_grt.sdc
routing_setup
clock_wires
read_guides $out/5_1_grt.guide
set reports $out/reports

# Route up to Metal5 with a fixed seed, so that a rerun repeats exactly
detailed_route \
    -output_drc $reports/drt_violations.rpt \
    -droute_end_iter 64 \
    -or_seed 42 \
    -verbose 1

# Check antennas on the real wires
check_antennas -report_file $reports/drt_antennas.rpt

write_db $out/5_2_route.odb
write_sdc $out/5_2_route.sdc
puts "detailed_route: done"
