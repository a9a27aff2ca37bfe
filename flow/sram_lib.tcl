lassign $argv source target
set in [open $source]
set text [read $in]
close $in

# Internal and leakage power are dropped and timing is kept. Sign-off adds the specified power of each SRAM as
# macro power, which is its whole power, so the kit's own figures would count it twice.
set out {}
set depth 0
set skip_depth -1
foreach line [split $text \n] {
  if {$skip_depth < 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
    set skip_depth $depth
  }
  if {$skip_depth < 0 && [regexp {^(\s*)cell_leakage_power\s*:} $line -> indent]} {
    set line "${indent}cell_leakage_power : 0;"
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$skip_depth >= 0} {
    if {$depth == $skip_depth} { set skip_depth -1 }
    continue
  }
  lappend out $line
}

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle [join $out \n]
close $handle
