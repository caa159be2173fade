# Worst setup paths on the sign-off's extraction
source flow/load.tcl
set period $::env(PERIOD)
set spef $::env(SPEF)
set report $::env(REPORT)

# Read the slow corner alone, with the sign-off's slow-corner SPEF
define_corners slow
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIB_SLOW)] {
    read_liberty -corner slow $lib
}
read_db $::env(CHECK_DB)
if {![file exists $spef]} {
    error "worst_paths: $spef is missing"
}
read_spef $spef
set ::clock_tree_built 1
read_mode func
read_spef $spef

# Sort each path into the groups that the ECO rounds work by
source flow/path_groups.tcl

# List the ten worst endpoints, one path each
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
set summary [sta::redirect_string_end]
set rows {}
foreach line [split $summary "\n"] {
    if {[regexp {^\s*(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)\s*$} $line -> start end slack]} {
        lappend rows [list $slack $start $end]
    }
}
set rows [lrange [lsort -real -index 0 $rows] 0 9]
if {![llength $rows]} {
    error "worst_paths: no setup path read from the summary:\n$summary"
}
set failing [sta::endpoint_violation_count max]
set out [open $report w]
puts $out [format "Ten worst setup paths at %s ns, slow corner, SPEF %s" $period [file tail $spef]]
puts $out [format "%d endpoints fail setup" $failing]
puts $out [format "%8s  %-18s  %-52s  %s" slack group startpoint endpoint]
foreach row $rows {
    lassign $row slack start end
    puts $out [format "%8.3f  %-18s  %-52s  %s" $slack [path_group $start $end] $start $end]
}
close $out
puts [read [open $report]]
