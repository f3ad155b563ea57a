# Repair settings of laypnr for the engine's stages from the clock tree on (PNR_ENGINE_SETTINGS).
# Setup repair that cannot close every end resizes the cells of paths that meet for area
# (RSZ-9969, RSZ-9933): on the engine's global routes that left lane paths that had met after the
# tree up to 37 ps short. -close_reachable keeps such paths closed, the core has room, so area is
# priced lower than by default, and high effort runs more rounds in about twice the time.
set_opt_config -close_reachable 1 -area_per_period 10 -effort high
