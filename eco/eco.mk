# ECO revision and hand-off constraints

ECO_DIR      ?= build/eco
ECO_DB       ?= $(ECO_DIR)/final.odb
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_ROUNDS   := $(shell ls eco/round*.tcl 2>/dev/null | sed 's/[^0-9]//g' | sort -n)

.PHONY: sdc-views eco-sdc-views check-eco-allowance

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
$(ECO_SDC_VIEWS): $(ECO_VIEW_DIR)/$(DESIGN_TOP)_%.sdc: $(ECO_DB) flow/load.tcl flow/write_sdc.tcl flow/check_sdc.tcl constraints/eco_func.sdc constraints/shift.sdc
	@echo "flow: hand-off constraints of the ECO revision, mode $*"
	@mkdir -p $(@D) $(ECO_DIR)/logs
	PERIOD=$(ECO_PERIOD) SDC_DB=$(ECO_DB) SDC_SPEF= SDC_MODE=$(ECO_MODE) SDC_OUT=$@ \
	    $(OR_TCL) -log $(ECO_DIR)/logs/write_sdc_$*.log flow/write_sdc.tcl
	PERIOD=$(ECO_PERIOD) SDC_DB=$(ECO_DB) SDC_OUT=$@ $(OR_TCL) -log $(ECO_DIR)/logs/check_sdc_$*.log flow/check_sdc.tcl

# Hold the rounds together to the ECO allowance, and the macros and grid to the base's
# Each round's frozen figures come from a sign-off run against the round before it, so that the sum
# counts every round's changes once. The self-test runs first, so that it runs even when a round fails.
check-eco-allowance: $(FLOW_DIR)/final.odb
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
