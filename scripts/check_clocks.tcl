# ============================================================================
# check_clocks.tcl : insertion delay, skew and slew of the clock trees
# ============================================================================

# One corner and one mode a session, because with several corners loaded a
# generated clock's latency mixes them. Limits can be tightened or loosened
# from the environment, as in CLOCK_LIMITS="skew=10".

source flow/settings.tcl
source flow/corners.tcl
source flow/reload_sdc.tcl
set_thread_count $threads

set database $::env(CHECK_ODB)
set corner   [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set mode     [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The typical-corner limit on register clock pins is the sign-off rule for
# ASAP7. The SDC's own slew limit is read from the SDC below.
set limits [dict create \
    insertion_core    350 \
    insertion_divided 420 \
    skew              80 \
    crossing          80 \
    pin_slew_typical  60]
if {[info exists ::env(CLOCK_LIMITS)]} {
    foreach item $::env(CLOCK_LIMITS) {
        lassign [split $item =] name value
        if {![dict exists $limits $name] || ![string is double -strict $value]} {
            error "CLOCK_LIMITS: $item names no limit of [dict keys $limits]"
        }
        dict set limits $name $value
    }
}

# The SDC's max transition on the design or on clock paths binds the clock
# network too. Each call is recorded before it is passed on.
set sdc_slew_limit ""
rename ::set_max_transition ::clock_check_set_max_transition
proc ::set_max_transition {args} {
    global sdc_slew_limit
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    set limit [lindex $values 0]
    if {"-data_path" ni $args && ($sdc_slew_limit eq "" || $limit < $sdc_slew_limit)} {
        set sdc_slew_limit $limit
    }
    uplevel 1 [list ::clock_check_set_max_transition {*}$args]
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
read_db $database
set ::clock_tree_built 1
load_corners constraints/cwm_$mode.sdc $corner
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
reload_sdc constraints/cwm_$mode.sdc
puts "CHECK $database, mode $mode, corner $corner, parasitics $parasitics"

# Arrivals are read from the timing graph, which this brings up to date.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Divider flops sit ahead of the clk_core tree and clock gates inside it, so
# neither is a sink. Macro clock pins are.
set outside {}
foreach name {u_clocking.u_d2_buffer.u_cell u_clocking.u_d4_buffer.u_cell} {
    set inst [$block findInst $name]
    while {![string match DFF* [[$inst getMaster] getName]]} {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set inst $driver
    }
    lappend outside [$inst getName]
}

set sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst getName] in $outside || [string match ICG* [[$inst getMaster] getName]]} continue
        dict lappend sinks $name $pin
    }
}

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
# Early and late arrival of a clock's rising edge at a pin, less the edge.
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

# Each failing figure, and each clock-network pin over a slew limit, prints
# a key line that make signoff matches against tb/pending. A clock that
# reaches no sink gets a run key, which no row waives.
set failures 0
proc key {figure object} {
    puts "KEY check-clocks/$figure/$object/$::mode/$::corner"
}

proc figure {name value unit {limit ""} {key ""}} {
    global failures
    if {$limit eq ""} {
        puts [format "FIGURE %-34s %9.1f %-3s" $name $value $unit]
    } elseif {$value > $limit} {
        puts [format "FIGURE %-34s %9.1f %-3s limit %7.1f  FAIL" $name $value $unit $limit]
        if {$key ne ""} {
            key {*}$key
        }
        incr failures
    } else {
        puts [format "FIGURE %-34s %9.1f %-3s limit %7.1f  pass" $name $value $unit $limit]
    }
}

