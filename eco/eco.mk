# ECO revision and hand-off constraints

ECO_DIR      ?= build/eco
ECO_DB       ?= $(ECO_DIR)/final.odb
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_ROUNDS   := $(shell ls eco/round*.tcl 2>/dev/null | sed 's/[^0-9]//g' | sort -n)

.PHONY: sdc-views eco-sdc-views check-eco-allowance eco-rounds eco-gds eco-views

# ---------------------------------------------------------------------------
# Rounds of the ECO revision
# ---------------------------------------------------------------------------
# Round n reads the routed database and extraction of round n-1 (of the base for round 1), applies the
# edits of eco/round<n>.tcl with eco/run_round.tcl, routes only the nets that they changed and fills the
# rows. Its folder holds final.odb and final.def, and its extraction and timing report at the ECO period
# (reports/final_slow.spef and _fast.spef, reports/final_timing_<period>.txt), which the next round reads.
# Each round's database and GDS are also copied to $(ECO_DIR)/round<n>.odb and .gds, so that the
# sign-off can judge each round against the one before it. The last round is the revision's final.

ECO_LAST := $(lastword $(ECO_ROUNDS))
# Rounds are numbered 1, 2, 3 and so on without a gap
ifneq ($(ECO_ROUNDS),$(wordlist 1,$(words $(ECO_ROUNDS)),1 2 3 4 5 6 7 8 9))
$(error eco: the rounds in eco/ must be numbered 1, 2, 3 ... without a gap, found: $(ECO_ROUNDS))
endif
eco_previous = $(if $(filter 1,$(1)),$(FLOW_DIR),$(ECO_DIR)/round$(shell expr $(1) - 1))

define eco_round_rules
$(ECO_DIR)/round$(1)/fill.hash: $(2)/final_report.hash FORCE
	$$(call update_hash,$(2)/final_report.hash eco/round$(1).tcl eco/run_round.tcl flow/eco_route.tcl flow/wire_steps.py flow/path_groups.tcl flow/load.tcl constraints/eco_func.sdc,$$(call stage_settings,ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_MACRO_PIN_% ECO_STEP_% GRT_ADJUST_% GRT_ANTENNA_% DRT_% FILL_% CTS_DONT_USE))

$(ECO_DIR)/round$(1)/final.odb: $(ECO_DIR)/round$(1)/fill.hash | $(2)/final.odb $(2)/reports/final.done
	@echo "eco: round $(1) on $(2)/final.odb"
	FLOW_DIR=$(ECO_DIR)/round$(1) ECO_START_DB=$(2)/final.odb ECO_START_SPEF=$(2)/reports/final ECO_EDITS=eco/round$(1).tcl \
	    $$(OR_TCL) -log $(ECO_DIR)/round$(1)/logs/round.log eco/run_round.tcl
	@if grep -q GRT-0115 $(ECO_DIR)/round$(1)/logs/round.log; then echo "eco: round $(1)'s global routes overflow"; rm -f $$@; exit 1; fi

$(ECO_DIR)/round$(1)/final_report.hash: $(ECO_DIR)/round$(1)/fill.hash FORCE
	$$(call update_hash,$(ECO_DIR)/round$(1)/fill.hash flow/parasitics.tcl flow/report_timing.tcl flow/report_clock.tcl constraints/eco_func.sdc,$$(ECO_PERIOD))

$(ECO_DIR)/round$(1)/reports/final.done: $(ECO_DIR)/round$(1)/final_report.hash | $(ECO_DIR)/round$(1)/final.odb
	@echo "eco: extraction and timing of round $(1)"
	FLOW_DIR=$(ECO_DIR)/round$(1) STAGE=final MODE=eco_func PERIOD=$$(ECO_PERIOD) \
	    $$(OR_TCL) -log $(ECO_DIR)/round$(1)/logs/report_timing_final_$$(ECO_PERIOD).log flow/report_timing.tcl
	FLOW_DIR=$(ECO_DIR)/round$(1) STAGE=final PERIOD=$$(ECO_PERIOD) \
	    $$(OR_TCL) -log $(ECO_DIR)/round$(1)/logs/report_clock_final.log flow/report_clock.tcl
	@touch $$@

$(ECO_DIR)/round$(1).odb: $(ECO_DIR)/round$(1)/fill.hash | $(ECO_DIR)/round$(1)/final.odb
	cp $(ECO_DIR)/round$(1)/final.odb $$@

$(ECO_DIR)/round$(1).gds: $(ECO_DIR)/round$(1)/fill.hash flow/gds.py | $(ECO_DIR)/round$(1)/final.odb
	@echo "eco: GDS of round $(1)"
	$$(KLAYOUT) -b -r flow/gds.py -rd def_path=$(ECO_DIR)/round$(1)/final.def -rd gds_path=$$@ -rd top_name=$$(DESIGN_TOP) \
	    2>&1 | tee $(ECO_DIR)/round$(1)/logs/gds.log
