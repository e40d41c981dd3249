set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock wires estimated as M5
set_wire_rc -clock -layer M5

proc port_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc driver_of {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]
}

proc input_loads {net} {
  get_pins -of_objects $net -filter "direction == input"
}

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

proc move_to {inst x y} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc odb_inst {cell} {
  [ord::get_db_block] findInst [get_full_name $cell]
}

proc to_slvt {inst} {
  set name [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL]
  $inst swapMaster [[ord::get_db] findMaster $name]
}

# roots and gates, found from the clock ports
set core_root [get_cells -of_objects [input_loads [get_nets -of_objects [get_ports core_clk]]]]
set fab_root [get_cells -of_objects [input_loads [get_nets -of_objects [get_ports fab_clk]]]]
set core_net [get_nets -of_objects [get_pins -of_objects $core_root -filter "direction == output"]]
set gates [get_cells -of_objects [input_loads $core_net] -filter "ref_name =~ ICG*"]
if {[llength $gates] != 6} {
  utl::error FLW 910 "expected six clock gates on the core_clk trunk, found [llength $gates]"
}

# the register behind a pin, through buffers and inverters
proc register_behind {pin} {
  set cell [driver_of $pin]
  set chain {}
  while {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    lappend chain $cell
    set cell [driver_of [get_pins -of_objects $cell -filter "direction == input"]]
  }
  list $cell $chain
}

# the divider drives the buffer on which csr_clk is defined, through an inverter
set csr_source [lindex [get_property [get_clocks csr_clk] sources] 0]
set csr_buffer [get_cells -of_objects $csr_source]
lassign [register_behind [get_pins -of_objects $csr_buffer -filter "direction == input"]] divider divider_chain
set csr_root [get_cells -of_objects [input_loads [get_nets -of_objects $csr_source]]]

proc enable_register {gate} {
  lindex [register_behind [get_full_name $gate]/ENA] 0
}

# root cluster beside the core_clk pin
# The cluster stands west of the pin, in the rows along the south edge, so that the gate outputs stay within their insertion limit.
lassign [port_location $block core_clk] pin_x pin_y
set core [$block getCoreArea]
set row_y [expr {double([$core yMin]) / $dbu}]
set row_height 0.27
set cluster_x [expr {$pin_x - 2.0}]

set root_inst [odb_inst $core_root]
to_slvt $root_inst
move_to $root_inst [expr {$cluster_x - 1.0}] $row_y

set trunk_location [list [expr {$cluster_x - 2.0}] [expr {$row_y + 2 * $row_height}]]
insert_buffer -net [get_full_name $core_net] -buffer_cell BUFx6f_ASAP7_75t_SL -location $trunk_location \
  -buffer_name clock_trunk -net_name clock_trunk
set trunk_net [get_nets -of_objects [get_pins -of_objects [get_cells clock_trunk*] -filter "direction == output"]]

set row 0
set ::clock_cluster [list [get_full_name $core_root] [get_full_name [get_cells clock_trunk*]]]
foreach gate [lsort [names $gates]] {
  set y [expr {$row_y + (2 * $row + 4) * $row_height}]
  set gate_inst [$block findInst $gate]
  to_slvt $gate_inst
  move_to $gate_inst [expr {$cluster_x - 5.0}] $y
  move_to [odb_inst [enable_register [get_cells $gate]]] [expr {$cluster_x - 9.0}] $y
  lappend ::clock_cluster $gate
  incr row
}

# the divider hangs on the trunk, and its inverter, buffer and the csr root stand beside it
# The divider drives its own feedback and the csr_clk chain, so it takes the next drive up, still LVT.
set y [expr {$row_y + (2 * $row + 4) * $row_height}]
set divider_inst [odb_inst $divider]
$divider_inst swapMaster [$db findMaster [regsub {x1_} [[$divider_inst getMaster] getName] x2_]]
move_to $divider_inst [expr {$cluster_x - 9.0}] $y
set x [expr {$cluster_x - 6.0}]
foreach cell [concat $divider_chain $csr_buffer $csr_root] {
  set inst [odb_inst $cell]
  to_slvt $inst
  move_to $inst $x $y
  lappend ::clock_cluster [get_full_name $cell]
  set x [expr {$x + 1.5}]
}
lappend ::clock_cluster [get_full_name $divider]

