# Roller-TCMUX

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON      ?= python3
OPENROAD    ?= openroad
YOSYS       ?= yosys
KLAYOUT     ?= klayout

# ---------------------------------------------------------------------------
# Physical flow: synthesis to GDS and hand-off views
# ---------------------------------------------------------------------------

DESIGN_JSON ?= design.json
FLOW_DIR    ?= build/flow
include flow/config.mk

design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or ""; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))
DESIGN_TOP      := $(call design_field,top)
DESIGN_FILES    := $(call design_field,files)
DESIGN_INCLUDES := $(call design_field,inc)
DESIGN_DEFINES  := $(call design_field,defines)

KIT_VARS := TECH_LEF CELL_LEF CELL_LIB_SLOW CELL_LIB_FAST MACROS MACRO_LEFS MACRO_LIB_SLOW MACRO_LIB_FAST RCX_RULES THREADS \
            WIRE_CAP_SLOW WIRE_CAP_FAST_SCALE
export KLAYOUT FLOW_DIR DESIGN_TOP DESIGN_FILES DESIGN_INCLUDES DESIGN_DEFINES PERIOD ECO_PERIOD $(KIT_VARS)
export $(filter SYNTH_% FLOOR_% CHIP_% PINS_% PDN_% ROUTE_% PLACE_% CTS_% GRT_% DRT_% ECO_% FILL_% GDS_% VIEW_%,$(.VARIABLES))
export TMPDIR := /tmp

# The sign-off's clock-pin slew limit at the typical corner, for the flow's own report
export CLOCK_SLEW_LIMIT := 0.150

stage_settings = $(foreach name,$(sort $(filter $(1),$(.VARIABLES))),$(name)=$($(name)))

# Rewrite a stage's hash only when the content of its inputs or settings changes
define update_hash
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

OR_TCL = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
OR_PY  = $(OPENROAD) -python -no_splash -exit

.PHONY: synth floorplan pins scan pdn global-place place ci-flow data-flow pin-order power-sources check-floorplan flow-clean FORCE
FORCE:

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pins: $(FLOW_DIR)/pins.odb
scan: $(FLOW_DIR)/scan.odb
pdn: $(FLOW_DIR)/pdn.odb
global-place: $(FLOW_DIR)/global_place.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/reports/place.done

# Synthesis reads the design's top, sources, includes and defines, not the rest of its design file
$(FLOW_DIR)/synth.hash: FORCE
	$(call update_hash,$(DESIGN_FILES) flow/synth.tcl flow/synth_units.py,$(DESIGN_TOP) $(DESIGN_INCLUDES) $(DESIGN_DEFINES) $(PERIOD) $(call stage_settings,CELL_LIB_SLOW MACRO_LIB_SLOW SYNTH_%))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	@echo "flow: synthesis of $(DESIGN_TOP)"
	$(YOSYS) -q -l $(FLOW_DIR)/logs/synth.log -c flow/synth.tcl
	$(PYTHON) flow/synth_units.py $(FLOW_DIR)/synth.json $(FLOW_DIR)/reports/synth_units.txt
	@touch $@

$(FLOW_DIR)/floorplan.hash: $(FLOW_DIR)/synth.hash FORCE
	$(call update_hash,$(FLOW_DIR)/synth.hash flow/load.tcl flow/floorplan.tcl flow/macros.py,$(call stage_settings,TECH_LEF CELL_LEF MACRO_LEFS FLOOR_% PINS_MIN_PITCH))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash | $(FLOW_DIR)/synth.v
	@echo "flow: floorplan and macros"
	$(OR_TCL) -log $(FLOW_DIR)/logs/floorplan.log flow/floorplan.tcl
	$(OR_PY) flow/macros.py $(FLOW_DIR)/floorplan_init.odb $@ 2>&1 | tee $(FLOW_DIR)/logs/macros.log

$(FLOW_DIR)/pins.hash: $(FLOW_DIR)/floorplan.hash FORCE
	$(call update_hash,$(FLOW_DIR)/floorplan.hash flow/pins.py,$(call stage_settings,PINS_%))

$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/pins.hash | $(FLOW_DIR)/floorplan.odb
	@echo "flow: pins"
	$(OR_PY) flow/pins.py $(FLOW_DIR)/floorplan.odb $@ $(FLOW_DIR)/reports/pin_order.txt 2>&1 | tee $(FLOW_DIR)/logs/pins.log

