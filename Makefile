# =============================================================================
# Makefile : Tyree-HARQ build from RTL to placed databases
# =============================================================================

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include protocol/model.mk
include scripts/checks.mk
include scripts/regress.mk

.PHONY: all
all: place abstract

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci_steps.sh
