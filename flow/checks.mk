# =============================================================================
# checks.mk : CI flow and floorplan checks
# =============================================================================

CHECK_LEVELS := harq_lane harq_top

# The top whose final database the own checks read
CHECK_TOP ?= $(TOP)

# -----------------------------------------------------------------------------
# Floorplan and scan targets on placed designs
# -----------------------------------------------------------------------------
# The check reads DEF, in the open timer's own session.
# $(call check_floorplan,LEVEL,STAGE[,MORE ENVIRONMENT])
define check_floorplan
	FLOW_LEVEL=$(1) FLOW_DEF=$(BUILD)/$(1)/$(2).def PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
	  openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/$(1)/check_floorplan.$(2).log 2>&1 \
	  || { grep FLOORPLAN $(BUILD)/$(1)/check_floorplan.$(2).log; tail -5 $(BUILD)/$(1)/check_floorplan.$(2).log; exit 1; }
	@tail -1 $(BUILD)/$(1)/check_floorplan.$(2).log
	@touch $@
endef

$(BUILD)/%/check_floorplan.5_place.pass: $(BUILD)/%/5_place.odb scripts/check_floorplan.tcl flow/%.cfg.tcl
	$(call check_floorplan,$*,5_place)

$(BUILD)/%/check_floorplan.4_global_place.pass: $(BUILD)/%/4_global_place.odb scripts/check_floorplan.tcl flow/%.cfg.tcl
	$(call check_floorplan,$*,4_global_place)

# The routed top adds the layers of its clock trunks. The lane's final
# database holds its clock tree and hold repair, so its placed targets are
# read at placement only.
$(CHECK_TOP)/check_floorplan.final.pass: $(CHECK_TOP)/final.odb scripts/check_floorplan.tcl flow/harq_top.cfg.tcl
	$(call check_floorplan,harq_top,final,FLOW_ROUTED=1 FLOW_DEF=$(CHECK_TOP)/final.def)

# The check must fail on a layout that breaks the floorplan.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(BUILD)/check_floorplan_bad
	@if FLOW_LEVEL=harq_lane FLOW_DEF=tests/cases/check_floorplan_bad.def PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad/check.log 2>&1; then \
	  echo "floorplan check passed a bad layout"; exit 1; \
	else \
	  grep 'FLOORPLAN FAIL' $(BUILD)/check_floorplan_bad/check.log; \
	  echo "floorplan check failed on the bad layout, as it must"; \
	fi
	@if FLOW_LEVEL=harq_top FLOW_DEF=tests/cases/check_floorplan_clock_bad.def FLOW_ROUTED=1 \
	    FLOW_CONFIG=tests/cases/check_floorplan_clock.cfg.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad/clock.log 2>&1; then \
	  echo "floorplan check passed a top with its clock port misplaced"; exit 1; \
	fi; \
	for item in 'clock port clk_core' 'no llr1_ or dec1_ pin' 'clk_core trunk'; do \
	  grep "^FLOORPLAN FAIL $$item" $(BUILD)/check_floorplan_bad/clock.log \
	    || { echo "floorplan check did not fail on '$$item'"; exit 1; }; \
	done; \
	echo "floorplan check failed on the clock entry of the bad top, as it must"

.PHONY: check-floorplan check-floorplan-final check-floorplan-final-bad
check-floorplan: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/check_floorplan.5_place.pass) check-floorplan-bad
check-floorplan-final: $(CHECK_TOP)/check_floorplan.final.pass
check-floorplan-final-bad: check-floorplan-bad

# -----------------------------------------------------------------------------
# Equivalence of the CI flow's last netlist with the RTL
# -----------------------------------------------------------------------------
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
             $(foreach g,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,\
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(g).lib.gz))

LANE_EQUIV := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/harq_lane/equivalence

$(LANE)/equivalence.pass: $(LANE)/4_global_place.odb tools/tools.mk scripts/drop_output_port.py
	$(call equivalence_job,$(LANE_EQUIV),harq_lane,$(LANE)/sources.f,$(LANE)/4_global_place.v,$(LANE)/stages,clk_core clk_dem,$(SS_LIBS),scan_out)
	$(call prove,$(LANE_EQUIV))
	@tail -3 $(LANE_EQUIV)/equivalence.log
	@touch $@

# -----------------------------------------------------------------------------
# Early sign-off of each level's constraints and taps
# -----------------------------------------------------------------------------
$(BUILD)/signoff_early_%.pass: $(BUILD)/%/4_global_place.odb signoff/%.toml constraints/%.sdc constraints/%.func.sdc constraints/%.shift.sdc
	signoff run signoff/$*.toml --early $(BUILD)/$*/4_global_place.def --out $(BUILD)/signoff_early_$* \
	  > $(BUILD)/signoff_early_$*.log 2>&1 || { grep -E '^(PASS|FAIL)|fail ' $(BUILD)/signoff_early_$*.log; exit 1; }
	@tail -1 $(BUILD)/signoff_early_$*.log
	@touch $@

# -----------------------------------------------------------------------------
# CI flow
# -----------------------------------------------------------------------------
# The lane through global placement with its stage checks and the proof of
# its netlist, both levels held to the floorplan, and early sign-off of each.
.PHONY: ci-flow
ci-flow: $(LANE)/check_stage.pass \
         $(LANE)/equivalence.pass \
         $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/check_floorplan.4_global_place.pass) \
         check-floorplan-bad \
         $(foreach level,$(CHECK_LEVELS),$(BUILD)/signoff_early_$(level).pass)

# The top is timed at every corner through the lane's views.
$(BUILD)/signoff_early_harq_top.pass: $(LANE_VIEWS) $(LANE)/harq_lane_tt.lib $(LANE)/harq_lane_ff.lib

# -----------------------------------------------------------------------------
# Whole sign-off of each level
# -----------------------------------------------------------------------------
# One level at a time. The top's run reads the lane's report for its levels
# check.
SIGNOFF_LANE := $(BUILD)/so_lane_full
SIGNOFF_TOP  := $(BUILD)/so_top_full

.PHONY: signoff-lane signoff-top signoff
signoff-lane: $(LANE)/final.gds
	signoff run signoff/harq_lane.toml --record --out $(SIGNOFF_LANE) > $(BUILD)/so_lane_full.log 2>&1; \
	  status=$$?; tail -3 $(BUILD)/so_lane_full.log; exit $$status

signoff-top: $(TOP)/final.gds $(LANE)/harq_lane_tt.lib $(LANE)/harq_lane_ff.lib
	signoff run signoff/harq_top.toml --record --out $(SIGNOFF_TOP) > $(BUILD)/so_top_full.log 2>&1; \
	  status=$$?; tail -3 $(BUILD)/so_top_full.log; exit $$status

signoff: signoff-lane
	$(MAKE) signoff-top
	$(MAKE) checks

# Release runs, after the whole runs have recorded their figures.
.PHONY: release-lane release-top
release-lane: $(LANE)/final.gds
	signoff run signoff/harq_lane.toml --release --out $(BUILD)/so_lane_release > $(BUILD)/so_lane_release.log 2>&1; \
	  status=$$?; tail -3 $(BUILD)/so_lane_release.log; exit $$status

release-top: $(TOP)/final.gds $(LANE)/harq_lane_tt.lib $(LANE)/harq_lane_ff.lib
	signoff run signoff/harq_top.toml --release --out $(BUILD)/so_top_release > $(BUILD)/so_top_release.log 2>&1; \
	  status=$$?; tail -3 $(BUILD)/so_top_release.log; exit $$status

