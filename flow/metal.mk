# ----------------------------------------------------------------------
# metal.mk   Release 1.2 metal-only ECO on the release 1.1 layout
# ----------------------------------------------------------------------

# Release 1.1's patches are applied first and revision 1.2's on top, to a
# copy under METAL_DIR. The ECO stages edit release 1.1's routed database
# and use its spare cells where they stand.
METAL_DIR     := $(BUILD)/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_PATCHES := eco/1.2/rtl.patch $(wildcard eco/1.2/model.patch) $(wildcard eco/1.2/bench.patch)
METAL_CFG     := signoff/$(TOP)_metal.toml
METAL_RTL     := $(addprefix $(METAL_SRC)/,$(RTL_FILES))

.PHONY: metal-src metal-synth metal-bench

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

$(METAL_DIR)/src.sha: $(RTL_FILES) $(wildcard model/* tb/*) design.json $(ECO_PATCHES) $(METAL_PATCHES) FORCE
	$(stamp)

$(METAL_SRC)/design.json: $(METAL_DIR)/src.sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -R rtl model tb design.json $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	    (cd $(METAL_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/$$patch) || exit 1; \
	done

metal-src: $(METAL_SRC)/design.json

# ----------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------

# The netlist against which sign-off proves the final one; the layout
# itself takes no cell from it.
$(METAL_DIR)/synth/inputs.sha: $(METAL_SRC)/design.json constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	@mkdir -p $(@D)
	@cat $(METAL_RTL) $(filter-out FORCE,$^) | sha1sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(METAL_DIR)/synth/$(TOP).v: $(METAL_DIR)/synth/inputs.sha
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(METAL_RTL)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_OUT=$(METAL_DIR)/synth SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(METAL_DIR)/synth/synth.log 2>&1 || { tail -40 $(METAL_DIR)/synth/synth.log; exit 1; }
	grep -h "FLOW-040" $(METAL_DIR)/synth/synth.log

metal-synth: $(METAL_DIR)/synth/$(TOP).v

# ----------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------

metal-bench: metal-src
	signoff run $(METAL_CFG) --only lock,design,bench,coverage,mutants --out $(METAL_DIR)/signoff/bench

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Names of the nets that the ECO adds
export METAL_PREFIX = metal12_

# Layers on which the touched nets are routed again. The masks above
# them stay those of release 1.1.
export METAL_LAYERS = M2-M4

# The spare flop joins the earliest ungated clock leaf among the stall
# counter's flops within this many um
export METAL_LEAF_RADIUS = 40

# Gates of the stall counter that one spare gate of the new clear drives
export METAL_GROUP_LOADS = 7

# The event flop of the stall counter takes lvl_valid from a buffer on the
# port's nets, whose place the first stage chooses. Spare buffers in front
# of the flop's gate mend its hold, about 10 ps each at FF.
export METAL_TAP_PORT      = lvl_valid
export METAL_TAP_FLOP      = u_cb_writer.lvl_stall
export METAL_DELAY_SPARE   = BUFx2_ASAP7_75t_R
export METAL_DELAY_FAST_PS = 10

# ----------------------------------------------------------------------
# Metal ECO stages on release 1.1's routed database
# ----------------------------------------------------------------------

METAL_LAYOUT := $(METAL_DIR)/layout
METAL_START  ?= $(ECO_LAYOUT)/3_final.odb

# Release 1.1's spare map and stitch report, which the first stage reads
export SPARE_MAP_IN         = $(ECO_VIEWS)/$(VIEW_NAME)_spares.txt
export METAL_SCAN_REPORT_IN = $(ECO_LAYOUT)/reports/scan_chains.rpt

# The stitch report comes with release 1.1's first ECO stage.
$(METAL_SCAN_REPORT_IN): | $(ECO_LAYOUT)/1_logic.odb

#   $(1) stage   $(2) previous stage (or release 1.1's final one)   $(3) inputs   $(4) settings
define metal_stage
$(METAL_LAYOUT)/$(1).sha: $(2:.odb=.sha) $(3) flow/setup.tcl flow/corners.tcl flow/metal_common.tcl flow/metal_route.tcl flow/eco_common.tcl FORCE
	@mkdir -p $$(@D)/reports
	@{ cat $$(filter-out FORCE,$$^); $$(foreach v,$(4) $$(COMMON_VARS),echo '$$(v)=$$($$(v))';) } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(METAL_LAYOUT)/$(1).odb: $(METAL_LAYOUT)/$(1).sha | $(2)
	LAYOUT_IN=$(2) LAYOUT_OUT=$(METAL_LAYOUT)/$(1) REPORT_DIR=$(METAL_LAYOUT)/reports \
	$(PNR) $(PNR_FLAGS) -log $(METAL_LAYOUT)/$(1).log $(firstword $(3))
endef

$(eval $(call metal_stage,1_edit,$(METAL_START),flow/metal_edit.tcl $(SPARE_MAP_IN) $(METAL_SCAN_REPORT_IN), \
    METAL_PREFIX METAL_LAYERS METAL_LEAF_RADIUS METAL_GROUP_LOADS METAL_TAP_PORT METAL_TAP_FLOP METAL_DELAY_SPARE METAL_DELAY_FAST_PS ECO_HOLD_MARGIN \
    ROUTING_ADJUSTMENT DETAILED_ROUTE_ITERATIONS CLOCK_PIN SCAN_OUT_PORT))

.PHONY: metal-edit
metal-edit: $(METAL_LAYOUT)/1_edit.odb
$(eval $(call metal_stage,2_final,$(METAL_LAYOUT)/1_edit.odb,flow/metal_final.tcl))

# GDS of the metal ECO layout, merged as release 1.1's
$(METAL_LAYOUT)/klayout.lyt: $(METAL_LAYOUT)/2_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(ADDITIONAL_LEFS) \
	    --reference-dir $(METAL_LAYOUT)

$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(METAL_LAYOUT)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(METAL_LAYOUT)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(METAL_LAYOUT)/gds.log 2>&1 || { tail -20 $(METAL_LAYOUT)/gds.log; exit 1; }

.PHONY: metal-final metal-gds metal
metal-final: $(METAL_LAYOUT)/2_final.odb
metal-gds: $(METAL_LAYOUT)/final.gds
metal: metal-gds

# ----------------------------------------------------------------------
# Own checks of the metal ECO layout
# ----------------------------------------------------------------------

# The used spares are ordinary flops to the scan checks and the views,
# and only the others are left out.
METAL_USED := $(METAL_LAYOUT)/reports/metal_used_spares.txt

# Outline, pins and column flops stay those of release 1.1.
$(METAL_LAYOUT)/reports/floorplan.rpt $(METAL_LAYOUT)/reports/columns.sites &: $(ECO_LAYOUT)/reports/floorplan.rpt
	@mkdir -p $(@D)
	cp $(ECO_LAYOUT)/reports/floorplan.rpt $(ECO_LAYOUT)/reports/columns.sites $(@D)/

METAL_ON_LAYOUT := LAYOUT_DIR=$(METAL_LAYOUT) FINAL_DB=$(METAL_LAYOUT)/2_final.odb FINAL_DEF=$(METAL_LAYOUT)/final.def \
                   SPARE_USED=$(METAL_USED) -o $(METAL_LAYOUT)/2_final.odb

.PHONY: metal-check-floorplan metal-check-columns metal-route-check metal-clock-report metal-check-vt \
        metal-scan-shift metal-xprop metal-equiv metal-event-clock metal-own-checks
metal-check-floorplan metal-check-columns: $(METAL_LAYOUT)/2_final.odb $(METAL_LAYOUT)/reports/floorplan.rpt
	$(MAKE) $(@:metal-%=%) $(METAL_ON_LAYOUT)

metal-route-check metal-clock-report: $(METAL_LAYOUT)/2_final.odb
	$(MAKE) $(@:metal-%=%) $(METAL_ON_LAYOUT)

metal-event-clock: $(METAL_LAYOUT)/2_final.odb
	LAYOUT_DB=$< REPORT_DIR=$(METAL_LAYOUT)/reports EVENT_FLOPS="$(EVENT_FLOPS)" \
	$(PNR) $(PNR_FLAGS) -log $(METAL_DIR)/event_clock.log scripts/event_clock.tcl

metal-check-vt: $(METAL_LAYOUT)/2_final.odb
	python3 scripts/check_vt.py $(METAL_LAYOUT)/final.def

metal-scan-shift: $(METAL_LAYOUT)/2_final.odb
	SIM_NETLIST="$(SIM_NETLIST)" PLATFORM_DIR=$(PLATFORM_DIR) SPARE_USED=$(METAL_USED) \
	python3 scripts/scan_shift.py $(METAL_LAYOUT)/final.v --report $(METAL_LAYOUT)/reports/scan_chains.rpt \
	    --build $(METAL_DIR)/scan --threads $(SCAN_THREADS)

metal-xprop: $(METAL_LAYOUT)/2_final.odb
	SIM_NETLIST="$(SIM_NETLIST)" PLATFORM_DIR=$(PLATFORM_DIR) XPROP_BUILD=$(METAL_DIR)/xprop_final \
	sh scripts/xprop_check.sh $(METAL_LAYOUT)/final.v scan-stitched

# The final netlist against the revision 1.2 RTL, scan held off, guided
# by release 1.0's synthesis stages as in release 1.1
metal-equiv: $(METAL_LAYOUT)/2_final.odb $(METAL_DIR)/synth/$(TOP).v
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(ADDITIONAL_LIBS)" EQUIV_THREADS=$(THREADS) \
	$(EQUIV_NETLIST) "$(METAL_RTL)" $(TOP) $(METAL_LAYOUT)/final.v $(BUILD)/synth/stages \
	    $(METAL_DIR)/equiv "$(EQUIV_CLOCKS)" "$(SCAN_ENABLE_PORT)=0 test_mode=0" $(SCAN_OUT_PORT)

metal-own-checks: eco-proof metal-frozen-check metal-xprop metal-scan-shift metal-equiv metal-check-floorplan \
                  metal-check-columns metal-route-check metal-clock-report metal-event-clock metal-check-vt

# ----------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------

# From the difference of release 1.1's layout and this one: the kept
# items, the layers on which nothing changed, and the spare flops that
# joined the clock tree
METAL_FROZEN      := signoff/$(TOP)_metal_frozen.toml
METAL_FROZEN_KEEP := ports base_layers placement pins pin_order outline clock_tree
METAL_FROZEN_NEED := M8 M9

$(METAL_DIR)/$(TOP)_metal_frozen.toml: $(METAL_LAYOUT)/2_final.odb scripts/metal_frozen.py
	python3 scripts/metal_frozen.py $(ECO_LAYOUT)/final.def $(METAL_LAYOUT)/final.def \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --used $(METAL_USED) \
	    --keep $(METAL_FROZEN_KEEP) --need $(METAL_FROZEN_NEED) \
	    --reason "the revision 1.2 ECO rewires spare cells of release 1.1 where they stand, in metal and vias alone" \
	    --out $@

.PHONY: metal-frozen metal-frozen-check
metal-frozen: $(METAL_DIR)/$(TOP)_metal_frozen.toml
	cp $< $(METAL_FROZEN)

metal-frozen-check: $(METAL_DIR)/$(TOP)_metal_frozen.toml
	cmp $(METAL_FROZEN) $<

# ----------------------------------------------------------------------
# Hand-off views of release 1.2
# ----------------------------------------------------------------------

METAL_VIEWS    := $(METAL_DIR)/views
METAL_ON_VIEWS := $(METAL_ON_LAYOUT) VIEWS_DIR=$(METAL_VIEWS) -o $(METAL_LAYOUT)/final.gds -o $(METAL_LAYOUT)/klayout.lyt

.PHONY: metal-views metal-views-commit metal-spare-map
metal-views: $(METAL_LAYOUT)/final.gds $(METAL_LAYOUT)/reports/floorplan.rpt $(METAL_VIEWS)/$(VIEW_NAME)_spares.txt
	$(MAKE) views $(METAL_ON_VIEWS)

# Spare map with the function of each used spare
$(METAL_VIEWS)/$(VIEW_NAME)_spares.txt: $(METAL_LAYOUT)/2_final.odb scripts/spare_map.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$< SPARE_MAP=$@ SPARE_USED=$(METAL_USED) \
	$(PNR) $(PNR_FLAGS) -log $(METAL_DIR)/spare_map.log scripts/spare_map.tcl

metal-spare-map: $(METAL_VIEWS)/$(VIEW_NAME)_spares.txt

metal-views-commit: metal-views
	mkdir -p views/1.2
	cp $(addprefix $(METAL_VIEWS)/,$(VIEW_TEXT) $(VIEW_NAME)_spares.txt pins.rst) views/1.2/

# ----------------------------------------------------------------------
# Continuous integration and sign-off of release 1.2
# ----------------------------------------------------------------------

# The metal ECO from release 1.1's layout, its frozen table, route,
# floorplan and scan checks, and its bench. Coverage, mutants,
# equivalence and the views are left to make metal-signoff.
.PHONY: metal-test metal-signoff
metal-test: metal-src metal-gds metal-frozen-check metal-route-check metal-check-floorplan metal-check-columns metal-check-vt \
            metal-scan-shift
	signoff run $(METAL_CFG) --only lock,design,bench --out $(METAL_DIR)/signoff/ci

# From a clean checkout: release 1.0's layout, release 1.1's ECO on it,
# the metal ECO on that, the views of release 1.2, its whole sign-off run
# and the own checks. The equivalence step is expected to end without an
# answer, as in release 1.1, so the own checks run with -k.
metal-signoff: metal-views metal-frozen-check metal-synth
	signoff run $(METAL_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(METAL_DIR)/signoff/full; \
	status=$$?; \
	$(MAKE) -k metal-own-checks || status=1; \
	exit $$status
