# FANOUT LIMIT
# Repair at placement splits every net of more than 64 loads. In route-5 the
# nets of 80 and 85 loads came out over the slew limit at FF once routed,
# while the 53-load nets of the cycle-3 loop stay whole at this limit. The
# sign-off modes set no fanout limit.
set_max_fanout 64 [current_design]
