# Own checks of the layout and netlists

CHECKS_DIR := build/checks
CHECKS_SCRIPTS := scripts/checks
CHECKS_THREADS ?= 4

# Databases, as a path without its extension (.def, .odb, .spef)
# The released layout by default: the third ECO's database, whose scan chains are the frozen top's
# with the two flops that the third ECO joins to chain_12. To check an earlier stage, name its files
# and chain table, for example
# make checks-scan CHECKS_TOP=build/checks/inputs/top_5_cts CHECKS_TOP_CHAINS=...
CHECKS_TOP ?= build/eco3/final
CHECKS_CRC ?= build/crc/final
CHECKS_TOP_CHAINS ?= build/eco3/scan/chains.json
CHECKS_TOP_SYNTH ?= build/eco3/synth/hacksaw_lsc.v
CHECKS_CRC_SYNTH ?= build/crc/synth/lsc_crc.v

OPENROAD ?= openroad
CHECKS_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads $(CHECKS_THREADS)
CHECKS_MACRO_LEFS = $(FLOW_PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(FLOW_PLATFORM_DIR)/lef/fakeregfile_64x64.lef build/crc/views/lsc_crc.lef

# Cell models: the kit's combinational cells, and own sequential cells with a clock-to-output delay
CHECKS_CELL_MODELS = $(filter-out %_SEQ_RVT_TT_220101.v,$(FLOW_CELL_MODELS)) tests/gate/asap7_seq_cells.v
CHECKS_SRAM_MODELS = sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v
CHECKS_RVT_NAMES = sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g'

# The final views come with the final database
build/top/final.def build/top/final.odb build/top/final.spef: build/top/8_final.odb ;
build/crc/final.def build/crc/final.odb build/crc/final.spef: build/crc/8_final.odb ;

# Note which databases are checked, so that naming another one redoes its netlist
$(CHECKS_DIR)/netlist/top.source: FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(CHECKS_TOP)) | cmp -s - $@ || echo $(abspath $(CHECKS_TOP)) > $@

$(CHECKS_DIR)/netlist/crc.source: FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(CHECKS_CRC)) | cmp -s - $@ || echo $(abspath $(CHECKS_CRC)) > $@

# Netlists of the checked databases, without fill, taps and decaps
$(CHECKS_DIR)/netlist/top.v: $(CHECKS_TOP).def $(CHECKS_DIR)/netlist/top.source $(CHECKS_SCRIPTS)/write_netlist.tcl
	@mkdir -p $(@D) $(CHECKS_DIR)/logs
	@echo "checks: netlist of $<"
	CHECKS_DEF=$< CHECKS_NETLIST=$@ CHECKS_MACRO_LEFS="$(CHECKS_MACRO_LEFS)" \
	  $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/write_netlist.tcl > $(CHECKS_DIR)/logs/netlist_top.log 2>&1 || \
	  { tail -5 $(CHECKS_DIR)/logs/netlist_top.log; exit 1; }

$(CHECKS_DIR)/netlist/crc.v: $(CHECKS_CRC).def $(CHECKS_DIR)/netlist/crc.source $(CHECKS_SCRIPTS)/write_netlist.tcl
	@mkdir -p $(@D) $(CHECKS_DIR)/logs
	@echo "checks: netlist of $<"
	CHECKS_DEF=$< CHECKS_NETLIST=$@ CHECKS_MACRO_LEFS="" \
	  $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/write_netlist.tcl > $(CHECKS_DIR)/logs/netlist_crc.log 2>&1 || \
	  { tail -5 $(CHECKS_DIR)/logs/netlist_crc.log; exit 1; }

# Scan shift through every chain of the top, lsc_crc's three chains inside them
# The chain table comes from tracing the database, and is held to the stitched count and
# lengths; the testbench fails when the table does not cover every scan port.
# tests/cases/scan_description_bad.json inverts chains 0 and 10 the wrong way and must fail:
# make checks-scan CHECKS_SCAN_DESCRIPTION=tests/cases/scan_description_bad.json
# Its lengths are those of the placed top's 40 chains in run top-scan40, so it fails on them
# instead against any other stitching. tests/cases/scan_chains_short leaves out the hclk
# chain and must fail: make checks-scan CHECKS_SCAN_TABLE=tests/cases/scan_chains_short
CHECKS_SCAN_DESCRIPTION ?= $(CHECKS_DIR)/scan/description.json
CHECKS_SCAN_TABLE ?= $(CHECKS_DIR)/scan

