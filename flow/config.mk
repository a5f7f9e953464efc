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
export SYNTH_ARGS = -noabc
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
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place.tcl
