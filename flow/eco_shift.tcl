# ============================================================================
# eco_shift.tcl : shift-mode hold repair on the routed database
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/reload_sdc.tcl

# Eight threads, pinned, so that runs repeat.
set_thread_count 8

set out_dir $back_build/eco
read_db $out_dir/clock.odb
set_placement_padding -global -left $cell_padding -right $cell_padding
set ::clock_tree_built 1
load_corners constraints/cwm_shift.sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_propagated_clock [all_clocks]

# Parasitics of the routed database (flow/extract.tcl). The nets of the
# clock buffers from eco_clock.tcl have no wires yet and are timed without
# wire load.
foreach corner {slow fast} {
    read_spef -corner $corner $back_build/route/$design.spef
}
reload_sdc constraints/cwm_shift.sdc
report_checks -path_delay min -scenes fast -group_path_count 1 -format end -digits 1 \
    > $out_dir/reports/shift_hold_before.txt

# ----------------------------------------------------------------------------
# Hold repair on scan_clk
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_hold 10 -skip_pin_swap -verbose

set touched {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    lappend touched $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of new cells lose their wires, and eco.tcl routes them again.
set rerouted 0
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "eco_shift: [llength $touched] hold buffers, $rerouted nets unrouted"
report_checks -path_delay min -scenes fast -group_path_count 1 -format end -digits 1 \
    > $out_dir/reports/shift_hold.txt
write_db $out_dir/shift.odb
