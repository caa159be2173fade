# Macro clock lead

# Detach the macros' clock pins before the tree is built
# The tree builder balances macros against the register leaves of their gate. Taking the pins off keeps
# them out of that balance, so they can be hung on an earlier point of the tree afterwards.
proc detach_macro_clocks {} {
    set block [ord::get_db_block]
    set detached {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set net [[$inst findITerm A_CLK] getNet]
        foreach pin {A_CLK A_BIST_CLK} {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne $net} {
                error "macro_clocks: [$inst getName]/$pin is not on the net of A_CLK"
            }
            $iterm disconnect
        }
        lappend detached [list [$inst getName] [$net getName]]
    }
    if {![llength $detached]} {
        error "macro_clocks: no macro found"
    }
    return $detached
}

# Run a chain of buffers from each unit gate toward its sinks
# The unit gates stand at the clock entry, and the tree builder joins a gate to the root of its tree with a bare
# wire of up to 1.6 mm, driven by the gate itself. A chain of one buffer per segment keeps that wire's
# edges sharp, and the tree builder then balances the whole path.
proc buffer_gate_trunks {segment buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    foreach name $::env(CTS_UNIT_GATES) {
        set gate [$block findInst $name.u_cell]
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        set sinks {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend sinks $iterm
            }
        }
        if {![llength $sinks]} {
            continue
        }
        lassign [$output getAvgXY] found gate_x gate_y
        set center_x [expr {$sum_x / [llength $sinks]}]
        set center_y [expr {$sum_y / [llength $sinks]}]
        set distance [expr {(abs($center_x - $gate_x) + abs($center_y - $gate_y)) / double($dbu)}]
        set stages [expr {int($distance / $segment)}]
        if {$stages == 0} {
            continue
        }

        # Move the sinks behind the last buffer of the chain
        set base "trunk_[string map {. _ \\ {} [ _ ] _} [$gate getName]]"
        set tail_net [odb::dbNet_create $block "${base}_net"]
        $tail_net setSigType CLOCK
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $tail_net
        }
        set input_net $net
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set fraction [expr {double($stage) / ($stages + 1)}]
            set inst [odb::dbInst_create $block $master "${base}_$stage"]
            $inst setLocation [expr {int($gate_x + ($center_x - $gate_x) * $fraction)}] \
                [expr {int($gate_y + ($center_y - $gate_y) * $fraction)}]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $input_net
            if {$stage == $stages} {
                set input_net $tail_net
            } else {
                set input_net [odb::dbNet_create $block "${base}_${stage}_net"]
                $input_net setSigType CLOCK
            }
            [$inst findITerm X] connect $input_net
        }
        puts [format "macro_clocks: %-26s %7.1f um to its sinks, %d trunk buffers" [$gate getName] $distance $stages]
    }
}

# Walk a clock net down to its register leaves
proc clock_tree_below {net} {
    set buffers {}
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
                lappend buffers $output
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend leaves $iterm
            }
        }
    }
    return [list $buffers $leaves]
}

proc iterm_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Hang each macro on the point of its own clock that arrives its lead earlier than the register leaves
# A chain of buffers, one every segment length, runs from a sink pin of a tree net (a tree buffer's input
# or a register's clock pin) to the macro. The chain starts on that net at that pin, so the long wire of the
# tree up to it is shared, and its delay is estimated per stage when the point is chosen.
proc attach_macro_clocks {detached leads segment buffer stage_delay} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    set report {}
    foreach entry $detached {
        lassign $entry macro_name net_name
        set macro [$block findInst $macro_name]
        set root [$block findNet $net_name]
        if {$root eq "NULL"} {
            error "macro_clocks: net $net_name of $macro_name is gone after the tree"
        }
        lassign [clock_tree_below $root] buffers leaves
        if {![llength $leaves]} {
            error "macro_clocks: $net_name has no register leaf"
        }

        # Average the leaf arrivals
        set sum 0.0
        foreach leaf $leaves {
            set sum [expr {$sum + [iterm_arrival $leaf]}]
        }
        set leaf_mean [expr {$sum / [llength $leaves]}]
        if {![dict exists $leads $macro_name]} {
            error "macro_clocks: no lead set for $macro_name"
        }
        set target [expr {$leaf_mean - [dict get $leads $macro_name]}]

        # Choose the sink pin whose arrival plus the chain comes closest to the target
        lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
        set best {}
        foreach net [concat [list $root] [lmap output $buffers {$output getNet}]] {
            # Keep the kit's fanout limit of 8 on the tapped net
            if {$net eq "NULL" || [llength [$net getITerms]] > 8} {
                continue
            }
            foreach tap [$net getITerms] {
                if {[$tap isOutputSignal]} {
                    continue
                }
                lassign [$tap getAvgXY] found tap_x tap_y
                set distance [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($dbu)}]
                set stages [expr {max(1, int(ceil($distance / $segment)))}]
                set estimate [expr {[iterm_arrival $tap] + $stages * $stage_delay}]
                set error [expr {abs($estimate - $target)}]
                if {$best eq "" || $error < [lindex $best 0]} {
                    set best [list $error $tap $stages $tap_x $tap_y]
                }
            }
        }
        lassign $best error tap stages tap_x tap_y
        puts [format "macro_clocks: %-24s leaves at %.3f ns, tap %s at %.3f ns, %d buffers to the macro" \
            $macro_name $leaf_mean "[[$tap getInst] getName]/[[$tap getMTerm] getName]" [iterm_arrival $tap] $stages]

        # Build the chain from the tap to the macro, its last buffer at the clock pins
        # A last segment of 200 um, on routes that turn around the macro, gave 250 ps of slew at the
        # typical corner.
        set net [$tap getNet]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set fraction [expr {double($stage) / $stages}]
            set name "macro_clock_[string map {. _ \\ {} [ _ ] _} $macro_name]_$stage"
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {int($tap_x + ($pin_x - $tap_x) * $fraction)}] \
                [expr {int($tap_y + ($pin_y - $tap_y) * $fraction)}]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            [$inst findITerm X] connect $net
        }
        foreach pin {A_CLK A_BIST_CLK} {
            [$macro findITerm $pin] connect $net
        }
        lappend report [list $macro_name $net_name [llength $leaves] $leaf_mean $target \
            "[[$tap getInst] getName]/[[$tap getMTerm] getName]" $stages]
    }
    return $report
}

# Report each macro's clock against its register leaves
proc report_macro_clocks {report} {
    puts [format "%-24s %9s %9s %9s %7s  %s" macro leaves_ns target_ns macro_ns lead_ns tap]
    foreach entry $report {
        lassign $entry macro_name net_name leaves _ target tap stages
        set block [ord::get_db_block]
        set root [$block findNet $net_name]
        lassign [clock_tree_below $root] buffers leaf_iterms
        set sum 0.0
        foreach leaf $leaf_iterms {
            set sum [expr {$sum + [iterm_arrival $leaf]}]
        }
        set leaf_mean [expr {$sum / [llength $leaf_iterms]}]
        set arrival [iterm_arrival [[$block findInst $macro_name] findITerm A_CLK]]
        puts [format "%-24s %9.3f %9.3f %9.3f %7.3f  %s, %d buffers" $macro_name $leaf_mean $target $arrival \
            [expr {$leaf_mean - $arrival}] $tap $stages]
    }
}
