# Edisto-RFE build: RTL checks, bench, protocol models, flow, hand-off views and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
TOP := edisto_rfe
SIGNOFF_CONFIG := signoff/$(TOP).toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS := tb/fakeram_256x64.v tb/fakeram_32x46.v

# RTL CHECKS
.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module $(TOP) $(MODELS) $(RTL)

# FUNCTION
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

.PHONY: ci-function
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) --out $(BUILD)/signoff_function

# CI
# The function checks and the flow through placement run side by side: the flow's placer uses about three
# cores of its eight, and the bench and mutant runs take the rest. The checks of the placed database read it
# side by side once placement ends, since the flow through placement is the longer half. The supply check of
# each net is a session of its own, since the two grid checks in one session made it the longest.
CI_SIGNOFF_CORES ?= 6
CI_FLOW_CORES ?= 8
PLACED_ODB = $(FLOW_WORK)/results/asap7/$(TOP)/$(FLOW_VARIANT)/3_place.odb

.PHONY: ci ci-flow ci-early ci-check-place ci-check-supply-VDD ci-check-supply-VSS ci-check-floorplan
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-flow
	@echo "ci: 4 passed, 0 failed"

ci-flow:
	$(MAKE) --no-print-directory -f flow/flow.mk place-only FLOW_CORES=$(CI_FLOW_CORES)
	$(MAKE) --no-print-directory -j 5 --output-sync=target ci-check-place ci-check-supply-VDD ci-check-supply-VSS \
	  ci-check-floorplan ci-early

ci-check-place:
	$(MAKE) --no-print-directory -f flow/flow.mk check_place_design FLOW_CORES=$(CI_FLOW_CORES)

ci-check-supply-VDD ci-check-supply-VSS: ci-check-supply-%:
	$(MAKE) --no-print-directory -f flow/flow.mk check_supply_$* FLOW_CORES=$(CI_FLOW_CORES)

ci-check-floorplan:
	$(MAKE) --no-print-directory -f flow/flow.mk check_floorplan FLOW_CORES=$(CI_FLOW_CORES)

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(CI_SIGNOFF_CORES) --out $(BUILD)/signoff_early

include model/murphi/model.mk
-include flow/flow.mk
include eco/eco.mk

.PHONY: all
all: place

# SIGN-OFF
# Every stage from synthesis to GDS of both revisions, the hand-off views, the sign-off command and the own
# checks, each stage where its digest changed (flow/flow.mk). Once the 960 MHz ECO has ended, its hand-off,
# sign-off and checks run beside the 1.0 GHz rounds, their sign-off, checks and hand-off, at the thread counts
# below, which together fill the machine's 15 cores. It runs outside CI; its failures are the next work. Each
# step runs whatever the others give, and the target fails if any failed.
SIGNOFF_CORES ?= 7
# The ECO round's variant holds the final database.
RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/eco
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_SPEF = $(RESULTS)/6_final.spef

.PHONY: signoff signoff-960 signoff-1g0 checks release
signoff: eco
	$(MAKE) --no-print-directory -j 2 --output-sync=line signoff-960 signoff-1g0

# RELEASE
# make signoff with the release bars in both sign-off runs, from a clean checkout and an empty build folder.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_RELEASE=--release

signoff-960:
	status=0; \
	for target in handoff signoff-run checks; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

signoff-1g0:
	status=0; \
	$(MAKE) --no-print-directory eco1g0-signoff || status=1; \
	$(MAKE) --no-print-directory eco1g0-checks || status=1; \
	$(MAKE) --no-print-directory eco1g0-handoff || status=1; \
	exit $$status

# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run, after a change that moves the figures.
SIGNOFF_RECORD ?=
# SIGNOFF_RELEASE=--release applies the release bars in both runs (make release).
SIGNOFF_RELEASE ?=
# The two sign-off runs take turns: side by side, their layout checks needed more than the machine's 47 GB
# (signoff_r6, Release bars). A run waits for this lock, the other revision's work goes on meanwhile.
SIGNOFF_LOCK = flock $(BUILD)/signoff.lock

