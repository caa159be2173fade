# Hand-off constraints with plain numbers
source flow/load.tcl
set database $::env(SDC_DB)
set mode $::env(SDC_MODE)
set output $::env(SDC_OUT)

# Open the final database with both corners
read_views
read_db $database

# Take the view's parasitics, or extract them here
if {[info exists ::env(SDC_SPEF)] && $::env(SDC_SPEF) ne ""} {
    read_spef $::env(SDC_SPEF)
} else {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $output.spef
    read_spef $output.spef
    file delete $output.spef
}

# Read the committed constraints as the sign-off does, after the tree
set ::clock_tree_built 1
read_mode $mode

# Note where the port delays count from
# write_sdc keeps the reference pins that at_mean_arrival chose, so the delays are the budgets as
# written. The mean arrivals let a chip team that times the Liberty view place the same budgets.
set notes {}
foreach clock {clk ring_clk} {
    set arrivals {}
    foreach corner {slow fast} {
        lappend arrivals "$corner [format %.3f [mean_clock_arrival $clock $corner]] ns"
    }
    lappend notes "# Mean clock arrival at the registers of $clock, nominal extraction: [join $arrivals {, }]"
}

# Write the constraints, then put the notes above them
write_sdc -no_timestamp $output.new
set handle [open $output.new]
set text [read $handle]
close $handle
file delete $output.new
set handle [open $output w]
puts $handle "# Constraints of $::env(DESIGN_TOP), mode $mode, written from constraints/$mode.sdc on [file tail $database]"
puts $handle [join $notes "\n"]
puts -nonewline $handle $text
close $handle

# Refuse a file that still leans on the session's own commands
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival set_port_delay set_port_budget} {
    if {[string first $word $text] >= 0} {
        error "write_sdc: $output still names $word"
    }
}

# Report the port delays that came out, by interface
set delays [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^set_(input|output)_delay ([0-9.]+) .* -max .*get_ports \{([a-z]+)_} $line -> direction value interface]} {
        dict set delays "$interface $direction" $value 1
    }
}
foreach key [lsort [dict keys $delays]] {
    puts "flow: $mode $key delay, max [join [lsort -real [dict keys [dict get $delays $key]]] { and }] ns"
}
puts "flow: wrote $output"
