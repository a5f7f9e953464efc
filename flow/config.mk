export DESIGN_NAME = edisto_rfe
export DESIGN_NICKNAME = edisto_rfe
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE ?= constraints/edisto_rfe_func.sdc

# LIBRARIES
# RVT gives the flops, ties and clock buffers; LVT is open to synthesis and repair. SLVT stays out so that the
# raised clock's ECO has the specification's 25% to spend.
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_SCRIPT = $(DESIGN_DIR)/synth.tcl
# State machine recoding is off, so that every register of the RTL keeps its encoding and its partner in the
# register-by-register match. The one state register that it recoded is one-hot in the RTL.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1041.6
export CLOCK_GATE_MIN_FLOPS = 8

# FLOORPLAN
# Outline from the full synthesis at PMT_DEPTH 36 (place_r3), in um. Cells 13,603 um2 (103,268 cells), plus
# 19,427 flops at the SDFHx1 premium of 0.0729 um2 (1,416), plus five BUFx2 hold buffers on each of the 1,608
# SRAM inputs (586), plus the macros (11,781), make 27,386 um2. At 50% utilization the core takes 54,772 um2,
# which at 1.3:1 is 266.814 x 205.200 um (4,941 sites by 760 rows). The die adds 1.08 um on each side.
export DIE_AREA = 0 0 268.974 207.36
export CORE_AREA = 1.08 1.08 267.894 206.28
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# REPORTS
# The placement check reports the placed timing; the stock report of each stage costs about two minutes here.
export SKIP_REPORT_METRICS = 1

# ROUTING LAYERS
# M1 serves pin access inside the cells; signals route on M2 to M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The placer's own congestion estimate held it in thirty routability rounds (33 minutes) at an overflow of
# 100, while global routing of that placement found no overflow on any layer at 20% usage.
# At a density target of 0.60 the cells packed around the tag SRAMs in the west, where the IR drop peaks, and
# left the east third of the band nearly empty (1,614 um2 of cells against 5,098 in the west third, 20 um bins
# up to 62% full, place_r12). At 0.52 the east third holds 2,772 um2, no bin passes 55%, and the worst
# register path stays at -28.5 ps (place_r11).
export PLACE_DENSITY = 0.52
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# The core reset synchronizer is fixed beside its pin before global placement, once the taps are in.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/reset_sync.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place.tcl

# CLOCK TREE
# The tree's own step hangs the SRAMs on the register tree and places the root clock gates (flow/cts.tcl),
# then repairs timing with the port budgets taken from the built tree (flow/post_cts.tcl), which reads the
# constraints again under names of its own since SDC_FILE is gone by then.
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export FUNCTIONAL_SDC_FILE = constraints/edisto_rfe_func.sdc
export SHIFT_SDC_FILE = constraints/edisto_rfe_shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# Every level of the tree takes an LVT BUFx12f, the fastest of the buffers at this load. The tree's nets get no
# non-default rule, on which timing repair after the tree has been seen to stop (ODB-0445).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
                  -root_buf BUFx12f_ASAP7_75t_L -apply_ndr none

# TIMING REPAIR
# In ps. The hold margin covers the difference between the flow's estimate and extracted parasitics.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl
# Timing is repaired once, after the tree. Global routing reports the slack it finds and repairs nothing, so
# that detailed routing starts from the database that the tree step judged.
export SKIP_INCREMENTAL_REPAIR = 1

# FINISHING
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_timing.tcl
