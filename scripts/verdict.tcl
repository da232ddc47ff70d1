# Verdicts of the project's checks

set failures 0
set listed {}

# Read the open items of one check
# A row of the form 'PREFIX.NAME reason' lets that item miss, printed as OPEN; every other miss fails. The key
# has no colon, because sign-off keys its own rows as NAME:CHECK.
proc read_open_items {file prefix} {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^${prefix}\\.(\\S+)" $line -> key]} {
      lappend ::listed $key
    }
  }
  close $handle
}

proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } elseif {$name in $::listed} {
    puts "OPEN $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
