# ============================================================================
# clock_move.tcl : clock-tree drivers moved towards far loads, on the
#                  routed database
# ============================================================================
# route-15 routed the net of one level-5 buffer of clk_core's register tree
# (clkbuf_5_31__f_core_clock_regs at x = 365 um, ten leaf buffers at x =
# 440 to 453 um) over 84 um of M4 and 31 um of M5: 19.5 ps of slew at the
# driver and up to 228 ps at its far loads at SS, on the extracted
# parasitics, against the 150 ps that the SDC sets on clock pins. The tree
# stage had split long tree nets on placement estimates at M5's resistance.
# This stage finds each clock net with a pin over the limit less a guard,
# moves its driver to the midpoint between its own feed's driver and the
# centroid of its loads, so that both nets are about half as long, and
# routes the two nets again: incremental global route, their wires
# destroyed, detailed route. Every other cell is locked while the moved
# one is legalized.

source flow/settings.tcl
source flow/corners.tcl
source flow/reload_sdc.tcl

# Eight threads, pinned, so that runs repeat.
set_thread_count 8

set out_dir $back_build/move
file mkdir $out_dir/reports
read_db $back_build/vt/$design.odb
set ::clock_tree_built 1
load_corners constraints/cwm_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $back_build/route/$design.spef
}
reload_sdc constraints/cwm_func.sdc

set slew_limit 150.0
set slew_guard 8.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out_dir/reports/move.txt w]

# ----------------------------------------------------------------------------
# Clock pins over the limit
# ----------------------------------------------------------------------------
set_max_transition [expr {$slew_limit - $slew_guard}] [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators -max_count 100000 -scenes slow -digits 4
set text [utl::teeStringEnd]
set drivers {}
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin slew]} continue
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {[lsearch -exact $drivers $name] < 0} {
        lappend drivers $name
    }
    puts $report [format "clock pin %-48s %7.1f ps, driver %s" $pin $slew $name]
}
reload_sdc constraints/cwm_func.sdc
puts $report "drivers to move: [llength $drivers]"

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set moved {}
set nets {}
foreach name $drivers {
    set inst [$block findInst $name]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
        puts $report "$name: [[$inst getMaster] getName] is no buffer, left"
        continue
    }
    set out_net [[$inst findITerm Y] getNet]
    set in_net [[$inst findITerm A] getNet]
    set feed [$in_net getFirstOutput]
    if {$feed eq "NULL"} {
        puts $report "$name: its input has no driver, left"
        continue
    }
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$out_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre $iterm] x y
        incr xs $x
        incr ys $y
        incr count
    }
    if {!$count} continue
    lassign [centre $feed] fx fy
    set tx [expr {($fx + $xs / $count) / 2}]
    set ty [expr {($fy + $ys / $count) / 2}]
    lassign [$inst getLocation] ox oy
    set box [$inst getBBox]
    set tx [expr {$tx - ([$box xMax] - [$box xMin]) / 2}]
    set ty [expr {$ty - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    $inst setLocation $tx $ty
    lappend moved $inst
    lappend nets $out_net $in_net
    puts $report [format "%s: from (%.1f, %.1f) towards (%.1f, %.1f) um, feed %s at (%.1f, %.1f), %d loads" \
        $name [expr {$ox / double($dbu)}] [expr {$oy / double($dbu)}] \
        [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] \
        [[$feed getInst] getName] [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}] $count]
}

# With no clock pin over the limit the database goes on as it is.
if {![llength $moved]} {
    puts $report "no driver moved"
    close $report
    write_db $out_dir/$design.odb
    exit 0
}

# Only the moved cells are legalized: every other placed cell is locked
# around detailed_placement and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $moved {
    lassign [$inst getLocation] x y
    puts $report [format "%s: placed at (%.1f, %.1f) um" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
check_placement

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion.rpt
detailed_route \
    -output_drc $out_dir/reports/drc.rpt \
    -drc_report_iter_step 2 \
    -droute_end_iter $droute_passes \
    -verbose 1

set markers 0
set handle [open $out_dir/reports/drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $handle
puts $report [format "%-24s %8d" drc_markers $markers]
puts $report [format "%-24s %8d" cells [llength [$block getInsts]]]
close $report
write_db $out_dir/$design.odb
