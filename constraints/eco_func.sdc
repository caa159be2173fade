# Functional mode of the ECO revision

set period 8.333

# Core clock
# Setup uncertainty stays at the base's 0.261 ns, which the locked limits bind, above 3% of this period.
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Use the tree's latencies once it is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift and the scan reset bypass off, so that only the functional paths are timed in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.025 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets in ns, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc set_port_delay {clock delay patterns} {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

# MAC stream
set_port_delay clk 4.2 {mac_*}

# Encoder streams
# The locked share of 35% is 2.917 ns at this period, above the 2.9 ns that the budget table rounds to.
set_port_delay clk 2.917 {enc_*}

# Spreader and frame strobe
set_port_delay clk 3.75 {spr_* frm_*}

# SRAM BIST port
set_port_delay clk 4.2 {bist_*}

# Register ring
set_port_delay ring_clk 20.0 {ring_in_* ring_out_*}

# Scan ports, 40% of the period, chain 8 on the ring clock
set scan_delay [expr {0.40 * $period}]
set_port_delay clk $scan_delay {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set_port_delay clk $scan_delay {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_port_delay ring_clk 20.0 {scan_in[8] scan_out[8]}

# Ring crossings pass a toggle through a two-flop synchronizer and hold their data in a stable register,
# so each is bounded by one core period instead of being timed between the unrelated clocks.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The receiving synchronizer resolves a crossing, so no hold check applies between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The resets assert asynchronously and are released through a reset synchronizer in each domain,
# so the ports are bounded by one core period and carry no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
