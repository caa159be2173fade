include = ["signoff/roller_tcmux.limits.toml", "signoff/roller_tcmux.power.toml"]
name = "$run_name"
design = "design_eco.json"
patience = 4

# The base's signed-off database is the start of every round. A single round is judged on its own by
# naming the round before it as the start (-D start=build/eco/round1.odb -D eco=build/eco/round2).
# A round ahead of the last is signed off under a name of its own, so that its figures keep rows of
# their own in runs/signoff.csv (-D eco=build/eco/round1 -D run_name=roller_tcmux_eco_round1).
[vars]
start = "build/flow/final.odb"
eco = "build/eco/final"
run_name = "roller_tcmux_eco"

[files]
synth = "build/flow/synth.v"
odb = "$eco.odb"
gds = "$eco.gds"

[frozen]
start = "$start"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 120 MHz revision is a timing ECO on the base's routed database, which may only resize, buffer and move cells"

# Core clock of the ECO revision
# The locked entry keeps binding its setup uncertainty of 0.261 ns.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333

# Port budgets of the ECO revision in ns
[[timing.port]]
name = ["mac_*", "bist_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["enc_*"]
modes = ["func"]
input_ns = [0.0, 2.917]
output_ns = [0.0, 2.917]

[[timing.port]]
name = ["spr_*", "frm_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Timing modes, both at every corner
# The shift mode's set_max_delay bounds take the ECO revision's core period.
[[mode]]
name = "func"
sdc = ["constraints/eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { PERIOD = "8.333" }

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
