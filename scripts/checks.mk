# Project checks of xtc beside the sign-off command

include tools/sim.mk

CHECKS := $(BUILD)/checks
CHECK_THREADS := 4

# Netlist of the scan, reset and BIST simulations, written from its stage's database: the stitched placement
# until the final database exists (make checks CHECK_STAGE=6_final CHECK_LAYOUT_STAGE=6_final
# CHECK_SPEF=build/xtc/6_final.spef, with BUILD_NAME=xtc_one_lane and build/xtc_one_lane for one lane)
CHECK_STAGE ?= 3_2_scan_stitch
CHECK_NETLIST ?= $(BUILD)/$(CHECK_STAGE).v
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt

# Database of the clock, cell, power and IR checks, with its parasitics if it has them (else estimated from the
# placement), and its netlist for the power workloads
CHECK_LAYOUT_STAGE ?= 4_1_clock_tree
CHECK_DB ?= $(BUILD)/$(CHECK_LAYOUT_STAGE).odb
CHECK_SPEF ?=
POWER_NETLIST ?= $(BUILD)/$(CHECK_LAYOUT_STAGE).v

# IR maps go to the build folder, and into the documents only when asked for (IR_MAP_PREFIX=doc/ir_after_)
IR_MAP_PREFIX ?= $(CHECKS)/ir/map_

CELL_MODEL_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
RAM_MODELS := sim/fakeram_256x64.sv sim/fakeram7_256x256.sv
TIE_MODELS := $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
RTL_SOURCES := $(call sim_file_list,$(RTL_LIST)) $(RAM_MODELS) sim/ICGx1_ASAP7_75t_R.sv $(call sim_library,$(TIE_MODELS))
NETLIST_CELLS := $(CELL_MODELS) $(CHECKS)/cell_flavours.v
NETLIST_SOURCES = $(CHECK_NETLIST) $(RAM_MODELS) $(call sim_library,$(NETLIST_CELLS))

.PHONY: checks check-spares check-spares-broken check-scan check-scan-broken check-reset check-reset-tap check-bist \
    check-clock check-cells check-power check-power-swapped check-ir check-revision power-sources gate-spread

