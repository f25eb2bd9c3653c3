# =============================================================================
# checks.mk : the project's own sign-off checks
# =============================================================================
# Included after the flow's makefiles, whose folders and layout macro it uses.

CHECKS      := $(BUILD)/own_checks
CHECK_TOP   ?= $(TOP)
CHECK_STAGE ?= final
CHECK_LEVEL_LEF := $(LANE)/harq_lane.lef
CHECK_TOOL  := openroad -no_splash -no_init -exit
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
               $(PLATFORM_DIR)/verilog/stdcell/empty.v

# The checks run on three cores at most, beside other layouts.
CHECK_THREADS := 3

# Every check prints NAME PASS or NAME FAIL with its figure. A check passes
# only with a zero exit and its PASS line, so a crash or a missing report
# fails it.
# $(call verdict,NAME,LOG)
verdict = grep -E '^$(1) (PASS|FAIL)' $(2) || echo "$(1) FAIL no verdict in $(2)"; \
  grep -q '^$(1) PASS' $(2)

# A bad input must end in the check's own FAIL line, never in a pass or a
# crash without one.
# $(call shows_failure,NAME,LOG,STATUS)
shows_failure = if [ $(3) -eq 0 ]; then echo "$(1) passed a bad input"; exit 1; fi; \
  grep -E '^$(1) FAIL' $(2) || { echo "$(1) stopped on the bad input without its verdict"; tail -5 $(2); exit 1; }; \
  echo "$(1) failed on the bad input, as it must"

# The simulator's commands stand in the tool layer.
need_simulator = $(if $(value simulate),,$(error tools/tools.mk defines no simulate macro)) \
  $(if $(value simulate_netlist),,$(error tools/tools.mk defines no simulate_netlist macro))

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------
# The final databases by default. CHECK_STAGE=5_place runs the checks on the
# placed databases with estimated parasitics and ideal clocks.
CHECK_LANE_DEF     := $(LANE)/$(CHECK_STAGE).def
CHECK_TOP_DEF      := $(CHECK_TOP)/$(CHECK_STAGE).def
CHECK_LANE_NETLIST := $(LANE)/$(CHECK_STAGE).v
CHECK_TOP_NETLIST  := $(CHECK_TOP)/$(CHECK_STAGE).v

ifeq ($(CHECK_STAGE),final)
CHECK_LANE_SPEF := $(LANE)/final.spef
CHECK_TOP_SPEF  := $(CHECK_TOP)/final.spef
CHECK_CLOCKS    := propagated
CHECK_ESTIMATES :=
else
CHECK_LANE_SPEF := $(CHECKS)/harq_lane/$(CHECK_STAGE).spef
CHECK_TOP_SPEF  := $(CHECKS)/harq_top/$(CHECK_STAGE).spef
CHECK_CLOCKS    := $(if $(filter 5_place 4_scan_stitch 4_global_place,$(CHECK_STAGE)),ideal,propagated)
CHECK_ESTIMATES := $(CHECK_LANE_SPEF) $(CHECK_TOP_SPEF)
endif

# The databases are read where they stand. No check asks make to rebuild a
# layout stage.

$(CHECKS)/harq_lane/%.spef: scripts/check_flat_estimate.tcl FORCE
	@mkdir -p $(@D)
	@$(call layout,harq_lane,scripts/check_flat_estimate.tcl,$(@D)/estimate.log,CHECK_DATABASE=$(LANE)/$*.odb CHECK_SPEF=$@)

$(CHECKS)/harq_top/%.spef: scripts/check_flat_estimate.tcl FORCE
	@mkdir -p $(@D)
	@$(call layout,harq_top,scripts/check_flat_estimate.tcl,$(@D)/estimate.log,CHECK_DATABASE=$(CHECK_TOP)/$*.odb CHECK_SPEF=$@ \
	  CHECK_LANE_LEF=$(LANE)/harq_lane.lef CHECK_LANE_LIB=$(LANE)/harq_lane_ss.lib)

$(CHECKS)/%.spef: THREADS := $(CHECK_THREADS)

# -----------------------------------------------------------------------------
# Lane utilization and plain channels
# -----------------------------------------------------------------------------
.PHONY: check-utilization check-utilization-bad check-channels check-channels-bad
check-utilization:
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(CHECK_LANE_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_TOOL) scripts/check_utilization.tcl > $(CHECKS)/utilization.log 2>&1; \
	  $(call verdict,UTILIZATION,$(CHECKS)/utilization.log)

