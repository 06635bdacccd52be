# Floorplan settings that break the plan
export CORE_UTILIZATION = 60
export OUTLINE_ASPECT = 1.6
export CORE_MARGIN = 2.16
export MACRO_CHANNEL = 10
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export SCAN_CHAINS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
