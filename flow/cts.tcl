# ============================================================================
# cts.tcl : clock trees built from the floorplan
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $threads

set out_dir $back_build/cts
file mkdir $out_dir/reports

# The tree is built and balanced with the slow corner alone, because with
# two corners loaded a generated clock's latency mixes them. Timing repair
# follows in flow/cts_repair.tcl with both corners.
read_db $back_build/place/$design.odb
set_placement_padding -global -left $cell_padding -right $cell_padding
load_corners constraints/cwm_func.sdc slow
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock structure by name
# ----------------------------------------------------------------------------
set root_muxes [dict create \
    core u_clocking.u_core_mux.u_output_nand \
    d2   u_clocking.u_d2_mux.u_output_nand \
    d4   u_clocking.u_d4_mux.u_output_nand]

# Each divider flop drives its generated-clock buffer through inverters or
# buffers only.
proc driving_flop {inst} {
    while {1} {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "nothing drives [$inst getName]"
        }
        if {[string match DFF* [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            error "[$driver getName] lies between a divider flop and its clock buffer"
        }
        set inst $driver
    }
}

set divider_flops {}
foreach name {u_clocking.u_d2_buffer.u_cell u_clocking.u_d4_buffer.u_cell} {
    lappend divider_flops [driving_flop [$block findInst $name]]
}

proc center_of {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Divider beside the root
# ----------------------------------------------------------------------------
# Placement left the divider 30 um or more from the root mux, and that wire
# would sit in every divided clock's latency. The flops, their feedback
# gates, the generated-clock buffers and both test muxes are moved to the
# rows just north of the root mux, legalized, and fixed there, because the
# tree builder otherwise moves a mux to the middle of its sinks.
set core_mux [$block findInst [dict get $root_muxes core]]
set root_net [[$core_mux findITerm Y] getNet]
set clocking_cells {}
foreach flop $divider_flops {
    lappend clocking_cells $flop
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || $net eq $root_net} continue
        foreach other [$net getITerms] {
            lappend clocking_cells [$other getInst]
        }
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^u_clocking\.(u_core_mux|u_d2_buffer|u_d4_buffer|u_d2_mux|u_d4_mux|sync_sample)} [$inst getName]]} {
        lappend clocking_cells $inst
    }
}
set clocking_cells [lsort -unique $clocking_cells]

lassign [$core_mux getLocation] root_x root_y
set row_step [expr {round($row_height * $dbu)}]
foreach inst $clocking_cells {
    if {$inst ne $core_mux} {
        $inst setLocation $root_x [expr {$root_y + 2 * $row_step}]
    }
}
detailed_placement

# The path from the root mux through the divider to each divided root sits
# in the divided clocks' latency only, so its cells are taken to SLVT. The
# generated-clock buffers are dont_touch and are released for the swap.
foreach inst $clocking_cells {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQN|INV|BUF|NAND2)} $master_name] || ![regexp {_(L|R)$} $master_name]} continue
    set faster [$db findMaster [regsub {_(L|R)$} $master_name _SL]]
    if {$faster eq "NULL"} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $faster
    $inst setDoNotTouch $kept
}

# ----------------------------------------------------------------------------
# Root buffers
# ----------------------------------------------------------------------------
# A NAND2x2 mux output cannot drive the trunk to the middle of its tree, so
# each mux drives one BUFx24 beside it. The builder skips a net that one of
# its own buffer types drives, so BUFx24 is kept off its list. The divider
# flops stay on the core mux output, ahead of the root buffer, and are
# disconnected until the tree is built.
foreach flop $divider_flops {
    [$flop findITerm CLK] disconnect
}