$(CHECKS_DIR)/scan/description.json: $(CHECKS_TOP).odb $(CHECKS_DIR)/netlist/top.source flow/scan/describe.tcl flow/scan/trace.tcl
	@mkdir -p $(@D) $(CHECKS_DIR)/logs
	@echo "checks: tracing the chains of $<"
	SCAN_DB=$< SCAN_DESCRIPTION=$@ $(call PNR,flow/scan/describe.tcl,$(CHECKS_DIR)/logs/scan_describe.log) || \
	  { rm -f $@; tail -5 $(CHECKS_DIR)/logs/scan_describe.log; exit 1; }

$(CHECKS_DIR)/scan/chains.svh: $(CHECKS_SCAN_DESCRIPTION) $(CHECKS_TOP_CHAINS) FORCE $(CHECKS_SCRIPTS)/scan_chains.tcl
	tclsh $(CHECKS_SCRIPTS)/scan_chains.tcl $< $(CHECKS_TOP_CHAINS) $@ || { rm -f $@; exit 1; }

checks-scan: $(CHECKS_DIR)/netlist/top.v $(CHECKS_DIR)/netlist/crc.v $(CHECKS_DIR)/scan/chains.svh tests/hacksaw_lsc_scan_tb.sv
	@mkdir -p $(CHECKS_DIR)/scan
	$(CHECKS_RVT_NAMES) $(CHECKS_DIR)/netlist/top.v > $(CHECKS_DIR)/scan/top.v
	$(CHECKS_RVT_NAMES) $(CHECKS_DIR)/netlist/crc.v > $(CHECKS_DIR)/scan/crc.v
	printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_DIR)/scan/top.v $(CHECKS_DIR)/scan/crc.v \
	  tests/hacksaw_lsc_scan_tb.sv > $(CHECKS_DIR)/scan/files.f
	@echo "checks-scan: shifting through the chains of $(CHECKS_TOP)"
	$(SIM) -f $(CHECKS_DIR)/scan/files.f +incdir+$(CHECKS_SCAN_TABLE) +incdir+tests/gate --top hacksaw_lsc_scan_tb -nospecify \
	  --threads $(CHECKS_THREADS) > $(CHECKS_DIR)/logs/scan.log 2>&1; \
	  $(CHECKS_SCRIPTS)/verdict.sh checks-scan $$? $(CHECKS_DIR)/logs/scan.log

.PHONY: checks-scan

# Threshold flavours: SLVT at most 28% of the cells of all levels, each CRC copy counted
# tests/cases/vt_mix_bad.v has two SLVT cells in three and must fail:
# make checks-vt CHECKS_VT_LEVELS="bad 1 tests/cases/vt_mix_bad.v"
CHECKS_SLVT_PCT := 28
CHECKS_VT_LEVELS ?= hacksaw_lsc 1 $(CHECKS_DIR)/netlist/top.v lsc_crc 3 $(CHECKS_DIR)/netlist/crc.v

checks-vt: $(filter %.v,$(CHECKS_VT_LEVELS)) $(CHECKS_SCRIPTS)/vt_mix.tcl
	@echo "checks-vt: cells by threshold flavour in $(filter %.v,$(CHECKS_VT_LEVELS))"
	@tclsh $(CHECKS_SCRIPTS)/vt_mix.tcl $(CHECKS_SLVT_PCT) $(CHECKS_VT_LEVELS)

.PHONY: checks-vt

# Gate-level BIST: a clean run that must pass all 22 macros, and a run with one cell of macro
# CHECKS_BIST_FAULT_MACRO stuck, which must fail that macro alone.
# tests/cases/fakeregfile_64x64_stuck.v is an SRAM model with a stuck bit; the clean run must
# then fail: make checks-bist-synth CHECKS_SRAM_MODELS="sim/fakeregfile_128x64.v tests/cases/fakeregfile_64x64_stuck.v"
CHECKS_BIST_FAULT_MACRO ?= 13
CHECKS_BIST_DEFINES ?=

