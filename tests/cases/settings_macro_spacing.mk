# Flow settings that ask for more room between the macros than the floorplan leaves, for the floorplan check to refuse

export CORE_UTILIZATION = 62
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_SPACING = 12.0
export SCAN_ENABLE_PORT = scan_en
export MAX_ROUTING_LAYER = M7
