# Ophiuroid-XTC build

SHELL := /bin/bash
comma := ,
include tools/tools.mk

# Builds: xtc, the two-lane release, and xtc_one_lane, whose RTL takes one lane from the define XTC_ONE_LANE. Each
# has its own folder, floorplan outline, macro table, design file and sign-off configuration.
BUILD_NAME := xtc
ifeq ($(BUILD_NAME),xtc)
BUILD_TAG :=
RTL_DEFINES :=
else ifeq ($(BUILD_NAME),xtc_one_lane)
BUILD_TAG := _one_lane
RTL_DEFINES := XTC_ONE_LANE
else
$(error BUILD_NAME is $(BUILD_NAME), not xtc or xtc_one_lane)
endif
FLOORPLAN_TAG := $(BUILD_TAG)
BUILD_NAMES := xtc xtc_one_lane
BUILD_ROOT := build
BUILD := $(BUILD_ROOT)/$(BUILD_NAME)
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG := signoff/$(BUILD_NAME).toml
SIGNOFF_OUT := $(BUILD_ROOT)/signoff
OUTLINE := flow/outline$(FLOORPLAN_TAG).tcl
MACRO_TABLE := flow/macros$(FLOORPLAN_TAG).tsv
PIN_TABLE := doc/pin_table$(FLOORPLAN_TAG).rst

# Sources
RTL_LIST := rtl/files.f
BENCH_LIST := tb/files.f
RTL := $(shell grep -vE '^\s*(\#|//|$$)' $(RTL_LIST) 2>/dev/null)
SDC_FUNC := constraints/xtc_func.sdc
SDC_SHIFT := constraints/xtc_shift.sdc
FLOW_COMMON := flow/kit.tcl flow/settings.tcl flow/common.tcl $(OUTLINE) $(PIN_TABLE)
KIT_LIB_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
        OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(KIT_LIB_DIR)/asap7sc7p5t_$(group))) \
    $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_256x256.lib

export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_NETLIST := $(BUILD)/synth.v
export FLOW_OUTLINE := $(OUTLINE)
export FLOW_MACRO_TABLE := $(MACRO_TABLE)
export FLOW_PIN_TABLE := $(PIN_TABLE)

.PHONY: all sources synth floorplan place ci-flow equivalence early picture cts route eco gds views clock-skew \
    layout pin-table check-floorplan outline-estimate clean FORCE
all: place

# A stage runs again when the content of its inputs changes. Each stamp holds the hash of its inputs and is
# rewritten only when that hash changes, so dates alone never trigger a stage. The RTL defines count as an input
# where a build has them.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@$(if $(RTL_DEFINES),{ sha256sum $(sort $(filter-out FORCE,$^)); echo "defines $(RTL_DEFINES)"; },sha256sum $(sort $(filter-out FORCE,$^))) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $* changed"; fi

# Synthesis
$(STAMPS)/synth.hash: $(RTL_LIST) $(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) flow/kit.tcl tools/tools.mk
$(BUILD)/synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(BUILD)
	$(call synth_run,$(RTL_LIST),$(SDC_FUNC),$(BUILD),$(RTL_DEFINES)) 2>&1 | tee $(BUILD)/synth.log; test $${PIPESTATUS[0]} -eq 0
synth: $(BUILD)/synth.v

# Synthesis with the units kept as modules, and their cells by kind; the layout's netlist is left alone
UNITS := $(BUILD)/units
UNIT_MODULES := xtc_coeff_interp xtc_tap_array xtc_line_window xtc_stage_control xtc_raw_delay xtc_kernel_fetch \
    xtc_ring_client xtc_mbist xtc_tap
$(STAMPS)/synth_units.hash: $(RTL_LIST) $(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) flow/kit.tcl tools/tools.mk
$(UNITS)/synth.v: $(STAMPS)/synth_units.hash
	@mkdir -p $(UNITS)
	SYNTH_KEEP_UNITS="$(UNIT_MODULES)" $(call synth_run,$(RTL_LIST),$(SDC_FUNC),$(UNITS),$(RTL_DEFINES)) 2>&1 | \
	    tee $(UNITS)/synth.log; test $${PIPESTATUS[0]} -eq 0
$(UNITS)/cell_kinds.txt: $(UNITS)/synth.v scripts/cell_kinds.py
	python3 scripts/cell_kinds.py --top xtc_top $(addprefix --lib ,$(SLOW_LIBS)) --others 20 $< > $@.new
	mv $@.new $@
	cat $@
