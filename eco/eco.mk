# 1.0 GHZ REVISION
# Timing ECO rounds on the final routed database of the 960 MHz base. Each round is a flow variant of its own
# (eco1g0_r1, ...), which starts from a copy of the database before it and of that database's extraction, and
# ends with the stock finishing steps to 6_final and GDS.
ECO_1G0_PERIOD := 1000
ECO_1G0_CORES ?= 8
ECO_1G0_ROUNDS := 1
ECO_1G0_LAST := eco1g0_r$(lastword $(ECO_1G0_ROUNDS))
ECO_1G0_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)
ECO_1G0_FINAL = $(ECO_1G0_RESULTS)/$(ECO_1G0_LAST)
ECO_1G0_CONFIG := signoff/$(TOP)_1g0.toml

# The base's final database is that of its hold ECO. Its own extraction (6_final.spef) equals the SPEF of the
# base's sign-off run but for the date line (signoff_r5), so round 1 starts without waiting for that run. ASAP7
# has one set of extraction rules, so both corners read the same file.
ECO_1G0_BASE_DIR ?= $(ECO_1G0_RESULTS)/eco
ECO_1G0_BASE_PARASITICS ?= $(ECO_1G0_BASE_DIR)/6_final.spef
ECO_1G0_BASE_NETLIST ?= $(ECO_1G0_RESULTS)/base/1_2_yosys.v

# SLVT is open to the rounds. The threshold swaps need its views in every session of a round's variant.
eco_1g0_orfs = CORE_PERIOD=$(ECO_1G0_PERIOD) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/eco_config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(1) \
  NUM_CORES=$(ECO_1G0_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  ASAP7_USE_VT="RVT LVT SLVT"

# ROUND SETTINGS
# The setup margin, in ps, covers the estimate of the nets that a round changes, since every other net keeps
# its extracted parasitics. SLVT stops at 20% of the cells, short of the specification's 25%, so that later
# rounds and the hold repair keep room. The limit of 3% on cells added or moved stops a round that
# exceeds it.
export ECO_SETUP_MARGIN = 5
export ECO_VT_PASSES = 4
export ECO_SLVT_LIMIT_PCT = 20
export ECO_TOUCH_LIMIT_PCT = 3
export ECO_SIZING_ITERATIONS = 30
export ECO_BUFFER_LIMIT_PCT = 1
# The hold margin of a round that only swaps thresholds covers the two-corner session's reading against
# sign-off's one-corner sessions: 0.37 ps at FF on signoff_r6 (eco_timing_r1), but 1.72 ps on signoff_r7's
# round, whose view read u_fill.beat_data_q[231] D at +0.80 ps where sign-off read -0.92 ps.
export ECO_SWAP_HOLD_MARGIN = 3
# Register pins that the hold repair leaves under the margin, with at least this much setup (ps), get one
# delay cell of this kind (eco/round_1.tcl).
export ECO_HOLD_INSERT_SETUP = 100
export ECO_HOLD_INSERT_CELL = HB1xp67_ASAP7_75t_R

# ROUNDS
# Round 1 starts from the base; a later round N starts from round N-1's 6_final and its extraction. Each
# round is a stage (flow/flow.mk), after the base's eco stage.
ECO_1G0_INPUTS = flow/config.mk flow/eco_config.mk eco/common.tcl flow/global_route.tcl flow/name_nets.tcl flow/final_layers.tcl \
  flow/final_timing.tcl constraints/edisto_rfe_func.sdc constraints/edisto_rfe_shift.sdc
ECO_1G0_SETTINGS = ECO_SETUP_MARGIN ECO_VT_PASSES ECO_SLVT_LIMIT_PCT ECO_TOUCH_LIMIT_PCT ECO_SIZING_ITERATIONS \
  ECO_BUFFER_LIMIT_PCT ECO_SWAP_HOLD_MARGIN ECO_HOLD_INSERT_SETUP ECO_HOLD_INSERT_CELL
ECO_1G0_R1 = $(ECO_1G0_RESULTS)/eco1g0_r1

.PHONY: eco1g0
eco1g0: eco1g0-round-1

eco1g0-round-1.inputs = $(ECO_1G0_INPUTS) eco/round_1.tcl eco/open_nets.tcl
eco1g0-round-1.settings = $(ECO_1G0_SETTINGS)
eco1g0-round-1.results = $(addprefix $(ECO_1G0_R1)/6_final,.odb .gds .spef)
# The round's script takes the sign-off lock: a round that adds a cell ends in a detailed route of the whole
# design (26.9 GB in hold_route_r1), which beside the 960 MHz sign-off met the OOM killer. The 960 MHz
# sign-off waits for it, or it for that sign-off.
define eco1g0-round-1.recipe
mkdir -p $(ECO_1G0_R1)
cp $(ECO_1G0_BASE_DIR)/6_final.odb $(ECO_1G0_R1)/eco_start.odb
cp $(ECO_1G0_BASE_PARASITICS) $(ECO_1G0_R1)/eco_start_slow.spef
cp $(ECO_1G0_BASE_PARASITICS) $(ECO_1G0_R1)/eco_start_fast.spef
$(SIGNOFF_LOCK) env ECO_NETLIST=$(abspath $(ECO_1G0_BASE_NETLIST)) \
  $(call eco_1g0_orfs,eco1g0_r1) run RUN_SCRIPT=eco/round_1.tcl RUN_LOG_NAME_STEM=5_4_round_1
$(call eco_1g0_orfs,eco1g0_r1) run RUN_SCRIPT=flow/name_nets.tcl RUN_LOG_NAME_STEM=5_5_name_nets
$(call eco_1g0_orfs,eco1g0_r1) do-finish
$(call eco_1g0_orfs,eco1g0_r1) do-gds
endef
$(eval $(call stage,eco1g0-round-1,eco))

# SIGN-OFF
ECO_1G0_SIGNOFF_CORES ?= 8
ECO_1G0_LAST_STAGE = eco1g0-round-$(lastword $(ECO_1G0_ROUNDS))
eco1g0-signoff.inputs = $(SIGNOFF_SOURCES) designs/$(TOP)_1g0.json
eco1g0-signoff.settings = SIGNOFF_VERSION
eco1g0-signoff.results = $(BUILD)/signoff/$(TOP)_1g0/report.json
define eco1g0-signoff.recipe
$(SIGNOFF_LOCK) signoff run $(ECO_1G0_CONFIG) -j $(ECO_1G0_SIGNOFF_CORES) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)
endef
$(eval $(call stage,eco1g0-signoff,$(ECO_1G0_LAST_STAGE)))

