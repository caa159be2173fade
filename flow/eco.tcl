# Timing ECO on the routed database
source flow/load.tcl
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

# Note each cell's master, place and state, and each net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Keep the global routes and follow every edit from here on
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_[string toupper $layer])
}
global_route -start_incremental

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

# Legalize only the new and resized cells
# Every other cell is locked, so that the routes around it stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        continue
    }
    lassign [dict get $cells_before $name] master location status
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the cells and nets that the ECO changed
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master location status
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
            continue
        }
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
puts "flow: ECO changed $changed_cells cells and [dict size $touched] nets"

# Drop the wires of the changed nets
set dropped 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
}
puts "flow: $dropped wires dropped for the changed nets"

# Drop the wires that the detailed router would misread
# The router takes a turn followed by a point with a wire extension as one diagonal segment and stops
# with DRT-1010, even on a net that the ECO never touched. Wires read from route.odb have no such turn,
# but an extraction in this session would write them. This walk follows the router's reading, and each
# net it finds loses its wire before the global route ends, so that it keeps its guides and is routed again.
proc misread_by_router {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set opcode [$decoder next]
    set turn 0
    set end_x -1
    set end_y -1
    set next_x -1
    set next_y -1
    while {$opcode != $odb::dbWireDecoder_END_DECODE} {
        # A segment that ends at a turn starts the next one
        set has_begin $turn
        if {$turn} {
            set begin_x $end_x
            set begin_y $end_y
        }
        set has_end 0
        set turn 0
        set done 0
        while {!$done} {
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                if {$has_begin} {
                    set end_x $x
                    set end_y $y
                    set has_end 1
                } else {
                    set begin_x $x
                    set begin_y $y
                    set has_begin 1
                }
            } elseif {($opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA) && !$has_begin} {
                set begin_x $next_x
                set begin_y $next_y
                set has_begin 1
            }
            set opcode [$decoder next]

            # The router looks for a turn only at a point without an extension
            if {$opcode == $odb::dbWireDecoder_POINT && $has_end} {
                lassign [$decoder getPoint] x y
                set turn [expr {($begin_x == $end_x) != ($end_x == $x)}]
            }
            if {$turn || $opcode <= $odb::dbWireDecoder_VWIRE || $opcode == $odb::dbWireDecoder_VIA
                    || $opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_END_DECODE} {
                set next_x [expr {$has_end ? $end_x : $begin_x}]
                set next_y [expr {$has_end ? $end_y : $begin_y}]
                set done 1
            }
        }
        if {$has_end && $begin_x != $end_x && $begin_y != $end_y} {
            return 1
        }
    }
    return 0
}
set misread 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [misread_by_router [$net getWire]]} {
        odb::dbWire_destroy [$net getWire]
        incr misread
    }
}
puts "flow: $misread more wires dropped that the router would misread (DRT-1010)"

global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/eco_congestion.rpt

# Route, then repair the antennas that the routes left
set layers $::env(DRT_BOTTOM_LAYER)-$::env(DRT_TOP_LAYER)
set_routing_layers -signal $layers -clock $layers
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set round 0
while {[check_antennas] && $round < $::env(DRT_ANTENNA_ROUNDS)} {
    incr round
    puts "flow: ECO antenna repair round $round"
    repair_antennas $::env(GRT_ANTENNA_DIODE)
    global_connect
    detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $flow_dir/reports/eco_antennas.txt

report_design_area
write_db $flow_dir/eco.odb
