# ----------------------------------------------------------------------
# eco.mk   Release 1.1 functional ECO on the release 1.0 layout
# ----------------------------------------------------------------------

# Release 1.0's sources stay as they are. The patches in eco/ are applied
# to a copy under ECO_DIR, which is synthesized and compared with release
# 1.0's netlist; the ECO stages then edit release 1.0's routed database.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/bench.patch)
ECO_CFG     := signoff/$(TOP)_eco.toml
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src eco-synth eco-bench

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Names of the copied cells and nets
export ECO_PREFIX          = eco11_

# The event flops stand beside the port registers whose cycle they count,
# on the same clock leaf.
export ECO_PORT_NEIGHBOURS = u_res_arb.result_taken:u_res_arb.res_valid \
                             u_cb_writer.lvl_stall:u_cb_writer.beat_room

# Buffer through which a cone takes an input port
export ECO_PORT_TAP        = BUFx2_ASAP7_75t_SL

# Nets of more pins than this do not pull a new cell towards them when
# it is placed (resets and enables reach across the block)
export ECO_SPREAD_FANOUT   = 24

# New flops that one clock leaf may take; the leaves drive about 50 flops
export ECO_LEAF_ADDED      = 6

# Threshold flavour of the copied cones
export ECO_CONE_VT         = SL

# Share of area that the setup repair of the ECO may spend for 1% of the
# period
export ECO_AREA_PER_PERIOD = 30

export ECO_CONES           = $(ECO_DIR)/compare/cones.txt

include flow/spares.mk
SPARE_VARS := SPARE_PREFIX SPARE_PITCH SPARE_MIX SPARE_TIE_CELL SPARE_CHANNEL_WIDTH SPARE_CLEARANCE
export ECO_SCAN_REPORT_IN  = $(REPORT_DIR)/scan_chains.rpt

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

