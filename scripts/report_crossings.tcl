# ============================================================================
# report_crossings.tcl : slack and skew of every inter-domain path
# ============================================================================

# One corner a session, func mode. Limits can be tightened or loosened from
# the environment, as in CROSSING_LIMITS="skew=1".

source flow/settings.tcl
source flow/corners.tcl
source flow/reload_sdc.tcl
set_thread_count $threads

set database   $::env(CHECK_ODB)
set corner     [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set sdc        [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/cwm_func.sdc"}]
set report_dir [expr {[info exists ::env(CROSSING_DIR)] ? $::env(CROSSING_DIR) : "$build_dir/views"}]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set limits [dict create \
    skew  80 \
    slack 0]
if {[info exists ::env(CROSSING_LIMITS)]} {
    foreach item $::env(CROSSING_LIMITS) {
        lassign [split $item =] name value
        if {![dict exists $limits $name] || ![string is double -strict $value]} {
            error "CROSSING_LIMITS: $item names no limit of [dict keys $limits]"
        }
        dict set limits $name $value
    }
}

# Paths enumerated for each endpoint. One start point can give many paths
# through different pins, so a few endpoints fill the list, and the fan-in
# search below finds the start points that they leave out.
set paths_per_endpoint 1000

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
read_db $database
set ::clock_tree_built 1
load_corners $sdc $corner
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
# The port budgets take their reference pins from the clock arrivals when
# the SDC is read, so it is read again with the parasitics in.
reload_sdc $sdc
puts "CHECK $database, mode func, corner $corner, parasitics $parasitics"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each finding prints a key line, "KEY crossings/FIGURE/OBJECT/CORNER",
# that make signoff matches against tb/pending. A run key marks a clock
# whose crossings could not be measured, and no row waives it.
set findings {}
proc fail {message figure object} {
    global findings
    lappend findings "FAIL $message"
    puts "FAIL $message"
    puts "KEY crossings/$figure/$object/$::corner"
}

# A slack is held from below and a skew from above.
proc figure {name value unit limit key {below 0}} {
    set over [expr {$below ? $value < $limit : $value > $limit}]
    puts [format "FIGURE %-34s %9.1f %-3s limit %7.1f  %s" $name $value $unit $limit [expr {$over ? "FAIL" : "pass"}]]
    if {$over} {
        fail [format "%s %.1f %s, limit %.1f" $name $value $unit $limit] {*}$key
    }
}

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------
# Early and late arrival of a clock's rising edge at a pin, less the edge.
# A register's latency is midway between the two, as in the clock check,
# so the derates do not count as skew.
proc arrivals {pin clock} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
            if {$name ne $clock} continue
            set time [sta::time_sta_ui [$path arrival]]
            dict set found $side [expr {[dict exists $found $side] ? [tcl::mathfunc::$side $time [dict get $found $side]] : $time}]
        }
        $paths finish
    }
    if {[dict size $found] != 2} {
        return {}
    }
    set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
    return [list [expr {[dict get $found min] - $edge}] [expr {[dict get $found max] - $edge}]]
}

array set latency {}
proc pin_latency {pin clock} {
    global latency
    set key $clock,[get_full_name $pin]
    if {![info exists latency($key)]} {
        lassign [arrivals $pin $clock] early late
        set latency($key) [expr {$early eq "" ? "" : ($early + $late) / 2}]
    }
    return $latency($key)
}