check-utilization-bad:
	@mkdir -p $(CHECKS)
	@CHECK_DEF=tests/cases/check_utilization_bad.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_TOOL) scripts/check_utilization.tcl > $(CHECKS)/utilization_bad.log 2>&1; \
	  $(call shows_failure,UTILIZATION,$(CHECKS)/utilization_bad.log,$$?)

check-channels:
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(CHECK_TOP_DEF) CHECK_LANE_LEF=$(CHECK_LEVEL_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_TOOL) scripts/check_channels.tcl > $(CHECKS)/channels.log 2>&1; \
	  $(call verdict,CHANNELS,$(CHECKS)/channels.log)

check-channels-bad:
	@mkdir -p $(CHECKS)
	@CHECK_DEF=tests/cases/check_channels_bad.def CHECK_LANE_LEF=$(CHECK_LEVEL_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_TOOL) scripts/check_channels.tcl > $(CHECKS)/channels_bad.log 2>&1; \
	  $(call shows_failure,CHANNELS,$(CHECKS)/channels_bad.log,$$?)

# -----------------------------------------------------------------------------
# Hold-buffer area and SLVT share, at each level
# -----------------------------------------------------------------------------
.PHONY: check-hold-buffers check-hold-buffers-bad check-slvt check-slvt-bad

# $(call level_check,NAME,SCRIPT,LEVEL,DEF,LOG)
level_check = CHECK_LEVEL=$(3) CHECK_DEF=$(4) CHECK_LANE_LEF=$(CHECK_LEVEL_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(CHECK_TOOL) $(2) > $(5) 2>&1

check-hold-buffers:
	@mkdir -p $(CHECKS)
	@status=0; \
	for level in harq_lane harq_top; do \
	  folder=$(LANE); [ $$level = harq_top ] && folder=$(CHECK_TOP); \
	  $(call level_check,HOLD_BUFFERS,scripts/check_hold_buffers.tcl,$$level,$$folder/$(CHECK_STAGE).def,$(CHECKS)/hold_buffers.$$level.log); \
	  $(call verdict,HOLD_BUFFERS,$(CHECKS)/hold_buffers.$$level.log) || status=1; \
	done; exit $$status

check-hold-buffers-bad:
	@mkdir -p $(CHECKS)
	@$(call level_check,HOLD_BUFFERS,scripts/check_hold_buffers.tcl,harq_lane,tests/cases/check_hold_buffers_bad.def,$(CHECKS)/hold_buffers_bad.log); \
	  $(call shows_failure,HOLD_BUFFERS,$(CHECKS)/hold_buffers_bad.log,$$?)

check-slvt:
	@mkdir -p $(CHECKS)
	@status=0; \
	for level in harq_lane harq_top; do \
	  folder=$(LANE); [ $$level = harq_top ] && folder=$(CHECK_TOP); \
	  $(call level_check,SLVT,scripts/check_slvt.tcl,$$level,$$folder/$(CHECK_STAGE).def,$(CHECKS)/slvt.$$level.log); \
	  $(call verdict,SLVT,$(CHECKS)/slvt.$$level.log) || status=1; \
	done; exit $$status

check-slvt-bad:
	@mkdir -p $(CHECKS)
	@$(call level_check,SLVT,scripts/check_slvt.tcl,harq_lane,tests/cases/check_slvt_bad.def,$(CHECKS)/slvt_bad.log); \
	  $(call shows_failure,SLVT,$(CHECKS)/slvt_bad.log,$$?)

# -----------------------------------------------------------------------------
# Flat timing across the hierarchy
# -----------------------------------------------------------------------------
# Each mode and corner in a session of its own. The functional sessions also
# write the clock arrivals for the tree check.
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
ARRIVALS_func_SS := $(CHECKS)/arrivals.tsv
ARRIVALS_func_FF := $(CHECKS)/arrivals_FF.tsv

# $(call flat_timing,MODE,CORNER,SDC,LANE SPEF,LOG[,MORE ENVIRONMENT])
flat_timing = $(call layout,harq_top,scripts/check_flat_timing.tcl,$(5), \
  CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_CLOCKS=$(CHECK_CLOCKS) \
  CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  CHECK_LANE_SPEF=$(4) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_REPORT=$(basename $(5)).rpt $(6))

.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing: $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat_$(run).log)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  $(call verdict,FLAT_TIMING,$(CHECKS)/flat_$$run.log) || status=1; \
	done; exit $$status

