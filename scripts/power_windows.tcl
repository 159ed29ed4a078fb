# Activity windows of the power checks

set power_scope activity_window/bench/dut

# Read the bounds of the bench's load and idle windows
proc read_power_windows {check work} {
    foreach name {load.vcd idle.vcd windows.txt} { need_file $check $work/$name }
    set windows {}
    set handle [open $work/windows.txt]
    foreach {name value} [read $handle] { dict set windows $name $value }
    close $handle
    foreach window {load idle} {
        foreach bound {start end} {
            if {![dict exists $windows ${window}_${bound}_ns]} {
                own_fail $check "no ${window}_${bound}_ns in $work/windows.txt"
            }
        }
    }
    return $windows
}

# Annotate one window's VCD and demand activity on nearly every pin
proc read_power_window {check work windows window} {
    read_vcd -scope $::power_scope $work/$window.vcd
    with_output_to_variable annotation { report_activity_annotation }
    if {![regexp -line {^vcd\s+(\d+)$} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
        puts $annotation
        own_fail $check "activity annotation of the $window window not understood"
    }
    set coverage [expr {double($annotated) / max(1, $annotated + $unannotated)}]
    puts [format "%s: %s window %.1f to %.1f ns, %d pins annotated from %s, %d not (%.1f%%)" \
        [string totitle $check] $window [dict get $windows ${window}_start_ns] [dict get $windows ${window}_end_ns] \
        $annotated $work/$window.vcd $unannotated [expr {100 * $coverage}]]
    if {$coverage < 0.95} {
        own_fail $check "only [format %.1f [expr {100 * $coverage}]]% of pins have activity in the $window window"
    }
}

# Read the groups of the power report, in watts
proc power_groups {check window} {
    with_output_to_variable report { report_power -digits 6 }
    set groups {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]
            || ![string is double -strict $total]} {
            puts $report
            own_fail $check "no $group row in the power report of the $window window"
        }
        dict set groups $group $total
    }
    dict set groups cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
    return $groups
}

# Use the thread count of the caller, where one is given
proc own_threads {} {
    if {[info exists ::env(OWN_THREADS)] && $::env(OWN_THREADS) ne ""} {
        set_thread_count $::env(OWN_THREADS)
    }
}
