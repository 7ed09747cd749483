# Copy of the pointwise issue logic that reads the activation FIFO's
# available flag only while a projection or SE phase runs:
# tclsh gated_issue.tcl IN OUT
lassign $argv source target

set in [open $source]
set text [read $in]
close $in

set port {input  logic         act_available,}
set at [string first $port $text]
if {$at < 0} {
  puts stderr "no act_available port in $source"
  exit 1
}
set head [string range $text 0 [expr {$at + [string length $port] - 1}]]
set body [string range $text [expr {$at + [string length $port]}] end]

set reads [regsub -all {\mact_available\M} $body {(act_available \&\& (run_proj || run_se))} body]
if {$reads == 0} {
  puts stderr "no read of act_available in $source"
  exit 1
}

set out [open $target w]
puts -nonewline $out $head$body
close $out