# data loads of the divider chain get their own buffer, so that their wire stays off the clock
set chain_names [lmap cell [concat $divider $divider_chain $csr_buffer] { get_full_name $cell }]
foreach cell [concat $divider $divider_chain] {
  foreach net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
    set data_loads {}
    foreach pin [input_loads $net] {
      if {[get_full_name [get_cells -of_objects $pin]] ni $chain_names} { lappend data_loads [get_full_name $pin] }
    }
    if {[llength $data_loads] == 0} continue
    insert_buffer -load_pins $data_loads -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
      -buffer_name divider_data -net_name divider_data
  }
}

# ungated branch root, driving every trunk load but the gates and the divider
set ungated_loads {}
foreach pin [input_loads $trunk_net] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in [names $gates] || [get_full_name $cell] eq [get_full_name $divider]} continue
  lappend ungated_loads [get_full_name $pin]
}
set ungated_location [list [expr {$cluster_x - 2.0}] [expr {$row_y + 6 * $row_height}]]
insert_buffer -load_pins $ungated_loads -buffer_cell BUFx6f_ASAP7_75t_SL -location $ungated_location \
  -buffer_name clock_ungated -net_name clock_ungated
set ungated_buffer [get_cells clock_ungated*]
lappend ::clock_cluster [get_full_name $ungated_buffer]
set ungated_net [get_nets -of_objects [get_pins -of_objects $ungated_buffer -filter "direction == output"]]

# csr_clk_out gets its own buffer, tuned after the tree
set csr_net [get_nets -of_objects [get_pins -of_objects $csr_root -filter "direction == output"]]
lassign [port_location $block csr_clk_out] out_x out_y
insert_buffer -net [get_full_name $csr_net] -load_pins [get_ports csr_clk_out] -buffer_cell BUFx4_ASAP7_75t_L \
  -location [list [expr {$out_x + 3.0}] $out_y] -buffer_name clock_csr_out -net_name clock_csr_out

# fab root beside its pin, with a trunk buffer
# The RVT root mux once drove the fab tree and all 26 gate feeds itself (34 fF, 261 ps slew), which put every fab leaf
# about 100 ps late and the read-return gate's registers past the insertion limit (route-21: 367 ps against 350).
lassign [port_location $block fab_clk] fab_x fab_y
set fab_root_y [expr {double([$core yMax]) / $dbu - 2 * $row_height}]
set fab_root_inst [odb_inst $fab_root]
to_slvt $fab_root_inst
move_to $fab_root_inst $fab_x $fab_root_y
set fab_mux_net [get_nets -of_objects [get_pins -of_objects $fab_root -filter "direction == output"]]
insert_buffer -net [get_full_name $fab_mux_net] -buffer_cell BUFx12f_ASAP7_75t_SL \
  -location [list $fab_x [expr {$fab_root_y - 2 * $row_height}]] -buffer_name clock_fab_trunk -net_name clock_fab_trunk
set fab_trunk [get_cells clock_fab_trunk*]
set fab_net [get_nets -of_objects [get_pins -of_objects $fab_trunk -filter "direction == output"]]
lappend ::clock_cluster [get_full_name $fab_root] [get_full_name $fab_trunk]

# write-enable gates of the fab-side storage hang on the fab tree, and each gets a tree of its own
set fab_gates [get_cells -quiet -of_objects [input_loads $fab_net] -filter "ref_name =~ ICG*"]
set ::fab_gated_nets [lmap gate [lsort [names $fab_gates]] { get_full_name [get_nets -of_objects [get_pins $gate/GCLK]] }]
puts "clock trunk: [llength $::fab_gated_nets] storage gates on the fab tree"

# region roots, kept for the balancing after the tree
set ::region_nets {}
foreach gate [lsort [names $gates]] {
  lappend ::region_nets [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]
}
lappend ::region_nets [get_full_name $ungated_net]
set ::csr_net [get_full_name $csr_net]
set ::fab_net [get_full_name $fab_net]
set ::root_muxes [list core [get_full_name $core_root] csr [get_full_name $csr_root] fab [get_full_name $fab_root]]

# macro clock pins leave the tree until the register trees stand
# The tree builder would put the SRAMs on a tree of their own, early against their region's registers.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni [concat $::region_nets $::fab_net]} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock trunk: [llength $::macro_clock_pins] macro clock pins taken off their trees"

foreach name $::clock_cluster {
  set_dont_touch [get_cells $name]
}
detailed_placement
foreach name $::clock_cluster {
  [$block findInst $name] setPlacementStatus FIRM
}

# one leaf tree a region, on LVT buffers
set ::env(CTS_ARGS) [list -clk_nets [concat $::region_nets $::csr_net $::fab_net $::fab_gated_nets] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_slew 70 -max_skew 30]
