# Equivalence job set-up

# arguments: job folder, netlist, hints folder, wall budget in seconds, threads
lassign $argv job_dir netlist hints budget threads
if {$threads eq ""} {
    puts stderr "usage: tclsh tools/eqcheck_prepare.tcl JOB_DIR NETLIST HINTS BUDGET_S THREADS"
    exit 2
}
set here [file dirname [file normalize [info script]]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# The checker refuses paths through links and inputs in its own folder, so
# every input is copied one folder below the job.
set inputs [file join $job_dir in]
file mkdir $inputs

# Take the scan outputs off the netlist. The reference leaves them out too,
# because the chains are not in the RTL.
puts "eq: $netlist without scan_out"
set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ");" $text]
if {$header_end < 0} {
    puts stderr "eq: no module header in $netlist"
    exit 1
}
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
set count [regsub {,\s*scan_out\s*(?=[,)])} $header {} header]
incr count [regsub {\moutput\s+\[15:0\]\s+scan_out\s*;} $body {wire [15:0] scan_out;} body]
if {$count != 2} {
    puts stderr "eq: expected scan_out once in the port list and once as an output, changed $count"
    exit 1
}
set copy [open [file join $inputs net.v] w]
puts -nonewline $copy $header$body
close $copy

# libraries
file copy -force $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib [file join $inputs cells.lib]
file copy -force $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib [file join $inputs sram.lib]

# hints of the synthesis run
file delete -force [file join $inputs hints]
file copy -force $hints [file join $inputs hints]

# job
set template [open [file join $here eqcheck.job.in]]
set job [string map [list @BUDGET@ $budget @THREADS@ $threads] [read $template]]
close $template
if {[string match *@* $job]} {
    puts stderr "eq: unfilled field in the job template"
    exit 1
}
set output [open [file join $job_dir job.yaml] w]
puts -nonewline $output $job
close $output
puts "eq: job written to [file join $job_dir job.yaml]"
