# CORNERS
# The tree and its repairs see the slow and the fast corner at once, as sign-off judges both.
set flow_corners {slow fast}

# HOOKS
# Settings that belong to one tool come from the file that FLOW_HOOKS names, if any. They are
# kept in the database, so each stage sources them after reading it.
proc source_hooks {} {
  if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    uplevel #0 [list source $::env(FLOW_HOOKS)]
  }
}

# CLOCK TREE
# The slices' views give their clock pin the insertion delay inside them, and the tree
# builder balances those pins with the band's registers. The context macros are taken off the
# clock net for the tree and hung on the nearest register's leaf afterwards, so that the
# builder does not give them a macro tree of their own.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_cluster_diameter 45
set clock_pin clk
# Double spacing stays on the root nets alone. On the upper half of the levels, the tree
# builder's default, its 3,096 nets took the horizontal tracks that the dematcher's buses
# need in the west of the band, and the detailed route there could not close (run top-route-3).
set clock_spacing_levels root_only
set context_clock_pin clk
# The north branch's delay buffers, on routed wires, stop once the link registers are
# within 10 ps of the mean.
set north_delay_buffer BUFx4_ASAP7_75t_L
set north_delay_least 10
set north_delay_most 8

# REPAIR
set setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
# M7 carries the nets that cross the slices, and the slices block every layer below it
# there, so it keeps more of its capacity than the band's crowded layers.
set route_adjustments {M2-M5 0.20 M6 0.10 M7 0.05}
set route_iterations 100
set route_seed 1
# A detailed route call ends once its count of violations stops falling, and a further call
# goes on from its wires. Calls repeat while they gain, up to this many.
set route_calls 4
set routed_setup_margin 5
set routed_hold_margin 5
set routed_slew_margin 10

# FILL
set fill_prefix FILL_
set route_fill_cells [lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  lmap flavor {R L SL} { string cat ${cell}_ASAP7_75t_$flavor }
}]
set route_fill_cells [concat {*}$route_fill_cells]
