SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Speed grades: 115 (core clock 8.695 ns) and 126 (7.905 ns), each with its design files and sign-off
# configurations. One layout serves both. It is built with the 126.5 MHz constraints, which read the
# core period from CORE_PERIOD_NS. GRADE chooses the grade whose sign-off runs and core period the
# project's own checks and the function targets take.
GRADES := 115 126
GRADE ?= 126
ifeq ($(filter $(GRADES),$(GRADE)),)
$(error GRADE is 115 or 126, not $(GRADE))
endif
grade_suffix = $(if $(filter 126,$(1)),_126)
grade_period = $(shell python3 scripts/gen_design_json.py --core-period designs/dipper_pep$(call grade_suffix,$(1)).json)
GRADE_SUFFIX := $(call grade_suffix,$(GRADE))
LANE_NAME = pep_lane$(OUTLINE_SUFFIX)$(GRADE_SUFFIX)
TOP_NAME  = dipper_pep$(OUTLINE_SUFFIX)$(GRADE_SUFFIX)
LAYOUT_PERIOD_NS := $(call grade_period,126)
export CORE_PERIOD_NS := $(call grade_period,$(GRADE))
ifeq ($(strip $(LAYOUT_PERIOD_NS)),)
$(error no core clock period in designs/dipper_pep_126.json)
endif
ifeq ($(strip $(CORE_PERIOD_NS)),)
$(error no core clock period in designs/$(TOP_NAME).json)
endif
BUILD := build

# Outlines: standard (releases 1.0 to 3.0, the default build) and compact (release 4.0). Both lay out
# the same synthesized netlists. Each outline has its own layout folders, its own floorplan files
# and its own sign-off configurations, whose names end in the outline's suffix.
OUTLINES := standard compact
OUTLINE ?= standard
ifeq ($(filter $(OUTLINES),$(OUTLINE)),)
$(error OUTLINE is standard or compact, not $(OUTLINE))
endif
OUTLINE_SUFFIX := $(if $(filter compact,$(OUTLINE)),_compact)
LAYOUT_BUILD   := $(if $(filter compact,$(OUTLINE)),$(BUILD)/compact,$(BUILD))

include tools/tools.mk

# kit
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF   := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF   := $(PLATFORM)/lef/sg13g2_stdcell.lef
SLOW_LIB   := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CLOCK_GATE := sg13g2_slgcp_1
TIE_CELLS  := sg13g2_tiehi sg13g2_tielo
SIGNOFF_SDC_DIR := /opt/signoff

# pads, probe and hold cells, the second clock gate and decaps are never mapped; scan flops
# come in only by the scan swap after the floorplan
DONT_USE := sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* \
	sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp

LANE_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_MACROS  := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# macro views: the platform's copy where it has one, else the kit's
macro_view = $(firstword $(wildcard $(PLATFORM)/$(2)/$(1)$(3) $(SRAM_DIR)/$(2)/$(1)$(3)))
macro_lefs = $(foreach macro,$(1),$(call macro_view,$(macro),lef,.lef))
macro_slow_libs = $(foreach macro,$(1),$(call macro_view,$(macro),lib,_slow_1p08V_125C.lib))
comma := ,
space := $(subst ,, )