# Every check, each to its verdict, then the count
CHECK_TARGETS := check-scan check-reset check-bist check-revision check-clock check-cells check-power check-ir check-spares
checks:
	@passed=0; failed=0; \
	for check in $(CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Netlist of a stage, from its database
$(BUILD)/%.v: $(BUILD)/%.odb
	@mkdir -p $(CHECKS)
	FLOW_THREADS=$(CHECK_THREADS) FLOW_STAGE=$* FLOW_OUTPUT=$@ $(call pnr_run,flow/netlist.tcl,$(CHECKS)/netlist_$*.log)

# A layout check: script, log, then the variables it reads. A run that stops before its verdict still ends on
# a FAIL line.
check_layout = FLOW_THREADS=$(CHECK_THREADS) $(3) $(call pnr_run,$(1),$(2)) || \
    { tail -n 1 $(2) | grep -qE '^(PASS|FAIL) ' || echo "FAIL $(basename $(notdir $(1))): stopped before its verdict, see $(2)"; exit 1; }

# LVT and SLVT twins of the kit's RVT cell models
$(CHECKS)/cell_flavours.v: scripts/cell_flavours.tcl $(CELL_MODELS)
	@mkdir -p $(@D)
	tclsh scripts/cell_flavours.tcl $@ $(filter-out %/empty.v,$(CELL_MODELS))

# A simulation whose log ends with the simulator's exit status, showing the bench's own lines as it runs: log
# file, prefix of the bench's lines, command
define sim_logged
	@mkdir -p $(dir $(1))
	@$(3) 2>&1 | tee $(1) | grep --line-buffered '^$(2):'; echo "simulator exit $${PIPESTATUS[0]}" >> $(1)
endef

# Scan shift through every chain of the netlist
check-scan: $(CHECK_NETLIST) $(CHECKS)/cell_flavours.v
	$(call sim_logged,$(CHECKS)/scan/shift.log,scan,$(call sim_run,scan_shift_tb,scripts/scan_shift_tb.sv $(NETLIST_SOURCES) +max_length=4096))
	tclsh scripts/scan_shift.tcl $(CHECKS)/scan/shift.log $(CHECK_CHAINS) $(CHECK_NETLIST)

# The same check on a copy of the netlist with chains 2 and 3 crossed at their inputs and scan_out[5] gated by
# scan_en instead of test_mode. It must fail.
check-scan-broken: $(CHECK_NETLIST) $(CHECKS)/cell_flavours.v
	@mkdir -p $(CHECKS)/scan
	sed -e 's/(scan_in\[2\])/(SWAPPED)/g; s/(scan_in\[3\])/(scan_in[2])/g; s/(SWAPPED)/(scan_in[3])/g' \
	    -e '/scan_out_gate_5 /,+1 s/\.B([^)]*)/.B(scan_en)/' $(CHECK_NETLIST) > $(CHECKS)/scan/broken.v
	@grep -A1 'scan_out_gate_5 ' $(CHECKS)/scan/broken.v | grep -q 'B(scan_en)' && grep -q '(scan_in\[3\])' $(CHECKS)/scan/broken.v \
	    || { echo "scan: the copy of the netlist could not be broken"; exit 1; }
	$(call sim_logged,$(CHECKS)/scan/broken.log,scan,$(call sim_run,scan_shift_tb,scripts/scan_shift_tb.sv $(CHECKS)/scan/broken.v $(RAM_MODELS) $(call sim_library,$(NETLIST_CELLS)) +max_length=4096))
	tclsh scripts/scan_shift.tcl $(CHECKS)/scan/broken.log $(CHECK_CHAINS) $(CHECKS)/scan/broken.v

# Four-state reset check of the RTL and the netlist, resets released each on its own, all together, and with tck
# stopped and trst_n held low as in normal operation
RESET_RUNS := rtl_own rtl_together rtl_tck_stopped netlist_own netlist_together netlist_tck_stopped
check-reset: $(CHECK_NETLIST) $(CHECKS)/cell_flavours.v
	$(call sim_logged,$(CHECKS)/reset/rtl_own.log,reset,$(call sim_run,reset_check_tb,scripts/reset_check_tb.sv $(RTL_SOURCES)))
	$(call sim_logged,$(CHECKS)/reset/rtl_together.log,reset,$(call sim_run,reset_check_tb,scripts/reset_check_tb.sv $(RTL_SOURCES) +together))
	$(call sim_logged,$(CHECKS)/reset/rtl_tck_stopped.log,reset,$(call sim_run,reset_check_tb,scripts/reset_check_tb.sv $(RTL_SOURCES) +tck_stopped))
	$(call sim_logged,$(CHECKS)/reset/netlist_own.log,reset,$(call sim_run,reset_check_tb,scripts/reset_check_tb.sv $(NETLIST_SOURCES)))
	$(call sim_logged,$(CHECKS)/reset/netlist_together.log,reset,$(call sim_run,reset_check_tb,scripts/reset_check_tb.sv $(NETLIST_SOURCES) +together))
	$(call sim_logged,$(CHECKS)/reset/netlist_tck_stopped.log,reset,$(call sim_run,reset_check_tb,scripts/reset_check_tb.sv $(NETLIST_SOURCES) +tck_stopped))
	tclsh scripts/reset_check.tcl $(foreach run,$(RESET_RUNS),$(CHECKS)/reset/$(run).log)

# The same check on the netlist with trst_n released while tck has never run, against the rule for trst_n: must
# fail
check-reset-tap: $(CHECK_NETLIST) $(CHECKS)/cell_flavours.v
	$(call sim_logged,$(CHECKS)/reset/netlist_trst_released.log,reset,$(call sim_run,reset_check_tb,scripts/reset_check_tb.sv $(NETLIST_SOURCES) +tck_stopped +trst_released))
	tclsh scripts/reset_check.tcl $(CHECKS)/reset/netlist_trst_released.log

# March C- through the TAP on the netlist, then with a stuck bit in the raw line RAM of stage 2 (RAM 6)
check-bist: $(CHECK_NETLIST) $(CHECKS)/cell_flavours.v
	$(call sim_logged,$(CHECKS)/bist/clean.log,bist,$(call sim_run,bist_tb,scripts/bist_tb.sv $(NETLIST_SOURCES)))
	$(call sim_logged,$(CHECKS)/bist/stuck_ram6.log,bist,$(call sim_run,bist_tb,scripts/bist_tb.sv $(NETLIST_SOURCES) \
	    +stuck_ram=u_stage2.g_raw.u_raw.u_line))
	tclsh scripts/bist_check.tcl $(CHECKS)/bist/clean.log 000000000 $(CHECKS)/bist/stuck_ram6.log 001000000

# Insertion and skew of clk at SS, TT and FF
check-clock: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	$(call check_layout,scripts/clock_check.tcl,$(CHECKS)/clock.log,CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF))

