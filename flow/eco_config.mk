include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ECO
# In ps. The hold margin covers the estimate of the few rerouted nets only, since every other net keeps its
# extracted parasitics; 15 ps more than doubled the endpoints to repair. Delay cells go only on pins with
# this much setup to spare.
export ECO_HOLD_MARGIN = 5
# Setup repair: margin in ps, share of the violating endpoints in %, moves.
export ECO_SETUP_MARGIN = 5
export ECO_SETUP_TNS = 10
export ECO_SETUP_ITERATIONS = 100
# Slew repair at the slow corner, in ps: the limit of Liberty and sign-off, the margin in % that the design
# repair keeps below it, the clock pin limit (sign-off's 60 ps at the typical corner read 66 to 72 ps at the
# slow one on signoff_r2's over-limit pins), the reach in um of a clock pin's group and the buffer it gets.
export ECO_SLEW_LIMIT = 320
export ECO_SLEW_MARGIN = 10
export ECO_CLOCK_SLEW = 58
export ECO_CLOCK_GROUP = 20
export ECO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# Clock buffer inputs over this slew (ps, at any loaded corner) get a repeater in a pass of their own ahead
# of the last round (flow/eco_electrical.tcl, flow/flow.mk), which sets ECO_CLOCK_INPUT_REPAIR to 1.
# Sign-off read the fast corner about 5 ps over the slow one on signoff_r8's over-limit inputs, and this
# leaves the fill unit's lifted leaf (292 ps at SS, early on purpose for its port registers) as it is.
export ECO_CLOCK_INPUT_SLEW = 300
export ECO_CLOCK_INPUT_REPAIR = 0
# Port registers clocked earlier than this (ps from the mean, this session's reading at any loaded corner) get a
# series clock buffer; sign-off's window is 52.08 ps either side.
export ECO_PORT_EARLY = -40
# Port registers clocked later than this (ps after the mean at any loaded corner) move to an earlier leaf of
# their own clock gate (flow/eco_electrical.tcl); sign-off's window is 50.0 ps at 1.0 GHz, which the 1.0 GHz
# rounds may not mend, since they keep the tree. The round's reading of the mean was within 0.2 ps of
# sign-off's on signoff_r7's database (518.8 against 519.0 ps at SS).
export ECO_PORT_LATE = 40
export ECO_HOLD_CELLS = HB*xp67_ASAP7_75t_R
export ECO_DELAY_CELL = HB4xp67_ASAP7_75t_R
# The delay cells from the most delay to the least, for stepping down hold cells on setup misses.
export ECO_HOLD_SIZES = HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R \
                        BUFx2_ASAP7_75t_R
export ECO_MAX_DELAY_CELLS = 500
export ECO_ROUTE_ATTEMPTS = 3
