# ============================================================================
# Makefile    build, test and sign-off targets of Moundel-RF
# ============================================================================

SHELL        := /bin/bash
BUILD        := build
SIGNOFF      := signoff
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci lock signoff signoff-function

all: ci

# ----------------------------------------------------------------------------
# flow stages of each level
# ----------------------------------------------------------------------------

-include flow/rf_slice/rules.mk
-include flow/moundel_rf/rules.mk
-include flow/handoff/rules.mk
-include tb/bench.mk
-include scripts/checks/checks.mk
-include scripts/checks/handoff.mk

# ----------------------------------------------------------------------------
# checks that CI runs on every landing
# ----------------------------------------------------------------------------

lock:
	$(SIGNOFF) lock

signoff-function:
	$(SIGNOFF) run signoff/moundel_rf.toml --only lock,design,bench --out $(BUILD)/signoff/ci_moundel_rf
	$(SIGNOFF) run signoff/rf_slice.toml --only lock,design,bench --out $(BUILD)/signoff/ci_rf_slice

ci:
	bash scripts/ci.sh

# Both levels from their RTL to GDS, then every sign-off run and the
# project's own checks. This takes hours and stays out of CI.
signoff:
	bash scripts/signoff.sh