# sources
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL   ?= $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL    ?= $(sort $(wildcard rtl/top/*.sv))
LANE_SDC   ?= constraints/pep_lane.func.sdc
TOP_SDC    ?= constraints/dipper_pep.func.sdc

LANE_SYNTH_DIR := $(BUILD)/pep_lane
TOP_SYNTH_DIR  := $(BUILD)/dipper_pep
LANE_DIR := $(LAYOUT_BUILD)/pep_lane
TOP_DIR  := $(LAYOUT_BUILD)/dipper_pep
STAMP    := python3 scripts/stage_stamp.py
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) $(LAYOUT_HOOKS)

.PHONY: all synth place synth-lane floorplan-lane place-lane clock-lane global-route-lane route-lane \
	finish-lane views-lane equiv-lane \
	synth-top floorplan-top place-top clock-top global-route-top route-top eco-top finish-top clean-lane clean-top
all: place
synth: synth-lane synth-top
place: place-lane place-top

# file lists; the top reads the partition's text only for its ports
$(LANE_SYNTH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf "%s\n" $(RTL_COMMON) $(LANE_RTL) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP_SYNTH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf "%s\n" $(RTL_COMMON) $(LANE_RTL) $(TOP_RTL) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# A compact layout folder takes the synthesized netlist of the standard one.
# $(call take_netlist,synthesis dir,layout dir)
define take_netlist
	$(if $(filter-out $(1),$(2)),@$(STAMP) $(2)/1_synth.stamp --log $(2)/logs/1_synth.log \
		--inputs $(1)/1_synth.v $(1)/synth.stats --outputs $(2)/1_synth.v $(2)/synth.stats -- \
		cp $(1)/1_synth.v $(1)/synth.stats $(2)/)
endef

# partition
synth-lane: SYNTH_LIBS = $(SLOW_LIB) $(call macro_slow_libs,$(LANE_MACROS))
synth-lane: SYNTH_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(LANE_MACROS))
synth-lane: $(LANE_SYNTH_DIR)/files.f
	@$(STAMP) $(LANE_SYNTH_DIR)/1_synth.stamp --log $(LANE_SYNTH_DIR)/logs/1_synth.log \
		--inputs tools/synth.tcl $(LANE_SYNTH_DIR)/files.f $(RTL_COMMON) $(LANE_RTL) $(LANE_SDC) \
		--settings "$(TOOL_VERSIONS)" "$(SYNTH_LIBS)" "$(SYNTH_LEFS)" "$(DONT_USE)" "$(LAYOUT_PERIOD_NS)" \
		--outputs $(LANE_SYNTH_DIR)/1_synth.v $(LANE_SYNTH_DIR)/synth.stats -- \
		env CORE_PERIOD_NS=$(LAYOUT_PERIOD_NS) $(call synthesize,$(LANE_SYNTH_DIR),pep_lane,$(LANE_SYNTH_DIR)/files.f,$(LANE_SDC))
	$(call take_netlist,$(LANE_SYNTH_DIR),$(LANE_DIR))
	@cat $(LANE_SYNTH_DIR)/synth.stats

# the outline's own settings: outline, macro plan and pins
LANE_FLOORPLAN := flow/pep_lane/floorplan$(OUTLINE_SUFFIX).tcl
TOP_FLOORPLAN  := flow/dipper_pep/floorplan$(OUTLINE_SUFFIX).tcl

# The compact partition's tree had a leaf reach across a memory, and its wire detoured 1.5 mm round
# it, so there a leaf spans at most 100 um, as at the top.
LANE_CLOCK_SETTINGS := $(if $(OUTLINE_SUFFIX), CLOCK_CLUSTER_DIAMETER=100)
LANE_LAYOUT_ENV = LEVEL_DIR=$(LANE_DIR) SDC_FILE=$(LANE_SDC) CORE_PERIOD_NS=$(LAYOUT_PERIOD_NS) MACROS="$(LANE_MACROS)"$(LANE_CLOCK_SETTINGS)

floorplan-lane: synth-lane
	@$(STAMP) $(LANE_DIR)/2_floorplan.stamp --log $(LANE_DIR)/logs/2_floorplan.log \
		--inputs $(LANE_DIR)/1_synth.v $(LANE_SDC) $(FLOW_LIB) flow/pep_lane/setup.tcl \
		$(LANE_FLOORPLAN) flow/pep_lane/pdn.tcl \
		--settings "$(TOOL_VERSIONS)" "$(LANE_LAYOUT_ENV)" \
		--outputs $(LANE_DIR)/2_floorplan.odb $(LANE_DIR)/2_floorplan.def -- \
		env $(LANE_LAYOUT_ENV) $(call layout,$(LANE_FLOORPLAN))

place-lane: floorplan-lane
	@$(STAMP) $(LANE_DIR)/3_place.stamp --log $(LANE_DIR)/logs/3_place.log \
		--inputs $(LANE_DIR)/2_floorplan.odb $(LANE_SDC) $(FLOW_LIB) flow/pep_lane/setup.tcl \
		flow/pep_lane/place.tcl \
		--settings "$(TOOL_VERSIONS)" "$(LANE_LAYOUT_ENV)" \
		--outputs $(LANE_DIR)/3_place.odb $(LANE_DIR)/3_place.def $(LANE_DIR)/3_place.v -- \
		env $(LANE_LAYOUT_ENV) $(call layout,flow/pep_lane/place.tcl)
	@$(STAMP) $(LANE_DIR)/3_place_picture.stamp --log $(LANE_DIR)/logs/3_place_picture.log \
		--inputs $(LANE_DIR)/3_place.def flow/lib/picture.tcl --settings "$(LANE_MACROS)" \
		--outputs $(LANE_DIR)/3_place.png -- \
		env $(LANE_LAYOUT_ENV) DEF_FILE=$(LANE_DIR)/3_place.def PICTURE=$(LANE_DIR)/3_place.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl
	@cat $(LANE_DIR)/reports/3_place.summary

clock-lane: place-lane
	@$(STAMP) $(LANE_DIR)/4_cts.stamp --log $(LANE_DIR)/logs/4_cts.log \
		--inputs $(LANE_DIR)/3_place.odb $(LANE_SDC) $(FLOW_LIB) flow/pep_lane/setup.tcl \
		flow/pep_lane/clock.tcl \
		--settings "$(TOOL_VERSIONS)" "$(LANE_LAYOUT_ENV)" \
		--outputs $(LANE_DIR)/4_cts.odb $(LANE_DIR)/4_cts.def -- \
		env $(LANE_LAYOUT_ENV) $(call layout,flow/pep_lane/clock.tcl)
	@cat $(LANE_DIR)/reports/4_cts.summary

global-route-lane: clock-lane
	@$(STAMP) $(LANE_DIR)/5_1_grt.stamp --log $(LANE_DIR)/logs/5_1_grt.log \
		--inputs $(LANE_DIR)/4_cts.odb $(LANE_SDC) $(FLOW_LIB) flow/pep_lane/setup.tcl \
		flow/pep_lane/global_route.tcl \
		--settings "$(TOOL_VERSIONS)" "$(LANE_LAYOUT_ENV)" \
		--outputs $(LANE_DIR)/5_1_grt.odb $(LANE_DIR)/5_1_grt.def -- \
		env $(LANE_LAYOUT_ENV) $(call layout,flow/pep_lane/global_route.tcl)
	@cat $(LANE_DIR)/reports/5_1_grt.summary

route-lane: global-route-lane
	@$(STAMP) $(LANE_DIR)/5_2_route.stamp --log $(LANE_DIR)/logs/5_2_route.log \
		--inputs $(LANE_DIR)/5_1_grt.odb $(LANE_SDC) $(FLOW_LIB) flow/pep_lane/setup.tcl \
		flow/pep_lane/route.tcl \
		--settings "$(TOOL_VERSIONS)" "$(LANE_LAYOUT_ENV)" \
		--outputs $(LANE_DIR)/5_2_route.odb $(LANE_DIR)/5_2_route.def -- \
		env $(LANE_LAYOUT_ENV) $(call layout,flow/pep_lane/route.tcl)

# Parasitics of a routed level, without its fill and with it. The extraction reads the fill boxes
# of the filled GDS, the level's and those of the blocks inside it, as one grounded net, which gives
# each wire the most that floating fill can add. The corners scale the rules' nominal capacitance by
# the sign-off extraction's factors.
FILL_NOTE = metal fill included, drawn in the extraction as grounded metal from the filled GDS
define extract_without_fill
	@mkdir -p $(1)/parasitics
	@$(STAMP) $(1)/6_1_extract.stamp --log $(1)/logs/6_1_extract.log \
		--inputs $(1)/6_final.odb scripts/fill_extraction.tcl --settings "$(TOOL_VERSIONS)" \
		--outputs $(1)/parasitics/without_fill.spef -- \
		env EXTRACT_DB=$(1)/6_final.odb EXTRACT_SPEF=$(1)/parasitics/without_fill.spef \
		$(call layout,scripts/fill_extraction.tcl)
	@$(STAMP) $(1)/6_1_corners.stamp --log $(1)/logs/6_1_corners.log \
		--inputs $(1)/parasitics/without_fill.spef scripts/fill_parasitics.py \
		--outputs $(1)/parasitics/$(2)_slow_without_fill.spef -- \
		python3 scripts/fill_parasitics.py corners --raw $(1)/parasitics/without_fill.spef --level $(2) \
		--suffix _without_fill --out-dir $(1)/parasitics --note "metal fill not included"
endef
define extract_with_fill
	@$(STAMP) $(1)/6_3_fill_shapes.stamp --log $(1)/logs/6_3_fill_shapes.log \
		--inputs $(1)/final.gds scripts/fill_shapes.py \
		--outputs $(1)/parasitics/fill_shapes.txt -- \
		klayout -b -r scripts/fill_shapes.py -rd input=$(1)/final.gds -rd top=$(2) \
		-rd output=$(1)/parasitics/fill_shapes.txt
	@$(STAMP) $(1)/6_3_extract.stamp --log $(1)/logs/6_3_extract.log \
		--inputs $(1)/6_final.odb $(1)/parasitics/fill_shapes.txt scripts/fill_extraction.tcl \
		--settings "$(TOOL_VERSIONS)" --outputs $(1)/parasitics/with_fill.spef -- \
		env EXTRACT_DB=$(1)/6_final.odb EXTRACT_SPEF=$(1)/parasitics/with_fill.spef \
		EXTRACT_FILL=$(1)/parasitics/fill_shapes.txt $(call layout,scripts/fill_extraction.tcl)
	@$(STAMP) $(1)/6_3_corners.stamp --log $(1)/logs/6_3_corners.log \
		--inputs $(1)/parasitics/with_fill.spef scripts/fill_parasitics.py \
		--outputs $(1)/parasitics/$(2)_slow.spef $(1)/parasitics/$(2)_typ.spef $(1)/parasitics/$(2)_fast.spef -- \
		python3 scripts/fill_parasitics.py corners --raw $(1)/parasitics/with_fill.spef --level $(2) \
		--out-dir $(1)/parasitics --note "$(FILL_NOTE)"
endef

# final database and netlist, then the GDS: cells and memories from their own layouts,
# with pins on the drawing layer as well, so that the kit's rules see them as metal
LANE_GDS_CELLS = $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(LANE_MACROS),$(call macro_view,$(macro),gds,.gds))
finish-lane: route-lane
	@$(STAMP) $(LANE_DIR)/6_final.stamp --log $(LANE_DIR)/logs/6_final.log \
		--inputs $(LANE_DIR)/5_2_route.odb $(LANE_SDC) $(FLOW_LIB) flow/pep_lane/setup.tcl \
		flow/pep_lane/finish.tcl \
		--settings "$(TOOL_VERSIONS)" "$(LANE_LAYOUT_ENV)" \
		--outputs $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v -- \
		env $(LANE_LAYOUT_ENV) $(call layout,flow/pep_lane/finish.tcl)
	@$(STAMP) $(LANE_DIR)/6_gds.stamp --log $(LANE_DIR)/logs/6_gds.log \
		--inputs $(LANE_DIR)/6_final.def $(LANE_LEFS) $(LANE_GDS_CELLS) $(PLATFORM)/sg13g2.map \
		--outputs $(LANE_DIR)/6_final.gds -- \
		strm2gds $(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.gds --lefdef-no-implicit-lef \
		--lefdef-lefs $(subst $(space),$(comma),$(strip $(LANE_LEFS))) \
		--lefdef-map $(PLATFORM)/sg13g2.map --lefdef-macro-resolution-mode 2 \
		--lefdef-lef-layouts $(subst $(space),$(comma),$(strip $(LANE_GDS_CELLS)))
	@# TopMetal2 is the top's, whose straps cross the partitions at three offsets, so the top fills it
	@$(STAMP) $(LANE_DIR)/6_fill.stamp --log $(LANE_DIR)/logs/6_fill.log \
		--inputs $(LANE_DIR)/6_final.gds scripts/metal_fill.py \
		--outputs $(LANE_DIR)/final.gds -- \
		klayout -b -r scripts/metal_fill.py -rd input=$(LANE_DIR)/6_final.gds -rd top=pep_lane \
			-rd output=$(LANE_DIR)/final.gds -rd leave=TopMetal2 -rd partition=1 -rd threads=$(THREADS)
	$(call extract_without_fill,$(LANE_DIR),pep_lane)
	$(call extract_with_fill,$(LANE_DIR),pep_lane)
	@$(STAMP) $(LANE_DIR)/6_final_picture.stamp --log $(LANE_DIR)/logs/6_final_picture.log \
		--inputs $(LANE_DIR)/6_final.def flow/lib/picture.tcl --settings "$(LANE_MACROS)" \
		--outputs $(LANE_DIR)/6_final.png -- \
		env $(LANE_LAYOUT_ENV) DEF_FILE=$(LANE_DIR)/6_final.def PICTURE=$(LANE_DIR)/6_final.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl
	@cat $(LANE_DIR)/reports/6_final.summary

# views of the routed partition under the names that the top reads, one corner a session
views-lane: finish-lane
	@for corner in slow fast typ; do \
		$(STAMP) $(LANE_DIR)/7_views_$$corner.stamp --log $(LANE_DIR)/logs/7_views_$$corner.log \
			--inputs $(LANE_DIR)/6_final.odb $(LANE_SDC) $(FLOW_LIB) flow/pep_lane/setup.tcl flow/pep_lane/abstract.tcl \
			--settings "$(TOOL_VERSIONS)" "$(LANE_LAYOUT_ENV)" \
			--outputs $(LANE_DIR)/pep_lane_$$corner.lib $(LANE_DIR)/pep_lane.lef -- \
			env $(LANE_LAYOUT_ENV) CORNER=$$corner VIEW_SOURCE=6_final $(call layout,flow/pep_lane/abstract.tcl) || exit 1; \
	done

# the placed partition against its RTL, scan enable held low and scan outputs left out
equiv-lane: SYNTH_LIBS = $(SLOW_LIB) $(call macro_slow_libs,$(LANE_MACROS))
equiv-lane: place-lane
	$(call equivalence,pep_lane,pep_lane,$(LANE_DIR)/files.f,scan_out)

# top, with the partition as a black box in synthesis and as its routed views in layout
synth-top: SYNTH_LIBS = $(SLOW_LIB) $(call macro_slow_libs,$(TOP_MACROS))
synth-top: SYNTH_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS))
synth-top: $(TOP_SYNTH_DIR)/files.f
	@$(STAMP) $(TOP_SYNTH_DIR)/1_synth.stamp --log $(TOP_SYNTH_DIR)/logs/1_synth.log \
		--inputs tools/synth.tcl $(TOP_SYNTH_DIR)/files.f $(RTL_COMMON) $(LANE_RTL) $(TOP_RTL) $(TOP_SDC) \
		--settings "$(TOOL_VERSIONS)" "$(SYNTH_LIBS)" "$(SYNTH_LEFS)" "$(DONT_USE)" "$(LAYOUT_PERIOD_NS)" \
		--outputs $(TOP_SYNTH_DIR)/1_synth.v $(TOP_SYNTH_DIR)/synth.stats -- \
		env CORE_PERIOD_NS=$(LAYOUT_PERIOD_NS) $(call synthesize,$(TOP_SYNTH_DIR),dipper_pep,$(TOP_SYNTH_DIR)/files.f,$(TOP_SDC),pep_lane)
	$(call take_netlist,$(TOP_SYNTH_DIR),$(TOP_DIR))
	@cat $(TOP_SYNTH_DIR)/synth.stats

LANE_VIEWS := $(LANE_DIR)/pep_lane.lef $(LANE_DIR)/pep_lane_slow.lib $(LANE_DIR)/pep_lane_fast.lib
TOP_LAYOUT_ENV = LEVEL_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) CORE_PERIOD_NS=$(LAYOUT_PERIOD_NS) MACROS="$(TOP_MACROS)" \
	BLOCK_VIEWS="pep_lane $(LANE_VIEWS)"

floorplan-top: synth-top views-lane
	@$(STAMP) $(TOP_DIR)/2_floorplan.stamp --log $(TOP_DIR)/logs/2_floorplan.log \
		--inputs $(TOP_DIR)/1_synth.v $(LANE_VIEWS) $(TOP_SDC) $(FLOW_LIB) flow/dipper_pep/setup.tcl \
		$(TOP_FLOORPLAN) flow/dipper_pep/pdn.tcl \
		--settings "$(TOOL_VERSIONS)" "$(TOP_LAYOUT_ENV)" \
		--outputs $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_floorplan.def -- \
		env $(TOP_LAYOUT_ENV) $(call layout,$(TOP_FLOORPLAN))

place-top: floorplan-top
	@$(STAMP) $(TOP_DIR)/3_place.stamp --log $(TOP_DIR)/logs/3_place.log \
		--inputs $(TOP_DIR)/2_floorplan.odb $(LANE_VIEWS) $(TOP_SDC) $(FLOW_LIB) flow/dipper_pep/setup.tcl \
		flow/dipper_pep/place.tcl \
		--settings "$(TOOL_VERSIONS)" "$(TOP_LAYOUT_ENV)" \
		--outputs $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v -- \
		env $(TOP_LAYOUT_ENV) $(call layout,flow/dipper_pep/place.tcl)
	@$(STAMP) $(TOP_DIR)/3_place_picture.stamp --log $(TOP_DIR)/logs/3_place_picture.log \
		--inputs $(TOP_DIR)/3_place.def $(LANE_DIR)/pep_lane.lef flow/lib/picture.tcl --settings "$(TOP_MACROS)" \
		--outputs $(TOP_DIR)/3_place.png -- \
		env $(TOP_LAYOUT_ENV) BLOCK_LEFS=$(LANE_DIR)/pep_lane.lef DEF_FILE=$(TOP_DIR)/3_place.def \
		PICTURE=$(TOP_DIR)/3_place.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl
	@cat $(TOP_DIR)/reports/3_place.summary

clock-top: place-top
	@$(STAMP) $(TOP_DIR)/4_cts.stamp --log $(TOP_DIR)/logs/4_cts.log \
		--inputs $(TOP_DIR)/3_place.odb $(LANE_VIEWS) $(LANE_DIR)/reports/6_final.clocks $(TOP_SDC) $(FLOW_LIB) \
		flow/dipper_pep/setup.tcl flow/dipper_pep/clock.tcl \
		--settings "$(TOOL_VERSIONS)" "$(TOP_LAYOUT_ENV)" \
		--outputs $(TOP_DIR)/4_cts.odb $(TOP_DIR)/4_cts.def -- \
		env $(TOP_LAYOUT_ENV) $(call layout,flow/dipper_pep/clock.tcl)
	@cat $(TOP_DIR)/reports/4_cts.summary

global-route-top: clock-top
	@$(STAMP) $(TOP_DIR)/5_1_grt.stamp --log $(TOP_DIR)/logs/5_1_grt.log \
		--inputs $(TOP_DIR)/4_cts.odb $(LANE_VIEWS) $(TOP_SDC) $(FLOW_LIB) flow/dipper_pep/setup.tcl \
		flow/dipper_pep/global_route.tcl \
		--settings "$(TOOL_VERSIONS)" "$(TOP_LAYOUT_ENV)" \
		--outputs $(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/5_1_grt.def -- \
		env $(TOP_LAYOUT_ENV) $(call layout,flow/dipper_pep/global_route.tcl)
	@cat $(TOP_DIR)/reports/5_1_grt.summary

route-top: global-route-top
	@$(STAMP) $(TOP_DIR)/5_2_route.stamp --log $(TOP_DIR)/logs/5_2_route.log \
		--inputs $(TOP_DIR)/5_1_grt.odb $(LANE_VIEWS) $(TOP_SDC) $(FLOW_LIB) flow/dipper_pep/setup.tcl \
		flow/dipper_pep/route.tcl \
		--settings "$(TOOL_VERSIONS)" "$(TOP_LAYOUT_ENV)" \
		--outputs $(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.def -- \
		env $(TOP_LAYOUT_ENV) $(call layout,flow/dipper_pep/route.tcl)

# repair on the extracted routes, and the changed nets routed again
eco-top: route-top
	@$(STAMP) $(TOP_DIR)/5_3_eco.stamp --log $(TOP_DIR)/logs/5_3_eco.log \
		--inputs $(TOP_DIR)/5_2_route.odb $(LANE_VIEWS) $(TOP_SDC) $(FLOW_LIB) flow/dipper_pep/setup.tcl \
		flow/dipper_pep/parasitics.tcl flow/dipper_pep/eco.tcl \
		--settings "$(TOOL_VERSIONS)" "$(TOP_LAYOUT_ENV)" \
		--outputs $(TOP_DIR)/5_3_eco.odb $(TOP_DIR)/5_3_eco.def -- \
		env $(TOP_LAYOUT_ENV) $(call layout,flow/dipper_pep/eco.tcl)

# the partitions come into the GDS as the filled layout of their own routed run
CRITICAL_SLACK_NS := 0.8
TOP_GDS_CELLS = $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS),$(call macro_view,$(macro),gds,.gds)) \
	$(LANE_DIR)/final.gds
finish-top: eco-top
	@$(STAMP) $(TOP_DIR)/6_final.stamp --log $(TOP_DIR)/logs/6_final.log \
		--inputs $(TOP_DIR)/5_3_eco.odb $(LANE_VIEWS) $(TOP_SDC) $(FLOW_LIB) flow/dipper_pep/setup.tcl \
		flow/dipper_pep/parasitics.tcl flow/dipper_pep/finish.tcl \
		--settings "$(TOOL_VERSIONS)" "$(TOP_LAYOUT_ENV)" \
		--outputs $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v -- \
		env $(TOP_LAYOUT_ENV) $(call layout,flow/dipper_pep/finish.tcl)
	@$(STAMP) $(TOP_DIR)/6_gds.stamp --log $(TOP_DIR)/logs/6_gds.log \
		--inputs $(TOP_DIR)/6_final.def $(TOP_LEFS) $(TOP_GDS_CELLS) $(PLATFORM)/sg13g2.map \
		--outputs $(TOP_DIR)/6_final.gds -- \
		strm2gds $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds --lefdef-no-implicit-lef \
		--lefdef-lefs $(subst $(space),$(comma),$(strip $(TOP_LEFS))) \
		--lefdef-map $(PLATFORM)/sg13g2.map --lefdef-macro-resolution-mode 2 \
		--lefdef-lef-layouts $(subst $(space),$(comma),$(strip $(TOP_GDS_CELLS)))
	@# density windows are counted over their part inside the notched die, since the notch is the
	@# host-link block's
	$(call extract_without_fill,$(TOP_DIR),dipper_pep)
	@# Fill on and next to the wires of the paths nearest to failing took up to 0.37 ns from them at
	@# the slow corner, so fill keeps away from the wires of every net on a setup path with less than
	@# CRITICAL_SLACK_NS in flat timing without fill.
	@$(STAMP) $(TOP_DIR)/6_2_critical.stamp --log $(TOP_DIR)/logs/6_2_critical.log \
		--inputs $(LANE_DIR)/6_final.v $(TOP_DIR)/6_final.v $(LANE_DIR)/parasitics/pep_lane_slow_without_fill.spef \
		$(TOP_DIR)/parasitics/dipper_pep_slow_without_fill.spef constraints/dipper_pep.func.sdc \
		scripts/flat_timing.tcl --settings "$(TOOL_VERSIONS)" "$(CRITICAL_SLACK_NS)" "$(LAYOUT_PERIOD_NS)" \
		--outputs $(TOP_DIR)/critical_nets.txt -- \
		env CORE_PERIOD_NS=$(LAYOUT_PERIOD_NS) FLAT_CORNER=slow FLAT_MODE=func FLAT_REPORT=$(TOP_DIR)/reports/6_2_critical.rpt \
		FLAT_LANE_NETLIST=$(LANE_DIR)/6_final.v FLAT_TOP_NETLIST=$(TOP_DIR)/6_final.v \
		FLAT_LANE_SPEF=$(LANE_DIR)/parasitics/pep_lane_slow_without_fill.spef \
		FLAT_TOP_SPEF=$(TOP_DIR)/parasitics/dipper_pep_slow_without_fill.spef \
		FLAT_CRITICAL_NETS=$(TOP_DIR)/critical_nets.txt FLAT_CRITICAL_SLACK=$(CRITICAL_SLACK_NS) \
		$(call layout,scripts/flat_timing.tcl)
	@$(STAMP) $(TOP_DIR)/6_2_wires.stamp --log $(TOP_DIR)/logs/6_2_wires.log \
		--inputs $(TOP_DIR)/critical_nets.txt $(TOP_DIR)/6_final.def $(TECH_LEF) scripts/net_wires.py \
		--outputs $(TOP_DIR)/critical_wires.txt -- \
		python3 scripts/net_wires.py --def $(TOP_DIR)/6_final.def --tech-lef $(TECH_LEF) \
		--nets $(TOP_DIR)/critical_nets.txt --out $(TOP_DIR)/critical_wires.txt
	@$(STAMP) $(TOP_DIR)/6_fill.stamp --log $(TOP_DIR)/logs/6_fill.log \
		--inputs $(TOP_DIR)/6_final.gds $(TOP_DIR)/critical_wires.txt scripts/metal_fill.py \
		--outputs $(TOP_DIR)/final.gds -- \
		klayout -b -r scripts/metal_fill.py -rd input=$(TOP_DIR)/6_final.gds -rd top=dipper_pep \
			-rd output=$(TOP_DIR)/final.gds -rd die_windows=1 -rd threads=$(THREADS) \
			-rd keep_away=$(TOP_DIR)/critical_wires.txt
	$(call extract_with_fill,$(TOP_DIR),dipper_pep)
	@$(STAMP) $(TOP_DIR)/6_final_picture.stamp --log $(TOP_DIR)/logs/6_final_picture.log \
		--inputs $(TOP_DIR)/6_final.def $(LANE_DIR)/pep_lane.lef flow/lib/picture.tcl --settings "$(TOP_MACROS)" \
		--outputs $(TOP_DIR)/6_final.png -- \
		env $(TOP_LAYOUT_ENV) BLOCK_LEFS=$(LANE_DIR)/pep_lane.lef DEF_FILE=$(TOP_DIR)/6_final.def \
		PICTURE=$(TOP_DIR)/6_final.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl
	@cat $(TOP_DIR)/reports/6_final.summary

# views of the routed top for chip integration, one corner a session
TOP_VIEW_BLOCKS = pep_lane $(LANE_DIR)/pep_lane.lef $(LANE_DIR)/pep_lane_slow.lib $(LANE_DIR)/pep_lane_fast.lib \
	$(LANE_DIR)/pep_lane_typ.lib
.PHONY: views-top handoff
views-top: finish-top
	@for corner in slow fast typ; do \
		$(STAMP) $(TOP_DIR)/7_views_$$corner.stamp --log $(TOP_DIR)/logs/7_views_$$corner.log \
			--inputs $(TOP_DIR)/6_final.odb $(TOP_DIR)/parasitics/dipper_pep_$$corner.spef $(TOP_SDC) $(FLOW_LIB) \
			$(LANE_DIR)/pep_lane_typ.lib flow/dipper_pep/abstract.tcl \
			--settings "$(TOOL_VERSIONS)" "$(TOP_LAYOUT_ENV)" \
			--outputs $(TOP_DIR)/dipper_pep_$$corner.lib $(TOP_DIR)/dipper_pep.box.lef -- \
			env $(TOP_LAYOUT_ENV) BLOCK_VIEWS="$(TOP_VIEW_BLOCKS)" CORNER=$$corner \
			$(call layout,flow/dipper_pep/abstract.tcl) || exit 1; \
	done
	@# a LEF macro is a rectangle, so only its obstructions can leave the notch to the host-link block
	@$(STAMP) $(TOP_DIR)/7_lef.stamp --log $(TOP_DIR)/logs/7_lef.log \
		--inputs $(TOP_DIR)/dipper_pep.box.lef $(TOP_DIR)/6_final.def scripts/outline_lef.py \
		--outputs $(TOP_DIR)/dipper_pep.lef -- \
		python3 scripts/outline_lef.py --lef $(TOP_DIR)/dipper_pep.box.lef --def $(TOP_DIR)/6_final.def \
		--out $(TOP_DIR)/dipper_pep.lef

# hand-off views of both levels, gathered under build/handoff
HANDOFF_DIR     := $(LAYOUT_BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_HELPER  := $(SIGNOFF_SDC_DIR)/sdc.tcl

# the parasitics of each corner, from the level's parasitics stage
HANDOFF_SPEF_DIR_pep_lane      ?= $(LANE_DIR)/parasitics
HANDOFF_SPEF_DIR_dipper_pep    ?= $(TOP_DIR)/parasitics
HANDOFF_SPEF_TARGET_pep_lane   ?= finish-lane
HANDOFF_SPEF_TARGET_dipper_pep ?= finish-top
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR_$(1))/$(1)_$(corner).spef)

# netlist with supply connections, from the final database in the router
# $(call supply_netlist,level dir)
define supply_netlist
	@$(STAMP) $(1)/7_supply_netlist.stamp --log $(1)/logs/7_supply_netlist.log \
		--inputs $(1)/6_final.odb scripts/handoff_supply_netlist.tcl --settings "$(TOOL_VERSIONS)" \
		--outputs $(1)/6_final_pg.v -- \
		env SUPPLY_DB=$(1)/6_final.odb SUPPLY_NETLIST=$(1)/6_final_pg.v \
		$(call layout,scripts/handoff_supply_netlist.tcl)
endef

# Constraints without the sign-off helper: each at_mean_arrival call is evaluated on the final
# layout with the three corners' parasitics and written into the text with its reference pin and
# the measured arrivals, then the plain text is read again and must give the same constraints and
# port slacks. Both sessions run in OpenROAD, as the sign-off command's do, because the helper
# takes another branch in the router.
# The plain text holds the grade's core period as a number. Its name, records and stamps end in the
# grade's suffix (dipper_pep_126.func.sdc), so that the constraints of both grades can stand side by side.
HANDOFF_SDC_ROOT ?= $(LAYOUT_BUILD)
handoff_sdc_dir = $(HANDOFF_SDC_ROOT)/$(1)/handoff_sdc
# $(call plain_sdc_file,level,mode,grade) and $(call plain_sdc_step,level,mode,grade)
plain_sdc_file = $(call handoff_sdc_dir,$(1))/$(1)$(call grade_suffix,$(3)).$(2).sdc
plain_sdc_step = $(call handoff_sdc_dir,$(1))/$(2)$(call grade_suffix,$(3))
plain_sdc_env = SDC_DEF=$(1)/6_final.def SDC_SOURCE=constraints/$(2).$(3).sdc \
	SDC_HELPER=$(HANDOFF_HELPER) SDC_PLAIN=$(call plain_sdc_file,$(2),$(3),$(6)) \
	SDC_RECORD=$(call plain_sdc_step,$(2),$(3),$(6)).record SDC_MACROS="$(4)" SDC_BLOCKS="$(5)" \
	SDC_SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_SPEF_DIR_$(2))/$(2)_$(corner).spef)" \
	CORE_PERIOD_NS=$(call grade_period,$(6))

# $(call plain_sdc,level dir,level,mode,macros,block views,lefs,grade)
define plain_sdc
	@mkdir -p $(call handoff_sdc_dir,$(2))
	@$(STAMP) $(call plain_sdc_step,$(2),$(3),$(7)).stamp --log $(call plain_sdc_step,$(2),$(3),$(7)).log \
		--inputs $(1)/6_final.def $(call handoff_spefs,$(2)) constraints/$(2).$(3).sdc $(HANDOFF_HELPER) \
		scripts/handoff_sdc.tcl flow/lib/kit.tcl flow/lib/route.tcl $(6) $(wordlist 3,5,$(5)) \
		--settings "$(4)" "$(5)" "$(call grade_period,$(7))" \
		--outputs $(call plain_sdc_file,$(2),$(3),$(7)) $(call plain_sdc_step,$(2),$(3),$(7)).record.original -- \
		env SDC_STEP=evaluate $(call plain_sdc_env,$(1),$(2),$(3),$(4),$(5),$(7)) \
		openroad -no_init -threads $(THREADS) -exit scripts/handoff_sdc.tcl
	@$(STAMP) $(call plain_sdc_step,$(2),$(3),$(7))_check.stamp --log $(call plain_sdc_step,$(2),$(3),$(7))_check.log \
		--inputs $(call plain_sdc_file,$(2),$(3),$(7)) $(call plain_sdc_step,$(2),$(3),$(7)).record.original \
		--outputs $(call plain_sdc_step,$(2),$(3),$(7)).record.plain -- \
		env SDC_STEP=check $(call plain_sdc_env,$(1),$(2),$(3),$(4),$(5),$(7)) \
		openroad -no_init -threads $(THREADS) -exit scripts/handoff_sdc.tcl
	@grep -h "HANDOFF SDC\|compared" $(call plain_sdc_step,$(2),$(3),$(7)).log $(call plain_sdc_step,$(2),$(3),$(7))_check.log

endef

# files of a level's hand-off with the target that writes each
# $(call handoff_files,level dir,level,lane or top)
handoff_files = $(1)/final.gds:finish-$(3) $(1)/$(2).lef:views-$(3) \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib:views-$(3)) \
	$(1)/1_synth.v:synth-$(3) $(1)/6_final.v:finish-$(3) $(1)/6_final_pg.v:handoff-netlists \
	$(1)/6_final.def:finish-$(3) \
	$(foreach spef,$(call handoff_spefs,$(2)),$(spef):$(HANDOFF_SPEF_TARGET_$(2))) \
	$(foreach grade,$(GRADES),$(call plain_sdc_file,$(2),func,$(grade)):handoff-sdc \
		$(call plain_sdc_file,$(2),shift,$(grade)):handoff-sdc)

# scan order of a level, traced from its final netlist and checked against the scan stage
# $(call scan_order,level dir,lane or top,table)
scan_order = python3 scripts/scan_order.py --netlist $(1)/6_final.v --chains $(1)/reports/3_place.chains \
	--placed $(1)/3_place.v \
	$(if $(filter top,$(2)),--partition $(LANE_DIR)/6_final.v $(LANE_DIR)/reports/3_place.chains) \
	--out $(3)

# $(call handoff_level,level dir,level,lane or top,more files)
define handoff_level
	@for spef in $(call handoff_spefs,$(2)); do \
		test -f $$spef || { echo "HANDOFF FAIL: no $$spef from the parasitics stage"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR)/$(2) && mkdir -p $(HANDOFF_DIR)/$(2)
	@cp $(foreach file,$(call handoff_files,$(1),$(2),$(3)) $(4),$(firstword $(subst :, ,$(file)))) $(HANDOFF_DIR)/$(2)/
	@python3 scripts/handoff_notch_pins.py $(1)/6_final.def --outline $(HANDOFF_DIR)/$(2)/outline_pins.txt \
		$(if $(filter top,$(3)),--notch $(HANDOFF_DIR)/$(2)/notch_pins.txt)
	@$(call scan_order,$(1),$(3),$(HANDOFF_DIR)/$(2)/scan_chains.txt)
	@python3 scripts/spare_list.py --def $(1)/6_final.def --reference $(1)/3_place.def \
		--lef $(CELL_LEF) --out $(HANDOFF_DIR)/$(2)/spare_cells.txt
	@python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR)/$(2) --out $(HANDOFF_DIR)/$(2)/manifest.txt \
		$(foreach file,$(call handoff_files,$(1),$(2),$(3)) $(4),--file $(subst :, ,$(file))) \
		--file outline_pins.txt handoff --file scan_chains.txt handoff \
		--file spare_cells.txt handoff \
		$(if $(filter top,$(3)),--file notch_pins.txt handoff)
endef

.PHONY: handoff-netlists handoff-sdc handoff-cross-check
handoff-netlists: finish-lane finish-top
	$(call supply_netlist,$(LANE_DIR))
	$(call supply_netlist,$(TOP_DIR))

handoff-sdc: finish-lane finish-top views-lane
	$(foreach grade,$(GRADES),$(foreach mode,func shift,\
		$(call plain_sdc,$(LANE_DIR),pep_lane,$(mode),$(LANE_MACROS),,$(LANE_LEFS),$(grade))\
		$(call plain_sdc,$(TOP_DIR),dipper_pep,$(mode),$(TOP_MACROS),$(TOP_VIEW_BLOCKS),$(TOP_LEFS),$(grade))))

handoff: views-lane views-top gray-report-lane handoff-netlists handoff-sdc
	$(call handoff_level,$(LANE_DIR),pep_lane,lane,$(CHECK_DIR)/gray_buses.rpt:gray-report-lane)
	$(call handoff_level,$(TOP_DIR),dipper_pep,top)
	@$(MAKE) --no-print-directory handoff-cross-check

# the views of each level against each other, and the partition's cell in the top's GDS against its own
handoff-cross-check:
	python3 scripts/handoff_cross_check.py --threads $(THREADS) \
		$(foreach level,pep_lane dipper_pep,--views $(level) $(addprefix $(HANDOFF_DIR)/$(level)/,$(level).lef \
			6_final.def $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib))) \
		--block $(HANDOFF_DIR)/dipper_pep/final.gds dipper_pep $(HANDOFF_DIR)/pep_lane/final.gds pep_lane 4 \
		$(HANDOFF_DIR)/dipper_pep/6_final.def $(HANDOFF_DIR)/pep_lane/pep_lane.lef


# project checks and sign-off
SIGNOFF    := signoff
CHECK_DIR  := $(LAYOUT_BUILD)/checks
KEEPOUT_UM := 10
LANE_LEFS   = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(LANE_MACROS))
TOP_LEFS    = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(LANE_DIR)/pep_lane.lef

# sign-off runs of the grade, named after its configurations
SIGNOFF_RUNS := build/signoff
LANE_RUN     := $(SIGNOFF_RUNS)/$(LANE_NAME)
TOP_RUN      := $(SIGNOFF_RUNS)/$(TOP_NAME)

.PHONY: check-floorplan-lane check-floorplan-top early-lane early-top function-lane function-top \
	ci signoff
check-floorplan-lane: place-lane
	python3 scripts/check_floorplan.py --level pep_lane --def $(LANE_DIR)/3_place.def \
		--netlist $(LANE_DIR)/1_synth.v $(foreach lef,$(LANE_LEFS),--lef $(lef)) \
		--settings flow/pep_lane/setup.tcl --settings $(LANE_FLOORPLAN) --outline $(OUTLINE) --keepout $(KEEPOUT_UM) \
		--spares

check-floorplan-top: place-top
	python3 scripts/check_floorplan.py --level dipper_pep --def $(TOP_DIR)/3_place.def \
		--netlist $(TOP_DIR)/1_synth.v $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
		--settings flow/dipper_pep/setup.tcl --settings $(TOP_FLOORPLAN) --outline $(OUTLINE) --keepout $(KEEPOUT_UM) \
		--spares

# gray-coded pointer buses of the routed partition: datapath delay and arrival spread per bus, at
# the slow corner with the metal fill
.PHONY: gray-report-lane
gray-report-lane: finish-lane
	@mkdir -p $(CHECK_DIR)
	GRAY_DEF=$(LANE_DIR)/6_final.def GRAY_SPEF=$(LANE_DIR)/parasitics/pep_lane_slow.spef GRAY_SDC=$(LANE_SDC) \
		GRAY_REPORT=$(CHECK_DIR)/gray_buses.rpt openroad -no_init -exit scripts/gray_bus_report.tcl

# four-state simulation: no control output of the top is unknown once its resets have acted
SIM_MODELS = $(wildcard $(SRAM_DIR)/verilog/RM_IHPSG13_*_bm_bist.v) \
	$(wildcard $(SRAM_DIR)/verilog/*core_behavioral_bm_bist*.v) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
.PHONY: xcheck
xcheck:
	@mkdir -p $(CHECK_DIR)/xcheck
	@printf '%s\n' $(abspath $(RTL_COMMON) $(LANE_RTL) $(TOP_RTL)) $(SIM_MODELS) \
		$(abspath tb/xcheck/tb_dipper_pep_xcheck.sv) > $(CHECK_DIR)/xcheck/files.f
	cd $(CHECK_DIR)/xcheck && $(call four_state,files.f,tb_dipper_pep_xcheck) | tee sim.log
	grep -q "XCHECK PASS" $(CHECK_DIR)/xcheck/sim.log

# Zero-delay simulation of lane and core resets between clock edges: each ring handshake's busy flag
# changes only on a ring edge, a snapshot bank never while readable, and an elastic buffer's head with
# words buffered and the pixel-state read enables only on a core edge.
.PHONY: reset-edges
reset-edges:
	@mkdir -p $(CHECK_DIR)/reset_edges
	@printf '%s\n' $(abspath $(RTL_COMMON) $(LANE_RTL) $(TOP_RTL)) $(SIM_MODELS) \
		$(abspath tb/resets/tb_reset_edges.sv) > $(CHECK_DIR)/reset_edges/files.f
	cd $(CHECK_DIR)/reset_edges && $(call four_state,files.f,tb_reset_edges) > sim.log 2>&1; \
		grep -E "CHECK FAILED|^failed|^resets with|RESET EDGES" sim.log
	grep -q "^RESET EDGES PASS" $(CHECK_DIR)/reset_edges/sim.log

# The top fixes its fitter count at one, so the arbiter's grants to a second fitter run only here.
# The testbench's collision run takes a copy of the top whose count is the bench's define.
BENCH_FITTERS     := 2
TWO_FITTERS_DIR   := $(CHECK_DIR)/two_fitters
BENCH_FILES       := tb/pep_tb_pkg.sv tb/pep_event_sink.sv tb/pep_lane_source.sv tb/pep_ring_host.sv \
	tb/tb_dipper_pep.sv
BENCH_TIMEOUT     := 300
.PHONY: bench-two-fitters
bench-two-fitters:
	@mkdir -p $(TWO_FITTERS_DIR)
	@rm -f $(TWO_FITTERS_DIR)/dipper_pep.sv $(TWO_FITTERS_DIR)/sim.log
	sed 's/^\( *localparam int N_FITTERS = \)1;/\1`TB_N_FITTERS;/' rtl/top/dipper_pep.sv > $(TWO_FITTERS_DIR)/dipper_pep.sv
	grep -q 'N_FITTERS = `TB_N_FITTERS;' $(TWO_FITTERS_DIR)/dipper_pep.sv
	@printf '%s\n' +define+TB_N_FITTERS=$(BENCH_FITTERS) \
		$(abspath $(RTL_COMMON) $(LANE_RTL) $(filter-out rtl/top/dipper_pep.sv,$(TOP_RTL))) \
		$(abspath $(TWO_FITTERS_DIR)/dipper_pep.sv) $(SIM_MODELS) $(abspath $(BENCH_FILES)) > $(TWO_FITTERS_DIR)/files.f
	cd $(TWO_FITTERS_DIR) && { timeout $(BENCH_TIMEOUT) $(call bench_sim,files.f,tb_dipper_pep, \
		+test=collision +period_ns=$(CORE_PERIOD_NS)) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }; }
	@grep -E "events received|jobs per fitter|CHECK FAILED|BENCH" $(TWO_FITTERS_DIR)/sim.log
	@grep -q "^BENCH PASS" $(TWO_FITTERS_DIR)/sim.log

# The signed-off top has one fitter and no whole-chip run brought two results into one cycle, so the
# event queue's merge runs here alone, with two and with three fitters.
EVENT_QUEUE_DIR    := $(CHECK_DIR)/event_queue
EVENT_QUEUE_FILES  := rtl/common/pep_clock_gate.sv rtl/common/pep_sram_1p_256x64.sv rtl/top/pep_event_queue.sv tb/tb_pep_event_queue.sv
EVENT_QUEUE_COUNTS := 2 3
.PHONY: bench-event-queue
bench-event-queue:
	@mkdir -p $(EVENT_QUEUE_DIR)
	@rm -f $(EVENT_QUEUE_DIR)/files_*.f $(EVENT_QUEUE_DIR)/sim_*.log
	@for fitters in $(EVENT_QUEUE_COUNTS); do \
		printf '%s\n' +define+TB_N_FITTERS=$$fitters $(abspath $(EVENT_QUEUE_FILES)) $(SIM_MODELS) \
			> $(EVENT_QUEUE_DIR)/files_$$fitters.f; \
		echo "event queue bench with $$fitters fitters"; \
		( cd $(EVENT_QUEUE_DIR) && timeout $(BENCH_TIMEOUT) \
			$(call bench_sim,files_$$fitters.f,tb_pep_event_queue,) > sim_$$fitters.log 2>&1 ) || \
			{ tail -20 $(EVENT_QUEUE_DIR)/sim_$$fitters.log; exit 1; }; \
		grep -E "fill:|backlog:|^results|cycles with two|boundary:|one short of full:|drop then reset:|CHECK FAILED|BENCH" $(EVENT_QUEUE_DIR)/sim_$$fitters.log; \
		grep -q "^BENCH PASS" $(EVENT_QUEUE_DIR)/sim_$$fitters.log || exit 1; \
	done

# The sign-off command runs each of the bench's runs with one seed. Here every run of the top's bench
# takes four more seeds on the RTL, three runs at a time, and any failure fails the target.
SEEDS_DIR   := $(CHECK_DIR)/bench_seeds$(GRADE_SUFFIX)
BENCH_SEEDS := 2 3 4 5
BENCH_RUNS  := workload deskew resets reset_sweep randstart laneclock backpressure collision stress \
	midcapture rejoin ring
.PHONY: bench-seeds
bench-seeds:
	@rm -rf $(SEEDS_DIR) && mkdir -p $(SEEDS_DIR)
	@printf '%s\n' $(abspath $(RTL_COMMON) $(LANE_RTL) $(TOP_RTL)) $(SIM_MODELS) $(abspath $(BENCH_FILES)) \
		> $(SEEDS_DIR)/files.f
	@status=0; for seed in $(BENCH_SEEDS); do \
		for run in $(BENCH_RUNS); do \
			extra=; test $$run = midcapture && extra=+model_case; test $$run = collision && extra=+queue_drops; \
			test $$run = laneclock && extra=+aborts; test $$run = backpressure && extra=+overflow; \
			test $$run = ring && extra=+ring_rules; test $$run = resets && extra=+refused_reset; \
			test $$run = reset_sweep && extra='+reset_writes +write_sweep +snapshot_restart +replay_count +snapshot_count'; \
			test $$run = rejoin && extra=+mark_stops; test $$run = deskew && extra=+three_stops; \
			( timeout $(BENCH_TIMEOUT) $(call bench_sim,$(SEEDS_DIR)/files.f,tb_dipper_pep, \
				+test=$$run +seed=$$seed +period_ns=$(CORE_PERIOD_NS) $$extra) > $(SEEDS_DIR)/$${run}_$$seed.log 2>&1; \
				echo $$? > $(SEEDS_DIR)/$${run}_$$seed.status ) & \
			while test $$(jobs -r | wc -l) -ge 3; do sleep 1; done; \
		done; \
	done; wait; \
	for seed in $(BENCH_SEEDS); do for run in $(BENCH_RUNS); do \
		log=$(SEEDS_DIR)/$${run}_$$seed.log; \
		if test "$$(cat $(SEEDS_DIR)/$${run}_$$seed.status 2>/dev/null)" = 0 && grep -q "^BENCH PASS" $$log; then \
			echo "pass  $$run seed $$seed"; \
		else \
			echo "FAIL  $$run seed $$seed ($$log)"; grep -m 3 "CHECK FAILED" $$log; status=1; \
		fi; \
	done; done; \
	test $$status = 0 && echo "BENCH SEEDS PASS" || { echo "BENCH SEEDS FAIL"; exit 1; }

# Clock gates in the workload's sustained window. A counter bound into every clock gate counts the
# rising edges of its clock and gated clock, and each gate's duty is held against its row of the
# specification's table.
GATE_ACTIVITY_DIR     := $(CHECK_DIR)/gate_activity
GATE_ACTIVITY_RUN     := $(GATE_ACTIVITY_DIR)/workload$(GRADE_SUFFIX)
GATE_COUNTER          := scripts/pep_gate_counter.sv
# $(call gate_workload,run folder,design files)
define gate_workload
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(abspath $(2)) $(SIM_MODELS) $(abspath $(BENCH_FILES) $(GATE_COUNTER)) > $(1)/files.f
	cd $(1) && { timeout $(BENCH_TIMEOUT) $(call bench_sim,files.f,tb_dipper_pep, \
		+test=workload +ring_load_ns=50 +period_ns=$(CORE_PERIOD_NS) +gate_counts=gate_counts.txt) \
		> sim.log 2>&1; echo $$? > sim.status; }
endef
gate_report = python3 scripts/gate_activity.py --counts $(1)/gate_counts.txt --log $(1)/sim.log \
	--spec doc/specification.rst --scope tb_dipper_pep.dut

.PHONY: gate-activity
gate-activity:
	$(call gate_workload,$(GATE_ACTIVITY_RUN),$(RTL_COMMON) $(LANE_RTL) $(TOP_RTL))
	@grep -q "^BENCH PASS" $(GATE_ACTIVITY_RUN)/sim.log && test "$$(cat $(GATE_ACTIVITY_RUN)/sim.status)" = 0 || \
		{ tail -20 $(GATE_ACTIVITY_RUN)/sim.log; echo "GATE ACTIVITY FAIL: the workload run did not pass"; exit 1; }
	$(call gate_report,$(GATE_ACTIVITY_RUN)) | tee $(GATE_ACTIVITY_RUN)/gate_activity.rpt; exit $${PIPESTATUS[0]}

# a copy of the RTL whose EVENTS_SENT gate is always open must fail that gate's bound
GATE_MISS_DIR  := $(GATE_ACTIVITY_DIR)/miss
GATE_MISS_FILE := rtl/top/pep_event_queue.sv
GATE_MISS_GATE := u_events.u_data_gate
.PHONY: gate-activity-miss
gate-activity-miss:
	@rm -rf $(GATE_MISS_DIR) && mkdir -p $(GATE_MISS_DIR)
	cp -r rtl $(GATE_MISS_DIR)/rtl
	sed -i "/pep_clock_gate $(lastword $(subst ., ,$(GATE_MISS_GATE))) /s/\.enable *([^)]*)/.enable(1'b1)/" \
		$(GATE_MISS_DIR)/$(GATE_MISS_FILE)
	@! cmp -s $(GATE_MISS_FILE) $(GATE_MISS_DIR)/$(GATE_MISS_FILE) || \
		{ echo "GATE ACTIVITY MISS FAIL: no enable of $(GATE_MISS_GATE) in $(GATE_MISS_FILE)"; exit 1; }
	$(call gate_workload,$(GATE_MISS_DIR)/run,$(addprefix $(GATE_MISS_DIR)/,$(RTL_COMMON) $(LANE_RTL) $(TOP_RTL)))
	@$(call gate_report,$(GATE_MISS_DIR)/run) > $(GATE_MISS_DIR)/run/gate_activity.rpt; status=$$?; \
		cat $(GATE_MISS_DIR)/run/gate_activity.rpt; \
		if test $$status = 1 && grep -qE "^FAIL: gate $(subst .,\.,$(GATE_MISS_GATE)): duty [0-9.]+% above its bound" \
			$(GATE_MISS_DIR)/run/gate_activity.rpt; then \
			echo "GATE ACTIVITY MISS PASS: the check fails $(GATE_MISS_GATE) tied open"; \
		else \
			echo "GATE ACTIVITY MISS FAIL: the check did not fail the bound of $(GATE_MISS_GATE) tied open"; exit 1; \
		fi

# both levels timed flat in both modes at the slow and fast corners, from the layouts and parasitics
# that the grade's sign-off runs exported, with the flat insertion and skew of the core and lane clocks
FLAT_TIMING_NAME := flat$(GRADE_SUFFIX)
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(CHECK_DIR)
	status=0; for corner in slow fast; do for mode in func shift; do \
		report=$(CHECK_DIR)/$(FLAT_TIMING_NAME)_$${corner}_$$mode; \
		FLAT_LANE_RUN=$(LANE_RUN) FLAT_TOP_RUN=$(TOP_RUN) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
			FLAT_REPORT=$$report.rpt $(call layout,scripts/flat_timing.tcl) > $$report.log 2>&1 || status=1; \
		cat $$report.rpt || status=1; \
		tail -1 $$report.log; \
	done; done; exit $$status

# worst path of each timing class at both levels, in both modes at the slow and fast corners, from the
# layouts and parasitics of the grade's sign-off runs, with the core endpoints that a 10% faster core clock
# would fail and each level's worst class drawn over its placement
CLOSURE_LANE_RUN      ?= $(LANE_RUN)
CLOSURE_TOP_RUN       ?= $(TOP_RUN)
CLOSURE_DIR           ?= $(CHECK_DIR)/closure$(GRADE_SUFFIX)
# the period rounds up to the picosecond, so the clock is never more than 10% faster
CLOSURE_FASTER_PERIOD := $(shell awk 'BEGIN { printf "%.3f", int((int($(CORE_PERIOD_NS) * 1000 + 0.5) * 10 + 10) / 11) / 1000 }')
CLOSURE_LEFS           = $(sort $(LANE_LEFS) $(TOP_LEFS))
.PHONY: closure-report
closure-report:
	@rm -rf $(CLOSURE_DIR) && mkdir -p $(CLOSURE_DIR)
	status=0; for level in pep_lane dipper_pep; do for corner in slow fast; do for mode in func shift; do \
		report=$(CLOSURE_DIR)/$${level}_$${corner}_$$mode; \
		CLOSURE_LEVEL=$$level CLOSURE_MODE=$$mode CLOSURE_CORNER=$$corner CLOSURE_OUT=$$report \
			CLOSURE_LANE_RUN=$(CLOSURE_LANE_RUN) CLOSURE_TOP_RUN=$(CLOSURE_TOP_RUN) CLOSURE_LEFS="$(CLOSURE_LEFS)" \
			CLOSURE_FASTER_PERIOD=$(CLOSURE_FASTER_PERIOD) \
			$(call layout,scripts/closure_report.tcl) > $$report.log 2>&1 || status=1; \
		tail -1 $$report.log; \
	done; done; done; exit $$status
	python3 scripts/closure_summary.py --lane-run $(CLOSURE_LANE_RUN) --top-run $(CLOSURE_TOP_RUN) --reports $(CLOSURE_DIR) \
		--faster-period $(CLOSURE_FASTER_PERIOD) $(foreach lef,$(CLOSURE_LEFS),--lef $(lef))

# both levels timed flat with their metal fill: the sign-off parasitics of each corner, with each
# net's increment from the fill as the extraction with and without the fill gives it
FILL_TIMING_DIR      := $(CHECK_DIR)/fill_timing$(GRADE_SUFFIX)
FILL_TIMING_LANE_RUN ?= $(LANE_RUN)
FILL_TIMING_TOP_RUN  ?= $(TOP_RUN)
FILL_TIMING_LANE     ?= $(LANE_DIR)/parasitics
FILL_TIMING_TOP      ?= $(TOP_DIR)/parasitics
# $(call fill_patch,level,parasitics folder,sign-off run)
fill_patch = python3 scripts/fill_parasitics.py patch --level $(1) --without-fill $(2)/without_fill.spef \
	--with-fill $(2)/with_fill.spef --nets $(FILL_TIMING_DIR)/$(1)_nets.txt \
	--base $(3)/parasitics/slow_1p08V_125C.spef --out $(FILL_TIMING_DIR)/$(1)_slow.spef \
	--base $(3)/parasitics/fast_1p32V_m40C.spef --out $(FILL_TIMING_DIR)/$(1)_fast.spef
.PHONY: fill-timing
fill-timing:
	@rm -rf $(FILL_TIMING_DIR) && mkdir -p $(FILL_TIMING_DIR)
	$(call fill_patch,pep_lane,$(FILL_TIMING_LANE),$(FILL_TIMING_LANE_RUN))
	$(call fill_patch,dipper_pep,$(FILL_TIMING_TOP),$(FILL_TIMING_TOP_RUN))
	@for corner in slow fast; do for mode in func shift; do \
		FLAT_LANE_RUN=$(FILL_TIMING_LANE_RUN) FLAT_TOP_RUN=$(FILL_TIMING_TOP_RUN) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
			FLAT_REPORT=$(FILL_TIMING_DIR)/flat_without_$${corner}_$$mode.rpt \
			$(call layout,scripts/flat_timing.tcl) > $(FILL_TIMING_DIR)/flat_without_$${corner}_$$mode.log 2>&1 & \
		FLAT_LANE_RUN=$(FILL_TIMING_LANE_RUN) FLAT_TOP_RUN=$(FILL_TIMING_TOP_RUN) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
			FLAT_LANE_SPEF=$(FILL_TIMING_DIR)/pep_lane_$$corner.spef FLAT_TOP_SPEF=$(FILL_TIMING_DIR)/dipper_pep_$$corner.spef \
			FLAT_REPORT=$(FILL_TIMING_DIR)/flat_with_$${corner}_$$mode.rpt \
			$(call layout,scripts/flat_timing.tcl) > $(FILL_TIMING_DIR)/flat_with_$${corner}_$$mode.log 2>&1 & \
		wait; \
	done; done
	python3 scripts/fill_timing.py --dir $(FILL_TIMING_DIR) --lane-run $(FILL_TIMING_LANE_RUN) --top-run $(FILL_TIMING_TOP_RUN) \
		--layout pep_lane=$(LANE_DIR)/6_final.def --layout pep_lane=$(LANE_DIR)/final.gds \
		--layout dipper_pep=$(TOP_DIR)/6_final.def --layout dipper_pep=$(TOP_DIR)/final.gds \
		| tee $(FILL_TIMING_DIR)/fill_timing.rpt; exit $${PIPESTATUS[0]}

# power of both levels flat at the typical corner, vectorless, with and without each net's fill
# increment on the sign-off parasitics, and each level's sign-off drop scaled by its power ratio
FILL_POWER_DIR := $(CHECK_DIR)/fill_power$(GRADE_SUFFIX)
# $(call fill_power_patch,level,parasitics folder,sign-off run)
fill_power_patch = python3 scripts/fill_parasitics.py patch --level $(1) --without-fill $(2)/without_fill.spef \
	--with-fill $(2)/with_fill.spef --nets $(FILL_POWER_DIR)/$(1)_nets.txt \
	--base $(3)/parasitics/typ_1p20V_25C.spef --out $(FILL_POWER_DIR)/$(1)_typ.spef
fill_power_run = POWER_LANE_NETLIST=$(FILL_TIMING_LANE_RUN)/layout/final.v \
	POWER_TOP_NETLIST=$(FILL_TIMING_TOP_RUN)/layout/final.v POWER_LANE_SPEF=$(1) POWER_TOP_SPEF=$(2) \
	POWER_REPORT=$(FILL_POWER_DIR)/$(3).rpt $(call layout,scripts/fill_power.tcl) > $(FILL_POWER_DIR)/$(3).log 2>&1
.PHONY: fill-power
fill-power:
	@rm -rf $(FILL_POWER_DIR) && mkdir -p $(FILL_POWER_DIR)
	$(call fill_power_patch,pep_lane,$(FILL_TIMING_LANE),$(FILL_TIMING_LANE_RUN))
	$(call fill_power_patch,dipper_pep,$(FILL_TIMING_TOP),$(FILL_TIMING_TOP_RUN))
	$(call fill_power_run,$(FILL_TIMING_LANE_RUN)/parasitics/typ_1p20V_25C.spef,$(FILL_TIMING_TOP_RUN)/parasitics/typ_1p20V_25C.spef,without)
	$(call fill_power_run,$(FILL_POWER_DIR)/pep_lane_typ.spef,$(FILL_POWER_DIR)/dipper_pep_typ.spef,with)
	python3 scripts/fill_power.py --without $(FILL_POWER_DIR)/without.rpt --with $(FILL_POWER_DIR)/with.rpt \
		--lane-run $(FILL_TIMING_LANE_RUN) --top-run $(FILL_TIMING_TOP_RUN) --core-period $(CORE_PERIOD_NS) \
		| tee $(FILL_POWER_DIR)/fill_power.rpt; exit $${PIPESTATUS[0]}

# scan shift through every chain, of the partition alone and of the top with its partitions
# 2,000 cycles fit the specification's longest chain (1,600 flops) with 400 cycles left to compare
SCAN_DIR          ?= $(CHECK_DIR)/scan
SCAN_LANE_NETLIST ?= $(LANE_DIR)/6_final.v
SCAN_TOP_NETLIST  ?= $(TOP_DIR)/6_final.v
SCAN_LANE_CHAINS  ?= $(LANE_DIR)/reports/3_place.chains
SCAN_TOP_CHAINS   ?= $(TOP_DIR)/reports/3_place.chains
SCAN_CYCLES       := 2000
SCAN_TIMEOUT      := 600
.PHONY: scan-shift
scan-shift: finish-top
	@mkdir -p $(SCAN_DIR)/pep_lane $(SCAN_DIR)/dipper_pep
	@rm -f $(SCAN_DIR)/*/sim.status $(SCAN_DIR)/*/sim.log $(SCAN_DIR)/*/shift.dump
	@printf '%s\n' $(abspath $(SCAN_LANE_NETLIST)) $(SIM_MODELS) $(abspath tb/scan/tb_scan_shift.sv) \
		> $(SCAN_DIR)/pep_lane/files.f
	@printf '%s\n' $(abspath $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)) $(SIM_MODELS) \
		$(abspath tb/scan/tb_scan_shift.sv) > $(SCAN_DIR)/dipper_pep/files.f
	cd $(SCAN_DIR)/pep_lane && { timeout $(SCAN_TIMEOUT) $(call gate_sim,files.f,tb_scan_shift, \
		+cycles=$(SCAN_CYCLES) +dump=shift.dump) > sim.log 2>&1; echo $$? > sim.status; }
	cd $(SCAN_DIR)/dipper_pep && { timeout $(SCAN_TIMEOUT) $(call gate_sim,files.f,tb_scan_shift, \
		-DSCAN_TOP +cycles=$(SCAN_CYCLES) +dump=shift.dump) > sim.log 2>&1; echo $$? > sim.status; }
	python3 scripts/scan_shift.py --level pep_lane $(SCAN_DIR)/pep_lane $(SCAN_LANE_CHAINS) \
		--level dipper_pep $(SCAN_DIR)/dipper_pep $(SCAN_TOP_CHAINS) \
		--partition dipper_pep $(SCAN_LANE_CHAINS) 4 | tee $(SCAN_DIR)/scan_shift.rpt

# static drop of both levels against their shares, and current density on every supply segment,
# from the files of the grade's last sign-off runs
POWER_GRID_LANE_RUN ?= $(LANE_RUN)
POWER_GRID_TOP_RUN  ?= $(TOP_RUN)
POWER_GRID_FILES = $(foreach run,$(POWER_GRID_LANE_RUN) $(POWER_GRID_TOP_RUN),$(run)/report.json \
	$(run)/layout/final.def $(run)/ir/VDD.current.csv $(run)/ir/VSS.current.csv)
.PHONY: power-grid
power-grid: $(POWER_GRID_FILES)
	python3 scripts/check_power_grid.py --lane-run $(POWER_GRID_LANE_RUN) --top-run $(POWER_GRID_TOP_RUN) \
		--core-period $(CORE_PERIOD_NS) --tech-lef $(TECH_LEF) $(foreach lef,$(LANE_LEFS),--lane-lef $(lef)) \
		$(foreach lef,$(TOP_LEFS),--top-lef $(lef))

# The kit's antenna deck takes a gate as protected by any diode on its net, even one that only a
# higher metal joins, which hides nets that cross a partition's edge. A run-time copy of the deck
# counts a diode only on the layers that already join it, and any marker in the top's GDS fails.
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR   := $(CHECK_DIR)/antenna
.PHONY: antenna-strict
antenna-strict: finish-top
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	rm -f $(ANTENNA_DIR)/dipper_pep.lyrdb
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(TOP_DIR)/final.gds) -rd topcell=dipper_pep \
		-rd report=$(abspath $(ANTENNA_DIR)/dipper_pep.lyrdb) > $(ANTENNA_DIR)/dipper_pep.log 2>&1
	@grep -q "</report-database>" $(ANTENNA_DIR)/dipper_pep.lyrdb
	@markers=$$(grep -c "<item>" $(ANTENNA_DIR)/dipper_pep.lyrdb); echo "antenna markers: $$markers"; \
		test "$$markers" -eq 0 && echo "ANTENNA PASS" || { echo "ANTENNA FAIL"; exit 1; }