endef
$(foreach n,$(ECO_ROUNDS),$(eval $(call eco_round_rules,$(n),$(call eco_previous,$(n)))))

# The revision's final database, DEF, GDS and extraction are the last round's
ECO_FINAL_FILES := $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.gds
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def: $(ECO_DIR)/round$(ECO_LAST)/fill.hash | $(ECO_DIR)/round$(ECO_LAST)/final.odb
	cp $(ECO_DIR)/round$(ECO_LAST)/$(@F) $@
$(ECO_DIR)/final.gds: $(ECO_DIR)/round$(ECO_LAST).gds
	cp $< $@

eco-rounds: $(foreach n,$(ECO_ROUNDS),$(ECO_DIR)/round$(n).odb $(ECO_DIR)/round$(n)/reports/final.done)
eco-gds: eco-rounds $(foreach n,$(ECO_ROUNDS),$(ECO_DIR)/round$(n).gds) $(ECO_FINAL_FILES)

# Hand-off views of the ECO revision, each Liberty corner in a session of its own, in the revision's mode
ECO_VIEW_FILES := $(addprefix $(ECO_VIEW_DIR)/$(DESIGN_TOP),.gds .lef .v .spef .sdc _slow.lib _typ.lib _fast.lib)

$(ECO_VIEW_FILES) &: $(ECO_FINAL_FILES) flow/load.tcl flow/views.tcl flow/timing_model.tcl constraints/eco_func.sdc
	@echo "eco: hand-off views"
	@mkdir -p $(ECO_VIEW_DIR) $(ECO_DIR)/logs
	cp $(ECO_DIR)/final.gds $(ECO_VIEW_DIR)/$(DESIGN_TOP).gds
	FLOW_DIR=$(ECO_DIR) MODE=eco_func $(OR_TCL) -log $(ECO_DIR)/logs/views.log flow/views.tcl
	for corner in slow typ fast; do \
	    FLOW_DIR=$(ECO_DIR) MODE=eco_func CORNER=$$corner $(OR_TCL) -log $(ECO_DIR)/logs/timing_model_$$corner.log flow/timing_model.tcl || exit 1; \
	done

# Hand-off SDC of the base, one file a mode, with the port budgets written out as numbers
SDC_VIEWS := $(VIEW_DIR)/$(DESIGN_TOP)_func.sdc $(VIEW_DIR)/$(DESIGN_TOP)_shift.sdc

sdc-views: $(SDC_VIEWS)
views: $(SDC_VIEWS)

$(VIEW_DIR)/$(DESIGN_TOP)_%.sdc: $(FLOW_DIR)/views.hash flow/load.tcl flow/write_sdc.tcl flow/check_sdc.tcl constraints/%.sdc | $(VIEW_FILES)
	@echo "flow: hand-off constraints of mode $*"
	SDC_DB=$(FLOW_DIR)/final.odb SDC_SPEF=$(VIEW_DIR)/$(DESIGN_TOP).spef SDC_MODE=$* SDC_OUT=$@ \
	    $(OR_TCL) -log $(FLOW_DIR)/logs/write_sdc_$*.log flow/write_sdc.tcl
	SDC_DB=$(FLOW_DIR)/final.odb SDC_OUT=$@ $(OR_TCL) -log $(FLOW_DIR)/logs/check_sdc_$*.log flow/check_sdc.tcl

# Hand-off SDC of the ECO revision, from its last database
# The shift mode shares the base's SDC, whose crossing bounds take the core period from PERIOD.
ECO_SDC_VIEWS := $(ECO_VIEW_DIR)/$(DESIGN_TOP)_func.sdc $(ECO_VIEW_DIR)/$(DESIGN_TOP)_shift.sdc

eco-sdc-views: $(ECO_SDC_VIEWS)

$(ECO_VIEW_DIR)/$(DESIGN_TOP)_func.sdc: ECO_MODE := eco_func
$(ECO_VIEW_DIR)/$(DESIGN_TOP)_shift.sdc: ECO_MODE := shift
$(ECO_SDC_VIEWS): $(ECO_VIEW_DIR)/$(DESIGN_TOP)_%.sdc: $(ECO_DB) flow/load.tcl flow/write_sdc.tcl flow/check_sdc.tcl constraints/eco_func.sdc constraints/shift.sdc | $(ECO_VIEW_FILES)
	@echo "flow: hand-off constraints of the ECO revision, mode $*"
	@mkdir -p $(@D) $(ECO_DIR)/logs
	PERIOD=$(ECO_PERIOD) SDC_DB=$(ECO_DB) SDC_SPEF=$(ECO_VIEW_DIR)/$(DESIGN_TOP).spef SDC_MODE=$(ECO_MODE) SDC_OUT=$@ \
	    $(OR_TCL) -log $(ECO_DIR)/logs/write_sdc_$*.log flow/write_sdc.tcl
	PERIOD=$(ECO_PERIOD) SDC_DB=$(ECO_DB) SDC_OUT=$@ $(OR_TCL) -log $(ECO_DIR)/logs/check_sdc_$*.log flow/check_sdc.tcl

