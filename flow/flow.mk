# =============================================================================
# flow.mk : synthesis, floorplan, grid, scan swap and placement
# =============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build

LANE         := $(BUILD)/harq_lane
TOP          := $(BUILD)/harq_top

COMMON_SOURCES := rtl/common/harq_pkg.sv $(filter-out rtl/common/harq_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_SOURCES   ?= $(sort $(wildcard rtl/lane/*.sv))
TOP_SOURCES    ?= $(sort $(wildcard rtl/top/*.sv))

FLOW_SCRIPTS := flow/setup.tcl
MACRO_DIR    := $(PLATFORM_DIR)/lef
MACRO_LIBS   := $(foreach m,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
MACRO_LEFS   := $(foreach m,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(MACRO_DIR)/$(m).lef)
LANE_VIEWS   := $(LANE)/harq_lane.lef $(LANE)/harq_lane_ss.lib

.PHONY: FORCE
FORCE:

# Stage results are kept even where make sees them as intermediate.
.SECONDARY:

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stamp holds the tool versions and the sums of a stage's inputs, and is
# rewritten only when they change, so a stage runs again on new content and
# never on new dates alone.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(PLATFORM_DIR)"; $(tool_versions); sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

# File lists, rewritten only when the list itself changes.
$(LANE)/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(COMMON_SOURCES) $(LANE_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(COMMON_SOURCES) $(LANE_SOURCES) $(TOP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(LANE)/synth.stamp: $(LANE)/sources.f $(COMMON_SOURCES) $(LANE_SOURCES) tools/synth.tcl \
                     constraints/harq_lane.sdc constraints/harq_lane.func.sdc FORCE
	$(stamp)

$(LANE)/synth.v: $(LANE)/synth.stamp
	$(call synthesize,harq_lane,$(LANE)/sources.f,constraints/harq_lane.func.sdc,$(LANE),,,)

$(TOP)/synth.stamp: $(TOP)/sources.f $(COMMON_SOURCES) $(LANE_SOURCES) $(TOP_SOURCES) tools/synth.tcl \
                    constraints/harq_top.sdc constraints/harq_top.func.sdc $(LANE_VIEWS) FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,harq_top,$(TOP)/sources.f,constraints/harq_top.func.sdc,$(TOP),$(LANE)/harq_lane_ss.lib $(MACRO_LIBS),$(LANE)/harq_lane.lef $(MACRO_LEFS),harq_lane)

# -----------------------------------------------------------------------------
# Layout stages, alike at both levels
# -----------------------------------------------------------------------------
LAYOUT_INPUTS = $(FLOW_SCRIPTS) flow/%.cfg.tcl constraints/%.sdc constraints/%.func.sdc

$(BUILD)/%/1_floorplan.stamp: $(BUILD)/%/synth.v flow/floorplan.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.stamp
	$(call layout,$*,flow/floorplan.tcl,$(BUILD)/$*/1_floorplan.log)

$(BUILD)/%/2_pdn.stamp: $(BUILD)/%/1_floorplan.odb flow/pdn.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/2_pdn.odb: $(BUILD)/%/2_pdn.stamp
	$(call layout,$*,flow/pdn.tcl,$(BUILD)/$*/2_pdn.log)

$(BUILD)/%/3_scan.stamp: $(BUILD)/%/2_pdn.odb flow/scan_swap.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/3_scan.odb: $(BUILD)/%/3_scan.stamp
	$(call layout,$*,flow/scan_swap.tcl,$(BUILD)/$*/3_scan.log)

$(BUILD)/%/4_global_place.stamp: $(BUILD)/%/3_scan.odb flow/global_place.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/4_global_place.odb: $(BUILD)/%/4_global_place.stamp
	$(call layout,$*,flow/global_place.tcl,$(BUILD)/$*/4_global_place.log)

$(BUILD)/%/4_scan_stitch.stamp: $(BUILD)/%/4_global_place.odb flow/scan_stitch.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/4_scan_stitch.odb: $(BUILD)/%/4_scan_stitch.stamp
	$(call layout,$*,flow/scan_stitch.tcl,$(BUILD)/$*/4_scan_stitch.log)

$(BUILD)/%/5_place.stamp: $(BUILD)/%/4_scan_stitch.odb flow/place.tcl tools/layout_hooks.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/5_place.odb: $(BUILD)/%/5_place.stamp
	$(call layout,$*,flow/place.tcl,$(BUILD)/$*/5_place.log)

# The top's floorplan places the lane's abstract, and the stages from the
# tree on also time it at FF.
$(TOP)/1_floorplan.stamp: $(LANE_VIEWS) $(LANE)/harq_lane_tt.lib $(LANE)/harq_lane_ff.lib

# -----------------------------------------------------------------------------
# Lane abstract for the top
# -----------------------------------------------------------------------------
# From the routed lane, one corner a session, from constraints without the
# driving cell.
$(LANE)/abstract.stamp: $(LANE)/final.def flow/abstract.tcl $(FLOW_SCRIPTS) flow/harq_lane.cfg.tcl \
                        constraints/harq_lane.sdc constraints/harq_lane.func.sdc FORCE
	$(stamp)
$(LANE)/harq_lane.lef $(LANE)/harq_lane_ss.lib &: $(LANE)/abstract.stamp
	$(call layout,harq_lane,flow/abstract.tcl,$(LANE)/abstract_ss.log,FLOW_CORNER=SS)

# The typical and fast views, each in a session of its own.
$(LANE)/harq_lane_tt.lib: $(LANE)/abstract.stamp
	$(call layout,harq_lane,flow/abstract.tcl,$(LANE)/abstract_tt.log,FLOW_CORNER=TT)
$(LANE)/harq_lane_ff.lib: $(LANE)/abstract.stamp
	$(call layout,harq_lane,flow/abstract.tcl,$(LANE)/abstract_ff.log,FLOW_CORNER=FF)

# -----------------------------------------------------------------------------
# Top views for hand-off
# -----------------------------------------------------------------------------
# As the lane's, one corner a session.
$(TOP)/abstract.stamp: $(TOP)/final.def flow/abstract.tcl $(FLOW_SCRIPTS) flow/harq_top.cfg.tcl \
                       constraints/harq_top.sdc constraints/harq_top.func.sdc FORCE
	$(stamp)
$(TOP)/harq_top.lef $(TOP)/harq_top_ss.lib &: $(TOP)/abstract.stamp
	$(call layout,harq_top,flow/abstract.tcl,$(TOP)/abstract_ss.log,FLOW_CORNER=SS)
$(TOP)/harq_top_tt.lib: $(TOP)/abstract.stamp
	$(call layout,harq_top,flow/abstract.tcl,$(TOP)/abstract_tt.log,FLOW_CORNER=TT)
$(TOP)/harq_top_ff.lib: $(TOP)/abstract.stamp
	$(call layout,harq_top,flow/abstract.tcl,$(TOP)/abstract_ff.log,FLOW_CORNER=FF)

# Each level's views are collected in a folder of their own. Netlists,
# parasitics and constraints are written from the final database, each
# corner's parasitics and each mode's constraints in a session of their own.
HANDOFF := $(BUILD)/handoff

# $(call handoff_spef,LEVEL,CORNER,LIBRARY CORNER)
define handoff_spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF)/$(1)/handoff.stamp
	$$(call layout,$(1),flow/handoff.tcl,$(HANDOFF)/$(1)/spef_$(2).log,FLOW_VIEW=spef FLOW_CORNER=$(3) FLOW_HANDOFF=$(HANDOFF)/$(1))
endef

# $(call handoff_sdc,LEVEL,MODE)
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF)/$(1)/handoff.stamp $(HANDOFF)/$(1)/$(1)_ss.spef
	$$(call layout,$(1),flow/handoff.tcl,$(HANDOFF)/$(1)/sdc_$(2).log,FLOW_VIEW=sdc FLOW_MODE=$(2) FLOW_CORNERS="SS TT FF" FLOW_HANDOFF=$(HANDOFF)/$(1))
