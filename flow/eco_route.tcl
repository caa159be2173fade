# Post-route ECO: note the routed database, legalize the edits and route only what they changed
# Shared by the base's ECO stage (flow/eco.tcl) and the ECO revision's rounds (eco/run_round.tcl).
# Each session calls eco_begin after its timing is loaded and before any edit, and eco_finish after
# the last edit, with the prefix of its reports.

# Each cell's master, place and state, and each net's pins
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Note the database, keep its global routes and follow every edit from here on
proc eco_begin {} {
    set block [ord::get_db_block]
    set ::eco_cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    set ::eco_nets_before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set ::eco_nets_before [$net getName] [eco_net_pins $net]
        }
    }
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_[string toupper $layer])
    }
    global_route -start_incremental
}

# Legalize only the new and resized cells
# Every other cell is locked, so that the routes around it stay valid.
proc eco_legalize {} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_cells_before $name]} {
            continue
        }
        lassign [dict get $::eco_cells_before $name] master location status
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
}

# The nets whose pins changed, or that reach a cell that is new, resized or moved
proc eco_touched_nets {} {
    set block [ord::get_db_block]
    set changed_cells 0
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_cells_before $name]} {
            lassign [dict get $::eco_cells_before $name] master location status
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
        if {[$net getSigType] ni {POWER GROUND} && (![dict exists $::eco_nets_before $name] || [dict get $::eco_nets_before $name] ne [eco_net_pins $net])} {
            dict set touched $name $net
        }
    }
    puts "flow: ECO changed $changed_cells cells and [dict size $touched] nets"
    return $touched
}

# Whether the detailed router would misread a wire
# The router takes a turn followed by a point with a wire extension as one diagonal segment and stops
# with DRT-1010, even on a net that the ECO never touched. Wires read from a routed database have no
# such turn, but an extraction in the same session would write them. This walk follows the router's
# reading.
proc eco_misread_by_router {wire} {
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

# Macro pins near their Liberty limits
# The SRAMs allow 0.5952 ns of transition on most inputs and 64 fF on an output, far below the standard
# cells' 2.5 ns and 300 fF, and routed wires pass them where placement's estimate did not. Route-8's
# sign-off found two: u_il1.u_ram2's A_BIST_MEN at 0.623 ns, behind an sg13g2_nor2b_1 with 85 um of
# wire, and the TFC macro's A_DOUT[61] at 64.28 fF, whose read-data register the placer had put 100 um
# away across the macro. The flow's extraction read them at 0.626 ns and 64.51 fF. Each macro input
# within the margin of its limit gets its driver one size up, and each macro output within it a buffer
# at the pin; the read data have over 1.3 ns of setup slack at 8.333 ns up to their register, and the
# binding read path starts at that register. The limit taken for each macro is the smallest of its
# slow Liberty, for every pin.
proc eco_macro_limits {} {
    set limits [dict create]
    foreach lib $::env(MACRO_LIB_SLOW) {
        if {![regexp {^(.*)_slow_} [file tail $lib] -> master]} {
            error "eco: no macro name in $lib"
        }
        set file [open $lib]
        set text [read $file]
        close $file
        set slews [regexp -all -inline {max_transition\s*:\s*"?\s*([0-9.]+)} $text]
        set caps [regexp -all -inline {max_capacitance\s*:\s*"?\s*([0-9.]+)} $text]
        if {![llength $slews] || ![llength $caps]} {
            error "eco: no transition or capacitance limit in $lib"
        }
        set slew [lindex [lsort -real [dict values $slews]] 0]
        set cap [lindex [lsort -real [dict values $caps]] 0]
        dict set limits $master [list $slew $cap]
    }
    return $limits
}
proc eco_net_capacitance {net} {
    sta::redirect_string_begin
    report_net -digits 5 [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "eco: no capacitance read for [$net getName]"
    }
    return [expr {$high eq "" ? $low : $high}]
}
# The next drive strength of the same cell, or none for a clock gate, delay cell or the largest size
proc eco_stronger_master {master} {
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> base size] || [regexp {gcp|dly} $base]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next > $size && [llength [get_lib_cells -quiet */${base}_$next]]} {
            return ${base}_$next
        }
    }
    return ""
}
proc eco_repair_macro_pins {margin buffer} {
    set block [ord::get_db_block]
    set limits [eco_macro_limits]
    set resized 0
    set buffered 0
    set left 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $limits $master]} {
            continue
        }
        lassign [dict get $limits $master] max_slew max_cap
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal]} {
                set slew [get_property [get_pins $pin] slew_max]
                if {$slew <= (1.0 - $margin) * $max_slew} {
                    continue
                }
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                set next [expr {$driver eq "" ? "" : [eco_stronger_master [[$driver getMaster] getName]]}]
                if {$next eq ""} {
                    puts [format "flow: macro pin %-40s slew %.3f ns of %.4f, no stronger driver" $pin $slew $max_slew]
                    incr left
                    continue
                }
                puts [format "flow: macro pin %-40s slew %.3f ns of %.4f, %s %s -> %s" $pin $slew $max_slew \
                    [$driver getName] [[$driver getMaster] getName] $next]
                replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$next] 0]
                incr resized
            } elseif {[$iterm isOutputSignal]} {
                set cap [eco_net_capacitance $net]
                if {$cap <= (1.0 - $margin) * $max_cap} {
                    continue
                }
                set box [$iterm getBBox]
                set dbu [$block getDbUnitsPerMicron]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                incr buffered
                insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer] 0] -net [get_nets -of_objects [get_pins $pin]] \
                    -location [list $x $y] -buffer_name eco_macro_pin_buf -net_name eco_macro_pin_net
                set added ""
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other getInst] ne $inst} {
                        set added [[$other getInst] getName]
                    }
                }
                puts [format "flow: macro pin %-40s net %.4f pF of %.3f, %s %s at the pin" $pin $cap $max_cap $buffer $added]
            }
        }
    }
    puts "flow: macro pins within [expr {round($margin * 100)}]% of their limits: $resized drivers resized, $buffered outputs buffered, $left left"
}

