# =============================================================================
# gemm_tile.mk : tile settings that break the floorplan targets
# =============================================================================

export DESIGN_NAME       = gemm_tile
export CORE_UTILIZATION  = 70
export CORE_ASPECT_RATIO = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
