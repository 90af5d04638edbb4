# Hacksaw-LSC derivative with 128 snoop entries
#
# The source is the released function: a copy of rtl/, tb/ and sim/ with the patches of releases
# 1.2, 1.4 and 1.5 (eco/snoop_access.patch, eco/port_faults.patch, then eco/admission_reserve.patch)
# applied and the package's SNOOP_ENTRIES set to 128. Every other setting of the package, and every
# other file, is the released one.

d128_SRC := build/d128/src
d128_ENTRIES := 128
d128_TOP := hacksaw_lsc
d128_RTL := $(patsubst rtl/%,$(d128_SRC)/rtl/%,$(top_RTL))
d128_SDC := $(top_SDC)
d128_SDC_SOURCES := $(top_SDC_SOURCES)
d128_BUILD := build/d128
d128_BLACKBOXES := lsc_crc
d128_SYNTH_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
d128_SRAM_LEFS := build/d128/lef/fakeregfile_128x64.lef
d128_LEFS := $(d128_SRAM_LEFS) build/crc/views/lsc_crc.lef
d128_GDS := build/crc/final.gds
d128_GDS_ALLOW_EMPTY := fakeregfile.*
d128_IMAGE_WIDTH := 1200

# Views that every stage reads, and scripts that the stage hooks source
d128_STAGE_INPUTS := $(d128_LEFS) build/crc/views/lsc_crc_slow.lib build/crc/views/lsc_crc_fast.lib
d128_INPUTS_1_floorplan := flow/hacksaw_lsc_128/macros.tcl flow/hacksaw_lsc_128/pins.tcl flow/scan/insert.tcl
d128_INPUTS_3_place := flow/scan/stitch.tcl

# Equivalence of the placed and final netlists with the RTL
d128_CLOCKS := clk hclk
d128_RESETS := rst_n=0 hresetn=0
d128_SCAN_OUTPUTS := scan_out
d128_SCAN_CONSTANTS := scan_en=0 test_mode=0
d128_SCAN_BOX_INPUTS := scan_in

# The derivative's source
d128_SRC_FILES := $(top_RTL) $(wildcard tb/*.sv tb/*.svh sim/*.v)
$(d128_BUILD)/keys/src.key: FORCE
	@$(FLOW_LIB)/stamp.sh $@ eco/snoop_access.patch eco/port_faults.patch eco/admission_reserve.patch $(d128_SRC_FILES) \
	  flow/hacksaw_lsc_128/setup.mk

$(d128_SRC)/applied: $(d128_BUILD)/keys/src.key
	rm -rf $(d128_SRC)
	mkdir -p $(d128_SRC)
	cp -r rtl tb sim $(d128_SRC)/
	patch -d $(d128_SRC) -p1 --no-backup-if-mismatch < eco/snoop_access.patch
	patch -d $(d128_SRC) -p1 --no-backup-if-mismatch < eco/port_faults.patch
	patch -d $(d128_SRC) -p1 --no-backup-if-mismatch < eco/admission_reserve.patch
	sed -i 's/parameter int SNOOP_ENTRIES = [0-9]*;/parameter int SNOOP_ENTRIES = $(d128_ENTRIES);/' $(d128_SRC)/rtl/lsc_pkg.sv
	grep -q 'parameter int SNOOP_ENTRIES = $(d128_ENTRIES);' $(d128_SRC)/rtl/lsc_pkg.sv
	touch $@

$(d128_RTL): $(d128_SRC)/applied ;
$(d128_BUILD)/keys/synth.key: $(d128_SRC)/applied

d128-src: $(d128_SRC)/applied
.PHONY: d128-src

$(eval $(call flow_design,d128,hacksaw_lsc_128))

# SRAM abstracts with their supply stripes clear of the pins, as the released top reads them
build/d128/lef/%.lef: $(FLOW_HOME)/platforms/asap7/lef/%.lef flow/hacksaw_lsc/sram_lef.tcl
	tclsh flow/hacksaw_lsc/sram_lef.tcl $< $@

$(d128_B)/keys/1_floorplan.key: $(d128_SRAM_LEFS)

# Feed points of the SoC grid for sign-off's IR drop, from the power grid stage
d128-feeds: $(d128_B)/2_pdn.odb flow/hacksaw_lsc_128/feeds.tcl
	FEED_DB=$< $(d128_ENV) $(call PNR,flow/hacksaw_lsc_128/feeds.tcl,$(d128_B)/logs/2_feeds.log)
	{ echo "# Feed points of the SoC grid on the derivative's M9 straps, written by make d128-feeds"; \
	  echo "# (flow/hacksaw_lsc_128/feeds.tcl on the power grid stage's database)"; \
	  echo "[power]"; grep '^sources\.' $(d128_B)/logs/2_feeds.log; } > signoff/hacksaw_lsc_128.feeds.toml
	@grep '^feeds:' $(d128_B)/logs/2_feeds.log
.PHONY: d128-feeds

# The own checks on the derivative's layout and netlists, in a folder of their own
# The gate-level BIST bench names the 128-deep table and line macros, and the forced fault goes
# into the snoop CRC macro, as on the released block.
# The floorplan check judges the placed database, the outline against cells after scan: the
# repair, the clock tree and the hold buffers take the routed layout to about 58%.
d128_CHECKS = CHECKS_DIR=$(d128_B)/checks CHECKS_TOP=$(d128_B)/final CHECKS_TOP_CHAINS=$(d128_B)/scan/chains.json \
  CHECKS_FLOORPLAN_DB=$(d128_B)/3_place.odb \
  CHECKS_TOP_SYNTH=$(d128_B)/synth/hacksaw_lsc.v CHECKS_BIST_DEFINES=+define+LSC_TABLE_128 \
  CHECKS_RTL="$(d128_RTL) sim/ICGx2_ASAP7_75t_L.v sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v"
d128-checks: $(d128_B)/8_final.odb
	$(MAKE) -k checks $(d128_CHECKS)
d128-check-floorplan: $(d128_B)/8_final.odb
	$(MAKE) checks-floorplan $(d128_CHECKS)
d128-checks-scan: $(d128_B)/8_final.odb
	$(MAKE) checks-scan $(d128_CHECKS)

# Pin coordinates of the derivative for the integration notes
d128-pin-table: $(d128_B)/8_final.odb
	python3 scripts/pin_table.py $(d128_B)/final.def
.PHONY: d128-checks d128-check-floorplan d128-checks-scan d128-pin-table

# Slack of the 128-way selects and the long one-cycle paths at one stage: make d128-select STAGE=3_place
STAGE ?= 8_final
d128-select: $(d128_B)/$(STAGE).odb
	SELECT_STAGE=$(STAGE) $(d128_ENV) $(call PNR,flow/hacksaw_lsc_128/select_paths.tcl,$(d128_B)/logs/select_$(STAGE).log) || \
	  { tail -5 $(d128_B)/logs/select_$(STAGE).log; exit 1; }
	@grep "^select:" $(d128_B)/logs/select_$(STAGE).log
.PHONY: d128-select

# The derivative's hand-off views and their checks, from its layout and its sign-off run
d128-handoff:
	$(MAKE) handoff HANDOFF=$(d128_B)/handoff HANDOFF_BUILD=$(d128_B) HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/hacksaw_lsc_128 \
	  HANDOFF_CHECK_TOML=signoff/hacksaw_lsc_128.toml HANDOFF_CHECK_TEST_DOC=doc/test_128.rst \
	  HANDOFF_DOCS="doc/integration.rst doc/interface.rst doc/test_128.rst doc/specification.rst"
.PHONY: d128-handoff