# Standard-cell nets near the slew limit after routing
# Routing can take a short net a long way round: on route-14 an sg13g2_o21ai_1 of the BIST read-data
# multiplexer drives a pin 125 um south of it across the TFC macro, and the routed wire of 0.20 pF gives
# 3.04 ns of transition at the slow corner, where the cells allow 2.5074 ns. Placement, tree and global
# routing repairs saw the straight estimate. The flow's extraction read it as the sign-off did (3.039 ns),
# so each net with a pin within the margin of the smallest standard-cell limit of the slow Liberty gets
# its driver one size up, or where none is larger, a buffer at the driver's output that drives the wire.
proc eco_cell_slew_limit {} {
    set file [open $::env(CELL_LIB_SLOW)]
    set text [read $file]
    close $file
    set slews [regexp -all -inline {max_transition\s*:\s*"?\s*([0-9.]+)} $text]
    if {![llength $slews]} {
        error "eco: no transition limit in $::env(CELL_LIB_SLOW)"
    }
    return [lindex [lsort -real [dict values $slews]] 0]
}
proc eco_net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}
# The capacitance limit of each standard cell's outputs in the slow Liberty: the smallest that the cell
# gives, or the library's default where it gives none
proc eco_cell_cap_limits {} {
    set file [open $::env(CELL_LIB_SLOW)]
    set text [read $file]
    close $file
    if {![regexp {default_max_capacitance\s*:\s*"?\s*([0-9.]+)} $text -> default]} {
        error "eco: no default capacitance limit in $::env(CELL_LIB_SLOW)"
    }
    set limits [dict create]
    set cell ""
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
            set cell $name
            dict set limits $cell $default
            set own 0
        } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*"?\s*([0-9.]+)} $line -> cap]} {
            if {!$own || $cap < [dict get $limits $cell]} {
                dict set limits $cell $cap
            }
            set own 1
        }
    }
    if {![dict size $limits]} {
        error "eco: no cell read from $::env(CELL_LIB_SLOW)"
    }
    return $limits
}

