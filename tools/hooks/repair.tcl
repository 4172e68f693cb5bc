# REPAIR SETTINGS OF THE ROUTER'S OWN
# Electrical repair to the limits of the libraries and constraints alone. The
# router's repair also buffers nets against crosstalk and sharpens the edges
# of nets over hard blocks, which no limit of this design asks for.
proc repair_to_limits {} {
  set_signoff_parts -noise_cures 0
}
