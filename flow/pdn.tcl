source [file join [file dirname [info script]] common.tcl]

read_db $env(INPUT)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 and M9 are thin for their width (0.4 ohm a square), so the mesh is wide and dense: they carry no signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the spacing of V6 and V8 cuts, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins run on M4 and are tied to the M5 straps that cross them.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $floorplan_macro_master \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macro -layers {M4 M5}

# On the L, initialize_floorplan's obstructions cover the notch from its very edge, and pdngen silently
# left out a rail that lay half its width over them, when a row still ended on the notch's lower edge.
# The grid is therefore built while the die is the bounding rectangle and is bounded by the routing
# blockages alone, which the tool's obstructions equal.
set block [ord::get_db_block]
set outline [$block getDieAreaPolygon]
$block setDieArea [$block getDieArea]
pdngen
$block setDieArea $outline

write_stage_db $env(OUTPUT)
