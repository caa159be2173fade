# Timing ECO on the routed database
source flow/load.tcl
source flow/eco_route.tcl
open_stage route
set ::clock_tree_built 1
set_dont_use $::env(CTS_DONT_USE)
set block [ord::get_db_block]

# Time the routed wires as extracted
# The SPEF comes from the route report's own session. Extraction here would rewrite every wire in long
# paths, which the detailed router later misreads (DRT-1010). The estimate is set first so that the
# nets the repairs change get a placement estimate, and the SPEF replaces it on every routed net.
proc read_route_parasitics {} {
    foreach corner {slow fast} {
        set spef $::flow_dir/reports/route_$corner.spef
        if {![file exists $spef]} {
            error "eco: $spef is missing, run the route report at the ECO period first"
        }
        read_spef -corner $corner $spef
    }
}
estimate_parasitics -placement
read_route_parasitics
read_mode func
read_route_parasitics
puts "flow: routed database before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Note the database and keep its global routes
eco_begin

# Repair slew, capacitance and wire length where the settings ask for it
# Repair counts the antenna diodes that routing added toward the fanout limit of 8, which the sign-off
# leaves out. On route-5 it split nets that were not over the limit with X1 buffers and lost 0.4 ns on
# the engines' paths, so it runs only with ECO_REPAIR_DESIGN = 1.
if {$::env(ECO_REPAIR_DESIGN)} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH) \
        -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Repair setup, then hold with the scan controls free
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Nets that routing took far round, near the cells' slew limit
# This runs after the timing repairs: a buffer that insert_buffer placed ahead of them left the
# incremental global router without a segment at its pin, and repair_timing stopped on GRT-0703 (route-19).
eco_repair_slow_nets $::env(ECO_SLOW_NET_MARGIN) $::env(ECO_SLOW_NET_BUFFER)

# Macro pins within a margin of their transition and capacitance limits
eco_repair_macro_pins $::env(ECO_MACRO_PIN_MARGIN) $::env(ECO_MACRO_PIN_BUFFER)

# Legalize, and route the changed nets again
eco_finish $flow_dir/reports/eco

report_design_area
write_db $flow_dir/eco.odb