$(CHECKS)/flat_%.log: $(CHECK_ESTIMATES) scripts/check_flat_timing.tcl FORCE
	@mkdir -p $(CHECKS)
	@rm -f $@ $(ARRIVALS_$*)
	-@$(call flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/harq_top.$(word 1,$(subst _, ,$*)).sdc,$(CHECK_LANE_SPEF),$@, \
	  $(if $(ARRIVALS_$*),CHECK_ARRIVALS=$(ARRIVALS_$*)))

$(CHECKS)/flat_%.log: THREADS := $(CHECK_THREADS)

# One session at a time, even under make -j.
$(CHECKS)/flat_func_FF.log: | $(CHECKS)/flat_func_SS.log
$(CHECKS)/flat_shift_SS.log: | $(CHECKS)/flat_func_FF.log
$(CHECKS)/flat_shift_FF.log: | $(CHECKS)/flat_shift_SS.log

# A clock with 600 ps more setup uncertainty, and a lane without its
# parasitics, must both fail.
check-flat-timing-bad: THREADS := $(CHECK_THREADS)
check-flat-timing-bad: $(CHECK_ESTIMATES)
	@mkdir -p $(CHECKS)
	@( $(call flat_timing,func,SS,tests/cases/check_flat_timing_bad.sdc,$(CHECK_LANE_SPEF),$(CHECKS)/flat_bad_period.log) ) \
	  > /dev/null 2>&1; $(call shows_failure,FLAT_TIMING,$(CHECKS)/flat_bad_period.log,$$?)
	@( $(call flat_timing,func,SS,constraints/harq_top.func.sdc,$(CHECKS)/missing/harq_lane.spef,$(CHECKS)/flat_bad_spef.log) ) \
	  > /dev/null 2>&1; $(call shows_failure,FLAT_TIMING,$(CHECKS)/flat_bad_spef.log,$$?)
	@$(foreach case,$(STAGING_ORDER_CASES),$(call staging_order_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case))));)

# The staging flush's order bound: the top with one request register's
# output wire stretched must fail on that register's path, in each direction.
# The wire's resistance and capacitance grow a hundredfold, which puts the
# request's arrival between half its clock's period and the crossing bound of
# a clk_core period, where only the order bound fails.
# case: register:launch clock:capture clock
STAGING_ORDER_CASES   := core_request_q:clk_core:clk_axi axi_request_q:clk_axi:clk_core
STAGING_ORDER_STRETCH ?= 100

# $(call staging_order_case,REGISTER,LAUNCH,CAPTURE)
staging_order_case = python3 scripts/stretch_spef_net.py $(CHECK_TOP_SPEF) $(CHECKS)/flat_bad_$(1).spef 'u_staging\.$(1)' $(STAGING_ORDER_STRETCH) || exit 1; \
  ( $(call flat_timing,func,SS,constraints/harq_top.func.sdc,$(CHECK_LANE_SPEF),$(CHECKS)/flat_bad_$(1).log,CHECK_TOP_SPEF=$(CHECKS)/flat_bad_$(1).spef) ) \
  > /dev/null 2>&1; $(call shows_failure,FLAT_TIMING,$(CHECKS)/flat_bad_$(1).log,$$?); \
  grep -A3 -m1 'Startpoint: u_datapath.u_staging.$(1)' $(CHECKS)/flat_bad_$(1).rpt | grep -q '$(2)' \
    && grep -m1 -A8 'Startpoint: u_datapath.u_staging.$(1)' $(CHECKS)/flat_bad_$(1).rpt | grep -q '$(3)' \
    || { echo "FLAT_TIMING did not fail on the $(1) path"; exit 1; }

# -----------------------------------------------------------------------------
# Clock tree: insertion, skew, entry and the skew schedule
# -----------------------------------------------------------------------------
.PHONY: check-clock-tree check-clock-tree-bad
check-clock-tree: $(CHECKS)/flat_func_SS.log $(CHECKS)/flat_func_FF.log
	@tclsh scripts/check_clock_tree.tcl $(ARRIVALS_func_SS) $(ARRIVALS_func_FF) doc/skew_schedule.rst > $(CHECKS)/clock_tree.log 2>&1; \
	  grep -v '^CLOCK_TREE' $(CHECKS)/clock_tree.log; $(call verdict,CLOCK_TREE,$(CHECKS)/clock_tree.log)

