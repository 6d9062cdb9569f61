# ==========================================================================
# floorplan_bad_settings.mk -- partition settings off their targets
# ==========================================================================

# Read by scripts/check_floorplan.py in place of the partition's config.mk.
# Both values break a target, so the check must fail on them.
export PARTITION_UTILIZATION = 0.60
export MAX_ROUTING_LAYER     = M7
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.0
