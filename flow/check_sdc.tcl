# Read a hand-off SDC without the sign-off helper
source flow/load.tcl
set database $::env(SDC_DB)
set handoff $::env(SDC_OUT)

read_views
read_db $database

# Read it as plain SDC and stop on any warning
sta::redirect_string_begin
set failed [catch {read_sdc $handoff} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
    error "check_sdc: $handoff does not read: $message"
}
set warnings [regexp -all -line -inline {^\[?(WARNING|Warning).*$} $output]
if {[llength $warnings]} {
    error "check_sdc: [llength $warnings] warnings while reading $handoff"
}

# Write it back and compare, so that nothing was lost or changed in the reading
write_sdc -no_timestamp $handoff.back
set handle [open $handoff]
set written [regsub -all -line {^# (Constraints of|Mean clock arrival) .*\n} [read $handle] {}]
close $handle
set handle [open $handoff.back]
set back [read $handle]
close $handle
file delete $handoff.back
if {$written ne $back} {
    error "check_sdc: $handoff reads back differently"
}
puts "flow: $handoff reads as plain SDC and writes back unchanged"