synth-units: $(UNITS)/cell_kinds.txt
.PHONY: synth-units

# Layout stages: name, script, input
define stage
$(STAMPS)/$(1).hash: $(3) flow/$(2).tcl $(FLOW_COMMON) $(SDC_FUNC) $(4)
$(BUILD)/$(1).odb: $(STAMPS)/$(1).hash
	$$(call pnr_run,flow/$(2).tcl,$(BUILD)/$(1).log)
endef
$(eval $(call stage,2_1_floorplan,floorplan,$(BUILD)/synth.v,$(MACRO_TABLE)))
$(eval $(call stage,2_2_scan_swap,scan_swap,$(BUILD)/2_1_floorplan.odb))
$(eval $(call stage,2_3_power_grid,power_grid,$(BUILD)/2_2_scan_swap.odb))
$(eval $(call stage,2_4_spare_cells,spare_cells,$(BUILD)/2_3_power_grid.odb,flow/revision_wires.tcl))
$(eval $(call stage,3_1_global_place,global_place,$(BUILD)/2_4_spare_cells.odb))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,$(BUILD)/3_1_global_place.odb))
$(eval $(call stage,3_3_detail_place,detail_place,$(BUILD)/3_2_scan_stitch.odb))

# From the clock tree on, stages time both modes
$(eval $(call stage,4_1_clock_tree,clock_tree,$(BUILD)/3_3_detail_place.odb,$(SDC_SHIFT)))
$(eval $(call stage,5_1_global_route,global_route,$(BUILD)/4_1_clock_tree.odb,$(SDC_SHIFT)))
$(eval $(call stage,5_2_detail_route,detail_route,$(BUILD)/5_1_global_route.odb,$(SDC_SHIFT) flow/revision_wires.tcl))
$(eval $(call stage,6_1_finish,finish,$(BUILD)/5_2_detail_route.odb,$(SDC_SHIFT)))

# ECO on the routed database; with nothing failing it passes the database on as the final one
$(eval $(call stage,6_final,eco,$(BUILD)/6_1_finish.odb,$(SDC_SHIFT)))

floorplan: $(BUILD)/2_4_spare_cells.odb
place: $(BUILD)/3_3_detail_place.odb
cts: $(BUILD)/4_1_clock_tree.odb
route: $(BUILD)/6_1_finish.odb
eco: $(BUILD)/6_final.odb

# GDS: the final DEF with the kit's cells merged in as instances; the RAMs have no layout and stay black boxes
KIT_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_256x256.lef
KIT_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM := klayout -zz -r
$(STAMPS)/gds.hash: $(BUILD)/6_final.odb flow/merge_gds.py
$(BUILD)/xtc.gds: $(STAMPS)/gds.hash
	FLOW_DEF=$(BUILD)/6_final.def FLOW_GDS=$@ FLOW_LEFS="$(KIT_LEFS)" FLOW_CELL_GDS="$(KIT_GDS)" \
	    FLOW_LAYER_MAP=$(KIT_DIR)/KLayout/asap7.lyt FLOW_BLACK_BOXES='^fakeram' $(STREAM) flow/merge_gds.py 2>&1 | tee $(BUILD)/gds.log; \
	    test $${PIPESTATUS[0]} -eq 0
gds: $(BUILD)/xtc.gds

# Hand-off views: GDS, netlist, abstract, Liberty at each corner (a session each), parasitics and constraints
VIEWS := $(BUILD)/views
$(STAMPS)/views.hash: $(BUILD)/6_final.odb $(BUILD)/xtc.gds flow/views.tcl flow/timing_model.tcl $(FLOW_COMMON) $(SDC_FUNC) $(SDC_SHIFT)
$(VIEWS)/views.ok: $(STAMPS)/views.hash
	rm -rf $(VIEWS)
	$(call pnr_run,flow/views.tcl,$(BUILD)/views.log)
	FLOW_CORNER=SS $(call pnr_run,flow/timing_model.tcl,$(BUILD)/views_SS.log)
	FLOW_CORNER=TT $(call pnr_run,flow/timing_model.tcl,$(BUILD)/views_TT.log)
	FLOW_CORNER=FF $(call pnr_run,flow/timing_model.tcl,$(BUILD)/views_FF.log)
	cp $(BUILD)/xtc.gds $(VIEWS)/xtc.gds
	cp $(BUILD)/6_final.v $(VIEWS)/xtc.v
	cp $(BUILD)/6_final.spef $(VIEWS)/xtc.spef
	touch $@
