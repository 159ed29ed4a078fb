# Timing of the one-cycle loops

source flow/common.tcl
set stage [expr {[info exists ::env(LOOP_STAGE)] ? $::env(LOOP_STAGE) : "7_detail_place"}]
open_stage $stage
estimate_parasitics -placement

# Report the worst path that starts and ends inside each loop
set loops {
    "packer pointer" u_lane*.u_compressor.u_packer.*
    "credit and grant" u_scheduler.credit_*
    "same-word forward" u_lane*.u_accumulator.*
}
set report [open $build/${stage}_loops.rpt w]
foreach {loop pattern} $loops {
    set registers [get_cells -quiet $pattern -filter "is_sequential == true"]
    if {![llength $registers]} {
        utl::error FLW 40 "no registers match $pattern for the $loop loop"
    }
    set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        utl::error FLW 41 "no timed path inside $pattern for the $loop loop"
    }
    set path [lindex $paths 0]
    set line [format "%-18s %-40s slack %7.3f ns  from %s to %s" $loop $pattern \
        [expr {[$path slack] * 1e9}] [get_full_name [[$path startpoint] instance]] [get_full_name [[$path endpoint] instance]]]
    puts "Loops: $line"
    puts $report $line
}
close $report
