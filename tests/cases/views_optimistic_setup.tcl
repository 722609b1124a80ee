# Deliberate bad input for check_views: the setup arc of pcs_sym[0] in the SS timing model is 20 ps too small
# LIB=FILE openroad -exit -no_init tests/cases/views_optimistic_setup.tcl damages FILE in place

set path $::env(LIB)
set file [open $path]
set lines [split [read $file] \n]
close $file

set pin ""
set type ""
set changed 0
set kept {}
foreach line $lines {
  regexp {^\s*pin\("(.+)"\)} $line -> pin
  regexp {timing_type : (\w+);} $line -> type
  if {$pin eq "pcs_sym\[0\]" && $type eq "setup_rising" && [regexp {^(\s*)values\("(\S+)"\);} $line -> indent value]} {
    set line [format {%svalues("%.5f");} $indent [expr {$value - 20.0}]]
    incr changed
  }
  lappend kept $line
}
if {$changed != 2} {
  puts "no setup arc of pcs_sym\[0\] in $path"
  exit 1
}

set file [open $path w]
puts -nonewline $file [join $kept \n]
close $file
