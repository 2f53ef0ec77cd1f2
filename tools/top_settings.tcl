# ROUTER SETTINGS
# Sourced by the top's placement and kept in its database. The router's
# repair otherwise cures nets into and over the tiles against switching
# neighbours, which no limit of the sign-off asks for: that took 17,848
# buffers at global route and crowded the channel under the tiles' south
# pins. Slew, capacitance and fanout limits are still repaired.
set_signoff_parts -noise_cures 0
