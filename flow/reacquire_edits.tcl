# Edits of the reacquire mend

source [file join [file dirname [info script]] common.tcl]
set start_def [flow_path METAL_START_DEF $results_dir/start.def]
set edit_file [flow_path METAL_EDITS $results_dir/edits.txt]
set reroute_file [flow_path REROUTE_NETS $results_dir/reroute_nets.txt]
set spare_buffer [expr {[info exists ::env(REACQUIRE_SPARE_BUFFER)] && $::env(REACQUIRE_SPARE_BUFFER)}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $start_def
set block [ord::get_db_block]

# Find the core's reacquire toggle
set found [find_insts {u_settings_sync.reacquire_toggle$_*}]
if {[llength $found] != 1} {
  error "reacquire edits: [llength $found] registers named u_settings_sync.reacquire_toggle"
}
set toggle [lindex $found 0]
set toggle_net [[$toggle findITerm Q] getNet]
set next_net [[$toggle findITerm D] getNet]
puts "reacquire edits: register [$toggle getName], output [$toggle_net getName], next state [$next_net getName]"

# Collect the toggle's next-state logic
# The cells between its D pin and the registers that feed it keep reading
# the toggle itself. A register is a cell with a clock or gate pin, or a
# macro, since the session reads no timing views.
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set cone [dict create]
set frontier [list $next_net]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $cone [$inst getName]] || [is_register $inst]} {
      continue
    }
    dict set cone [$inst getName] [[$inst getMaster] getName]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend frontier [$input getNet]
      }
    }
  }
  if {[dict size $cone] > 40} {
    error "reacquire edits: the next-state logic of the toggle passes 40 cells"
  }
}
puts "reacquire edits: next-state logic of [dict size $cone] cells: [join [dict values $cone] { }]"

# Stop where the toggle reaches other logic through its next-state cells
# A next-state cell that reads the toggle and also drives a pin outside
# that logic, other than the register's D, would keep that pin on the old
# value, so such a netlist needs edits of its own. So does a register
# whose inverted output is in use.
set output_n [$toggle findITerm Q_N]
if {$output_n ne "NULL" && [$output_n getNet] ne "NULL"} {
  error "reacquire edits: the register's Q_N drives [[$output_n getNet] getName]"
}
set reached [dict create]
set frontier [list $toggle_net]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $cone [$inst getName]] || [dict exists $reached [$inst getName]]} {
      continue
    }
    dict set reached [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach reader [[$output getNet] getITerms] {
        set reader_inst [$reader getInst]
        if {![$reader isInputSignal] || [dict exists $cone [$reader_inst getName]]} {
          continue
        }
        if {$reader_inst eq $toggle && [[$reader getMTerm] getName] eq "D"} {
          continue
        }
        error "reacquire edits: [$inst getName], which reads the toggle, also drives [$reader_inst getName]/[[$reader getMTerm] getName]"
      }
      lappend frontier [$output getNet]
    }
  }
}

# Sort a pin that reads the toggle
# A pin stays when its cell is next-state logic or when it is a scan input,
# and moves otherwise. A buffer moves only when every pin behind it would
# move, and a buffer with pins of both kinds behind it stops the script.
proc reader_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $::cone [$inst getName]] || [[$iterm getMTerm] getName] eq "SCD"} {
    return stay
  }
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
    return move
  }
  set kinds {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach reader [[$output getNet] getITerms] {
      if {[$reader isInputSignal]} {
        lappend kinds [reader_kind $reader]
      }
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] != 1} {
    error "reacquire edits: buffer [$inst getName] drives pins that stay and pins that move"
  }
  return [lindex $kinds 0]
}

set movers {}
set stayers {}
foreach iterm [$toggle_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set kind [reader_kind $iterm]
  puts "reacquire edits: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]: $kind"
  if {$kind eq "move"} {
    lappend movers $iterm
  } else {
    lappend stayers $iterm
  }
}
if {[llength $movers] == 0} {
  error "reacquire edits: no pin outside the toggle's own logic reads [$toggle_net getName]"
}
set edits {}
foreach iterm $movers {
  lappend edits [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$next_net getName]]
}

# Drive the command's long wire from a spare buffer
# The command logic stands by the bank's registers, over 100 um from the
# toggle's own XOR, and its NOR3 pulls that wire up slowly. In a release
# with little slack on the supervisor's restart path a free spare buffer
# next to the NOR3 takes over the wire.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$spare_buffer} {
  # Find the command, the input of the next-state XOR besides the toggle
  set next_cell [[driver $next_net] getInst]
  if {![string match sg13g2_xor2_* [[$next_cell getMaster] getName]]} {
    error "reacquire edits: the next state comes from [[$next_cell getMaster] getName], not an XOR"
  }
  set command_net ""
  foreach pin {A B} {
    set net [[$next_cell findITerm $pin] getNet]
    if {$net ne $toggle_net} {
      set command_net $net
    }
  }
  set command_driver [[driver $command_net] getInst]

  # Take the free spare buffer nearest the command's driver
  lassign [centre $command_driver] middle_x middle_y
  set best ""
  foreach inst [find_insts spare_i*_buf0] {
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_* [$net getName]])} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [centre $inst] x y
    set cost [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [$inst getName]]
    }
  }
  if {$best eq ""} {
    error "reacquire edits: no free spare buffer"
  }
  lassign $best cost spare
  set buffered_net ${spare}_command
  puts [format "reacquire edits: spare %s, %.1f um from %s, drives the command %s" $spare \
    [expr {$cost / 1000.0}] [$command_driver getName] [$command_net getName]]
  lappend edits [list $spare A [$command_net getName]] [list $spare X $buffered_net]
  foreach iterm [$command_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend edits [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $buffered_net]
    }
  }
}

# Free the routes around a cell whose pins part
# Where one cell keeps a pin on the toggle and moves another, the two
# adjacent pins lose the wire that joined them, and with every other wire
# held the router found no access to both (release 2.1's toggle_seen). The
# signal nets with wires within 2 um of such a cell are routed again too.
set parted {}
foreach iterm $movers {
  foreach other $stayers {
    if {[$other getInst] eq [$iterm getInst]} {
      lappend parted [$iterm getInst]
    }
  }
}
set reroute [dict create]
set shape [odb::dbShape]
foreach inst [lsort -unique $parted] {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - 2000}]
  set y_low [expr {[$box yMin] - 2000}]
  set x_high [expr {[$box xMax] + 2000}]
  set y_high [expr {[$box yMax] + 2000}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    if {$net eq $toggle_net || $net eq $next_net} {
      continue
    }
    set items [odb::dbWireShapeItr]
    $items begin [$net getWire]
    while {[$items next $shape]} {
      set area [$shape getBox]
      if {[$area xMax] >= $x_low && [$area xMin] <= $x_high && [$area yMax] >= $y_low && [$area yMin] <= $y_high} {
        dict set reroute [$net getName] 1
        break
      }
    }
  }
  puts "reacquire edits: [$inst getName] parts its pins, [dict size $reroute] nets around it to route again"
}
set listing [open $reroute_file w]
foreach name [dict keys $reroute] {
  puts $listing $name
}
close $listing

# Write the edits
# Every reader of the toggle outside its own logic and the scan chain
# moves to the toggle's next state, so the supervisor sees a command in
# the cycle in which its bank arrives.
set listing [open $edit_file w]
foreach edit $edits {
  puts $listing "connect [join $edit { }]"
}
close $listing
puts "reacquire edits: [llength $edits] edits, wrote $edit_file and $reroute_file"
