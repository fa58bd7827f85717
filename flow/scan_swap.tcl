# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Swap each plain flop for its scan twin
# The twin has the same pins plus SCD and SCE, so the flop is rebuilt under
# its own name and keeps every connection. SCD stays open until the chains
# are stitched after global placement.
set swapped 0
set kept {}
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_swap [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[string match $scan_exclude_pattern $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster [dict get $scan_swap $master_name]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  $inst rename "${name}__plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# Hand scan_en to scan flops that synthesis placed itself
# Synthesis ties their scan inputs, and the chains take SCD later.
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_cells && ![string match $scan_exclude_pattern [$inst getName]]} {
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne $scan_enable} {
      $enable connect $scan_enable
      incr joined
    }
  }
}
puts "joined $joined more scan flops to $scan_enable_port"
puts "kept [llength $kept] controller flops: [lsort $kept]"

record_cells scan_swap scan_flops
save_stage scan_swap