# Nets near the slew limit, or whose load comes near the driver's capacitance limit
# Capacitance is read only on nets whose pins span more than ECO_SLOW_NET_SPAN um or that have more than
# 16 pins: a shorter net with fewer pins stays far below the smallest limit of 0.3 pF. On route-21 the
# routed wires of u_bist.bm_q[20] and din_q[53], which run to the macros, gave 0.35 and 0.31 pF at the slow
# corner against 0.3, and the sign-off's electrical check failed them.
proc eco_repair_slow_nets {margin buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [eco_cell_slew_limit]
    set cap_limits [eco_cell_cap_limits]
    set bound [expr {(1.0 - $margin) * $limit}]
    set span [expr {$::env(ECO_SLOW_NET_SPAN) * $dbu}]
    set resized 0
    set buffered 0
    set left 0
    set read 0
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        set worst [eco_net_worst_slew $net]
        set master [[$driver getInst] getMaster]
        if {$worst > $bound} {
            lappend slow [list $net $driver [format "slew %.3f ns of %.4f" $worst $limit]]
            continue
        }
        set box [$net getTermBBox]
        if {[llength [$net getITerms]] <= 16 && [$box dx] + [$box dy] <= $span} {
            continue
        }
        if {![dict exists $cap_limits [$master getName]]} {
            error "eco: no capacitance limit for [$master getName]"
        }
        incr read
        set cap_limit [dict get $cap_limits [$master getName]]
        set cap [eco_net_capacitance $net]
        if {$cap > (1.0 - $margin) * $cap_limit} {
            lappend slow [list $net $driver [format "load %.4f pF of %.3f" $cap $cap_limit]]
        }
    }
    foreach item $slow {
        lassign $item net driver figure
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set next [eco_stronger_master $master]
        if {$next ne ""} {
            puts [format "flow: net %-30s %s, %s %s -> %s" [$net getName] $figure [$inst getName] $master $next]
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$next] 0]
            incr resized
            continue
        }
        if {[$net isDoNotTouch] || [$inst isDoNotTouch]} {
            puts [format "flow: net %-30s %s, %s %s is dont_touch" [$net getName] $figure [$inst getName] $master]
            incr left
            continue
        }
        set box [$driver getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set pin "[$inst getName]/[[$driver getMTerm] getName]"
        puts [format "flow: net %-30s %s, %s %s has no larger size, %s at its output" \
            [$net getName] $figure [$inst getName] $master $buffer]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer] 0] -net [get_nets -of_objects [get_pins $pin]] \
            -location [list $x $y] -buffer_name eco_slew_buf -net_name eco_slew_net
        incr buffered
    }
    puts "flow: [llength $slow] nets with a pin over [expr {round((1.0 - $margin) * 100)}]% of the cells' slew limit of $limit ns or a load over that share of the driver's capacitance limit ($read loads read): $resized drivers resized, $buffered buffered, $left left"
}

# Wires whose own shapes leave a short step facing another of their edges (flow/wire_steps.py)
# The detailed router's check passes them and the kit's deck reads a notch. The shapes are each signal
# net's wire rectangles and its vias' metal boxes on the routing layers above Metal1; Metal1 is left
# out, since its pin shapes belong to the cells and not to the wire.
proc eco_write_wire_shapes {file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set layers {}
    set out [open $file w]
    puts $out "dbu [$block getDbUnitsPerMicron]"
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 1} {
            lappend layers [$layer getName]
            puts $out "spacing [$layer getName] [$layer getSpacing]"
        }
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
            continue
        }
        puts $out "net [$net getName]"
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        error "eco: net [$net getName] holds a block via, which the step search does not read"
                    }
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        set layer [[$box getTechLayer] getName]
                        if {$layer in $layers} {
                            puts $out "$layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
                        }
                    }
                } else {
                    set layer [[$shape getTechLayer] getName]
                    if {$layer in $layers} {
                        puts $out "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                    }
                }
            }
        }
    }
    close $out
}
proc eco_wire_step_nets {report} {
    eco_write_wire_shapes ${report}.shapes
    puts [exec $::env(KLAYOUT) -b -r flow/wire_steps.py -rd shapes=${report}.shapes -rd report=$report \
        -rd max_step=[expr {round($::env(ECO_STEP_MAX) * [[ord::get_db_block] getDbUnitsPerMicron])}]]
    file delete ${report}.shapes
    set nets {}
    set file [open $report]
    # The fields are split by pattern, not read as a Tcl list, which would drop the backslashes of an
    # escaped bus bit in a net name (store_channel_q\[0\] on route-20)
    foreach line [split [read $file] \n] {
        if {[string match "#*" $line] || $line eq ""} {
            continue
        }
        if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x y distance]} {
            error "eco: line not understood in $report: $line"
        }
        if {[[ord::get_db_block] findNet $name] eq "NULL"} {
            error "eco: net $name of $report is not in the database"
        }
        puts "flow: wire step in net $name on $layer at ($x, $y), $distance um from another of its edges"
        if {$name ni $nets} {
            lappend nets $name
        }
    }
    close $file
    return $nets
}

