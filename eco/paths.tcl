# Slack of the ECO's new paths, with the parasitics of a sign-off run, one corner and mode to a session
#
# Reads the ECO's final DEF with the kit's LEFs, the corner's Liberty views, the SPEF that sign-off extracted at that corner and
# the mode's constraints. It reports the worst setup and hold path to the D pins of the holding register and of
# the read-data register's bits 1 and 8, and through the output of every other spare cell that the ECO used, and
# writes one line a path to a table. Any missing input or a point without a path stops it with an error, but for
# hold at a point that only clk_reg reaches, which is written as none.
#
# Environment: LAYOUT_DEF, TECH_LEF, SC_LEF, ADDITIONAL_LEFS, CORNER_LIBS, SPEF, MODE_SDC, USED_SPARES (spares_used.csv), REPORT, TABLE, CORNER, MODE

foreach name {LAYOUT_DEF TECH_LEF SC_LEF CORNER_LIBS SPEF MODE_SDC USED_SPARES REPORT TABLE CORNER MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco paths: $name is not set"
  }
}
foreach name {LAYOUT_DEF SPEF MODE_SDC USED_SPARES} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "eco paths: $name $::env($name) is missing or empty"
  }
}

set_thread_count 4
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
suppress_message STA 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)
puts "Corner $::env(CORNER), mode $::env(MODE), parasitics $::env(SPEF)"

# Points: the holding register from the spare list, then the two read-data bits, then every used spare's output
set file [open $::env(USED_SPARES)]
set header [gets $file]
if {$header ne "cell,function,x_um,y_um,use"} {
  error "eco paths: unexpected header in $::env(USED_SPARES): $header"
}
set points {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] cell function x y use
  if {$function eq "SDFH"} {
    lappend points [list to "$cell/D" $use]
  } else {
    lappend points [list through "$cell/Y" $use]
  }
}
close $file
foreach bit {1 8} {
  lappend points [list to "u_csr.read_data\[$bit\]\$_DFF_P_/D" "read-data register, bit $bit"]
}
if {[llength $points] < 3} {
  error "eco paths: only [llength $points] points found"
}

# Count the drivers without parasitics (the tree builder's dummy loads drive nets without loads)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "eco paths: report_parasitic_annotation gave no count of unannotated drivers"
}
puts "Unannotated drivers in the block: $unannotated"

file delete $::env(REPORT)
set table [open $::env(TABLE) w]
puts $table "mode\tcorner\tpoint\tuse\tsetup_ps\thold_ps\tsetup_startpoint\tstart_clock"
foreach point $points {
  lassign $point kind name use
  # Brackets in the layout's names may stand escaped, so they match as wildcards, and the point must match one pin.
  set pin [get_pins [string map {[ ? ] ?} $name]]
  if {[llength $pin] != 1} {
    error "eco paths: no pin $name in the ECO layout"
  }
  foreach side {max min} {
    set paths [find_timing_paths -$kind $pin -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      # A point that only clk_reg's paths reach has no timed hold, since hold from clk_reg to clk_core is a false
      # path of the constraints; any other point without a path is an error.
      if {$side eq "min" && $clock eq "clk_reg"} {
        set slack(min) none
        continue
      }
      error "eco paths: no $side path $kind $name"
    }
    set path [lindex $paths 0]
    set slack($side) [format %.1f [get_property $path slack]]
    if {$side eq "max"} {
      set start [get_full_name [get_property $path startpoint]]
      set clock [get_name [get_property $path startpoint_clock]]
    }
    report_checks -$kind $pin -path_delay $side -digits 1 -fields {slew cap} >> $::env(REPORT)
  }
  puts $table "$::env(MODE)\t$::env(CORNER)\t$name\t$use\t$slack(max)\t$slack(min)\t$start\t$clock"
  puts [format "%-40s setup %8s ps  hold %8s ps  from %s (%s)" $name $slack(max) $slack(min) $start $clock]
}
close $table
