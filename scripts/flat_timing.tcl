source scripts/flat_session.tcl

# ANNOTATION
# A driver without parasitics counts only where its net has a load, such as scan_mode in a
# partition that leaves it unused.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    puts "FLAT unannotated $name"
    incr unannotated
  }
}
puts "FLAT annotation [lindex [regexp -inline {Found (\d+) partially} $annotation] 1] partial $unannotated missing"

# CLOCKING
# A register that no clock reaches would leave its paths out of every figure below.
with_output_to_variable clocking {
  check_setup -verbose -no_clock
}
puts $clocking
set unclocked [regexp -inline {There (?:is|are) (\d+) unclocked} $clocking]
puts "FLAT unclocked [expr {[llength $unclocked] ? [lindex $unclocked 1] : 0}]"

# SLACK
foreach {check side} {setup max hold min} {
  puts "FLAT $check wns [format %.1f [worst_slack -$side]] tns [format %.1f [total_negative_slack -$side]]"
}

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORT).setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORT).hold.rpt
foreach {check side} {setup max hold min} {
  foreach path [lrange [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] 0 4] {
    set slack [format %.1f [get_property $path slack]]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts "FLAT path $check $slack $from $to"
  }
}

# PATHS ACROSS PARTITION BOUNDARIES
# Paths start at a cell, never at a chip port, because the port paths are bound by the port
# delays and would crowd out every path between a partition and the top. Three paths to each
# endpoint are searched, so that one returning to its own partition does not hide the others.
set partitions {}
foreach {instance spef} $::env(FLAT_PARASITICS) {
  if {$instance ne "."} {
    lappend partitions $instance
  }
}
set boundary {}
set cells {}
foreach cell [get_cells *] {
  if {[get_full_name $cell] ni $partitions} {
    lappend cells $cell
  }
}
foreach instance $partitions {
  set boundary [concat $boundary [get_pins $instance/*]]
  set cells [concat $cells [get_cells $instance/*]]
}

proc owner {name partitions} {
  if {[string first / $name] < 0} {
    return port
  }
  set head [lindex [split $name /] 0]
  return [expr {$head in $partitions ? $head : "top"}]
}

set check $::env(FLAT_CROSSING)
set found {}
if {[llength $partitions]} {
  set found [find_timing_paths -from $cells -through $boundary -path_delay [dict get {setup max hold min} $check] \
    -group_path_count 200 -endpoint_path_count 3 -unique_paths_to_endpoint -sort_by_slack]
}
set kept {}
set ends {}
foreach path $found {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set from_owner [owner $from $partitions]
  set to_owner [owner $to $partitions]
  if {$from_owner eq $to_owner || $to_owner eq "port" || $to in $ends} {
    continue
  }
  lappend ends $to
  lappend kept $path
  puts "FLAT crossing $check [format %.1f [get_property $path slack]] $from_owner $to_owner $from $to"
  if {[llength $kept] == 5} {
    break
  }
}
puts "FLAT crossing $check done [llength $kept] of [llength $found]"
sta::redirect_file_begin $::env(FLAT_REPORT).crossing.rpt
if {[llength $kept]} {
  sta::report_path_ends $kept
}
sta::redirect_file_end
