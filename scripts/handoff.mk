# Hand-off views of the top for chip integration

HANDOFF := build/handoff
HANDOFF_BUILD ?= build/eco3
HANDOFF_LOGS := $(HANDOFF_BUILD)/logs
HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow typical fast
HANDOFF_THREADS ?= 1
HANDOFF_SIGNOFF = $(SIGNOFF_OUT)/hacksaw_lsc_eco3
HANDOFF_STA = $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_DOCS := doc/integration.rst doc/interface.rst doc/test.rst doc/specification.rst

# The hand-off packages the released layout, the third ECO's, and never rebuilds it, which make
# eco3-gds eco3-views and a sign-off run of that ECO give: a missing input fails the target.
HANDOFF_INPUTS = $(HANDOFF_BUILD)/final.gds $(HANDOFF_BUILD)/final.v $(HANDOFF_BUILD)/8_final.odb build/crc/final.v \
  $(HANDOFF_BUILD)/views/hacksaw_lsc.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/views/hacksaw_lsc_$(corner).lib \
  build/crc/views/lsc_crc_$(corner).lib) $(foreach tag,SS TT FF,$(HANDOFF_SIGNOFF)/parasitics/$(tag).spef)

# Timer runs on the hand-off views: the design at the slow and fast corners
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF)
HANDOFF_TWO_CORNERS := "slow SS fast FF"

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  [ -f $$file ] || { echo "handoff: FAIL, no $$file (make eco3-gds eco3-views crc-views, then a sign-off run of the third ECO)"; missing=1; }; \
	done; exit $$missing

# Copy the views of the build
handoff-views: handoff-inputs
	@mkdir -p $(HANDOFF)/doc $(HANDOFF_LOGS)
	cp $(HANDOFF_BUILD)/final.gds $(HANDOFF)/hacksaw_lsc.gds
	cp $(HANDOFF_BUILD)/views/hacksaw_lsc.lef $(HANDOFF)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/views/hacksaw_lsc_$(corner).lib build/crc/views/lsc_crc_$(corner).lib) $(HANDOFF)/
	cp $(HANDOFF_BUILD)/final.v $(HANDOFF)/hacksaw_lsc.v
	cp build/crc/final.v $(HANDOFF)/lsc_crc.v
	cp $(HANDOFF_SIGNOFF)/parasitics/SS.spef $(HANDOFF)/hacksaw_lsc_slow.spef
	cp $(HANDOFF_SIGNOFF)/parasitics/TT.spef $(HANDOFF)/hacksaw_lsc_typical.spef
	cp $(HANDOFF_SIGNOFF)/parasitics/FF.spef $(HANDOFF)/hacksaw_lsc_fast.spef
	cp $(HANDOFF_DOCS) $(HANDOFF)/doc/

# Constraints of each mode, written from the project's SDC on the hand-off netlist
$(HANDOFF)/hacksaw_lsc_%.sdc: handoff-views constraints/hacksaw_lsc_%.sdc constraints/hacksaw_lsc.sdc \
    $(HANDOFF_SCRIPTS)/write_sdc.tcl $(HANDOFF_SCRIPTS)/design.tcl
	@echo "handoff: SDC of the $* mode"
	$(HANDOFF_ENV) HANDOFF_CORNERS=$(HANDOFF_TWO_CORNERS) HANDOFF_MODE=$* HANDOFF_MODE_SDC=constraints/hacksaw_lsc_$*.sdc \
	  HANDOFF_SDC=$@ $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/write_sdc.tcl > $(HANDOFF_LOGS)/handoff_sdc_$*.log 2>&1 || \
	  { rm -f $@; tail -5 $(HANDOFF_LOGS)/handoff_sdc_$*.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/handoff_sdc_$*.log

handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/hacksaw_lsc_$(mode).sdc)