# insert_buffer appends a number to the names it is given, so the trees are
# kept by their root buffers.
set tree_nets {}
set root_buffers {}
foreach tree {core d2 d4} {
    set mux [$block findInst [dict get $root_muxes $tree]]
    lassign [center_of [$mux findITerm Y]] x y
    set net [[$mux findITerm Y] getNet]
    set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell BUFx24_ASAP7_75t_SL \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $row_height}]] \
        -buffer_name clock_root_$tree -net_name clock_tree_$tree]]
    dict set root_buffers $tree $buffer
    lappend tree_nets [[[$buffer findITerm Y] getNet] getName]
}
detailed_placement
foreach inst [concat $clocking_cells [dict values $root_buffers]] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A gate is split until each copy drives at most 16 flops within 20 um, and
# each copy sits at the middle of its flops, so its copies need no tree
# below them. The copies are SLVT x4 to keep their delay near a leaf
# buffer's.
set gate_limit  16
set gate_extent [expr {round(20 * $dbu)}]
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]

# Halves a list of {iterm x y} across its longer side until each part fits.
proc split_sinks {sinks limit} {
    global gate_extent
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && $width + $height <= $gate_extent || [llength $sinks] == 1} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_sinks [lrange $sorted $half end] $limit]]
}

proc middle_of {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gate_copies 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[center_of $iterm]]
        }
    }
    set parts [split_sinks $sinks $gate_limit]
    lassign [middle_of [lindex $parts 0]] x y
    $gate setLocation $x $y
    foreach part [lrange $parts 1 end] index [lsearch -all [lrange $parts 1 end] *] {
        set name [$gate getName]_part[expr {$index + 1}]
        set copy [odb::dbInst_create $block $gate_master $name]
        set copy_net [odb::dbNet_create $block ${name}_clock]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $part {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        lassign [middle_of $part] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr gate_copies
    }
}
global_connect
detailed_placement
puts "clock gates: [llength $gates] taken to ICGx4, $gate_copies copies added"

# ----------------------------------------------------------------------------
# Macros off the tree builder
# ----------------------------------------------------------------------------
# The builder gives macros their own tree, which clocked them well before
# the flops. Their clock pins are hung on the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        [$inst findITerm clk] disconnect
    }
}

# ----------------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------------
# SLVT BUFx12 and BUFx16f segments on M5 carry clk_core across 470 um. An
# earlier LVT tree put its mean insertion near 440 ps. The builder gives the
# clock gates a tree of their own from the root, which clocks them early by
# about their own delay, and the flops a second tree. Only the three root
# nets are listed, so no tree is built below a gate.
#
# The builder splits its H-tree across and along the die in turn and stops
# once a region holds 15 clusters or fewer. With leaves of 24 flops, the
# register tree of clk_core stopped at level 4, in 16 regions of 107 by
# 28 um on this 4:1 die, and leaves at the east and west ends hung 50 to
# 115 um from their branch point (route-13: 387.4 ps at the latest pin,
# 77.2 ps of skew). Leaves of 12 flops within 16 um give it a fifth level,
# which splits along the die into regions of 53 by 28 um. Gates are
# grouped eight at a time within 30 um: the default of four within 330 um
# left lone gates behind long wires, and four within 30 um gave the gate
# trees a fifth level too, which made clk_d2 later (runs/cts-20.rst).
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 16 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 30 \
    -apply_ndr root_only \
    -repair_clock_nets

report_cts -out_file $out_dir/reports/cts.txt

