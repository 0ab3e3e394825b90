# CORNERS
# The tree and its repairs see the slow and the fast corner at once, as sign-off judges both.
set flow_corners {slow fast}

# CLOCK TREE
# LVT buffers keep the insertion delay, and with it the 5% derate on it, short. The skew bound
# keeps the port registers inside sign-off's window of 30 ps around the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
# Leaf clusters are held to 45 um, so that none reaches across a macro. One that did left two
# flops 40 um from their leaf buffer, at 61 ps of clock slew at TT, over sign-off's 60 ps
# (run slice-route-2).
set clock_cluster_diameter 45
set clock_pin clk

# REPAIR
# The fakeram inputs ask for 50 ps of hold at every corner, and the hold delay cells, which
# the general dont-use list bars with every *xp* cell, are freed for hold repair alone.
set setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
# Signal and clock layers stay as the placement set them. M6 carries the power straps, which
# global routing already counts as blocked, so it takes a smaller cut on capacity than the
# layers below.
set route_adjustments {M2-M5 0.20 M6 0.10}
set route_iterations 100
set route_seed 1
# Margins for the repair on extracted wires, which sign-off's extraction reads about 2 ps
# worse for hold (run slice-route-1).
set routed_setup_margin 5
set routed_hold_margin 5

# FILL
# Fill goes in before detailed routing, so that the router sees it and no decap cell lands
# next to a finished wire. The rows of each threshold flavour take fillers of that flavour.
set fill_prefix FILL_
set route_fill_cells [lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  lmap flavor {R L SL} { string cat ${cell}_ASAP7_75t_$flavor }
}]
set route_fill_cells [concat {*}$route_fill_cells]
