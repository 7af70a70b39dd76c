# ------------------------------------------------------------------
# eco_synth.tcl   Synthesis of the clip-count ECO logic
# ------------------------------------------------------------------

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count $env(THREADS)

# ==================================================================
# Libraries
# ==================================================================

# The same cells as the design's synthesis
read_liberty {*}$env(LIB_FILES)

set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4*
    DFFL*
    DHL*
    DLL*
    *_ASAP7_75t_R
}
unset_dont_use ICGx1_ASAP7_75t_R

# ==================================================================
# Design
# ==================================================================

read_rtl -top dmap_eco_logic {*}$rtl_files

set_register_policy -unreset keep
set_keep_registers
set_design_rules -same_polarity

read_sdc $sdc_file

set_dont_touch [get_cells *.u_icg]

# ==================================================================
# Synthesis
# ==================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/dmap_eco_logic.v

report_results               > $out_dir/dmap_eco_logic.results.txt
report_cell_usage -flat      > $out_dir/dmap_eco_logic.cells.txt
report_checks -path_count 5  > $out_dir/dmap_eco_logic.paths.txt
