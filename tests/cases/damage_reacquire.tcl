# Damaged copy of a released layout for the reacquire edits

source [file join [file dirname [info script]] .. .. flow settings.tcl]

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DAMAGE_START_DEF)
set block [ord::get_db_block]

# Find the toggle and the XOR of its next state
set found {}
foreach inst [$block getInsts] {
  if {[string match {u_settings_sync.reacquire_toggle$_*} [$inst getName]]} {
    lappend found $inst
  }
}
if {[llength $found] != 1} {
  error "damage reacquire: [llength $found] reacquire toggle registers"
}
set toggle [lindex $found 0]
set toggle_net [[$toggle findITerm Q] getNet]
set next_net [[$toggle findITerm D] getNet]
set next_cell ""
foreach iterm [$next_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set next_cell [$iterm getInst]
  }
}

# Put a buffer on the toggle in front of its XOR and one other reader
# The other reader is the first pin on the toggle that is neither the XOR,
# a D pin nor a scan input: the supervisor's compare.
set moved {}
foreach iterm [$toggle_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set pin [[$iterm getMTerm] getName]
  if {[$iterm getInst] eq $next_cell || ($pin ni {D SCD} && [llength $moved] < 2)} {
    lappend moved $iterm
  }
}
if {[llength $moved] != 2} {
  error "damage reacquire: found [llength $moved] pins to put behind a buffer"
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] damage_toggle_buffer]
set box [$toggle getBBox]
$buffer setLocation [$box xMin] [$box yMin]
$buffer setPlacementStatus PLACED
set buffered [odb::dbNet_create $block damage_toggle_buffered]
[$buffer findITerm A] connect $toggle_net
[$buffer findITerm X] connect $buffered
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $buffered
  puts "damage reacquire: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] behind damage_toggle_buffer"
}
write_def $::env(DAMAGED_DEF)
puts "damage reacquire: wrote $::env(DAMAGED_DEF)"
