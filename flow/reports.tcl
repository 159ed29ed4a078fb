# Clock and timing reports

# Read the slow arrival at every register clock pin of a clock
# SRAM clock pins are kept apart from the flops and the lockup latch.
proc sink_arrivals {clock} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        set name [get_full_name $pin]
        if {[string match *u_macro/* $name]} {
            lappend srams [list $name $arrival]
        } else {
            lappend registers [list $name $arrival]
        }
    }
    if {![llength $registers]} {
        utl::error FLW 50 "no clocked register found on $clock"
    }
    set values [lmap item $registers { lindex $item 1 }]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set all [concat $values [lmap item $srams { lindex $item 1 }]]
    return [dict create count [llength $values] mean [expr {$sum / [llength $values]}] \
        min [tcl::mathfunc::min {*}$values] max [tcl::mathfunc::max {*}$values] \
        skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
        insertion [tcl::mathfunc::max {*}$all] registers $registers srams $srams]
}

# Count the sinks of every net in a clock network, through buffers and gates
proc clock_net_fanouts {port} {
    set block [ord::get_db_block]
    set fanouts {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            incr sinks
            set inst [$term getInst]
            if {[[$inst getMaster] isBlock] || [$inst findITerm Q] ne "NULL"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
        lappend fanouts [list [$net getName] $sinks]
    }
    return $fanouts
}

# Write the clock figures: insertion, skew, SRAM lead and fanout
# With limits given, a clk tree over the specification's skew or insertion stops the stage.
proc report_clock_tree {file {limits {}}} {
    set report [open $file w]
    foreach clock {clk pclk} {
        set arrivals [sink_arrivals $clock]
        set mean [dict get $arrivals mean]
        set line [format "Clock: %s %d registers, arrival %.3f to %.3f ns, mean %.3f, insertion %.3f, skew %.3f over all sinks" \
            $clock [dict get $arrivals count] [dict get $arrivals min] [dict get $arrivals max] $mean \
            [dict get $arrivals insertion] [dict get $arrivals skew]]
        puts $line
        puts $report $line
        if {$clock eq "clk" && [llength $limits]} {
            lassign $limits skew_limit insertion_limit
            set clk_faults [expr {[dict get $arrivals skew] > $skew_limit || [dict get $arrivals insertion] > $insertion_limit}]
        }
        foreach item [lsort -index 0 [dict get $arrivals srams]] {
            lassign $item name arrival
            set line [format "Clock: %s SRAM pin %s at %.3f ns, %.3f ns ahead of the register mean" $clock $name $arrival [expr {$mean - $arrival}]]
            puts $line
            puts $report $line
        }
        set fanouts [clock_net_fanouts $clock]
        set largest [lindex [lsort -integer -index 1 -decreasing $fanouts] 0]
        set line [format "Clock: %s %d nets, largest fanout %d on %s" $clock [llength $fanouts] [lindex $largest 1] [lindex $largest 0]]
        puts $line
        puts $report $line
        foreach item [lsort -real -index 1 [dict get $arrivals registers]] {
            puts $report [format "%-80s %.3f" {*}$item]
        }
    }
    close $report
    report_clock_skew -digits 3
    report_clock_latency -digits 3
    if {[info exists clk_faults] && $clk_faults} {
        utl::error FLW 55 "clk skew or insertion over [join $limits { and }] ns"
    }
}

# Name the leaves that the late change extends, with their sinks
# A leaf over the limit stops the stage, since the late change adds 3 flops to it.
proc report_config_leaves {file} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        foreach pattern $::config_leaf_registers {
            if {[string match $pattern [$inst getName]]} {
                lappend nets [$clock getNet]
                break
            }
        }
    }
    if {![llength $nets]} {
        utl::error FLW 53 "no register matches the late change's leaf patterns"
    }
    set report [open $file w]
    set over 0
    foreach net [lsort -unique $nets] {
        set driver ""
        set sinks {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [[$term getInst] getName]
            } else {
                lappend sinks [string map {\\ {}} [[$term getInst] getName]]
            }
        }
        set line [format "Leaf: %s driven by %s, %d sinks" [$net getName] [string map {\\ {}} $driver] [llength $sinks]]
        puts $line
        puts $report $line
        foreach sink $sinks { puts $report "    $sink" }
        if {[llength $sinks] > $::config_leaf_size} { incr over }
    }
    close $report
    if {$over} {
        utl::error FLW 54 "$over leaves of the late change's registers hold over $::config_leaf_size sinks"
    }
}

# Report setup at the slow corner and hold at both
proc report_stage_timing {stage} {
    foreach {corner kind} {slow max fast min slow min} {
        puts "Timing: $corner [expr {$kind eq "max" ? "setup" : "hold"}]"
        report_checks -path_delay $kind -corner $corner -format slack_only
    }
    puts "Timing: both corners"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $::build/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $::build/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/${stage}_limits.rpt
    report_design_area
}
