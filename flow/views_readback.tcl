set views $::env(VIEWS_DIR)
set readback $views/readback
set record $views/readback.txt
set failures 0

proc note {line} {
  global record
  puts $line
  set stream [open $record a]
  puts $stream $line
  close $stream
}

proc pass {message} {
  note "pass $message"
}

proc fail {message} {
  global failures
  incr failures
  note "FAIL $message"
}

proc finish {} {
  global failures
  if {$failures} {
    exit 1
  }
}

# a view that cannot be read stops its session with a failure
proc read_view {name command} {
  if {[catch {uplevel 1 $command} message]} {
    fail "$name cannot be read: [lindex [split $message \n] 0]"
    exit 1
  }
}
