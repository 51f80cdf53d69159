# Flow settings

namespace eval ewu {

    # machine
    variable threads 8

    # platform
    variable platform $::env(FLOW_HOME)/platforms/asap7
    variable tech_lef $platform/lef/asap7_tech_1x_201209.lef
    variable cell_lefs [list \
        $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
    variable cell_gds [list \
        $platform/gds/asap7sc7p5t_28_L_220121a.gds \
        $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
    variable layer_map $platform/KLayout/asap7.lyt
    variable tracks_tcl $platform/openRoad/make_tracks.tcl
    variable rc_tcl $platform/setRC.tcl
    variable site asap7sc7p5t

    # corners, slow first
    variable corners {ss ff}

    # synthesis
    variable synth_flavour LVT
    variable synth_corner ss
    # DFFHQx4 and DFFLQx4 have no scan twin, and the x1p/xp cells crowd the pins.
    variable dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*}
    variable abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
    variable carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
    variable abc_driver BUFx2_ASAP7_75t_L
    variable abc_load 3.898
    variable tie_high {TIEHIx1_ASAP7_75t_L H}
    variable tie_low {TIELOx1_ASAP7_75t_L L}

    # floorplan
    variable tile_utilization 0.52
    # width and height in um once frozen, else sized from the synthesis
    variable tile_outline {90.288 61.020}
    variable tile_aspect 1.5
    variable core_margin_x 0.864
    variable core_margin_y 1.08
    # site and M5 track multiple that every tile origin and width keeps to
    variable block_grid 0.432
    variable pin_layer M5
    variable pin_band 0.8
    variable pin_width 0.024
    variable pin_length 0.2
    variable tap_cell TAPCELL_ASAP7_75t_L
    variable tap_distance 25

    # power grid
    variable rail_width 0.018
    variable m5_strap_width 0.12
    variable m5_strap_spacing 0.072
    variable m6_strap_width 0.288
    variable m6_strap_spacing 0.096
    variable m6_strap_pitch 5.4
    variable m7_strap_width 0.544
    variable m7_strap_spacing 0.256
    variable m7_strap_pitch 5.4
    variable m7_cut_pitch 0.078
    variable bump_strap_width 1.6
    variable bump_pitch 30.0
    variable m9_cut_pitch 0.114

    # scan
    variable scan_chains 4
    variable lockup_latch DLLx1_ASAP7_75t_L
    variable scan_row_height 2.16

    # placement
    variable place_density 0.66
    variable place_padding 0
    variable top_place_density 0.5
    variable setup_margin 0
    variable hold_margin 6
    # The routed tile keeps 8 ps of hold above its margin. Rerouting took 6.4 ps of hold at FF in the first ECO,
    # and flat timing read a tile's own paths 2.5 ps worse than the tile alone.
    variable tile_routed_hold_margin 14
    # The route stage repairs past that, because extraction read hold 2.5 ps and setup 6.6 ps worse than the
    # global-route estimate (clean_r7), and every cell that the ECO changes is routed again.
    variable tile_route_hold_margin 17
    variable tile_route_setup_margin 8
    # The tile's ECO repairs setup to 3 ps, since the sign-off read a port path 2.4 ps worse than the ECO's
    # own timing (-1.8 ps against +0.6 ps at SS, tile_r2).
    variable tile_eco_setup_margin 3
    variable slvt_share 0.28
    variable max_utilization 80
    variable buffer_cell BUFx4_ASAP7_75t_L

    # clock tree
    variable clock_wire_layer M5
    variable cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    variable cts_root BUFx12_ASAP7_75t_L
    variable htree_buffer BUFx16f_ASAP7_75t_L
    variable htree_step 80.0
    # The top repairs hold on its side of every per-row boundary, with room for the flat analysis.
    variable top_hold_margin 10

    # pictures
    variable picture_width 1200

    # routing
    variable min_layer M2
    variable clock_min_layer M4
    variable layer_adjustment 0.25
    # each flavour's own fillers, because a filler must match the implant of the cells beside it
    variable fill_cells {}
    foreach flavour {L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${cell}_ASAP7_75t_$flavour
        }
    }

    # extraction and views
    variable rcx_rules $platform/rcx_patterns.rules

    # top
    variable side_layers {M4 M6}
    # wide enough for M6
    variable side_pin_width 0.032
    variable tile_halo 1.08
    variable tile_columns 2
    variable tile_rows 8
    variable channel 10.0
    variable die_margin 5.0
    variable strip_height 24.0
}
