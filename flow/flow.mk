FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 8

# The platform sets DONT_USE_CELLS after the design's settings, so the list goes on the command line. DFFHQx4
# has no scan twin; ICGs stay usable for clock gates and SDFH for resizing scan flops.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL*

# ORFS runs its stages in order; a job server inherited from a parallel make would start them together.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# The placed timing is reported at the slow corner alone, so the check loads that corner's views alone.
CHECK_PLACE = $(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_place CORNERS=slow

# Insertion delay and skew of a stage's database, each corner in a session of its own.
clock_report = \
  CLOCK_REPORT_STAGE=$(1) CLOCK_REPORT_CORNER=slow $(2) $(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl \
    RUN_LOG_NAME_STEM=$(1)_clock_slow && \
  CLOCK_REPORT_STAGE=$(1) CLOCK_REPORT_CORNER=fast $(2) $(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl \
    RUN_LOG_NAME_STEM=$(1)_clock_fast

.PHONY: synth floorplan place place-only check_place check_floorplan cts route finish clock_report

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Placement ends with the checks that CI relies on: constraints that match nothing, unconstrained endpoints,
# macro legality and supply connections, then the placed timing at the slow corner.
place:
	$(ORFS) place
	$(CHECK_PLACE)

# Placement without its checks, for CI, which runs them side by side.
place-only:
	$(ORFS) place

check_place:
	$(CHECK_PLACE)

check_floorplan:
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_7_check_floorplan

# Each stage saves its database (4_cts, 5_1_grt, 5_route, 6_final), so a run restarts from the stage whose
# inputs changed.
cts: place
	$(ORFS) cts
	$(call clock_report,4_cts)

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish
	$(call clock_report,6_final,CLOCK_REPORT_EXTRACT=1)

clock_report:
	$(call clock_report,4_cts)

clock_report_final:
	$(call clock_report,6_final,CLOCK_REPORT_EXTRACT=1)

# ECO
# Two rounds of the same script. The first works on the routed database of ECO_SOURCE_VARIANT with its
# extraction and writes the variant eco1; the stock finishing steps take it to 6_final and its extraction. The
# second works on eco1's finished database with that extraction, writes the variant eco, and goes on to GDS.
# In signoff_r3 the first round's repair, which estimates the nets that it changes, read -0.8 ps of setup and
# +3.7 ps of hold at FF, while eco1's own extraction gave -33.6 ps and -6.1 ps: the second round repairs from
# the extraction, with a setup margin of ECO_LAST_SETUP_MARGIN ps for the nets that it changes in turn. Its
# finished database then gets threshold swaps alone on what still misses, timed on its own extraction
# (flow/eco_vt.tcl), which change no wire.
# Each round is redone when its source database or the ECO scripts are newer than its result.
ECO_SOURCE_VARIANT ?= base
ECO_LAST_SETUP_MARGIN ?= 15
ECO_RESULTS_DIR = $(FLOW_WORK)/results/asap7/edisto_rfe
ECO_INPUTS = flow/eco.tcl flow/eco_electrical.tcl flow/name_nets.tcl flow/config.mk
ECO_ORFS = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(ORFS))
ECO1_ORFS = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco1,$(ORFS))

# $(1): make command of the round's variant, $(2): source variant, $(3): settings for the round's script
eco_round = \
  ECO_SOURCE_DIR=$(abspath $(ECO_RESULTS_DIR)/$(2)) \
    $(1) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(3) && \
  $(1) run RUN_SCRIPT=flow/name_nets.tcl RUN_LOG_NAME_STEM=5_5_name_nets && \
  $(1) do-finish

$(ECO_RESULTS_DIR)/eco1/6_final.odb: $(ECO_RESULTS_DIR)/$(ECO_SOURCE_VARIANT)/6_final.odb $(ECO_INPUTS)
	$(call eco_round,$(ECO1_ORFS),$(ECO_SOURCE_VARIANT))

$(ECO_RESULTS_DIR)/eco/6_final.odb: $(ECO_RESULTS_DIR)/eco1/6_final.odb $(ECO_INPUTS)
	$(call eco_round,$(ECO_ORFS),eco1,ECO_SETUP_MARGIN=$(ECO_LAST_SETUP_MARGIN))

# The threshold swaps write the round's 6_final database, DEF and netlist again in place; a stamp marks them
# done, and the GDS follows.
ECO_VT_SETUP_MARGIN ?= 3
$(ECO_RESULTS_DIR)/eco/6_2_eco_vt.done: $(ECO_RESULTS_DIR)/eco/6_final.odb flow/eco_vt.tcl
	ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) $(ECO_ORFS) run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_2_eco_vt
	$(ECO_ORFS) do-gds
	touch $@

.PHONY: eco clock_report_final
eco: finish
	$(MAKE) --no-print-directory -f flow/flow.mk $(ECO_RESULTS_DIR)/eco/6_2_eco_vt.done
