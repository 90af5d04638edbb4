# Second functional ECO of the released top, included from the top Makefile
#
# It starts from the first ECO's routed database (build/eco), which is the layout of release 1.2. It
# applies eco/port_faults.patch to a copy of the first ECO's patched rtl/, tb/ and sim/, synthesizes
# the result with the frozen top's script and settings, and changes the first ECO's routed database
# by the same ECO stage in build/eco2.

ECO2_B := build/eco2
ECO2_PATCH_FILE := eco/port_faults.patch
ECO2_SRC := $(ECO2_B)/src
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(top_RTL))
ECO2_ENV = FLOW_DESIGN_DIR=$(top_DIR) FLOW_BUILD_DIR=$(ECO2_B) FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
  FLOW_THREADS=$(FLOW_THREADS)

# Patched sources: the first ECO's copy with the second patch applied
$(ECO2_B)/keys/src.key: $(ECO_SRC)/applied FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(ECO_PATCH_FILE) $(ECO2_PATCH_FILE) $(top_RTL) $(ECO_TB_FILES)

$(ECO2_SRC)/applied: $(ECO2_B)/keys/src.key
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/sim $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $(ECO2_PATCH_FILE)
	touch $@

eco2-src: $(ECO2_SRC)/applied
.PHONY: eco2-src

# Synthesis of the patched RTL
$(ECO2_B)/keys/synth.key: $(ECO2_SRC)/applied FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(ECO2_RTL) $(top_SDC) $(top_SDC_SOURCES) tools/synth.tcl tools/tools.mk $(top_DIR)/setup.mk

$(ECO2_B)/synth/hacksaw_lsc.v: $(ECO2_B)/keys/synth.key
	@mkdir -p $(ECO2_B)/synth $(ECO2_B)/logs
	@echo "synthesis: hacksaw_lsc with the second patch"
	FLOW_TOP=$(top_TOP) FLOW_RTL="$(ECO2_RTL)" FLOW_SDC="$(top_SDC)" FLOW_NETLIST=$@ \
	  FLOW_STAGES_DIR=$(ECO2_B)/synth/stages FLOW_LIBS="$(ECO_LIBS)" \
	  FLOW_DONT_USE="$(FLOW_SYNTH_DONT_USE)" FLOW_BLACKBOXES="$(top_BLACKBOXES)" FLOW_THREADS=$(FLOW_THREADS) \
	  $(call SYNTH,$(ECO2_B)/logs/0_synth.log)

eco2-synth: $(ECO2_B)/synth/hacksaw_lsc.v
.PHONY: eco2-synth

# The patch against the first ECO: its synthesized netlist and its routed layout. The credit rule
# differs only while the trailing link is in RUN, a pool holds one credit and no snoop response waits
# for a slot, so three pattern blocks hold that link up and the ready list and readout stages empty. The new credit grant of RSP and DAT replaces the old one at its roots in the
# layout, so that the pools and the trailing credit counters keep their gates: new cones behind them
# follow the outbound port's late credit inputs and missed setup by up to 156 ps (runs eco2-4 to
# eco2-10). The cause between copies takes its whole new cone too: a copy built on pattern matches
# was not equivalent (run eco2-19).
ECO2_HOLDS := --tag 2_ --hold 'port:trail_linkactivereq=1' --hold 'leaf:.*u_trail_port\.u_link\.linkactiveack.*=0' \
  --hold 'leaf:u_snoop\.u_readout\.(s[123]_valid|k[123]_valid|u_ready\.count).*/QN=1' \
  --substitute 'u_trail_port\.u_(rsp|dat)_credit\.lcrdv.*/D' --whole 'u_snoop\.u_readout\.cause_crc_copies.*/D'
$(ECO2_B)/patch.tcl: $(ECO2_B)/synth/hacksaw_lsc.v $(ECO_B)/synth/hacksaw_lsc.v $(ECO_B)/8_final.odb eco/cones.py eco/eco2.mk
	python3 eco/cones.py $(ECO2_HOLDS) $(ECO_B)/synth/hacksaw_lsc.v $(ECO2_B)/synth/hacksaw_lsc.v $(ECO_B)/final.v $@ \
	  $(ECO_LEFS) $(ECO_LIBS) > $(ECO2_B)/logs/1_cones.log 2>&1 || { tail -5 $(ECO2_B)/logs/1_cones.log; rm -f $@; exit 1; }
	@grep -E "endpoints changed|cells to add" $(ECO2_B)/logs/1_cones.log

eco2-cones: $(ECO2_B)/patch.tcl
.PHONY: eco2-cones

