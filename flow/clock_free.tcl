# Ungated clock branch and latency balance

# Gather a list of {iterm x y} into regions whose half-perimeter fits the span
# Clusters are merged in order of the smallest merged half-perimeter, so that a dense group is never cut.
proc region_groups {pins span} {
    set clusters [lmap pin $pins {list [lindex $pin 1] [lindex $pin 2] [lindex $pin 1] [lindex $pin 2] [list $pin]}]
    while {[llength $clusters] > 1} {
        set best {}
        set count [llength $clusters]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $clusters $i] x0 y0 x1 y1
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $clusters $j] u0 v0 u1 v1
                set size [expr {max($x1, $u1) - min($x0, $u0) + max($y1, $v1) - min($y0, $v0)}]
                if {$size <= $span && ($best eq "" || $size < [lindex $best 0])} {
                    set best [list $size $i $j]
                }
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best size i j
        lassign [lindex $clusters $i] x0 y0 x1 y1 first
        lassign [lindex $clusters $j] u0 v0 u1 v1 second
        set merged [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}] \
            [concat $first $second]]
        set clusters [lreplace [lreplace $clusters $j $j] $i $i $merged]
    }
    return [lmap cluster $clusters {lindex $cluster 4}]
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc new_clock_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Give the clock its own root buffer at the pin, the unit gates their fanout buffers beside them, and the
# ungated registers and local gates a branch of their own
# The branch runs from the root to each region of ungated sinks through one buffer per segment, and its last
# buffer at the region's middle drives the region's tap net, below which the tree builder builds the leaves.
# A region's run starts from the nearest point already on the branch. Returns the tap nets.
proc build_free_branch {segment span buffer root_buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set segment [expr {$segment * $dbu}]
    set span [expr {int($span * $dbu)}]
    set clock [[$block findBTerm clk] getNet]

    # Sort the sinks of clk into unit gates and free sinks
    set unit_gates [lmap name $::env(CTS_UNIT_GATES) {$block findInst $name.u_cell}]
    set gate_pins {}
    set free_pins {}
    foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[lsearch -exact $unit_gates [$iterm getInst]] >= 0} {
            lappend gate_pins $iterm
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend free_pins [list $iterm $x $y]
        }
    }
    foreach iterm [concat $gate_pins [lmap pin $free_pins {lindex $pin 0}]] {
        $iterm disconnect
    }

    # Place the root buffer just above the clock pin
    set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
    set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set root_y [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]
    set root [new_clock_cell $root_buffer clock_root $root_x $root_y]
    [$root findITerm A] connect $clock
    set root_net [new_clock_net clock_root_net]
    [$root findITerm X] connect $root_net

    # Drive the unit gates through buffers of at most 8 loads each
    set index 0
    while {$index < [llength $gate_pins]} {
        set group [lrange $gate_pins $index [expr {$index + 7}]]
        set count [expr {$index / 8}]
        lassign [[lindex $group 0] getAvgXY] found x y
        set driver [new_clock_cell $root_buffer clock_gates_$count $x [expr {$y + 4 * $dbu}]]
        [$driver findITerm A] connect $root_net
        set net [new_clock_net clock_gates_${count}_net]
        [$driver findITerm X] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        incr index 8
    }

    # Run the branch out to the regions of free sinks
    set regions [lmap group [region_groups $free_pins $span] {
        lassign [group_middle $group] x y
        list $x $y $group
    }]
    set ::clock_free_count 0
    set taps [free_branch $root_net $root_x $root_y $regions $segment $buffer [expr {8 - [llength $gate_pins] / 8 - 1}]]
    puts "clock_free: [llength $gate_pins] unit gates on [expr {([llength $gate_pins] + 7) / 8}] buffers,\
        [llength $free_pins] free sinks in [llength $taps] regions, $::clock_free_count branch buffers"
    return $taps
}

# Run a chain of buffers, one per segment, from a point to another and return the net at its end
proc free_chain {net start_x start_y x y segment buffer} {
    set length [expr {abs($x - $start_x) + abs($y - $start_y)}]
    set stages [expr {max(1, int(ceil(double($length) / $segment)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set name clock_free_[incr ::clock_free_count]
        set inst [new_clock_cell $buffer $name [expr {$start_x + ($x - $start_x) * $fraction}] \
            [expr {$start_y + ($y - $start_y) * $fraction}]]
        [$inst findITerm A] connect $net
        set net [new_clock_net ${name}_net]
        [$inst findITerm X] connect $net
    }
    return $net
}

# Hang regions on a branch point, each through a chain to its middle ending in its tap
# With more regions than the point can drive, they are split in two along the longer side of their
# middles, and each half gets a chain to its own middle first.
proc free_branch {net start_x start_y regions segment buffer width} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $regions] <= $width} {
        set taps {}
        foreach region $regions {
            lassign $region x y group
            set tap [free_chain $net $start_x $start_y $x $y $segment $buffer]
            foreach pin $group {
                [lindex $pin 0] connect $tap
            }
            lappend taps $tap
            puts [format "clock_free: %3d sinks at (%.0f, %.0f) um, tap [$tap getName]" [llength $group] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        return $taps
    }
    set xs [lmap region $regions {lindex $region 0}]
    set ys [lmap region $regions {lindex $region 1}]
    set width_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set width_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width_x >= $width_y ? 0 : 1}] $regions]
    set half [expr {[llength $sorted] / 2}]
    set taps {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set sum_x 0
        set sum_y 0
        foreach region $part {
            incr sum_x [lindex $region 0]
            incr sum_y [lindex $region 1]
        }
        set middle_x [expr {$sum_x / [llength $part]}]
        set middle_y [expr {$sum_y / [llength $part]}]
        set branch [free_chain $net $start_x $start_y $middle_x $middle_y $segment $buffer]
        set taps [concat $taps [free_branch $branch $middle_x $middle_y $part $segment $buffer 6]]
    }
    return $taps
}

