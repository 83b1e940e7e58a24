# cpcal layout settings

# Machine
set threads 8

# Kit views
# The LEFs are those that sign-off reads the DEF with: the flow platform's
# where it has one, since its technology LEF names the TopMetal vias apart
# from the kit's.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
    set lef $platform/lef/$master.lef
    if {![file exists $lef]} {
        set lef $kit/sg13g2_sram/lef/$master.lef
    }
    lappend lefs $lef
    lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set rc_file $platform/setRC.tcl
set sdc constraints/func.sdc

# Build folder, relative to the repository
set build build
if {[info exists ::env(BUILD)]} {
    set build $::env(BUILD)
}

# Outline
set aspect 1.5
set cell_growth 1.15
set trial_density 0.51
set density_band {45 60}
set core_margin 6.0
set edge_band 60.0

# Macro spacing
set halo_channel 10.0
set halo_pins 40.0
set seq_channel 120.0
set table_channel 140.0
set solver_share 0.5

# Macros: wrapper, orientation, side that its pins face
set macro_plan {
    u_seq_a  R0 south
    u_seq_b  MX north
    u_xcorr0 R0 south
    u_xcorr1 MX north
    u_xcorr2 R0 south
    u_avg    MX north
    u_result R0 south
}

# Ports by side
set pin_sides {
    west  {beam_in* sum_i* sum_q* clk_core rst_core_n}
    east  {beam_out*}
    north {chip_data* corr_*}
    south {reg_* clk_reg rst_reg_n scan_* test_mode}
}

# Registers held in regions: the edge bands, the memories' read registers and
# the register port by its pins
set west_band_cells {u_beam.beam_west_q* u_sample.west_*}
set east_band_cells {u_beam.beam_east_q*}
set register_port_cells {u_port.* u_rst_reg.* u_rst_core_reg.* u_cdc.u_ack_sync.*}
set port_depth 25.0
set read_depth 22.68

# Cells that repairs must not use
set barred_cells {
    sg13g2_dfrbp_* sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# Placement
set place_density 0.62

# Routing
set signal_layers Metal1-Metal5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Scan
set scan_master sg13g2_sdfrbpq_1
set scan_masters sg13g2_sdfrbpq_*
set plain_master sg13g2_dfrbpq_1
set core_chains 8
set sync_first_stages {*u_rst_core.stage1* *u_rst_reg.stage1* *u_rst_core_reg.stage1* *u_cdc.*.stage1*}

# Open a stage's checkpoint with the slow corner views
proc open_stage {stage} {
    foreach lef $::lefs {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_db $::build/$stage/cpcal.odb
}

# Save a stage's checkpoint
proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/cpcal.odb
    write_def $::build/$stage/cpcal.def
}
