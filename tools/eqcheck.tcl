# Equivalence of the placed netlist with the RTL

set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set libs [list \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
set files [lmap file $::env(EQ_FILES) { file normalize $file }]
set parameters {}
foreach assignment [expr {[info exists ::env(EQ_PARAMETERS)] ? $::env(EQ_PARAMETERS) : ""}] {
    lappend parameters -G $assignment
}

# Work in the real build folder, since the checker refuses links
cd [exec realpath $::env(EQ_WORK)]
file delete -force eqcheck
file mkdir eqcheck

# Write the reference without the scan outputs
puts "Equivalence: writing the reference"
exec gatesyn ref --top hdma {*}[concat {*}[lmap lib $libs { list --lib $lib }]] \
    --remove-port scan_out --findings eqcheck/findings.txt -o eqcheck/ref.v \
    {*}$parameters {*}$files >@ stdout 2>@ stderr

# Loosen the x rule only where the RTL holds an x
# A read past the end of an array, for example, leaves the RTL's value open. The
# findings name each such place, and each is printed so that the looser pass is seen.
set golden_x free
set findings [open eqcheck/findings.txt]
while {[gets $findings line] >= 0} {
    if {[lindex $line 0] in {x undriven full_case parallel_case z}} {
        puts "Equivalence: the RTL leaves a value open: $line"
        set golden_x dont_care
    }
}
close $findings

# Copy the netlist without the scan outputs
# scan_out is only a wire in the copy; scan_en is held at 0 by the job.
puts "Equivalence: copying $::env(EQ_NETLIST) without scan_out"
set source [open $::env(EQ_NETLIST)]
set text [read $source]
close $source
if {![regsub {,\s*scan_out\)} $text ")" text] || ![regsub {\n\s*output (\[\d+:\d+\] )?scan_out;} $text "\n wire \\1scan_out;" text]} {
    puts stderr "Equivalence: scan_out not found in $::env(EQ_NETLIST)"
    exit 1
}
set copy [open eqcheck/netlist.v w]
puts -nonewline $copy $text
close $copy

# Write the job
set job [open eqcheck/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['eqcheck/ref.v', 'eqcheck/ref.v.boxes'\]"
puts $job "  - \['eqcheck/netlist.v', 'eqcheck/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'hdma'"
puts $job "verilog_design2_top: 'hdma'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'pclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['$::env(EQ_HINTS)'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'eqcheck/report.json'"
puts $job "log_file: 'eqcheck/eqcheck.log'"
close $job

# Run the check; only exit 0 is a pass
puts "Equivalence: checking"
set status [catch {exec eqcheck --config eqcheck/job.yaml >@ stdout 2>@ stderr} result options]
set code [expr {$status ? [lindex [dict get $options -errorcode] 2] : 0}]
if {$code ne "0"} {
    puts stderr "Equivalence: FAIL (exit $code)"
    exit 1
}
puts "Equivalence: PASS"
