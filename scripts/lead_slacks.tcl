# SRAM lead and slacks at one corner, for the lead windows
#
# Loads one corner alone (with several corners in one session, a generated or gated clock's latency
# mixes them), reads the given SPEF and SDC, and writes one line for each SRAM macro: its lead against
# the register leaves of its own gate, and the worst setup and hold slack of its read path (A_DOUT to
# the read-data bank) and of its inputs (every input pin but A_CLK, A_BIST_CLK and A_DLY), with the pin
# that gives each. scripts/lead_windows.py combines the slow and the fast corner's lines into windows.
#
# Environment: CHECK_DB (routed database), CORNER (slow or fast), SPEF (that corner's extraction),
# SDC (the mode's constraints), OUT (the line file).

set database $::env(CHECK_DB)
set corner_name $::env(CORNER)
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $corners $corner_name]} {
    error "lead_slacks: CORNER must be slow or fast, not $corner_name"
}
lassign [dict get $corners $corner_name] corner macro_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
puts "lead_slacks: $database at $corner"

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
read_db $database
set ::clock_tree_built 1
source $::env(SDC)
source flow/macro_clocks.tcl
source scripts/clock_trace.tcl
read_spef $::env(SPEF)

# Every driver of a loaded net must carry the extraction, or the slacks would rest on estimates
# The tree builder's dummy loads (clkload*) drive no net and have nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "lead_slacks: no count of unannotated drivers in: $annotation"
}
set missing 0
set listed 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    incr listed
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        incr missing
        puts "lead_slacks: no parasitics on the driver $name"
    }
}
if {$listed < $unannotated} {
    error "lead_slacks: $unannotated unannotated drivers counted but $listed listed"
}
puts "lead_slacks: [expr {$unannotated - $missing}] unannotated drivers drive no net, $missing drive a net"

proc slack_of {pin kind} {
    set value [get_property $pin $kind]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# The worst slack among pins, and the pin that gives it
proc worst {pins kind} {
    set best ""
    set best_pin ""
    foreach pin $pins {
        set value [slack_of $pin $kind]
        if {$value eq ""} {
            continue
        }
        if {$best eq "" || $value < $best} {
            set best $value
            set best_pin [get_name $pin]
        }
    }
    if {$best eq ""} {
        error "lead_slacks: no timed pin among [llength $pins] for $kind"
    }
    return [list $best $best_pin]
}

set block [ord::get_db_block]
set macros [lsort [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {get_full_name $cell}]]
if {[llength $macros] != 7} {
    error "lead_slacks: [llength $macros] SRAM macros found, 7 expected"
}
set out [open $::env(OUT) w]
puts $out "# lead_slacks $corner_name $database spef $::env(SPEF) sdc $::env(SDC)"
puts $out "# macro lead_ns read_setup_ns pin read_hold_ns pin input_setup_ns pin input_hold_ns pin"
foreach macro $macros {
    set net [gate_net [[$block findInst $macro] findITerm A_CLK]]
    lassign [clock_tree_below $net] buffers gate_leaves
    if {![llength $gate_leaves]} {
        error "lead_slacks: clock net [$net getName] of $macro has no register leaf"
    }
    set leaf_mean [mean [lmap leaf $gate_leaves {
        arrival [get_pins "[[$leaf getInst] getName]/[[$leaf getMTerm] getName]"]
    }]]
    set lead [expr {$leaf_mean - [arrival [get_pins $macro/A_CLK]]}]
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {[get_name $pin] ni {A_CLK A_BIST_CLK A_DLY}} {
            lappend inputs $pin
        }
    }
    set fields [list $macro [format %.4f $lead]]
    foreach {pins kind} [list $outputs slack_max $outputs slack_min $inputs slack_max $inputs slack_min] {
        lassign [worst $pins $kind] value pin
        lappend fields [format %.4f $value] $pin
    }
    puts $out [join $fields " "]
    puts "lead_slacks: [join $fields { }]"
}
close $out
if {$missing} {
    error "lead_slacks: $missing drivers carry no parasitics from $::env(SPEF)"
}
