# ============================================================================
# bench.mk    build and runs of the top-level testbench
# ============================================================================

BENCH_DIR     ?= build/tb
BENCH_JOBS    ?= 2
BENCH_CPUS    ?=
BENCH_PERIOD  ?= 1.25
BENCH_RUNS    ?= test=random,seed=1 test=dependent test=partial test=workload \
                 test=recovery test=bist test=reset_core test=reset_ring test=ring \
                 test=random,seed=2 test=bist_first test=ring_word_resets

BENCH_SOURCES := rtl/moundel_pkg.sv \
                 $(filter-out rtl/moundel_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                 tb/cells/icg_cells.sv \
                 tb/tb_fault_pkg.sv \
                 tb/fakeram7_64x28.sv \
                 model/moundel_rf_model.sv \
                 tb/moundel_rf_tb.sv
BENCH_BINARY  := $(BENCH_DIR)/obj/Vmoundel_rf_tb
BENCH_PIN      = $(if $(BENCH_CPUS),taskset -c $(BENCH_CPUS))

# ----------------------------------------------------------------------------
# build
# ----------------------------------------------------------------------------

$(BENCH_BINARY): $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@$(BENCH_PIN) verilator --binary --timing -j $(BENCH_JOBS) \
	  --top-module moundel_rf_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# runs
# ----------------------------------------------------------------------------

# Verilator prints its own lines, starting with "- ", after $finish, so the
# verdict is the last line that does not.
.PHONY: bench
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(BENCH_DIR)/logs/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s%N); \
	  $(BENCH_PIN) $(BENCH_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-4s  %-22s  %3d.%01d s\n' $$result $$run $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