# Hold the rounds together to the ECO allowance, and the macros and grid to the base's
# Each round's frozen figures come from a sign-off run against the round before it, so that the sum
# counts every round's changes once. The self-test runs first, so that it runs even when a round fails.
check-eco-allowance: $(FLOW_DIR)/final.odb $(foreach n,$(ECO_ROUNDS),$(ECO_DIR)/round$(n).odb)
	$(OR_PY) scripts/eco_allowance.py --self-test $(FLOW_DIR)/final.odb
	status=0; reports=; databases=; previous=$(FLOW_DIR)/final.odb; \
	for round in $(ECO_ROUNDS); do \
	    $(SIGNOFF) run signoff/roller_tcmux_eco.toml --only frozen -D start=$$previous -D eco=$(ECO_DIR)/round$$round \
	        --out build/signoff/eco_round$$round || status=1; \
	    reports="$$reports build/signoff/eco_round$$round/report.json"; \
	    databases="$$databases --database $(ECO_DIR)/round$$round.odb"; \
	    previous=$(ECO_DIR)/round$$round.odb; \
	done; \
	$(OR_PY) scripts/eco_allowance.py $(FLOW_DIR)/final.odb $$reports $$databases || status=1; \
	exit $$status

eco-views: $(ECO_VIEW_FILES) $(ECO_SDC_VIEWS)

# ---------------------------------------------------------------------------
# Sign-off of every round, from make signoff
# ---------------------------------------------------------------------------
# Each round's own checks start as soon as its database is written, and its whole sign-off as soon as
# its GDS is too, while the next round is built. The last round is the revision: it is judged from
# build/eco/final as roller_tcmux_eco, with its checks in build/checks_eco. A round ahead of it is
# judged from its own copy as roller_tcmux_eco_round<n>, with its checks in build/checks_round<n>. Every
# sign-off takes the base's database as the frozen start, so that it counts each round up to its own.
eco_last      = $(filter $(ECO_LAST),$(1))
eco_files     = $(if $(eco_last),$(ECO_DIR)/final,$(ECO_DIR)/round$(1))
eco_run       = $(if $(eco_last),eco,round$(1))
eco_signoff   = $(if $(eco_last),roller_tcmux_eco,roller_tcmux_eco_round$(1))
ROUND_CHECKS := $(filter-out check-floorplan,$(OWN_CHECKS))
SIGNOFF_LOGS  = $(SIGNOFF_LOG_DIR)/full.log $(foreach n,$(ECO_ROUNDS),$(SIGNOFF_LOG_DIR)/$(call eco_run,$(n)).log)

define eco_signoff_rules
.PHONY: signoff-round$(1) checks-round$(1)
signoff-round$(1): $(call eco_files,$(1)).odb $(call eco_files,$(1)).gds
	@$$(call memory_gate,$$(SIGNOFF_MEMORY_GB),the sign-off of round $(1),$$(SIGNOFF_SPACING))
	$$(SIGNOFF) run signoff/roller_tcmux_eco.toml --record -j $$(SIGNOFF_RUN_JOBS) -D eco=$(call eco_files,$(1)) -D run_name=$(call eco_signoff,$(1)) \
	    --out build/signoff/$(call eco_run,$(1)) > $$(SIGNOFF_LOG_DIR)/$(call eco_run,$(1)).log 2>&1

checks-round$(1): $(call eco_files,$(1)).odb
	@$$(call memory_gate,$$(CHECKS_MEMORY_GB),the own checks of round $(1),0)
	@$$(call own_checks,$(call eco_files,$(1)).odb,build/checks_$(call eco_run,$(1)),$$(ROUND_CHECKS))
endef
$(foreach n,$(ECO_ROUNDS),$(eval $(call eco_signoff_rules,$(n))))

.PHONY: eco-signoff-runs checks-allowance
eco-signoff-runs: eco-gds eco-views checks-allowance $(foreach n,$(ECO_ROUNDS),signoff-round$(n) checks-round$(n))

checks-allowance: $(FLOW_DIR)/final.odb $(foreach n,$(ECO_ROUNDS),$(ECO_DIR)/round$(n).odb)
	@$(call memory_gate,$(CHECKS_MEMORY_GB),the ECO allowance,0)
	@$(CHECK_MAKE) check-eco-allowance > $(SIGNOFF_LOG_DIR)/allowance.log 2>&1; \
	status=$$?; tail -n 4 $(SIGNOFF_LOG_DIR)/allowance.log; exit $$status