# Scan and BIST descriptions, traced from the final database
handoff-test: handoff-views
	SCAN_DB=$(HANDOFF_BUILD)/8_final.odb SCAN_DESCRIPTION=$(HANDOFF)/hacksaw_lsc_scan.json \
	  $(call PNR,flow/scan/describe.tcl,$(HANDOFF_LOGS)/14_scan_description.log) || \
	  { tail -5 $(HANDOFF_LOGS)/14_scan_description.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/14_scan_description.log
	HANDOFF_DB=$(HANDOFF_BUILD)/8_final.odb HANDOFF_BIST=$(HANDOFF)/hacksaw_lsc_bist.json \
	  $(call PNR,$(HANDOFF_SCRIPTS)/describe_bist.tcl,$(HANDOFF_LOGS)/handoff_bist.log) || \
	  { tail -5 $(HANDOFF_LOGS)/handoff_bist.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/handoff_bist.log

# Checks of the hand-off
# Each has a bad input in tests/cases that must make it fail:
#   make handoff-check-abstract HANDOFF_CHECK_LEF=tests/cases/hacksaw_lsc_pins_bad.lef
#   make handoff-check-liberty HANDOFF_CHECK_SDC=tests/cases/hacksaw_lsc_budget_bad.sdc
#   make handoff-check-liberty HANDOFF_CHECK_TOML=tests/cases/signoff_without_allow.toml
#   make handoff-check-docs HANDOFF_CHECK_TEST_DOC=tests/cases/test_counts_bad.rst
#   make handoff-readback HANDOFF_READBACK_MODES=func HANDOFF_READBACK_SDC=tests/cases/hacksaw_lsc_readback_bad.sdc
HANDOFF_CHECK_LEF ?= $(HANDOFF)/hacksaw_lsc.lef
HANDOFF_CHECK_SDC ?= $(HANDOFF)/hacksaw_lsc_func.sdc
HANDOFF_CHECK_TOML ?= signoff/hacksaw_lsc_eco3.toml
HANDOFF_CHECK_TEST_DOC ?= doc/test.rst
HANDOFF_READBACK_MODES ?= $(HANDOFF_MODES)
HANDOFF_READBACK_SDC ?=
PYTHON_EXE ?= python3

handoff-check-abstract:
	@echo "handoff: abstract $(HANDOFF_CHECK_LEF) against $(HANDOFF)/hacksaw_lsc.gds"
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_abstract.py $(HANDOFF_CHECK_LEF) $(HANDOFF)/hacksaw_lsc.gds

handoff-check-liberty:
	@echo "handoff: slow Liberty against the budgets of $(HANDOFF_CHECK_SDC)"
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_liberty.py $(HANDOFF)/hacksaw_lsc_slow.lib $(HANDOFF_CHECK_SDC) $(HANDOFF_CHECK_TOML)

handoff-check-docs:
	@echo "handoff: $(HANDOFF_CHECK_TEST_DOC) and the integration notes against the descriptions"
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_docs.py $(HANDOFF)/hacksaw_lsc_scan.json $(HANDOFF)/hacksaw_lsc_bist.json \
	  $(HANDOFF_CHECK_TEST_DOC) doc/integration.rst doc/interface.rst

HANDOFF_READBACK_LOGS = $(foreach mode,$(HANDOFF_READBACK_MODES),$(foreach corner,slow fast,$(HANDOFF_LOGS)/handoff_readback_$(mode)_$(corner).log))

$(HANDOFF_LOGS)/handoff_readback_%.log: FORCE
	@echo "handoff: read-back of the $(word 1,$(subst _, ,$*)) mode at the $(word 2,$(subst _, ,$*)) corner"
	$(HANDOFF_ENV) HANDOFF_CORNERS="$(word 2,$(subst _, ,$*)) $(if $(filter slow,$(word 2,$(subst _, ,$*))),SS,FF)" \
	  HANDOFF_SDC=$(or $(HANDOFF_READBACK_SDC),$(HANDOFF)/hacksaw_lsc_$(word 1,$(subst _, ,$*)).sdc) \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/readback.tcl > $@ 2>&1 || true

handoff-readback: $(HANDOFF_READBACK_LOGS)
	@$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/readback_summary.py $(HANDOFF_READBACK_LOGS)

handoff-checks: handoff-check-abstract handoff-check-liberty handoff-check-docs handoff-readback

# Every view, then every check; the target fails if any check does
handoff: handoff-views handoff-sdc handoff-test
	$(MAKE) -k handoff-checks
	@ls -l $(HANDOFF)

.PHONY: handoff handoff-inputs handoff-views handoff-sdc handoff-test handoff-checks handoff-check-abstract \
  handoff-check-liberty handoff-check-docs handoff-readback
