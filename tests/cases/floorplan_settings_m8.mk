# =============================================================================
# floorplan_settings_m8.mk : bad flow setting, signals routed up to M8
# =============================================================================

export MAX_ROUTING_LAYER = M8
