# Timing reports of a stage
source flow/load.tcl
source flow/parasitics.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
open_stage $stage
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
# The ECO revision's rounds read their own functional mode
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
load_parasitics $stage
read_mode $mode
load_parasitics $stage

set period $::env(PERIOD)
set report $flow_dir/reports/${stage}_timing_$period.txt
puts "flow: timing at $period ns into $report"

# Summary at each corner
proc worst_slack {delay scene} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set summary [open $report w]
set clocks [expr {$stage eq "place" ? "ideal clocks" : "propagated clocks"}]
puts $summary "Timing of $::env(DESIGN_TOP) after $stage, mode $mode, clk period $period ns"
puts $summary "Parasitics $::parasitics_source, $clocks, 5% OCV, setup uncertainty of the SDC"
puts $summary [format "setup WNS slow %8.3f ns   fast %8.3f ns   TNS %10.3f ns" \
    [worst_slack max slow] [worst_slack max fast] $tns]
puts $summary [format "hold  WNS slow %8.3f ns   fast %8.3f ns" [worst_slack min slow] [worst_slack min fast]]

# Count the failing endpoints against the instances, as the ECO allowance is a share of the instances
set instances [llength [[ord::get_db_block] getInsts]]
set failing [sta::endpoint_violation_count max]
puts $summary [format "setup failing endpoints %d, %.2f%% of %d instances" $failing \
    [expr {100.0 * $failing / $instances}] $instances]
close $summary
puts [string trim [exec head -5 $report]]

# Paths
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Paths that the plan watches at 120 MHz
proc group_slack {label points} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -scenes slow {*}$points -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {$worst == 1e9} {
        error "flow: no path found for the group '$label'"
    }
    return [format "%-28s %8.3f ns" $label $worst]
}
set watched [list \
    [group_slack "engine error-state loop" [list -to [get_pins -hierarchical u_rm.g_engine*.u_engine.state_*_q*/D]]] \
    [group_slack "clock gate enables" [list -to [get_pins -hierarchical *cg_*.u_cell/GATE]]] \
    [group_slack "SRAM read data" [list -from [get_pins -hierarchical *.u_macro/A_DOUT*]]]]
set summary [open $report a]
puts $summary "\nWorst setup slack of the watched groups, slow corner"
foreach line $watched {
    puts $summary $line
    puts "flow: $line"
}
close $summary
