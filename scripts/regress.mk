# =============================================================================
# regress.mk : seed regression of the lane and top benches
# =============================================================================

REGRESS         := $(BUILD)/regress
REGRESS_LIST    ?= tb/regress.list
REGRESS_JOBS    ?= 12
REGRESS_SECONDS ?= 300

# bench/run/seeds for each line of the list that has that form
regress_runs = $(shell awk 'NF == 3 && $$1 !~ /^\#/ && $$3 ~ /^[0-9]+$$/ { print $$1 "/" $$2 "/" $$3 }' $(REGRESS_LIST))
regress_benches = $(sort $(foreach run,$(regress_runs),$(firstword $(subst /, ,$(run)))))

# A bench's file list and top come from its design file, with the clock-gate
# cell model first and the SRAM models that the design names.
regress_bench_files = python3 -c "import json, os, sys; \
  design = json.load(open('designs/$(1).json')); \
  models = [path for path in ('sim/macros/%s.sv' % name for name in design['macros']) if os.path.exists(path)]; \
  print('\n'.join(['sim/cells/ICGx1_ASAP7_75t_R.sv'] + models + design['files'] + design['bench']['files'])); \
  open(sys.argv[1], 'w').write(design['bench']['top'])" $(REGRESS)/$(1).top > $(REGRESS)/$(1).f

# -----------------------------------------------------------------------------
# Whole regression
# -----------------------------------------------------------------------------
# Every seed runs whatever the others give, and only the summary decides the
# exit status.
.PHONY: regress regress-seeds
regress:
	$(need_simulator)
	@rm -rf $(REGRESS) && mkdir -p $(REGRESS)
	@$(foreach bench,$(regress_benches),$(call regress_bench_files,$(bench)) || echo "no file list for $(bench)";)
	@echo "regress: $(words $(regress_runs)) runs from $(REGRESS_LIST) on $(REGRESS_JOBS) jobs"
	-@$(MAKE) --no-print-directory -j$(REGRESS_JOBS) regress-seeds
	@tclsh scripts/regress_summary.tcl $(REGRESS_LIST) $(REGRESS)

# -----------------------------------------------------------------------------
# One seed
# -----------------------------------------------------------------------------
# The seed logs are listed only for the inner make, so that other goals do
# not read the list.
ifneq ($(filter regress-seeds,$(MAKECMDGOALS)),)
regress-seeds: $(foreach run,$(regress_runs),$(foreach seed,$(shell seq 1 $(lastword $(subst /, ,$(run)))), \
  $(REGRESS)/$(dir $(run))$(seed).log))
endif

regress_bench = $(word 1,$(subst /, ,$*))
regress_run   = $(word 2,$(subst /, ,$*))
regress_seed  = $(word 3,$(subst /, ,$*))

$(REGRESS)/%.log:
	@mkdir -p $(@D)
	@timeout $(REGRESS_SECONDS) $(call simulate_run,$(REGRESS)/$(regress_bench).f,$$(cat $(REGRESS)/$(regress_bench).top),$@,+test=$(regress_run) +seed=$(regress_seed)); \
	  echo $$? > $(basename $@).status