$(ECO_DIR)/src.sha: $(RTL_FILES) $(wildcard model/* tb/*) design.json $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl model tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    (cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/$$patch) || exit 1; \
	done

eco-src: $(ECO_SRC)/design.json

# ----------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------

$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/design.json constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	@mkdir -p $(@D)
	@cat $(ECO_RTL) $(filter-out FORCE,$^) | sha1sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs.sha
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_OUT=$(ECO_DIR)/synth SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -40 $(ECO_DIR)/synth/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO_DIR)/synth/synth.log

eco-synth: $(ECO_DIR)/synth/$(TOP).v

# ----------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------

eco-bench: eco-src
	signoff run $(ECO_CFG) --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/signoff/bench

# ----------------------------------------------------------------------
# Register compare and cones
# ----------------------------------------------------------------------

ECO_LAYOUT := $(ECO_DIR)/layout
ECO_LIBS    = $(foreach vt,R L,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
              $(ADDITIONAL_LIBS)

# Registers whose next state differs from release 1.0's synthesis
$(ECO_DIR)/compare/changes.txt: $(BUILD)/synth/$(TOP).v $(ECO_DIR)/synth/$(TOP).v scripts/eco_compare.py
	@mkdir -p $(@D)
	python3 scripts/eco_compare.py $(BUILD)/synth/$(TOP).v $(ECO_DIR)/synth/$(TOP).v --top $(TOP) \
	    --lib $(ECO_LIBS) --out $@

# Their fan-in cones in the new netlist
$(ECO_DIR)/compare/cones.txt: $(ECO_DIR)/compare/changes.txt scripts/eco_cones.py scripts/eco_compare.py
	python3 scripts/eco_cones.py $(ECO_DIR)/synth/$(TOP).v $< --top $(TOP) --lib $(ECO_LIBS) \
	    --prefix $(ECO_PREFIX) --out $@

# ----------------------------------------------------------------------
# ECO stages on release 1.0's routed database
# ----------------------------------------------------------------------

# A stage reruns when the digest of its inputs and settings changes, as
# in the layout stages.
#   $(1) stage   $(2) previous stage (or release 1.0's final one)   $(3) inputs   $(4) settings
define eco_stage
$(ECO_LAYOUT)/$(1).sha: $(2:.odb=.sha) $(3) flow/setup.tcl flow/corners.tcl FORCE
	@mkdir -p $$(@D)/reports
	@{ cat $$(filter-out FORCE,$$^); $$(foreach v,$(4) $$(COMMON_VARS),echo '$$(v)=$$($$(v))';) } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).sha | $(2)
	LAYOUT_IN=$(2) LAYOUT_OUT=$(ECO_LAYOUT)/$(1) REPORT_DIR=$(ECO_LAYOUT)/reports \
	$(PNR) $(PNR_FLAGS) -log $(ECO_LAYOUT)/$(1).log $(firstword $(3))
endef

# The stitch report comes with release 1.0's layout, which a clean checkout
# has still to build
$(REPORT_DIR)/scan_chains.rpt: | $(LAYOUT_DIR)/12_final.odb

$(eval $(call eco_stage,1_logic,$(LAYOUT_DIR)/12_final.odb,flow/eco_logic.tcl flow/eco_common.tcl \
    $(ECO_DIR)/compare/cones.txt flow/eco_spares.tcl $(REPORT_DIR)/scan_chains.rpt, \
    ECO_PREFIX ECO_CONE_VT ECO_PORT_TAP ECO_PORT_NEIGHBOURS ECO_SPREAD_FANOUT ECO_LEAF_ADDED ROUTING_ADJUSTMENT SLEW_MARGIN CELL_PAD_IN_SITES \
    ECO_SETUP_MARGIN DETAILED_ROUTE_ITERATIONS CLOCK_PIN SCAN_IN_PORT SCAN_OUT_PORT $(SPARE_VARS)))

$(eval $(call eco_stage,2_timing,$(ECO_LAYOUT)/1_logic.odb,flow/eco_timing.tcl flow/eco_common.tcl, \
    ECO_PREFIX ROUTING_ADJUSTMENT SLEW_MARGIN CELL_PAD_IN_SITES ECO_SETUP_MARGIN ECO_AREA_PER_PERIOD ECO_HOLD_MARGIN ECO_HOLD_CELL \
    ECO_HOLD_CELL_FAST_PS ECO_HOLD_CELL_SLOW_PS SETUP_SLACK_MARGIN DETAILED_ROUTE_ITERATIONS))
$(eval $(call eco_stage,3_final,$(ECO_LAYOUT)/2_timing.odb,flow/eco_final.tcl, \
    ECO_PREFIX FILL_CELLS))

# GDS of the ECO layout, merged as release 1.0's
$(ECO_LAYOUT)/klayout.lyt: $(ECO_LAYOUT)/3_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(ADDITIONAL_LEFS) \
	    --reference-dir $(ECO_LAYOUT)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(ECO_LAYOUT)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(ECO_LAYOUT)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }

.PHONY: eco-logic eco-timing eco-final eco-gds eco
eco-logic: $(ECO_LAYOUT)/1_logic.odb
eco-timing: $(ECO_LAYOUT)/2_timing.odb
eco-final: $(ECO_LAYOUT)/3_final.odb
eco-gds: $(ECO_LAYOUT)/final.gds
eco: eco-gds

# ----------------------------------------------------------------------
# Own checks of the ECO layout
# ----------------------------------------------------------------------

# The floorplan and column reports of the start hold for the ECO layout,
# whose outline, pins and column flops stay where they were.
$(ECO_LAYOUT)/reports/floorplan.rpt $(ECO_LAYOUT)/reports/columns.sites &: $(LAYOUT_DIR)/12_final.odb
	@mkdir -p $(@D)
	cp $(REPORT_DIR)/floorplan.rpt $(REPORT_DIR)/columns.sites $(@D)/

# The release 1.0 checks, run on the ECO layout
ECO_ON_LAYOUT := LAYOUT_DIR=$(ECO_LAYOUT) FINAL_DB=$(ECO_LAYOUT)/3_final.odb FINAL_DEF=$(ECO_LAYOUT)/final.def \
                 -o $(ECO_LAYOUT)/3_final.odb

.PHONY: eco-check-floorplan eco-check-columns eco-route-check eco-clock-report eco-check-vt \
        eco-scan-shift eco-xprop eco-equiv eco-own-checks
eco-check-floorplan eco-check-columns: $(ECO_LAYOUT)/3_final.odb $(ECO_LAYOUT)/reports/floorplan.rpt
	$(MAKE) $(@:eco-%=%) $(ECO_ON_LAYOUT)

eco-route-check eco-clock-report: $(ECO_LAYOUT)/3_final.odb
	$(MAKE) $(@:eco-%=%) $(ECO_ON_LAYOUT)

# Clock arrival of each event flop within the spread of the registers
# that its port reaches in the cycle
EVENT_FLOPS := u_cb_writer.lvl_stall* lvl_valid u_res_arb.result_taken* res_ready

.PHONY: eco-event-clock
eco-event-clock: $(ECO_LAYOUT)/3_final.odb
	LAYOUT_DB=$< REPORT_DIR=$(ECO_LAYOUT)/reports EVENT_FLOPS="$(EVENT_FLOPS)" \
	$(PNR) $(PNR_FLAGS) -log $(ECO_DIR)/event_clock.log scripts/event_clock.tcl

# Release 1.0's check-vt names its own final stage, so it is not reused.
eco-check-vt: $(ECO_LAYOUT)/3_final.odb
	python3 scripts/check_vt.py $(ECO_LAYOUT)/final.def

eco-scan-shift: $(ECO_LAYOUT)/3_final.odb
	SIM_NETLIST="$(SIM_NETLIST)" PLATFORM_DIR=$(PLATFORM_DIR) \
	python3 scripts/scan_shift.py $(ECO_LAYOUT)/final.v --report $(ECO_LAYOUT)/reports/scan_chains.rpt \
	    --build $(ECO_DIR)/scan --threads $(SCAN_THREADS)

eco-xprop: $(ECO_LAYOUT)/3_final.odb
	SIM_NETLIST="$(SIM_NETLIST)" PLATFORM_DIR=$(PLATFORM_DIR) XPROP_BUILD=$(ECO_DIR)/xprop_final \
	sh scripts/xprop_check.sh $(ECO_LAYOUT)/final.v scan-stitched

# The final netlist against the patched RTL, scan held off. Most of it is
# release 1.0's synthesis, whose stages guide the proof; with the patched
# copy's stages, 318 registers found no partner and the proof gave no
# answer (ECO trial).
eco-equiv: $(ECO_LAYOUT)/3_final.odb $(ECO_DIR)/synth/$(TOP).v
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(ADDITIONAL_LIBS)" EQUIV_THREADS=$(THREADS) \
	$(EQUIV_NETLIST) "$(ECO_RTL)" $(TOP) $(ECO_LAYOUT)/final.v $(BUILD)/synth/stages \
	    $(ECO_DIR)/equiv "$(EQUIV_CLOCKS)" "$(SCAN_ENABLE_PORT)=0 test_mode=0" $(SCAN_OUT_PORT)

# Premise of the surviving mutant on lane_tpl's third column entry. The
# walk of lane_seq is unchanged by the patches, so the proof reads rtl/.
.PHONY: eco-proof
eco-proof:
	@mkdir -p $(ECO_DIR)/proof
	sby -f -d $(ECO_DIR)/proof/seq_premise tests/formal/seq_premise.sby

eco-own-checks: eco-proof eco-frozen-check eco-xprop eco-scan-shift eco-equiv eco-check-floorplan eco-check-columns eco-route-check \
                eco-clock-report eco-event-clock eco-check-vt

# ----------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------

# Built by release 1.0's view rules from the ECO's database into their own
# folder, and committed under views/1.1 apart from release 1.0's
ECO_VIEWS    := $(ECO_DIR)/views
ECO_ON_VIEWS := $(ECO_ON_LAYOUT) VIEWS_DIR=$(ECO_VIEWS) -o $(ECO_LAYOUT)/final.gds -o $(ECO_LAYOUT)/klayout.lyt

.PHONY: eco-views eco-views-commit eco-spare-map eco-frozen
eco-views: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/reports/floorplan.rpt $(ECO_VIEWS)/$(VIEW_NAME)_spares.txt
	$(MAKE) views $(ECO_ON_VIEWS)

# Spare map: name, cell and place of each spare
$(ECO_VIEWS)/$(VIEW_NAME)_spares.txt: $(ECO_LAYOUT)/3_final.odb scripts/spare_map.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$< SPARE_MAP=$@ $(PNR) $(PNR_FLAGS) -log $(ECO_DIR)/spare_map.log scripts/spare_map.tcl

eco-spare-map: $(ECO_VIEWS)/$(VIEW_NAME)_spares.txt

# Picture of the ECO's new cells and the spares, with the SRAMs, for the
# README
.PHONY: eco-image
eco-image: $(ECO_LAYOUT)/final.gds
	LAYOUT_DEF=$(ECO_LAYOUT)/final.def IMAGE=$(ECO_LAYOUT)/reports/eco_cells.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/eco_image.tcl > $(ECO_LAYOUT)/image.log 2>&1
	convert $(ECO_LAYOUT)/reports/eco_cells.png -resize 900x -colors 128 doc/layout_eco.png

eco-views-commit: eco-views
	mkdir -p views/1.1
	cp $(addprefix $(ECO_VIEWS)/,$(VIEW_TEXT) $(VIEW_NAME)_spares.txt pins.rst) views/1.1/

# Frozen table of the ECO's sign-off configuration, from the difference
# of the two layouts
ECO_FROZEN := signoff/$(TOP)_eco_frozen.toml
ECO_FROZEN_KEEP := ports placement pins pin_order outline clock_tree

$(ECO_DIR)/$(TOP)_eco_frozen.toml: $(ECO_LAYOUT)/3_final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(LAYOUT_DIR)/final.def $(ECO_LAYOUT)/final.def \
	    --reasons $(ECO_LAYOUT)/reports/eco_reasons.txt $(ECO_LAYOUT)/reports/eco_fillers_removed.txt \
	    --prefix "$(SPARE_PREFIX)=spare flops, clock tied low, on no clock leaf" \
	    --registers $(ECO_CONES) --keep $(ECO_FROZEN_KEEP) --out $@

eco-frozen: $(ECO_DIR)/$(TOP)_eco_frozen.toml
	cp $< $(ECO_FROZEN)

# ----------------------------------------------------------------------
# Continuous integration of the ECO
# ----------------------------------------------------------------------

# The ECO layout from release 1.0's, its route check, floorplan and scan
# checks, its bench, and the committed frozen table against a fresh one.
# Coverage, mutants, equivalence and the views are left to make
# eco-signoff.
.PHONY: eco-test eco-frozen-check
eco-frozen-check: $(ECO_DIR)/$(TOP)_eco_frozen.toml
	cmp $(ECO_FROZEN) $<

eco-test: eco-proof eco-gds eco-frozen-check eco-route-check eco-check-floorplan eco-check-columns eco-check-vt eco-scan-shift
	signoff run $(ECO_CFG) --only lock,design,bench --out $(ECO_DIR)/signoff/ci

# ----------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------

# From a clean checkout: release 1.0's layout, the ECO on it, the views of
# release 1.1, its whole sign-off run and the own checks. The own checks
# run with -k, because the equivalence step ends without an answer and
# would stop the checks after it.
.PHONY: eco-signoff
eco-signoff: eco-views eco-frozen-check
	signoff run $(ECO_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff/full; \
	status=$$?; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status