# The register clock pins below a net, through buffers, delay cells and, if asked, clock gates
proc leaves_below {net through_gates} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL"} {
            continue
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match sg13g2_slgcp_* $master]} {
                if {$through_gates && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend nets [[$inst findITerm GCLK] getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend leaves $iterm
            }
        }
    }
    return $leaves
}

proc mean_arrival {leaves} {
    set sum 0.0
    foreach leaf $leaves {
        set sum [expr {$sum + [iterm_arrival $leaf]}]
    }
    return [expr {$sum / [llength $leaves]}]
}

# Put a chain of delay cells between a net's driver and its loads, except those of instances matching keep
proc insert_clock_delay {net masters prefix {keep {}}} {
    set loads {}
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {$keep eq "" || ![string match $keep [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    lassign [$driver getAvgXY] found x y
    foreach iterm $loads {
        $iterm disconnect
    }
    set index 0
    foreach master $masters {
        set inst [new_clock_cell $master ${prefix}_$index $x $y]
        [$inst findITerm A] connect $net
        set net [new_clock_net ${prefix}_${index}_net]
        [$inst findITerm X] connect $net
        incr index
    }
    foreach iterm $loads {
        $iterm connect $net
    }
}

# Choose delay cells for a delay at the slow corner, longest first
proc delay_cells {delay cells} {
    set masters {}
    foreach {master step} $cells {
        while {$delay >= 0.75 * $step} {
            lappend masters $master
            set delay [expr {$delay - $step}]
        }
    }
    return $masters
}

# Split a free region's leaves into its own registers and the leaves of each of its local gates
# The region is balanced on the mean of these parts, each counted once, so that a local gate's many leaves
# do not pull the region's own handshake registers early.
proc region_parts {net} {
    set parts [list [leaves_below $net 0]]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL"} {
            continue
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend parts [leaves_below [[$inst findITerm GCLK] getNet] 0]
            }
        }
    }
    return [lmap part $parts {expr {[llength $part] ? $part : [continue]}}]
}

proc group_mean {parts} {
    set sum 0.0
    foreach part $parts {
        set sum [expr {$sum + [mean_arrival $part]}]
    }
    return [expr {$sum / [llength $parts]}]
}

# Time every group and print it
proc time_clock_groups {groups pass} {
    estimate_parasitics -placement
    set means {}
    foreach group $groups {
        lassign $group name net parts
        if {![llength $parts]} {
            error "clock_balance: group $name has no register leaf"
        }
        dict set means $name [group_mean $parts]
    }
    return $means
}

