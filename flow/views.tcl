# Corner views for the hand-off sessions

# List the kit's Liberty files of one corner
# The flow's list is the slow corner's, and the other corners' files carry TT or FF in place of SS. The SRAM
# macros have one typical view, which serves every corner.
proc corner_libraries {corner} {
  set tags {ss _SS_ tt _TT_ ff _FF_}
  if {![dict exists $tags $corner]} {
    error "corner '$corner' is not one of [dict keys $tags]"
  }
  set libraries [lmap lib $::env(LIB_FILES) {string map [list _SS_ [dict get $tags $corner]] $lib}]
  foreach lib $libraries {
    if {![file readable $lib]} {
      error "Liberty file $lib can't be read"
    }
  }
  return $libraries
}
