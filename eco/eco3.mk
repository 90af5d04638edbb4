# Third functional ECO of the released top, included from the top Makefile
#
# It starts from the second ECO's routed database (build/eco2), which is the layout of release 1.4.
# It applies eco/admission_reserve.patch to a copy of the second ECO's patched rtl/, tb/ and sim/,
# joins the status handshake's two settle registers that the second ECO added to a scan chain,
# synthesizes the patched RTL with the frozen top's script and settings, and changes the joined
# database by the same ECO stage in build/eco3.

ECO3_B := build/eco3
ECO3_PATCH_FILE := eco/admission_reserve.patch
ECO3_SRC := $(ECO3_B)/src
ECO3_RTL = $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(top_RTL))
ECO3_ENV = FLOW_DESIGN_DIR=$(top_DIR) FLOW_BUILD_DIR=$(ECO3_B) FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
  FLOW_THREADS=$(FLOW_THREADS)

# Patched sources: the second ECO's copy with the third patch applied
$(ECO3_B)/keys/src.key: $(ECO2_SRC)/applied FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(ECO_PATCH_FILE) $(ECO2_PATCH_FILE) $(ECO3_PATCH_FILE) $(top_RTL) $(ECO_TB_FILES)

$(ECO3_SRC)/applied: $(ECO3_B)/keys/src.key
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/sim $(ECO3_SRC)/
	patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $(ECO3_PATCH_FILE)
	touch $@

eco3-src: $(ECO3_SRC)/applied
.PHONY: eco3-src

# Synthesis of the patched RTL
$(ECO3_B)/keys/synth.key: $(ECO3_SRC)/applied FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(ECO3_RTL) $(top_SDC) $(top_SDC_SOURCES) tools/synth.tcl tools/tools.mk $(top_DIR)/setup.mk

$(ECO3_B)/synth/hacksaw_lsc.v: $(ECO3_B)/keys/synth.key
	@mkdir -p $(ECO3_B)/synth $(ECO3_B)/logs
	@echo "synthesis: hacksaw_lsc with the third patch"
	FLOW_TOP=$(top_TOP) FLOW_RTL="$(ECO3_RTL)" FLOW_SDC="$(top_SDC)" FLOW_NETLIST=$@ \
	  FLOW_STAGES_DIR=$(ECO3_B)/synth/stages FLOW_LIBS="$(ECO_LIBS)" \
	  FLOW_DONT_USE="$(FLOW_SYNTH_DONT_USE)" FLOW_BLACKBOXES="$(top_BLACKBOXES)" FLOW_THREADS=$(FLOW_THREADS) \
	  $(call SYNTH,$(ECO3_B)/logs/0_synth.log)

eco3-synth: $(ECO3_B)/synth/hacksaw_lsc.v
.PHONY: eco3-synth

# Scan join on the second ECO's routed database. The second ECO added the status handshake's
# settle[2] and settle[3] as plain flops on a leaf of the ungated clk tree. Each becomes a scan flop in
# place, and both go into chain_12 between two flops of the ungated clk branch, so that the chain
# keeps its clock branch and needs no lockup latch. Of the hops between flops on that branch, this one
# adds the least wire (13 um).
ECO3_JOIN_FLOPS := u_ahb_regs.u_status_handshake.settle[3]$$_DFFE_PP_ u_ahb_regs.u_status_handshake.settle[2]$$_DFFE_PP_
ECO3_JOIN_AFTER := u_req_ordered.g_lane[1].u_lane.u_collar.command[1]$$_DFF_P_
ECO3_JOIN_BEFORE := u_req_ordered.g_lane[0].u_lane.u_collar.command[2]$$_DFF_P_
$(ECO3_B)/keys/join.key: $(ECO2_B)/8_final.odb FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(ECO2_B)/8_final.odb eco/scan_join.tcl eco/eco3.mk $(top_COMMON) $(FLOW_LIB)/fill.tcl

