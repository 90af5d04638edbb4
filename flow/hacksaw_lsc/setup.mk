# Hacksaw-LSC top

top_TOP := hacksaw_lsc
top_RTL := rtl/lsc_pkg.sv $(filter-out rtl/lsc_pkg.sv rtl/lsc_crc.sv,$(sort $(wildcard rtl/*.sv))) rtl/lsc_crc.sv
top_SDC := constraints/hacksaw_lsc_func.sdc
top_SDC_SOURCES := constraints/hacksaw_lsc.sdc
top_BUILD := build/top
top_BLACKBOXES := lsc_crc
top_SYNTH_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
top_SRAM_LEFS := build/top/lef/fakeregfile_128x64.lef build/top/lef/fakeregfile_64x64.lef
top_LEFS := $(top_SRAM_LEFS) build/crc/views/lsc_crc.lef
top_GDS := build/crc/final.gds
top_GDS_ALLOW_EMPTY := fakeregfile.*
top_IMAGE_WIDTH := 1200

# Views that every stage reads, and scripts that the stage hooks source, so that a change to one of
# them redoes the stages that read it
top_STAGE_INPUTS := $(top_LEFS) build/crc/views/lsc_crc_slow.lib build/crc/views/lsc_crc_fast.lib
top_INPUTS_1_floorplan := flow/hacksaw_lsc/macros.tcl flow/hacksaw_lsc/pins.tcl flow/scan/insert.tcl
top_INPUTS_3_place := flow/scan/stitch.tcl

# Equivalence of the placed and final netlists with the RTL
top_CLOCKS := clk hclk
top_RESETS := rst_n=0 hresetn=0
top_SCAN_OUTPUTS := scan_out
top_SCAN_CONSTANTS := scan_en=0 test_mode=0
top_SCAN_BOX_INPUTS := scan_in

$(eval $(call flow_design,top,hacksaw_lsc))

# SRAM abstracts with their supply stripes clear of the pins
build/top/lef/%.lef: $(FLOW_HOME)/platforms/asap7/lef/%.lef flow/hacksaw_lsc/sram_lef.tcl
	tclsh flow/hacksaw_lsc/sram_lef.tcl $< $@

$(top_B)/keys/1_floorplan.key: $(top_SRAM_LEFS)
