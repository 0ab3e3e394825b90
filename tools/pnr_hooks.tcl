# NOISE CURES
# The repairs sharpen edges on nets into and over the slices against crosstalk, which no limit
# of the project asks for. On the top's global routes that took 9,194 buffers (run top-route-3).
set_signoff_parts -noise_cures 0

# PORT BUFFERS
# Sign-off wants a buffer at every input port that switches. The clock tree stage gives each
# bare input one, but 165 inputs had lost theirs by the end (run top-signoff-2), so the
# repairs are told to keep every port's buffer.
set_opt_config -keep_port_buffers 1
