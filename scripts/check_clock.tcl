# Clock skew and insertion delay

source scripts/read_layout.tcl
set check clock
set skew_limit 0.6
set insertion_limit 2.7
set port_window 0.3

if {[catch {
    set def [read_layout $check slow_1p08V_125C]
    set block [ord::get_db_block]

    # Apply a case from tests/cases, if one is named
    if {[info exists ::env(OWN_CASE)] && $::env(OWN_CASE) ne ""} {
        puts "Clock: applying $::env(OWN_CASE)"
        source $::env(OWN_CASE)
    }

    # Collect the clk sinks that timing knows
    set sinks {}
    foreach pin [all_registers -clock clk -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    if {![dict size $sinks]} {
        own_fail $check "no register is clocked by clk"
    }

    # Take delay cells for buffers where a root gate stands at the port
    # The standby revision's always-on branch starts with a stem of delay
    # cells, and no other design has one on its clock.
    set buffer_cells {^sg13g2_(buf|inv)}
    set root_gates {}
    foreach inst [$block getInsts] {
        if {[string match u_standby_gate* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} { lappend root_gates $inst }
    }
    if {[llength $root_gates]} {
        set buffer_cells {^sg13g2_(buf|inv|dlygate)}
    }

    # Trace the clk network from its port through buffers and clock gates
    set port [$block findBTerm clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        own_fail $check "no clk port"
    }
    # Each pending net carries whether a buffer lies between it and the port.
    set pending [list [list [$port getNet] 0]]
    set visited {}
    set reached 0
    set unbuffered 0
    set gates 0
    set buffers 0
    set dummies 0
    set others {}
    set widest 0
    while {[llength $pending]} {
        lassign [lindex $pending 0] net buffered
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        set loads 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            incr loads
            set inst [$term getInst]
            set name [string map {\\ {}} "[$inst getName]/[[$term getMTerm] getName]"]
            if {[dict exists $sinks $name]} {
                incr reached
                if {!$buffered} { incr unbuffered }
                continue
            }
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs [$other getNet] }
            }
            if {![llength $outputs]} {
                incr dummies
                continue
            }
            if {[$inst findITerm GCLK] ne "NULL" && [[$term getMTerm] getName] eq "CLK"} {
                incr gates
                lappend pending [list [lindex $outputs 0] $buffered]
            } elseif {[llength $outputs] == 1 && [regexp $buffer_cells [[$inst getMaster] getName]]} {
                incr buffers
                lappend pending [list [lindex $outputs 0] 1]
            } else {
                lappend others $name
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts "Clock: clk reaches $reached of [dict size $sinks] sinks through $gates clock gates and $buffers buffers, $unbuffered sinks with no buffer on the way, largest fanout $widest, $dummies dummy loads"
    if {[llength $others]} {
        puts "Clock: clk also enters [llength $others] other pins, such as [lindex $others 0]"
    }

    # Stop where no tree exists
    # A placed design has ideal clocks, and its arrivals would mean nothing.
    if {$buffers == 0 || $unbuffered > 0.01 * [dict size $sinks]} {
        own_fail $check "no clock tree in $def: $unbuffered of $reached sinks get clk through clock gates alone, $buffers buffers in all"
    }
    if {$reached != [dict size $sinks]} {
        own_fail $check "the trace from clk reaches $reached of [dict size $sinks] sinks"
    }

    # Time the tree at the slow corner with nominal delays
    load_parasitics $check $def
    set_propagated_clock [all_clocks]
    unset_timing_derate

    # Gather the arrival of the rising edge at every sink
    set flop_arrivals {}
    set sram_arrivals {}
    dict for {name pin} $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            own_fail $check "no clock arrival at $name"
        }
        if {[string match RM_IHPSG13_* [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]]} {
            lappend sram_arrivals [list $name $arrival]
        } else {
            lappend flop_arrivals [list $name $arrival]
        }
    }
    set flop_sorted [lsort -real -index 1 $flop_arrivals]
    set all_sorted [lsort -real -index 1 [concat $flop_arrivals $sram_arrivals]]
    lassign [lindex $flop_sorted 0] flop_first flop_earliest
    lassign [lindex $flop_sorted end] flop_last flop_latest
    lassign [lindex $all_sorted 0] first earliest
    lassign [lindex $all_sorted end] last latest
    set flop_mean 0.0
    foreach item $flop_arrivals { set flop_mean [expr {$flop_mean + [lindex $item 1]}] }
    set flop_mean [expr {$flop_mean / [llength $flop_arrivals]}]
    set skew [expr {$latest - $earliest}]

    puts [format "Clock: %d register clock pins from %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
        [llength $flop_arrivals] $flop_earliest $flop_latest $flop_mean [expr {$flop_latest - $flop_earliest}]]
    puts "  earliest $flop_first, latest $flop_last"
    puts [format "Clock: %d SRAM clock pins, apart" [llength $sram_arrivals]]
    foreach item [lsort -index 0 $sram_arrivals] {
        lassign $item name arrival
        puts [format "  %-40s %.3f ns, %+.3f ns from the register mean" $name $arrival [expr {$arrival - $flop_mean}]]
    }

    set faults {}

    if {$skew > $skew_limit} {
        lappend faults [format "skew %.3f ns over all clk sinks, from %s to %s, is over %.1f ns" $skew $first $last $skew_limit]
    }
    if {$latest > $insertion_limit} {
        lappend faults [format "insertion delay %.3f ns at %s is over %.1f ns" $latest $last $insertion_limit]
    }
    # Hold the port registers of the always-on branch to the early side of the mean
    # Where a root gate stands, the port budgets count from the register mean
    # and the port registers must arrive within 0.3 ns before it.
    if {[llength $root_gates]} {
        set gate_pin [get_pins [[lindex $root_gates 0] getName]/CLK]
        puts [format "Clock: root gate %s, clock at %.3f ns" [[lindex $root_gates 0] getName] [get_property $gate_pin arrival_max_rise]]
        set ports 0
        foreach item $flop_arrivals {
            lassign $item name arrival
            if {![regexp {u_intake\.port_|u_frame_ctrl\.port_sync|u_scheduler\.credit_port} $name]} continue
            incr ports
            set offset [expr {$arrival - $flop_mean}]
            puts [format "  port register %-60s %.3f ns, %+.3f ns from the register mean" $name $arrival $offset]
            if {$offset > 0.0 || $offset < -$port_window} {
                lappend faults [format "port register %s arrives %+.3f ns from the register mean, outside %.1f ns on its early side" \
                    $name $offset $port_window]
            }
        }
        if {$ports == 0} {
            lappend faults "no port register found on the always-on branch"
        }
        puts "Clock: $ports port registers checked against the register mean"
    }
    set figure [format "skew %.3f ns over %d clk sinks (limit %.1f), insertion delay %.3f ns (limit %.1f), slow corner without derates" \
        $skew [llength $all_sorted] $skew_limit $latest $insertion_limit]
    if {[llength $faults]} {
        foreach fault $faults { puts "  $fault" }
        own_fail $check "$figure; [lindex $faults 0]"
    }
    puts "PASS $check: $figure"
} message]} {
    own_fail $check "stopped: $message"
}
exit 0
