# Tie report of the macros' constant pins

source [file join [file dirname [info script]] common.tcl]
set report_file $::env(REPORT_FILE)
set layouts $::env(REPORT_LAYOUTS)

# Read the kit once, then each layout in a database of its own
set report [open $report_file.part w]
puts $report "# Ties of the macros' constant pins, written by flow/tie_report.tcl"
puts $report "# distance: tie output to the farthest macro pin of its net (Manhattan, um)"
puts $report "# length: half perimeter of the net's pins (um); shared: the net also reaches logic"
foreach {name def_file} $layouts {
  if {![file readable $def_file]} {
    error "tie_report: no layout at $def_file"
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $tech_lef
  odb::read_lef $db $cell_lef
  foreach lef $macro_lefs {
    odb::read_lef $db $lef
  }
  odb::read_def [$db getTech] $def_file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  puts "tie_report: read $def_file"

  # Collect the tie nets that reach a macro
  set rows {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $tie_cells $master_name]} {
      continue
    }
    set output [$inst findITerm [dict get $tie_cells $master_name]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found tie_x tie_y
    lassign [list $tie_x $tie_y $tie_x $tie_y] x0 y0 x1 y1
    set macros {}
    set farthest 0
    set shared 0
    set pins 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      incr pins
      lassign [$iterm getAvgXY] found x y
      lassign [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]] x0 y0 x1 y1
      set load [$iterm getInst]
      if {![[$load getMaster] isBlock]} {
        set shared 1
        continue
      }
      lappend macros [$load getName]
      set farthest [expr {max($farthest, abs($x - $tie_x) + abs($y - $tie_y))}]
    }
    if {![llength $macros]} {
      continue
    }
    lappend rows [list [lindex [lsort -unique $macros] 0] [$inst getName] $pins \
      [expr {$farthest / double($dbu)}] [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}] $shared [llength [lsort -unique $macros]]]
  }
  if {![llength $rows]} {
    error "tie_report: no tie net reaches a macro in $def_file"
  }

  # Write one line a tie and the longest of the layout
  puts $report ""
  puts $report "== $name ($def_file)"
  puts $report [format "%-32s %-36s %5s %9s %9s %7s" macro tie pins distance length shared]
  set longest {0 0}
  set shared_count 0
  foreach row [lsort -index 0 $rows] {
    lassign $row macro tie pins distance length shared macro_count
    puts $report [format "%-32s %-36s %5d %9.1f %9.1f %7s" $macro $tie $pins $distance $length \
      [expr {$shared ? "yes" : "no"}]]
    set longest [list [expr {max([lindex $longest 0], $distance)}] [expr {max([lindex $longest 1], $length)}]]
    incr shared_count $shared
  }
  puts $report [format "%s: %d tie nets reach the macros, %d of them shared with logic; longest distance %.1f um, longest net %.1f um" \
    $name [llength $rows] $shared_count {*}$longest]
  puts [format "tie_report: %s longest distance %.1f um, net %.1f um, %d of %d nets shared" \
    $name {*}$longest $shared_count [llength $rows]]
  odb::dbDatabase_destroy $db
}
close $report
file rename -force $report_file.part $report_file
puts "tie_report: wrote $report_file"