$(FLOW_DIR)/scan.hash: $(FLOW_DIR)/pins.hash FORCE
	$(call update_hash,$(FLOW_DIR)/pins.hash flow/scan_replace.py,)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.hash | $(FLOW_DIR)/pins.odb
	@echo "flow: scan flip-flops"
	$(OR_PY) flow/scan_replace.py $(FLOW_DIR)/pins.odb $@ 2>&1 | tee $(FLOW_DIR)/logs/scan_replace.log

$(FLOW_DIR)/pdn.hash: $(FLOW_DIR)/scan.hash FORCE
	$(call update_hash,$(FLOW_DIR)/scan.hash flow/load.tcl flow/pdn.tcl,$(call stage_settings,PDN_%))

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash | $(FLOW_DIR)/scan.odb
	@echo "flow: power grid"
	$(OR_TCL) -log $(FLOW_DIR)/logs/pdn.log flow/pdn.tcl

$(FLOW_DIR)/global_place.hash: $(FLOW_DIR)/pdn.hash FORCE
	$(call update_hash,$(FLOW_DIR)/pdn.hash flow/load.tcl flow/global_place.tcl flow/scan_stitch.py constraints/func.sdc,$(call stage_settings,CELL_LIB_% MACRO_LIB_% ROUTE_% PLACE_% WIRE_CAP_%))

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.hash | $(FLOW_DIR)/pdn.odb
	@echo "flow: global placement"
	$(OR_TCL) -log $(FLOW_DIR)/logs/global_place.log flow/global_place.tcl
	$(OR_PY) flow/scan_stitch.py $(FLOW_DIR)/global_place_unstitched.odb $@ $(FLOW_DIR)/reports/scan_chains.txt 2>&1 | tee $(FLOW_DIR)/logs/scan_stitch.log

$(FLOW_DIR)/place.hash: $(FLOW_DIR)/global_place.hash FORCE
	$(call update_hash,$(FLOW_DIR)/global_place.hash flow/load.tcl flow/place.tcl,$(PERIOD))

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.hash | $(FLOW_DIR)/global_place.odb
	@echo "flow: timing repair and detailed placement"
	$(OR_TCL) -log $(FLOW_DIR)/logs/place.log flow/place.tcl

$(FLOW_DIR)/report.hash: $(FLOW_DIR)/place.hash FORCE
	$(call update_hash,$(FLOW_DIR)/place.hash flow/load.tcl flow/parasitics.tcl flow/report_timing.tcl flow/report_layout.tcl flow/layout_image.py constraints/func.sdc,$(ECO_PERIOD))

$(FLOW_DIR)/reports/place.done: $(FLOW_DIR)/report.hash | $(FLOW_DIR)/place.odb
	@echo "flow: reports after placement"
	PERIOD=$(PERIOD) $(OR_TCL) -log $(FLOW_DIR)/logs/report_timing_$(PERIOD).log flow/report_timing.tcl
	PERIOD=$(ECO_PERIOD) $(OR_TCL) -log $(FLOW_DIR)/logs/report_timing_$(ECO_PERIOD).log flow/report_timing.tcl
	$(OR_TCL) -log $(FLOW_DIR)/logs/report_layout.log flow/report_layout.tcl
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_DIR)/reports/place_outline.txt $(FLOW_DIR)/reports/place.png
	@touch $@

.PHONY: cts
cts: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/reports/cts.done

$(FLOW_DIR)/cts.hash: $(FLOW_DIR)/place.hash FORCE
	$(call update_hash,$(FLOW_DIR)/place.hash flow/load.tcl flow/clock_gates.py flow/cts.tcl flow/macro_clocks.tcl flow/clock_leaves.tcl flow/clock_free.tcl constraints/func.sdc,$(PERIOD) $(call stage_settings,CTS_%))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash | $(FLOW_DIR)/place.odb
	@echo "flow: clock gates at the clock entry"
	$(OR_PY) flow/clock_gates.py $(FLOW_DIR)/place.odb $(FLOW_DIR)/cts_gates.odb $(FLOW_DIR)/reports/clock_gates.txt 2>&1 | tee $(FLOW_DIR)/logs/clock_gates.log
	@echo "flow: clock tree, setup and hold repair"
	$(OR_TCL) -log $(FLOW_DIR)/logs/cts.log flow/cts.tcl

