# Clock tracing shared by the clock report and the lead slacks

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock trace: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Follow a macro's clock back through buffers to the net of the gate that drives it
proc gate_net {iterm} {
    set net [$iterm getNet]
    while {![llength [$net getBTerms]]} {
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            error "clock trace: clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] && \
            ![string match sg13g2_inv_* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

