# Parasitics by stage

# Estimate before routing, extract after it
# The port budgets count from the mean clock arrival, which the SDC reads when it is sourced, so a
# stage's parasitics are loaded before its constraints. They are loaded once more afterwards, because
# the SDC's set_load is timed wrongly until then. A second call only reads the extraction back.
proc load_parasitics {stage} {
    set spef $::flow_dir/reports/${stage}_nominal.spef
    if {$stage in {route eco final} && [info exists ::parasitics_source]} {
        read_spef $spef
    } elseif {$stage in {route eco final}} {
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        read_spef $spef
        set ::parasitics_source "extracted with the nominal rules at both corners"
    } elseif {$stage eq "grt"} {
        estimate_parasitics -global_routing
        set ::parasitics_source "estimated from global routing"
    } else {
        estimate_parasitics -placement
        set ::parasitics_source "estimated from placement"
    }
}
