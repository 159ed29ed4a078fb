# Every clock gate left open under load, each gated clock toggling with clk
# expect: load standard-cell power

if {$window eq "load"} {
    set clock_rate [expr {2.0 / [get_property [get_clocks clk] period]}]
    set opened 0
    foreach output [get_pins -hierarchical */GCLK] {
        set_power_activity -pins [get_pins -of_objects [get_nets -of_objects $output]] -density $clock_rate -duty 0.5
        incr opened
    }
    puts "Standby: $opened gated clocks set to the rate of clk"
}