# Each entry case breaks one item of the good pair, and must fail on that
# item.
# $(call clock_entry_case,SS FILE,FF FILE,ITEM)
clock_entry_case = tclsh scripts/check_clock_tree.tcl tests/cases/$(1) tests/cases/$(2) tests/cases/check_clock_tree_schedule.rst \
  > $(CHECKS)/clock_tree_entry.log 2>&1; $(call shows_failure,CLOCK_TREE,$(CHECKS)/clock_tree_entry.log,$$?); \
  grep -E '^  FAIL  $(3)' $(CHECKS)/clock_tree_entry.log || { echo "CLOCK_TREE failed without the item '$(3)'"; exit 1; }

# A tree over its limits, and a schedule with an offset over 150 ps and one
# on a grant register. Then the clock entry: lanes behind the top, a late top
# flip-flop, lane clock ports apart and an llr capture register off the mean.
check-clock-tree-bad:
	@mkdir -p $(CHECKS)
	@tclsh scripts/check_clock_tree.tcl tests/cases/check_clock_tree_bad.tsv tests/cases/check_clock_tree_entry_FF.tsv \
	  tests/cases/check_clock_tree_bad_schedule.rst > $(CHECKS)/clock_tree_bad.log 2>&1; \
	  $(call shows_failure,CLOCK_TREE,$(CHECKS)/clock_tree_bad.log,$$?)
	@tclsh scripts/check_clock_tree.tcl tests/cases/check_clock_tree_entry_SS.tsv tests/cases/check_clock_tree_entry_FF.tsv \
	  tests/cases/check_clock_tree_schedule.rst > $(CHECKS)/clock_tree_good.log 2>&1; \
	  $(call verdict,CLOCK_TREE,$(CHECKS)/clock_tree_good.log)
	@$(call clock_entry_case,check_clock_tree_lanes_late_SS.tsv,check_clock_tree_entry_FF.tsv,SS lane flip-flops ahead)
	@$(call clock_entry_case,check_clock_tree_entry_SS.tsv,check_clock_tree_top_late_FF.tsv,FF latest top flip-flop)
	@$(call clock_entry_case,check_clock_tree_lane_ports_SS.tsv,check_clock_tree_entry_FF.tsv,SS lane clk_core ports)
	@$(call clock_entry_case,check_clock_tree_entry_SS.tsv,check_clock_tree_llr_FF.tsv,FF llr capture registers)

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
# The lane's chains alone, then every chain of the chip through the top's
# ports. The trace and the bench come from the netlist and the stitch's
# order file.
.PHONY: check-scan check-scan-bad

# $(call scan_shift,NAME,TRACE ARGUMENTS,MACRO MODELS)
scan_shift = rm -rf $(CHECKS)/scan_$(1); mkdir -p $(CHECKS)/scan_$(1); \
  python3 scripts/check_scan.py $(2) --out $(CHECKS)/scan_$(1) > $(CHECKS)/scan_$(1)/trace.log 2>&1; \
  cat $(CHECKS)/scan_$(1)/trace.log; \
  printf '%s\n' $(abspath $(CELL_MODELS) $(3)) $(abspath $(CHECKS)/scan_$(1))/netlist*.v \
    $(abspath $(CHECKS)/scan_$(1)/scan_shift_tb.sv) > $(CHECKS)/scan_$(1)/files.f; \
  ( cd $(CHECKS)/scan_$(1) && $(call simulate_netlist,files.f,scan_shift_tb,shift.log) ); \
  grep -E '^SCAN_SHIFT' $(CHECKS)/scan_$(1)/shift.log | tail -20 || echo "SCAN_SHIFT FAIL no verdict"; \
  if grep -q '^SCAN_TRACE PASS' $(CHECKS)/scan_$(1)/trace.log && grep -q '^SCAN_SHIFT PASS' $(CHECKS)/scan_$(1)/shift.log; \
  then echo "SCAN PASS $(1)"; else echo "SCAN FAIL $(1)"; false; fi

check-scan: check-scan-lane check-scan-top

.PHONY: check-scan-lane check-scan-top
check-scan-lane check-scan-top check-scan-bad: THREADS := $(CHECK_THREADS)

