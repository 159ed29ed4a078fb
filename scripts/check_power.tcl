# Idle standard-cell power against the workload

source scripts/read_layout.tcl
set check power
set share_limit 0.15
set scope activity_window/bench/dut

if {[catch {
    set work $::env(OWN_ACTIVITY)
    foreach name {load.vcd idle.vcd windows.txt} { need_file $check $work/$name }
    set def [read_layout $check typ_1p20V_25C]
    set parasitics [load_parasitics $check $def]
    set windows {}
    set handle [open $work/windows.txt]
    foreach {name value} [read $handle] { dict set windows $name $value }
    close $handle

    foreach window {load idle} {
        read_vcd -scope $scope $work/$window.vcd

        # Demand activity on nearly every pin
        with_output_to_variable annotation { report_activity_annotation }
        if {![regexp -line {^vcd\s+(\d+)$} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
            puts $annotation
            own_fail $check "activity annotation of the $window window not understood"
        }
        set coverage [expr {double($annotated) / max(1, $annotated + $unannotated)}]
        puts [format "Power: %s window %.1f to %.1f ns, %d pins annotated from %s, %d not (%.1f%%)" \
            $window [dict get $windows ${window}_start_ns] [dict get $windows ${window}_end_ns] \
            $annotated $work/$window.vcd $unannotated [expr {100 * $coverage}]]
        if {$coverage < 0.95} {
            own_fail $check "only [format %.1f [expr {100 * $coverage}]]% of pins have activity in the $window window"
        }

        # Apply a case from tests/cases, if one is named
        if {[info exists ::env(OWN_CASE)] && $::env(OWN_CASE) ne ""} {
            puts "Power: applying $::env(OWN_CASE) to the $window window"
            source $::env(OWN_CASE)
        }

        # Read the groups of the power report
        with_output_to_variable report { report_power -digits 6 }
        foreach group {Sequential Combinational Clock Macro Pad Total} {
            if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]
                || ![string is double -strict $total]} {
                puts $report
                own_fail $check "no $group row in the power report of the $window window"
            }
            dict set power $window $group $total
        }
        set cells [expr {[dict get $power $window Total] - [dict get $power $window Macro] - [dict get $power $window Pad]}]
        dict set power $window cells $cells
        puts [format "Power: %s window: cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW" \
            $window [expr {1e3 * $cells}] [expr {1e3 * [dict get $power $window Sequential]}] \
            [expr {1e3 * [dict get $power $window Combinational]}] [expr {1e3 * [dict get $power $window Clock]}] \
            [expr {1e3 * [dict get $power $window Macro]}]]
    }

    set load [dict get $power load cells]
    set idle [dict get $power idle cells]
    if {$load <= 0.0} {
        own_fail $check "no standard-cell power under load"
    }
    set share [expr {$idle / $load}]
    set figure [format "idle standard-cell power %.3f mW is %.1f%% of the workload's %.3f mW (at most %.0f%%), typical corner, parasitics %s" \
        [expr {1e3 * $idle}] [expr {100 * $share}] [expr {1e3 * $load}] [expr {100 * $share_limit}] $parasitics]
    if {$share > $share_limit} {
        own_fail $check $figure
    }
    puts "PASS $check: $figure"
} message]} {
    own_fail $check "stopped: $message"
}
exit 0
