# Flow settings that let signals reach M9, for the floorplan check to refuse

export CORE_UTILIZATION = 62
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_SPACING = 0.288
export SCAN_ENABLE_PORT = scan_en
export MAX_ROUTING_LAYER = M9
