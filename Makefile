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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff_function

include model/murphi/model.mk
-include flow/flow.mk

.PHONY: all
all: place
