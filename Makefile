# ----------------------------------------------------------------------
# Makefile   Build, test and sign-off of blackcap_re
# ----------------------------------------------------------------------

include tools/tools.mk

TOP          := blackcap_re
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build
SIGNOFF_CFG  := signoff/$(TOP).toml
THREADS      ?= 8

# RTL list, in the order of design.json
RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

# A stage reruns when the content of its inputs changes, not their dates:
# each stage depends on a stamp that holds the digest of its inputs.
define stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha1sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

.PHONY: all test synth count tables tables-check model-check bench check-vt early signoff own-checks clean FORCE
all: synth

# ----------------------------------------------------------------------
# Generated tables
# ----------------------------------------------------------------------

tables:
	tclsh model/gen_tables.tcl rtl/re_tables_pkg.sv

# The committed table package must equal its generator's output.
tables-check:
	@mkdir -p $(BUILD)/tables
	tclsh model/gen_tables.tcl $(BUILD)/tables/re_tables_pkg.sv
	cmp rtl/re_tables_pkg.sv $(BUILD)/tables/re_tables_pkg.sv

# ----------------------------------------------------------------------
# Model checks
# ----------------------------------------------------------------------

model-check:
	MODEL_BUILD=$(CURDIR)/$(BUILD)/model sh tests/model/run.sh

# The csbf engine of lane_comb never reaches the first coefficient group,
# by k-induction over any valid header.
.PHONY: proof
proof:
	@mkdir -p $(BUILD)/proof
	sby -f -d $(BUILD)/proof/comb_premise tests/formal/comb_premise.sby

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(BUILD)/synth/inputs.sha: $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/synth/synth.log 2>&1 || { tail -40 $(BUILD)/synth/synth.log; exit 1; }
	cp constraints/func.sdc $(BUILD)/synth/$(TOP).sdc
	grep -h "FLOW-040" $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/$(TOP).v

# Cells by unit, from a second synthesis that keeps the hierarchy
$(BUILD)/count/units.txt: $(BUILD)/synth/inputs.sha scripts/count_units.py
	@mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc SYNTH_BY_UNIT=1 \
	SYNTH_OUT=$(BUILD)/count SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/count/synth.log 2>&1 || { tail -40 $(BUILD)/count/synth.log; exit 1; }
	python3 scripts/count_units.py $(BUILD)/count/cell_usage.txt $(BUILD)/count/$(TOP).v $(TOP) > $@
	cat $@

count: $(BUILD)/count/units.txt

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

-include flow/layout.mk
-include flow/eco.mk
-include flow/metal.mk

# ----------------------------------------------------------------------
# Pin table of the integration notes
# ----------------------------------------------------------------------

# Drawn from the built abstract. Sign-off compares it with doc/pins.rst
# ([[rebuilt]]), so it is copied there after every new layout.
.PHONY: pins
pins: $(VIEWS_DIR)/pins.rst

$(VIEWS_DIR)/pins.rst: $(VIEWS_DIR)/$(VIEW_NAME).lef scripts/pin_table.py
	python3 scripts/pin_table.py $< $@

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# SLVT share of the cells of the routed layout
check-vt: $(LAYOUT_DIR)/12_final.odb
	python3 scripts/check_vt.py $(LAYOUT_DIR)/final.def

# Constraints and taps on the placed layout, every mode and corner
early: $(LAYOUT_DIR)/6_place.odb
	signoff run $(SIGNOFF_CFG) --early $(LAYOUT_DIR)/6_place.def --out $(BUILD)/signoff/early

# The whole sign-off run and the project's own checks, from a clean
# checkout to GDS. Eight jobs took about two hours on a machine of 15
# cores and 47 GB, with up to 32 GB in use where it was looked at (runs
# R20 and R21); with two, the DRC windows alone take hours.
# SIGNOFF_FLAGS takes --record after a change that moves the figures, or
# --release for the release run.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=
signoff: gds views
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full; \
	status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks: proof xprop xprop-final scan-shift equiv check-floorplan check-columns route-check clock-report check-vt

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

test: tables-check model-check proof bench xprop early final xprop-final scan-shift equiv check-floorplan \
      check-columns route-check clock-report check-vt eco-test metal-test

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------
# Scan shift through every chain of the stitched netlist
# ----------------------------------------------------------------------

SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_REPORT  ?= $(LAYOUT_DIR)/reports/scan_chains.rpt
SCAN_THREADS ?= 4

.PHONY: scan-shift
scan-shift: $(LAYOUT_DIR)/12_final.odb
	SIM_NETLIST="$(SIM_NETLIST)" PLATFORM_DIR=$(PLATFORM_DIR) \
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --report "$(SCAN_REPORT)" \
	    --build $(BUILD)/scan --threads $(SCAN_THREADS)

# ----------------------------------------------------------------------
# Equivalence to the RTL
# ----------------------------------------------------------------------

EQUIV_CLOCKS := clk_core clk_fab
EQUIV_STAGE  ?= final

.PHONY: equiv-synth equiv
equiv-synth: $(BUILD)/synth/$(TOP).v
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(ADDITIONAL_LIBS)" EQUIV_THREADS=$(THREADS) \
	$(EQUIV_NETLIST) "$(RTL_FILES)" $(TOP) $(BUILD)/synth/$(TOP).v $(BUILD)/synth/stages \
	    $(BUILD)/equiv/synth "$(EQUIV_CLOCKS)"

# Scan is held off, and its outputs are left out of both designs.
equiv: $(LAYOUT_DIR)/12_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(ADDITIONAL_LIBS)" EQUIV_THREADS=$(THREADS) \
	$(EQUIV_NETLIST) "$(RTL_FILES)" $(TOP) $(LAYOUT_DIR)/$(EQUIV_STAGE).v $(BUILD)/synth/stages \
	    $(BUILD)/equiv/$(EQUIV_STAGE) "$(EQUIV_CLOCKS)" "$(SCAN_ENABLE_PORT)=0 test_mode=0" $(SCAN_OUT_PORT)

# ----------------------------------------------------------------------
# Four-state reset check of the netlist
# ----------------------------------------------------------------------

.PHONY: xprop xprop-final
xprop: $(BUILD)/synth/$(TOP).v
	SIM_NETLIST="$(SIM_NETLIST)" PLATFORM_DIR=$(PLATFORM_DIR) XPROP_BUILD=$(BUILD)/xprop \
	sh scripts/xprop_check.sh $(BUILD)/synth/$(TOP).v

# The same on the final netlist, with scan inserted and held off
xprop-final: $(LAYOUT_DIR)/12_final.odb
	SIM_NETLIST="$(SIM_NETLIST)" PLATFORM_DIR=$(PLATFORM_DIR) XPROP_BUILD=$(BUILD)/xprop_final \
	sh scripts/xprop_check.sh $(LAYOUT_DIR)/final.v scan-stitched