# ----------------------------------------------------------------------------
# Trunk edits
# ----------------------------------------------------------------------------
# On cts-11 the latest clk_core flop saw 17 stages from the port, 10 of
# them tree buffers, and a mean insertion of 367 ps at the slow corner on
# placement parasitics. Three causes were read from its paths:
# - The builder set pairs of buffers on the level-1 and level-3 segments
#   and a register-tree root buffer 2.4 um from the buffer it drives, each
#   a fanout-1 stage of 24 ps to 29 ps. Every tree buffer that drives
#   nothing but one other tree buffer is taken out here, and the net it
#   fed is joined to the one that feeds it.
# - A level-4 buffer drove up to 21 leaf buffers over up to 157 um, so the
#   leaf stage took 52 ps to 60 ps. A tree net with more than
#   clone_loads loads, or loads spread over more than clone_span, is split
#   in halves along its longer side until each part fits, and each further
#   part gets a copy of the driver, fed from the same net and set halfway
#   between the driver and the part's loads. No stage is added. The
#   level-0 nets, which carry the two halves of each tree, are kept whole,
#   so that the latency balance below finds each tree behind one buffer.
# - Flops that the builder left on a trunk net, without a leaf buffer,
#   were clocked a stage early; they get a BUFx4 beside them.
# The level-0 buffers, BUFx12 with about 32 fF of wire to drive, are taken
# to BUFx24, and the clk_core port buffer from BUFx2 to BUFx6f.
# On the tree stage alone (placement parasitics, slow corner, before
# repair) these took clk_core from 329.0 / 366.9 / 405.2 ps (min, mean,
# max; cts-11) to 258.2 / 306.5 / 343.0 ps (cts-12c), with the clock pin
# slew from 142.1 ps to 43.0 ps (runs/cts-12.rst).
set clone_loads 8
set clone_span  [expr {round(50 * $dbu)}]

proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc trunk_buffer {inst} {
    set name [$inst getName]
    return [expr {[string match clkbuf_* $name] && ![string match clkbuf_leaf* $name]}]
}

