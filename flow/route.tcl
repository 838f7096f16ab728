# ============================================================================
# route.tcl : global route and func-mode repair on its parasitics
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/reload_sdc.tcl

# Eight threads, pinned, so that runs repeat.
set_thread_count 8

set out_dir $back_build/route
file mkdir $out_dir/reports

read_db $back_build/cts/$design.odb
set ::clock_tree_built 1
load_corners constraints/cwm_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7, the specification's layers less M1, which holds
# the cells' pins and rails. Clocks start on M4, above the local wiring.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -global -left $cell_padding -right $cell_padding

pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $out_dir/reports/congestion_initial.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Moved and new cells are routed again incrementally. scan_en is freed while
# repair_design runs, so that its nets, which also feed the clock gates'
# scan enables, are repaired. The SDC is read again once the parasitics are
# in, so that the port budgets count from the same reference pin as at
# sign-off. Hold is repaired with 10 ps and then with the margin
# route_hold_margin (ps) of settings.tcl, as in the clock-tree stage: with
# 10 ps alone, signoff-5 found func-mode hold 13.5 ps short at FF.
estimate_parasitics -global_routing
reload_sdc constraints/cwm_func.sdc
report_clock_slack $out_dir/reports/global_setup_before.txt max slow
report_clock_slack $out_dir/reports/global_hold_before.txt min fast

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold 10
repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_clock_slack $out_dir/reports/global_setup.txt max slow
report_clock_slack $out_dir/reports/global_hold.txt min fast
write_db $out_dir/global_func.odb
