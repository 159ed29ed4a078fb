# Clock gates left open in the idle window, every gated clock toggling with clk
# expect: idle standard-cell power

if {$window eq "idle"} {
    set clock_rate [expr {2.0 / [get_property [get_clocks clk] period]}]
    set opened 0
    foreach output [get_pins -hierarchical */GCLK] {
        set_power_activity -pins [get_pins -of_objects [get_nets -of_objects $output]] -density $clock_rate -duty 0.5
        incr opened
    }
    puts "Power: $opened gated clocks set to the rate of clk"
}
