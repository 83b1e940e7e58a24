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
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Corners: cell and memory Liberty names, and the capacitance spread of the
# extraction rules, which hold the nominal case only
set corners {
    slow {cells slow_1p08V_125C memory slow_1p08V_125C spread 1.12}
    typ  {cells typ_1p20V_25C   memory typ_1p20V_25C   spread 1.0}
    fast {cells fast_1p32V_m40C memory fast_1p32V_m55C spread 0.88}
}
proc corner_libs {corner} {
    set names [dict get $::corners $corner]
    set libs [list $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $names cells].lib]
    foreach master $::macro_masters {
        lappend libs $::kit/sg13g2_sram/lib/${master}_[dict get $names memory].lib
    }
    return $libs
}
set sdc constraints/func.sdc
set mode_sdc {func constraints/func.sdc shift constraints/shift.sdc}

# Build folder, relative to the repository
set build build
if {[info exists ::env(BUILD)]} {
    set build $::env(BUILD)
}

# Outline, frozen with the RTL: 4,253 sites by 360 rows, a core of
# 2041.44 x 1360.80 um (3:2, long side west to east), sized from the routed
# base so that its cells take 51 % of the core less the memories. The
# trial sizing below is kept only to show how the outline was first drawn.
set frozen_core {4253 360}
set aspect 1.5
set cell_growth 1.15
set trial_density 0.51
set density_band {48 53}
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

# Spare cells
# Groups on a grid over the core, each enough for an 8-bit compare or a
# counter bit, placed before global placement and fixed
set spare_cells {
    sg13g2_sdfrbpq_1 1 sg13g2_xor2_1 8 sg13g2_mux2_1 2 sg13g2_nand2_1 4
    sg13g2_nor2_1 4 sg13g2_inv_1 2 sg13g2_buf_1 1
}
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_clock clk_core
set spare_clock_gate sg13g2_slgcp_1
set spare_open_regions {west_band east_band}
set spare_grid {8 5}
set spare_rows 3
set spare_width 40.32

# Core reset tree
# Empty: repair buffers the core reset like any other net. A list of cells,
# root first, builds a planned tree from the synchroniser instead.
set reset_tree_synchroniser u_rst_core
set reset_tree_cells {}

# Clock trees
set max_fanout 8
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_leaf_buffer sg13g2_buf_2
set setup_margin 0.05
set hold_margin 0.1
set memory_clock_buffer sg13g2_buf_16
set memory_clock_lead 0.0
set clock_slew_limit 0.150
set port_skew_limit 0.5

# Routing
# Crowding Metal2 slows detailed routing most, so global routing leaves
# room there and on Metal1, which holds the cell pins and rails.
set signal_layers Metal1-Metal5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_limit 100
set route_threads 8
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set antenna_rounds 3

# ECO
set eco_setup_margin 0.02
set eco_hold_margin 0.03

# Decoupling cells before detailed routing, nearest the clock leaves and the
# beam stages first, in 20 um bins searched out to 400 um
set decap_cells {sg13g2_decap_8 7 sg13g2_decap_4 4}
set decap_near {clkbuf_leaf_* u_beam.* u_sample.*}
set decap_share 0.85
set decap_bin 20.0
set decap_rings 20

# Fill
# Plain fill only in the rows that the decap leaves, since decap placed after
# routing breaks Metal1 spacing (M1.b)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Cell layouts for the stream, in the order of the LEFs
set cell_gds [list $platform/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
    set gds $platform/gds/$master.gds
    if {![file exists $gds]} {
        set gds $kit/sg13g2_sram/gds/$master.gds
    }
    lappend cell_gds $gds
}
set layer_map $platform/sg13g2.map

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

# Open a stage's checkpoint with all three corners, for repairs after the tree
proc open_stage_corners {stage} {
    foreach lef $::lefs {
        read_lef $lef
    }
    define_corners {*}[dict keys $::corners]
    dict for {corner names} $::corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::build/$stage/cpcal.odb
}

# Find the worst setup (max) or hold (min) slack, over all corners or at one
proc worst_slack {delay {corner ""}} {
    set scenes [expr {$corner eq "" ? [dict keys $::corners] : $corner}]
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1 -sort_by_slack] 0]
    expr {$path eq "" ? 1e30 : [get_property $path slack]}
}

# Report the worst setup and hold slack of each corner
proc report_corners {} {
    foreach corner [dict keys $::corners] {
        puts [format "timing: %s setup worst slack %.3f" $corner [worst_slack max $corner]]
        puts [format "timing: %s hold worst slack %.3f" $corner [worst_slack min $corner]]
    }
    report_tns -max
    report_tns -min
}

