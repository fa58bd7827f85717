# Settings of the clock-tree recovery of the four-SRAM derivative

source [file join [file dirname [info script]] grade_4sram.tcl]

# Release 2.0's layout
# Release 2.1 keeps its netlist, floorplan, power grid and scan chains, so
# every session checks that the release 2.0 layout it reads is the
# released one before it does anything else.
set release_2p0_flow [flow_path RELEASE_2P0_FLOW $project_dir/build/grade_4sram/flow]
set release_2p0_def [flow_path RELEASE_2P0_DEF $release_2p0_flow/final.def]
set release_2p0_sha256 $project_dir/flow/release_2p0.sha256
proc check_release_2p0 {def_file sha256_file} {
  set expected ""
  set source [open $sha256_file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^([0-9a-f]{64})\s} $line whole hash]} {
      set expected $hash
    }
  }
  close $source
  if {$expected eq ""} {
    error "release 2.1: no sha256 in $sha256_file"
  }
  if {![file readable $def_file]} {
    error "release 2.1: release 2.0's final DEF $def_file cannot be read"
  }
  set found [lindex [exec sha256sum $def_file] 0]
  if {$found ne $expected} {
    error "release 2.1: $def_file has sha256 $found, the released layout has $expected"
  }
  puts "release 2.1: $def_file matches the released sha256 [string range $expected 0 7]..."
}
check_release_2p0 $release_2p0_def $release_2p0_sha256

# Netlist
# Release 2.1 starts from release 2.0's final netlist, with every buffer
# taken out, and places it afresh (flow/recovery_start.tcl). The chains,
# lockup latches, ties and spare islands come with it. Repairs then keep
# the logic, so the netlist differs from release 2.0's in buffers and sizes
# alone. The 64 snapshot read registers, which release 2.0 held in two
# rows at the macros' pin edges through global placement, are left to the
# placer as in the block: on release 2.0's placement the tree builder
# drove the clusters of three of the four clk_core taps with drive-2
# buffers of five or six registers, where the block's placement and the
# placement with the read registers free get drive-4 buffers of seven or
# eight. The two-cycle read has about 7 ns to spare either way.
set keep_logic 1

# Clock trunk
# The trees below the taps come out about 0.1 ns later than release 2.0's,
# since drive-4 clusters of eight are slower than drive-2 clusters of
# five. A trunk of one stage from the controller to the centre, where
# release 2.0 has two, takes that off every clk_core arrival and so holds
# the mean arrival near release 2.0's. The clk_scan legs keep the trunk
# span.
set core_trunk_span 800.0
