# Verification and sign-off targets of Ophiuroid-XTC

# Sign-off checks of the sources in CI: coverage and mutants on the two-lane release build only
ifeq ($(BUILD_NAME),xtc)
CI_CHECKS := lock,design,bench,coverage,mutants
else
CI_CHECKS := lock,design,bench
endif

# Extra options of the whole sign-off, for example --record after a change that moves its figures
SIGNOFF_OPTIONS :=

# Checks that one whole sign-off runs at a time
SIGNOFF_CHECK_JOBS := 4

# A build folder other than the configuration's own is handed to the sign-off command
SIGNOFF_LAYOUT := $(if $(filter-out build/$(BUILD_NAME),$(BUILD)),-D layout=$(BUILD))

# Bump feed points of the whole sign-off, written from the build's own grid by make power-sources
POWER_SOURCES := signoff/xtc$(FLOORPLAN_TAG).power.toml

.PHONY: test bench signoff signoff-build

# Function checks of the sources, with their own output folder
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci$(BUILD_TAG)

# Continuous integration of both builds side by side, and in each build the function checks beside the flow: the
# sources' checks in one job, and in another the flow through placement, equivalence and the early sign-off, one after
# the other. Each step writes build/test-NAME-STEP.log, says when it passes or fails, and shows the end of its log
# when it fails; every step runs even when another has failed, and the target fails if any step failed.
TEST_FLOW_STEPS := ci-flow equivalence early
TEST_BENCH_JOBS := $(addprefix test-bench-,$(BUILD_NAMES))
TEST_FLOW_JOBS := $(addprefix test-flow-,$(BUILD_NAMES))
TEST_JOBS := $(TEST_BENCH_JOBS) $(TEST_FLOW_JOBS)
.PHONY: $(TEST_JOBS)
test:
	@mkdir -p $(BUILD_ROOT); rm -f $(BUILD_ROOT)/test-*.result
	@$(MAKE) --no-print-directory -k -j $(words $(TEST_JOBS)) $(TEST_JOBS); \
	passed=$$(cat $(BUILD_ROOT)/test-*.result 2>/dev/null | grep -c '^passed'); \
	failed=$$(cat $(BUILD_ROOT)/test-*.result 2>/dev/null | grep -c '^FAILED'); \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -eq $$(( $(words $(BUILD_NAMES)) * (1 + $(words $(TEST_FLOW_STEPS))) )) -a $$failed -eq 0
$(TEST_BENCH_JOBS): test-bench-%:
	@$(call test_step,$*,bench)
$(TEST_FLOW_JOBS): test-flow-%:
	@status=0; for step in $(TEST_FLOW_STEPS); do $(call test_step,$*,$$step) || status=1; done; exit $$status
# One step of one build: its log, its line of result, and the end of the log when it fails
test_step = log=$(BUILD_ROOT)/test-$(1)-$(2).log; start=$$(date +%s); echo "test: $(1) $(2)"; \
    if $(MAKE) --no-print-directory BUILD_NAME=$(1) BUILD=$(BUILD_ROOT)/$(1) $(2) > $$log 2>&1; then \
        echo "passed $(1) $(2)" >> $(BUILD_ROOT)/test-$(1)-$(2).result; \
        echo "test: $(1) $(2) passed in $$(( $$(date +%s) - start )) s"; \
    else \
        echo "FAILED $(1) $(2)" >> $(BUILD_ROOT)/test-$(1)-$(2).result; \
        echo "test: $(1) $(2) FAILED in $$(( $$(date +%s) - start )) s, end of $$log:"; tail -n 40 $$log; false; \
    fi

# Every build from a clean checkout to GDS and views, then its whole sign-off and the project's own checks on its
# final database, both lane counts side by side. Each writes its progress to build/signoff-NAME.log and shows its
# whole output when it ends, and the target fails if any part of either build fails. A whole sign-off with four
# checks at a time took up to 17 GB at one lane.
SIGNOFF_BUILDS := $(addprefix signoff-of-,$(BUILD_NAMES))
.PHONY: $(SIGNOFF_BUILDS)
signoff:
	@$(MAKE) --no-print-directory -k -j 2 --output-sync=recurse $(SIGNOFF_BUILDS)
$(SIGNOFF_BUILDS): signoff-of-%:
	@echo "signoff: $*, progress in $(BUILD_ROOT)/signoff-$*.log"
	@mkdir -p $(BUILD_ROOT)
	@$(MAKE) --no-print-directory -j 1 BUILD_NAME=$* BUILD=$(BUILD_ROOT)/$* signoff-build 2>&1 | tee $(BUILD_ROOT)/signoff-$*.log; \
	    test $${PIPESTATUS[0]} -eq 0

