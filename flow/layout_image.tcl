# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the views and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Mark the cells that an ECO added
# Highlights need the GUI, which then draws the die only with an area.
set image_options {}
if {[info exists ::env(IMAGE_MARK)]} {
  set marked 0
  foreach pattern $::env(IMAGE_MARK) {
    incr marked [select -type Inst -name $pattern -highlight 0]
  }
  if {$marked == 0} {
    error "no instance matches $::env(IMAGE_MARK)"
  }
  puts "marked $marked instances"

  # Mark the nets that a change rewired, in a second colour
  if {[info exists ::env(IMAGE_NETS)]} {
    set marked_nets 0
    foreach pattern $::env(IMAGE_NETS) {
      incr marked_nets [select -type Net -name $pattern -highlight 1]
    }
    if {$marked_nets == 0} {
      error "no net matches $::env(IMAGE_NETS)"
    }
    puts "marked $marked_nets nets"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lappend image_options -area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  lappend image_options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}

# Draw cells, macros, pins and halos without the supply wires
save_image -width 800 {*}$image_options \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"