check-scan-lane:
	$(need_simulator)
	@$(call scan_shift,harq_lane,--top harq_lane --netlist $(CHECK_LANE_NETLIST) --chains $(LANE)/scan_order.txt,)

check-scan-top:
	$(need_simulator)
	@$(call scan_shift,harq_top,--top harq_top --netlist $(CHECK_TOP_NETLIST) --chains $(CHECK_TOP)/scan_order.txt \
	  --lane-netlist $(CHECK_LANE_NETLIST) --lane-chains $(LANE)/scan_order.txt,$(wildcard sim/macros/*.sv))

# Two links swapped, and one chain cut, in a small stitched netlist whose
# good copy passes.
check-scan-bad:
	$(need_simulator)
	@for case in check_scan_example check_scan_example_swapped check_scan_example_cut; do \
	  ( $(call scan_shift,$$case,--top scan_example --netlist tests/cases/$$case.v --chains tests/cases/check_scan_example.chains,) ) \
	    > $(CHECKS)/$$case.log 2>&1; status=$$?; \
	  if [ $$case = check_scan_example ]; then $(call verdict,SCAN,$(CHECKS)/$$case.log) || exit 1; \
	  else $(call shows_failure,SCAN,$(CHECKS)/$$case.log,$$status); fi; \
	done

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------
# Each level's RTL from an unknown state, with the simulator's cell model of
# the clock gate and the SRAM models.
.PHONY: check-reset-xcheck check-reset-xcheck-bad

# $(call reset_xcheck,NAME,RTL FOLDER,FILE LIST,BENCH,TOP)
reset_xcheck = rm -rf $(CHECKS)/xcheck_$(1); mkdir -p $(CHECKS)/xcheck_$(1); \
  printf '%s\n' $(abspath sim/cells/ICGx1_ASAP7_75t_R.sv $(wildcard sim/macros/*.sv)) \
    $(patsubst rtl/%,$(abspath $(2))/%,$(3)) $(abspath $(4)) > $(CHECKS)/xcheck_$(1)/files.f; \
  ( cd $(CHECKS)/xcheck_$(1) && $(call simulate,files.f,$(5),xcheck.log) ); \
  grep -E '^XCHECK' $(CHECKS)/xcheck_$(1)/xcheck.log || echo "XCHECK FAIL no verdict"; \
  grep -q '^XCHECK PASS' $(CHECKS)/xcheck_$(1)/xcheck.log

CHECK_LANE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/harq_lane.json'))['files']))")
CHECK_TOP_RTL  = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/harq_top.json'))['files']))")

# The top's RTL folder, which the ECO's checks point at its patched copy
CHECK_TOP_RTL_DIR ?= rtl

check-reset-xcheck check-reset-xcheck-bad: THREADS := $(CHECK_THREADS)

check-reset-xcheck:
	$(need_simulator)
	@$(call reset_xcheck,harq_lane,rtl,$(CHECK_LANE_RTL),tb/xcheck/lane_xcheck_tb.sv,lane_xcheck_tb)
	@$(call reset_xcheck,harq_top,$(CHECK_TOP_RTL_DIR),$(CHECK_TOP_RTL),tb/xcheck/top_xcheck_tb.sv,top_xcheck_tb)

# The lane's RTL, copied, with one reset term removed.
check-reset-xcheck-bad:
	$(need_simulator)
	@rm -rf $(CHECKS)/xcheck_bad_rtl && mkdir -p $(CHECKS)/xcheck_bad_rtl && cp -r rtl $(CHECKS)/xcheck_bad_rtl/
	@cd $(CHECKS)/xcheck_bad_rtl && patch -s -p1 < $(abspath tests/cases/check_reset_xcheck_bad.patch)
	@( $(call reset_xcheck,bad,$(CHECKS)/xcheck_bad_rtl/rtl,$(CHECK_LANE_RTL),tb/xcheck/lane_xcheck_tb.sv,lane_xcheck_tb) ) \
	  > $(CHECKS)/xcheck_bad.log 2>&1; $(call shows_failure,XCHECK,$(CHECKS)/xcheck_bad.log,$$?)

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
OWN_CHECKS := check-utilization check-channels check-hold-buffers check-slvt check-flat-timing \
              check-clock-tree check-floorplan-final check-scan check-reset-xcheck

.PHONY: checks checks-bad
checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

checks-bad: $(addsuffix -bad,$(OWN_CHECKS))