endef

# $(call handoff_level,LEVEL,FINAL STAGE VARIABLE)
define handoff_level
$(HANDOFF)/$(1)/handoff.stamp: $(BUILD)/$(1)/final.def flow/handoff.tcl $(FLOW_SCRIPTS) flow/$(1).cfg.tcl \
                               constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc FORCE
	$$(stamp)

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v &: $(HANDOFF)/$(1)/handoff.stamp
	$$(call layout,$(1),flow/handoff.tcl,$(HANDOFF)/$(1)/netlist.log,FLOW_VIEW=netlist FLOW_HANDOFF=$(HANDOFF)/$(1))

$(call handoff_spef,$(1),ss,SS)
$(call handoff_spef,$(1),tt,TT)
$(call handoff_spef,$(1),ff,FF)
$(call handoff_sdc,$(1),func)
$(call handoff_sdc,$(1),shift)

$(HANDOFF)/$(1)/$(1).odb: $(BUILD)/$(1)/final.def
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.odb $$@
$(HANDOFF)/$(1)/$(1).def: $(BUILD)/$(1)/final.def
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/$(1),.odb .gds .def .lef _ss.lib _tt.lib _ff.lib \
                                .v _physical.v _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc)
	@{ printf '%-22s %-24s %s\n' View File Source; \
	   printf '%-22s %-24s %s\n' database $(1).odb "$(BUILD)/$(1)/final.odb, from $$($(2)).odb"; \
	   printf '%-22s %-24s %s\n' layout $(1).gds "$(BUILD)/$(1)/final.gds, the DEF merged with the cells' layouts"; \
	   printf '%-22s %-24s %s\n' "placed and routed" $(1).def "$(BUILD)/$(1)/final.def"; \
	   printf '%-22s %-24s %s\n' abstract $(1).lef "$(BUILD)/$(1)/$(1).lef, flow/abstract.tcl"; \
	   for corner in ss tt ff; do \
	     printf '%-22s %-24s %s\n' "timing $$$$corner" $(1)_$$$$corner.lib "$(BUILD)/$(1)/$(1)_$$$$corner.lib, flow/abstract.tcl"; \
	   done; \
	   printf '%-22s %-24s %s\n' netlist $(1).v "final.odb without fillers, decaps and taps, flow/handoff.tcl"; \
	   printf '%-22s %-24s %s\n' "physical netlist" $(1)_physical.v "final.odb, flow/handoff.tcl"; \
	   for corner in ss tt ff; do \
	     printf '%-22s %-24s %s\n' "parasitics $$$$corner" $(1)_$$$$corner.spef "final.odb extracted, flow/handoff.tcl"; \
	   done; \
	   for mode in func shift; do \
	     printf '%-22s %-24s %s\n' "constraints $$$$mode" $(1)_$$$$mode.sdc "constraints/$(1).$$$$mode.sdc after the tree, flow/handoff.tcl"; \
	   done; } > $$@
	@cat $$@
