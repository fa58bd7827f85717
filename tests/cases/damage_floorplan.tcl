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

# Move only the named pin, when one is asked for
# It moves ten tracks up or to the right along its edge, which keeps it on
# the track grid.
if {[info exists ::env(DAMAGE_MOVE_PIN)]} {
  set bterm [$block findBTerm $::env(DAMAGE_MOVE_PIN)]
  if {$bterm eq "NULL"} {
    error "no port $::env(DAMAGE_MOVE_PIN) in $::env(PLACED_DEF)"
  }
  set die [$block getDieArea]
  set bounds [$bterm getBBox]
  if {[$bounds xMin] == [$die xMin] || [$bounds xMax] == [$die xMax]} {
    set dx 0
    set dy [expr {round(10 * $track_pitch_y * [$block getDbUnitsPerMicron])}]
  } else {
    set dx [expr {round(10 * $track_pitch_x * [$block getDbUnitsPerMicron])}]
    set dy 0
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbBox_create $bpin [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
      odb::dbBox_destroy $box
    }
  }
  puts "moved [$bterm getName] by $dx $dy database units"
  write_def $::env(DAMAGED_DEF)
  exit
}

# Turn the south-west 2P macro so that its pins face the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bulk_macro && [string match *u_bulk_main* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "turned [$inst getName] to R0"
  }
}

# Open the scan input of one chained flop
# Spare flops are in no chain, and their tied scan input is passed over.
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCD]
  if {[[$inst getMaster] getName] in $scan_cells && [$iterm getNet] ne "NULL"
      && ![string match spare_* [$inst getName]]} {
    $iterm disconnect
    puts "opened the scan input of [$inst getName]"
    break
  }
}

write_def $::env(DAMAGED_DEF)
