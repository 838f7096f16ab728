# ============================================================================
# cts_shift_balance.tcl : divided trees balanced against clk_core on scan_clk
# ============================================================================

# In func mode each divided tree starts behind its divider flop, whose
# clock-to-output delay and buffer sit in its latency, and the trees are
# balanced against clk_core there (flow/cts_balance.tcl). In shift mode
# scan_clk reaches every root mux at once, so the divided trees clock their
# registers that much earlier than clk_core's: on the tree of route-6 the
# clk_d2 registers were clocked about 95 ps before the clk_core registers at
# FF, and the capture paths from clk_d2 to clk_core registers needed 10,987
# hold buffers on a 30 ps margin, 10 of them left 19 ps short. A chain of
# buffers on scan_clk ahead of each divided mux's test input takes up the
# difference; func mode holds test_mode at 0, which blocks that input, so
# no func path changes. A session of its own with the shift-mode
# constraints and the slow corner alone.

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $threads

set out_dir $back_build/cts
read_db $out_dir/tree.odb
set_placement_padding -global -left $cell_padding -right $cell_padding
set ::clock_tree_built 1
load_corners constraints/cwm_shift.sdc slow
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Flop clock pins below a root buffer, through tree buffers and clock gates.
proc tree_pins {root_name} {
    set block [ord::get_db_block]
    set root [$block findInst $root_name]
    if {$root eq "NULL"} {
        error "no root buffer $root_name"
    }
    set pins {}
    set pending [list [[$root findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match ICG* $master_name]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV)} $master_name]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[regexp {^(DFF|SDF)} $master_name]} {
                lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# Mean of the midway latency of scan_clk's rising edge at a set of pins.
proc mean_latency {pins} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    set edge [[sta::find_clock scan_clk] time rise]
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ scan_clk \^ \(clock prop\)} [$path tag]]} {
                    lappend times [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
                }
            }
            $paths finish
        }
        if {[llength $times]} {
            set sum [expr {$sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
            incr count
        }
    }
    if {!$count} {
        error "no scan_clk arrival at [llength $pins] pins"
    }
    return [expr {$sum / $count}]
}

# The root buffers keep a number that insert_buffer appends to their names.
proc root_buffer {tree} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_root_$tree* [$inst getName]]} {
            return [$inst getName]
        }
    }
    error "no root buffer for tree $tree"
}

set core_pins [tree_pins [root_buffer core]]
set target [mean_latency $core_pins]

# ----------------------------------------------------------------------------
# Delay chains on scan_clk
# ----------------------------------------------------------------------------
# One BUFx2 stage is inserted and measured, and the chain is then sized from
# that stage's delay, as in flow/cts.tcl. The chain stands beside the test
# mux, and its cells are kept from the repairs.
set report [open $out_dir/reports/balance.txt a]
foreach tree {d2 d4} {
    set pins [tree_pins [root_buffer $tree]]
    set before [mean_latency $pins]
    set test_nand [$block findInst u_clocking.u_${tree}_mux.u_test_nand]
    set load [$test_nand findITerm A]
    lassign [$test_nand getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set stages 0
    set wanted 1
    while {$before < $target - 5 && $stages < $wanted} {
        set net [$load getNet]
        set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] \
            -load_pins [list [$test_nand getName]/A] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
            -buffer_name scan_delay_${tree}_$stages -net_name scan_delay_net_${tree}_$stages]]
        # Supply pins are tied before the cell is kept from edits, since
        # global_connect passes over dont_touch cells: signoff-9 found the
        # nine cells of these chains with their supply pins on no net.
        global_connect
        $buffer setDoNotTouch 1
        incr stages
        if {$stages == 1} {
            estimate_parasitics -placement
            set step [expr {max(1.0, [mean_latency $pins] - $before)}]
            set wanted [expr {max(1, round(($target - $before) / $step))}]
        }
    }
    estimate_parasitics -placement
    set after [mean_latency $pins]
    set line [format "%-10s %2d stages  mean %6.1f ps to %6.1f ps  against %6.1f ps (scan_clk)" \
        shift_$tree $stages $before $after $target]
    puts "latency balance $line"
    puts $report $line
}
close $report

detailed_placement
write_db $out_dir/tree.odb