# Fanout-1 repeaters
# The builder's own fanout-1 wire repeaters (wire*, load_slew*) inside the
# trees are taken out too: on cts-12 two of them stood between a clk_d2
# level-1 copy and a leaf buffer 160 um east of it, 61 ps of the latest
# clk_d2 flop's 470 ps. The long net that remains is split below like any
# other, and the builder's repeaters with more loads take part in the
# split as tree buffers do (clk_d4's root repeater fed its level-0 buffer
# 110 um away through a second one, whose removal alone left a 200 um net
# with 225 ps of slew at the fast corner, trial cts-13g).
proc tree_buffers {} {
    global root_buffers
    set found {}
    set pending {}
    foreach buffer [dict values $root_buffers] {
        lappend pending [[$buffer findITerm Y] getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [tree_loads $net] {
            set inst [$iterm getInst]
            if {![regexp {^(clkbuf_|wire[0-9]+$|load_slew[0-9]+$)} [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend found $inst
            lappend pending [$output getNet]
        }
    }
    return $found
}
proc builder_repeater {inst} {
    return [regexp {^(wire|load_slew)[0-9]+$} [$inst getName]]
}
proc tree_repeaters {} {
    set found {}
    foreach inst [tree_buffers] {
        if {[builder_repeater $inst] && [llength [tree_loads [[$inst findITerm Y] getNet]]] == 1} {
            lappend found $inst
        }
    }
    return $found
}
set removed 0
foreach inst [tree_repeaters] {
    set output [[$inst findITerm Y] getNet]
    set load [lindex [tree_loads $output] 0]
    set input [[$inst findITerm A] getNet]
    $load disconnect
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    $load connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
foreach inst [$block getInsts] {
    if {![trunk_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    set loads [tree_loads $output]
    if {[llength $loads] != 1 || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set load [lindex $loads 0]
    $load disconnect
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    $load connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}

# clk_d4's gate tree without its leaf level
# Below the level-0 buffer of a divided gate tree the builder set leaf
# buffers and then the clock gates, one stage more than the register tree
# beside it has. In clk_d4's gate tree (one level-0 buffer, two leaf
# buffers) each leaf buffer is taken out and its gates hang on the net
# that fed it; the split below gives crowded nets copies of their driver.
# On the tree stage this took clk_d4's mean insertion from 356.5 ps to
# 344.4 ps (trials cts-13k and cts-13h, runs/cts-13.rst). In clk_d2's gate
# tree, whose leaves each drive six to eight gates farther apart, the same
# edit took its latest insertion from 410.3 ps to 416.0 ps, and that
# tree keeps its leaf buffers.
set lifted 0
foreach tree {d4} {
    set top [$block findInst clkbuf_0_${tree}_clock]
    if {$top eq "NULL"} continue
    set pending [list [[$top findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [tree_loads $net] {
            set inst [$iterm getInst]
            if {![string match clkbuf_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {![string match clkbuf_leaf* [$inst getName]]} {
                lappend pending $output
                continue
            }
            foreach load [tree_loads $output] {
                set load_inst [$load getInst]
                if {[string match clkload* [$load_inst getName]]} {
                    odb::dbInst_destroy $load_inst
                    continue
                }
                $load disconnect
                $load connect $net
            }
            $iterm disconnect
            [$inst findITerm Y] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr lifted
        }
    }
}
puts "divided gate trees: $lifted leaf buffers taken out"

# Long or crowded tree nets split among copies of their driver
proc split_loads {loads} {
    global clone_loads clone_span dbu
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || $width + $height < 20 * $dbu
        || ([llength $loads] <= $clone_loads && $width + $height <= $clone_span)} {
        return [list $loads]
    }
    set keyed {}
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list $iterm [expr {$width >= $height ? $x : $y}]]
    }
    set sorted [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
                   [split_loads [lrange $sorted $half end]]]
}

# Moves loads to a new net driven by a new buffer of the given master, fed
# from input, at the given location (database units).
proc hang_loads {loads master input name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [regsub {^clkbuf} $name clknet]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc loads_middle {loads} {
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
}

set split_nets 0
set clones 0
set wire_buffers [lmap inst [tree_buffers] {expr {[builder_repeater $inst] ? $inst : [continue]}}]
foreach inst [concat [$block getInsts] $wire_buffers] {
    if {!([trunk_buffer $inst] && ![string match clkbuf_0_* [$inst getName]]) && $inst ni $wire_buffers} continue
    set parts [split_loads [tree_loads [[$inst findITerm Y] getNet]]]
    if {[llength $parts] < 2} continue
    lassign [$inst getLocation] x0 y0
    set input [[$inst findITerm A] getNet]
    foreach part [lrange $parts 1 end] {
        lassign [loads_middle $part] x y
        hang_loads $part [$inst getMaster] $input clkbuf_clone_$clones [expr {($x0 + $x) / 2}] [expr {($y0 + $y) / 2}]
        incr clones
    }
    incr split_nets
}

# Flops on trunk nets
set trunk_flops 0
set trunk_nets 0
set flop_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {![trunk_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    set flops {}
    set branches 0
    foreach iterm [tree_loads $output] {
        set load_name [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(DFF|SDF)} $load_name]} {
            lappend flops $iterm
        } elseif {[regexp {^(clkbuf_|ICG)} [[$iterm getInst] getName]] || [string match ICG* $load_name]} {
            incr branches
        }
    }
    # A net that drives flops and no tree buffer or gate is a leaf net
    # (the builder's last H-tree level, where a tree has too few sinks to
    # be clustered, as clk_d2 and clk_d4 have): no stage is added there.
    if {![llength $flops] || !$branches} continue
    hang_loads $flops $flop_buffer $output clkbuf_trunk_$trunk_nets {*}[loads_middle $flops]
    incr trunk_nets
    incr trunk_flops [llength $flops]
}

# Level-0 buffers and the clk_core port buffer
set strong [$db findMaster BUFx24_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[string match clkbuf_0_* [$inst getName]]} {
        $inst swapMaster $strong
    }
}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster BUFx6f_ASAP7_75t_SL]
    }
}
global_connect
detailed_placement
puts "trunk edits: $removed repeaters removed, $split_nets nets split over $clones driver copies, $trunk_flops flops on $trunk_nets trunk nets buffered"

# ----------------------------------------------------------------------------
# Divider and macros back on the trees
# ----------------------------------------------------------------------------
set root_net [[$core_mux findITerm Y] getNet]
foreach flop $divider_flops {
    [$flop findITerm CLK] connect $root_net
}

# Leaf buffers of one tree: buffers that drive flops. Those that drive only
# clock gates stand a gate delay earlier and are left out.
proc leaf_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            set leaf 0
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
                    set leaf 1
                }
            }
            if {$leaf} {
                lappend found $inst
            } else {
                lappend pending $output
            }
        }
    }
    return $found
}

