# =============================================================================
# gemm_engine.mk : engine settings that break the floorplan targets
# =============================================================================

export DESIGN_NAME       = gemm_engine
export CORE_ASPECT_RATIO = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
