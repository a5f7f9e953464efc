FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 12
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/edisto_rfe/$(FLOW_VARIANT)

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

# Insertion delay and skew of a stage's database, each corner in a session of its own.
clock_report = \
  CLOCK_REPORT_STAGE=$(1) CLOCK_REPORT_CORNER=slow $(2) $(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl \
    RUN_LOG_NAME_STEM=$(1)_clock_slow && \
  CLOCK_REPORT_STAGE=$(1) CLOCK_REPORT_CORNER=fast $(2) $(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl \
    RUN_LOG_NAME_STEM=$(1)_clock_fast && \
  CLOCK_REPORT_STAGE=$(1) CLOCK_REPORT_CORNER=typical $(2) $(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl \
    RUN_LOG_NAME_STEM=$(1)_clock_typical

# STAGES
# A stage is redone exactly when its digest changes or one of its results is missing, whatever the dates of
# its files. The digest covers the recipe as make expands it (thread counts, variants and margins given to the
# tools), the files and folders that the stage reads, the digests of the stages before it, the exported
# settings that it reads, ORFS with its platform, and the tool versions. flow/stage.sh keeps these lines in
# build/flow/stages/NAME, prints which of them changed, and writes the file only after the recipe succeeded.
# Under make -n it prints what would be redone. do-NAME runs the recipe whatever the digest says, and drops it.
# A stage NAME is declared by NAME.recipe, NAME.inputs, NAME.settings (names of exported variables) and
# NAME.results, then $(eval $(call stage,NAME,stages before it)). Inputs name each hook script that the
# stage's ORFS steps read, and flow/config.mk, which ORFS reads whole in every step.
STAGE_DIR = $(FLOW_WORK)/stages
# ORFS, its platform, and the file that the constraints source
STAGE_TOOLS = $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(FLOW_HOME)/util $(FLOW_HOME)/platforms/asap7 \
  $(FLOW_HOME)/platforms/common /opt/signoff/sdc.tcl
TOOL_VERSIONS = $(shell openroad -version; yosys -V; klayout -v)

define stage
.PHONY: $(1) do-$(1)
$(1): $(2)
	@flow/stage.sh $(1) $$(STAGE_DIR) \
	  $$(addprefix -i ,$$($(1).inputs) $$(STAGE_TOOLS) $$(addprefix $$(STAGE_DIR)/,$(2))) \
	  $$(foreach name,$$($(1).settings) TOOL_VERSIONS,-s '$$(name)=$$($$(name))') \
	  $$(addprefix -o ,$$($(1).results)) \
	  -- $$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) do-$(1)
$(1): private export STAGE_RECIPE = $$(subst $$(CURDIR)/,,$$($(1).recipe))

do-$(1):
	@rm -f $$(STAGE_DIR)/$(1)
	$$($(1).recipe)
endef

# BASE FLOW
# ORFS's do- targets run its steps without looking at dates.
synth.inputs = flow/config.mk flow/synth.tcl constraints/edisto_rfe_func.sdc $(wildcard rtl/*.v)
synth.results = $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_2_yosys.v
define synth.recipe
$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
endef
$(eval $(call stage,synth))

floorplan.inputs = flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
floorplan.results = $(FLOW_RESULTS)/2_floorplan.odb
define floorplan.recipe
$(ORFS) do-floorplan
endef
$(eval $(call stage,floorplan,synth))

# Placement without its checks, for CI, which runs them side by side.
place-only.inputs = flow/config.mk flow/reset_sync.tcl flow/place.tcl flow/scan_stitch.tcl
place-only.results = $(FLOW_RESULTS)/3_place.odb
define place-only.recipe
$(ORFS) do-place
endef
$(eval $(call stage,place-only,floorplan))

# Each stage saves its database (4_cts, 5_route, 6_final), so a run restarts from the first stage whose digest
# changed.
cts.inputs = flow/config.mk flow/cts.tcl flow/post_cts.tcl flow/scan_relink.tcl constraints/edisto_rfe_func.sdc \
  constraints/edisto_rfe_shift.sdc scripts/clock_report.tcl
cts.results = $(FLOW_RESULTS)/4_cts.odb
define cts.recipe
$(ORFS) do-cts
$(call clock_report,4_cts)
endef
$(eval $(call stage,cts,place-only))

route.inputs = flow/config.mk flow/global_route.tcl
route.results = $(FLOW_RESULTS)/5_route.odb
define route.recipe
$(ORFS) do-route
endef
$(eval $(call stage,route,cts))

finish.inputs = flow/config.mk flow/final_layers.tcl flow/final_timing.tcl scripts/clock_report.tcl
finish.results = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
define finish.recipe
$(ORFS) do-finish do-gds
$(call clock_report,6_final,CLOCK_REPORT_EXTRACT=1)
endef
$(eval $(call stage,finish,route))

# CHECKS AND REPORTS
# These run every time and judge whatever database the build folder holds.
.PHONY: place check_place check_place_design check_supply_VDD check_supply_VSS check_floorplan clock_report \
  clock_report_final

# Placement ends with the checks that CI relies on: constraints that match nothing, unconstrained endpoints,
# macro legality and the placed timing at the slow corner in one session, and the supply connections of each
# net in a session of its own. The grid check of each net is the longest part, so the three run side by side.
PLACE_CHECKS = check_place_design check_supply_VDD check_supply_VSS

place: place-only
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 3 --output-sync=target $(PLACE_CHECKS)

check_place:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 3 --output-sync=target $(PLACE_CHECKS)

# The placed timing is reported at the slow corner alone, so the check loads that corner's views alone.
check_place_design:
	$(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_place CORNERS=slow

check_supply_VDD check_supply_VSS: check_supply_%:
	CHECK_SUPPLY_NET=$* $(ORFS) run RUN_SCRIPT=flow/check_supply.tcl RUN_LOG_NAME_STEM=3_6_check_supply_$*

check_floorplan:
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_7_check_floorplan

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
#   no leaf clock buffer is swapped for hold (below). Ahead of it, a pass of the same script on eco2's swapped
#   database (eco_tree, ECO_CLOCK_INPUT_REPAIR=1) gives clock buffer inputs over ECO_CLOCK_INPUT_SLEW a
#   repeater, with no timing repair, and ends, as a round does, in the stock finishing steps; eco then starts
#   from that database and its extraction. No round after it hangs a buffer on the tree's upper nets.
# The swaps and the supply connection rewrite the round's 6_final.odb in place, so each round is one stage
# with them: redone alone, they would act on their own result.
ECO_SOURCE_VARIANT ?= base
ECO_2_SETUP_MARGIN ?= 15
ECO_VT_SETUP_MARGIN ?= 3
ECO_RESULTS_DIR = $(FLOW_WORK)/results/asap7/edisto_rfe
ECO_INPUTS = flow/config.mk flow/eco_config.mk flow/eco.tcl flow/eco_electrical.tcl flow/global_route.tcl flow/name_nets.tcl \
  flow/final_layers.tcl flow/final_timing.tcl constraints/edisto_rfe_func.sdc constraints/edisto_rfe_shift.sdc eco/common.tcl
eco_orfs = $(subst DESIGN_CONFIG=flow/config.mk,DESIGN_CONFIG=flow/eco_config.mk,$(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(1),$(ORFS)))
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

eco1.inputs = $(ECO_INPUTS)
eco1.results = $(ECO_RESULTS_DIR)/eco1/6_final.odb $(ECO_RESULTS_DIR)/eco1/6_final.spef
define eco1.recipe
$(call eco_round,eco1,$(ECO_RESULTS_DIR)/$(ECO_SOURCE_VARIANT))
endef
$(eval $(call stage,eco1,finish))

eco2.inputs = $(ECO_INPUTS) flow/eco_vt.tcl
eco2.results = $(ECO_RESULTS_DIR)/eco2/6_final.odb $(ECO_RESULTS_DIR)/eco2/6_final.spef
define eco2.recipe
$(call eco_round,eco2,$(ECO_RESULTS_DIR)/eco1,ECO_SETUP_MARGIN=$(ECO_2_SETUP_MARGIN))
$(call eco_swaps,eco2,0)
endef
$(eval $(call stage,eco2,eco1))

# The script reads its source as 5_route.odb, so the swapped final database is staged under that name with
# its extraction, which the swaps left valid.
# The leaf clock buffer swap for hold (ECO_VT_HOLD_CLOCK=1) is off: the rounds leave the clock gates and the
# clock net drivers dont_touch in the database, and the swap then stopped with ODB-0368 (signoff_r5). It acted
# on the swaps' two-corner hold reading, which gave -4.33 ps at FF on signoff_r5's last round where one corner
# alone, as sign-off reads it, gave +3.88 ps.
# Then the clock cells are released from dont_touch and every supply pin connected (flow/eco_connect.tcl).
ECO_2_SWAPPED = $(ECO_RESULTS_DIR)/eco2_swapped
eco.inputs = $(ECO_INPUTS) flow/eco_vt.tcl flow/eco_connect.tcl
eco.results = $(addprefix $(ECO_RESULTS_DIR)/eco/6_final,.odb .gds .spef)
define eco.recipe
mkdir -p $(ECO_2_SWAPPED)
cp $(ECO_RESULTS_DIR)/eco2/6_final.odb $(ECO_2_SWAPPED)/5_route.odb
cp $(ECO_RESULTS_DIR)/eco2/6_final.spef $(ECO_2_SWAPPED)/6_final.spef
$(call eco_round,eco_tree,$(ECO_2_SWAPPED),ECO_CLOCK_INPUT_REPAIR=1)
$(call eco_round,eco,$(ECO_RESULTS_DIR)/eco_tree,ECO_SETUP_MARGIN=0)
$(call eco_swaps,eco,0)
$(ECO_ORFS) run RUN_SCRIPT=flow/eco_connect.tcl RUN_LOG_NAME_STEM=6_3_eco_connect
$(ECO_ORFS) do-gds
endef
$(eval $(call stage,eco,eco2))

# ECO TIMING AGAINST SIGN-OFF
# The final database read as the ECO sessions read it, one corner a session, beside sign-off's reading of the
# same database: the twenty worst setup endpoints at SS and hold endpoints at SS and FF must agree within 1 ps.
# ECO_COMPARE_RUN is the sign-off run's folder for the design; its functional mode is compared.
ECO_COMPARE_RUN ?= build/signoff/edisto_rfe
ECO_COMPARE_ODB ?= $(ECO_RESULTS_DIR)/eco/6_final.odb

.PHONY: eco_timing_compare
eco_timing_compare:
	for corner in slow fast; do \
	  ECO_COMPARE_ODB=$(abspath $(ECO_COMPARE_ODB)) ECO_COMPARE_LOAD=signoff \
	    ECO_COMPARE_PARASITICS=$(abspath $(ECO_COMPARE_RUN)/parasitics) \
	    ECO_COMPARE_TIMING=$(abspath $(ECO_COMPARE_RUN)/timing/func) \
	    $(call eco_orfs,eco_compare) run RUN_SCRIPT=scripts/eco_timing_compare.tcl \
	    RUN_LOG_NAME_STEM=eco_compare_$$corner CORNERS=$$corner || exit 1; \
	done