# Each macro gets a buffer of its own, fed from the net of the leaf buffer
# whose driver lies nearest its clock pin, so its clock passes as many
# stages as the flops around it. The buffer is a BUFx16f: on cts-14 it took
# the nearest leaf's master, a BUFx4, which drove the frame buffer's clock
# pin and 28 um of wire at 91 ps of slew, and that pin was clk_core's latest
# (375.7 ps at SS, placement parasitics).
#
# A feed driver farther than 40 um away gets a second buffer halfway, so
# neither the pin nor the buffer's input sees the whole wire. On signoff-9
# one buffer at the pin saw 210 ps of slew at its input (fast corner), and
# on cts-18 one buffer halfway drove 89 um to the frame buffer's pin, which
# read 164.3 ps of slew and 414.2 ps of insertion at SS.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set core_leaves [leaf_buffers [[[dict get $root_buffers core] findITerm Y] getNet]]
foreach inst $macros {
    lassign [center_of [$inst findITerm clk]] pin_x pin_y
    set nearest ""
    set best 0
    foreach leaf $core_leaves {
        set driver [driver_of [[$leaf findITerm A] getNet]]
        if {$driver eq ""} continue
        lassign [center_of [$driver findITerm Y]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set nearest_driver $driver
            set best $distance
            set driver_x $x
            set driver_y $y
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set name [regsub -all {\.} [$inst getName] _]
    set level ""
    set far [expr {$best > 40 * $dbu}]
    if {$far} {
        # The second buffer costs a stage, so the pair takes the net one
        # tree level up, where the clock is a stage earlier.
        set upper [driver_of [[$nearest_driver findITerm A] getNet]]
        if {$upper ne "" && [regexp {^clkbuf} [$upper getName]]} {
            set feed [[$nearest_driver findITerm A] getNet]
            lassign [center_of [$upper findITerm Y]] driver_x driver_y
            set level ", one level up"
        }
    }
    puts [format "macro clock %s: feed driver %.1f um from the pin%s" [$inst getName] [expr {double($best) / $dbu}] $level]
    [$inst findITerm clk] connect $feed
    insert_buffer -net [$feed getName] -load_pins [list [$inst getName]/clk] \
        -buffer_cell BUFx16f_ASAP7_75t_SL \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
    if {$far} {
        set x [expr {($pin_x + $driver_x) / 2}]
        set y [expr {($pin_y + $driver_y) / 2}]
        set macro_buffer [driver_of [[$inst findITerm clk] getNet]]
        insert_buffer -net [$feed getName] -load_pins [list [$macro_buffer getName]/A] \
            -buffer_cell BUFx16f_ASAP7_75t_SL \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clkbuf_macro_feed_$name -net_name clknet_macro_feed_$name
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Propagated clocks and port budgets
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/cwm_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock pins below a net, through tree buffers, the builder's repeaters
# and clock gates (in trial cts-13l the repeaters stopped the walk, so
# that nothing under clk_d4's root repeater was checked for far sinks, and
# the clk_d4 reset synchroniser's first stage hung 135 um from its buffer
# with 132.8 ps of slew at its clock pin). With
# gated_only, only pins behind a gate; with every_load, the pins of the
# buffers and gates too.
proc clock_sinks {net {gated_only 0} {every_load 0}} {
    set sinks {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net gated
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                lappend pending [list [[$inst findITerm GCLK] getNet] 1]
            } elseif {[regexp {^(clkbuf|clock_delay|clkload)} [$inst getName]] || [builder_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output $gated]
                }
            } elseif {!$gated_only || $gated} {
                lappend sinks $pin
                continue
            }
            if {$every_load} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

# Mean of the midway latency of a clock's rising edge, less the edge.
# The constraints are read again first, because after an edit of the tree
# the generated clocks can lose the latency of their source path.
proc mean_latency {pins} {
    read_sdc constraints/cwm_func.sdc
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                    lappend times [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
                }
            }
            $paths finish
        }
        if {[llength $times]} {
            set sum [expr {$sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------
# A few flops and tree buffers lie well away from the buffer that drives
# them, and their clock pin slew passes the limit. 100 ps at the slow
# corner keeps it near 60 ps at the typical one. Flops of one net get a
# buffer of their own beside them. A slow tree buffer input has its driver
# taken to BUFx24 instead, because another stage would delay its whole
# branch.
# A flop more than far_sink_distance from its driver is a far sink too,
# whatever the estimate: on route-5 the clk_d4 reset synchroniser's first
# stage hung 136 um from its level-1 buffer, and its clock pin slew was
# 151 ps at TT at sign-off, against 60.
set far_sink_distance [expr {round(60 * $dbu)}]
proc driver_distance {iterm} {
    lassign [center_of $iterm] x y
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            lassign [center_of $other] dx dy
            return [expr {abs($x - $dx) + abs($y - $dy)}]
        }
    }
    return 0
}
report_worst_slack -max
set far_sinks {}
set slow_drivers {}
foreach buffer [dict values $root_buffers] {
    foreach pin [clock_sinks [[$buffer findITerm Y] getNet] 0 1] {
        set iterm [sta::sta_to_db_pin $pin]
        set flop [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
        if {[get_property $pin slew_max] <= 100 && !($flop && [driver_distance $iterm] > $far_sink_distance)} continue
        if {$flop} {
            dict lappend far_sinks [[$iterm getNet] getName] $iterm
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match clkbuf* [[$driver getInst] getName]]} {
                dict set slow_drivers [[$driver getInst] getName] [$driver getInst]
            }
        }
    }
}
set far_index 0
dict for {net_name iterms} $far_sinks {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [center_of $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
    set names [lmap iterm $iterms {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -net $net_name -load_pins $names -buffer_cell BUFx8_ASAP7_75t_SL -location [list $x $y] \
        -buffer_name clkbuf_far_$far_index -net_name clknet_far_$far_index
    incr far_index
}
set strongest [$db findMaster BUFx24_ASAP7_75t_SL]
foreach driver [dict values $slow_drivers] {
    $driver swapMaster $strongest
}
puts "far clock sinks: [llength [concat {*}[dict values $far_sinks]]] on $far_index buffers, [dict size $slow_drivers] tree buffers taken to BUFx24"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Latency balance
# ----------------------------------------------------------------------------
# The builder leaves the gate tree of clk_core and its register tree apart
# by up to 40 ps. The earlier side gets a chain of BUFx2 beside its first
# load. One stage is measured and the chain is sized from it. A gap under
# pad_net_min is left to the leaf padding below: the first stage added
# 22.7 ps to every register of the register tree for a gap of 15.0 ps on
# cts-14 (trial cts-15c). The divided trees are balanced in
# flow/cts_balance.tcl, in a session of their own.
set pad_net_min 16.0
proc pad_net {net_name loads target_pins reference label} {
    global dbu pad_net_min
    set target [mean_latency $reference]
    set before [mean_latency $target_pins]
    set stages 0
    set wanted 1
    while {$stages < $wanted} {
        set block [ord::get_db_block]
        set anchor ""
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {[$iterm isInputSignal]} {
                set anchor [$iterm getInst]
            }
        }
        if {$stages == 0 && $target - $before < $pad_net_min} break
        if {[llength $loads]} {
            set anchor [$block findInst [file dirname [lindex $loads 0]]]
        }
        lassign [$anchor getLocation] x y
        set options [list -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_delay_${label}_$stages -net_name clock_delay_net_${label}_$stages]
        if {[llength $loads]} {
            lappend options -load_pins $loads
        }
        set buffer [sta::sta_to_db_inst [insert_buffer -net $net_name -buffer_cell BUFx2_ASAP7_75t_L {*}$options]]
        set net_name [[[$buffer findITerm Y] getNet] getName]
        set loads {}
        incr stages
        if {$stages == 1} {
            estimate_parasitics -placement
            set step [expr {max(1.0, [mean_latency $target_pins] - $before)}]
            set wanted [expr {max(1, round(($target - $before) / $step))}]
        }
    }
    estimate_parasitics -placement
    set line [format "%-10s %2d stages  mean %6.1f ps to %6.1f ps  against %6.1f ps" \
        $label $stages $before [mean_latency $target_pins] $target]
    puts "latency balance $line"
    set report [open $::out_dir/reports/balance.txt a]
    puts $report $line
    close $report
}

# Gate tree against register tree
file delete $out_dir/reports/balance.txt
set core_net [[[dict get $root_buffers core] findITerm Y] getNet]
set gated [clock_sinks $core_net 1]
set register_top ""
foreach iterm [$core_net getITerms] {
    if {[regexp {^clkbuf_(regs|0_.*_regs$)} [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        set register_top [$iterm getInst]
    }
}
if {$register_top eq ""} {
    error "no register-tree buffer on [$core_net getName]: the gate and register trees cannot be balanced"
}
set ungated [clock_sinks [[$register_top findITerm Y] getNet]]
if {[mean_latency $gated] > [mean_latency $ungated]} {
    pad_net [$core_net getName] [list [$register_top getName]/A] $ungated $gated core_regs
} else {
    set gate_top {}
    foreach iterm [$core_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $register_top} {
            lappend gate_top [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    pad_net [$core_net getName] $gate_top $gated $ungated core_gates
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early leaves of clk_core
# ----------------------------------------------------------------------------
# On cts-12 the clk_core registers that capture from clk_d2 sat at 260 ps
# to 310 ps, against clk_d2 registers at 320 ps to 370 ps that launch to
# them (midway latency, placement parasitics, slow corner): the divided
# trees start about 100 ps behind clk_core at their root buffers, and
# clk_core's leaves spread over 50 ps. The clk_core leaves, each the last
# tree buffer above a register or a clock gate, are lifted toward the late
# side: a leaf whose registers' mean latency lies below the tree's mean
# plus pad_above gets BUFx2 stages in front of it, at pad_stage each (at
# most three). pad_stage is what one stage added on average in trial
# cts-13e (155 leaves, 16 ps to 27 ps). No stage is added on the late side.
#
# A leaf that holds a register of a crossing with clk_d2 or clk_d4 gets as
# many stages as it takes to pass the mark; any other leaf gets the nearest
# whole number of stages, so that it ends within half a stage of the mark.
# Passing the mark everywhere put up to a whole stage on leaves just below
# the mean, which became the latest: on route-11 clk_core's latest
# register (362.1 ps at SS, routed) sat behind a stage on a leaf that had
# been padded for a few picoseconds. A leaf that also drives tree buffers
# gets its stages at its own sinks, the first (nearest the sinks) of the
# leaf's own master, so that the subtree below it keeps its latency: on
# trial cts-15e two stages in front of such a leaf delayed a whole branch
# and made clk_core's latest pin (378.4 ps). Trials cts-15j and cts-15k
# (runs/cts-15.rst) took clk_core's latest pin from 375.7 to 350.6 ps and
# from 378.4 to 353.1 ps against the stage before these changes.
set pad_above 0.0
set pad_stage 21.0
proc midway_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                lappend times [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}
# The last tree buffer above a clock pin, through a clock gate.
proc leaf_of {iterm} {
    while {1} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set iterm [$driver findITerm CLK]
            continue
        }
        if {[regexp {^(clkbuf|clock_delay)} [$driver getName]]} {
            return $driver
        }
        return ""
    }
}
read_sdc constraints/cwm_func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
# The clk_core registers of the crossings, at up to twenty start points an
# endpoint, as the own clock check pairs them (scripts/check_clocks.tcl).
set cross_regs {}
foreach {launch capture side} {clk_d2 clk_core endpoint clk_d4 clk_core endpoint clk_core clk_d2 startpoint clk_core clk_d4 startpoint} {
    foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
        set pin [get_property $end $side]
        if {[sta::Pin_is_top_level_port $pin]} continue
        dict set cross_regs [get_full_name [$pin instance]] 1
    }
}
if {![dict size $cross_regs]} {
    error "no clk_core register of a crossing with clk_d2 or clk_d4 was found"
}
set leaf_sums {}
set cross_leaves {}
set all_sum 0.0
set all_count 0
foreach pin [clock_sinks $core_net] {
    set latency [midway_latency $pin]
    if {$latency eq ""} continue
    set all_sum [expr {$all_sum + $latency}]
    incr all_count
    set leaf [leaf_of [sta::sta_to_db_pin $pin]]
    if {$leaf eq ""} continue
    set key [$leaf getName]
    if {[dict exists $cross_regs [get_full_name [$pin instance]]]} {
        dict set cross_leaves $key 1
    }
    if {[dict exists $leaf_sums $key]} {
        lassign [dict get $leaf_sums $key] sum count
    } else {
        lassign {0.0 0} sum count
    }
    dict set leaf_sums $key [list [expr {$sum + $latency}] [expr {$count + 1}]]
}
if {!$all_count} {
    error "no clk_core register has a propagated latency: the early leaves cannot be found"
}
set core_mean [expr {$all_sum / $all_count}]
set padded_leaves 0
set pad_stages 0
set sink_padded 0
dict for {name sums} $leaf_sums {
    lassign $sums sum count
    set deficit [expr {$core_mean + $pad_above - $sum / $count}]
    if {[dict exists $cross_leaves $name]} {
        set stages [expr {min(3, int(ceil($deficit / $pad_stage)))}]
    } else {
        set stages [expr {min(3, int(round($deficit / $pad_stage)))}]
    }
    if {$stages < 1} continue
    set leaf [$block findInst $name]
    lassign [$leaf getLocation] x y
    set sinks {}
    set drives_tree 0
    foreach load [[[$leaf findITerm Y] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[regexp {^(clkbuf|clock_delay|clkload)} [$inst getName]] || [builder_repeater $inst]} {
            set drives_tree 1
        } else {
            lappend sinks [$inst getName]/[[$load getMTerm] getName]
        }
    }
    if {$drives_tree} {
        set net [[$leaf findITerm Y] getNet]
        set loads $sinks
        for {set stage 0} {$stage < $stages} {incr stage} {
            set cell [expr {$stage == 0 ? [[$leaf getMaster] getName] : "BUFx2_ASAP7_75t_L"}]
            set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -load_pins $loads \
                -buffer_cell $cell -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_delay_leaf_$pad_stages -net_name clock_delay_net_leaf_$pad_stages]]
            set loads [list [$buffer getName]/A]
            incr pad_stages
        }
        incr padded_leaves
        incr sink_padded
        continue
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -net [[[$leaf findITerm A] getNet] getName] -load_pins [list $name/A] \
            -buffer_cell BUFx2_ASAP7_75t_L -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_delay_leaf_$pad_stages -net_name clock_delay_net_leaf_$pad_stages
        incr pad_stages
    }
    incr padded_leaves
}
puts [format "early leaves: %d of %d clk_core leaves padded toward %.1f ps (mean %.1f ps) with %d stages; %d crossing leaves; %d padded at their sinks" \
    $padded_leaves [dict size $leaf_sums] [expr {$core_mean + $pad_above}] $core_mean $pad_stages \
    [dict size $cross_leaves] $sink_padded]
detailed_placement
estimate_parasitics -placement

report_clock_latency -digits 1 > $out_dir/reports/latency.txt
write_db $out_dir/tree.odb
