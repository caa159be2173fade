include = ["signoff/roller_tcmux.limits.toml", "signoff/roller_tcmux.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros of the kit
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan inserted after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, and the RTL leaves the scan ports open"

# Crossings of the register ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle_q", "u_ring.ack_toggle_q"]
reason = "request toggle through the two-flop tcmux_sync u_req_sync, built without reset, and acknowledge toggle through the two-flop tcmux_sync u_ack_sync, reset by the ring reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_addr_q", "u_ring.xfer_read_q", "u_ring.xfer_wdata_q"]
reason = "held in the ring domain from the request toggle until the acknowledge returns, and taken in the core domain on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_rdata_q", "u_ring.xfer_status_q"]
reason = "held in the core domain until the next request, and taken in the ring domain on the synchronized acknowledge toggle"

# Resets, asserted asynchronously and released through tcmux_reset_sync in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset reaches only its reset synchronizers in both domains"
