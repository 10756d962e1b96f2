# ==============================================================================
# gemm_engine_tree.sdc : engine constraints from the clock tree on
# ==============================================================================

# The flow constraints, with scan enable taken out of timing. Placement
# timed scan enable as a clk input so that its buffer tree was built and
# sized across the die. Sign-off holds it constant by case analysis in both
# modes, so no path starts at it there; in the flow, its 4,241 failing
# endpoints held repair after global routing at one worst slack for 810
# iterations (R13). Its tree keeps the slew, load and fanout repair, which
# needs no timing.
source [file join [file dirname [info script]] gemm_engine_flow.sdc]

set_false_path -from [get_ports scan_en]