$(FLOW_DIR)/cts_report.hash: $(FLOW_DIR)/cts.hash FORCE
	$(call update_hash,$(FLOW_DIR)/cts.hash flow/parasitics.tcl flow/report_timing.tcl flow/report_clock.tcl flow/report_clock_slew.tcl,$(ECO_PERIOD))

$(FLOW_DIR)/reports/cts.done: $(FLOW_DIR)/cts_report.hash | $(FLOW_DIR)/cts.odb
	@echo "flow: reports after the clock tree"
	STAGE=cts $(OR_TCL) -log $(FLOW_DIR)/logs/report_clock_cts.log flow/report_clock.tcl
	STAGE=cts $(OR_TCL) -log $(FLOW_DIR)/logs/report_clock_slew_cts.log flow/report_clock_slew.tcl
	STAGE=cts PERIOD=$(PERIOD) $(OR_TCL) -log $(FLOW_DIR)/logs/report_timing_cts_$(PERIOD).log flow/report_timing.tcl
	STAGE=cts PERIOD=$(ECO_PERIOD) $(OR_TCL) -log $(FLOW_DIR)/logs/report_timing_cts_$(ECO_PERIOD).log flow/report_timing.tcl
	@touch $@

.PHONY: grt eco route gds views signoff
grt: $(FLOW_DIR)/grt.odb $(FLOW_DIR)/reports/grt.done
eco: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/reports/eco.done
route: $(FLOW_DIR)/final.odb $(FLOW_DIR)/reports/final.done
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/grt.hash: $(FLOW_DIR)/cts.hash FORCE
	$(call update_hash,$(FLOW_DIR)/cts.hash flow/load.tcl flow/grt.tcl constraints/func.sdc,$(call stage_settings,GRT_%))

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.hash | $(FLOW_DIR)/cts.odb
	@echo "flow: global routing, repair and antennas"
	$(OR_TCL) -log $(FLOW_DIR)/logs/grt.log flow/grt.tcl
	@if grep -q GRT-0115 $(FLOW_DIR)/logs/grt.log; then echo "flow: global routing overflows, see $(FLOW_DIR)/reports/grt_congestion*.rpt"; exit 1; fi

$(FLOW_DIR)/grt_report.hash: $(FLOW_DIR)/grt.hash FORCE
	$(call update_hash,$(FLOW_DIR)/grt.hash flow/parasitics.tcl flow/report_timing.tcl flow/report_clock_slew.tcl,$(ECO_PERIOD))

$(FLOW_DIR)/reports/grt.done: $(FLOW_DIR)/grt_report.hash | $(FLOW_DIR)/grt.odb
	@echo "flow: reports after global routing"
	STAGE=grt PERIOD=$(PERIOD) $(OR_TCL) -log $(FLOW_DIR)/logs/report_timing_grt_$(PERIOD).log flow/report_timing.tcl
	STAGE=grt $(OR_TCL) -log $(FLOW_DIR)/logs/report_clock_slew_grt.log flow/report_clock_slew.tcl
	STAGE=grt PERIOD=$(ECO_PERIOD) $(OR_TCL) -log $(FLOW_DIR)/logs/report_timing_grt_$(ECO_PERIOD).log flow/report_timing.tcl
	@touch $@

$(FLOW_DIR)/route.hash: $(FLOW_DIR)/grt.hash FORCE
	$(call update_hash,$(FLOW_DIR)/grt.hash flow/route.tcl,$(call stage_settings,DRT_%))

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.hash | $(FLOW_DIR)/grt.odb
	@echo "flow: detailed routing"
	$(OR_TCL) -log $(FLOW_DIR)/logs/route.log flow/route.tcl

$(FLOW_DIR)/eco.hash: $(FLOW_DIR)/route.hash FORCE
	$(call update_hash,$(FLOW_DIR)/route.hash flow/load.tcl flow/eco.tcl flow/eco_route.tcl flow/wire_steps.py flow/parasitics.tcl flow/report_timing.tcl constraints/func.sdc,$(call stage_settings,ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_REPAIR_DESIGN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_MACRO_PIN_% ECO_SLOW_NET_% ECO_STEP_% PLACE_MAX_WIRE_LENGTH GRT_% DRT_%))

