# ============================================================================
# final.tcl : fill, supplies, hand-off views and parasitics
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $threads

set out_dir $back_build/final
file mkdir $out_dir/reports

set final_source [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "hold"}]
read_db $back_build/$final_source/$design.odb
set ::clock_tree_built 1
load_corners constraints/cwm_func.sdc slow
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every row is filled so that each n-well reaches a tap. Decap goes first
# and plain fill takes the gaps that remain. Fill matches the threshold
# implant of its neighbours, so each flavour is listed. The placement
# blockages go first: with every map facing west, the keep-outs below the
# channel mouths of stores 2/3 and of map 0 left 9.4 um of rows between
# them without a tap, and fill that stopped at the keep-outs made n-well
# islands there (signoff-5: 14 n-wells reach no tap at x = 309.4 um).
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
set fill_cells {}
foreach tag $vt_tags {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$tag
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Netlist names
# ----------------------------------------------------------------------------
# insert_buffer numbers the buffer and the net that it is given alike, and
# a Verilog reader rejects an instance that shares its name with a net.
set net_names [dict create]
foreach net [[ord::get_db_block] getNets] {
    dict set net_names [$net getName] 1
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $net_names [$inst getName]]} {
        puts "renamed [$inst getName] to [$inst getName]_cell"
        $inst rename [$inst getName]_cell
    }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $out_dir/$design.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_slack $out_dir/reports/setup.txt max slow
utl::teeStringBegin
report_design_area
set report [open $out_dir/reports/area.txt w]
puts $report [utl::teeStringEnd]
close $report
