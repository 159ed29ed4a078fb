# Standby power targets

source scripts/read_layout.tcl
source scripts/power_windows.tcl
own_threads
set check standby

# Targets of the standby revision, against the third revision's figures
set idle_limit 0.855e-3
set load_reference 12.625e-3
set load_margin 0.03

if {[catch {
    set work $::env(OWN_ACTIVITY)
    set windows [read_power_windows $check $work]
    set def [read_layout $check typ_1p20V_25C]
    set parasitics [load_parasitics $check $def]

    foreach window {load idle} {
        read_power_window $check $work $windows $window

        # Apply a case from tests/cases, if one is named
        if {[info exists ::env(OWN_CASE)] && $::env(OWN_CASE) ne ""} {
            puts "Standby: applying $::env(OWN_CASE) to the $window window"
            source $::env(OWN_CASE)
        }

        set groups [power_groups $check $window]
        dict set cells $window [dict get $groups cells]
        puts [format "Standby: %s window: cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW" \
            $window [expr {1e3 * [dict get $groups cells]}] [expr {1e3 * [dict get $groups Sequential]}] \
            [expr {1e3 * [dict get $groups Combinational]}] [expr {1e3 * [dict get $groups Clock]}] \
            [expr {1e3 * [dict get $groups Macro]}]]
    }

    # Hold each window to its target and report both before failing
    set load_limit [expr {$load_reference * (1.0 + $load_margin)}]
    set figures [list \
        idle [dict get $cells idle] $idle_limit [format "at most %.3f mW" [expr {1e3 * $idle_limit}]] \
        load [dict get $cells load] $load_limit [format "at most %.3f mW, %.0f%% above the third revision's %.3f mW" \
            [expr {1e3 * $load_limit}] [expr {100 * $load_margin}] [expr {1e3 * $load_reference}]]]
    set failed 0
    foreach {window value limit rule} $figures {
        if {$value <= 0.0} {
            own_fail $check "no standard-cell power in the $window window"
        }
        set figure [format "%s standard-cell power %.3f mW (%s), typical corner, parasitics %s" \
            $window [expr {1e3 * $value}] $rule $parasitics]
        if {$value > $limit} {
            puts "FAIL $check: $figure"
            set failed 1
        } else {
            puts "PASS $check: $figure"
        }
    }
    if {$failed} {
        exit 1
    }
} message]} {
    own_fail $check "stopped: $message"
}
exit 0