# The ECO reads the route report's SPEF, so that no extraction runs in its own session
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.hash | $(FLOW_DIR)/route.odb
	@echo "flow: extraction and timing of the detailed route"
	STAGE=route PERIOD=$(ECO_PERIOD) $(OR_TCL) -log $(FLOW_DIR)/logs/report_timing_route_$(ECO_PERIOD).log flow/report_timing.tcl
	@echo "flow: timing ECO on the routed database"
	$(OR_TCL) -log $(FLOW_DIR)/logs/eco.log flow/eco.tcl
	@if grep -q GRT-0115 $(FLOW_DIR)/logs/eco.log; then echo "flow: the ECO's global routes overflow"; exit 1; fi

$(FLOW_DIR)/eco_report.hash: $(FLOW_DIR)/eco.hash FORCE
	$(call update_hash,$(FLOW_DIR)/eco.hash flow/parasitics.tcl flow/report_timing.tcl,$(ECO_PERIOD))

$(FLOW_DIR)/reports/eco.done: $(FLOW_DIR)/eco_report.hash | $(FLOW_DIR)/eco.odb
	@echo "flow: reports after the ECO"
	STAGE=eco PERIOD=$(PERIOD) $(OR_TCL) -log $(FLOW_DIR)/logs/report_timing_eco_$(PERIOD).log flow/report_timing.tcl
	STAGE=eco PERIOD=$(ECO_PERIOD) $(OR_TCL) -log $(FLOW_DIR)/logs/report_timing_eco_$(ECO_PERIOD).log flow/report_timing.tcl
	@touch $@

$(FLOW_DIR)/fill.hash: $(FLOW_DIR)/$(FILL_FROM).hash FORCE
	$(call update_hash,$(FLOW_DIR)/$(FILL_FROM).hash flow/fill.tcl,$(call stage_settings,FILL_%))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/fill.hash | $(FLOW_DIR)/$(FILL_FROM).odb
	@echo "flow: filler cells"
	$(OR_TCL) -log $(FLOW_DIR)/logs/fill.log flow/fill.tcl

$(FLOW_DIR)/final_report.hash: $(FLOW_DIR)/fill.hash FORCE
	$(call update_hash,$(FLOW_DIR)/fill.hash flow/parasitics.tcl flow/report_timing.tcl flow/report_clock.tcl flow/report_layout.tcl,$(ECO_PERIOD))

$(FLOW_DIR)/reports/final.done: $(FLOW_DIR)/final_report.hash | $(FLOW_DIR)/final.odb
	@echo "flow: reports after routing"
	STAGE=final PERIOD=$(PERIOD) $(OR_TCL) -log $(FLOW_DIR)/logs/report_timing_final_$(PERIOD).log flow/report_timing.tcl
	STAGE=final PERIOD=$(ECO_PERIOD) $(OR_TCL) -log $(FLOW_DIR)/logs/report_timing_final_$(ECO_PERIOD).log flow/report_timing.tcl
	STAGE=final $(OR_TCL) -log $(FLOW_DIR)/logs/report_clock_final.log flow/report_clock.tcl
	STAGE=final $(OR_TCL) -log $(FLOW_DIR)/logs/report_layout_final.log flow/report_layout.tcl
	@touch $@

$(FLOW_DIR)/gds.hash: $(FLOW_DIR)/fill.hash FORCE
	$(call update_hash,$(FLOW_DIR)/fill.hash flow/gds.py,$(call stage_settings,GDS_%))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.hash | $(FLOW_DIR)/final.odb
	@echo "flow: GDS"
	$(KLAYOUT) -b -r flow/gds.py -rd def_path=$(FLOW_DIR)/final.def -rd gds_path=$@ -rd top_name=$(DESIGN_TOP) 2>&1 | tee $(FLOW_DIR)/logs/gds.log

# Hand-off views
VIEW_DIR   := $(FLOW_DIR)/views
VIEW_FILES := $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.gds .lef .v .spef .sdc _slow.lib _typ.lib _fast.lib)

views: $(VIEW_FILES)