views: $(VIEWS)/views.ok

# Pin table of the integration notes, from the final database, naming the run that built it
PIN_RUN ?= local
pin-table: $(BUILD)/6_final.odb
	PIN_DB=$< PIN_TABLE=$(BUILD)/pin_table.rst PIN_RUN=$(PIN_RUN) $(call pnr_run,scripts/pin_table.tcl,$(BUILD)/pin_table.log)
	diff <(tail -n +2 $(PIN_TABLE)) <(tail -n +2 $(BUILD)/pin_table.rst) && echo "pin-table: the final database's pins match $(PIN_TABLE)"

# Insertion and skew of the core clock after the tree and on the final wires
clock-skew: $(BUILD)/6_final.odb
	FLOW_STAGE=4_1_clock_tree $(call pnr_run,scripts/clock_skew.tcl,$(BUILD)/4_1_clock_tree.clock.log)
	FLOW_STAGE=6_final FLOW_SPEF=$(BUILD)/6_final.spef $(call pnr_run,scripts/clock_skew.tcl,$(BUILD)/6_final.clock.log)

# Routed layout picture for the README
$(STAMPS)/layout_picture.hash: $(BUILD)/6_final.odb flow/picture.tcl
doc/layout$(BUILD_TAG).png: $(STAMPS)/layout_picture.hash
	FLOW_PICTURE_DEF=$(BUILD)/6_final.def FLOW_PICTURE=$@ FLOW_PICTURE_ROUTES=1 FLOW_PICTURE_RESOLUTION=0.4 \
	    $(PICTURE) flow/picture.tcl

# Where the spare cells and revision ties lie: the final DEF with only them and the RAMs, without wires
$(STAMPS)/spare_picture.hash: $(BUILD)/6_final.odb flow/spare_picture.py flow/picture.tcl
doc/spares$(BUILD_TAG).png: $(STAMPS)/spare_picture.hash
	python3 flow/spare_picture.py $(BUILD)/6_final.def $(BUILD)/spares.def
	FLOW_PICTURE_DEF=$(BUILD)/spares.def FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.25 $(PICTURE) flow/picture.tcl

# Where the ring and test clocks' spare flops lie among their registers, with each flop's cover distance
$(STAMPS)/spare_flop_picture.hash: $(BUILD)/6_final.odb flow/spare_flop_points.tcl flow/spare_flop_picture.py $(FLOW_COMMON)
doc/spare_flops$(BUILD_TAG).png: $(STAMPS)/spare_flop_picture.hash
	FLOW_POINTS=$(BUILD)/spare_flop_points.txt $(call pnr_run,flow/spare_flop_points.tcl,$(BUILD)/spare_flop_points.log)
	python3 flow/spare_flop_picture.py $(BUILD)/spare_flop_points.txt $@

# The layout from synthesis through the GDS, with its views and pictures
layout: gds views doc/layout$(BUILD_TAG).png doc/spares$(BUILD_TAG).png doc/spare_flops$(BUILD_TAG).png

# CI: through global placement and the scan chains, then the clock gate checks, and the layout checks of both modes,
# the floorplan check and its bad inputs side by side
$(STAMPS)/ci_checks.hash: $(BUILD)/3_2_scan_stitch.odb $(BUILD)/3_2_scan_stitch.v scripts/gate_check.py scripts/check_layout.tcl \
    scripts/check_floorplan.tcl $(FLOW_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(MACRO_TABLE)
$(BUILD)/ci_checks.ok: $(STAMPS)/ci_checks.hash
	rm -f $@
	python3 scripts/gate_check.py $(BUILD)/synth.v --test-enable none
	python3 scripts/gate_check.py $(BUILD)/3_2_scan_stitch.v
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-layout-func ci-layout-shift ci-floorplan check-floorplan-broken
	touch $@
ci-flow: $(BUILD)/ci_checks.ok
ci-layout-func ci-layout-shift: ci-layout-%: $(BUILD)/3_2_scan_stitch.odb
	FLOW_STAGE=3_2_scan_stitch FLOW_CHECK_SDC=$(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)) \
	    $(call pnr_run,scripts/check_layout.tcl,$(BUILD)/check_layout_$*.log)
ci-floorplan: $(BUILD)/3_2_scan_stitch.odb
	FLOW_STAGE=3_2_scan_stitch $(call pnr_run,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)