# The clock pin of the register or macro that owns a pin. Ports and clock
# gates have none, because neither is a sink of the tree.
proc clock_pin_of {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return ""
    }
    set instance [$pin instance]
    if {[string match ICG* [[[sta::sta_to_db_inst $instance] getMaster] getName]]} {
        return ""
    }
    foreach name {CLK clk} {
        set clock_pin [$instance find_pin $name]
        if {$clock_pin ne "NULL"} {
            return $clock_pin
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Divided clock sources
# ----------------------------------------------------------------------------
# A divided clock's edge must leave its buffer after clk_core reaches the
# divider flop. If the generated clock's source pin lies on a branch that
# does not reach the divider, the timer starts the divided clock at 0 ps
# and every crossing below reads that much too early.
foreach clock {clk_d2 clk_d4} {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set inst [sta::sta_to_db_inst [$source instance]]
    while {$inst ne "" && ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set driver ""
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
        }
        set inst $driver
    }
    if {$inst eq ""} {
        fail "$clock: no divider flop found behind [get_full_name $source]" run $clock
        continue
    }
    set divider_clock [get_pins [$inst getName]/CLK]
    lassign [arrivals $divider_clock clk_core] divider_early divider_late
    lassign [arrivals $source $clock] source_early source_late
    if {$divider_early eq "" || $source_early eq ""} {
        fail "$clock: no propagated arrival at [$inst getName]/CLK or [get_full_name $source]" run $clock
        continue
    }
    puts [format "CHECK %-8s leaves %s at %.1f ps, clk_core reaches divider %s at %.1f ps" \
        $clock [get_full_name $source] $source_late [$inst getName] $divider_late]
    if {$source_late <= $divider_late} {
        fail "$clock starts ahead of its divider, so its generated clock has lost the source latency from clk_core" source $clock
    }
}

# ----------------------------------------------------------------------------
# Crossing paths
# ----------------------------------------------------------------------------
# For each pair of functional clocks, the worst setup and the worst hold
# path of every start point and endpoint. A row is one register (or port)
# and one endpoint pin. Register pairs get the skew of their clock pins,
# and paths from or to a port or a clock gate get none.
set clock_pairs {clk_core clk_d2 clk_d2 clk_core clk_core clk_d4 clk_d4 clk_core clk_d2 clk_d4 clk_d4 clk_d2}

proc start_name {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return [get_full_name $pin]
    }
    return [get_full_name [$pin instance]]
}

proc add_row {launch capture from to start endpoint} {
    global rows
    set key [list $start $endpoint]
    if {[dict exists $rows($launch,$capture) $key]} {
        return $key
    }
    set from_latency ""
    set to_latency ""
    set skew ""
    if {$from ne "" && $to ne ""} {
        set from_latency [pin_latency $from $launch]
        set to_latency [pin_latency $to $capture]
        if {$from_latency ne "" && $to_latency ne ""} {
            set skew [expr {$to_latency - $from_latency}]
        }
    }
    dict set rows($launch,$capture) $key [dict create setup "" hold "" \
        launch_latency $from_latency capture_latency $to_latency skew $skew]
    return $key
}

