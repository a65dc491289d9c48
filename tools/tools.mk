# Tool commands and options of the xtc flow

# Versions the flow was brought up with
SYNTH_VERSION := gatesyn 0.19.0
PNR_VERSION := 0.25.0 laypnr
SIM_VERSION := poppy 2026-12-14
EQCHECK_VERSION := eqcheck 0.14.0

# Threads of every job
THREADS := 8

# Synthesis: file list, SDC, output folder, RTL defines
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(THREADS)$(foreach define,$(4), $(define))

# Layout: one stage script, OpenROAD commands, with its log
PNR := laypnr
pnr_run = $(PNR) -exit $(1) 2>&1 | tee $(2); test $${PIPESTATUS[0]} -eq 0

# Pictures: the open OpenROAD, headless
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Simulation
SIM := poppy

# Equivalence: the netlist of a stage against the RTL, in the real build folder, inputs one folder below. The
# reference takes the file list, its output, the Liberty files and the RTL defines.
EQCHECK := eqcheck
EQCHECK_WALL := 1800
EQUIV_WALL := $(EQCHECK_WALL)
EQUIV_FILES := tools/eqcheck/job.yaml.in tools/eqcheck/prepare.tcl
EQUIV_PREPARE := tclsh tools/eqcheck/prepare.tcl
equiv_reference = $(SYNTH) ref --top xtc_top --remove-port scan_out $(addprefix --lib ,$(3)) -o $(2)$(foreach define,$(4), -D $(define)) \
    $(shell grep -vE '^\s*(\#|//|$$)' $(1))
equiv_run = cd $(1) && $(EQCHECK) --config job.yaml

# The tools report their version as the flow expects
tools-versions:
	@test "$$(gatesyn --version | cut -d' ' -f1-2)" = "$(SYNTH_VERSION)" || { echo "synthesis is not $(SYNTH_VERSION)"; exit 1; }
	@test "$$(laypnr -version 2>&1 | cut -d' ' -f1-2)" = "$(PNR_VERSION)" || { echo "layout is not $(PNR_VERSION)"; exit 1; }
	@test "$$(poppy --version | cut -d' ' -f1-2)" = "$(SIM_VERSION)" || { echo "simulator is not $(SIM_VERSION)"; exit 1; }
	@test "$$(eqcheck --version | cut -d' ' -f1-2)" = "$(EQCHECK_VERSION)" || { echo "equivalence checker is not $(EQCHECK_VERSION)"; exit 1; }
	@echo "tool versions as pinned"
.PHONY: tools-versions
