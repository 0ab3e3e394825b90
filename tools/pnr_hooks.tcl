# NOISE CURES
# The repairs sharpen edges on nets into and over the slices against crosstalk, which no limit
# of the project asks for. On the top's global routes that took 9,194 buffers (run top-route-3).
set_signoff_parts -noise_cures 0

# PORT BUFFERS
# Sign-off wants a buffer at every input port that switches. The clock tree stage gives each
# bare input one, but 165 inputs had lost theirs by the end (run top-signoff-2), so the
# repairs are told to keep every port's buffer.
set_opt_config -keep_port_buffers 1

# REPAIR EFFORT
# At normal effort the placement's repair judged the top's miss out of reach and stopped at
# -109.3 ps with 28,594 um2 of free rows (run top-route-7). High effort, a higher price of
# period against area and the closing of the ends within reach placed it at +3.1 ps and cut
# the final TNS from -117 to -14 ns (run top-route-11). Revision B keeps revision A's logic,
# which this effort rebuilds, so it stays at normal effort.
if {$revision eq "A"} {
  set_effort high
  set_opt_config -area_per_period 20 -close_reachable 1
}
