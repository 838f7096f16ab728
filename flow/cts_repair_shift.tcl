# ============================================================================
# cts_repair_shift.tcl : hold repair in shift mode
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/reload_sdc.tcl
set_thread_count $threads

set out_dir $back_build/cts
read_db $out_dir/$design.odb
set_placement_padding -global -left $cell_padding -right $cell_padding
set ::clock_tree_built 1
load_corners constraints/cwm_shift.sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The port budgets count from the clock arrival that the SDC finds when it
# is read, so it is read again with the parasitics in.
reload_sdc constraints/cwm_shift.sdc

# ----------------------------------------------------------------------------
# Hold repair on scan_clk
# ----------------------------------------------------------------------------
# The functional repair holds scan_en at 0, so the shift paths from each
# scan flop to the next one's SI, and capture paths between the three
# trees, which scan_clk clocks with the trees' different latencies, get no
# hold repair there. scan_en is free in this SDC.
# The margin is 25 ps. With 10 ps here, signoff-5 found shift-mode hold
# 20.6 ps short at FF on 226 endpoints, and with 25 ps signoff-7 found it
# 8.5 ps short on 7, capture paths from clk_d2 registers into clk_core
# ones, which scan_clk clocked 136 ps apart before the trees were balanced
# on it (flow/cts_shift_balance.tcl). cts-8 repaired with 30 ps on the
# balanced trees and inserted 10,634 buffers; 13,628 of the 17,632
# endpoints within 30 ps were scan links inside one tree, none of which
# missed at sign-off with 25 ps, and route-6b, with 102,167 instances,
# left 14,024 router markers at the channel mouths. Global route repairs
# again with a smaller margin, since each buffer there costs an
# incremental route.
report_checks -path_delay min -scenes fast -group_path_count 1 -format end -digits 1 \
    > $out_dir/reports/shift_hold_before.txt
repair_hold 25 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

utl::teeStringBegin
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
set report [open $out_dir/reports/shift.txt w]
puts $report [utl::teeStringEnd]
close $report
report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded -digits 1 \
    > $out_dir/reports/shift_worst_hold.txt

write_db $out_dir/$design.odb
