# Netlist, parasitics, abstract and constraints views
source flow/load.tcl
open_stage final
set ::clock_tree_built 1
# The ECO revision writes its views in its own functional mode
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_mode $mode
set views $flow_dir/views
set top $::env(DESIGN_TOP)

# Write the netlist without the filler cells
write_verilog -remove_cells $::env(FILL_CELLS) $views/$top.v

# Extract with the kit's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$top.spef

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# Write the functional constraints with the tree's latencies resolved
write_sdc -no_timestamp $views/$top.sdc

# Check that every view was written
# write_spef only notes a missing extraction, so an empty view would otherwise pass.
foreach suffix {.v .spef .lef .sdc} {
    if {![file exists $views/$top$suffix] || [file size $views/$top$suffix] == 0} {
        error "views: $views/$top$suffix was not written"
    }
}
puts "flow: wrote the netlist, SPEF, LEF and SDC views of $top"
