# Connection edits on a routed layout, in metal only

source [file join [file dirname [info script]] common.tcl]
set start_def [flow_path METAL_START_DEF $results_dir/start.def]
set edit_file [flow_path METAL_EDITS $results_dir/edits.txt]
set edited_def [flow_path METAL_EDITED_DEF $results_dir/edited.def]
set net_file [flow_path METAL_NETS $results_dir/edited_nets.txt]

# Check the start against the layout that was released
# A metal-only change is judged against the masks of that release, so a
# rebuilt DEF that differs from it stops the stage here.
if {[info exists ::env(METAL_START_SHA256)]} {
  set source [open [file normalize $::env(METAL_START_SHA256)]]
  set expected ""
  foreach line [split [read $source] "\n"] {
    if {[regexp {^([0-9a-f]{64})\s} $line whole hash]} {
      set expected $hash
    }
  }
  close $source
  if {$expected eq ""} {
    error "metal edit: no sha256 in $::env(METAL_START_SHA256)"
  }
  set found [lindex [exec sha256sum $start_def] 0]
  if {$found ne $expected} {
    error "metal edit: $start_def has sha256 $found, the released layout has $expected"
  }
  puts "metal edit: start $start_def matches the released sha256 $expected"
}

# Read the layout
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $start_def
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]

# Apply the edits
# connect INSTANCE PIN NET moves a pin to a net, which is made if it is
# new, and disconnect INSTANCE PIN leaves the pin open. Every net that
# gains or loses a pin loses its wires.
set touched [dict create]
set source [open $edit_file]
set edits 0
foreach line [split [read $source] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split $line]
  lassign $words verb inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal edit: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal edit: $inst_name has no pin $pin_name"
  }
  set old [$iterm getNet]
  switch -- $verb {
    connect {
      if {[llength $words] != 4} {
        error "metal edit: cannot read '$line'"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "metal edit: new net $net_name"
      }
      if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
      }
      $iterm connect $net
      dict set touched $net_name $net
    }
    disconnect {
      if {[llength $words] != 3 || $old eq "NULL"} {
        error "metal edit: cannot apply '$line'"
      }
      $iterm disconnect
      dict set touched [$old getName] $old
    }
    default {
      error "metal edit: cannot read '$line'"
    }
  }
  incr edits
}
close $source
if {$edits == 0} {
  error "metal edit: no edits in $edit_file"
}
if {[llength [$block getInsts]] != $instances_before} {
  error "metal edit: the edits changed the number of instances"
}

# Take the wires off the touched nets
set listing [open $net_file w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $listing $name
  puts "metal edit: net $name with [llength [$net getITerms]] pins to route"
}
close $listing
write_def $edited_def
puts "metal edit: $edits edits, [dict size $touched] nets to route, wrote $edited_def"