# Insertion delay is read from the late arrivals. For skew, the latency of
# a sink is midway between its early and late arrival, as for the port
# budgets, so the derates do not count as skew.
array set latency {}
dict for {clock pins} $sinks {
    set late {}
    set middle {}
    set first {}
    set last {}
    foreach pin $pins {
        set times [arrivals $pin $clock]
        if {![llength $times]} continue
        lassign $times early late_time
        set latency($clock,[get_full_name $pin]) [expr {($early + $late_time) / 2}]
        lappend late $late_time
        lappend middle [expr {($early + $late_time) / 2}]
        if {![llength $first] || $late_time < [lindex $first 0]} {
            set first [list $late_time [get_full_name $pin]]
        }
        if {![llength $last] || $late_time > [lindex $last 0]} {
            set last [list $late_time [get_full_name $pin]]
        }
    }
    if {![llength $late]} {
        puts "FAIL $clock reaches no sink with a propagated arrival"
        key run $clock
        incr failures
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set limit ""
    if {$mode eq "func"} {
        set limit [dict get $limits [expr {$clock eq "clk_core" ? "insertion_core" : "insertion_divided"}]]
    }
    puts [format "CHECK %-8s %6d sinks, earliest %s, latest %s" $clock [llength $late] [lindex $first 1] [lindex $last 1]]
    figure ${clock}_insertion_min [tcl::mathfunc::min {*}$late] ps
    figure ${clock}_insertion_mean $mean ps
    figure ${clock}_insertion_max [tcl::mathfunc::max {*}$late] ps $limit [list insertion $clock]
    set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
    figure ${clock}_skew $skew ps [expr {$mode eq "func" ? [dict get $limits skew] : ""}] [list skew $clock]
}

# ----------------------------------------------------------------------------
# Crossing pairs
# ----------------------------------------------------------------------------
# Every register pair with a path from one functional clock to another, at
# its worst twenty start points an endpoint.
proc pin_latency {pin clock} {
    global latency
    set key $clock,[get_full_name $pin]
    if {![info exists latency($key)]} {
        lassign [arrivals $pin $clock] early late
        set latency($key) [expr {$early eq "" ? "" : ($early + $late) / 2}]
    }
    return $latency($key)
}

# The clock pin of the register or macro that owns a pin; empty for a clock
# gate, which is no sink.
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

if {$mode eq "func"} {
    foreach {launch capture} {clk_core clk_d2 clk_d2 clk_core clk_core clk_d4 clk_d4 clk_core clk_d2 clk_d4 clk_d4 clk_d2} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint]
        set worst ""
        set pairs {}
        foreach end $ends {
            if {![$end is_check]} continue
            set from [clock_pin_of [get_property $end startpoint]]
            set to [clock_pin_of [get_property $end endpoint]]
            if {$from eq "" || $to eq ""} continue
            set pair [get_full_name $from]->[get_full_name $to]
            if {[dict exists $pairs $pair]} continue
            set from_latency [pin_latency $from $launch]
            set to_latency [pin_latency $to $capture]
            if {$from_latency eq "" || $to_latency eq ""} continue
            set skew [expr {abs($to_latency - $from_latency)}]
            dict set pairs $pair $skew
            if {$worst eq "" || $skew > [lindex $worst 0]} {
                set worst [list $skew $pair]
            }
        }
        if {![dict size $pairs]} continue
        puts [format "CHECK %s to %s: %d register pairs, worst %s" $launch $capture [dict size $pairs] [lindex $worst 1]]
        figure ${launch}_to_${capture}_skew [lindex $worst 0] ps [dict get $limits crossing] [list crossing ${launch}_to_${capture}]
    }
}

# ----------------------------------------------------------------------------
# Clock network slew
# ----------------------------------------------------------------------------
# Every pin from each clock source down to the register and macro clock
# pins, through buffers, muxes, dividers' clock pins and clock gates.
set network {}
set visited {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[sta::Pin_is_top_level_port $source]} {
            set net [[$block findBTerm [get_full_name $source]] getNet]
        } else {
            set net [[sta::sta_to_db_pin $source] getNet]
        }
        set pending [list $net]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $visited [$net getName]]} continue
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin_name [$inst getName]/[[$iterm getMTerm] getName]
                dict set network $pin_name 1
                if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        dict set network [$inst getName]/[[$output getMTerm] getName] 1
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
}

set pin_slew_limit [expr {$corner eq "typical" ? [dict get $limits pin_slew_typical] : ""}]
set worst_slew 0.0
set worst_pin ""
set worst_sink 0.0
set worst_sink_pin ""
set slew_over {}
set sink_over {}
foreach name [dict keys $network] {
    if {[string first / $name] < 0} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} continue
    set slew [get_property $pins slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
    }
    if {$sdc_slew_limit ne "" && $slew > $sdc_slew_limit} {
        lappend slew_over $name
    }
    set inst [sta::sta_to_db_inst [$pins instance]]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        if {$slew > $worst_sink} {
            set worst_sink $slew
            set worst_sink_pin $name
        }
        if {$pin_slew_limit ne "" && $slew > $pin_slew_limit} {
            lappend sink_over $name
        }
    }
}
puts "CHECK clock network: [dict size $network] pins, worst slew at $worst_pin, worst clock pin $worst_sink_pin"
figure clock_network_slew $worst_slew ps $sdc_slew_limit
figure clock_pin_slew $worst_sink ps $pin_slew_limit

# Slew keys by pin
foreach name $slew_over {
    key slew $name
}
foreach name $sink_over {
    key pin_slew $name
}

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------
# Printed for the record at this one corner. Sign-off judges slack.
foreach clock [lsort [dict keys $sinks]] {
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        set worst ""
        set tns 0.0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
            }
        }
        if {$worst ne ""} {
            figure ${clock}_${check}_wns $worst ps
            figure ${clock}_${check}_tns $tns ps
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "CLOCKS FAIL $failures figures over their limits ($mode, $corner)"
    exit 1
}
puts "CLOCKS PASS ($mode, $corner)"
