# Global routing and antenna repair
source flow/load.tcl
open_stage cts
set ::clock_tree_built 1
read_mode func
set_dont_use $::env(CTS_DONT_USE)

# Derate the layers for congestion
# Metal2 carries most of the pin access, so it keeps the most room for the detailed router.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_[string toupper $layer])
}

# Route
# Overflow is allowed here so that the repairs and the report still run. The make rule fails the stage on
# GRT-0115 in the log, so detailed routing never starts on a congested route.
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion \
    -congestion_report_file $flow_dir/reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
read_mode func
estimate_parasitics -global_routing
puts "flow: after global routing, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew, capacitance and fanout on the routed lengths
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH) \
    -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/grt_congestion_design.rpt

# Repair setup, then hold with the scan controls free
estimate_parasitics -global_routing
read_mode func
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/grt_congestion_timing.rpt

# Repair antennas on the global routes
repair_antennas $::env(GRT_ANTENNA_DIODE) -iterations $::env(GRT_ANTENNA_ITERATIONS) \
    -ratio_margin $::env(GRT_ANTENNA_MARGIN)
global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/reports/grt_antennas.txt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $flow_dir/grt.odb
