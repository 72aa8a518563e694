source flow/scripts/open.tcl
read_db $build/3_pdn.odb
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every flop becomes the scan flop of the same drive, except the metastable stage of
# each synchronizer (zrop_sync2's sync_stage1) and the two asynchronous-clear flops of
# each reset synchronizer (zrop_reset_sync's release_stage1 and 2). Both flops have QN
# only, so the logic is unchanged. A flop that fits none of these stops the stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *sync_stage1* $name]} {
    lappend kept "$name $master"
    continue
  }
  if {[string match *release_stage* $name] && [string match DFFASRHQN* $master]} {
    lappend kept "$name $master"
    continue
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match DFFHQN* $master]} {
    error "$name is a $master, which has no scan twin"
  }
  if {![string match DFFHQN* $master]} {
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set scan_master [[ord::get_db] findMaster [string map {DFFHQN SDFH} $master]]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "SCAN swapped $swapped flops, kept [llength $kept] out of scan:"
foreach line [lsort $kept] {
  puts "  $line"
}

level_hook scan

write_db $build/4_1_scan.odb