# Report the clock pin slew at the typical corner
proc report_clock_slew {limit} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins [all_registers -clock_pins]
    foreach pin $pins {
        with_output_to_variable text {report_slews -scenes typ -digits 4 $pin}
        set slews [regexp -all -inline {[0-9]+\.[0-9]+} [lrange $text 1 end]]
        set slew [tcl::mathfunc::max {*}$slews]
        if {$slew > $limit} {
            incr over
            puts [format "clocks: %s at %.1f ps" [get_full_name $pin] [expr {$slew * 1000}]]
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "clocks: typical clock pin slew at most %.1f ps (%s), %d of %d pins over %.0f ps" \
        [expr {$worst * 1000}] $worst_pin $over [llength $pins] [expr {$limit * 1000}]]
}

# Report how far the port registers are clocked from their clock's mean
# arrival, at each corner
proc report_port_skew {limit} {
    set registers {}
    foreach cell [get_fanout -from [get_ports {beam_in* sum_* corr_ready reg_req reg_we reg_addr* reg_wdata* scan_in*}] -endpoints_only -only_cells] {
        dict set registers [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to [get_ports {beam_out* chip_* corr_valid corr_chain* corr_word* corr_data* reg_ack reg_rdata* scan_out*}] -startpoints_only -only_cells] {
        dict set registers [get_full_name $cell] 1
    }
    foreach clock {clk_core clk_reg} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set mean [::clock_arrival::mean $pins]
            set worst 0.0
            set worst_pin ""
            set count 0
            dict for {pin latency} $pins {
                if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
                    continue
                }
                incr count
                if {abs($latency - $mean) > $worst} {
                    set worst [expr {abs($latency - $mean)}]
                    set worst_pin [get_full_name $pin]
                }
            }
            puts [format "clocks: %s %s mean arrival %.3f ns, %d port registers within %.3f ns (%s), limit %.3f" \
                $clock $corner $mean $count $worst $worst_pin $limit]
        }
    }
}

# Extract the routed wires and time each corner with its capacitance spread
proc read_extracted {folder} {
    extract_parasitics -ext_model_file $::rcx_rules
    file mkdir $folder
    write_spef $folder/cpcal.spef
    set file [open $folder/cpcal.spef]
    set text [read $file]
    close $file
    dict for {corner names} $::corners {
        set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $names spread] PF"] $text]
        set file [open $folder/$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $folder/$corner.spef
    }
}

# Stop when global routing leaves many gcell edges over the adjusted capacity
# The router then borrows the room that the adjustments keep for detailed
# routing and reports no overflow of its own, so the edges are counted here.
proc check_congestion {report} {
    set file [open $report]
    set edges [regexp -all {violation type: \S+ congestion} [read $file]]
    close $file
    puts "congestion: $edges gcell edges over the adjusted capacity, limit $::congestion_limit"
    if {$edges > $::congestion_limit} {
        error "congestion: global routing overflows, see $report"
    }
}

# Route in detail, then cure the antenna faults that the router left and
# route again
proc route_in_detail {stage} {
    detailed_route -output_drc $::build/$stage/drc_route.rpt -verbose 1
    for {set round 1} {$round <= $::antenna_rounds} {incr round} {
        set faults [check_antennas -report_file $::build/$stage/antenna.rpt]
        puts "$stage: antenna round $round, $faults nets over the ratio"
        if {$faults == 0} {
            break
        }
        repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
        global_connect
        detailed_route -output_drc $::build/$stage/drc_route.rpt -verbose 1
    }
}

# Check the wiring with the router's own rules and count the markers
proc check_routing {stage} {
    drt::check_drc -output_file $::build/$stage/drc.rpt
    set file [open $::build/$stage/drc.rpt]
    set markers [regexp -all {violation type:} [read $file]]
    close $file
    puts "$stage: $markers markers left by the router's check"
    return $markers
}

# Report timing, clocks and limits on extracted wires
proc report_routed {stage} {
    read_extracted $::build/$stage/spef
    report_design_area
    report_corners
    report_clock_slew $::clock_slew_limit
    report_port_skew $::port_skew_limit
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $::build/$stage/timing.txt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $::build/$stage/hold.txt
}

# Save a stage's checkpoint
proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/cpcal.odb
    write_def $::build/$stage/cpcal.def
}

# A speed grade's own values
# The grade's settings file, named by GRADE_SETTINGS, sets its constraints
# and whatever else differs from the values above. The released levels run
# without one.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