# One BIST run: $(call checks_bist_run,NAME,TOP NETLIST,CRC NETLIST,PLUSARGS)
define checks_bist_run
	@mkdir -p $(CHECKS_DIR)/bist $(CHECKS_DIR)/logs
	$(CHECKS_RVT_NAMES) $(2) > $(CHECKS_DIR)/bist/$(1)_top.v
	$(CHECKS_RVT_NAMES) $(3) > $(CHECKS_DIR)/bist/$(1)_crc.v
	printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_DIR)/bist/$(1)_top.v \
	  $(CHECKS_DIR)/bist/$(1)_crc.v tests/gate/hacksaw_lsc_bist_tb.sv > $(CHECKS_DIR)/bist/$(1).f
	@echo "checks-bist: $(1) run on $(2) $(4)"
	$(SIM) -f $(CHECKS_DIR)/bist/$(1).f +incdir+tests/gate $(CHECKS_BIST_DEFINES) --top hacksaw_lsc_bist_tb -nospecify \
	  --threads $(CHECKS_THREADS) $(4) > $(CHECKS_DIR)/logs/bist_$(1).log 2>&1; \
	  $(CHECKS_SCRIPTS)/verdict.sh "checks-bist $(1)" $$? $(CHECKS_DIR)/logs/bist_$(1).log
endef

CHECKS_BIST_FILES = tests/gate/hacksaw_lsc_bist_tb.sv tests/gate/hacksaw_lsc_ports.svh tests/gate/asap7_seq_cells.v

checks-bist-synth: $(CHECKS_TOP_SYNTH) $(CHECKS_CRC_SYNTH) $(CHECKS_BIST_FILES)
	$(call checks_bist_run,synth,$(CHECKS_TOP_SYNTH),$(CHECKS_CRC_SYNTH),)
	$(call checks_bist_run,synth_fault,$(CHECKS_TOP_SYNTH),$(CHECKS_CRC_SYNTH),+fault_macro=$(CHECKS_BIST_FAULT_MACRO))

checks-bist-final: $(CHECKS_DIR)/netlist/top.v $(CHECKS_DIR)/netlist/crc.v $(CHECKS_BIST_FILES)
	$(call checks_bist_run,final,$(CHECKS_DIR)/netlist/top.v,$(CHECKS_DIR)/netlist/crc.v,)
	$(call checks_bist_run,final_fault,$(CHECKS_DIR)/netlist/top.v,$(CHECKS_DIR)/netlist/crc.v,+fault_macro=$(CHECKS_BIST_FAULT_MACRO))

checks-bist: checks-bist-synth checks-bist-final

.PHONY: checks-bist checks-bist-synth checks-bist-final

# Four-state run from reset: no control output unknown once rst_n and hresetn have acted
# On the RTL, and on the synthesized netlist with scan held off.
# tests/cases/lsc_fault_unreset.sv leaves the fault flop without reset and must fail:
# make checks-xcheck-rtl CHECKS_XCHECK_REMOVE=rtl/lsc_fault.sv CHECKS_XCHECK_CASE=tests/cases/lsc_fault_unreset.sv
CHECKS_RTL = $(ECO3_RTL) sim/ICGx2_ASAP7_75t_L.v $(CHECKS_SRAM_MODELS)
CHECKS_XCHECK_REMOVE ?=
CHECKS_XCHECK_CASE ?=
CHECKS_XCHECK_FILES = tests/hacksaw_lsc_xcheck_tb.sv tests/gate/hacksaw_lsc_ports.svh

checks-xcheck-rtl: $(CHECKS_RTL) $(CHECKS_XCHECK_FILES) $(CHECKS_XCHECK_CASE)
	@mkdir -p $(CHECKS_DIR)/xcheck $(CHECKS_DIR)/logs
	printf '%s\n' $(filter-out $(CHECKS_XCHECK_REMOVE),$(CHECKS_RTL)) $(CHECKS_XCHECK_CASE) \
	  tests/hacksaw_lsc_xcheck_tb.sv > $(CHECKS_DIR)/xcheck/rtl.f
	@echo "checks-xcheck: RTL from reset $(CHECKS_XCHECK_CASE)"
	$(SIM) -f $(CHECKS_DIR)/xcheck/rtl.f +incdir+tests/gate --top hacksaw_lsc_xcheck_tb --threads $(CHECKS_THREADS) \
	  > $(CHECKS_DIR)/logs/xcheck_rtl.log 2>&1; \
	  $(CHECKS_SCRIPTS)/verdict.sh "checks-xcheck rtl" $$? $(CHECKS_DIR)/logs/xcheck_rtl.log

