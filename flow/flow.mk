# Place and route flow, included from the top Makefile

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include tools/tools.mk

FLOW_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_LIB := $(FLOW_DIR)/lib
FLOW_VT ?= L
KLAYOUT ?= klayout
SIGNOFF ?= signoff

FLOW_STAGES := 1_floorplan 2_pdn 3_place 4_repair 5_cts 6_grt 7_route 8_final

# Stage scripts, with the library steps that each sources
FLOW_SCRIPTS_1_floorplan := floorplan io_pins scan_swap
FLOW_SCRIPTS_2_pdn := pdn tapcell
FLOW_SCRIPTS_3_place := place scan_stitch
FLOW_SCRIPTS_4_repair := repair_design
FLOW_SCRIPTS_5_cts := cts repair_timing
FLOW_SCRIPTS_6_grt := global_route antenna repair_timing
FLOW_SCRIPTS_7_route := detail_route fill
FLOW_SCRIPTS_8_final := finish eco_repair fill

# Design hooks that each stage sources
FLOW_HOOKS_1_floorplan := floorplan
FLOW_HOOKS_2_pdn := pdn
FLOW_HOOKS_3_place := place
FLOW_HOOKS_4_repair :=
FLOW_HOOKS_5_cts := clock clock_after
FLOW_HOOKS_6_grt := global_route
FLOW_HOOKS_7_route :=
FLOW_HOOKS_8_final := eco

