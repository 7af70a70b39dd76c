# ------------------------------------------------------------------
# setup.tcl   libraries and stage settings of the DMAP layout
# ------------------------------------------------------------------

set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(PLATFORM_DIR)
set results_dir  [file join $project_dir build dmap]
if {[info exists ::env(LAYOUT_DIR)]} {
    set results_dir [file normalize $::env(LAYOUT_DIR)]
}
set design_name  dmap

set netlist_file [file join $project_dir build synth dmap.synth.v]
set sdc_file     [file join $project_dir constraints dmap_func.sdc]
if {[info exists ::env(NETLIST)]} {
    set netlist_file $::env(NETLIST)
}
if {[info exists ::env(SDC)]} {
    set sdc_file $::env(SDC)
}

# ==================================================================
# Libraries
# ==================================================================

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform_dir/lef/fakeregfile_128x64.lef

# The SRAM has a typical view only; both corners read it.
set liberty_dir   $platform_dir/lib/NLDM
set macro_liberty $liberty_dir/fakeregfile_128x64.lib
set corners       {ss SS ff FF}
set vt_flavours   {RVT LVT SLVT}

set liberty_files [dict create]
foreach {corner tag} $corners {
    set files {}
    foreach vt $vt_flavours {
        lappend files \
            $liberty_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $liberty_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend files $macro_liberty
    dict set liberty_files $corner $files
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

set site_name      asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_R
set scan_cell      SDFHx1_ASAP7_75t_R
set flop_pattern   {^(DFF|SDF)}
set tie_low_pin    TIELOx1_ASAP7_75t_R/L
set tie_high_pin   TIEHIx1_ASAP7_75t_R/H
set macro_master   fakeregfile_128x64

# ==================================================================
# Floorplan
# ==================================================================

# The outline is frozen with the RTL. The utilization target derives the
# outline again from cell area, counting every flop at the scan flop's
# area and the SRAMs, and is only reported against the frozen core.
set die_area            {0 0 137.376 114.480}
set core_area           {3.510 2.160 133.866 112.320}
set target_utilization  0.56
set die_aspect_ratio    1.2
set core_margin_y       2.16
set core_margin_x_min   1.08

# Core height steps of 2.16 um (eight rows) keep a macro that is flush
# with the north edge on the M4 track grid of its pins.
set core_height_step    2.16
set core_width_step     0.108

set macro_halo          2.0
set macro_pin_keepout   4.0
set macro_pin_strip     0.024
set macro_first_column  10.0
set macro_column_pitch  20.0

# name        instance pattern     column  edge
set macro_plan {
    lookahead   {lookahead}          0      north
    history     {history}            0      south
    table0      {table_gen\D*0\D}    1      north
    table1      {table_gen\D*1\D}    1      south
    accum       {accum}              2      north
}

# ==================================================================
# Pins
# ==================================================================

# edge   layers      ports
set pin_plan {
    west   {M4 M6}     {sym_valid sym_data*}
    east   {M4 M6}     {llr_valid llr_data*}
    south  {M5 M7}     {*}
}

set pin_depth           0.2
set pin_corner_keepout  4.0
set clock_pin_clearance 3.0
set lane_bits           {sym_data 32 llr_data 72}

# Order along the south edge from west to east; clk sits at the centre.
set south_west_ports {
    scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
    scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5]
    scan_in[6] scan_out[6] scan_in[7] scan_out[7]
    test_mode scan_en rst_n
}
set south_east_ports {
    cfg_clk cfg_rst_n cfg_req cfg_write cfg_ack cfg_addr*
    cfg_wdata* cfg_rdata*
    scan_in[15] scan_out[15] scan_in[8] scan_out[8] scan_in[9] scan_out[9]
    scan_in[10] scan_out[10] scan_in[11] scan_out[11] scan_in[12] scan_out[12]
    scan_in[13] scan_out[13] scan_in[14] scan_out[14]
}

# ==================================================================
# Taps and power grid
# ==================================================================

set tap_distance        25
set rail_width          0.018
set strap_width         1.6
set strap_spacing       1.0
set strap_pitch         20.0

set east_strap_inset    2.0

# M8 straps, 0.4 um wide over rails of their own net. The VSS strap lies
# seven rows above the VDD strap, and the straps stop 0.54 um either side
# of each M9 strap centre and 1 um past the end of a short M9 strap, so
# that every gap clears the deck's 1 um spacing for M8 edges of 1 um and
# longer.
set m8_strap_width      0.4
set m8_strap_spacing    1.49
set m8_strap_pitch      3.78
set m8_keepout          0.5
set m8_end_keepout      1.0

set via_cut_pitch       0.114
set via_stack_columns   4
set supply_pin_layers   {M9}

# ==================================================================
# Scan
# ==================================================================

set scan_chains_main    15
set scan_chain_config   15
set main_clock_port     clk
set config_clock_port   cfg_clk
set scan_enable_port    scan_en
set scan_out_gate       AND2x2_ASAP7_75t_L
set reset_sync_pattern  {(^|\.)u_reset_sync\w*\.}
set sync_first_pattern  {(^|\.)u_\w*sync\w*\.stage1\M}

# ==================================================================
# Placement
# ==================================================================

set place_density       0.70
set place_seed          7
set port_buffer         BUFx2_ASAP7_75t_L

# Register cloning after global placement. A register whose sinks,
# counted through buffers and inverters, pass the limit less a margin,
# or that starts a failing path with enough sinks to share, is split by
# sink location. The margin is for later repair, which copies gates in
# a register's fan-out: it took one control register from 23 sinks at
# this stage to 26 in the final netlist.
set clone_sink_limit    24
set clone_sink_margin   4
set clone_group_size    16
set clone_failing_sinks 8
set clone_slack_margin  0
set repeater_pattern    {^(BUF|INV)x}
set inverter_pattern    {^INVx}
set unbuffered_ports    {clk cfg_clk scan_en test_mode}

# ==================================================================
# Clock tree
# ==================================================================

set clock_wire_layer    M5
set clock_buffers       {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer   BUFx16f_ASAP7_75t_R
set small_tree_buffer   BUFx4f_ASAP7_75t_R
set sram_clock_buffer   BUFx12f_ASAP7_75t_R
set setup_margin        10
set hold_margin         10
set eco_setup_margin    5
set eco_hold_margin     5
set held_test_ports     {scan_en test_mode}

# Lane stages by their registers, and the stages whose logic may move to
# a slower threshold until they end within balance_target of the others
set balanced_stages {
    {u_lane\.u_dim_gen\[\d\]\.u_dim\.(product|level\d)\[}
    {u_lane\.u_dim_gen\[\d\]\.u_dim\.metric\d\[}
    {u_lane\.u_dim_gen\[\d\]\.u_dim\.min_(one|zero)\d\[}
    {u_lane\.u_dim_gen\[\d\]\.u_dim\.delta\d\[}
}
set recovered_stages {
    {u_lane_gen\[\d\]\.u_lane\.(llr_data\[|valid_output)}
}
set balance_target      30
set sequential_pattern  {^(SDF|DFF|ICG|fakeregfile)}

# ==================================================================
# Routing
# ==================================================================

set signal_layers       M2-M7
set clock_layers        M4-M7
set top_signal_layer    M7
set layer_adjustment    0.25
set route_iterations    64

# The M2 followpin rails already take their tracks out of the global
# router's capacity, so the flat reduction would count them twice.
set layer_adjustment_overrides {M2 0.10}

# The filler placer matches each gap's implant, so every threshold
# flavour in use needs its own fillers.
set filler_cells {}
foreach vt {R L SL} {
    foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${filler}_ASAP7_75t_$vt
    }
}

# ==================================================================
# Session
# ==================================================================

if {[info commands set_thread_count] ne ""} {
    set threads 4
    if {[info exists ::env(THREADS)]} {
        set threads $::env(THREADS)
    }
    set_thread_count $threads
}

if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

proc run_hook {name} {
    if {[info procs ::hook_$name] ne ""} {
        return [::hook_$name]
    }
    return {}
}

proc read_timing_libraries {} {
    define_corners {*}[dict keys $::liberty_files]
    dict for {corner files} $::liberty_files {
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}

proc apply_constraints {tree_built} {
    set ::clock_tree_built $tree_built
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl

    # M8 and M9 carry no resistance in the platform, which stops drop
    # analysis on a grid that reaches them.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use_cells
    if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
}

proc open_stage {name tree_built} {
    read_timing_libraries
    read_db [file join $::results_dir $name.odb]
    apply_constraints $tree_built
    run_hook after_open
}

proc save_stage {name} {
    file mkdir $::results_dir
    write_db  [file join $::results_dir $name.odb]
    write_def [file join $::results_dir $name.def]
}

proc report_stage {name} {
    set report [file join $::results_dir reports $name.rpt]
    file mkdir [file dirname $report]
    report_design_area
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_worst_slack -max > $report
    report_worst_slack -min >> $report
    report_tns >> $report
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded >> $report
    report_checks -path_delay min -scenes ff -group_path_count 3 >> $report
}

# The timer sees an extraction only once its SPEF is read back, once for
# each corner.
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set spef [file join $::results_dir $name.spef]
    write_spef $spef
    foreach {corner tag} $::corners {
        read_spef -corner $corner $spef
    }
}

# A routed stage with router violations left is kept aside for reading and
# stops the flow.
proc require_clean_route {name report} {
    set count 0
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $file
    if {$count > 0} {
        write_db [file join $::results_dir ${name}_failed.odb]
        error "$name: the router left $count violations, listed in $report"
    }
}

