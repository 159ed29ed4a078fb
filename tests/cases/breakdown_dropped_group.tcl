# The flops left out of the idle window's sum
# expect: ^FAIL breakdown: idle window: groups add up to

if {$case_step eq "window" && $window eq "idle"} {
    dict set power idle flops 0.0
}