endef

$(eval $(call handoff_level,harq_lane,FINAL_STAGE))
$(eval $(call handoff_level,harq_top,TOP_FINAL_STAGE))

.PHONY: handoff
handoff: $(HANDOFF)/harq_lane/manifest.txt $(HANDOFF)/harq_top/manifest.txt

# -----------------------------------------------------------------------------
# Stage checks
# -----------------------------------------------------------------------------
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, on a placed database.
$(BUILD)/%/check_stage.pass: $(BUILD)/%/4_global_place.odb flow/check_stage.tcl $(LAYOUT_INPUTS)
	$(call layout,$*,flow/check_stage.tcl,$(BUILD)/$*/check_stage.log,FLOW_STAGE=4_global_place)
	@touch $@

.PHONY: synth floorplan pdn scan global-place place abstract
synth:        $(LANE)/synth.v
floorplan:    $(LANE)/1_floorplan.odb
pdn:          $(LANE)/2_pdn.odb
scan:         $(LANE)/3_scan.odb
global-place: $(LANE)/4_global_place.odb
place:        $(LANE)/5_place.odb $(TOP)/5_place.odb
abstract:     $(LANE_VIEWS) $(LANE)/harq_lane_tt.lib $(LANE)/harq_lane_ff.lib

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------
# These stages load the slow and the fast corner, so hold is repaired at FF.
REPAIR_CORNERS := FLOW_CORNERS="SS FF"

$(BUILD)/%/6_cts.stamp: $(BUILD)/%/5_place.odb flow/cts.tcl flow/clock_trunk.tcl tools/layout_hooks.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/6_cts.odb: $(BUILD)/%/6_cts.stamp
	$(call layout,$*,flow/cts.tcl,$(BUILD)/$*/6_cts.log,$(REPAIR_CORNERS))

# The top's tree and routed repair stages also trim the late leaf groups,
# and the routed repair stage balances the lane trunks.
$(TOP)/6_cts.stamp: flow/clock_tail.tcl
$(TOP)/8_eco.stamp: flow/clock_tail.tcl flow/trunk_balance.tcl

$(BUILD)/%/7_route.stamp: $(BUILD)/%/6_cts.odb flow/route.tcl tools/layout_hooks.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/7_route.odb: $(BUILD)/%/7_route.stamp
	$(call layout,$*,flow/route.tcl,$(BUILD)/$*/7_route.log,$(REPAIR_CORNERS))

