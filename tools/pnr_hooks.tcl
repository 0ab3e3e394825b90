# NOISE CURES
# The repairs sharpen edges on nets into and over the slices against crosstalk, which no limit
# of the project asks for. On the top's global routes that took 9,194 buffers (run top-route-3).
set_signoff_parts -noise_cures 0
