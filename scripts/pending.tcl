# Rows of signoff/pending for the project's own targets (keys without a colon)

# The reason listed for KEY, or "" when the row is not there
proc pending_reason {key} {
  set path [file join [file dirname [info script]] .. signoff pending]
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s+(.*\S)\s*$} $line -> name reason] && $name eq $key} {
      return $reason
    }
  }
  return ""
}

# A miss of a listed target is open, and a listed target that is met must
# lose its row, as signoff asks of its own rows.
proc target_verdict {check key met message} {
  set reason [pending_reason $key]
  if {$met && $reason eq ""} {
    puts "PASS $check: $message"
    exit 0
  }
  if {$met} {
    puts "FAIL $check: $message, but signoff/pending still lists $key"
    exit 1
  }
  if {$reason ne ""} {
    puts "OPEN $check: $message (signoff/pending: $key $reason)"
    exit 0
  }
  puts "FAIL $check: $message"
  exit 1
}
