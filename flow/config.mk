# Flow settings

# Kit views
PDK_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF       := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF       := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW  := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST  := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACROS         := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_LEFS     := $(foreach m,$(MACROS),$(PDK_REF)/sg13g2_sram/lef/$(m).lef)
# The SRAMs ship no -40 C view, so the fast corner takes their -55 C one.
MACRO_LIB_SLOW := $(foreach m,$(MACROS),$(PDK_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
MACRO_LIB_FAST := $(foreach m,$(MACROS),$(PDK_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
RCX_RULES      := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Wire capacitance per layer in pF/um at the slow corner, fitted by least squares to the routed lengths
# and the sign-off's slow-corner extraction of run route-2 (flow/fit_wire_cap.py). The sign-off scales
# capacitance by 0.88 at the fast corner against 1.12 at the slow one.
WIRE_CAP_SLOW       := Metal1 1.86e-4 Metal2 1.59e-4 Metal3 2.18e-4 Metal4 1.59e-4 Metal5 2.15e-4
WIRE_CAP_FAST_SCALE := 0.786

# Timing
PERIOD         ?= 8.695
ECO_PERIOD     := 8.333
THREADS        := 8

# Synthesis
# Top-level parameter overrides (NAME=VALUE), empty for the design as written
SYNTH_PARAMS   :=
# Delay-driven mapping; balance -x turns the XOR chains of unrolled CRC and parity loops into trees
SYNTH_ABC      := strash; ifraig; balance -x; dch -f; map -B 0.9; topo; buffer -c; upsize -c; dnsize -c; stime -p
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp \
                  sg13g2_fill_* sg13g2_decap_* sg13g2_buf_16 sg13g2_inv_16
SYNTH_TIE_HI   := sg13g2_tiehi L_HI
SYNTH_TIE_LO   := sg13g2_tielo L_LO
SYNTH_BUFFER   := sg13g2_buf_1 A X

# Floorplan
FLOOR_CORE_WIDTH    := 2004.00
FLOOR_CORE_HEIGHT   := 1432.62
# Margins are whole sites and rows, so that the rows start at the core edge
FLOOR_MARGIN_X      := 10.08
FLOOR_MARGIN_Y      := 11.34
FLOOR_SITE          := CoreSite
FLOOR_TRACK_X       := 0.48
FLOOR_TRACK_Y       := 0.42
FLOOR_HALO          := 20.16
FLOOR_IL1_SPACING   := 4.80
FLOOR_ENC_CORRIDOR  := 150.72
FLOOR_IL2_CHANNEL   := 200.34
FLOOR_TFC_X         := 190.08
FLOOR_TFC_Y         := 192.78

# Pins
PINS_LAYER_NS  := Metal2
PINS_LAYER_EW  := Metal3
PINS_MIN_PITCH := 0.96

# Power grid
PDN_RAIL_WIDTH      := 0.44
PDN_M5_WIDTH        := 2.00
PDN_M5_PITCH        := 37.80
PDN_M5_OFFSET       := 9.45
PDN_TM1_WIDTH       := 4.00
PDN_TM1_PITCH       := 60.48
PDN_TM1_OFFSET      := 15.12
# Straps over each SRAM land on both its periphery band (VDD!) and its array band (VDDARRAY!) in either orientation
PDN_MACRO_M5_WIDTH  := 3.00
PDN_MACRO_M5_SPACE  := 5.00
PDN_MACRO_M5_PITCH  := 25.00
PDN_MACRO_M5_OFFSET := 10.00

# Chip supply straps on TopMetal2 feed the block where they cross its TopMetal1 straps
CHIP_FEED_LAYER     := TopMetal1
CHIP_TM2_PITCH      := 180.00
CHIP_TM2_VDD_OFFSET := 45.00
CHIP_TM2_VSS_OFFSET := 135.00

# Routing, signals up to Metal5, so that TopMetal2 stays the chip's
ROUTE_SIGNAL_LAYERS := Metal2-Metal5
ROUTE_CLOCK_LAYERS  := Metal2-Metal5

# Placement
PLACE_DENSITY       := 0.62
PLACE_LAYER_ADJUST  := 0.30
PLACE_SETUP_MARGIN  := 0.0
PLACE_PORT_BUFFER   := sg13g2_buf_2
# Longest wire before repair buffers it: an X1 output's 0.3 pF at the slow corner, less the 20% margin
# and eight 5 fF pins, over Metal3's 2.18e-4 pF/um (the highest fitted figure) is 917 um.
PLACE_MAX_WIRE_LENGTH := 900
# The routed slews of route-4 ran up to 25% over the global-route estimate on the SRAMs' BIST inputs
PLACE_SLEW_MARGIN   := 20
PLACE_CAP_MARGIN    := 20
PLACE_DONT_USE      := $(SYNTH_DONT_USE)

# Clock tree
# The unit gates and their enable registers stand in a block of pairs above the clk pin. Only the gates
# named here move there and get trunks. Local gates of single registers stay beside their registers, and
# so does u_cg_output: a spreader transfer reaches its enable in the same cycle from the east edge, and
# beside its unit the gate's clock arrives with its registers', where at the root it came 2.2 ns earlier
# and left that path 0.75 ns at 8.333 ns.
CTS_UNIT_GATES       := u_cg_input u_cg_il1 u_cg_param u_cg_engines u_cg_bist u_cg_config u_cg_tfc \
                        u_il1.u_cg_ram0 u_il1.u_cg_ram1 u_il1.u_cg_ram2 u_il1.u_cg_ram3 u_il2.u_cg_ram0 u_il2.u_cg_ram1
CTS_GATE_COLUMNS     := 4
CTS_GATE_PITCH       := 40.0
CTS_BUFFERS          := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER      := sg13g2_buf_8
CTS_CLUSTER_SIZE     := 8
CTS_CLUSTER_DIAMETER := 50
# Leaves: 150 ps at the typical corner, less 20%, is 0.12 ns. A buf_4 (1.0 ns/pF) then drives 0.10 pF,
# which leaves 0.08 pF of wire (475 um at 1.7e-4 pF/um) beside eight clock pins. A leaf's wire is taken
# as 1.2 times its half-perimeter, so no leaf spans more than 400 um. The slow corner's slews are 1.55
# times the typical ones, so a leaf driver is upsized where its clock pins see more than 0.185 ns there.
CTS_LEAF_SPAN        := 400
# A register on a net above the leaves gets a leaf buffer of its own beyond this reach, which is half the
# span that the leaves' drivers were sized for
CTS_REGISTER_REACH   := 100
CTS_LEAF_BUFFER      := sg13g2_buf_4
CTS_LEAF_SLEW        := 0.185
CTS_BUFFER_DISTANCE  := 100
# Each unit gate reaches its sinks through a trunk of one buffer per segment
CTS_TRUNK_SEGMENT     := 250
CTS_TRUNK_BUFFER      := sg13g2_buf_8
# The ungated registers and local gates hang on a branch of their own, which stays clocked while idle, so it
# has as few buffers as the slew allows: one sg13g2_buf_8 per 800 um of Metal4 (about 0.08 ns of slew at the
# typical corner, as for the macro chains), ending at the middle of each region of at most 700 um.
CTS_FREE_SEGMENT      := 800
CTS_FREE_SPAN         := 700
CTS_FREE_BUFFER       := sg13g2_buf_8
# The free regions' trees are sized down as far as this slew at the slow corner allows. On route-9 the
# sign-off's extraction read clock slews up to 2.4 times the placement estimate, so 0.09 ns at the slow
# corner (about 0.06 ns typical) leaves the routed slew under the 150 ps limit.
CTS_FREE_SLEW         := 0.09
# Latency is balanced with delay cells, behind each unit gate or at a free region's tap. The delays are
# each cell's at the slow corner driving the next one, as the first balanced tree gave them. A chain ends
# in a buffer, as strong as the trunks' behind a gate and small at a free tap, which stays clocked while
# idle and drives only the root of its region's tree.
CTS_DELAY_CELLS       := sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_2 0.10
CTS_DELAY_END_BUFFER  := sg13g2_buf_8
CTS_FREE_DELAY_END_BUFFER := sg13g2_buf_2
CTS_DELAY_END         := 0.15
CTS_BALANCE_TOLERANCE := 0.08
CTS_BALANCE_LIMIT     := 0.15
# Each macro's clock pins hang on a chain of buffers of their own from their gate's output, one per
# segment, ahead of the gate's balancing delay, with delay cells added until the macro leads the register
# leaves of its gate by this much. Each macro's window is 0.81 to 2.44 ns or wider (the specification's
# SRAM clock lead), set by its inputs' hold at the fast corner and its enable's setup at 8.333 ns, and
# 1.2 ns keeps 0.39 ns above the window's lower end.
CTS_MACRO_LEADS       := u_il1.u_ram0.u_macro 1.2 u_il1.u_ram1.u_macro 1.2 u_il1.u_ram2.u_macro 1.2 \
                         u_il1.u_ram3.u_macro 1.2 u_il2.u_ram0.u_macro 1.2 u_il2.u_ram1.u_macro 1.2 \
                         u_tfc.u_ram.u_macro 1.2
# One chain buffer per 800 um: an sg13g2_buf_8 drives 800 um of Metal4 and the next buffer (0.136 pF) at
# about 0.08 ns of slew at the typical corner, within 150 ps. At 500 um the chains took one buffer more,
# and the leads of route-5 and route-6 each missed one window by 2 to 11 ps (runs/sram_clock_lead.rst).
CTS_MACRO_SEGMENT     := 800
CTS_MACRO_BUFFER      := sg13g2_buf_8
CTS_SETUP_MARGIN     := 0.10
CTS_HOLD_MARGIN      := 0.05
# Hold repair gets the delay cells back, which the synthesis list bars together with the latches
CTS_DONT_USE         := $(filter-out sg13g2_dl*,$(PLACE_DONT_USE)) sg13g2_dlh* sg13g2_dll*

# Global routing
# Metal2 carries most of the pin access, so it is derated hardest. Metal3 and Metal5 are the only horizontal
# layers into the second-interleaver channel, so they keep more room than Metal4.
GRT_ADJUST_METAL2         := 0.50
GRT_ADJUST_METAL3         := 0.20
GRT_ADJUST_METAL4         := 0.15
GRT_ADJUST_METAL5         := 0.10
GRT_CONGESTION_ITERATIONS := 50
# Route-4's global-route slack ran up to 0.18 ns above the sign-off's for setup and 0.16 ns for hold
GRT_SETUP_MARGIN          := 0.20
GRT_HOLD_MARGIN           := 0.15
GRT_SLEW_MARGIN           := 25
GRT_CAP_MARGIN            := 25
GRT_ANTENNA_DIODE         := sg13g2_antennanp
GRT_ANTENNA_ITERATIONS    := 5
GRT_ANTENNA_MARGIN        := 30

# Detailed routing
DRT_BOTTOM_LAYER   := Metal1
DRT_TOP_LAYER      := Metal5
DRT_ANTENNA_ROUNDS := 2

# Timing ECO on the routed and extracted database
ECO_SETUP_MARGIN := 0.05
ECO_HOLD_MARGIN  := 0.05
ECO_REPAIR_DESIGN := 0
ECO_SLEW_MARGIN  := 15
ECO_CAP_MARGIN   := 15
# Macro pins: a driver one size up or a buffer at the pin within 10% of the macro's transition and
# capacitance limits. On route-8 the flow's extraction read the two pins that the sign-off failed within
# 0.5% of the sign-off's figures; the margin covers what the ECO's own routing changes, and took 5 of
# 1,790 macro signal pins there (flow/eco_route.tcl).
ECO_MACRO_PIN_MARGIN := 0.10
ECO_MACRO_PIN_BUFFER := sg13g2_buf_4
# Standard-cell nets whose routed transition comes within ECO_SLOW_NET_MARGIN of the cells' limit of
# 2.5074 ns at the slow corner get a stronger driver or a buffer at it (flow/eco_route.tcl). Route-14's
# base had two such pins on one net, which the sign-off's electrical check failed at 3.039 ns. The same
# margin holds a standard-cell net's load below the driver's capacitance limit; the load is read on nets
# whose pins span more than ECO_SLOW_NET_SPAN um or that have more than 16 pins. Route-21's base had two
# flop outputs over 0.3 pF, which the electrical check failed at 352.6 and 306.9 fF.
ECO_SLOW_NET_MARGIN := 0.10
ECO_SLOW_NET_BUFFER := sg13g2_buf_4
ECO_SLOW_NET_SPAN   := 200
# Wires whose own shapes leave a step shorter than ECO_STEP_MAX um facing another of their edges closer
# than the layer's spacing are routed again, before the ECO's detailed route and then up to
# ECO_STEP_ROUNDS times after it (flow/wire_steps.py). Route-15's sign-off failed DRC on one such step:
# a 5 nm one in net _052791_, a notch of 0.2099 um to the kit's rule M2.b.
ECO_STEP_MAX    := 0.010
ECO_STEP_ROUNDS := 2

# Fill, without decap cells
# Fill takes the ECO's database. On route-5 the ECO (eco-7) cleared the one setup miss that the detailed
# route left, with the sign-off's timing, antenna, routing and placement checks passing; FILL_FROM = route
# takes the detailed route instead (runs/eco_stage.rst).
FILL_FROM  := eco
FILL_CELLS := sg13g2_fill_2 sg13g2_fill_1

# GDS
GDS_LAYER_MAP  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
GDS_CELL_FILES := $(PDK_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(foreach m,$(MACROS),$(PDK_REF)/sg13g2_sram/gds/$(m).gds)
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Hand-off views
VIEW_CELL_LIB_TYP  := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VIEW_MACRO_LIB_TYP := $(foreach m,$(MACROS),$(PDK_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
