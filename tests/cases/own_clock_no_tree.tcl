# Clock tree taken out, every sink back on the net that fed its buffers
# expect: no clock tree

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
    }
    return NULL
}

# Collect the buffers and inverters below clk, through the clock gates
set pending [list [[$block findBTerm clk] getNet]]
set tree {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set output [output_net $inst]
        if {$output eq "NULL"} continue
        if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
            lappend tree $inst
            lappend pending $output
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            lappend pending $output
        }
    }
}

# Hang each buffer's loads on its input net and remove it
foreach inst $tree {
    set input [[$inst findITerm A] getNet]
    foreach term [[output_net $inst] getITerms] {
        if {[$term isInputSignal]} {
            $term disconnect
            $term connect $input
        }
    }
    odb::dbInst_destroy $inst
}
puts "Clock: [llength $tree] tree buffers and inverters taken out"
