source [file join [file dirname [info script]] .. $::env(FLOW_LEVEL) setup.tcl]
source [file join [file dirname [info script]] kit_update.tcl]

# SCRATCH SESSION
# The router moves neighbours of the nets that it routes, even where their wiring is fixed. Here every net outside
# the change is turned into a special net whose wires and vias stay as special shapes, so that the router can only
# go round them, and the change's nets alone are routed, on Metal1 to Metal5. Their wiring is then spliced into the
# patched DEF. The session starts from the DEF, as converting nets of a database read whole stops the tool.
read_views_at [list $slow_corner]
set folder $build_dir/metal
read_def $folder/patch.def
set block [ord::get_db_block]

set channel [open $folder/nets.txt]
set change [split [string trim [read $channel]] \n]
close $channel

# HELD NETS
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getName] in $change || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] \
          NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "METAL: [llength $held] nets held, [llength $change] to route: [join $change]"

# ROUTING
set_routing_layers -signal Metal1-Metal5
global_route -congestion_report_file $folder/congestion.rpt
detailed_route -output_drc $folder/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Only the change's nets are taken from this session, so the held nets go back to plain nets without wiring before
# the DEF is written. Some of their shapes, such as pin-access patches, have no form as a special wire.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $folder/routed.def
