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