checks-xcheck-synth: $(CHECKS_TOP_SYNTH) $(CHECKS_CRC_SYNTH) $(CHECKS_XCHECK_FILES) tests/gate/asap7_seq_cells.v
	@mkdir -p $(CHECKS_DIR)/xcheck $(CHECKS_DIR)/logs
	$(CHECKS_RVT_NAMES) $(CHECKS_TOP_SYNTH) > $(CHECKS_DIR)/xcheck/synth_top.v
	$(CHECKS_RVT_NAMES) $(CHECKS_CRC_SYNTH) > $(CHECKS_DIR)/xcheck/synth_crc.v
	printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_DIR)/xcheck/synth_top.v \
	  $(CHECKS_DIR)/xcheck/synth_crc.v tests/hacksaw_lsc_xcheck_tb.sv > $(CHECKS_DIR)/xcheck/synth.f
	@echo "checks-xcheck: synthesized netlist $(CHECKS_TOP_SYNTH) from reset"
	$(SIM) -f $(CHECKS_DIR)/xcheck/synth.f +incdir+tests/gate --top hacksaw_lsc_xcheck_tb -nospecify \
	  --threads $(CHECKS_THREADS) > $(CHECKS_DIR)/logs/xcheck_synth.log 2>&1; \
	  $(CHECKS_SCRIPTS)/verdict.sh "checks-xcheck synth" $$? $(CHECKS_DIR)/logs/xcheck_synth.log

checks-xcheck: checks-xcheck-rtl checks-xcheck-synth

.PHONY: checks-xcheck checks-xcheck-rtl checks-xcheck-synth

# Flat timing across the hierarchy: the top's netlist and parasitics with each lsc_crc copy's,
# in every mode at both corners. CHECKS_TOP_SPEF=none times a database that has no extraction
# yet on pin loads alone, which the log notes.
# tests/cases/hacksaw_lsc_overclocked.sdc runs clk at 2 GHz and must fail on setup:
# make checks-timing CHECKS_MODES=func CHECKS_CORNERS=slow CHECKS_TIMING_SDC=tests/cases/hacksaw_lsc_overclocked.sdc
CHECKS_MODES := func shift bist
CHECKS_CORNERS := slow fast
CHECKS_TOP_SPEF ?= $(CHECKS_TOP).spef
CHECKS_CRC_SPEF ?= $(CHECKS_CRC).spef
CHECKS_TIMING_LOGS ?= $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(CHECKS_DIR)/timing/$(mode)_$(corner).log))
CHECKS_TIMING_SDC ?=
STA ?= sta

$(CHECKS_DIR)/timing/%.log: $(CHECKS_DIR)/netlist/top.v $(CHECKS_DIR)/netlist/crc.v $(CHECKS_SCRIPTS)/flat_timing.tcl \
    $(filter-out none,$(CHECKS_TOP_SPEF)) $(CHECKS_CRC_SPEF) constraints/hacksaw_lsc.sdc FORCE
	@mkdir -p $(@D)
	@echo "checks-timing: $(subst _, mode at the ,$*) corner"
	CHECKS_MODE=$(word 1,$(subst _, ,$*)) CHECKS_CORNER=$(word 2,$(subst _, ,$*)) \
	  CHECKS_TOP_NETLIST=$(CHECKS_DIR)/netlist/top.v CHECKS_CRC_NETLIST=$(CHECKS_DIR)/netlist/crc.v \
	  CHECKS_TOP_SPEF=$(CHECKS_TOP_SPEF) CHECKS_CRC_SPEF=$(CHECKS_CRC_SPEF) \
	  CHECKS_SDC=$(or $(CHECKS_TIMING_SDC),constraints/hacksaw_lsc_$(word 1,$(subst _, ,$*)).sdc) \
	  $(STA) -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(CHECKS_SCRIPTS)/flat_timing.tcl > $@ 2>&1 || true

checks-timing: $(CHECKS_TIMING_LOGS)
	@tclsh $(CHECKS_SCRIPTS)/timing_summary.tcl $(CHECKS_TIMING_LOGS)

.PHONY: checks-timing

# Utilization of cells and macros over the core, and insertion delay and spread of clk and
# hclk at the registers, SRAM clock pins and lsc_crc clock pins, one session for each corner.
# CHECKS_TOP_SPEF=none estimates the wires of a database without extraction from its placement.
# tests/cases/clock_no_hclk.txt holds a run's figures without those of hclk and must fail:
# make checks-clock CHECKS_CLOCK_LOGS=tests/cases/clock_no_hclk.txt
CHECKS_CLOCK_LOGS ?= $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_DIR)/clock/$(corner).log)