# The ECO stage on the first ECO's routed database. Every start cell keeps its place and master, and
# the setup repair may size, rebuild and move the new cells.
ECO2_SETUP_REPAIR := -setup_margin 0
$(ECO2_B)/keys/8_final.key: $(ECO2_B)/patch.tcl $(ECO_B)/8_final.odb FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(ECO2_B)/patch.tcl $(ECO_B)/8_final.odb eco/eco.tcl eco/rc.tcl eco/eco2.mk $(top_COMMON) $(FLOW_LIB)/fill.tcl

$(ECO2_B)/8_final.odb: $(ECO2_B)/keys/8_final.key
	@mkdir -p $(ECO2_B)/reports $(ECO2_B)/logs
	@echo "flow: eco2"
	ECO_START=$(ECO_B)/8_final.odb ECO_PATCH=$(ECO2_B)/patch.tcl ECO_KEEP_START=1 ECO_SETUP_REPAIR="$(ECO2_SETUP_REPAIR)" $(ECO2_ENV) \
	  $(call PNR,eco/eco.tcl,$(ECO2_B)/logs/2_eco.log) || { tail -5 $(ECO2_B)/logs/2_eco.log; exit 1; }
	@grep "^eco: " $(ECO2_B)/logs/2_eco.log | cut -c1-200

$(ECO2_B)/final.def $(ECO2_B)/final.odb $(ECO2_B)/final.spef $(ECO2_B)/final.v: $(ECO2_B)/8_final.odb ;

eco2-layout: $(ECO2_B)/8_final.odb
.PHONY: eco2-layout

# GDS, views and pictures of the changed layout
$(ECO2_B)/final.gds: $(ECO2_B)/8_final.odb $(FLOW_LIB)/gds_merge.py $(top_GDS)
	$(KLAYOUT) -zz -rd def=$(ECO2_B)/final.def -rd out=$@ \
	  -rd lyt=$(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(FLOW_LEFS) $(top_LEFS)" \
	  -rd gds="$(FLOW_GDS) $(top_GDS)" -rd allow_empty="$(top_GDS_ALLOW_EMPTY)" \
	  -r $(FLOW_LIB)/gds_merge.py > $(ECO2_B)/logs/9_gds.log 2>&1

$(ECO2_B)/views/hacksaw_lsc_%.lib: $(ECO2_B)/8_final.odb $(FLOW_LIB)/views.tcl $(top_SDC) $(top_SDC_SOURCES)
	@mkdir -p $(ECO2_B)/views
	FLOW_VIEW_CORNER=$* $(ECO2_ENV) $(call PNR,$(FLOW_LIB)/views.tcl,$(ECO2_B)/logs/10_views_$*.log)

$(ECO2_B)/hacksaw_lsc.png: $(ECO2_B)/final.gds $(FLOW_LIB)/image.py
	$(KLAYOUT) -zz -rd gds=$< -rd png=$@ -rd width=$(top_IMAGE_WIDTH) -r $(FLOW_LIB)/image.py > $(ECO2_B)/logs/11_image.log 2>&1

$(ECO2_B)/hacksaw_lsc_floorplan.png: $(ECO2_B)/8_final.odb $(FLOW_LIB)/floorplan_image.py
	python3 $(FLOW_LIB)/floorplan_image.py $(ECO2_B)/final.def $@ $(FLOW_LEFS) $(top_LEFS) > $(ECO2_B)/logs/11_floorplan_image.log 2>&1

# Where the second ECO added and removed cells, against the first ECO's DEF
$(ECO2_B)/hacksaw_lsc_eco2_cells.png: $(ECO2_B)/8_final.odb $(ECO_B)/8_final.odb eco/eco_cells_image.py $(FLOW_LIB)/floorplan_image.py
	python3 eco/eco_cells_image.py $(ECO_B)/final.def $(ECO2_B)/final.def $@ $(FLOW_LEFS) $(top_LEFS) \
	  > $(ECO2_B)/logs/11_cells_image.log 2>&1 || { cat $(ECO2_B)/logs/11_cells_image.log; rm -f $@; exit 1; }
	@grep "added, " $(ECO2_B)/logs/11_cells_image.log | head -1

eco2-cells-image: $(ECO2_B)/hacksaw_lsc_eco2_cells.png
.PHONY: eco2-cells-image

eco2-gds: $(ECO2_B)/final.gds
eco2-views: $(foreach corner,slow typical fast,$(ECO2_B)/views/hacksaw_lsc_$(corner).lib)
eco2-image: $(ECO2_B)/hacksaw_lsc.png $(ECO2_B)/hacksaw_lsc_floorplan.png
.PHONY: eco2-gds eco2-views eco2-image

# The patched sources come with the copy
$(ECO2_RTL): $(ECO2_SRC)/applied ;
