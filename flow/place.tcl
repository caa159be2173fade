# Timing repair and detailed placement
source flow/load.tcl
open_stage global_place
read_mode func

set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# Buffer every port that switches, at its pin
# The scan controls are freed first, since buffer_ports skips an input under case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell $::env(PLACE_PORT_BUFFER)

# Repair slew, capacitance, fanout and long wires
# The scan controls stay free for this step, because the repair skips nets held constant and scan_en has
# a load on every flop. The margins cover the routed wires' excess over the estimate.
repair_design -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH) \
    -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup in the functional mode, which the slow corner sets
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100

# Legalize, and connect the new buffers' supplies
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $flow_dir/place.odb
