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
# Rounds of the same script (flow/eco.tcl), each on a routed database with that database's extraction, each
# taken to 6_final and its extraction by the stock finishing steps, and each but the first followed by
# threshold swaps alone (flow/eco_vt.tcl) on what still misses setup, timed on that extraction: an RVT cell and
# its LVT twin share a layout, so the swaps change no wire and the extraction stays exact.
# - eco1 from ECO_SOURCE_VARIANT (base): the electrical repairs, setup at a 5 ps margin, hold.
# - eco2 from eco1's extraction, at a setup margin of ECO_2_SETUP_MARGIN ps, then the swaps. In signoff_r3
#   the first round, which times the nets that it changes by estimate, read -0.8 ps of setup where eco1's own
#   extraction gave -33.6 ps; the second read +1.3 ps where its extraction gave -41.3 ps, and the swaps then
#   reached +3.0 ps with hold at FF still -1.4 ps on two data SRAM write registers.
# - eco from eco2's swapped database, for hold, with no setup margin so that setup repair touches nothing
#   that already meets, then the swaps again and GDS. The swaps leave the clock network as the rounds do:
#   no leaf clock buffer is swapped for hold (below).
# A round is redone when its source or the ECO scripts are newer than its result; a stamp marks the swaps done.
ECO_SOURCE_VARIANT ?= base
ECO_2_SETUP_MARGIN ?= 15
ECO_VT_SETUP_MARGIN ?= 3
ECO_RESULTS_DIR = $(FLOW_WORK)/results/asap7/edisto_rfe
ECO_INPUTS = flow/eco.tcl flow/eco_electrical.tcl flow/name_nets.tcl flow/config.mk
eco_orfs = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(1),$(ORFS))
ECO_ORFS = $(call eco_orfs,eco)

# $(1): the round's variant, $(2): the folder of its source database and extraction, $(3): settings
eco_round = \
  ECO_SOURCE_DIR=$(abspath $(2)) \
    $(call eco_orfs,$(1)) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(3) && \
  $(call eco_orfs,$(1)) run RUN_SCRIPT=flow/name_nets.tcl RUN_LOG_NAME_STEM=5_5_name_nets && \
  $(call eco_orfs,$(1)) do-finish

# $(1): the round's variant, $(2): 1 where the swaps may also mend hold by a leaf clock buffer (last round)
eco_swaps = \
  ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_VT_HOLD_CLOCK=$(2) \
    $(call eco_orfs,$(1)) run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_2_eco_vt

$(ECO_RESULTS_DIR)/eco1/6_final.odb: $(ECO_RESULTS_DIR)/$(ECO_SOURCE_VARIANT)/6_final.odb $(ECO_INPUTS)
	$(call eco_round,eco1,$(ECO_RESULTS_DIR)/$(ECO_SOURCE_VARIANT))

$(ECO_RESULTS_DIR)/eco2/6_2_eco_vt.done: $(ECO_RESULTS_DIR)/eco1/6_final.odb $(ECO_INPUTS) flow/eco_vt.tcl
	$(call eco_round,eco2,$(ECO_RESULTS_DIR)/eco1,ECO_SETUP_MARGIN=$(ECO_2_SETUP_MARGIN))
	$(call eco_swaps,eco2,0)
	touch $@

# The script reads its source as 5_route.odb, so the swapped final database is staged under that name with
# its extraction, which the swaps left valid.
ECO_2_SWAPPED = $(ECO_RESULTS_DIR)/eco2_swapped
$(ECO_RESULTS_DIR)/eco/6_final.odb: $(ECO_RESULTS_DIR)/eco2/6_2_eco_vt.done $(ECO_INPUTS)
	mkdir -p $(ECO_2_SWAPPED)
	cp $(ECO_RESULTS_DIR)/eco2/6_final.odb $(ECO_2_SWAPPED)/5_route.odb
	cp $(ECO_RESULTS_DIR)/eco2/6_final.spef $(ECO_2_SWAPPED)/6_final.spef
	$(call eco_round,eco,$(ECO_2_SWAPPED),ECO_SETUP_MARGIN=0)

# The leaf clock buffer swap for hold (ECO_VT_HOLD_CLOCK=1) is off: the rounds leave the clock gates and the
# clock net drivers dont_touch in the database, and the swap then stopped with ODB-0368 (signoff_r5). It acted
# on the swaps' two-corner hold reading, which gave -4.33 ps at FF on signoff_r5's last round where one corner
# alone, as sign-off reads it, gave +3.88 ps.
# Then the clock cells are released from dont_touch and every supply pin connected (flow/eco_connect.tcl).
$(ECO_RESULTS_DIR)/eco/6_2_eco_vt.done: $(ECO_RESULTS_DIR)/eco/6_final.odb flow/eco_vt.tcl flow/eco_connect.tcl
	$(call eco_swaps,eco,0)
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_connect.tcl RUN_LOG_NAME_STEM=6_3_eco_connect
	$(ECO_ORFS) do-gds
	touch $@

.PHONY: eco clock_report_final
eco: finish
	$(MAKE) --no-print-directory -f flow/flow.mk $(ECO_RESULTS_DIR)/eco/6_2_eco_vt.done
