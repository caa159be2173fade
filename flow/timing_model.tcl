# Liberty view at one corner
source flow/load.tcl
set corner $::env(CORNER)
set cell_libs [dict get [dict create slow $::env(CELL_LIB_SLOW) typ $::env(VIEW_CELL_LIB_TYP) fast $::env(CELL_LIB_FAST)] $corner]
set macro_libs [dict get [dict create slow $::env(MACRO_LIB_SLOW) typ $::env(VIEW_MACRO_LIB_TYP) fast $::env(MACRO_LIB_FAST)] $corner]
set views $flow_dir/views
set top $::env(DESIGN_TOP)

# Load one corner only
# With several corners loaded, every model would take the slow corner's clock-to-output.
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}
read_db $flow_dir/final.odb
read_spef $views/$top.spef

# Read the constraints without the input drivers
# A driving cell on the clock port would be counted into every arc of the model.
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc [open constraints/$mode.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $sdc] {}]
close $sdc
eval $text

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {![file exists $views/${top}_$corner.lib]} {
    error "timing_model: $views/${top}_$corner.lib was not written"
}
puts "flow: wrote $views/${top}_$corner.lib"