# constraints and taps of each placed level, in every mode and corner
early-lane: place-lane
	$(SIGNOFF) run signoff/$(LANE_NAME).toml --early $(LANE_DIR)/3_place.def --out $(CHECK_DIR)/$(LANE_NAME).early

early-top: place-top
	$(SIGNOFF) run signoff/$(TOP_NAME).toml --early $(TOP_DIR)/3_place.def --out $(CHECK_DIR)/$(TOP_NAME).early

# the testbench on the RTL, with mutants and, from RTL freeze on, coverage
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
function-lane:
	$(SIGNOFF) run signoff/$(LANE_NAME).toml --only $(FUNCTION_CHECKS) --out $(CHECK_DIR)/$(LANE_NAME).function

function-top:
	$(SIGNOFF) run signoff/$(TOP_NAME).toml --only $(FUNCTION_CHECKS) --out $(CHECK_DIR)/$(TOP_NAME).function

# the compact partition from the same netlist: placed, with its early run and floorplan check
.PHONY: ci-compact
ci-compact:
	$(MAKE) --no-print-directory OUTLINE=compact early-lane check-floorplan-lane

ci: function-lane function-top xcheck reset-edges bench-two-fitters bench-event-queue place equiv-lane early-lane early-top check-floorplan-lane check-floorplan-top \
	ci-compact