# The run is a stage. It reads the sources that the configuration and design.json name, and the base's final
# database and netlist through the eco stage. runs/signoff.csv is left out, although the record check reads
# it, because a run with SIGNOFF_RECORD=--record rewrites it and would then be redone for its own record.
SIGNOFF_VERSION = $(shell signoff --version)
SIGNOFF_SOURCES = design.json signoff/pending doc/spec.rst $(RTL) \
  $(wildcard signoff/*.toml constraints/*.sdc tb/*.v tb/*.sv model/*.sv)
signoff-run.inputs = $(SIGNOFF_SOURCES)
signoff-run.settings = SIGNOFF_VERSION
signoff-run.results = $(BUILD)/signoff/$(TOP)/report.json
define signoff-run.recipe
$(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)
endef
$(eval $(call stage,signoff-run,eco))

# ADOPTING A BUILD FOLDER
# Meant for a build folder made before the stages kept digests, whose results are known to come from this
# commit's sources and from the settings given with the target. It writes the digest of every stage through
# the base's sign-off and hand-off views without running any, and fails on a stage whose results are missing.
.PHONY: adopt
adopt:
	$(MAKE) --no-print-directory STAGE_ADOPT=1 signoff-run handoff

# OWN CHECKS
# What the sign-off command does not measure: targets of the specification, the four-state reset
# simulation on the RTL and the final netlist, the scan shift through every chain, idle power. They run every
# time, since each reads benches, models and kit files beyond the stages' inputs, and a verdict kept from an
# earlier run could hide a change there.
CHECKS = targets reset-rtl reset-netlist scan-shift idle-power clock-report

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all $(words $(CHECKS)) passed"

.PHONY: $(addprefix check-,$(CHECKS))
check-targets:
	openroad -no_init -no_splash -threads 1 -exit -db $(FINAL_ODB) scripts/check_targets.tcl

check-reset-rtl:
	scripts/reset_x.sh

check-reset-netlist:
	scripts/reset_x.sh $(FINAL_ODB)

check-scan-shift:
	NETLIST_DB=$(FINAL_ODB) NETLIST_OUT=$(BUILD)/final_netlist.v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl
	python3 scripts/scan_shift.py $(BUILD)/final_netlist.v --work $(BUILD)/scan_shift

check-idle-power:
	scripts/idle_power.sh $(FINAL_ODB) $(FINAL_SPEF)

check-clock-report:
	$(MAKE) --no-print-directory -f flow/flow.mk clock_report_final FLOW_VARIANT=eco

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty at the slow and fast corners (each written in a session of its own), netlist,
# SPEF and the SDC of both modes, under build/handoff. Each SDC is written with plain values from a session
# that has read the constraints at the slow corner, then read again in a session without the helper that
# the constraints source, and its port delays and port slacks compared with the first.
HANDOFF = $(BUILD)/handoff
HANDOFF_INPUTS = flow/config.mk flow/eco_config.mk flow/handoff.tcl flow/handoff_sdc.tcl scripts/check_handoff_sdc.tcl \
  constraints/edisto_rfe_func.sdc constraints/edisto_rfe_shift.sdc
HANDOFF_VIEWS = .gds .lef .v .spef _slow.lib _fast.lib _func.sdc _shift.sdc
handoff.inputs = $(HANDOFF_INPUTS)
handoff.results = $(addprefix $(HANDOFF)/$(TOP),$(HANDOFF_VIEWS))
define handoff.recipe
$(ECO_ORFS) run RUN_SCRIPT=flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_slow CORNERS=slow \
  HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_SDC=$(abspath constraints/edisto_rfe_func.sdc)
$(ECO_ORFS) run RUN_SCRIPT=flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_fast CORNERS=fast \
  HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_SDC=$(abspath constraints/edisto_rfe_func.sdc)
for mode in func shift; do \
  $(ECO_ORFS) run RUN_SCRIPT=flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_sdc_$$mode CORNERS=slow \
    HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/$(TOP)_$$mode.sdc && \
  $(ECO_ORFS) run RUN_SCRIPT=scripts/check_handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_sdc_$${mode}_reference \
    CORNERS=slow CHECK_SDC_STEP=reference CHECK_SDC_SOURCE=constraints/$(TOP)_$$mode.sdc && \
  $(ECO_ORFS) run RUN_SCRIPT=scripts/check_handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_sdc_$${mode}_check \
    CORNERS=slow CHECK_SDC_STEP=compare CHECK_SDC_SOURCE=constraints/$(TOP)_$$mode.sdc \
    CHECK_SDC_DELIVERED=$(abspath $(HANDOFF))/$(TOP)_$$mode.sdc || exit 1; \
done
endef
$(eval $(call stage,handoff,eco))

# LAYOUT PICTURE
# Generated: runs/images/NAME.png from a placed or routed database by scripts/layout_picture.py, with
# the standard cells coloured by unit, the macros named and the fill left out.
PICTURE ?= runs/images/place.png
PICTURE_ODB ?= $(PLACED_ODB)
PYTHON_EXE ?= python3
.PHONY: picture
picture:
	mkdir -p $(BUILD)
	echo "read_db $(PICTURE_ODB); write_def $(BUILD)/picture.def; exit" > $(BUILD)/write_def.tcl
	openroad -no_splash -threads 1 -exit $(BUILD)/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture.def $(PICTURE) 800

# FEED POINTS
# Generated: signoff/feed_points.toml from the placed database's M8 straps by scripts/feed_points.tcl.
.PHONY: feed-points
feed-points:
	FEED_DB=$(PLACED_ODB) FEED_OUT=signoff/feed_points.toml openroad -no_splash -exit scripts/feed_points.tcl