# Floorplan, scan chains, spare cells and the metal revision's ties on the checks' database. After a metal-only
# edit, CHECK_ECO_LIST names the edit's list of the spares and revision bits that it used.
CHECK_ECO_LIST :=
CHECK_FLOORPLAN_ENV := FLOW_STAGE=$(CHECK_LAYOUT_STAGE)$(if $(CHECK_ECO_LIST), FLOW_CHECK_ECO_LIST=$(CHECK_ECO_LIST))
check-spares: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	$(call check_layout,scripts/check_floorplan.tcl,$(CHECKS)/floorplan.log,$(CHECK_FLOORPLAN_ENV))

# The same check on a bad input that it must fail for its own reason: the free spare inverter nearest the core's
# centre added to the ECO list, as if an edit had used it. The second bad input of release 1.5, an ECO spare's tied
# inputs moved to the other tie, needs an edited database and is run from tag v1.5.
check-spares-broken: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	@for broken in "eco_unused:is on the ECO list, but its"; do \
	    kind=$${broken%%:*}; want=$${broken#*:}; log=$(CHECKS)/floorplan_$$kind.log; \
	    if { FLOW_THREADS=$(CHECK_THREADS) FLOW_CHECK_BREAK=$$kind $(CHECK_FLOORPLAN_ENV) \
	        $(call pnr_run,scripts/check_floorplan.tcl,$$log); } > /dev/null; then \
	        echo "FAIL check-spares-broken: the check passed the bad input $$kind"; exit 1; fi; \
	    grep -qE "^check: FAIL .*$$want" $$log || { echo "FAIL check-spares-broken: $$kind failed, but not on '$$want' (see $$log)"; exit 1; }; \
	    echo "check-spares-broken: $$kind failed as it should: $$(grep -m1 -E "^check: FAIL .*$$want" $$log)"; \
	done

# SLVT share, utilization and aspect
check-cells: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	$(call check_layout,scripts/cell_share.tcl,$(CHECKS)/cells.log,CHECK_DB=$(CHECK_DB))

# Activity of the sustained workload and the power virus from the testbench on the netlist. A run that fails
# still leaves its activity, and the power check then fails on its log.
POWER := $(CHECKS)/power/$(CHECK_LAYOUT_STAGE)
BENCH_SOURCES := $(shell grep -vE '^\s*(\#|//|$$)' $(BENCH_LIST) 2>/dev/null)
ACTIVITY_SCOPE := xtc_tb/dut

$(POWER)/obj/xtc_power: $(POWER_NETLIST) $(BENCH_SOURCES) scripts/power_trace.sv $(RAM_MODELS) $(NETLIST_CELLS)
	@rm -rf $(POWER)/obj
	@mkdir -p $(POWER)
	$(call sim_verilate,$(POWER)/obj,xtc_power,xtc_tb,rtl/xtc_pkg.sv $(BENCH_SOURCES) scripts/power_trace.sv \
	    $(POWER_NETLIST) $(RAM_MODELS),$(NETLIST_CELLS)) > $(POWER)/build.log 2>&1

$(POWER)/%.saif: $(POWER)/obj/xtc_power
	@rm -f $@
	@stdbuf -oL $< +test=$* +activity=$@ $(SIM_RUN_OPTIONS) 2>&1 | tee $(POWER)/$*.log; \
	    echo "simulator exit $${PIPESTATUS[0]}" >> $(POWER)/$*.log
	@test -f $@ || { echo "power: $* left no activity"; exit 1; }

# Standard-cell power of the two workloads at TT, with its split by group and by unit
check-power: $(POWER)/sustained.saif $(POWER)/power_virus.saif $(CHECK_DB)
	$(call check_layout,scripts/power_compare.tcl,$(CHECKS)/power.log,CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
	    CHECK_ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) CHECK_SUSTAINED=$(POWER)/sustained.saif CHECK_VIRUS=$(POWER)/power_virus.saif \
	    CHECK_SPLIT=$(CHECKS)/power_split.csv)