set unlisted 0
array set rows {}
foreach {launch capture} $clock_pairs {
    set rows($launch,$capture) {}
    set endpoints {}
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
            -group_path_count 100000000 -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint]
        foreach end $ends {
            if {![$end is_check] && ![$end is_output_delay]} continue
            set start_pin [get_property $end startpoint]
            set end_pin [get_property $end endpoint]
            set endpoint [get_full_name $end_pin]
            dict set endpoints $endpoint $end_pin
            set key [add_row $launch $capture [clock_pin_of $start_pin] [clock_pin_of $end_pin] \
                [start_name $start_pin] $endpoint]
            set slack [get_property $end slack]
            set old [dict get $rows($launch,$capture) $key $check]
            if {$old eq "" || $slack < $old} {
                dict set rows($launch,$capture) $key $check $slack
            }
        }
    }

    # Every launch register in an endpoint's fan-in gets its skew, even one
    # whose paths fell outside the enumeration. Its slack is then no worse
    # than the endpoint's worst, which is listed.
    set launch_pins {}
    foreach pin [all_registers -clock [get_clocks $launch] -clock_pins] {
        dict set launch_pins [get_full_name $pin] 1
    }
    dict for {endpoint end_pin} $endpoints {
        set to [clock_pin_of $end_pin]
        foreach start_pin [get_fanin -to $end_pin -startpoints_only -flat] {
            if {![dict exists $launch_pins [get_full_name $start_pin]]} continue
            set key [list [start_name $start_pin] $endpoint]
            if {[dict exists $rows($launch,$capture) $key]} continue
            add_row $launch $capture $start_pin $to [lindex $key 0] $endpoint
            incr unlisted
        }
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc value {number} {
    return [expr {$number eq "" ? "-" : [format %.1f $number]}]
}

set table [list [format "%-20s %9s %8s %10s %10s %10s %9s" "clock pair" endpoints pairs setup_wns hold_wns worst_skew unskewed]]
set sections {}
set total_endpoints 0
foreach {launch capture} $clock_pairs {
    set name "$launch to $capture"
    set endpoints {}
    set register_pairs 0
    set unskewed 0
    set worst_setup ""
    set worst_hold ""
    set worst_skew ""
    dict for {key row} $rows($launch,$capture) {
        dict set endpoints [lindex $key 1] 1
        set setup [dict get $row setup]
        set hold [dict get $row hold]
        set skew [dict get $row skew]
        if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
            set worst_setup $setup
        }
        if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
            set worst_hold $hold
        }
        if {$skew eq ""} {
            incr unskewed
        } else {
            incr register_pairs
            if {$worst_skew eq "" || abs($skew) > abs($worst_skew)} {
                set worst_skew $skew
            }
        }
    }
    incr total_endpoints [dict size $endpoints]
    lappend table [format "%-20s %9d %8d %10s %10s %10s %9d" $name [dict size $endpoints] $register_pairs \
        [value $worst_setup] [value $worst_hold] [value $worst_skew] $unskewed]
    if {![dict size $rows($launch,$capture)]} continue

    set tag ${launch}_to_${capture}
    if {$worst_setup ne ""} {
        figure ${tag}_setup_wns $worst_setup ps [dict get $limits slack] [list setup $tag] 1
    }
    if {$worst_hold ne ""} {
        figure ${tag}_hold_wns $worst_hold ps [dict get $limits slack] [list hold $tag] 1
    }
    if {$worst_skew ne ""} {
        figure ${tag}_skew [expr {abs($worst_skew)}] ps [dict get $limits skew] [list skew $tag]
    }

    lappend sections "" $name [string repeat - [string length $name]]
    lappend sections [format "%-48s %-56s %9s %9s %8s %8s %8s" startpoint endpoint setup hold launch capture skew]
    foreach key [lsort -index 0 [lsort -index 1 [dict keys $rows($launch,$capture)]]] {
        set row [dict get $rows($launch,$capture) $key]
        lappend sections [format "%-48s %-56s %9s %9s %8s %8s %8s" [lindex $key 0] [lindex $key 1] \
            [value [dict get $row setup]] [value [dict get $row hold]] \
            [value [dict get $row launch_latency]] [value [dict get $row capture_latency]] [value [dict get $row skew]]]
    }
}

if {!$total_endpoints} {
    fail "no path crosses between clk_core, clk_d2 and clk_d4" run paths
}
set incomplete 0
foreach {launch capture} $clock_pairs {
    dict for {key row} $rows($launch,$capture) {
        if {[dict get $row setup] eq "" || [dict get $row hold] eq ""} {
            incr incomplete
        }
    }
}
if {$incomplete} {
    puts "NOTE $incomplete rows lack a setup or a hold slack, $unlisted of them found only by fan-in"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The summary is short enough to quote in a run record. The listing repeats
# it and then gives every row, by clock pair and start point.
set verdict [expr {[llength $findings] ? "CROSSINGS FAIL [llength $findings] findings (func, $corner)" : "CROSSINGS PASS (func, $corner)"}]
set summary [list \
    "Inter-domain paths, func mode, $corner corner" \
    "Database $database, parasitics $parasitics" \
    "" \
    "Slack and skew are in ps. Skew is the capture clock pin's latency less the launch" \
    "clock pin's, each midway between its early and late arrival. Ports and clock gates" \
    "are no sinks of the tree, so their rows (unskewed) carry no skew. The limits are" \
    "[dict get $limits slack] ps of slack and [dict get $limits skew] ps of skew." \
    "" \
    {*}$table \
    "" \
    {*}$findings \
    $verdict]

file mkdir $report_dir
set file [open $report_dir/crossings_${corner}_summary.txt w]
puts $file [join $summary \n]
close $file
set file [open $report_dir/crossings_$corner.txt w]
puts $file [join [concat $summary $sections] \n]
close $file
foreach line $summary {
    puts "SUMMARY $line"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts $verdict
if {[llength $findings]} {
    exit 1
}
