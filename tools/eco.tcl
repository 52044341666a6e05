# the router's repair weighs area against slack; on the routed layout a few buffers more are cheap
# against a setup miss, so the ECO takes slack at a higher price in area than the flow's stages
set_opt_config -area_per_period 20
