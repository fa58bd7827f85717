# Damaged copy of the placed layout

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# Read the placed layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# Turn the south-west 2P macro so that its pins face the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bulk_macro && [string match *u_bulk_main* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "turned [$inst getName] to R0"
  }
}

# Open the scan input of one chained flop
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCD]
  if {[[$inst getMaster] getName] in $scan_cells && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    puts "opened the scan input of [$inst getName]"
    break
  }
}

write_def $::env(DAMAGED_DEF)
