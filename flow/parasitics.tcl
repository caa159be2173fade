# Parasitics by stage

# Estimate before routing, extract after it
proc load_parasitics {stage} {
    if {$stage in {route eco final}} {
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set spef $::flow_dir/reports/${stage}_nominal.spef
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
