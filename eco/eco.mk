# Functional ECO of the signed-off top, included from the top Makefile
#
# The frozen top (build/top) is rebuilt from rtl/ and flow/ as released. The ECO applies
# eco/snoop_access.patch to a copy of rtl/, tb/ and sim/, synthesizes the patched RTL, and changes the
# frozen top's routed database by script in build/eco.

ECO_B := build/eco
ECO_PATCH_FILE := eco/snoop_access.patch
ECO_SRC := $(ECO_B)/src
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(top_RTL))
ECO_TB_FILES := $(wildcard tb/*.sv tb/*.svh sim/*.v)
ECO_LIBS = $(FLOW_SLOW_LIBS) $(top_SYNTH_LIBS)
ECO_LEFS = $(FLOW_LEFS) $(FLOW_PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(FLOW_PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  build/crc/views/lsc_crc.lef
ECO_ENV = FLOW_DESIGN_DIR=$(top_DIR) FLOW_BUILD_DIR=$(ECO_B) FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
  FLOW_THREADS=$(FLOW_THREADS)

# Patched sources: a copy of rtl/, tb/ and sim/ with the patch applied
$(ECO_B)/keys/src.key: FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(ECO_PATCH_FILE) $(top_RTL) $(ECO_TB_FILES)

$(ECO_SRC)/applied: $(ECO_B)/keys/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb sim $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH_FILE)
	touch $@

eco-src: $(ECO_SRC)/applied
.PHONY: eco-src

# Synthesis of the patched RTL, with the frozen top's script and settings
$(ECO_B)/keys/synth.key: $(ECO_SRC)/applied FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(ECO_RTL) $(top_SDC) $(top_SDC_SOURCES) tools/synth.tcl tools/tools.mk $(top_DIR)/setup.mk

$(ECO_B)/synth/hacksaw_lsc.v: $(ECO_B)/keys/synth.key
	@mkdir -p $(ECO_B)/synth $(ECO_B)/logs
	@echo "synthesis: patched hacksaw_lsc"
	FLOW_TOP=$(top_TOP) FLOW_RTL="$(ECO_RTL)" FLOW_SDC="$(top_SDC)" FLOW_NETLIST=$@ \
	  FLOW_STAGES_DIR=$(ECO_B)/synth/stages FLOW_LIBS="$(ECO_LIBS)" \
	  FLOW_DONT_USE="$(FLOW_SYNTH_DONT_USE)" FLOW_BLACKBOXES="$(top_BLACKBOXES)" FLOW_THREADS=$(FLOW_THREADS) \
	  $(call SYNTH,$(ECO_B)/logs/0_synth.log)

eco-synth: $(ECO_B)/synth/hacksaw_lsc.v
.PHONY: eco-synth

# The patch: the changed endpoints and the gates of their new cones
$(ECO_B)/patch.tcl: $(ECO_B)/synth/hacksaw_lsc.v $(top_B)/synth/hacksaw_lsc.v $(top_B)/8_final.odb eco/cones.py
	python3 eco/cones.py $(top_B)/synth/hacksaw_lsc.v $(ECO_B)/synth/hacksaw_lsc.v $(top_B)/final.v $@ \
	  $(ECO_LEFS) $(ECO_LIBS) > $(ECO_B)/logs/1_cones.log 2>&1 || { tail -5 $(ECO_B)/logs/1_cones.log; rm -f $@; exit 1; }
	@grep -E "endpoints changed|cells to add" $(ECO_B)/logs/1_cones.log

# The ECO stage on the frozen top's routed database
$(ECO_B)/keys/8_final.key: $(ECO_B)/patch.tcl $(top_B)/8_final.odb FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(ECO_B)/patch.tcl $(top_B)/8_final.odb eco/eco.tcl eco/rc.tcl $(top_COMMON) $(FLOW_LIB)/fill.tcl

$(ECO_B)/8_final.odb: $(ECO_B)/keys/8_final.key
	@mkdir -p $(ECO_B)/reports $(ECO_B)/logs
	@echo "flow: eco"
	ECO_START=$(top_B)/8_final.odb ECO_PATCH=$(ECO_B)/patch.tcl $(ECO_ENV) \
	  $(call PNR,eco/eco.tcl,$(ECO_B)/logs/2_eco.log) || { tail -5 $(ECO_B)/logs/2_eco.log; exit 1; }
	@grep "^eco: " $(ECO_B)/logs/2_eco.log | cut -c1-200

$(ECO_B)/final.def $(ECO_B)/final.odb $(ECO_B)/final.spef $(ECO_B)/final.v: $(ECO_B)/8_final.odb ;

eco-layout: $(ECO_B)/8_final.odb
.PHONY: eco-layout

# Timing of an entry state lookup on the line buffer's read enable, on the changed layout
$(ECO_B)/reports/lookup.rpt: $(ECO_B)/8_final.odb eco/lookup_timing.tcl eco/rc.tcl
	LOOKUP_DB=$(ECO_B)/8_final.odb LOOKUP_REPORT=$@ $(ECO_ENV) \
	  $(call PNR,eco/lookup_timing.tcl,$(ECO_B)/logs/3_lookup.log) || { tail -5 $(ECO_B)/logs/3_lookup.log; rm -f $@; exit 1; }
	@grep "^lookup: " $(ECO_B)/logs/3_lookup.log

eco-lookup: $(ECO_B)/reports/lookup.rpt
.PHONY: eco-lookup

# GDS, views and pictures of the changed layout
$(ECO_B)/final.gds: $(ECO_B)/8_final.odb $(FLOW_LIB)/gds_merge.py $(top_GDS)
	$(KLAYOUT) -zz -rd def=$(ECO_B)/final.def -rd out=$@ \
	  -rd lyt=$(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(FLOW_LEFS) $(top_LEFS)" \
	  -rd gds="$(FLOW_GDS) $(top_GDS)" -rd allow_empty="$(top_GDS_ALLOW_EMPTY)" \
	  -r $(FLOW_LIB)/gds_merge.py > $(ECO_B)/logs/9_gds.log 2>&1

$(ECO_B)/views/hacksaw_lsc_%.lib: $(ECO_B)/8_final.odb $(FLOW_LIB)/views.tcl $(top_SDC) $(top_SDC_SOURCES)
	@mkdir -p $(ECO_B)/views
	FLOW_VIEW_CORNER=$* $(ECO_ENV) $(call PNR,$(FLOW_LIB)/views.tcl,$(ECO_B)/logs/10_views_$*.log)

$(ECO_B)/hacksaw_lsc.png: $(ECO_B)/final.gds $(FLOW_LIB)/image.py
	$(KLAYOUT) -zz -rd gds=$< -rd png=$@ -rd width=$(top_IMAGE_WIDTH) -r $(FLOW_LIB)/image.py > $(ECO_B)/logs/11_image.log 2>&1

$(ECO_B)/hacksaw_lsc_floorplan.png: $(ECO_B)/8_final.odb $(FLOW_LIB)/floorplan_image.py
	python3 $(FLOW_LIB)/floorplan_image.py $(ECO_B)/final.def $@ $(FLOW_LEFS) $(top_LEFS) > $(ECO_B)/logs/11_floorplan_image.log 2>&1

# Where the ECO added and removed cells, against the frozen top's DEF
$(ECO_B)/hacksaw_lsc_eco_cells.png: $(ECO_B)/8_final.odb $(top_B)/8_final.odb eco/eco_cells_image.py $(FLOW_LIB)/floorplan_image.py
	python3 eco/eco_cells_image.py $(top_B)/final.def $(ECO_B)/final.def $@ $(FLOW_LEFS) $(top_LEFS) \
	  > $(ECO_B)/logs/11_cells_image.log 2>&1 || { cat $(ECO_B)/logs/11_cells_image.log; rm -f $@; exit 1; }
	@grep "added, " $(ECO_B)/logs/11_cells_image.log | head -1

eco-cells-image: $(ECO_B)/hacksaw_lsc_eco_cells.png
.PHONY: eco-cells-image

# The windows of sign-off's DRC grid where the ECO's GDS differs from the frozen top's, and which of
# them the DRC runs in ECO_DRC_RUNS (their drc folders) drew:
#   make eco-windows ECO_DRC_RUNS="build/signoff/hacksaw_lsc_eco/drc"
ECO_DRC_RUNS ?=
eco-windows: $(ECO_B)/final.gds $(top_B)/final.gds eco/eco_windows.py
	$(PYTHON_EXE) eco/eco_windows.py $(top_B)/final.gds $(ECO_B)/final.gds $(ECO_DRC_RUNS)
.PHONY: eco-windows

eco-gds: $(ECO_B)/final.gds
eco-views: $(foreach corner,slow typical fast,$(ECO_B)/views/hacksaw_lsc_$(corner).lib)
eco-image: $(ECO_B)/hacksaw_lsc.png $(ECO_B)/hacksaw_lsc_floorplan.png
.PHONY: eco-gds eco-views eco-image

# Sign-off of the changed layout in its own folder: make eco-signoff RUN=3
eco-signoff: $(ECO_B)/final.gds
	$(SIGNOFF) run signoff/hacksaw_lsc_eco.toml --out build/signoff/hacksaw_lsc_eco-$(RUN)
.PHONY: eco-signoff

# The patched sources come with the copy
$(ECO_RTL): $(ECO_SRC)/applied ;