$(FLOW_DIR)/views.hash: $(FLOW_DIR)/gds.hash FORCE
	$(call update_hash,$(FLOW_DIR)/gds.hash flow/load.tcl flow/views.tcl flow/timing_model.tcl constraints/func.sdc,$(call stage_settings,VIEW_%))

$(VIEW_FILES) &: $(FLOW_DIR)/views.hash | $(FLOW_DIR)/final.gds
	@echo "flow: hand-off views"
	@mkdir -p $(VIEW_DIR)
	cp $(FLOW_DIR)/final.gds $(VIEW_DIR)/$(DESIGN_TOP).gds
	$(OR_TCL) -log $(FLOW_DIR)/logs/views.log flow/views.tcl
	CORNER=slow $(OR_TCL) -log $(FLOW_DIR)/logs/timing_model_slow.log flow/timing_model.tcl
	CORNER=typ $(OR_TCL) -log $(FLOW_DIR)/logs/timing_model_typ.log flow/timing_model.tcl
	CORNER=fast $(OR_TCL) -log $(FLOW_DIR)/logs/timing_model_fast.log flow/timing_model.tcl

# Rebuild both revisions from a clean build folder, then sign off the base and every ECO round
# The base at 8.695 ns is built to GDS and views first. One make with -k -j then builds the ECO rounds
# one after another on the base's routed database at 8.333 ns, and starts each whole sign-off and each
# set of own checks as soon as its database (and, for a sign-off, its GDS) is written and the memory
# gate below lets it: the base's, every round's (eco/eco.mk), and the ECO allowance once every round is
# built. The gate, not make's job count, limits the work. Every command runs even when an earlier one
# fails, and the target fails if any of them did.
SIGNOFF_LOG_DIR := build/signoff
OWN_CHECKS := check-floorplan check-scan check-four-state check-strobe check-idle-power check-paced-power clock-report

signoff:
	rm -rf $(FLOW_DIR) $(ECO_DIR) build/checks build/checks_* build/signoff
	$(MAKE) route gds views
	@mkdir -p $(SIGNOFF_LOG_DIR)
	$(MAKE) -k -j signoff-runs; status=$$?; \
	tail -n 40 $(SIGNOFF_LOGS); \
	exit $$status

# Start sign-offs and own checks one at a time, each only once enough memory is free
# With every core, a sign-off climbs to about 21 GB, and route-12 peaked at 45 GB of 47 with two of them
# and a set of own checks side by side. On 4 cores (run mem-j4 on route-13's database) one sign-off took
# 95 minutes and at most about 16 GB, most of it in its first 45 minutes and its DRC decks. So each
# sign-off runs on SIGNOFF_RUN_JOBS cores and waits for 26 GB free (its 16 GB, 3 GB that a running one may
# still add, and 7 GB kept free) and for 20 minutes after the last sign-off's start, which lets two run
# side by side, and a set of own checks (a few GB) waits for 14 GB. A job that is still waiting after
# MEMORY_WAIT_MAX seconds is not started and fails. Each start keeps the lock for two minutes, so that
# the next job sees the memory that it took.
SIGNOFF_RUN_JOBS  := 4
SIGNOFF_MEMORY_GB := 26
SIGNOFF_SPACING   := 1200
CHECKS_MEMORY_GB  := 14
MEMORY_WAIT_MAX   := 14400
MEMORY_LOCK       := $(SIGNOFF_LOG_DIR)/memory.lock
SIGNOFF_STARTED   := $(SIGNOFF_LOG_DIR)/signoff.started

# $(call memory_gate,GB,job,spacing in seconds from the last sign-off start or 0)
memory_gate = echo "signoff: waiting for $(1) GB of free memory before $(2)"; \
	mkdir -p $(SIGNOFF_LOG_DIR); exec 9> $(MEMORY_LOCK); waited=0; \
	while flock 9; \
	    available=$$(awk '/^MemAvailable:/ { print int($$2 / 1048576) }' /proc/meminfo); \
	    since=$$(( $$(date +%s) - $$(stat -c %Y $(SIGNOFF_STARTED) 2>/dev/null || echo 0) )); \
	    [ $$available -lt $(1) ] || [ $$since -lt $(3) ]; do \
	    flock -u 9; \
	    if [ $$waited -ge $(MEMORY_WAIT_MAX) ]; then \
	        echo "signoff: $(2) not started, $$available GB free after $$((waited / 60)) min of waiting for $(1) GB"; exit 1; \
	    fi; \
	    sleep 60; waited=$$((waited + 60)); \
	done; \
	echo "signoff: starting $(2) after $$((waited / 60)) min, $$available GB free"; \
	if [ $(3) -gt 0 ]; then touch $(SIGNOFF_STARTED); fi; \
	sleep 120 > /dev/null 2>&1 &

