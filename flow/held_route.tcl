# Routing of listed nets with every other net held

source [file join [file dirname [info script]] common.tcl]
set input_def [flow_path HELD_ROUTE_DEF $results_dir/spares_placed.def]
set net_file [flow_path HELD_ROUTE_NETS $results_dir/spare_nets.txt]
set output_def [flow_path HELD_ROUTE_OUTPUT $results_dir/held_routed.def]
source [file join [file dirname [info script]] spare_settings.tcl]
set bottom_layer $spare_route_bottom
set top_layer $spare_route_top

# Read the layout from its DEF
# The router works on a session of its own, read from DEF, and its wires
# are later copied into the full layout. Every other net turns into
# special wiring here, which the router leaves where it is.
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $input_def
set block [ord::get_db_block]

set source [open $net_file]
set routed [dict create]
foreach name [split [string trim [read $source]] "\n"] {
  set name [string trim $name]
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $source
puts "held route: [dict size $routed] nets to route from $net_file"

# Hold every other net as special wiring
set held 0
set held_nets {}
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routed $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set routed $name 2
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set items [odb::dbWireShapeItr]
    $items begin $wire
    while {[$items next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set outline [$via getBBox]
        set x [expr {[$box xMin] - [$outline xMin]}]
        set y [expr {[$box yMin] - [$outline yMin]}]
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
set missing [lmap {name state} $routed {expr {$state == 1 ? $name : [continue]}}]
if {[llength $missing] > 0} {
  error "held route: nets not in the layout: [join $missing { }]"
}
puts "held route: $held nets held with $held_shapes shapes"

# Route the listed nets
set_routing_layers -signal ${bottom_layer}-${top_layer}
global_route -verbose
detailed_route -output_drc [file rootname $output_def]_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Stop on any violation that the router left
set report [open [file rootname $output_def]_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations > 0} {
  error "held route: $violations violations left, listed in [file rootname $output_def]_drc.rpt"
}

# Check that every listed net has wires
set unrouted {}
dict for {name state} $routed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "held route: [llength $unrouted] nets have no wires: [join [lrange $unrouted 0 9] { }]"
}
# Drop the held wiring before writing
# Only the routed nets are taken from this DEF. A held shape of odd width
# cannot be written as special wiring.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $output_def
puts "held route: wrote $output_def"
