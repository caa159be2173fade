# Groups of setup paths that the closing record and the ECO rounds work by
# A path's group follows from its start and end points.
proc path_group {start end} {
    if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} {
        return "port path"
    }
    if {[string match *u_macro* $start]} {
        return "SRAM read"
    }
    # An SRAM's address, enable or data input, which its read or write takes at its clock edge
    if {[string match *u_macro/* $end] || [string match *u_macro $end]} {
        return "SRAM input"
    }
    # A local gate's enable pin, or the register that holds a unit gate's enable
    if {[string match *u_cell/GATE $end] || [string match *u_cell $end] || [string match *clock_en_q* $end]} {
        return "clock gate enable"
    }
    if {[string match u_rm.g_engine* $end]} {
        return "engine loop"
    }
    if {[string match u_ring.xfer_* $start]} {
        return "ring crossing"
    }
    if {[string match u_rm.u_param.* $end]} {
        return "parameter unit"
    }
    return "other"
}