# Bring the leaves of every unit gate and free region to the latest of them, as timed before any delay
# A unit gate's delay goes behind the gate, so that it stops with the gate, and its macro's clock chain
# stays ahead of it. The free regions first share one delay at the root, as much as the least delayed of
# them needs less 0.3 ns, which gives their paths to one another a common clock path. It ends in a strong
# buffer, since it drives the branch's first runs. Each region's rest
# goes at its tap, ahead of its leaves and local gates. Each pass times the tree again, and the result is
# timed once more and held to the limit.
# Each chain ends in a buffer, since a delay cell drives its load weakly. Behind a gate it must drive the
# trunk's first stage, and at a free tap only the root of the leaves' tree, so the two get their own size.
proc balance_clock_groups {taps cells gate_end free_end end_delay tolerance limit passes} {
    set block [ord::get_db_block]
    set groups {}
    foreach name $::env(CTS_UNIT_GATES) {
        set net [[[$block findInst $name.u_cell] findITerm GCLK] getNet]
        lappend groups [list $name $net [list [leaves_below $net 0]] $gate_end gate]
    }
    foreach net $taps {
        lappend groups [list [$net getName] $net [region_parts $net] $free_end free]
    }

    # Delay the whole free branch by what every region needs
    set means [time_clock_groups $groups 0]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set shared [expr {$target - [tcl::mathfunc::max {*}[lmap net $taps {dict get $means [$net getName]}]] - 0.3}]
    if {$shared > $tolerance} {
        set masters [concat [delay_cells [expr {$shared - $end_delay}] $cells] [list $gate_end]]
        insert_clock_delay [$block findNet clock_root_net] $masters clock_delay_free clock_gates_*
        puts [format "clock_balance: %.3f ns shared by the free regions at the root, %s" $shared $masters]
    }

    # Bring each mixed region's own registers up to its local gates' leaves
    # The tree builder gives the registers of a region that also holds clock gates a net of their own
    # (its name ends in _regs), so the difference goes there as delay.
    foreach net $taps {
        set direct [leaves_below $net 0]
        set parts [region_parts $net]
        if {![llength $direct] || [llength $parts] < 2} {
            continue
        }
        set regs [$block findNet "[$net getName]_regs"]
        if {$regs eq "NULL"} {
            puts "clock_balance: [$net getName] has no register net of its own, so its parts stay apart"
            continue
        }
        set lag [expr {[group_mean [lrange $parts 1 end]] - [mean_arrival $direct]}]
        if {$lag > $tolerance} {
            set masters [concat [delay_cells [expr {$lag - $end_delay}] $cells] [list $free_end]]
            insert_clock_delay $regs $masters "clock_delay_[$net getName]_regs"
            puts [format "clock_balance: %-36s own registers %.3f ns before its local gates' leaves, %s" \
                [$net getName] $lag $masters]
        }
    }

    # Take the target again once the shared and regional delays stand
    # The shared delay takes the free branch's load off the root, so the unit gates' leaves arrive
    # earlier than at the first timing, and the first target would delay every group by the difference.
    set first $target
    set means [time_clock_groups $groups shared]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "clock_balance: target %.3f ns after the shared delay, %.3f ns at the first timing" $target $first]

    set ends {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set means [time_clock_groups $groups $pass]
        set added 0
        foreach group $groups {
            lassign $group name net parts end_buffer
            set mean [dict get $means $name]
            set short [expr {$target - $mean}]
            set masters {}
            if {$short > $tolerance} {
                set masters [concat [delay_cells [expr {$short - $end_delay}] $cells] [list $end_buffer]]
            }
            puts [format "clock_balance: pass %d %-36s %5d leaves at %.3f ns, %.3f ns short, %s" $pass $name \
                [llength [concat {*}$parts]] $mean $short [expr {[llength $masters] ? $masters : "kept"}]]
            if {[llength $masters]} {
                set prefix "clock_delay_[string map {. _ \\ {} [ _ ] _} $name]_$pass"
                insert_clock_delay $net $masters $prefix macro_clock_*
                dict set ends $name [$block findInst ${prefix}_[expr {[llength $masters] - 1}]]
                incr added [llength $masters]
            }
        }
        puts [format "clock_balance: pass %d, target %.3f ns, %d delay cells added" $pass $target $added]

        # Upsize a new chain's end buffer where its load made the chain slower than planned
        # A free tap's end buffer is small to save idle power, but on a long tap net it can take three
        # times its planned delay and leave the group beyond the limit, which later passes cannot undo.
        if {$added && [dict size $ends]} {
            set means [time_clock_groups $groups $pass]
            dict for {name end} $ends {
                while {[dict get $means $name] - $target > $tolerance} {
                    set size [lsearch $::env(CTS_BUFFERS) [[$end getMaster] getName]]
                    if {$size < 0 || $size + 1 >= [llength $::env(CTS_BUFFERS)]} {
                        break
                    }
                    set bigger [lindex $::env(CTS_BUFFERS) [expr {$size + 1}]]
                    $end swapMaster [[ord::get_db] findMaster $bigger]
                    set means [time_clock_groups $groups $pass]
                    puts [format "clock_balance: pass %d %-36s end buffer %s, now %.3f ns" $pass $name $bigger \
                        [dict get $means $name]]
                }
            }
        }
        set ends {}
        if {!$added} {
            break
        }
    }

    # Hold the result to the limit
    set means [time_clock_groups $groups final]
    set worst 0.0
    foreach group $groups {
        lassign $group name net parts
        set offset [expr {[dict get $means $name] - $target}]
        set worst [expr {max($worst, abs($offset))}]
        puts [format "clock_balance: %-36s %+.3f ns from the target, parts %s" $name $offset \
            [join [lmap part $parts {format %.3f [mean_arrival $part]}] " "]]
    }
    if {$worst > $limit} {
        error [format "clock_balance: a group ends %.3f ns from the target, beyond %.3f ns" $worst $limit]
    }
}

# Size the buffers of the trees below the free taps down to the smallest that keeps their loads' slew
# These trees stay clocked while idle, and the tree builder makes every buffer an sg13g2_buf_8.
proc size_free_trees {taps sizes limit passes} {
    set buffers {}
    foreach tap $taps {
        set nets [list $tap]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    continue
                }
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    foreach inst $buffers {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes 0]]
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        set upsized 0
        foreach inst $buffers {
            set worst 0.0
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {[llength $pin]} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$worst > $limit && $index < [llength $sizes] - 1} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index+1]]
                incr upsized
            }
        }
        puts "clock_free: pass $pass, [llength $buffers] buffers below the free taps, $upsized upsized"
        if {!$upsized} {
            break
        }
    }
}
