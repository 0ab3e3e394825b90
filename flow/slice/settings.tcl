set design harq_slice
set macro_masters {fakeram_256x128}
set flow_corners {slow}

# FLOORPLAN
# The height takes two macro rows, the south strip of port registers and the north strip that
# revision B gives up. The width takes four macros and two channels of about 56 um, and sets
# the routed slice, with its clock tree and hold buffers, at 63% utilization. The south
# strip's 91 rows leave the north row and its halo under the last row of revision B's die.
set row_height 0.270
set site_width 0.054
set core_sites 3320
set core_rows 736
set core_margin_x [expr {4 * $site_width}]
set core_margin_y $row_height
set north_strip_share 0.025
set south_strip_rows 91
set macro_halo 1.0
set target_utilization 0.63

# REVISION
# Revision B gives up the north strip. Its core loses the whole rows that cover the strip's
# share of revision A's die height.
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "A"}]
if {$revision ni {A B}} { error "settings: revision $revision is neither A nor B" }
set revision_b_rows [expr {$core_rows - int(ceil($north_strip_share * ($core_rows * $row_height + 2 * $core_margin_y) / $row_height))}]
if {$revision eq "B"} { set core_rows $revision_b_rows }
# Revision B's timing repairs swap no pins, which also keeps them from rebuilding logic, so
# that the logic stays frozen.
set repair_options [dict get {A {} B -skip_pin_swap} $revision]

# PINS
set pin_file flow/slice/harq_slice.pins
set pin_depth 0.288

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# POWER GRID
set rail_pitch 0.54
set m5_strap {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}

# PLACEMENT
set place_density 0.68
set scan_chains 8
# Synchronizer stages stay plain flops, off the chains.
set scan_keep_off {g_stage\\?\[\d+\\?\]\.g_\w+\.u_flop$}