# Slow-corner libraries for synthesis
FLOW_SLOW_LIBS = $(addprefix $(FLOW_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  INVBUF_$(FLOW_VT)VT_SS_nldm_220122.lib.gz SIMPLE_$(FLOW_VT)VT_SS_nldm_211120.lib.gz \
  AO_$(FLOW_VT)VT_SS_nldm_211120.lib.gz OA_$(FLOW_VT)VT_SS_nldm_211120.lib.gz \
  SEQ_$(FLOW_VT)VT_SS_nldm_220123.lib)
FLOW_LEFS = $(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(FLOW_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(FLOW_VT)_1x_220121a.lef
FLOW_GDS = $(FLOW_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(FLOW_VT)_220121a.gds
FLOW_CELL_MODELS = $(addprefix $(FLOW_PLATFORM_DIR)/verilog/stdcell/, asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
FLOW_SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

FORCE:
.PHONY: FORCE

# One design: $(call flow_design,SHORT,NAME)
# The design's setup.mk sets NAME_TOP, NAME_RTL, NAME_SDC and NAME_BUILD before the call, and may set
# NAME_SDC_SOURCES (files that its SDC sources), NAME_STAGE_INPUTS (files that every stage reads, such as
# macro views) and NAME_INPUTS_STAGE (files that one stage's hooks source). Each stage's key holds the
# content of all of them.
define flow_design
$(1)_DIR := $(FLOW_DIR)/$(2)
$(1)_B := $$($(1)_BUILD)
$(1)_ENV = FLOW_DESIGN_DIR=$$($(1)_DIR) FLOW_BUILD_DIR=$$($(1)_B) FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
  FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$$($(1)_B)/synth/$$($(1)_TOP).v
$(1)_COMMON = $(FLOW_LIB)/setup.tcl $$($(1)_DIR)/setup.tcl $$($(1)_SDC) $$($(1)_SDC_SOURCES) tools/tools.mk $$($(1)_STAGE_INPUTS)

# Synthesis
$$($(1)_B)/keys/synth.key: FORCE
	@$(FLOW_LIB)/stamp.sh $$@ $$($(1)_RTL) $$($(1)_SDC) $$($(1)_SDC_SOURCES) tools/synth.tcl tools/tools.mk $$($(1)_DIR)/setup.mk

$$($(1)_B)/synth/$$($(1)_TOP).v: $$($(1)_B)/keys/synth.key
	@mkdir -p $$($(1)_B)/synth $$($(1)_B)/logs
	@echo "synthesis: $$($(1)_TOP)"
	FLOW_TOP=$$($(1)_TOP) FLOW_RTL="$$($(1)_RTL)" FLOW_SDC="$$($(1)_SDC)" FLOW_NETLIST=$$@ \
	  FLOW_STAGES_DIR=$$($(1)_B)/synth/stages FLOW_LIBS="$(FLOW_SLOW_LIBS) $$($(1)_SYNTH_LIBS)" \
	  FLOW_DONT_USE="$(FLOW_SYNTH_DONT_USE)" FLOW_BLACKBOXES="$$($(1)_BLACKBOXES)" FLOW_THREADS=$(FLOW_THREADS) \
	  $$(call SYNTH,$$($(1)_B)/logs/0_synth.log)

$(1)-synth: $$($(1)_B)/synth/$$($(1)_TOP).v

# Stages
$$(foreach stage,$(FLOW_STAGES),$$(eval $$(call flow_stage,$(1),$$(stage))))

# Layout, views and picture
$$($(1)_B)/keys/gds.key: $$($(1)_B)/8_final.odb FORCE
	@$(FLOW_LIB)/stamp.sh $$@ $$($(1)_B)/final.def $(FLOW_LIB)/gds_merge.py $$($(1)_GDS)

$$($(1)_B)/final.gds: $$($(1)_B)/keys/gds.key
	$(KLAYOUT) -zz -rd def=$$($(1)_B)/final.def -rd out=$$@ \
	  -rd lyt=$(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(FLOW_LEFS) $$($(1)_LEFS)" \
	  -rd gds="$(FLOW_GDS) $$($(1)_GDS)" -rd allow_empty="$$($(1)_GDS_ALLOW_EMPTY)" \
	  -r $(FLOW_LIB)/gds_merge.py > $$($(1)_B)/logs/9_gds.log 2>&1

$(1)-gds: $$($(1)_B)/final.gds

$$($(1)_B)/views/$$($(1)_TOP)_%.lib: $$($(1)_B)/8_final.odb $(FLOW_LIB)/views.tcl $$($(1)_SDC) $$($(1)_SDC_SOURCES)
	@mkdir -p $$($(1)_B)/views
	FLOW_VIEW_CORNER=$$* $$($(1)_ENV) $$(call PNR,$(FLOW_LIB)/views.tcl,$$($(1)_B)/logs/10_views_$$*.log)

$(1)-views: $$($(1)_B)/views/$$($(1)_TOP)_slow.lib $$($(1)_B)/views/$$($(1)_TOP)_typical.lib $$($(1)_B)/views/$$($(1)_TOP)_fast.lib

$$($(1)_B)/$$($(1)_TOP).png: $$($(1)_B)/final.gds $(FLOW_LIB)/image.py
	$(KLAYOUT) -zz -rd gds=$$< -rd png=$$@ -rd width=$$($(1)_IMAGE_WIDTH) \
	  -r $(FLOW_LIB)/image.py > $$($(1)_B)/logs/11_image.log 2>&1

$(1)-image: $$($(1)_B)/$$($(1)_TOP).png

# Floorplan picture of the final layout: macros, blocks, placed cells and pins, no routing
$$($(1)_B)/$$($(1)_TOP)_floorplan.png: $$($(1)_B)/8_final.odb $(FLOW_LIB)/floorplan_image.py
	python3 $(FLOW_LIB)/floorplan_image.py $$($(1)_B)/final.def $$@ $(FLOW_LEFS) $$($(1)_LEFS) > $$($(1)_B)/logs/11_floorplan_image.log 2>&1

$(1)-floorplan-image: $$($(1)_B)/$$($(1)_TOP)_floorplan.png

# Equivalence of the final netlist with the RTL, scan held off
$(1)-equiv: $$($(1)_B)/8_final.odb
	FLOW_TOP=$$($(1)_TOP) FLOW_RTL="$$($(1)_RTL)" FLOW_LIBS="$(FLOW_SLOW_LIBS) $$($(1)_SYNTH_LIBS)" \
	  FLOW_CANDIDATE=$$($(1)_B)/final.v FLOW_CLOCKS="$$($(1)_CLOCKS)" FLOW_SCAN_OUTPUTS="$$($(1)_SCAN_OUTPUTS)" \
	  FLOW_CONSTANTS="$$($(1)_SCAN_CONSTANTS)" FLOW_BLACKBOXES="$$($(1)_BLACKBOXES)" FLOW_SCAN_BOX_INPUTS="$$($(1)_SCAN_BOX_INPUTS)" \
	  FLOW_RESETS="$$($(1)_RESETS)" FLOW_HINTS=$$($(1)_B)/synth/stages $$(call EQUIV,$$($(1)_B)/equiv,$$($(1)_B)/logs/12_equiv.log)

# Equivalence of the placed netlist with the RTL, scan held off, as CI runs it
$$($(1)_B)/3_place.v: $$($(1)_B)/3_place.odb $(FLOW_LIB)/write_netlist.tcl
	FLOW_STAGE_DB=$$< FLOW_STAGE_NETLIST=$$@ $$(call PNR,$(FLOW_LIB)/write_netlist.tcl,$$($(1)_B)/logs/12_place_netlist.log)

$(1)-equiv-place: $$($(1)_B)/3_place.v
	FLOW_TOP=$$($(1)_TOP) FLOW_RTL="$$($(1)_RTL)" FLOW_LIBS="$(FLOW_SLOW_LIBS) $$($(1)_SYNTH_LIBS)" \
	  FLOW_CANDIDATE=$$< FLOW_CLOCKS="$$($(1)_CLOCKS)" FLOW_SCAN_OUTPUTS="$$($(1)_SCAN_OUTPUTS)" \
	  FLOW_CONSTANTS="$$($(1)_SCAN_CONSTANTS)" FLOW_BLACKBOXES="$$($(1)_BLACKBOXES)" FLOW_SCAN_BOX_INPUTS="$$($(1)_SCAN_BOX_INPUTS)" \
	  FLOW_RESETS="$$($(1)_RESETS)" FLOW_HINTS=$$($(1)_B)/synth/stages $$(call EQUIV,$$($(1)_B)/equiv_place,$$($(1)_B)/logs/12_equiv_place.log)

# Scan shift through the final netlist's chains, with the kit's cell models: make $(1)-scan [SCAN_ARGS=+length=31]
$(1)-scan: $$($(1)_B)/8_final.odb $$($(1)_SCAN_BENCH)
	@mkdir -p $$($(1)_B)/scan
	sed 's/_ASAP7_75t_$(FLOW_VT)\b/_ASAP7_75t_R/g' $$($(1)_B)/final.v > $$($(1)_B)/scan/final.v
	printf '%s\n' $$(FLOW_CELL_MODELS) $$($(1)_B)/scan/final.v $$($(1)_SCAN_BENCH) > $$($(1)_B)/scan/files.f
	$(SIM) -f $$($(1)_B)/scan/files.f --top $$($(1)_SCAN_TOP) -nospecify $$(SCAN_ARGS) > $$($(1)_B)/logs/13_scan.log 2>&1 || \
	  { tail -5 $$($(1)_B)/logs/13_scan.log; exit 1; }
	@tail -2 $$($(1)_B)/logs/13_scan.log

# Sign-off of the finished layout, each run in its own folder: make $(1)-signoff RUN=3
$(1)-signoff: $$($(1)_B)/final.gds
	$(SIGNOFF) run signoff/$(2).toml --out build/signoff/$(2)-$$(RUN)

$(1)-early: $$($(1)_B)/3_place.odb
	$(SIGNOFF) run signoff/$(2).toml --early $$($(1)_B)/3_place.def

$(1)-clean:
	rm -rf $$($(1)_B)

.PHONY: $(1)-scan $(1)-equiv $(1)-equiv-place $(1)-synth $(1)-gds $(1)-views $(1)-image $(1)-floorplan-image $(1)-signoff $(1)-early $(1)-clean
endef

# One stage of one design: $(call flow_stage,SHORT,STAGE)
define flow_stage
$$($(1)_B)/keys/$(2).key: $$($(1)_B)/$$(call flow_previous,$(1),$(2)) FORCE
	@$(FLOW_LIB)/stamp.sh $$@ $$($(1)_B)/$$(call flow_previous,$(1),$(2)) $$($(1)_COMMON) \
	  $$(addprefix $(FLOW_LIB)/,$$(addsuffix .tcl,$$(FLOW_SCRIPTS_$(2)))) \
	  $$(wildcard $$(addprefix $$($(1)_DIR)/,$$(addsuffix .tcl,$$(FLOW_HOOKS_$(2))))) $$($(1)_INPUTS_$(2))

$$($(1)_B)/$(2).odb: $$($(1)_B)/keys/$(2).key
	@mkdir -p $$($(1)_B)/logs
	@echo "flow: $(1) $(2)"
	$$($(1)_ENV) $$(call PNR,$(FLOW_LIB)/$$(word 1,$$(FLOW_SCRIPTS_$(2))).tcl,$$($(1)_B)/logs/$(2).log)

$(1)-$$(word 2,$$(subst _, ,$(2))): $$($(1)_B)/$(2).odb
.PHONY: $(1)-$$(word 2,$$(subst _, ,$(2)))
endef

# The input of each stage
FLOW_INPUT_2_pdn := 1_floorplan.odb
FLOW_INPUT_3_place := 2_pdn.odb
FLOW_INPUT_4_repair := 3_place.odb
FLOW_INPUT_5_cts := 4_repair.odb
FLOW_INPUT_6_grt := 5_cts.odb
FLOW_INPUT_7_route := 6_grt.odb
FLOW_INPUT_8_final := 7_route.odb
flow_previous = $(if $(filter 1_floorplan,$(2)),synth/$($(1)_TOP).v,$(FLOW_INPUT_$(2)))
include $(wildcard $(FLOW_DIR)/*/setup.mk)
