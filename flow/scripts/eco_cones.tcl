source flow/scripts/open.tcl

# NEW LOGIC
# The patched copy's synthesis is read beside release 1.1's routed top. Its registers and
# clock gates that the release lacks are new, and so is every gate of their input cones, up
# to a register or partition of the release, a port or a tie cell. Gate names are those of
# one synthesis only, so cells are matched by register name alone.
read_verilog build/eco/1_synth.v
link_design zrop
set block [ord::get_db_block]

set released_db [odb::dbDatabase_create]
odb::read_db $released_db build/zrop/final.odb
set released [[$released_db getChip] getBlock]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]}]
}

proc clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

set new_registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [$released findInst [$inst getName]] eq "NULL"} {
    lappend new_registers $inst
  }
}
if {![llength $new_registers]} {
  error "the copy's synthesis holds no register that release 1.1 lacks"
}

# CONES
# Each input pin of a new cell is given its source: a new cell's output, a released
# register's or partition's output, or a port.
set cone {}
set sources {}
set queue $new_registers
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[lsearch -exact $cone $inst] >= 0} {
    continue
  }
  lappend cone $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin is not connected in the copy's synthesis"
    }
    set source ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [list port [$bterm getName]]
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set driver_inst [$driver getInst]
      set driver_pin [[$driver getMTerm] getName]
      if {![is_register $driver_inst]} {
        set source [list new [$driver_inst getName] $driver_pin]
        lappend queue $driver_inst
      } elseif {[$released findInst [$driver_inst getName]] ne "NULL"} {
        set source [list released [$driver_inst getName] $driver_pin]
      } else {
        set source [list new [$driver_inst getName] $driver_pin]
      }
    }
    if {$source eq ""} {
      error "[$inst getName]/$pin has no driver in the copy's synthesis"
    }
    lappend sources [list [$inst getName] $pin $source]
  }
}

# PATCH
# Registers keep their names, so that equivalence pairs them. The gates are renamed, since
# their synthesis names can be taken in the release.
set patch [open build/eco/cones.tcl w]
puts $patch "set eco_cells {"
set counts [dict create]
foreach inst $cone {
  set master [[$inst getMaster] getName]
  set kind [expr {[is_register $inst] ? "register" : "gate"}]
  puts $patch "  [list [list [$inst getName] $master $kind]]"
  dict incr counts $kind
}
puts $patch "}"
puts $patch "set eco_sources {"
foreach source $sources {
  puts $patch "  [list $source]"
}
puts $patch "}"
close $patch

dict for {kind count} $counts {
  puts "ECO CONES: $count new ${kind}s"
}
foreach inst $new_registers {
  puts "ECO CONES: register [$inst getName] [[$inst getMaster] getName]"
}
foreach source $sources {
  if {[lindex $source 2 0] ne "new"} {
    puts "ECO CONES: [lindex $source 0]/[lindex $source 1] from [lrange [lindex $source 2] 0 end]"
  }
}
