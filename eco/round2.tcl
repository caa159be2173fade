# ECO round 2: hold delay cells on setup paths
#
# Cause. After round 1 the only failing setup paths at 8.333 ns run from the frame sequencer's
# event_sent_q through the configuration unit's 32-bit frame counter into frames_q[31] and [30]
# (-0.057 and -0.018 ns at the slow corner, round 1's own extraction). Their first 0.85 ns is spent in
# a hold buffer and an sg13g2_dlygate4sd3_1 (0.74 ns) that the global route's hold repair put on
# event_sent_q's output, ahead of the carry chain, where they delay the long path as well as the short
# one they were put there for.
#
# Fix. Each delay cell and hold buffer on a path that misses setup by less than the round's margin is
# swapped for a cell with less delay (sg13g2_dlygate4sd3_1 to sd2, sd1, then sg13g2_buf_1), one step at
# a time and only while the worst hold slack at the fast corner stays at the ECO's hold margin or more;
# otherwise the step is undone. The resizer then sizes, swaps pins and clones for what is left, without
# buffering or buffer removal (see round 1), and hold is repaired with the scan controls free.

set setup_margin 0.15
set hold_floor $::env(ECO_HOLD_MARGIN)
set lighter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
             sg13g2_dlygate4sd1_1 sg13g2_buf_1}

proc hold_cells_on_setup_paths {margin} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $pin]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_dlygate* $master] || ([string match hold* $name] && [string match sg13g2_buf_* $master])} {
                dict set cells $name $master
            }
        }
    }
    return $cells
}

set swapped 0
dict for {name master} [hold_cells_on_setup_paths $setup_margin] {
    set current $master
    while {[dict exists $lighter $current]} {
        set next [dict get $lighter $current]
        replace_cell [get_cells $name] [lindex [get_lib_cells */$next] 0]
        set hold [worst_hold fast]
        if {$hold < $hold_floor} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$current] 0]
            puts [format "eco round 2: %-28s kept as %-22s (as %s, fast hold %.3f ns)" $name $current $next $hold]
            break
        }
        puts [format "eco round 2: %-28s %-22s -> %-22s fast hold %.3f ns" $name $current $next $hold]
        set current $next
        incr swapped
    }
}
puts "eco round 2: $swapped steps toward lighter hold cells"

# The resizer works only on one state of parasitics: estimate again, then read the extraction back
estimate_parasitics -placement
read_start_parasitics
report_groups "after lightening the hold cells"

# What is left: the resizer's sizing, then hold with the scan controls free
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_groups "after the resizer"
