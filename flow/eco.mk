# =============================================================================
# eco.mk : functional ECO of the routed top
# =============================================================================
# Included after the flow's makefiles, whose folders, stamps and macros it uses.

ECO       := $(BUILD)/harq_top_eco
ECO_SRC   := $(ECO)/src
ECO_PATCH := eco/harq_top.patch

# The routed top of the frozen release, unchanged: final.def names it, and
# final.odb, written beside it, is the database that the ECO edits.
ECO_START := $(TOP)/final.def

ECO_COPIED := $(sort $(shell find rtl tb model -type f)) designs/harq_top.json

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------
# The patch must apply exactly: no fuzz, and no hunk rejected or already in.
$(ECO)/src.stamp: $(ECO_PATCH) $(ECO_COPIED) FORCE
	$(stamp)

$(ECO)/rtl.sums: $(ECO)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb model $(ECO_SRC)/
	cp designs/harq_top.json $(ECO_SRC)/designs/
	cd $(ECO_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(abspath $(ECO_PATCH)) > $(abspath $(ECO))/patch.log 2>&1 || { cat $(ECO)/patch.log; exit 1; }
	@cat $(ECO)/patch.log
	@{ echo $(ECO_SRC)/rtl/common/harq_pkg.sv; \
	   for folder in common lane top; do \
	     ls $(ECO_SRC)/rtl/$$folder/*.sv | LC_ALL=C sort | grep -v '/harq_pkg\.sv$$'; \
	   done; } > $(ECO)/sources.f
	@sha256sum $(ECO)/sources.f $$(cat $(ECO)/sources.f) > $@

# -----------------------------------------------------------------------------
# Synthesis of the patched top
# -----------------------------------------------------------------------------
# The same script and settings as the frozen top's, so that every register
# keeps its name. The logic around a change comes out mapped anew, which is
# why the cones are compared by function.
$(ECO)/synth.stamp: $(ECO)/rtl.sums tools/synth.tcl constraints/harq_top.sdc constraints/harq_top.func.sdc \
                    $(LANE_VIEWS) FORCE
	$(stamp)

$(ECO)/synth.v: $(ECO)/synth.stamp
	$(call synthesize,harq_top,$(ECO)/sources.f,constraints/harq_top.func.sdc,$(ECO),$(LANE)/harq_lane_ss.lib $(MACRO_LIBS),$(LANE)/harq_lane.lef $(MACRO_LEFS),harq_lane)

# -----------------------------------------------------------------------------
# Changed cones
# -----------------------------------------------------------------------------
# The netlist of the routed top comes with its DEF, from the finishing stage.
$(TOP)/final.v $(TOP)/final.odb: $(TOP)/final.def ;

ECO_LEFS := $(filter-out %asap7_tech_1x_201209.lef,$(CELL_LEFS)) $(MACRO_LEFS) $(LANE)/harq_lane.lef

# Besides the cone patch, the new netlist with the routed top's scan, for a
# layout tool that patches the design by itself.
$(ECO)/cones.stamp: $(TOP)/synth.v $(ECO)/synth.v $(TOP)/final.v scripts/eco_cones.py $(LANE)/harq_lane.lef FORCE
	$(stamp)

$(ECO)/cones.tcl $(ECO)/scan_synth.v &: $(ECO)/cones.stamp
	python3 scripts/eco_cones.py --base $(TOP)/synth.v --new $(ECO)/synth.v --layout $(TOP)/final.v \
	  --liberty $(SS_LIBS) --lef $(ECO_LEFS) --out $(ECO)/cones.tcl --scan-netlist $(ECO)/scan_synth.v \
	  --report $(ECO)/cones.rpt > $(ECO)/cones.log 2>&1 || { tail -20 $(ECO)/cones.log; exit 1; }
	@sed -n '/^changed endpoints/p' $(ECO)/cones.rpt

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The patch and the repair on global routes, then the repair on extracted
# wires, then the finishing stage as at the frozen top.
ECO_LAYOUT_INPUTS := $(FLOW_SCRIPTS) flow/harq_top.cfg.tcl constraints/harq_top.sdc constraints/harq_top.func.sdc \
                     tools/layout_hooks.tcl
ECO_LAYOUT := $(REPAIR_CORNERS) FLOW_RESULTS=$(ECO)

$(ECO)/1_function.stamp: $(ECO_START) $(ECO)/cones.tcl $(ECO)/scan_synth.v flow/eco_function.tcl flow/eco_patch.tcl flow/eco_scan.tcl \
                        $(ECO_HOOKS) $(ECO_LAYOUT_INPUTS) FORCE
	$(stamp)
$(ECO)/1_function.odb: $(ECO)/1_function.stamp
	$(call layout,harq_top,flow/eco_function.tcl,$(ECO)/1_function.log,$(ECO_LAYOUT) FLOW_START=$(TOP)/final.odb \
	  FLOW_PATCH=$(ECO)/cones.tcl FLOW_NETLIST=$(ECO)/scan_synth.v $(if $(ECO_HOOKS),FLOW_ECO_HOOKS=$(ECO_HOOKS)))

$(ECO)/2_repair.stamp: $(ECO)/1_function.odb flow/eco_function_repair.tcl $(ECO_LAYOUT_INPUTS) FORCE
	$(stamp)
$(ECO)/2_repair.odb: $(ECO)/2_repair.stamp
	$(call layout,harq_top,flow/eco_function_repair.tcl,$(ECO)/2_repair.log,$(ECO_LAYOUT))
	@cat $(ECO)/eco.rpt

$(ECO)/final.stamp: $(ECO)/2_repair.odb flow/finish.tcl $(ECO_LAYOUT_INPUTS) FORCE
	$(stamp)
$(ECO)/final.def: $(ECO)/final.stamp
	$(call layout,harq_top,flow/finish.tcl,$(ECO)/final.log,$(ECO_LAYOUT) FLOW_SOURCE=2_repair)
$(ECO)/final.v $(ECO)/final.odb: $(ECO)/final.def ;

$(ECO)/final.gds: $(ECO)/final.def $(LANE)/final.gds flow/merge_gds.py
	$(call merge_gds,$<,$@,$(MACRO_LEFS) $(LANE)/harq_lane.lef,$(LANE)/final.gds)

# The cells that the patch swept from the start and the registers that it
# added, as the sign-off configuration's exceptions to the frozen placement
# and clock tree. The configuration includes a committed copy, so that CI
# can read it without the layout, and the stage fails when the two differ.
ECO_FROZEN := signoff/harq_top_eco.frozen.toml

$(ECO)/frozen.toml: $(ECO)/1_function.odb $(ECO)/final.def flow/eco.mk
	@{ echo "# Written by make eco (flow/eco.mk): cells of the frozen top swept as dead logic, and new registers"; \
	   echo "frozen.except = ["; \
	   cat $(ECO)/eco_removed.tsv $(ECO)/eco_registers.tsv | awk -F '\t' '{ printf "  \047%s\047,\n", $$1 }'; \
	   echo "]"; } > $@

# -----------------------------------------------------------------------------
# Equivalence of the patched layout with the patched RTL
# -----------------------------------------------------------------------------
# As the lane's proof, with the lanes as boxes and every clock of the top.
# The netlist is the repair stage's without fillers, decaps and taps, since
# the finishing stage adds no logic.
ECO_EQUIV := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/harq_top_eco/equivalence

$(ECO)/equivalence.pass: $(ECO)/final.def $(ECO)/synth.v tools/tools.mk scripts/drop_output_port.py
	$(call equivalence_job,$(ECO_EQUIV),harq_top,$(ECO)/sources.f,$(ECO)/2_repair.v,$(ECO)/stages,clk_core clk_dem clk_axi clk_fab,$(SS_LIBS) $(MACRO_LIBS),scan_out,harq_lane)
	$(call prove,$(ECO_EQUIV))
	@tail -1 $(ECO_EQUIV)/equivalence.log
	@touch $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: eco eco-equivalence signoff-eco
# The patch stage stitches the new scan flip-flops into the routed chains and
# writes the order that it traces from the database.
$(ECO)/scan_order.txt $(ECO)/scan_chains.tsv: $(ECO)/1_function.odb ;

eco: $(ECO)/final.def $(ECO)/final.gds $(ECO)/frozen.toml $(ECO)/scan_order.txt
	@cmp -s $(ECO)/frozen.toml $(ECO_FROZEN) \
	  || { echo "$(ECO_FROZEN) differs from the ECO's $(ECO)/frozen.toml: copy it over after checking the list"; exit 1; }
eco-equivalence: $(ECO)/equivalence.pass

# Whole sign-off of the patched top, after the lane's own run, whose report
# the levels check reads.
SIGNOFF_ECO := $(BUILD)/so_top_eco_full

signoff-eco: eco $(ECO)/equivalence.pass $(LANE)/harq_lane_tt.lib $(LANE)/harq_lane_ff.lib
	signoff run signoff/harq_top_eco.toml --record --out $(SIGNOFF_ECO) > $(BUILD)/so_top_eco_full.log 2>&1; \
	  status=$$?; tail -3 $(BUILD)/so_top_eco_full.log; exit $$status

# -----------------------------------------------------------------------------
# Own checks of the ECO'd top
# -----------------------------------------------------------------------------
# The same checks with the top's folder on the ECO and the four-state reset
# simulation on the patched RTL. The lane is the frozen one.
.PHONY: checks-eco
checks-eco: eco
	$(MAKE) --no-print-directory checks CHECK_TOP=$(ECO) CHECKS=$(BUILD)/own_checks_eco CHECK_TOP_RTL_DIR=$(ECO_SRC)/rtl

# -----------------------------------------------------------------------------
# Hand-off views of the ECO'd top
# -----------------------------------------------------------------------------
# The same scripts as the frozen top's views, with the ECO's folder as the
# results. Each corner and mode in a session of its own.
ECO_HANDOFF := $(HANDOFF)/harq_top_eco
ECO_VIEW_INPUTS := $(ECO)/final.def flow/abstract.tcl flow/handoff.tcl $(FLOW_SCRIPTS) flow/harq_top.cfg.tcl \
                   constraints/harq_top.sdc constraints/harq_top.func.sdc constraints/harq_top.shift.sdc

$(ECO)/views.stamp: $(ECO_VIEW_INPUTS) FORCE
	$(stamp)

$(ECO)/harq_top.lef $(ECO)/harq_top_ss.lib &: $(ECO)/views.stamp
	$(call layout,harq_top,flow/abstract.tcl,$(ECO)/abstract_ss.log,FLOW_CORNER=SS FLOW_RESULTS=$(ECO))
$(ECO)/harq_top_tt.lib: $(ECO)/views.stamp
	$(call layout,harq_top,flow/abstract.tcl,$(ECO)/abstract_tt.log,FLOW_CORNER=TT FLOW_RESULTS=$(ECO))
$(ECO)/harq_top_ff.lib: $(ECO)/views.stamp
	$(call layout,harq_top,flow/abstract.tcl,$(ECO)/abstract_ff.log,FLOW_CORNER=FF FLOW_RESULTS=$(ECO))

$(ECO_HANDOFF)/harq_top.v $(ECO_HANDOFF)/harq_top_physical.v &: $(ECO)/views.stamp
	@mkdir -p $(ECO_HANDOFF)
	$(call layout,harq_top,flow/handoff.tcl,$(ECO_HANDOFF)/netlist.log,FLOW_VIEW=netlist FLOW_RESULTS=$(ECO) FLOW_HANDOFF=$(ECO_HANDOFF))

$(ECO_HANDOFF)/harq_top_%.spef: $(ECO)/views.stamp
	@mkdir -p $(ECO_HANDOFF)
	$(call layout,harq_top,flow/handoff.tcl,$(ECO_HANDOFF)/spef_$*.log,FLOW_VIEW=spef FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_RESULTS=$(ECO) FLOW_HANDOFF=$(ECO_HANDOFF))

$(ECO_HANDOFF)/harq_top_%.sdc: $(ECO)/views.stamp $(ECO_HANDOFF)/harq_top_ss.spef
	$(call layout,harq_top,flow/handoff.tcl,$(ECO_HANDOFF)/sdc_$*.log,FLOW_VIEW=sdc FLOW_MODE=$* FLOW_CORNERS="SS TT FF" FLOW_RESULTS=$(ECO) FLOW_HANDOFF=$(ECO_HANDOFF))

$(ECO_HANDOFF)/harq_top.odb: $(ECO)/final.def
	@mkdir -p $(@D)
	cp $(ECO)/final.odb $@
$(ECO_HANDOFF)/harq_top.def: $(ECO)/final.def
	@mkdir -p $(@D)
	cp $< $@
$(ECO_HANDOFF)/harq_top.gds: $(ECO)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO_HANDOFF)/harq_top.lef: $(ECO)/harq_top.lef
	@mkdir -p $(@D)
	cp $< $@
$(ECO_HANDOFF)/harq_top_%.lib: $(ECO)/harq_top_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/manifest.txt: $(addprefix $(ECO_HANDOFF)/harq_top,.odb .gds .def .lef _ss.lib _tt.lib _ff.lib \
                               .v _physical.v _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc)
	@{ printf '%-22s %-24s %s\n' View File Source; \
	   printf '%-22s %-24s %s\n' database harq_top.odb "$(ECO)/final.odb, the ECO of $(TOP)/final.odb"; \
	   printf '%-22s %-24s %s\n' layout harq_top.gds "$(ECO)/final.gds, the DEF merged with the cells' layouts"; \
	   printf '%-22s %-24s %s\n' "placed and routed" harq_top.def "$(ECO)/final.def"; \
	   printf '%-22s %-24s %s\n' abstract harq_top.lef "$(ECO)/harq_top.lef, flow/abstract.tcl"; \
	   for corner in ss tt ff; do \
	     printf '%-22s %-24s %s\n' "timing $$corner" harq_top_$$corner.lib "$(ECO)/harq_top_$$corner.lib, flow/abstract.tcl"; \
	   done; \
	   printf '%-22s %-24s %s\n' netlist harq_top.v "final.odb without fillers, decaps and taps, flow/handoff.tcl"; \
	   printf '%-22s %-24s %s\n' "physical netlist" harq_top_physical.v "final.odb, flow/handoff.tcl"; \
	   for corner in ss tt ff; do \
	     printf '%-22s %-24s %s\n' "parasitics $$corner" harq_top_$$corner.spef "final.odb extracted, flow/handoff.tcl"; \
	   done; \
	   for mode in func shift; do \
	     printf '%-22s %-24s %s\n' "constraints $$mode" harq_top_$$mode.sdc "constraints/harq_top.$$mode.sdc after the tree, flow/handoff.tcl"; \
	   done; } > $@
	@cat $@

.PHONY: handoff-eco
handoff-eco: $(ECO_HANDOFF)/manifest.txt

# -----------------------------------------------------------------------------
# Layout picture of the ECO'd top
# -----------------------------------------------------------------------------
doc/figures/harq_top_eco.png: $(ECO)/final.gds $(ECO)/final.def $(MACRO_LEFS) $(LANE)/harq_lane.lef flow/picture.py
	$(call picture,$<,$(ECO)/final.def,$(MACRO_LEFS) $(LANE)/harq_lane.lef,harq_top after the release 1.4 ECO)

pictures: doc/figures/harq_top_eco.png