# TIMING AFTER A ROUND
# The last round's database with the parasitics of its own sign-off run, in the figures of the round's start.
# Each corner is read in a session of its own, as sign-off reads it: with both loaded, the port budgets count
# from one register for both corners.
ECO_1G0_PARASITICS ?= $(BUILD)/signoff/$(TOP)_1g0/parasitics

.PHONY: eco1g0-timing
eco1g0-timing:
	cp $(ECO_1G0_PARASITICS)/SS.spef $(ECO_1G0_FINAL)/eco_end_slow.spef
	cp $(ECO_1G0_PARASITICS)/FF.spef $(ECO_1G0_FINAL)/eco_end_fast.spef
	for corner in slow fast; do \
	  $(call eco_1g0_orfs,$(ECO_1G0_LAST)) run RUN_SCRIPT=eco/timing.tcl RUN_LOG_NAME_STEM=6_timing_1g0_$$corner \
	    CORNERS=$$corner || exit 1; \
	done

# MARGIN
# The base at 1.0 GHz before any round, on the base's extraction, one corner a session.
.PHONY: eco1g0-margin
eco1g0-margin:
	mkdir -p $(ECO_1G0_RESULTS)/eco1g0_margin
	cp $(ECO_1G0_BASE_PARASITICS) $(ECO_1G0_RESULTS)/eco1g0_margin/base_slow.spef
	cp $(ECO_1G0_BASE_PARASITICS) $(ECO_1G0_RESULTS)/eco1g0_margin/base_fast.spef
	for corner in slow fast; do \
	  ECO_BASE_ODB=$(abspath $(ECO_1G0_BASE_DIR)/6_final.odb) \
	    ECO_MARGIN_SPEF=$(abspath $(ECO_1G0_RESULTS)/eco1g0_margin/base) \
	    $(call eco_1g0_orfs,eco1g0_margin) run RUN_SCRIPT=eco/margin.tcl RUN_LOG_NAME_STEM=6_margin_1g0_$$corner \
	    CORNERS=$$corner || exit 1; \
	done

# OWN CHECKS
# Cells added or moved over all rounds, macros and power grid against the base; outline, utilization, SLVT
# share and pins; the four-state reset simulation and the scan shift on the last round's netlist; idle power
# with the workload and the constraints at 1.0 GHz; the clock report of the last round.
ECO_1G0_CHECKS = eco targets reset-netlist scan-shift idle-power clock-report

.PHONY: eco1g0-checks $(addprefix eco1g0-check-,$(ECO_1G0_CHECKS))
eco1g0-checks:
	@failed=""; \
	for check in $(ECO_1G0_CHECKS); do \
	  $(MAKE) --no-print-directory eco1g0-check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "1.0 GHz checks failed:$$failed"; exit 1; fi; \
	echo "1.0 GHz checks: all $(words $(ECO_1G0_CHECKS)) passed"