$(ECO3_B)/join/joined.odb: $(ECO3_B)/keys/join.key
	@mkdir -p $(ECO3_B)/join $(ECO3_B)/reports $(ECO3_B)/logs
	@echo "flow: eco3 scan join"
	SCAN_JOIN_START=$(ECO2_B)/8_final.odb SCAN_JOIN_DB=$@ SCAN_JOIN_NETLIST=$(ECO3_B)/join/joined.v \
	  SCAN_JOIN_FLOPS='$(ECO3_JOIN_FLOPS)' SCAN_JOIN_AFTER='$(ECO3_JOIN_AFTER)' SCAN_JOIN_BEFORE='$(ECO3_JOIN_BEFORE)' \
	  $(ECO3_ENV) $(call PNR,eco/scan_join.tcl,$(ECO3_B)/logs/1_scan_join.log) || { tail -5 $(ECO3_B)/logs/1_scan_join.log; exit 1; }
	@grep "^scan join: " $(ECO3_B)/logs/1_scan_join.log

$(ECO3_B)/join/joined.v: $(ECO3_B)/join/joined.odb ;

# The chain table of the joined layout, for the shift check
$(ECO3_B)/scan/chains.json: build/top/scan/chains.json eco/join_chain.py eco/eco3.mk
	@mkdir -p $(@D)
	python3 eco/join_chain.py $< $@ '$(ECO3_JOIN_AFTER)' '$(ECO3_JOIN_BEFORE)' $(foreach flop,$(ECO3_JOIN_FLOPS),'$(flop)')

eco3-join: $(ECO3_B)/join/joined.odb $(ECO3_B)/scan/chains.json
.PHONY: eco3-join

# The patch against the second ECO: its synthesized netlist and the joined layout. The credit rule
# differs only while the trailing link is in RUN, no entry owes the trailing copy a credit and no
# snoop response waits for a slot, so four pattern blocks hold that link up, the entries' state
# bits low and the ready list and readout stages empty. As in the second ECO, the trailing RSP and DAT
# credit grants take their new function at their roots in the layout.
ECO3_HOLDS := --tag 3_ --hold 'port:trail_linkactivereq=1' --hold 'leaf:.*u_trail_port\.u_link\.linkactiveack.*=0' \
  --hold 'leaf:u_snoop\.u_readout\.(s[123]_valid|k[123]_valid|u_ready\.count).*/QN=1' \
  --hold 'leaf:u_snoop\.u_entries\.state.*/QN=1' \
  --substitute 'u_trail_port\.u_(rsp|dat)_credit\.lcrdv.*/D'
$(ECO3_B)/patch.tcl: $(ECO3_B)/synth/hacksaw_lsc.v $(ECO2_B)/synth/hacksaw_lsc.v $(ECO3_B)/join/joined.odb eco/cones.py eco/eco3.mk
	python3 eco/cones.py $(ECO3_HOLDS) $(ECO2_B)/synth/hacksaw_lsc.v $(ECO3_B)/synth/hacksaw_lsc.v $(ECO3_B)/join/joined.v $@ \
	  $(ECO_LEFS) $(ECO_LIBS) > $(ECO3_B)/logs/2_cones.log 2>&1 || { tail -5 $(ECO3_B)/logs/2_cones.log; rm -f $@; exit 1; }
	@grep -E "endpoints changed|cells to add" $(ECO3_B)/logs/2_cones.log

eco3-cones: $(ECO3_B)/patch.tcl
.PHONY: eco3-cones

# The ECO stage on the joined database. Every start cell keeps its place and master, and the setup
# repair may size, rebuild and move the new cells.
ECO3_SETUP_REPAIR := -setup_margin 0
$(ECO3_B)/keys/8_final.key: $(ECO3_B)/patch.tcl $(ECO3_B)/join/joined.odb FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(ECO3_B)/patch.tcl $(ECO3_B)/join/joined.odb eco/eco.tcl eco/rc.tcl eco/eco3.mk $(top_COMMON) $(FLOW_LIB)/fill.tcl

$(ECO3_B)/8_final.odb: $(ECO3_B)/keys/8_final.key
	@mkdir -p $(ECO3_B)/reports $(ECO3_B)/logs
	@echo "flow: eco3"
	ECO_START=$(ECO3_B)/join/joined.odb ECO_PATCH=$(ECO3_B)/patch.tcl ECO_KEEP_START=1 ECO_SETUP_REPAIR="$(ECO3_SETUP_REPAIR)" $(ECO3_ENV) \
	  $(call PNR,eco/eco.tcl,$(ECO3_B)/logs/3_eco.log) || { tail -5 $(ECO3_B)/logs/3_eco.log; exit 1; }
	@grep "^eco: " $(ECO3_B)/logs/3_eco.log | cut -c1-200