# A make of its own for each check, which takes every database as built (-o)
# A make that walked the stage hashes beside the rounds being built could race with them on the hash
# files and start a rebuild.
BUILT_DATABASES = $(FLOW_DIR)/place.odb $(FLOW_DIR)/final.odb $(ECO_DIR)/final.odb $(foreach n,$(ECO_ROUNDS),$(ECO_DIR)/round$(n).odb)
CHECK_MAKE = $(MAKE) $(addprefix -o ,$(BUILT_DATABASES))

# Run the own checks on one database, each with its output in the database's log
own_checks = failed=0; \
	for check in $(3); do \
	    if $(CHECK_MAKE) $$check CHECK_DB=$(1) CHECK_DIR=$(2) >> $(SIGNOFF_LOG_DIR)/$(notdir $(2)).log 2>&1; then \
	        echo "signoff: $$check passed on $(1)"; \
	    else \
	        echo "signoff: $$check failed on $(1), see $(SIGNOFF_LOG_DIR)/$(notdir $(2)).log"; failed=1; \
	    fi; \
	done; \
	exit $$failed

.PHONY: signoff-runs signoff-base checks-base
signoff-runs: signoff-base checks-base eco-signoff-runs

signoff-base: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
	@$(call memory_gate,$(SIGNOFF_MEMORY_GB),the base's sign-off,$(SIGNOFF_SPACING))
	$(SIGNOFF) run signoff/roller_tcmux.toml --record -j $(SIGNOFF_RUN_JOBS) --out build/signoff/full > $(SIGNOFF_LOG_DIR)/full.log 2>&1

checks-base: $(FLOW_DIR)/final.odb
	@$(call memory_gate,$(CHECKS_MEMORY_GB),the base's own checks,0)
	@$(call own_checks,$(FLOW_DIR)/final.odb,build/checks,$(OWN_CHECKS))

ci-flow: $(FLOW_DIR)/global_place.odb
	@echo "flow: constraint and supply checks on the placed design"
	MODE=func $(OR_TCL) -log $(FLOW_DIR)/logs/ci_checks_func.log flow/ci_checks.tcl
	MODE=shift $(OR_TCL) -log $(FLOW_DIR)/logs/ci_checks_shift.log flow/ci_checks.tcl
	$(OR_PY) scripts/check_floorplan.py $(FLOW_DIR)/global_place.odb

# Trace the data flow at every macro and port group of the global placement
data-flow: $(FLOW_DIR)/global_place.odb
	$(OR_PY) flow/data_flow.py $(FLOW_DIR)/global_place.odb $(FLOW_DIR)/reports/data_flow.txt 2>&1 | tee $(FLOW_DIR)/logs/data_flow.log

# Write the supply feed points for the sign-off's IR drop from the power grid
power-sources: $(FLOW_DIR)/pdn.odb
	$(OR_PY) flow/power_sources.py $(FLOW_DIR)/pdn.odb signoff/roller_tcmux.power.toml

# Copy the generated pin order into the repository for the hand-off
pin-order: $(FLOW_DIR)/pins.odb
	cp $(FLOW_DIR)/reports/pin_order.txt flow/pin_order.txt

check-floorplan: $(FLOW_DIR)/place.odb
	$(OR_PY) scripts/check_floorplan.py $(FLOW_DIR)/place.odb
	$(OR_PY) scripts/check_floorplan.py --self-test $(FLOW_DIR)/place.odb

flow-clean:
	rm -rf $(FLOW_DIR)

# ---------------------------------------------------------------------------
# Model, vectors and continuous integration
# ---------------------------------------------------------------------------

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CASES        := $(dir $(wildcard tests/cases/*/case.json tests/cases/*/*/case.json))

.PHONY: vectors model-test bench check-gates signoff-function signoff-early ci

# Regenerate the testbench vectors from each case
vectors:
	$(PYTHON) model/gen_vectors.py $(CASES)

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

bench:
	$(SIGNOFF) run signoff/roller_tcmux.toml --only lock,design,bench --out build/signoff/bench

# Run every bench run with the unit gate checker and a copy with open gates bound into the RTL, which the
# sign-off bench cannot do
check-gates:
	$(PYTHON) scripts/gate_check_sim.py

signoff-function:
	$(SIGNOFF) run signoff/roller_tcmux.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# Run the rate-matching core alone at one to four engines against the model's rows, and show that bad
# inputs fail it
.PHONY: unit-test unit-test-selftest
unit-test:
	$(PYTHON) tests/rm_core_regress.py --jobs 4

unit-test-selftest:
	$(PYTHON) tests/rm_core_regress.py --self-test --jobs 4

# Print the build and strobe cycles of the testbench's short-period runs (narrow, tti) from a probe bound
# into the block
.PHONY: frame-timing
frame-timing:
	$(PYTHON) tests/frame_timing.py

# Run the checks of the deferred CTRL disable, the TFC macro inputs under core reset, the strobe while
# disabled, the cut of a frame whose last pair was taken and a core reset released in BIST, at two and
# four engines, and the check that every first synchronizer stage lies in a synchronizer wrapper
.PHONY: check-defects
check-defects:
	$(PYTHON) tests/defect_checks.py

# Hold the placed design's constraints to the limits in every mode and corner
signoff-early: $(FLOW_DIR)/global_place.odb
	$(SIGNOFF) run signoff/roller_tcmux.toml --early $(FLOW_DIR)/global_place.odb --out build/signoff/early

ci: model-test unit-test signoff-function check-gates check-defects ci-flow signoff-early

# ---------------------------------------------------------------------------
# Gate-level simulation checks
# ---------------------------------------------------------------------------

CHECK_DB  ?= $(FLOW_DIR)/final.odb
CHECK_DIR ?= build/checks

.PHONY: check-scan check-four-state

# Shift a pattern through every scan chain of the netlist
check-scan: $(CHECK_DB)
	$(OR_PY) scripts/scan_shift_sim.py $(CHECK_DB) --work $(CHECK_DIR)/scan_shift
	$(OR_PY) scripts/scan_shift_sim.py --self-test $(CHECK_DB)

# Reset the netlist in four-state logic and look for unknown control outputs
check-four-state: $(CHECK_DB)
	$(OR_PY) scripts/four_state_sim.py $(CHECK_DB) --work $(CHECK_DIR)/four_state
	$(OR_PY) scripts/four_state_sim.py --self-test $(CHECK_DB)

# ---------------------------------------------------------------------------
# Targets the command does not measure
# ---------------------------------------------------------------------------

# The testbench must match the RTL that built CHECK_DB. For an older database, export its commit's tb/,
# tests/cases/ and design.json into a folder and name it here.
CHECK_BENCH ?= .

.PHONY: check-idle-power check-paced-power check-strobe clock-report

# Standard-cell power idle between frames against the busy window, from the gate-level workload run
# Each self-test runs first, so that it runs even when the target is missed
check-idle-power: $(CHECK_DB)
	$(OR_PY) scripts/idle_power.py --self-test $(CHECK_DB) --work $(CHECK_DIR)/workload --bench-root $(CHECK_BENCH)
	$(OR_PY) scripts/idle_power.py $(CHECK_DB) --work $(CHECK_DIR)/workload --bench-root $(CHECK_BENCH)

# Standard-cell power while the spreader is paced at SF 4, and while the encoder holds enc_tx_ready low after
# a core reset, each against the busy window of the idle power check's workload run
check-paced-power: $(CHECK_DB)
	$(OR_PY) scripts/paced_power.py --self-test $(CHECK_DB) --work $(CHECK_DIR)/paced --workload $(CHECK_DIR)/workload --bench-root $(CHECK_BENCH)
	$(OR_PY) scripts/paced_power.py $(CHECK_DB) --work $(CHECK_DIR)/paced --workload $(CHECK_DIR)/workload --bench-root $(CHECK_BENCH)

# First spreader word after frm_strobe, from the same gate-level workload run as the power check
check-strobe: $(CHECK_DB)
	$(OR_PY) scripts/strobe_to_spreader.py --self-test $(CHECK_DB) --work $(CHECK_DIR)/workload --bench-root $(CHECK_BENCH)
	$(OR_PY) scripts/strobe_to_spreader.py $(CHECK_DB) --work $(CHECK_DIR)/workload --bench-root $(CHECK_BENCH)

# Ten worst setup paths at both periods, on the sign-off's slow-corner extraction, grouped for the ECO rounds
SIGNOFF_SPEF ?= build/signoff/full/parasitics/slow_1p08V_125C.spef

.PHONY: worst-paths
worst-paths: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	for period in $(PERIOD) $(ECO_PERIOD); do \
	    PERIOD=$$period CHECK_DB=$(CHECK_DB) SPEF=$(SIGNOFF_SPEF) REPORT=$(CHECK_DIR)/worst_paths_$$period.txt \
	        $(OPENROAD) -no_init -no_splash -threads 3 -exit -log $(CHECK_DIR)/worst_paths_$$period.log scripts/worst_paths.tcl || exit 1; \
	done

# Clock insertion delay and port register spread at the slow corner, and each SRAM's clock lead against its window
clock-report: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	SELF_TEST=1 CHECK_DB=$(CHECK_DB) REPORT=$(CHECK_DIR)/clock_report_self_test.txt \
	    $(OPENROAD) -no_init -no_splash -threads 3 -exit -log $(CHECK_DIR)/clock_report_self_test.log scripts/clock_report.tcl
	SELF_TEST=0 CHECK_DB=$(CHECK_DB) REPORT=$(CHECK_DIR)/clock_report.txt \
	    $(OPENROAD) -no_init -no_splash -threads 3 -exit -log $(CHECK_DIR)/clock_report.log scripts/clock_report.tcl

# Derive the SRAM clock lead windows from the last ECO round at 8.333 ns, timed on the sign-off's
# extraction of the slow and fast corner, one OpenROAD session a corner, and write them for clock-report
# LEAD_SPEF_DIR is a sign-off run's parasitics folder for that database (signoff run --only parasitics).
LEAD_DB       ?= $(ECO_DIR)/round$(ECO_LAST).odb
LEAD_SPEF_DIR ?= build/signoff/eco/parasitics
LEAD_RUN      ?= the database $(LEAD_DB)
LEAD_DIR      ?= build/checks_lead
.PHONY: lead-windows
lead-windows:
	@mkdir -p $(LEAD_DIR)
	for corner in slow fast; do \
	    case $$corner in slow) spef=slow_1p08V_125C ;; fast) spef=fast_1p32V_m40C ;; esac; \
	    CHECK_DB=$(LEAD_DB) CORNER=$$corner SPEF=$(LEAD_SPEF_DIR)/$$spef.spef SDC=constraints/eco_func.sdc \
	        OUT=$(LEAD_DIR)/lead_slacks_$$corner.txt \
	        $(OPENROAD) -no_init -no_splash -threads 4 -exit -log $(LEAD_DIR)/lead_slacks_$$corner.log \
	        scripts/lead_slacks.tcl || exit 1; \
	done
	$(PYTHON) scripts/lead_windows.py $(LEAD_DIR)/lead_slacks_slow.txt $(LEAD_DIR)/lead_slacks_fast.txt \
	    scripts/sram_lead_windows.tcl "$(LEAD_RUN)" > $(LEAD_DIR)/lead_windows.txt
	cat $(LEAD_DIR)/lead_windows.txt

# Print the figures that the integration notes quote, for one revision of a run
# The defaults are the base of a make signoff; for the ECO revision give FIGURES_VIEWS=$(ECO_DIR)/views,
# FIGURES_CLOCKS=build/checks_eco/clock_report.txt and FIGURES_REPORT=build/signoff/eco/report.json.
FIGURES_VIEWS  ?= $(FLOW_DIR)/views
FIGURES_CLOCKS ?= build/checks/clock_report.txt
FIGURES_REPORT ?= build/signoff/full/report.json
.PHONY: integration-figures
integration-figures:
	$(PYTHON) scripts/integration_figures.py --views $(FIGURES_VIEWS) --clock-report $(FIGURES_CLOCKS) \
	    --report $(FIGURES_REPORT) --chains $(FLOW_DIR)/reports/scan_chains.txt

# ECO revision and hand-off constraints
include eco/eco.mk
