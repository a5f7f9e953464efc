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
# The function checks and the flow through placement run side by side: the flow's placer uses about two
# cores of its eight, and the bench and mutant runs take the rest.
CI_SIGNOFF_CORES ?= 6
PLACED_ODB = $(FLOW_WORK)/results/asap7/$(TOP)/$(FLOW_VARIANT)/3_place.odb

.PHONY: ci ci-flow ci-early
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-flow
	$(MAKE) --no-print-directory ci-early
	@echo "ci: 4 passed, 0 failed"

ci-flow:
	$(MAKE) --no-print-directory -f flow/flow.mk place
	$(MAKE) --no-print-directory -f flow/flow.mk check_floorplan

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(CI_SIGNOFF_CORES) --out $(BUILD)/signoff_early

include model/murphi/model.mk
-include flow/flow.mk

.PHONY: all
all: place

# SIGN-OFF
# Every level from a clean checkout; it runs outside CI and its failures are the next work.
.PHONY: signoff
signoff: place
	signoff run $(SIGNOFF_CONFIG)

# LAYOUT PICTURE
# Generated: runs/images/NAME.png from the placed database by scripts/layout_picture.py.
PICTURE ?= runs/images/place.png
.PHONY: picture
picture:
	echo "read_db $(PLACED_ODB); write_def $(BUILD)/place.def; exit" > $(BUILD)/write_def.tcl
	openroad -no_splash -exit $(BUILD)/write_def.tcl
	python3 scripts/layout_picture.py $(BUILD)/place.def $(PICTURE) 640

# FEED POINTS
# Generated: signoff/feed_points.toml from the placed database's M8 straps by scripts/feed_points.tcl.
.PHONY: feed-points
feed-points:
	FEED_DB=$(PLACED_ODB) FEED_OUT=signoff/feed_points.toml openroad -no_splash -exit scripts/feed_points.tcl
