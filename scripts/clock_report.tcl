# Clock arrival report

set database $::env(CHECK_DB)
set report $::env(REPORT)
set corner slow_1p08V_125C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
puts "clock_report: $database at $corner"

# Load the slow corner alone
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
read_db $database
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
set ::clock_tree_built 1
source constraints/func.sdc
source flow/macro_clocks.tcl
source scripts/clock_trace.tcl

# Refuse a database without a tree
# Before the tree, each clock port drives its registers itself, and the estimated arrivals mean nothing.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
    error "clock_report: no clock defined in constraints/func.sdc"
}
foreach clock $clocks {
    foreach port [get_property [get_clocks $clock] sources] {
        set name [get_full_name $port]
        set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        if {[llength $loads] > 8} {
            error "clock_report: port $name drives [llength $loads] pins itself, so the clock tree is not built"
        }
    }
}

# Estimate or extract parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
} elseif {$routed} {
    # Read the extraction back, because the timer does not see it until then
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $report].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from $routed routed nets with the nominal rules"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock_report: parasitics $parasitics"

proc is_macro {cell} {
    return [string match RM_IHPSG13_* [get_property $cell ref_name]]
}

# Collect register leaves of each clock
foreach clock $clocks {
    dict set leaves $clock {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        if {[is_macro $cell]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            dict lappend leaves $clock [arrival $pin]
        }
    }
    puts "clock_report: $clock has [llength [dict get $leaves $clock]] register leaves"
}

# Collect the registers that start or end a port path
puts "clock_report: tracing port paths"
foreach clock $clocks {
    dict set port_pins $clock {}
}
foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
    set paths [find_timing_paths -$direction $ports -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        if {$direction eq "from"} {
            set pin [get_property $path endpoint]
            set clock [get_property $path endpoint_clock]
        } else {
            set pin [get_property $path startpoint]
            set clock [get_property $path startpoint_clock]
        }
        if {$clock eq "" || [get_property $pin is_port]} {
            continue
        }
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
        if {[llength $clock_pin] != 1} {
            continue
        }
        dict set port_pins [get_name $clock] [get_full_name $clock_pin] 1
    }
}

set out [open $report w]
puts $out "Clock arrivals of [current_design] in $database"
puts $out "Mode func, corner $corner alone, propagated clocks with the SDC's 5% late derate, parasitics $parasitics."
puts $out ""

# Report insertion delay of the register leaves
puts $out [format "%-10s %8s %10s %10s %10s" "clock" "leaves" "min ns" "mean ns" "max ns"]
foreach clock $clocks {
    set values [dict get $leaves $clock]
    if {![llength $values]} {
        error "clock_report: no register leaf of $clock"
    }
    dict set leaf_mean $clock [mean $values]
    puts $out [format "%-10s %8d %10.3f %10.3f %10.3f" $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] [dict get $leaf_mean $clock] [tcl::mathfunc::max {*}$values]]
}
puts $out ""

# Report the spread of the port registers
set found 0
puts $out [format "%-10s %8s %10s %10s %10s %10s  %s" "clock" "port regs" "min ns" "mean ns" "max ns" "spread ns" \
    "farthest from the mean"]
foreach clock $clocks {
    set names [dict keys [dict get $port_pins $clock]]
    if {![llength $names]} {
        puts $out [format "%-10s %8d" $clock 0]
        continue
    }
    set values [lmap name $names {arrival [get_pins $name]}]
    set average [mean $values]
    set far_name ""
    set far_offset 0.0
    foreach name $names value $values {
        if {abs($value - $average) >= abs($far_offset)} {
            set far_name $name
            set far_offset [expr {$value - $average}]
        }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "%-10s %8d %10.3f %10.3f %10.3f %10.3f  %s (%+.3f ns)" $clock [llength $names] \
        $low $average $high [expr {$high - $low}] $far_name $far_offset]
    incr found [llength $names]
}
if {!$found} {
    error "clock_report: no port register found"
}
puts $out ""

# Lead windows in ns against the register leaves of each macro's own gate at the slow corner
# They rest on the macros' input and read slacks of one run (make lead-windows), so they must be derived
# again when those slacks move.
source scripts/sram_lead_windows.tcl

# Measure each macro's lead against the register leaves of its own gate
set macros [lsort [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {get_full_name $cell}]]
if {[lsort [dict keys $lead_windows]] ne $macros} {
    error "clock_report: the SRAM macros ([join $macros {, }]) are not those of the lead windows"
}
puts "clock_report: measuring the lead of [llength $macros] SRAM macros"
set block [ord::get_db_block]
set leads {}
foreach macro $macros {
    set net [gate_net [[$block findInst $macro] findITerm A_CLK]]
    lassign [clock_tree_below $net] buffers gate_leaves
    if {![llength $gate_leaves]} {
        error "clock_report: clock net [$net getName] of $macro has no register leaf"
    }
    set leaf_mean [mean [lmap leaf $gate_leaves {
        arrival [get_pins "[[$leaf getInst] getName]/[[$leaf getMTerm] getName]"]
    }]]
    set clock_pin [arrival [get_pins $macro/A_CLK]]
    dict set leads $macro [list [string map {\\ {}} [$net getName]] [llength $gate_leaves] $leaf_mean $clock_pin \
        [expr {$leaf_mean - $clock_pin}]]
}

# Move one window above its lead for the self-test
# The first macro's window is raised until its lower end is 0.05 ns above the measured lead, so the
# check must fail on that macro.
set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST) eq "1"}]
if {$self_test} {
    set victim [lindex $macros 0]
    lassign [dict get $lead_windows $victim] low high
    set shift [expr {[lindex [dict get $leads $victim] 4] - $low + 0.05}]
    dict set lead_windows $victim [list [expr {$low + $shift}] [expr {$high + $shift}]]
    puts [format "clock_report: self-test moves the lead window of %s up by %.3f ns" $victim $shift]
    puts $out [format "Self-test: the lead window of %s is moved up by %.3f ns." $victim $shift]
    puts $out ""
}

# Judge each lead against its window
set failed {}
puts $out "SRAM clock lead against the register leaves of the macro's own gate"
puts $out [format "%-22s %-20s %6s %10s %10s %8s %14s  %s" "macro" "gate net" "leaves" "mean ns" "A_CLK ns" \
    "lead ns" "window ns" "result"]
foreach macro $macros {
    lassign [dict get $leads $macro] net_name leaf_count leaf_mean clock_pin lead
    lassign [dict get $lead_windows $macro] low high
    set result [expr {$lead >= $low && $lead <= $high ? "pass" : "fail"}]
    if {$result eq "fail"} {
        lappend failed $macro
    }
    set line [format "%-22s %-20s %6d %10.3f %10.3f %8.3f %14s  %s" $macro $net_name $leaf_count $leaf_mean \
        $clock_pin $lead [format "%.2f to %.2f" $low $high] $result]
    puts $out $line
}
puts $out ""
puts $out "[expr {[llength $macros] - [llength $failed]}] of [llength $macros] SRAM clock leads are within their windows."
close $out

puts ""
puts [read [open $report]]
puts "clock_report: written to $report"

# Fail on a lead outside its window, or in the self-test on none
if {$self_test} {
    if {$victim in $failed} {
        puts "clock_report: self-test caught the moved window of $victim"
        exit 0
    }
    puts "clock_report: self-test did NOT catch the moved window"
    exit 1
}
if {[llength $failed]} {
    puts "clock_report: FAIL, SRAM clock lead outside its window for [join $failed {, }]"
    exit 1
}
puts "clock_report: PASS, every SRAM clock lead is within its window"