# Every level from a clean checkout, then the sign-off of the one layout under each grade's
# configurations, partition first, and the project's own checks: those that time or power the layout
# or run the bench once for each grade, the others once. Every step runs, and any failure fails the
# target at the end. The sign-off runs stand on lines without $(MAKE), so that make -n leaves them out.
GRADE_CHECKS  := flat-timing fill-timing fill-power power-grid bench-seeds gate-activity
LAYOUT_CHECKS := gray-report-lane scan-shift antenna-strict xcheck reset-edges check-floorplan-lane check-floorplan-top \
	gate-activity-miss
SIGNOFF_FAILED = $(CHECK_DIR)/signoff.failed
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from these runs once a layout is final
SIGNOFF_FLAGS ?=
signoff: finish-lane views-lane finish-top handoff
	@mkdir -p $(CHECK_DIR) && rm -f $(SIGNOFF_FAILED)
	@for grade in $(GRADES); do for level in pep_lane dipper_pep; do \
		config=$${level}$(OUTLINE_SUFFIX)$$(test $$grade = 126 && echo _126); \
		$(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || echo "SIGNOFF FAIL $$config" >> $(SIGNOFF_FAILED); \
	done; done
	@for grade in $(GRADES); do for check in $(GRADE_CHECKS); do \
		$(MAKE) --no-print-directory GRADE=$$grade $$check || echo "OWN CHECK FAIL $$check (grade $$grade)" >> $(SIGNOFF_FAILED); \
	done; done; \
	for check in $(LAYOUT_CHECKS); do \
		$(MAKE) --no-print-directory $$check || echo "OWN CHECK FAIL $$check" >> $(SIGNOFF_FAILED); \
	done
	@if test -s $(SIGNOFF_FAILED); then cat $(SIGNOFF_FAILED); exit 1; fi

clean-lane:
	rm -rf $(LANE_DIR)

clean-top:
	rm -rf $(TOP_DIR)

FORCE:

# pictures of the layouts in the documents, at about 800 pixels across the standard top and 600 across
# the standard partition; the compact top at the same scale and the compact partition at 1.8 um a pixel
.PHONY: doc-pictures
doc_picture = env MACROS="$(1)" $(if $(2),BLOCK_LEFS=$(2)) DEF_FILE=$(3) PICTURE=$(4) PICTURE_RESOLUTION=$(5) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/doc_picture.tcl
doc-pictures:
	$(call doc_picture,$(TOP_MACROS),$(LANE_DIR)/pep_lane.lef,$(TOP_DIR)/3_place.def,doc/images/dipper_pep$(OUTLINE_SUFFIX)_floorplan.png,5.2)
	$(call doc_picture,$(TOP_MACROS),$(LANE_DIR)/pep_lane.lef,$(TOP_DIR)/6_final.def,doc/images/dipper_pep$(OUTLINE_SUFFIX)_routed.png,5.2)
	$(call doc_picture,$(LANE_MACROS),,$(LANE_DIR)/6_final.def,doc/images/pep_lane$(OUTLINE_SUFFIX)_routed.png,$(if $(OUTLINE_SUFFIX),1.8,2.6))
