# Copy of the activation source with one clear of the FIFO entry count lost:
# tclsh mutant_copy.tcl rst_n|init|flush module|shadow IN OUT
lassign $argv lost form source target

set clears {rst_n !rst_n init init flush flush}
if {![dict exists $clears $lost] || $form ni {module shadow}} {
  puts stderr "usage: mutant_copy.tcl rst_n|init|flush module|shadow IN OUT"
  exit 1
}
dict unset clears $lost
set kept [join [dict values $clears] " || "]

set in [open $source]
set text [read $in]
close $in

proc take {pattern} {
  upvar text text
  set count [regsub -all -line $pattern $text "" text]
  if {$count != 1} {
    puts stderr "expected one line matching '$pattern', found $count"
    exit 1
  }
}

# The concurrent assertion is dropped, since the property check's front end
# reads no SVA sequences.
take {^\s*assert property .*\n}

# module: the mutant itself, its count in a block of its own. shadow: the
# original with the mutant's count beside its own. The property check assumes
# reset in the first cycle and lets both counts power up alike, because the
# original may power up in any state that matches the mutant.
if {$form eq "module"} {
  take {^\s*count_q <= '0;\n}
  take {^\s*count_q <= count_q \+ 5'\(push\) - 5'\(pop\);\n}
  set count count_q
  set declaration ""
  set property ""
} else {
  set count count_mutant_q
  set declaration "  logic \[4:0\] count_mutant_q;\n\n"
  set property "
  (* keep *) logic proof_agrees;
  (* keep *) logic proof_started_q = 1'b0;
  (* keep *) logic proof_start;

  assign proof_agrees = count_mutant_q == count_q;
  assign proof_start = proof_started_q || !rst_n && proof_agrees;

  always_ff @(posedge clk) begin
    proof_started_q <= 1'b1;
  end
"
}

set block "  // COUNT OF THE MUTANT
$declaration  always_ff @(posedge clk) begin
    if ($kept) begin
      $count <= '0;
    end else begin
      $count <= $count + 5'(push) - 5'(pop);
    end
  end
$property
  // CHECKS"

set at [string first "  // CHECKS" $text]
if {$at < 0} {
  puts stderr "no CHECKS section in $source"
  exit 1
}
set text [string replace $text $at [expr {$at + 10}] $block]

set out [open $target w]
puts -nonewline $out $text
close $out
