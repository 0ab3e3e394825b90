set design harq_top
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "A"}]
if {$revision ni {A B}} { error "settings: revision $revision is neither A nor B" }
# Revision B's timing repairs swap no pins, which also keeps them from rebuilding logic, so
# that the logic stays frozen.
set repair_options [dict get {A {} B -skip_pin_swap} $revision]
set slice_master harq_slice
set context_master fakeram_256x64
set macro_masters [list $context_master $slice_master]
set slice_views [expr {[info exists ::env(FLOW_SLICE)] ? $::env(FLOW_SLICE) : [dict get {A build/slice B build/slice_revb} $revision]}]
set macro_lefs [dict create $slice_master $slice_views/$slice_master.lef]
set macro_libs [dict create $slice_master [dict create slow $slice_views/${slice_master}_slow.lib \
  fast $slice_views/${slice_master}_fast.lib typical $slice_views/${slice_master}_typical.lib]]
set flow_corners {slow}

# FLOORPLAN
# Four slices in a row along the north edge with equal channels between them and at the die
# edges, over a south band of about 64 um for the shared logic and the context macros.
set row_height 0.270
set site_width 0.054
set core_sites 14360
set core_rows 1021
# Revision B's slices are 19 rows lower, and the die gives up the same height at its north
# edge, so that the slices, the band and the pins of the other edges keep their places.
set revision_b_cut_rows 19
if {$revision eq "B"} { set core_rows [expr {$core_rows - $revision_b_cut_rows}] }
set core_margin_x [expr {4 * $site_width}]
set core_margin_y $row_height
set band_height 71.0
set slice_count 4
set slice_halo 4.0
# Rows above the slices hold the link ports' registers next to their north pins, since
# nothing can be placed over the slices on the 200 um way down to the band.
set north_strip_rows 20
set context_channel 20.0
set context_from_east 80.0
# The context macros' M4 pins sit 0.06 um above their origin, so the origin must lie on the
# 0.048 um M4 grid, or the router finds no access to any of them (at y = 8.1 um in run
# top-route-2). 8.64 um is on both that grid and the rows.
set context_y 8.64
set macro_halo 1.0
# Slice port regions take the logic that serves a port alone up to this many levels back.
set port_logic_depth 16
# Cells of slice s's port: everything under g_slice[s] but the slice itself.
set slice_port_pattern {^g_slice\\?\[%d\\?\]\.(?!u_slice\M)}
set link_port_pattern {^(spill|fill)_}

# PINS
set pin_file flow/top/harq_top.pins
set pin_depth 0.384
set band_pin_span {1.0 69.0}
set north_pin_span {228.0 548.0}
set south_pin_span {268.0 508.0}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# POWER GRID
set rail_pitch 0.54
set m5_strap {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set m8_strap {width 1.600 spacing 1.000 pitch 10.800 offset 2.000}
set m9_strap {width 1.600 spacing 1.000 pitch 10.800 offset 2.000}

# PLACEMENT
# The placer's target density is the band's fill at the floorplan with this much over it, so
# that cells spread over the whole band and leave room for the repairs that placement makes.
# A margin of 0.10 left a quarter less global-route overflow than 0.05, and better slack.
set place_density_margin 0.10
# Relay registers of the slice ports are held to strips this wide along the band, in boxes
# that they fill to this share.
set relay_strip_width 30.0
set relay_fill 0.5
# Clock gates keep a free site on each side once placement is legal. Their enable and test
# enable pins lie within 0.15 um of the left edge and their output on the right edge, so two
# gates side by side put pins of different nets 0.09 um apart on M1. Global placement leaves
# the padding out, since it cost 600 ps of slack there (run top-route-2).
set clock_gate_masters {ICG*}
set clock_gate_padding 1
set scan_core_chains 8
set scan_core_first 32
set scan_apb_chain 40
set scan_keep_off {g_stage\\?\[\d+\\?\]\.g_\w+\.u_flop$}
