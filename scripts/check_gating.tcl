# Share of flops behind clock gates

source scripts/read_layout.tcl
set check gating
set share_limit 0.90

if {[catch {
    set netlist [expr {[info exists ::env(DESIGN_NETLIST)] ? $::env(DESIGN_NETLIST) : ""}]
    need_file $check $netlist
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lib $slow_libs { read_liberty $lib }
    read_verilog $netlist
    link_design hdma
    set block [ord::get_db_block]
    puts "Gating: read $netlist, [llength [$block getInsts]] instances"

    # Apply a case from tests/cases, if one is named
    if {[info exists ::env(OWN_CASE)] && $::env(OWN_CASE) ne ""} {
        puts "Gating: applying $::env(OWN_CASE)"
        source $::env(OWN_CASE)
    }

    # Follow a clock net back to its port, noting any clock gate on the way
    # Each net is judged once, since the flops of one branch share their nets.
    set verdicts {}
    proc clock_origin {net} {
        set name [$net getName]
        if {[dict exists $::verdicts $name]} {
            return [dict get $::verdicts $name]
        }
        dict set ::verdicts $name [list "a loop" 0]
        set result ""
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { set result [list [$term getName] 0] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$result eq "" && $driver eq ""} {
            set result [list undriven 0]
        }
        if {$result eq ""} {
            set inst [$driver getInst]
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
            }
            if {[$inst findITerm GCLK] ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
                set upstream [[$inst findITerm CLK] getNet]
                set gated 1
            } elseif {[llength $inputs] == 1} {
                set upstream [[lindex $inputs 0] getNet]
                set gated 0
            } else {
                set upstream NULL
                set result [list "logic at [$inst getName]" 0]
            }
            if {$upstream ne "NULL"} {
                lassign [clock_origin $upstream] origin behind_gate
                set result [list $origin [expr {$gated || $behind_gate}]]
            } elseif {$result eq ""} {
                set result [list "an open clock input at [$inst getName]" 0]
            }
        }
        dict set ::verdicts $name $result
        return $result
    }

    # Judge every edge-triggered register
    set flops 0
    set gated 0
    set by_clock {}
    set open_units {}
    foreach cell [all_registers -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} {
            own_fail $check "[get_full_name $cell] is not in the database"
        }
        if {[[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            own_fail $check "[get_full_name $cell] has no connected CLK pin"
        }
        lassign [clock_origin [$clock_pin getNet]] origin behind_gate
        incr flops
        dict incr by_clock "$origin [expr {$behind_gate ? {gated} : {free}}]"
        if {$behind_gate} {
            incr gated
        } else {
            dict incr open_units [lindex [split [get_full_name $cell] .] 0]
        }
    }
    if {$flops == 0} {
        own_fail $check "no flops found in $netlist"
    }
    dict for {key count} $by_clock { puts "  $key: $count flops" }
    puts "Gating: flops on free clocks by unit: [lsort -stride 2 -index 1 -integer -decreasing $open_units]"

    set share [expr {double($gated) / $flops}]
    set figure [format "%d of %d flops behind clock gates, %.1f%% (at least %.0f%%)" $gated $flops [expr {100 * $share}] [expr {100 * $share_limit}]]
    foreach key [dict keys $by_clock] {
        if {[lindex $key 0] ni {clk pclk}} {
            own_fail $check "$figure; [dict get $by_clock $key] flops traced to [lrange $key 0 end-1], not to a clock port"
        }
    }
    if {$share < $share_limit} {
        own_fail $check $figure
    }
    puts "PASS $check: $figure"
} message]} {
    own_fail $check "stopped: $message"
}
exit 0
