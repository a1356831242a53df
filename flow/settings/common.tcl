# kit
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vt_names {RVT LVT SLVT}
set vt_suffixes {R L SL}

set cell_lefs {}
foreach suffix $vt_suffixes {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}

# Liberty by corner: SS for setup, FF for hold, TT for the views that
# sign-off reads at the typical corner
foreach corner {SS TT FF} {
    set libs($corner) {}
    foreach vt $vt_names {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            lappend libs($corner) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] end]
        }
    }
}

# macros, typical view only
set macro_masters {fakeregfile_64x64 fakeram_256x128}
set macro_lefs [lmap master $macro_masters { file join $lef_dir $master.lef }]
set macro_libs [lmap master $macro_masters { file join $lib_dir $master.lib }]

# Cells kept out of synthesis and repair. The sub-x1 sizes are left out as
# in the kit's reference flow to keep pin density routable. DFFHQx4 has no
# scan twin, and scan and clock-gate cells enter only by the scan swap and
# the RTL's own instances.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL*
    SDF* ICG*
}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# scan
set scan_out_gate_master AND2x2_ASAP7_75t_R
set scan_out_gate_data A
set scan_out_gate_enable B
set scan_out_gate_output Y
set scan_out_buffer_master BUFx4f_ASAP7_75t_R
set scan_out_buffer_input A
set scan_out_buffer_output Y
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# run
set thread_count 4

# extraction and fill
set rc_rules $platform_dir/rcx_patterns.rules
set fill_cells {}
foreach suffix $vt_suffixes {
    lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}

# layout streams
set layer_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach suffix $vt_suffixes {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${suffix}_220121a.gds
}

# Spare group for metal-only changes, the same at every level: the logic
# functions that synthesis uses most, two scan flops and the ties for the
# group's inputs, all regular threshold and small.
set spare_group {
    inv0 INVx1_ASAP7_75t_R
    inv1 INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    and2 AND2x2_ASAP7_75t_R
    or2 OR2x2_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    xnor2 XNOR2x1_ASAP7_75t_R
    ao21 AO21x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    flop0 SDFHx1_ASAP7_75t_R
    flop1 SDFHx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
}
# group count: the larger of this share of the planned instances and a
# grid with no standard-cell point farther than the reach (um) from a group
set spare_share 0.01
set spare_reach 40.0
set spare_reach_margin 1.0
set spare_raster 2.0
set spare_bank_inset 1.5
