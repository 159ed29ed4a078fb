# Failing setup endpoints by class

source flow/common.tcl
set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "7_detail_place"}]
open_stage $stage {STA-3438}
if {[string match {[89]_*} $stage]} {
    set ::clock_tree_built 1
    read_constraints {STA-3438}
}
estimate_parasitics -placement

# Classes in order, the first that matches a path's start and end takes it
# A pattern of "port" matches a top-level port.
set classes {
    "SRAM read into read_word"        *u_macro                  *.read_word*
    "coder run_count to group_data"   *u_coder.run_count*       *u_coder.group_data*
    "packer pointer loop"             *u_packer.*               *u_packer.*
    "credit and grant loop"           u_scheduler.credit_*      u_scheduler.credit_*
    "same-word forward loop"          *u_accumulator.*          *u_accumulator.*
    "port paths, from an input"       port                      *
    "port paths, to an output"        *                         port
    "others"                          *                         *
}

proc point_name {point} {
    set pin [$point pin]
    if {[$pin is_top_level_port]} { return port }
    return [get_full_name [$pin instance]]
}

# Take every endpoint within 5% of the core period, and count those that fail
set period [get_property [get_clocks clk] period]
set near [expr {0.05 * $period}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $near]
set total 0
foreach {name start_pattern end_pattern} $classes {
    set count($name) 0
    set close($name) 0
    set worst($name) ""
    set examples($name) {}
}
foreach path $paths {
    set start [point_name [$path startpoint]]
    set end [point_name [$path endpoint]]
    set slack [expr {[$path slack] * 1e9}]
    foreach {name start_pattern end_pattern} $classes {
        set start_match [expr {$start_pattern eq "port" ? $start eq "port" : [string match $start_pattern $start]}]
        set end_match [expr {$end_pattern eq "port" ? $end eq "port" : [string match $end_pattern $end]}]
        if {!$start_match || !$end_match} continue
        incr close($name)
        if {$slack < 0} {
            incr count($name)
            incr total
        }
        if {$worst($name) eq "" || $slack < $worst($name)} { set worst($name) $slack }
        if {[llength $examples($name)] < 6} {
            lappend examples($name) [format "%7.3f  %s -> %s" $slack [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
        }
        break
    }
}

# Print the table, then a few endpoints of each class
puts [format "Classes: %d failing setup endpoints at %s, clk %.3f ns, slow corner, placement estimates" $total $stage $period]
puts [format "Classes: %-34s %6s %6s  %s" class failing "<[format %.2f $near]" worst]
foreach {name start_pattern end_pattern} $classes {
    puts [format "Classes: %-34s %6d %6d  worst %s" $name $count($name) $close($name) \
        [expr {$worst($name) eq "" ? "-" : [format "%.3f ns" $worst($name)]}]]
}
foreach {name start_pattern end_pattern} $classes {
    foreach line $examples($name) { puts "  $name: $line" }
}