# Legalize, drop the changed nets' wires, the misread ones and those with a step, and route them again
# The dropped nets keep their global routes, so the detailed router routes only them.
proc eco_unwired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
            incr count
        }
    }
    return $count
}
proc eco_finish {prefix} {
    set block [ord::get_db_block]
    puts "flow: [eco_unwired_nets] signal nets without a wire before legalizing"
    eco_legalize
    puts "flow: [eco_unwired_nets] signal nets without a wire after legalizing"
    set touched [eco_touched_nets]

    set dropped 0
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    puts "flow: $dropped wires dropped for the changed nets"

    set misread 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [eco_misread_by_router [$net getWire]]} {
            odb::dbWire_destroy [$net getWire]
            incr misread
        }
    }
    puts "flow: $misread more wires dropped that the router would misread (DRT-1010)"

    set stepped 0
    foreach name [eco_wire_step_nets ${prefix}_steps_before.txt] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stepped
        }
    }
    puts "flow: $stepped more wires dropped with a step that faces another of their edges"

    global_route -end_incremental -allow_congestion -congestion_report_file ${prefix}_congestion.rpt

    # Route, then repair the antennas that the routes left
    set layers $::env(DRT_BOTTOM_LAYER)-$::env(DRT_TOP_LAYER)
    set_routing_layers -signal $layers -clock $layers
    detailed_route -output_drc ${prefix}_drc.rpt -drc_report_iter_step 5 -verbose 1
    set round 0
    while {[check_antennas] && $round < $::env(DRT_ANTENNA_ROUNDS)} {
        incr round
        puts "flow: ECO antenna repair round $round"
        repair_antennas $::env(GRT_ANTENNA_DIODE)
        global_connect
        detailed_route -output_drc ${prefix}_drc.rpt -drc_report_iter_step 5 -verbose 1
    }

    # Route again the nets that the routes left with a step, up to ECO_STEP_ROUNDS times
    set round 0
    while {[llength [set stepped [eco_wire_step_nets ${prefix}_steps.txt]]] && $round < $::env(ECO_STEP_ROUNDS)} {
        incr round
        puts "flow: ECO step repair round $round, [llength $stepped] nets"
        global_route -start_incremental
        foreach name $stepped {
            odb::dbWire_destroy [[$block findNet $name] getWire]
        }
        global_route -end_incremental -allow_congestion -congestion_report_file ${prefix}_congestion.rpt
        detailed_route -output_drc ${prefix}_drc.rpt -drc_report_iter_step 5 -verbose 1
        set antenna_round 0
        while {[check_antennas] && $antenna_round < $::env(DRT_ANTENNA_ROUNDS)} {
            incr antenna_round
            puts "flow: ECO antenna repair round $antenna_round after step repair round $round"
            repair_antennas $::env(GRT_ANTENNA_DIODE)
            global_connect
            detailed_route -output_drc ${prefix}_drc.rpt -drc_report_iter_step 5 -verbose 1
        }
    }
    if {[llength $stepped]} {
        puts "flow: warning: [llength $stepped] nets keep a wire step after $round rounds, see ${prefix}_steps.txt"
    }
    check_antennas -report_file ${prefix}_antennas.txt
}
