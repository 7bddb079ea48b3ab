# Partition settings that route up to M6, over the top's key bus; check_floorplan.py must refuse them
export CORE_UTILIZATION = 48
export CORE_ASPECT_RATIO = 1.3
export MACRO_PIN_HALO = 1.0
export PIN_LAYER = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