# The same comparison with the two runs' activities swapped. It must fail.
check-power-swapped: $(POWER)/sustained.saif $(POWER)/power_virus.saif $(CHECK_DB)
	$(call check_layout,scripts/power_compare.tcl,$(CHECKS)/power_swapped.log,CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
	    CHECK_ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) CHECK_SUSTAINED=$(POWER)/power_virus.saif CHECK_VIRUS=$(POWER)/sustained.saif \
	    CHECK_SPLIT=$(CHECKS)/power_swapped_split.csv)

# Copies of the netlist at two metal revisions, each bit's net moved to the tie of its value. The ring run must
# pass on each copy against its own ID, and fail on ID reads alone on the first copy against the second's ID. A
# release netlist reads 0, so 0x5 and 0xA see every bit both ways.
REVISION := $(CHECKS)/revision
# The ring run's BIST part needs a stuck RAM bit that these copies leave out, and says nothing of ID
REVISION_RUN := +test=ring +node=5 +skip=bist_reset $(SIM_RUN_OPTIONS)
REVISION_COPIES := 5 A
REVISION_WRONG := $(word 1,$(REVISION_COPIES)):$(word 2,$(REVISION_COPIES))

$(REVISION)/netlist_%.v: $(CHECK_NETLIST) scripts/revision_netlist.tcl
	@mkdir -p $(@D)
	tclsh scripts/revision_netlist.tcl $(CHECK_NETLIST) $* $@ || { echo "FAIL revision: no copy at metal revision 0x$*"; exit 1; }

$(REVISION)/obj_%/xtc_revision: $(REVISION)/netlist_%.v rtl/xtc_pkg.sv $(BENCH_SOURCES) $(RAM_MODELS) $(NETLIST_CELLS)
	@rm -rf $(@D)
	@echo "revision: building the bench on the 0x$* copy"
	@$(call sim_verilate,$(@D),xtc_revision,xtc_tb,rtl/xtc_pkg.sv $(BENCH_SOURCES) $< $(RAM_MODELS),$(NETLIST_CELLS)) \
	    > $(REVISION)/build_$*.log 2>&1 || { tail -n 20 $(REVISION)/build_$*.log; echo "FAIL revision: the bench did not build on the 0x$* copy"; exit 1; }

.PRECIOUS: $(REVISION)/netlist_%.v $(REVISION)/obj_%/xtc_revision
check-revision: $(foreach copy,$(REVISION_COPIES),$(REVISION)/obj_$(copy)/xtc_revision)
	@for run in $(foreach copy,$(REVISION_COPIES),$(copy):$(copy)) $(REVISION_WRONG); do \
	    netlist=$${run%:*}; expected=$${run#*:}; log=$(REVISION)/netlist_$${netlist}_id_$${expected}.log; \
	    echo "revision: ring run on the 0x$$netlist copy, ID expected at metal revision 0x$$expected"; \
	    stdbuf -oL $(REVISION)/obj_$$netlist/xtc_revision $(REVISION_RUN) +metal_revision=$$expected 2>&1 | tee $$log | \
	        grep --line-buffered -E '^(BENCH|\[[0-9]+\] metal revision)'; \
	    echo "simulator exit $${PIPESTATUS[0]}" >> $$log; \
	done
	tclsh scripts/revision_check.tcl $(foreach copy,$(REVISION_COPIES),$(REVISION)/netlist_$(copy)_id_$(copy).log pass) \
	    $(REVISION)/netlist_$(subst :,_id_,$(REVISION_WRONG)).log fail

# Distance from each clock gate that synthesis placed to its registers, a figure for the run records
gate-spread: $(CHECK_DB)
	$(call check_layout,scripts/gate_spread.tcl,$(CHECKS)/gate_spread.log,CHECK_DB=$(CHECK_DB))

# Static IR per rail at 1.25 times the power virus, with a map of each
check-ir: $(POWER)/power_virus.saif $(CHECK_DB)
	@mkdir -p $(CHECKS)/ir
	$(call check_layout,scripts/ir_drop.tcl,$(CHECKS)/ir.log,CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
	    CHECK_ACTIVITY=$(POWER)/power_virus.saif CHECK_ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) CHECK_OUT=$(CHECKS)/ir \
	    CHECK_MAP=$(IR_MAP_PREFIX))

# Bump feed points for the build's sign-off configuration
power-sources: $(CHECK_DB)
	$(call check_layout,scripts/power_sources.tcl,$(CHECKS)/power_sources.log,CHECK_DB=$(CHECK_DB) CHECK_OUTPUT=signoff/$(BUILD_NAME).power.toml)
