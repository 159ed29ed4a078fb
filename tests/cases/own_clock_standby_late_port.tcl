# Last buffer of the port group's trim swapped for a delay cell
# The port registers then arrive after the register mean, while skew and
# insertion stay within their limits.
# expect: outside 0.3 ns on its early side
set last ""
foreach inst [$block getInsts] {
    if {[string match always_on_ports_trim_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_2"} { set last $inst }
}
$last swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
puts "Clock: [$last getName] swapped for sg13g2_dlygate4sd1_1"
