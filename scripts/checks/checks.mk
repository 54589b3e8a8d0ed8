# ============================================================================
# checks.mk    the project's own checks and their bad cases
# ============================================================================

# CHECKS_TOP names the top's build folder and sign-off run. A top other than
# moundel_rf keeps its logs and work apart.
CHECKS_DIR     := scripts/checks
CHECKS_TOP     ?= moundel_rf
CHECKS_WORK    := build/checks$(if $(filter-out moundel_rf,$(CHECKS_TOP)),/$(CHECKS_TOP))
CHECKS_LOGS    := $(CHECKS_WORK)/logs
CHECKS_CASES   := tests/cases
CHECKS_CPUS    ?=
CHECKS_THREADS ?= 2
export CHECKS_TOP CHECKS_CPUS CHECKS_THREADS

CHECKS_PIN      = $(if $(CHECKS_CPUS),taskset -c $(CHECKS_CPUS))
CHECKS_OPENROAD = $(CHECKS_PIN) openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit -python
CHECKS_PYTHON   = python3

.PHONY: checks checks-targets checks-scan checks-xprop checks-flat-timing checks-slice-inputs checks-gates \
	checks-cases checks-case-targets checks-case-scan checks-case-xprop checks-case-flat-timing \
	checks-case-slice-inputs

# checks_run NAME, COMMAND: the whole output goes to the log, and the
# verdict lines to the terminal
checks_run = mkdir -p $(CHECKS_LOGS) && \
	$(2) >$(CHECKS_LOGS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|miss|note) |^[a-z_]+: (pass|FAIL)|Traceback|Error|ERROR' $(CHECKS_LOGS)/$(1).log; \
	exit $$status

# ----------------------------------------------------------------------------
# checks on the current databases and netlists
# ----------------------------------------------------------------------------

checks-targets:
	@$(call checks_run,targets,$(CHECKS_OPENROAD) $(CHECKS_DIR)/targets.py)

checks-scan:
	@$(call checks_run,scan_shift,$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_shift.py)

checks-xprop:
	@$(call checks_run,xprop,$(CHECKS_PYTHON) $(CHECKS_DIR)/xprop.py)

checks-flat-timing:
	@$(call checks_run,flat_timing,$(CHECKS_PYTHON) $(CHECKS_DIR)/flat_timing.py)

# Sign-off times the slice behind BUFx2, so this check alone times it at the
# input transition budget.
checks-slice-inputs:
	@$(call checks_run,slice_inputs,$(CHECKS_PYTHON) $(CHECKS_DIR)/slice_inputs.py)

# Every check runs, whatever an earlier one gave.
checks:
	@status=0; \
	for check in targets scan xprop flat-timing slice-inputs gates handoff; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-$$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# clock gates and port activity in the workload run
# ----------------------------------------------------------------------------

# The testbench runs unchanged inside tb/gate_activity.sv, which alone probes
# the design's clock gates, since the sign-off bench must not look inside it.
GATES_DIR     := $(CHECKS_WORK)/gates
GATES_BINARY  := $(GATES_DIR)/obj/Vgate_activity_tb
GATES_SECONDS := 120

# Another top builds from the patched copies that its design description
# names, so the list comes from that file.
ifeq ($(CHECKS_TOP),moundel_rf)
GATES_SOURCES := $(BENCH_SOURCES) tb/gate_activity.sv
GATES_DESIGN  :=
else
GATES_SOURCES := $(shell CHECKS_TOP=$(CHECKS_TOP) $(CHECKS_PYTHON) $(CHECKS_DIR)/inputs.py)
GATES_DESIGN  := designs/$(CHECKS_TOP).json

.PHONY: checks-gates-sources
$(GATES_BINARY): | checks-gates-sources
checks-gates-sources:
	@[ -n "$(GATES_SOURCES)" ] || { echo "FAIL gates: no bench sources from $(GATES_DESIGN)"; exit 1; }
endif

$(GATES_BINARY): $(GATES_SOURCES) $(GATES_DESIGN) $(CHECKS_DIR)/checks.mk
	@mkdir -p $(GATES_DIR)
	@$(CHECKS_PIN) verilator --binary --timing -j $(CHECKS_THREADS) \
	  --top-module gate_activity_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --Mdir $(GATES_DIR)/obj $(GATES_SOURCES) > $(GATES_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(GATES_DIR)/build.log; echo "FAIL gates: build failed, see $(GATES_DIR)/build.log"; exit 1; }

# gates_run NAME, PLUSARGS: one workload run of the gate check, after which
# status, last (the last line before Verilator's own), gates and bench hold
# its results
gates_run = mkdir -p $(GATES_DIR)/logs && log=$(GATES_DIR)/logs/$(1).log; \
	$(CHECKS_PIN) timeout $(GATES_SECONDS) $(GATES_BINARY) +test=workload $(2) \
	  +period_ns=$(BENCH_PERIOD) >$$log 2>&1; status=$$?; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	gates=$$(grep -E '^GATES (PASS|FAIL)$$' $$log | tail -n 1); \
	bench=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)

