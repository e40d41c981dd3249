# signal nets that a router's report names
proc reported_nets {report} {
  set channel [open $report]
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
  }
  close $channel
  return $names
}

# rows opened for new cells: fillers out, every placed cell held where it stands
# The filler list only grows: a round that leaves no gap for one threshold's fillers would otherwise drop them from
# the list, and the next round could not fill beside that threshold's cells (route-12 stopped there with no LVT filler).
proc open_rows {block} {
  if {![info exists ::fillers]} { set ::fillers {} }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master] && $master ni $::fillers} { lappend ::fillers $master }
  }
  remove_fillers
  set ::held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend ::held $inst
      $inst setPlacementStatus LOCKED
    }
  }
}

proc close_rows {} {
  detailed_placement
  foreach inst $::held {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

proc route_again {block names report} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 920 "eco: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
  file copy -force $report $::env(ECO_DRC_REPORT)
}

# Each round takes the wires of the named nets away, and the router lays them anew around the rest, which it leaves
# in place. A marker can move to a neighbouring pin, so a few rounds are allowed.
proc drc_rounds {block report stage} {
  for {set round 1} {$round <= 3} {incr round} {
    set names [reported_nets $report]
    puts "eco: $stage round $round, [llength $names] nets to route again: [join $names {, }]"
    if {![llength $names]} break
    set report [file rootname $::env(ECO_DRC_REPORT)]_${stage}_$round.rpt
    route_again $block $names $report
  }
  return $report
}

# buffers beside macro pins
# A net still named after the rounds met a macro pin whose access the router could not clear (route-5: net730 shorted
# to the staging regfile's VSS beside wdata_in[19]). It gets a buffer 2 um out from that pin in the pin channel, so that
# its last wire is short and comes straight in along the pin's row.
proc pin_buffers {block report} {
  set dbu [$block getDbUnitsPerMicron]
  set names [reported_nets $report]
  if {![llength $names]} { return $report }
  open_rows $block
  set touched $names
  foreach name $names {
    foreach pin [get_pins -of_objects [get_nets $name]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      set box [[$iterm getInst] getBBox]
      set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -2.0 : 2.0}]
      set location [list [expr {double($x) / $dbu + $outward}] [expr {double($y) / $dbu}]]
      # a read data pin drives its whole net, so its buffer takes the net's loads (route-15 trial: rdata_out of a regfile)
      if {[get_property $pin direction] eq "output"} {
        set buffer [insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R -location $location -buffer_name eco_pin -net_name eco_pin]
      } else {
        set buffer [insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
          -buffer_name eco_pin -net_name eco_pin]
      }
      lappend touched [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
      puts "eco: [get_full_name $pin] gets buffer [get_full_name $buffer]"
    }
  }
  close_rows
  set report [file rootname $::env(ECO_DRC_REPORT)]_pins.rpt
  route_again $block $touched $report
  filler_placement $::fillers
  return $report
}
