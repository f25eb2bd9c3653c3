# =============================================================================
# tools.mk : commands of the synthesis, layout, simulation and equivalence tools
# =============================================================================

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

THREADS      ?= 4

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,MACRO_LIBS,MACRO_LEFS,BLACKBOXES)
synthesize = env SYNTH_TOP=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
  SYNTH_MACRO_LIBS="$(5)" SYNTH_MACRO_LEFS="$(6)" SYNTH_BLACKBOXES="$(7)" \
  SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(SYNTH_TOOL) tools/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# $(call layout,LEVEL,SCRIPT,LOG[,EXTRA ENVIRONMENT])
# The flow's hook points run the layout tool's own commands from layout_hooks.tcl.
layout = env FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=tools/layout_hooks.tcl $(4) \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(3) $(2) > /dev/null \
  || { tail -20 $(3); exit 1; }

# The functional ECO's own commands, sourced by its patch stage alone, so
# that the frozen stages' inputs stay as they are.
ECO_HOOKS := tools/eco_hooks.tcl

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# $(call prove,JOB_FOLDER): the job folder holds job.yaml and its inputs below it.
prove = cd $(1) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1 \
  || { tail -20 equivalence.log; exit 1; }

# -----------------------------------------------------------------------------
# Versions
# -----------------------------------------------------------------------------
tool_versions = { $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; \
  $(SIM_TOOL) --version; $(EQUIV_TOOL) --version; } 2>&1 | grep -v '^generated-by'

# $(call equivalence_job,JOB_DIR,TOP,FILE_LIST,NETLIST,STAGES,CLOCKS,LIBS,SCAN_OUTPUTS[,BOXES])
# The checker refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with its inputs one folder below.
# The RTL ties the scan outputs low and the stitched netlist drives them from
# the chains, so they leave both sides (--remove-port, and a copy of the
# netlist without them); scan_en is held at 0. The reference holds an x where
# the lane's head queue is read past its 12 entries (an index that the queue's
# wrap never reaches, listed in reference.found), so an x of the reference may
# take any value (golden_x: dont_care); the pass line names both. Modules
# named in BOXES, such as a hardened level or an SRAM, are compared at their
# pins.
define equivalence_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(2) $(foreach l,$(7),--lib $(l)) $(foreach p,$(8),--remove-port $(p)) $(foreach b,$(9),--blackbox $(b)) -f $(3) -o $(1)/in/reference.v --findings $(1)/in/reference.found > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	python3 scripts/drop_output_port.py $(4) $(1)/in/netlist.v $(2) $(8)
	cp -r $(5) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(7),'$(l)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(6))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'eqcheck.json'"; } > $(1)/job.yaml
endef

empty :=
space := $(empty) $(empty)
comma := ,

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,LOG): RTL in four states
simulate = $(SIM_TOOL) sim --threads $(THREADS) -f $(1) --top $(2) > $(3) 2>&1
# $(call simulate_netlist,FILE_LIST,TOP,LOG): a netlist with the kit's cell models
simulate_netlist = $(SIM_TOOL) sim --threads $(THREADS) -nospecify -f $(1) --top $(2) > $(3) 2>&1
# $(call simulate_run,FILE_LIST,TOP,LOG,PLUSARGS): one bench run, built and run on one thread
simulate_run = $(SIM_TOOL) sim --threads 1 --build-threads 1 -f $(1) --top $(2) $(4) > $(3) 2>&1