$(ECO3_B)/final.def $(ECO3_B)/final.odb $(ECO3_B)/final.spef $(ECO3_B)/final.v: $(ECO3_B)/8_final.odb ;

eco3-layout: $(ECO3_B)/8_final.odb $(ECO3_B)/scan/chains.json
.PHONY: eco3-layout

# GDS, views and pictures of the changed layout
$(ECO3_B)/final.gds: $(ECO3_B)/8_final.odb $(FLOW_LIB)/gds_merge.py $(top_GDS)
	$(KLAYOUT) -zz -rd def=$(ECO3_B)/final.def -rd out=$@ \
	  -rd lyt=$(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(FLOW_LEFS) $(top_LEFS)" \
	  -rd gds="$(FLOW_GDS) $(top_GDS)" -rd allow_empty="$(top_GDS_ALLOW_EMPTY)" \
	  -r $(FLOW_LIB)/gds_merge.py > $(ECO3_B)/logs/9_gds.log 2>&1

$(ECO3_B)/views/hacksaw_lsc_%.lib: $(ECO3_B)/8_final.odb $(FLOW_LIB)/views.tcl $(top_SDC) $(top_SDC_SOURCES)
	@mkdir -p $(ECO3_B)/views
	FLOW_VIEW_CORNER=$* $(ECO3_ENV) $(call PNR,$(FLOW_LIB)/views.tcl,$(ECO3_B)/logs/10_views_$*.log)

$(ECO3_B)/hacksaw_lsc.png: $(ECO3_B)/final.gds $(FLOW_LIB)/image.py
	$(KLAYOUT) -zz -rd gds=$< -rd png=$@ -rd width=$(top_IMAGE_WIDTH) -r $(FLOW_LIB)/image.py > $(ECO3_B)/logs/11_image.log 2>&1

$(ECO3_B)/hacksaw_lsc_floorplan.png: $(ECO3_B)/8_final.odb $(FLOW_LIB)/floorplan_image.py
	python3 $(FLOW_LIB)/floorplan_image.py $(ECO3_B)/final.def $@ $(FLOW_LEFS) $(top_LEFS) > $(ECO3_B)/logs/11_floorplan_image.log 2>&1

# Where the third ECO added and removed cells, against the second ECO's DEF
$(ECO3_B)/hacksaw_lsc_eco3_cells.png: $(ECO3_B)/8_final.odb $(ECO2_B)/8_final.odb eco/eco_cells_image.py $(FLOW_LIB)/floorplan_image.py
	python3 eco/eco_cells_image.py $(ECO2_B)/final.def $(ECO3_B)/final.def $@ $(FLOW_LEFS) $(top_LEFS) \
	  > $(ECO3_B)/logs/11_cells_image.log 2>&1 || { cat $(ECO3_B)/logs/11_cells_image.log; rm -f $@; exit 1; }
	@grep "added, " $(ECO3_B)/logs/11_cells_image.log | head -1

eco3-cells-image: $(ECO3_B)/hacksaw_lsc_eco3_cells.png
.PHONY: eco3-cells-image

# The windows of sign-off's DRC grid where the third ECO's GDS differs from the second's, and which of
# them the DRC runs in ECO3_DRC_RUNS drew:
#   make eco3-windows ECO3_DRC_RUNS="build/signoff/hacksaw_lsc_eco3/drc"
ECO3_DRC_RUNS ?=
eco3-windows: $(ECO3_B)/final.gds $(ECO2_B)/final.gds eco/eco_windows.py
	$(PYTHON_EXE) eco/eco_windows.py $(ECO2_B)/final.gds $(ECO3_B)/final.gds $(ECO3_DRC_RUNS)
.PHONY: eco3-windows

eco3-gds: $(ECO3_B)/final.gds
eco3-views: $(foreach corner,slow typical fast,$(ECO3_B)/views/hacksaw_lsc_$(corner).lib)
eco3-image: $(ECO3_B)/hacksaw_lsc.png $(ECO3_B)/hacksaw_lsc_floorplan.png
.PHONY: eco3-gds eco3-views eco3-image

# The patched sources come with the copy
$(ECO3_RTL): $(ECO3_SRC)/applied ;
