# Equivalence of a unit with its mutant

set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set top $::env(EQ_TOP)
set parameters {}
foreach assignment [expr {[info exists ::env(EQ_PARAMETERS)] ? $::env(EQ_PARAMETERS) : ""}] {
    lappend parameters -G $assignment
}
set reference_files [lmap file $::env(EQ_REFERENCE_FILES) { file normalize $file }]
set mutant_files [lmap file $::env(EQ_MUTANT_FILES) { file normalize $file }]
set lib_options [concat {*}[lmap lib $libs { list --lib $lib }]]

# Work in the real folder, since the checker refuses links
file mkdir $::env(EQ_WORK)
cd [exec realpath $::env(EQ_WORK)]
file delete -force in stages out
file mkdir in/net stages out

proc run {label args} {
    if {[catch {exec {*}$args >@ stdout 2>@ stderr} message]} {
        puts stderr "Mutant equivalence: $label failed: $message"
        exit 3
    }
}

# Write the reference and synthesize the mutant
puts "Mutant equivalence: writing the reference of $top"
run reference gatesyn ref --top $top {*}$lib_options --ignore-assertions --findings in/findings.txt \
    -o in/reference.v {*}$parameters {*}$reference_files
puts "Mutant equivalence: synthesizing the mutant"
run synthesis gatesyn --top $top {*}$lib_options --ignore-assertions --same-polarity --threads 2 \
    --stages stages -o in/net/mutant.v {*}$parameters {*}$mutant_files

# Keep x strict unless the reference holds one
set golden_x free
set findings [open in/findings.txt]
while {[gets $findings line] >= 0} {
    if {[lindex $line 0] in {x undriven full_case parallel_case z}} {
        puts "Mutant equivalence: the reference leaves a value open: $line"
        set golden_x dont_care
    }
}
close $findings

# Write the job
# Mode reset starts both designs from the reset held for 4 ticks and then frees
# every input, the reset included.
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/net/mutant.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "mode: reset"
puts $job "reset: {reset_n: 0}"
puts $job "reset_cycles: 4"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
if {$::env(EQ_GATED)} {
    puts $job "constants: {scan_en: 0}"
    puts $job "clock_gates: as_enables"
}
puts $job "hints: \['stages'\]"
puts $job "threads: 2"
puts $job "budget_wall_s: $::env(EQ_BUDGET)"
puts $job "report_json: 'out/report.json'"
puts $job "log_file: 'out/eqcheck.log'"
puts $job "trace_vcd: 'out/trace.vcd'"
close $job

# Run the check and pass its verdict on
# The caller reads 0 as equivalent, 1 as a difference, 2 as no answer.
puts "Mutant equivalence: checking"
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
set code [expr {$status ? [lindex [dict get $options -errorcode] 2] : 0}]
switch -- $code {
    0 { puts "Mutant equivalence: EQUIVALENT"; exit 0 }
    1 { puts "Mutant equivalence: DIFFERENT, trace in out/trace.vcd"; exit 1 }
    2 { puts "Mutant equivalence: NO ANSWER"; exit 2 }
    default { puts stderr "Mutant equivalence: ERROR (exit $code)"; exit 3 }
}
