# ============================================================================
# corners.tcl : slow and fast corners for the back-end stages
# ============================================================================

# BACK_BUILD moves the back-end stages to another build folder.
set back_build [expr {[info exists ::env(BACK_BUILD)] ? $::env(BACK_BUILD) : $build_dir}]
set kit_copy_dir $back_build/kit

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The macros have a typical view only, which both corners read. Their
# derate is set in the SDC.
proc load_corners {sdc {corners {slow fast}}} {
    global platform_dir macro_libs dont_use
    set views [dict create slow SS fast FF typical TT]
    define_corners {*}$corners
    source $platform_dir/liberty_suppressions.tcl
    foreach corner $corners {
        foreach lib [concat [corner_libs [dict get $views $corner]] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_sdc $sdc
    source $platform_dir/setRC.tcl

    # The platform's clock estimate is an average over M1 to M3 at 51 ohm/um.
    # Trunks and branches are routed on M5 and above, at 19 ohm/um.
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The platform keeps every xp cell out, the delay cells HB1xp67 to HB4xp67
# among them, so hold repair strung BUFx2 cells: cts-9 held 24,191 of them
# in 95,160 instances. On the same tree with the delay cells free for hold
# repair alone (cts-10) it held 15,651 hold cells (15,548 HB4xp67) in
# 86,620 instances, with hold +15.6 ps against +10.5 and setup +3.9 ps
# against +1.9 for clk_core (placement parasitics), and at global route
# the band below the maps, where the router's markers gather, held 2,240
# hold cells against 3,108 (runs/route-7.rst). The cells are barred again
# after each repair, so that setup and slew repair never pick them.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc repair_hold {margin args} {
    global hold_cells dont_use
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $dont_use
}

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------
# WNS, TNS and failing endpoints of each capture clock at one corner, from
# the worst path to every endpoint.
proc report_clock_slack {file side corner} {
    set report [open $file w]
    puts $report [format "%-10s %-6s %-5s %10s %12s %8s" clock corner check wns_ps tns_ps failing]
    foreach clock {clk_core clk_d2 clk_d4} {
        set ends [find_timing_paths -path_group $clock -path_delay $side -scenes $corner \
            -group_path_count 1000000 -endpoint_path_count 1]
        set worst ""
        set tns 0.0
        set failing 0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts $report [format "%-10s %-6s %-5s %10.1f %12.1f %8d" $clock $corner $check $worst $tns $failing]
    }
    close $report
}
