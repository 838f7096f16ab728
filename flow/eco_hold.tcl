# ============================================================================
# eco_hold.tcl : slower flavours on capture registers for hold, on the
#                routed database after the clock-driver moves
# ============================================================================
# signoff-19 found one hold miss at FF in func mode, -0.6 ps from scan_in[15]
# to the SI pin of the clk_d4 reset synchronizer's first stage, whose data
# path held only RVT cells (two hold buffers and the port buffer), so the
# flavour swaps had nothing left to slow. They could not see the miss
# either: with both corners loaded, the divided clocks reach their
# registers with the slow corner's latency up to the divider at the fast
# corner too, and this endpoint read -49 ps there. The register's RVT
# flavour, same footprint and pins, lowers its hold requirement at SI
# (+2.6 ps at FF on the final parasitics of route-15).
#
# HOLD_STEP=func and then HOLD_STEP=shift load the fast corner alone, find
# each register pin under the hold target in that mode and give its
# register the next slower flavour; HOLD_STEP=setup loads the slow corner alone and gives a
# swapped register its flavour back where a func-mode setup path into or
# out of it then falls under the setup target. Nothing moves and no wire
# changes.

source flow/settings.tcl
source flow/corners.tcl
source flow/reload_sdc.tcl
set_thread_count 8

set step    $::env(HOLD_STEP)
set out_dir $back_build/hold
file mkdir $out_dir/reports
read_db [expr {$step eq "func" ? "$back_build/move/$design.odb" : "$out_dir/swapped.odb"}]
set ::clock_tree_built 1

set hold_target  1.0
set setup_target 3.0
set flavours {R L SL}
proc flavour_step {inst_name step} {
    global flavours
    set inst [get_cells $inst_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_property $inst ref_name] -> stem tag]} {
        return ""
    }
    set index [expr {[lsearch -exact $flavours $tag] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} { return "" }
    set target $stem[lindex $flavours $index]
    if {![llength [get_lib_cells -quiet */$target]]} { return "" }
    replace_cell $inst_name $target
    return $target
}

if {$step in {func shift}} {
    set swapped {}
    if {$step eq "shift"} {
        set channel [open $out_dir/reports/swapped.txt]
        set swapped [split [string trim [read $channel]] \n]
        close $channel
    }
    set report [open $out_dir/reports/hold_$step.txt w]
    foreach mode [list $step] {
        load_corners constraints/cwm_$mode.sdc fast
        set_propagated_clock [all_clocks]
        read_spef $back_build/move/$design.spef
        reload_sdc constraints/cwm_$mode.sdc
        set ends [find_timing_paths -path_delay min -slack_max $hold_target \
            -group_path_count 100 -endpoint_path_count 1]
        set names {}
        foreach end $ends {
            set pin [get_full_name [get_property $end endpoint]]
            lappend names [list $pin [get_property $end slack]]
        }
        foreach entry $names {
            lassign $entry pin slack
            set slash [string last / $pin]
            if {$slash < 0} continue
            set inst_name [string range $pin 0 [expr {$slash - 1}]]
            set inst [[ord::get_db_block] findInst $inst_name]
            if {$inst eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                puts $report [format "%s %-60s %6.1f ps, no register, left" $mode $pin $slack]
                continue
            }
            if {[lsearch -exact $swapped $inst_name] >= 0} continue
            set target [flavour_step $inst_name -1]
            if {$target eq ""} {
                puts $report [format "%s %-60s %6.1f ps, no slower flavour, left" $mode $pin $slack]
                continue
            }
            set after [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
            if {$after < $slack} {
                flavour_step $inst_name 1
                puts $report [format "%s %-60s %6.1f ps, %.1f ps as %s, given back" $mode $pin $slack $after $target]
                continue
            }
            lappend swapped $inst_name
            puts $report [format "%s %-60s %6.1f ps, %.1f ps as %s" $mode $pin $slack $after $target]
        }
        puts $report "$mode: [llength $names] register pins under $hold_target ps at FF"
    }
    close $report
    set channel [open $out_dir/reports/swapped.txt w]
    puts $channel [join $swapped \n]
    close $channel
    write_db $out_dir/swapped.odb
} else {
    load_corners constraints/cwm_func.sdc slow
    set_propagated_clock [all_clocks]
    read_spef $back_build/move/$design.spef
    reload_sdc constraints/cwm_func.sdc
    set channel [open $out_dir/reports/swapped.txt]
    set swapped [split [string trim [read $channel]] \n]
    close $channel
    set report [open $out_dir/reports/setup.txt w]
    foreach inst_name $swapped {
        if {$inst_name eq ""} continue
        # Setup slack of the paths into the register (D, SI) and out of it
        # (its output), read as pin slacks.
        set worst 1e9
        foreach pin [get_pins -quiet $inst_name/*] {
            if {[get_property $pin name] in {CLK}} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst < $setup_target} {
            flavour_step $inst_name 1
            puts $report [format "%-60s setup %.1f ps at SS, given its flavour back" $inst_name $worst]
        } else {
            puts $report [format "%-60s setup %.1f ps at SS, kept" $inst_name $worst]
        }
    }
    close $report
    write_db $out_dir/$design.odb
}
