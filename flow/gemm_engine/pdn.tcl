# =============================================================================
# pdn.tcl : engine mesh on M8 and M9, straps to tiles and SRAMs
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Engine grid
# -----------------------------------------------------------------------------

# The M8 and M9 mesh is fed at its M9 pins. M7 and M8 cross the tiles, whose
# obstructions end at M6, and M5 and M6 serve the engine's own cells.
# M5 and M6 keep the kit's 5.4 um pitch because the rows in the channels
# beside the SRAMs draw about ten times the spine's current per area. At
# 10.8 um those rows hung from one M5 strap with M6 crossings 10.8 um apart,
# and the drop built up in the rails, the M2 to M5 stacks and M5 (R14).
define_pdn_grid -name engine -voltage_domains CORE -pins M9

add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid engine -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid engine -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0

# Default via arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so those cuts are pitched explicitly.
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

# A tile's supply pins are its M6 straps; the engine's M7 straps land on them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells gemm_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# SRAM supply pins run along M4 across the macro, so dense M5 straps cross
# them and join the engine's M6.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
