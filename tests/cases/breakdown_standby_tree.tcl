# A root gate behind the root buffer, and the registers of one configuration
# leaf moved to an always-on buffer ahead of it
# status: 0
# expect: ^clk root gate +1 
# expect: ^clk always-on branch +1 
# expect: ^clk root buffer, trunk and taps +9 
# expect: ^PASS breakdown: load window

if {$case_step eq "layout"} {
    set block [ord::get_db_block]
    set root_net [[[$block findInst clock_trunk_0] findITerm A] getNet]

    # Put the gate between the root buffer and the first trunk buffer
    set gated [odb::dbNet_create $block standby_gated_clk]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_slgcp_1] u_standby_gate.u_cell]
    [$gate findITerm CLK] connect $root_net
    [$gate findITerm GCLK] connect $gated
    [[$block findInst clock_trunk_0] findITerm A] disconnect
    [[$block findInst clock_trunk_0] findITerm A] connect $gated

    # Hang the first configuration leaf's registers on a buffer off the root
    set leaf_net [[[$block findInst config_leaf_0] findITerm X] getNet]
    set branch [odb::dbNet_create $block always_on_clk]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] always_on_buffer]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $branch
    set moved 0
    foreach term [$leaf_net getITerms] {
        if {[$term isInputSignal]} {
            $term disconnect
            $term connect $branch
            incr moved
        }
    }
    puts "Breakdown: u_standby_gate ahead of clock_trunk_0, $moved registers moved to always_on_buffer"
}
