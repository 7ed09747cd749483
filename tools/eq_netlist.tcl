# Copy of a netlist without the named output ports, for eqcheck, whose
# reference from the RTL lacks them: tclsh eq_netlist.tcl IN OUT PORT..
lassign $argv source target
set ports [lrange $argv 2 end]

set in [open $source]
set text [read $in]
close $in

foreach port $ports {
  set bits {(\[[0-9]+\])?}
  # Port list of the module header
  regsub "(\\(|,)\\s*${port}\\s*(,|\\))" $text {\1\2} text
  regsub {,\s*\)} $text ")" text
  regsub {\(\s*,} $text "(" text
  # Declaration, assignments and connections
  regsub -all -line "^\\s*output\\s*(\\\[\[^\]\]*\\\])?\\s*${port}\\s*;\\s*$" $text "" text
  regsub -all -line "^\\s*assign\\s+${port}${bits}\\s*=.*;\\s*$" $text "" text
  regsub -all "\\(\\s*${port}${bits}\\s*\\)" $text "()" text
}

set out [open $target w]
puts -nonewline $out $text
close $out
