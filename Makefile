# Hacksaw-LSC

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
-include model/model.mk
-include tb/bench.mk
-include eco/eco.mk
-include eco/eco2.mk
-include eco/eco3.mk
-include scripts/checks.mk
-include scripts/handoff.mk

SIGNOFF_LEVELS := lsc_crc hacksaw_lsc hacksaw_lsc_128

help:
	@echo "make ci           the landing checks (what .ci/run calls)"
	@echo "make bench        every testbench run in the RTL simulator"
	@echo "make model        the protocol models (outside CI)"
	@echo "make crc-gds      the CRC partition to GDS; top-gds for the top"
	@echo "make signoff      every level from a clean build to GDS, the ECOs too, then sign-off and the own checks"
	@echo "make eco-layout   the functional ECO on the frozen top's routed database"
	@echo "make handoff      the hand-off views in build/handoff"
	@echo "make d128-gds     the 128-entry derivative to GDS; d128-checks and d128-handoff for its checks and views"
.PHONY: help

# Landing checks, as CI runs them
ci:
	scripts/ci.sh
.PHONY: ci

# Floorplan and scan targets of the placed top
top-check-floorplan: build/top/3_place.odb
	FLOORPLAN_DB=build/top/3_place.odb $(call PNR,flow/check_floorplan.tcl,build/top/logs/check_floorplan.log) || \
	  { tail -n 30 build/top/logs/check_floorplan.log; exit 1; }
	@grep -E "^check:|passed, .* failed" build/top/logs/check_floorplan.log
.PHONY: top-check-floorplan

# Every level from a clean build to GDS, then sign-off of each released level with the own checks and
# hand-off. lsc_crc comes first, as both tops place it. The layouts of the released block (the frozen
# top, the first ECO on it, the second on that and the third on the second, which is the released
# layout) and of the 128-entry derivative are then built side by side, each with its log in the
# sign-off folder. The sign-off runs of the released layout and of the derivative go one after
# another: each sizes its parallel steps to the machine's memory on its own, and two side by side have
# run out of memory. The frozen top and the first two ECOs lead to the third ECO's start, and make
# signoff-earlier signs them off. The own checks and hand-off of the released block and of the
# derivative then run side by side. Each step runs even when an earlier one fails, and the target
# fails at the end if any did.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv; --release judges the release
# bars as well; -j N pins the cores of each sign-off run.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=
signoff:
	@status=0; \
	$(MAKE) crc-gds crc-views || status=1; \
	signoff run signoff/lsc_crc.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/lsc_crc || status=1; \
	mkdir -p $(SIGNOFF_OUT)/logs; \
	echo "signoff: layouts of the released block and the derivative side by side, logs in $(SIGNOFF_OUT)/logs"; \
	$(MAKE) signoff-layouts-released > $(SIGNOFF_OUT)/logs/layouts-released.log 2>&1 & released=$$!; \
	$(MAKE) signoff-layouts-derivative > $(SIGNOFF_OUT)/logs/layouts-derivative.log 2>&1 & derivative=$$!; \
	wait $$released || status=1; \
	wait $$derivative || status=1; \
	tail -n 3 $(SIGNOFF_OUT)/logs/layouts-released.log $(SIGNOFF_OUT)/logs/layouts-derivative.log; \
	signoff run signoff/hacksaw_lsc_eco3.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hacksaw_lsc_eco3 || status=1; \
	signoff run signoff/hacksaw_lsc_128.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hacksaw_lsc_128 || status=1; \
	echo "signoff: checks and hand-off of the released block and the derivative side by side, logs in $(SIGNOFF_OUT)/logs"; \
	$(MAKE) signoff-checks-released > $(SIGNOFF_OUT)/logs/checks-released.log 2>&1 & released=$$!; \
	$(MAKE) signoff-checks-derivative > $(SIGNOFF_OUT)/logs/checks-derivative.log 2>&1 & derivative=$$!; \
	wait $$released || status=1; \
	wait $$derivative || status=1; \
	cat $(SIGNOFF_OUT)/logs/checks-released.log $(SIGNOFF_OUT)/logs/checks-derivative.log; \
	exit $$status

signoff-layouts-released:
	$(MAKE) top-gds top-views top-image top-floorplan-image eco-src eco-gds eco-views eco-image \
	  eco2-src eco2-gds eco2-views eco2-image eco2-cells-image eco3-src eco3-gds eco3-views eco3-image eco3-cells-image

# Sign-off of the third ECO's starts: the frozen top, the first ECO and the second, one after another
signoff-earlier:
	@status=0; \
	signoff run signoff/hacksaw_lsc.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hacksaw_lsc || status=1; \
	signoff run signoff/hacksaw_lsc_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hacksaw_lsc_eco || status=1; \
	signoff run signoff/hacksaw_lsc_eco2.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hacksaw_lsc_eco2 || status=1; \
	exit $$status

signoff-layouts-derivative:
	$(MAKE) d128-gds d128-views d128-image d128-floorplan-image

signoff-checks-released:
	@status=0; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

signoff-checks-derivative:
	@status=0; \
	$(MAKE) d128-checks || status=1; \
	$(MAKE) d128-handoff || status=1; \
	exit $$status
.PHONY: signoff signoff-earlier signoff-layouts-released signoff-layouts-derivative signoff-checks-released \
  signoff-checks-derivative