# gates_fault PLUSARG, FAULT LINE: the forced fault must give GATES FAIL
# and report the forced gate
gates_fault = $(call gates_run,$(1),+$(1)=1); \
	if [ $$status -eq 0 ] && [ "$$last" = "GATES FAIL" ] && grep -qF -- "$(2)" $$log; then \
	  echo "pass gates $(1): GATES FAIL on the forced fault ($(2)), bench $${bench:-verdict missing}"; \
	else \
	  echo "FAIL gates $(1): exit status $$status, last line '$$last', forced fault line found $$(grep -cF -- "$(2)" $$log) times"; \
	  failed=1; \
	fi

# The workload must pass both checks, and each forced fault must fail the
# gate check, every time the target runs.
checks-gates: $(GATES_BINARY)
	@failed=0; \
	$(call gates_run,workload,); \
	if [ $$status -eq 0 ] && [ "$$last" = "GATES PASS" ] && [ "$$gates" = "GATES PASS" ] \
	   && [ "$$bench" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	  echo "pass gates workload: GATES PASS, BENCH PASS"; \
	else \
	  echo "FAIL gates workload: exit status $$status, last line '$$last', bench '$$bench'"; \
	  failed=1; \
	fi; \
	grep -E '^(GATES|GATE FAULT) ' $$log | sed 's/^/     /'; \
	$(call gates_fault,force_cg_override,slice 3 cg_override is 1); \
	$(call gates_fault,force_half_gate,slice 3 entry 17 half 0 u_half_gate open with no write); \
	exit $$failed

# ----------------------------------------------------------------------------
# bad cases
# ----------------------------------------------------------------------------

# checks_case NAME, CASE FILES, COMMAND: the command must fail, and on every
# item that the case files list after "expect:"
checks_case = mkdir -p $(CHECKS_LOGS) && log=$(CHECKS_LOGS)/case_$(1).log; \
	if $(3) >$$log 2>&1; then echo "FAIL $(1): the check passed on its bad case"; exit 1; fi; \
	expected=$$(sed -n 's,^\(\#\|//\) expect: ,,p' $(2)); \
	[ -n "$$expected" ] || { echo "FAIL $(1): no expected item in $(2)"; exit 1; }; \
	while read -r item; do \
	  grep -qF -- "FAIL $$item " $$log || { echo "FAIL $(1): $$item did not fail"; exit 1; }; \
	done <<< "$$expected"; \
	echo "ok   $(1)"; grep '^FAIL' $$log | sed 's/^/     /'

checks-case-targets:
	@$(call checks_case,targets,$(CHECKS_CASES)/checks_targets_slice.def $(CHECKS_CASES)/checks_targets_top.def,\
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/targets.py --lef $(CHECKS_CASES)/checks_targets_partition.lef \
	  --floorplan $(CHECKS_CASES)/checks_targets_slice.def --slice $(CHECKS_CASES)/checks_targets_slice.def \
	  --top $(CHECKS_CASES)/checks_targets_top.def --runs $(CHECKS_CASES)/checks_targets_runs)

checks-case-scan:
	@$(call checks_case,scan,$(CHECKS_CASES)/checks_scan_shift_bad.v,\
	  $(CHECKS_PYTHON) $(CHECKS_DIR)/scan_shift.py --top scan_case $(CHECKS_CASES)/checks_scan_shift_bad.v)

checks-case-xprop:
	@$(call checks_case,xprop,$(CHECKS_CASES)/checks_xprop_scoreboard_no_reset.sv,\
	  $(CHECKS_PYTHON) $(CHECKS_DIR)/xprop.py --label case_scoreboard_no_reset \
	  --replace rtl/rf_scoreboard.sv=$(CHECKS_CASES)/checks_xprop_scoreboard_no_reset.sv)

checks-case-flat-timing:
	@$(call checks_case,flat_timing,$(CHECKS_CASES)/checks_flat_timing.sdc,\
	  $(CHECKS_PYTHON) $(CHECKS_DIR)/flat_timing.py --label case --top case_top --partition case_part \
	  --netlist $(CHECKS_CASES)/checks_flat_timing_part.v --netlist $(CHECKS_CASES)/checks_flat_timing_top.v \
	  --spef-top $(CHECKS_CASES)/checks_flat_timing_top.spef \
	  --spef-partition $(CHECKS_CASES)/checks_flat_timing_part.spef \
	  --sdc func=$(CHECKS_CASES)/checks_flat_timing.sdc)

checks-case-slice-inputs:
	@$(call checks_case,slice_inputs,$(CHECKS_CASES)/checks_slice_inputs.sdc,\
	  $(CHECKS_PYTHON) $(CHECKS_DIR)/slice_inputs.py --label case --sdc $(CHECKS_CASES)/checks_slice_inputs.sdc)

checks-cases:
	@status=0; \
	for check in targets scan xprop flat-timing slice-inputs handoff; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-case-$$check || status=1; \
	done; \
	exit $$status
