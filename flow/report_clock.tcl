# Clock tree report
source flow/load.tcl
source flow/parasitics.tcl
set stage $::env(STAGE)
open_stage $stage
set ::clock_tree_built 1
load_parasitics $stage
read_mode func
load_parasitics $stage

set report $flow_dir/reports/${stage}_clock.txt
puts "flow: clock tree of $stage into $report"

# Measure the clk arrival at each clock pin
# The late figure is the slow corner's and the early one the fast corner's, because each is the extreme over both.
proc arrival {pin} {
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Collect the register leaves of clk, without the macros
set late {}
set early {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    lassign [arrival $pin] max min
    lappend late $max
    lappend early $min
}
if {![llength $late]} {
    error "report_clock: no register leaf of clk found"
}

set out [open $report w]
puts $out "Clock tree of $::env(DESIGN_TOP) after $stage, mode func, parasitics: $::parasitics_source"
puts $out ""
puts $out [format "%-34s %10s %10s %10s" "register leaves of clk ([llength $late])" "min ns" "mean ns" "max ns"]
puts $out [format "%-34s %10.3f %10.3f %10.3f" "late, slow corner" \
    [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late]]
puts $out [format "%-34s %10.3f %10.3f %10.3f" "early, fast corner" \
    [tcl::mathfunc::min {*}$early] [mean $early] [tcl::mathfunc::max {*}$early]]
puts $out ""

# Compare each macro's clock pin with the mean leaf
# A positive lead means the macro is clocked ahead of the registers.
set late_mean [mean $late]
set early_mean [mean $early]
puts $out [format "%-34s %10s %10s %10s %10s" "macro clock pin" "late ns" "lead ns" "early ns" "lead ns"]
foreach pin [lsort [lmap pin [get_pins -hierarchical */A_CLK] {get_full_name $pin}]] {
    lassign [arrival [get_pins $pin]] max min
    puts $out [format "%-34s %10.3f %10.3f %10.3f %10.3f" $pin $max [expr {$late_mean - $max}] $min [expr {$early_mean - $min}]]
}
puts $out ""

# List the clock pins of the unit gates
puts $out [format "%-34s %10s %10s" "clock gate pin" "late ns" "early ns"]
foreach pin [lsort [lmap pin [get_pins -hierarchical *u_cell/CLK] {get_full_name $pin}]] {
    lassign [arrival [get_pins $pin]] max min
    puts $out [format "%-34s %10.3f %10.3f" $pin $max $min]
}
close $out
puts [read [open $report]]

# Append the tool's latency and skew at each corner
foreach scene {slow fast} {
    report_clock_latency -clock clk -scenes $scene >> $report
    report_clock_skew -setup -scenes $scene >> $report
    report_clock_skew -hold -scenes $scene >> $report
}