$(CHECKS_DIR)/clock/%.log: $(CHECKS_TOP).def $(filter-out none,$(CHECKS_TOP_SPEF)) $(CHECKS_SCRIPTS)/clock_tree.tcl \
    build/crc/views/lsc_crc_%.lib FORCE
	@mkdir -p $(@D)
	@echo "checks-clock: $(CHECKS_TOP) at the $* corner"
	CHECKS_CORNER=$* CHECKS_DEF=$(CHECKS_TOP).def CHECKS_SPEF=$(CHECKS_TOP_SPEF) CHECKS_CRC_VIEWS=build/crc/views \
	  CHECKS_MACRO_LEFS="$(CHECKS_MACRO_LEFS)" \
	  $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/clock_tree.tcl > $@ 2>&1 || true

checks-clock: $(CHECKS_CLOCK_LOGS)
	@tclsh $(CHECKS_SCRIPTS)/clock_summary.tcl $(CHECKS_CLOCK_LOGS)

.PHONY: checks-clock

# Cells between each SRAM macro and its flops: read data straight to a flop, one collar mux on every
# input. Buffers and inverters are listed and counted, and pass. Each run is a name and a netlist.
# tests/cases/macro_paths_bad.py adds an AND gate on one read-data bit and a second mux on one address
# bit of the synthesized netlist, and must fail:
# make checks-macro-paths CHECKS_MACRO_RUNS="bad build/checks/macro_paths/bad.v"
CHECKS_MACRO_RUNS ?= synth $(CHECKS_TOP_SYNTH) final $(CHECKS_DIR)/netlist/top.v
CHECKS_MACRO_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(FLOW_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(FLOW_PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(FLOW_PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  build/crc/views/lsc_crc_slow.lib
PYTHON ?= python3

$(CHECKS_DIR)/macro_paths/bad.v: $(CHECKS_TOP_SYNTH) tests/cases/macro_paths_bad.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/macro_paths_bad.py $< $@

checks-macro-paths: $(filter %.v,$(CHECKS_MACRO_RUNS)) $(CHECKS_SCRIPTS)/macro_paths.py $(CHECKS_MACRO_LIBS)
	@mkdir -p $(CHECKS_DIR)/macro_paths
	@status=0; set -- $(CHECKS_MACRO_RUNS); while [ $$# -ge 2 ]; do \
	  echo "checks-macro-paths: $$1 netlist $$2"; \
	  $(PYTHON) $(CHECKS_SCRIPTS)/macro_paths.py $$1 $$2 $(CHECKS_MACRO_LIBS) \
	    --report $(CHECKS_DIR)/macro_paths/$$1.txt || status=1; \
	  shift 2; done; exit $$status

.PHONY: checks-macro-paths

# Equivalence of the surviving mutant of a 64-deep collar's range compare, which sign-off's
# proof leaves undecided on the whole top. Holding bit 6 instead must fail:
# make checks-mutant-equivalence CHECKS_MUTANT_BIT=6
CHECKS_MUTANT_BIT ?= 2
checks-mutant-equivalence:
	$(PYTHON) tests/mutant_range_compare.py --bit $(CHECKS_MUTANT_BIT) --depth 64

.PHONY: checks-mutant-equivalence

# Floorplan and scan targets of the checked database, or of the one that CHECKS_FLOORPLAN_DB names
CHECKS_FLOORPLAN_DB ?= $(CHECKS_TOP).odb
checks-floorplan: $(CHECKS_FLOORPLAN_DB) flow/check_floorplan.tcl
	@mkdir -p $(CHECKS_DIR)/logs
	FLOORPLAN_DB=$(CHECKS_FLOORPLAN_DB) $(call PNR,flow/check_floorplan.tcl,$(CHECKS_DIR)/logs/floorplan.log) || \
	  { tail -n 30 $(CHECKS_DIR)/logs/floorplan.log; exit 1; }
	@grep -E "^check: (pass|FAIL)|passed, .* failed" $(CHECKS_DIR)/logs/floorplan.log

.PHONY: checks-floorplan

# Every own check, on the released databases unless others are named
checks: checks-scan checks-xcheck checks-timing checks-vt checks-clock checks-bist checks-macro-paths \
  checks-mutant-equivalence checks-floorplan

.PHONY: checks
