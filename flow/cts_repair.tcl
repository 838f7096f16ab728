# ============================================================================
# cts_repair.tcl : timing repair on the built clock trees
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/reload_sdc.tcl
set_thread_count $threads

set out_dir $back_build/cts
read_db $out_dir/tree.odb
set_placement_padding -global -left $cell_padding -right $cell_padding
set ::clock_tree_built 1
load_corners constraints/cwm_func.sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The port budgets count from the clock arrival that the SDC finds when it
# is read, so it is read again with the parasitics in.
reload_sdc constraints/cwm_func.sdc

report_clock_slack $out_dir/reports/pre_repair_setup.txt max slow
report_clock_slack $out_dir/reports/pre_repair_hold.txt min fast

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The clock-gate copies of the tree stage share their gate's scan-enable net,
# which left leaves of up to 366 loads and slews up to 3.17 ns at sign-off
# (signoff-1). repair_design leaves nets under case analysis alone, so
# scan_en is freed while it runs, as in placement.
# Slew is mended to slew_margin (%) under the limit, since routed nets read
# slower than their estimates (settings.tcl).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one, in one
# session, so hold buffers are checked against slow-corner setup. With
# 10 ps here and at global route, signoff-5 found func-mode hold 13.5 ps
# short at FF. Each hold buffer at global route routes the design again
# incrementally, so most are inserted here. The repair leaves an endpoint
# alone when its setup slack cannot give the whole margin: with 20 ps at
# once it inserted 4,372 buffers where 10 ps had taken 8,802, and left the
# frame buffer's address at -38.5 ps. So 10 ps comes first and 20 ps after.
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_hold 10 -verbose
repair_hold 20 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_slack $out_dir/reports/setup.txt max slow
report_clock_slack $out_dir/reports/hold.txt min fast
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out_dir/reports/worst_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded -digits 1 \
    > $out_dir/reports/worst_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical.txt
utl::teeStringBegin
report_design_area
set report [open $out_dir/reports/area.txt w]
puts $report [utl::teeStringEnd]
close $report

write_db $out_dir/$design.odb