eco1g0-check-eco:
	ECO_START=$(ECO_1G0_BASE_DIR)/6_final.odb ECO_FINAL=$(ECO_1G0_FINAL)/6_final.odb \
	  ECO_NETLIST=$(ECO_1G0_BASE_NETLIST) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_eco.tcl

eco1g0-check-targets:
	openroad -no_init -no_splash -threads 1 -exit -db $(ECO_1G0_FINAL)/6_final.odb scripts/check_targets.tcl

eco1g0-check-reset-netlist:
	scripts/reset_x.sh $(ECO_1G0_FINAL)/6_final.odb

eco1g0-check-scan-shift:
	NETLIST_DB=$(ECO_1G0_FINAL)/6_final.odb NETLIST_OUT=$(BUILD)/final_netlist_1g0.v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl
	python3 scripts/scan_shift.py $(BUILD)/final_netlist_1g0.v --work $(BUILD)/scan_shift_1g0

eco1g0-check-clock-report:
	$(MAKE) --no-print-directory -f flow/flow.mk clock_report_final FLOW_VARIANT=$(ECO_1G0_LAST) \
	  ASAP7_USE_VT="RVT LVT SLVT"

eco1g0-check-idle-power:
	CORE_PERIOD=$(ECO_1G0_PERIOD) IDLE_POWER_WORK=$(BUILD)/idle_power_1g0 \
	  scripts/idle_power.sh $(ECO_1G0_FINAL)/6_final.odb $(ECO_1G0_FINAL)/6_final.spef

# HAND-OFF VIEWS
# As the base's, from the last round, under build/handoff_1g0, with the SDC of both modes written and
# compared on that round's database at the 1.0 GHz period. ASAP7 has one set of extraction rules, so the
# slow and fast SPEF are the same extraction.
ECO_1G0_HANDOFF = $(BUILD)/handoff_1g0

eco1g0-handoff.inputs = $(HANDOFF_INPUTS)
eco1g0-handoff.results = $(addprefix $(ECO_1G0_HANDOFF)/$(TOP),$(subst .spef,_slow.spef _fast.spef,$(HANDOFF_VIEWS)))
define eco1g0-handoff.recipe
$(call eco_1g0_orfs,$(ECO_1G0_LAST)) run RUN_SCRIPT=flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_slow \
  CORNERS=slow HANDOFF_DIR=$(abspath $(ECO_1G0_HANDOFF)) HANDOFF_SDC=$(abspath constraints/edisto_rfe_func.sdc)
$(call eco_1g0_orfs,$(ECO_1G0_LAST)) run RUN_SCRIPT=flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_fast \
  CORNERS=fast HANDOFF_DIR=$(abspath $(ECO_1G0_HANDOFF)) HANDOFF_SDC=$(abspath constraints/edisto_rfe_func.sdc)
mv $(ECO_1G0_HANDOFF)/edisto_rfe.spef $(ECO_1G0_HANDOFF)/edisto_rfe_slow.spef
cp $(ECO_1G0_HANDOFF)/edisto_rfe_slow.spef $(ECO_1G0_HANDOFF)/edisto_rfe_fast.spef
for mode in func shift; do \
  $(call eco_1g0_orfs,$(ECO_1G0_LAST)) run RUN_SCRIPT=flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_sdc_$$mode \
    CORNERS=slow HANDOFF_DIR=$(abspath $(ECO_1G0_HANDOFF)) HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/$(TOP)_$$mode.sdc && \
  $(call eco_1g0_orfs,$(ECO_1G0_LAST)) run RUN_SCRIPT=scripts/check_handoff_sdc.tcl \
    RUN_LOG_NAME_STEM=7_handoff_sdc_$${mode}_reference CORNERS=slow CHECK_SDC_STEP=reference \
    CHECK_SDC_SOURCE=constraints/$(TOP)_$$mode.sdc && \
  $(call eco_1g0_orfs,$(ECO_1G0_LAST)) run RUN_SCRIPT=scripts/check_handoff_sdc.tcl \
    RUN_LOG_NAME_STEM=7_handoff_sdc_$${mode}_check CORNERS=slow CHECK_SDC_STEP=compare \
    CHECK_SDC_SOURCE=constraints/$(TOP)_$$mode.sdc CHECK_SDC_DELIVERED=$(abspath $(ECO_1G0_HANDOFF))/$(TOP)_$$mode.sdc \
    || exit 1; \
done
endef
$(eval $(call stage,eco1g0-handoff,$(ECO_1G0_LAST_STAGE)))