# Windows of a layout that passing sign-off DRC draws judged together, each draw a sign-off run with
# --seed in its own folder; a reference GDS's draws count where the two layouts are equal:
#   make drc-union DRC_GDS=build/eco/final.gds DRC_RUNS="run ..." DRC_REFERENCE="build/top/final.gds run ..."
# tests/cases/drc_run_failed holds a report whose drc check failed, and must stop it:
#   make drc-union DRC_GDS=build/eco/final.gds DRC_RUNS=tests/cases/drc_run_failed
DRC_GDS ?= build/eco/final.gds
DRC_RUNS ?=
DRC_REFERENCE ?=
drc-union:
	$(PYTHON_EXE) scripts/drc_union.py $(DRC_GDS) $(DRC_RUNS) $(if $(DRC_REFERENCE),--reference $(DRC_REFERENCE))
.PHONY: drc-union

# Seeded DRC draws, each a sign-off DRC run of its own in DRC_DRAWS_OUT; make -j N runs N side by side
# (about 15 to 40 minutes and 4 GB each). A draw is judged on the GDS in the build when it runs: run
# them again after a layout changes. The first ECO's seeds judged every window of its layout with
# make signoff's default draws (runs/d128_04_release.rst). The third ECO's seeds 2 to 11 and then seeds
# picked for the windows where its GDS differs from the second ECO's, and the derivative's seeds for
# its layout of release 1.5 up to 14127, were chosen from the window files that a draw writes in its
# first minutes (runs/top_17_reserve_scan_eco.rst); the derivative's last six, from the sampler's hash
# draw for its last 12 windows, each seen to draw them before it ran in full
# (runs/top_18_make_signoff_1_5.rst), as were the third ECO's last four, for nine windows that the
# second ECO changed and no draw had judged. make drc-union-eco3 counts the second ECO's default
# draw for the windows where the two GDS files are equal.
#   make -j 4 drc-draws-eco3 drc-draws-d128 && make drc-union-eco3 drc-union-d128
DRC_ECO_SEEDS := 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 18143 6582 70994 147929 169871 \
	184192 794957 569861 143602 570469 725395 289942
DRC_ECO3_SEEDS := 2 3 4 5 6 7 8 9 10 11 18143 6582 147929 169871 14 725395 19 63029 207398 56834 7097
DRC_D128_SEEDS := 2 3 775109 50471 689300 607608 41468 1367 450694 22290 61538 19066 113536 55793 \
	305066 429911 569257 75700 14127 133813 892 2082 19090 113723 5309
DRC_DRAWS_OUT ?= build/drc
DRC_JOBS ?= 3
drc-draws-eco: $(foreach seed,$(DRC_ECO_SEEDS),$(DRC_DRAWS_OUT)/drc_eco_seed$(seed)/report.json)
drc-draws-eco3: $(foreach seed,$(DRC_ECO3_SEEDS),$(DRC_DRAWS_OUT)/drc_eco3_seed$(seed)/report.json)
drc-draws-d128: $(foreach seed,$(DRC_D128_SEEDS),$(DRC_DRAWS_OUT)/drc_d128_seed$(seed)/report.json)
$(DRC_DRAWS_OUT)/drc_eco_seed%/report.json:
	@mkdir -p $(DRC_DRAWS_OUT)
	signoff run signoff/hacksaw_lsc_eco.toml --only drc --seed $* -j $(DRC_JOBS) --out $(@D) > $(@D).log 2>&1
$(DRC_DRAWS_OUT)/drc_eco3_seed%/report.json:
	@mkdir -p $(DRC_DRAWS_OUT)
	signoff run signoff/hacksaw_lsc_eco3.toml --only drc --seed $* -j $(DRC_JOBS) --out $(@D) > $(@D).log 2>&1
$(DRC_DRAWS_OUT)/drc_d128_seed%/report.json:
	@mkdir -p $(DRC_DRAWS_OUT)
	signoff run signoff/hacksaw_lsc_128.toml --only drc --seed $* -j $(DRC_JOBS) --out $(@D) > $(@D).log 2>&1
drc-union-eco:
	$(MAKE) drc-union DRC_GDS=build/eco/final.gds \
	  DRC_RUNS="$(SIGNOFF_OUT)/hacksaw_lsc_eco $(foreach seed,$(DRC_ECO_SEEDS),$(DRC_DRAWS_OUT)/drc_eco_seed$(seed))" \
	  DRC_REFERENCE="build/top/final.gds $(SIGNOFF_OUT)/hacksaw_lsc"
drc-union-eco3:
	$(MAKE) drc-union DRC_GDS=build/eco3/final.gds \
	  DRC_RUNS="$(SIGNOFF_OUT)/hacksaw_lsc_eco3 $(foreach seed,$(DRC_ECO3_SEEDS),$(DRC_DRAWS_OUT)/drc_eco3_seed$(seed))" \
	  DRC_REFERENCE="build/eco2/final.gds $(SIGNOFF_OUT)/hacksaw_lsc_eco2"
drc-union-d128:
	$(MAKE) drc-union DRC_GDS=build/d128/final.gds \
	  DRC_RUNS="$(SIGNOFF_OUT)/hacksaw_lsc_128 $(foreach seed,$(DRC_D128_SEEDS),$(DRC_DRAWS_OUT)/drc_d128_seed$(seed))"
.PHONY: drc-draws-eco drc-draws-eco3 drc-draws-d128 drc-union-eco drc-union-eco3 drc-union-d128