.PHONY: ci-layout-func ci-layout-shift ci-floorplan

# The floorplan check on six bad inputs, each of which it must fail for its own reason: the placement without
# the spare cluster nearest the core's centre, without the ring spare flops near one ring register, with one
# revision tie moved away from its pair, with a second V1 on the free site of revision bit 0, which the flow draws
# before global placement, with one pin moved along its edge, and with an inverter between chain 0's scan-out gate
# and its port
FLOORPLAN_BROKEN := "spare_cluster:lie over .* um from a spare" "domain_spare:ring_clk registers lie over .* um from a free" \
    "revision_pair:ties do not abut" "revision_via:2 V1 cuts join" "pin_moved:not at the pin table's place" \
    "scan_out_inverted:chain 0 does not end in scan_out.0. gated by test_mode"
check-floorplan-broken: $(BUILD)/3_2_scan_stitch.odb
	@pids=""; \
	for broken in $(FLOORPLAN_BROKEN); do \
	    kind=$${broken%%:*}; \
	    ( FLOW_STAGE=3_2_scan_stitch FLOW_CHECK_BREAK=$$kind \
	        $(call pnr_run,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_$$kind.log) ) > /dev/null & \
	    pids="$$pids $$!"; \
	done; \
	status=0; set -- $$pids; \
	for broken in $(FLOORPLAN_BROKEN); do \
	    kind=$${broken%%:*}; want=$${broken#*:}; log=$(BUILD)/check_floorplan_$$kind.log; pid=$$1; shift; \
	    if wait $$pid; then echo "FAIL check-floorplan-broken: the check passed the bad input $$kind"; status=1; \
	    elif ! grep -qE "^check: FAIL .*$$want" $$log; then \
	        echo "FAIL check-floorplan-broken: $$kind failed, but not on '$$want' (see $$log)"; status=1; \
	    else echo "check-floorplan-broken: $$kind failed as it should: $$(grep -m1 -E "^check: FAIL .*$$want" $$log)"; fi; \
	done; \
	exit $$status
.PHONY: check-floorplan-broken

check-floorplan: $(BUILD)/3_3_detail_place.odb
	FLOW_STAGE=3_3_detail_place $(call pnr_run,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_placed.log)

# Equivalence of the CI flow's last netlist with the RTL
$(STAMPS)/equivalence.hash: $(BUILD)/3_2_scan_stitch.odb $(RTL_LIST) $(RTL) $(EQUIV_FILES)
$(BUILD)/equivalence.ok: $(STAMPS)/equivalence.hash
	rm -f $@
	FLOW_STAGE=3_2_scan_stitch FLOW_OUTPUT=$(BUILD)/3_2_scan_stitch.v $(call pnr_run,flow/netlist.tcl,$(BUILD)/netlist.log)
	$(call equiv_reference,$(RTL_LIST),$(BUILD)/reference.v,$(SLOW_LIBS),$(RTL_DEFINES))
	$(EQUIV_PREPARE) $(realpath $(BUILD))/equivalence $(BUILD)/reference.v $(BUILD)/3_2_scan_stitch.v \
	    $(BUILD)/stages $(THREADS) $(EQUIV_WALL) $(SLOW_LIBS)
	$(call equiv_run,$(realpath $(BUILD))/equivalence)
	touch $@
equivalence: $(BUILD)/equivalence.ok

# Constraints and taps of the placed design against the limits
early: $(BUILD)/3_3_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_3_detail_place.def --out $(SIGNOFF_OUT)/early$(BUILD_TAG)

# Layout picture for the documents
picture: $(BUILD)/3_3_detail_place.odb
	FLOW_PICTURE_DEF=$(BUILD)/3_3_detail_place.def FLOW_PICTURE=doc/placed$(BUILD_TAG).png $(PICTURE) flow/picture.tcl

# Core size and RAM places of the outline from the synthesized cell count
outline-estimate: $(BUILD)/synth.v
	tclsh flow/outline_estimate.tcl $(BUILD)/synth.v

# Verification, continuous integration and sign-off
include verify.mk
include scripts/checks.mk

# Revision flip: bit 0 set by moving its V1 alone, on a copy of the final database with its own DEF, netlist and
# GDS. The copy must differ from the final GDS on V1 alone, keep every other layer under the sign-off's frozen
# check, pass the floorplan check with the bit read as 1, and read metal revision 1 in the ring run, which must
# fail on ID reads alone against metal revision 0.
FLIP := $(BUILD)/flip
FLIP_OUT := $(SIGNOFF_OUT)/flip_$(BUILD_NAME)
revision-flip: $(BUILD)/6_final.odb $(BUILD)/xtc.gds $(CHECKS)/cell_flavours.v
	rm -rf $(FLIP)
	mkdir -p $(FLIP)
	cp $(BUILD)/6_final.odb $(FLIP)/6_final.odb
	FLOW_BUILD=$(FLIP) FLIP_BIT=0 $(call pnr_run,scripts/revision_flip.tcl,$(FLIP)/flip.log)
	FLOW_DEF=$(FLIP)/6_final.def FLOW_GDS=$(FLIP)/xtc.gds FLOW_LEFS="$(KIT_LEFS)" FLOW_CELL_GDS="$(KIT_GDS)" \
	    FLOW_LAYER_MAP=$(KIT_DIR)/KLayout/asap7.lyt FLOW_BLACK_BOXES='^fakeram' $(STREAM) flow/merge_gds.py 2>&1 | tee $(FLIP)/gds.log; \
	    test $${PIPESTATUS[0]} -eq 0
	$(or $(PYTHON_EXE),python3) scripts/layer_compare.py $(BUILD)/xtc.gds $(FLIP)/xtc.gds --layer-map $(KIT_DIR)/KLayout/asap7.lyt \
	    --changed V1 2>&1 | tee $(FLIP)/layers.log; test $${PIPESTATUS[0]} -eq 0
	echo "revision 0" > $(FLIP)/eco_list.txt
	FLOW_BUILD=$(FLIP) FLOW_STAGE=6_final FLOW_CHECK_ECO_LIST=$(FLIP)/eco_list.txt \
	    $(call pnr_run,scripts/check_floorplan.tcl,$(FLIP)/check_floorplan.log)
	signoff run signoff/$(BUILD_NAME)_flip.toml --only frozen --out $(FLIP_OUT)
	@echo "revision: building the bench on the flipped copy"
	@$(call sim_verilate,$(FLIP)/obj,xtc_revision,xtc_tb,rtl/xtc_pkg.sv $(BENCH_SOURCES) $(FLIP)/6_final.v $(RAM_MODELS),$(NETLIST_CELLS)) \
	    > $(FLIP)/build.log 2>&1 || { tail -n 20 $(FLIP)/build.log; echo "FAIL revision: the bench did not build on the copy"; exit 1; }
	@for expected in 1 0; do \
	    echo "revision: ring run on the flipped copy, ID expected at metal revision $$expected"; \
	    stdbuf -oL $(FLIP)/obj/xtc_revision $(REVISION_RUN) +metal_revision=$$expected 2>&1 | tee $(FLIP)/flip_id_$$expected.log | \
	        grep --line-buffered -E '^(BENCH|\[[0-9]+\] metal revision)'; \
	    echo "simulator exit $${PIPESTATUS[0]}" >> $(FLIP)/flip_id_$$expected.log; \
	done
	tclsh scripts/revision_check.tcl $(FLIP)/flip_id_1.log pass $(FLIP)/flip_id_0.log fail
.PHONY: revision-flip

# The layer comparison on a bad input, the flipped copy's GDS with an M2 bar added, which it must fail on M2
revision-flip-broken: $(BUILD)/xtc.gds
	@test -f $(FLIP)/xtc.gds || { echo "FAIL revision-flip-broken: no flipped copy, run make revision-flip first"; exit 1; }
	@if $(or $(PYTHON_EXE),python3) scripts/layer_compare.py $(BUILD)/xtc.gds $(FLIP)/xtc.gds \
	    --layer-map $(KIT_DIR)/KLayout/asap7.lyt --changed V1 --break extra_m2 > $(FLIP)/layers_extra_m2.log 2>&1; then \
	    echo "FAIL revision-flip-broken: the comparison passed the bad input extra_m2"; exit 1; fi
	@grep -q "^FAIL layers: M2 changed" $(FLIP)/layers_extra_m2.log || \
	    { echo "FAIL revision-flip-broken: extra_m2 failed, but not on M2 alone (see $(FLIP)/layers_extra_m2.log)"; exit 1; }
	@echo "revision-flip-broken: extra_m2 failed as it should: $$(grep -m1 '^FAIL layers' $(FLIP)/layers_extra_m2.log)"
.PHONY: revision-flip-broken

clean:
	rm -rf $(BUILD)
