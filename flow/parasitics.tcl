# Parasitics by stage

# Estimate before routing, extract after it
# The port budgets count from the mean clock arrival, which the SDC reads when it is sourced, so a
# stage's parasitics are loaded before its constraints. They are loaded once more afterwards, because
# the SDC's set_load is timed wrongly until then. A second call only reads the extraction back.
proc load_parasitics {stage} {
    set base $::flow_dir/reports/$stage
    if {$stage in {route eco final} && [info exists ::parasitics_source]} {
        read_spef -corner slow ${base}_slow.spef
        read_spef -corner fast ${base}_fast.spef
    } elseif {$stage in {route eco final}} {
        # Scale the capacitance as the sign-off's corners do, 1.12 slow and 0.88 fast
        # With the nominal figures at both corners, a wire-loaded crossing of route-5 read 0.6 ns better
        # than the sign-off's.
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        foreach {corner factor} {slow 1.12 fast 0.88} {
            adjust_rc -cc_factor $factor -gndc_factor $factor
            write_spef ${base}_$corner.spef
            read_spef -corner $corner ${base}_$corner.spef
        }
        set ::parasitics_source "extracted with the nominal rules, capacitance scaled by 1.12 slow and 0.88 fast"
    } elseif {$stage eq "grt"} {
        estimate_parasitics -global_routing
        set ::parasitics_source "estimated from global routing"
    } else {
        estimate_parasitics -placement
        set ::parasitics_source "estimated from placement"
    }
}
