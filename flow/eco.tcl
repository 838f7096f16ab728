# ============================================================================
# eco.tcl : timing and routing repair on the routed database
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
source flow/reload_sdc.tcl

# Eight threads, pinned, so that runs repeat.
set_thread_count 8

set out_dir $back_build/eco
file mkdir $out_dir/reports

read_db $out_dir/ports.odb
set_placement_padding -global -left $cell_padding -right $cell_padding
set ::clock_tree_built 1
load_corners constraints/cwm_func.sdc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_propagated_clock [all_clocks]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
# The platform's extraction rules hold one corner, which both corners read.
# The SPEF comes from flow/extract.tcl, in a session of its own: runs eco-1
# to eco-3 extracted here, in the session that then routed and wrote the
# database, and so lost the router's patches (eco-3: 1,733 nets open at
# sign-off), and in eco-1 the detailed router then took up no existing wire.
foreach corner {slow fast} {
    read_spef -corner $corner $back_build/route/$design.spef
}
reload_sdc constraints/cwm_func.sdc
report_clock_slack $out_dir/reports/setup_before.txt max slow
report_clock_slack $out_dir/reports/hold_before.txt min fast

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Every cell in place is locked, so that only new and resized cells move
# when the repairs are legalized. Pins are never swapped, since a swap keeps
# the master and would go unseen below.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Nets that flow/eco_clock.tcl and flow/eco_shift.tcl made or unrouted lie
# without wires and without a global route, and the incremental global
# route takes up only nets changed in its own session. Each such net has
# one pin taken off and put back, which marks it as changed.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2 || ![llength $iterms]} continue
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
    incr unrouted
}
puts "eco: $unrouted nets without wires marked for global routing"

# Enables of the clock-gate copies
# The clock-gate copies made with the trees share the enable and scan-enable
# nets of the gate that they copy, up to 214 pins over 330 um on one buffer.
# repair_design leaves nets under case analysis alone, so scan_en is freed
# while it runs. One pass left 160 pins over the slew limit on the database
# of cts-2, with placement parasitics, and a second pass none.
unset_case_analysis [get_ports scan_en]
repair_design
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -verbose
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

# The nets whose pins were added, resized or moved are counted for the
# report, and global routing routes them again.
set rerouted [dict create]
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "eco: %d cells new or resized, %d nets with new or changed pins" [llength $touched] [dict size $rerouted]]
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion.rpt

# Every other net keeps its detailed wires, and the detailed router routes
# the nets without wires. In eco-1 the router took up no existing wire and
# routed every net again (1,169,632 violations at 30% of its first pass),
# in a session that had extracted parasitics before it; eco-3 dropped every
# wire after the incremental global route and routed the whole block again
# (6,234 s, 2,177 markers). With every net's wires gone before global
# routing (eco-2), the incremental global route took every net as changed
# and stopped on congestion (GRT-0232).
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Five passes (0 to 4), as in the routing stage. In eco-4 the router
# stopped ten minutes in with DRT-1231 (a pin without an access point) on
# u_frame_buffer.next_block[66]_reg/SE. Each net named so loses its wires
# and the route starts again, up to four times.
set retries {}
for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $out_dir/reports/drc.rpt \
            -drc_report_iter_step 2 \
            -droute_end_iter 4 \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == 5 || ![llength $pins]} {
        error "eco.tcl: detailed_route failed ($message)"
    }
    foreach {match pin_name} $pins {
        set slash [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco.tcl: $pin_name of DRT-1231 not found"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        if {[$net getWire] eq "NULL"} {
            error "eco.tcl: $pin_name of DRT-1231 is on [$net getName], which has no wires to remove"
        }
        odb::dbWire_destroy [$net getWire]
        lappend retries "$pin_name ([$net getName])"
    }
    puts "eco: detailed route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access point"
}

set markers 0
set handle [open $out_dir/reports/drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $handle

# Timing after the repair comes from the final views and sign-off, which
# extract the written database in sessions of their own.
set report [open $out_dir/reports/eco.txt w]
puts $report [format "%-24s %8d" cells_touched [llength $touched]]
puts $report [format "%-24s %8d" nets_changed [dict size $rerouted]]
puts $report [format "%-24s %8d" nets_without_wires $unrouted]
puts $report [format "%-24s %8d" drc_markers $markers]
puts $report [format "%-24s %8d" route_restarts [llength $retries]]
foreach retry $retries {
    puts $report "  restarted on $retry"
}
close $report

write_db $out_dir/$design.odb
