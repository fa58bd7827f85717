# Damaged copy of a layout with a clock tree

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Put a delay cell between a net and the pins it drives
proc insert_delay {net name} {
  set cell [odb::dbInst_create [ord::get_db_block] $::delay_cell $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set out_net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out_net
  lassign [[lindex $loads 0] getAvgXY] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $out_net
}

# Delay the whole clk_core tree at its port by four cells
set net [[$block findBTerm clk_core] getNet]
for {set stage 0} {$stage < 4} {incr stage} {
  set net [insert_delay $net clock_damage_root_$stage]
}
puts "added four delay cells behind clk_core"

# Delay one clk_ring flop alone by two cells
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match *ring* [$inst getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  $clock_pin disconnect
  for {set stage 0} {$stage < 2} {incr stage} {
    set cell [odb::dbInst_create $block $delay_cell clock_damage_leaf_$stage]
    set leaf [odb::dbNet_create $block clock_damage_leaf_${stage}_out]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $leaf
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    set net $leaf
  }
  $clock_pin connect $net
  puts "added two delay cells before the clock pin of [$inst getName]"
  break
}

write_def $::env(DAMAGED_DEF)