# One build's layout, sign-off and own checks. The drop check needs the bumps' feed points, so a configuration
# without its build's sources stops here.
signoff-build: $(BUILD)/synth.v layout views
	@grep -qF '"$(POWER_SOURCES)"' $(SIGNOFF_CONFIG) || \
	    { echo "signoff: $(SIGNOFF_CONFIG) lacks $(POWER_SOURCES) (make power-sources BUILD_NAME=$(BUILD_NAME) CHECK_LAYOUT_STAGE=6_final)"; exit 1; }
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CHECK_JOBS) $(SIGNOFF_LAYOUT) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=6_final CHECK_LAYOUT_STAGE=6_final \
	    CHECK_SPEF=$(BUILD)/6_final.spef || status=1; \
	exit $$status

# The release 1.6 bench on the release 1.5 two-lane RTL (tag v1.5) with that release's ID expected, built once in two
# states: every run that notes an ERROR_CLEAR written with a refused flag set must fail, on the refused flags alone,
# and every other run must pass
NEGATIVE := $(BUILD_ROOT)/negative
NEGATIVE_TAG := v1.5
NEGATIVE_ID := 58544390
NEGATIVE_RUNS := $(shell sed -n 's/^ *"\(+test=[^"]*\)",\{0,1\}$$/\1/p' design.json | tr ' ' '@')
NEGATIVE_FLAGS := refused flags not cleared|commit_refused should be|grid_refused set again after the clear
# Parts of the bench that test faults which release 1.5 has and later RTL mends, left out of the negative run
NEGATIVE_SKIP := tall_frame,stale_frame,short_broken,broken_tail,grid_reset_read,bist_reset
NEGATIVE_BENCH := $(shell grep -vE '^\s*(\#|//|$$)' $(BENCH_LIST) 2>/dev/null)
$(NEGATIVE)/obj/xtc_negative: $(NEGATIVE_BENCH) sim/fakeram_256x64.sv sim/fakeram7_256x256.sv
	rm -rf $(NEGATIVE)
	mkdir -p $(NEGATIVE)/src
	git archive $(NEGATIVE_TAG) rtl | tar -x -C $(NEGATIVE)/src
	sed 's|^rtl/|$(NEGATIVE)/src/rtl/|' $(NEGATIVE)/src/rtl/files.f > $(NEGATIVE)/files.f
	$(call sim_verilate,$(NEGATIVE)/obj,xtc_negative,xtc_tb,-f $(NEGATIVE)/files.f sim/ICGx1_ASAP7_75t_R.sv $(NEGATIVE_BENCH) \
	    $(RAM_MODELS),$(TIE_MODELS)) > $(NEGATIVE)/build.log 2>&1 || { tail -n 20 $(NEGATIVE)/build.log; exit 1; }
clear-negative: RTL_DEFINES :=
clear-negative: $(NEGATIVE)/obj/xtc_negative
	@for run in $(NEGATIVE_RUNS); do \
	    plusargs=$${run//@/ }; name=$${plusargs%% *}; name=$${name#+test=}; log=$(NEGATIVE)/$$name.log; \
	    $< $$plusargs +id=$(NEGATIVE_ID) +skip=$(NEGATIVE_SKIP) $(SIM_RUN_OPTIONS) > $$log 2>&1; status=$$?; \
	    failures=$$(grep 'BENCH FAIL' $$log | grep -vc 'errors in test'); \
	    if grep -q 'ERROR_CLEAR written with a refused flag set' $$log; then \
	        [ $$status -ne 0 ] && [ $$failures -gt 0 ] || { echo "FAIL clear-negative: $$name passed on the release 1.5 RTL"; exit 1; }; \
	        others=$$(grep 'BENCH FAIL' $$log | grep -v 'errors in test' | grep -vcE '$(NEGATIVE_FLAGS)'); \
	        [ $$others -eq 0 ] || { echo "FAIL clear-negative: $$name failed on more than the flags (see $$log)"; exit 1; }; \
	        echo "clear-negative: $$name failed on the flags alone, $$failures failures, first: $$(grep -m1 'BENCH FAIL' $$log)"; \
	    else \
	        [ $$status -eq 0 ] || { echo "FAIL clear-negative: $$name failed on the release 1.5 RTL (see $$log)"; exit 1; }; \
	        echo "clear-negative: $$name passed"; \
	    fi; \
	done
.PHONY: clear-negative
