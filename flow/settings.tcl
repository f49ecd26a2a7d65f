# FLOORPLAN
# The L cuts the notch out of the die and the core. The rectangle keeps the notch inside and holds it
# out by blockages. FLOORPLAN_SHAPE on make's command line picks the other one.
set floorplan_shape L                     ;# L or rectangle
set floorplan_utilization 0.52
set floorplan_margin 1.08                 ;# die edge to core edge, in um
set floorplan_macro_master fakeram7_128x64
set floorplan_map_banks {0 1 2 3}
set floorplan_free_banks {4 5 6 7}
set floorplan_row_halo 2.0
set floorplan_pin_room 4.0                ;# half-density strip beside each macro pin edge, in um
# The lowest pin of a macro is 48 nm above its edge, and the macro below is one wide M4 obstruction,
# which needs 72 nm. Abutted macros left that pin's access wire in breach on every abutment.
set floorplan_macro_gap 0.096             ;# um between macros of a column

# TAPS
set tap_distance 25

# ROUTING LAYERS
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set supply_layer_max M9
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# SCAN
set scan_chain_count 8
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# PORT GROUPS
# Each entry: interface, side, port patterns.
set port_groups {
    decode    north       {dec_valid* dec_uop* dec_stall}
    branch    notch_south {br_redirect_valid br_redirect_ckpt* br_release_valid br_release_ckpt* br_ckpt_valid br_ckpt_id*}
    retire    east        {ret_free_valid* ret_free_tag*}
    cluster0  south       {disp0_*}
    cluster1  south       {disp1_*}
    cluster2  south       {disp2_*}
    cluster3  south       {disp3_*}
    test      west        {clk rst_n scan_en scan_in* scan_out*}
}

# PLACEMENT
set place_density 0.55

# STATIC IR DROP
set ir_supply 0.70                        ;# V, typical corner
set ir_macro_power 0.0015                 ;# W a macro, the specification's figure
set ir_bump_pitch 43.2                    ;# um between microbump pads
set ir_pad_size 16.0                      ;# um, square pad over the M9 straps
set ir_bump_size 1.6                      ;# um