$(BUILD)/%/8_eco.stamp: $(BUILD)/%/7_route.odb flow/eco.tcl tools/layout_hooks.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/8_eco.odb: $(BUILD)/%/8_eco.stamp
	$(call layout,$*,flow/eco.tcl,$(BUILD)/$*/8_eco.log,$(REPAIR_CORNERS))

$(BUILD)/%/8_eco_hold.stamp: $(BUILD)/%/8_eco.odb flow/eco_hold.tcl tools/layout_hooks.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/8_eco_hold.odb: $(BUILD)/%/8_eco_hold.stamp
	$(call layout,$*,flow/eco_hold.tcl,$(BUILD)/$*/8_eco_hold.log,$(REPAIR_CORNERS))

# The last layout stage: the repair on the routed database, and at the top
# the hold repair that follows it.
FINAL_STAGE     ?= 8_eco
TOP_FINAL_STAGE ?= 8_eco_hold

$(BUILD)/%/final.stamp: $(BUILD)/%/$(FINAL_STAGE).odb flow/finish.tcl $(LAYOUT_INPUTS) FORCE
	$(stamp)
$(BUILD)/%/final.def: $(BUILD)/%/final.stamp
	$(call layout,$*,flow/finish.tcl,$(BUILD)/$*/final.log,$(REPAIR_CORNERS) FLOW_SOURCE=$(FINAL_STAGE))

# The top's final stage is private to its own target, since the lane's
# stages, which the top reaches through the lane's views, would take it too.
$(TOP)/final.stamp: $(TOP)/$(TOP_FINAL_STAGE).odb
$(TOP)/final.def: private FINAL_STAGE = $(TOP_FINAL_STAGE)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The routed DEF with the cells' own layouts. The fakeram and fakeregfile
# views ship without a layout and stay empty cells.
KLAYOUT    ?= klayout
CELL_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define merge_gds
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(1) -rd out_file=$(2) -rd lef_files="$(CELL_LEFS) $(3)" \
	  -rd gds_files="$(CELL_GDS) $(4)" -rd allow_empty='fake.*' > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	@tail -1 $(2).log
endef

$(LANE)/final.gds: $(LANE)/final.def flow/merge_gds.py
	$(call merge_gds,$<,$@,,)

$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds flow/merge_gds.py
	$(call merge_gds,$<,$@,$(MACRO_LEFS) $(LANE)/harq_lane.lef,$(LANE)/final.gds)

.PHONY: cts route final gds
cts:   $(LANE)/6_cts.odb $(TOP)/6_cts.odb
route: $(LANE)/7_route.odb $(TOP)/7_route.odb
final: $(LANE)/final.def $(TOP)/final.def
gds:   $(LANE)/final.gds $(TOP)/final.gds

# -----------------------------------------------------------------------------
# Layout pictures
# -----------------------------------------------------------------------------
# Floorplan and placement of a level: cells, macros, lanes, keep-out and
# pins, without wires. PICTURE_RUN names the build in the picture, so it must
# be given (for example PICTURE_RUN=release_1_5).
PICTURE_WIDTH ?= 1200

define picture
	$(if $(PICTURE_RUN),,$(error PICTURE_RUN must name the build that $@ is drawn from))
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/picture.py -rd gds=$(1) -rd def_file=$(2) -rd lef_files="$(3)" \
	  -rd title="$(4), $(PICTURE_RUN) build" -rd width=$(PICTURE_WIDTH) -rd out=$@ \
	  > $(BUILD)/$(notdir $@).log 2>&1 || { tail -20 $(BUILD)/$(notdir $@).log; exit 1; }
	@tail -1 $(BUILD)/$(notdir $@).log
endef

doc/figures/harq_lane.png: $(LANE)/final.gds $(LANE)/final.def flow/picture.py
	$(call picture,$<,$(LANE)/final.def,,harq_lane)

doc/figures/harq_top.png: $(TOP)/final.gds $(TOP)/final.def $(MACRO_LEFS) $(LANE)/harq_lane.lef flow/picture.py
	$(call picture,$<,$(TOP)/final.def,$(MACRO_LEFS) $(LANE)/harq_lane.lef,harq_top)

.PHONY: views pictures
views:    abstract
pictures: doc/figures/harq_lane.png doc/figures/harq_top.png

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------
# Each level's final.gds, final.def, final.v, final.spef and final.sdc, and
# the lane's LEF and Liberty at SS, TT and FF.
.PHONY: handoff
handoff: gds views
