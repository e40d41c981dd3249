set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {cell} {
  get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

set ::balance_buffers {}

# register and macro clock pins below a net, through the tree's buffers and inverters, and with through_gates set
# also through clock gates
proc tree_sinks {net {through_gates 1}} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach pin [get_pins -quiet -of_objects [get_nets $current] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
        lappend nets [get_full_name [output_net $cell]]
      } elseif {$through_gates && [string match ICG* [get_property $cell ref_name]]} {
        lappend nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# nets of the tree that drive sinks directly
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    set drives_sinks 0
    foreach pin [get_pins -quiet -of_objects [get_nets $current] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
        lappend nets [get_full_name [output_net $cell]]
      } else {
        set drives_sinks 1
      }
    }
    if {$drives_sinks} { lappend leaves $current }
  }
  return $leaves
}

# Moves the input of a pin's own buffer up the tree from a leaf until the pin comes no later than the goal, and
# keeps the level nearest to the goal, or with early set the first level that is not late. With feed set, a second
# buffer standing at the driver of each level feeds the pin's buffer, so that the long wire loads no net of the tree.
proc hang_buffer {buffer leaf root pin goal {early 0} {feed 0} {at_hold 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved [$block findInst [get_full_name $buffer]]
  if {$feed} {
    set input_pin [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
    lassign [centre_of $block [driver_of_net $leaf]] x y
    insert_buffer -load_pins [list $input_pin] -buffer_cell BUFx6f_ASAP7_75t_L \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_feed -net_name clock_feed
    set moved [$block findInst [get_full_name [driver_of_net [get_nets -of_objects [get_pins $input_pin]]]]]
    lappend ::balance_buffers [$moved getName]
  }
  set input [$moved findITerm A]
  set best $leaf
  set best_error inf
  foreach candidate [nets_to_root $leaf $root] {
    if {$feed} {
      $moved setLocation {*}[centre_of $block [driver_of_net $candidate]]
    }
    $input disconnect
    $input connect [$block findNet $candidate]
    estimate_parasitics -placement
    set arrival [expr {$at_hold ? [hold_arrival $pin] : [get_property $pin arrival_max_rise]}]
    puts [format "clock level: %s on %s, %.1f ps against %.1f" [get_full_name $pin] $candidate $arrival $goal]
    if {abs($arrival - $goal) < $best_error || $early && $arrival < $goal} {
      set best $candidate
      set best_error [expr {abs($arrival - $goal)}]
    }
    if {$arrival < $goal} break
  }
  if {$feed} {
    $moved setLocation {*}[centre_of $block [driver_of_net $best]]
  }
  $input disconnect
  $input connect [$block findNet $best]
  list $best $best_error
}

proc nearest_leaf {root x y {skip_drivers {}}} {
  set block [ord::get_db_block]
  set nearest ""
  set nearest_distance inf
  foreach leaf [leaf_nets $root] {
    if {[get_full_name [driver_of_net $leaf]] in $skip_drivers} continue
    lassign [centre_of $block [driver_of_net $leaf]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  return $nearest
}

proc late_arrivals {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}

# Hold is closed at the fast corner, where a branch with long wires keeps its wire delay while the cells speed up, so
# a branch balanced at the slow corner can come late there. This is the late arrival of a rising clock edge at a pin
# in the hold corner's scene (the flow's session holds both corners, and get_property gives the slow one), or in the
# session's only scene. With clock set, only that clock's edge counts.
set ::hold_scene ""
foreach scene [sta::scenes] {
  if {[$scene name] eq "fast"} { set ::hold_scene fast }
}
proc hold_arrival {pin {clocks ""}} {
  if {$::hold_scene eq ""} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
  } else {
    with_output_to_variable text { report_arrival -scene $::hold_scene -digits 3 $pin }
  }
  set late ""
  foreach {match name value} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
    if {$clocks ne "" && $name ni $clocks} continue
    if {$late eq "" || $value > $late} { set late $value }
  }
  return $late
}
proc hold_arrivals {pins {clocks ""}} {
  set values {}
  foreach pin $pins {
    set value [hold_arrival $pin $clocks]
    if {$value ne ""} { lappend values $value }
  }
  return $values
}

proc midpoint {values} {
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc driver_of_net {net} {
  get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]
}

proc centre_of {block cell} {
  set box [[$block findInst [get_full_name $cell]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nets from a leaf net up to the region root, leaf first
proc nets_to_root {leaf root} {
  set path [list $leaf]
  set net $leaf
  while {$net ne $root} {
    set driver [driver_of_net $net]
    set net [get_full_name [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]]
    lappend path $net
  }
  return $path
}

# csr_clk_out from the csr tree level nearest the registers' mean arrival
proc mid_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
set csr_registers [all_registers -clock csr_clk -edge_triggered -clock_pins]
set csr_mean [mean [lmap pin $csr_registers { get_property $pin arrival_max_rise }]]
set out_port [get_ports csr_clk_out]
set out_buffer [driver_of_net [get_nets -of_objects $out_port]]
lassign [centre_of $block $out_buffer] out_x out_y
lassign [hang_buffer $out_buffer [nearest_leaf $::csr_net $out_x $out_y] $::csr_net $out_port $csr_mean 1] net error
lappend ::balance_buffers [get_full_name $out_buffer]
puts [format "clock balance: csr_clk_out on %s, %.1f ps from the csr registers' mean arrival" $net $error]
estimate_parasitics -placement

# region trees to one insertion target
# The leaf trees are built one a region, so their insertion delays differ. Each short region gets delay buffers
# between its gate and its tree until its leaves centre on the latest region's, as in "Design of On-chip Bus of
# Heterogeneous 3DIC Micro-processors", section 5.2.2. The ungated branch is balanced in the same way.
set centres {}
foreach net $::region_nets {
  set arrivals [late_arrivals [tree_sinks $net]]
  dict set centres $net [midpoint $arrivals]
  puts [format "clock balance: %-30s %5d sinks, late arrival %.1f to %.1f ps" $net [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set target [tcl::mathfunc::max {*}[dict values $centres]]
puts [format "clock balance: insertion target %.1f ps" $target]
foreach net $::region_nets {
  set root [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  set root_box [[$block findInst [get_full_name $root]] getBBox]
  set root_location [list [expr {double([$root_box xMin]) / $dbu}] [expr {double([$root_box yMin]) / $dbu}]]
  set centre [dict get $centres $net]
  set step 20.0
  set added 0
  # the gates and the ungated root are held by dont_touch, which would refuse a buffer behind them
  # The first delay buffer also takes the root's wire and moves the centre by more than its own delay, so the step
  # that decides on one more is held to 25 ps, about two buffers at SS (route-11: the ungated branch stopped 24 ps short).
  unset_dont_touch $root
  while {$target - $centre > $step / 2 && $added < 16} {
    set buffer [insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L -location $root_location \
      -buffer_name clock_delay -net_name clock_delay]
    lappend ::balance_buffers [get_full_name $buffer]
    estimate_parasitics -placement
    set new_centre [midpoint [late_arrivals [tree_sinks $net]]]
    set step [expr {min(25.0, max(5.0, $new_centre - $centre))}]
    set centre $new_centre
    incr added
  }
  set_dont_touch $root
  puts [format "clock balance: %-12s %2d delay buffers, centre %.1f ps" $net $added $centre]
}

# storage gates on the fab tree
# A gate's registers come later than the fab registers without a gate, by the gate and its own tree. Each gate gets
# a buffer ahead of its clock pin, hung from the fab tree level that brings its registers nearest to the others.
set fab_direct [lmap pin [tree_sinks $::fab_net 0] { expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin} }]
set fab_direct_centre [midpoint [late_arrivals $fab_direct]]
puts [format "clock balance: %d fab registers without a gate, late arrival %.1f to %.1f ps" [llength $fab_direct] \
  [tcl::mathfunc::min {*}[late_arrivals $fab_direct]] [tcl::mathfunc::max {*}[late_arrivals $fab_direct]]]
foreach gated_net $::fab_gated_nets {
  set gate [driver_of_net $gated_net]
  set clock_pin [get_pins [get_full_name $gate]/CLK]
  set lead [expr {[midpoint [late_arrivals [tree_sinks $gated_net]]] - $fab_direct_centre}]
  set goal [expr {[get_property $clock_pin arrival_max_rise] - $lead}]
  set leaf [get_full_name [get_nets -of_objects $clock_pin]]
  lassign [centre_of $block $gate] gate_x gate_y
  insert_buffer -load_pins [list [get_full_name $clock_pin]] -buffer_cell BUFx6f_ASAP7_75t_L \
    -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] -buffer_name clock_gate_feed -net_name clock_gate_feed
  set buffer [driver_of_net [get_nets -of_objects $clock_pin]]
  lassign [hang_buffer $buffer $leaf $::fab_net $clock_pin $goal 0 1] net error
  lappend ::balance_buffers [get_full_name $buffer]
  estimate_parasitics -placement
  set arrivals [late_arrivals [tree_sinks $gated_net]]
  puts [format "clock balance: %s on %s, registers %.1f to %.1f ps" [get_full_name $gate] $net \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# fab branches to one insertion target
# Hung at the fab root, a gate's registers still come later than the fab registers without a gate, by the gate and
# its own tree, and the read-return gate's tree is the longest. The port registers of fab_clk then spread by more than
# sign-off's 5% of the period around their mean, and the fab leaves by more than the trunk's skew limit (sign-off run
# signoff-6: 81.0 ps at SS; trunk report 122.3 ps). As with the regions above, each shorter gated tree gets delay
# buffers behind its gate, and the registers without a gate get them between the root net and their own tree, until
# each centres on the latest gated tree.
proc fab_direct_sinks {} {
  lmap pin [tree_sinks $::fab_net 0] { expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin} }
}
set fab_centres {}
foreach gated_net $::fab_gated_nets {
  dict set fab_centres $gated_net [midpoint [late_arrivals [tree_sinks $gated_net]]]
}
set fab_target [tcl::mathfunc::max {*}[dict values $fab_centres]]
puts [format "clock balance: fab insertion target %.1f ps" $fab_target]
foreach gated_net $::fab_gated_nets {
  set gate [driver_of_net $gated_net]
  lassign [centre_of $block $gate] gate_x gate_y
  set centre [dict get $fab_centres $gated_net]
  set step 20.0
  set added 0
  unset_dont_touch $gate
  while {$fab_target - $centre > $step / 2 && $added < 16} {
    set buffer [insert_buffer -net $gated_net -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] -buffer_name clock_delay -net_name clock_delay]
    lappend ::balance_buffers [get_full_name $buffer]
    estimate_parasitics -placement
    set new_centre [midpoint [late_arrivals [tree_sinks $gated_net]]]
    set step [expr {max(5.0, $new_centre - $centre)}]
    set centre $new_centre
    incr added
  }
  set_dont_touch $gate
  puts [format "clock balance: %s %2d delay buffers, centre %.1f ps" [get_full_name $gate] $added $centre]
}
# the tree of the registers without a gate starts at the tree builder's buffers on the root net
set direct_pins [lmap pin [get_pins -of_objects [get_nets $::fab_net] -filter "direction == input"] {
  expr {[string match clkbuf* [get_full_name [get_cells -of_objects $pin]]] ? [get_full_name $pin] : [continue]}
}]
set centre [midpoint [late_arrivals [fab_direct_sinks]]]
set step 20.0
set added 0
lassign [centre_of $block [get_cells -of_objects [get_pins [lindex $direct_pins 0]]]] direct_x direct_y

# A step here is about 34 ps, and rounding to the nearest step left these registers the latest of fab_clk, 353 ps after
# the pin once extracted against the 350 ps limit (route-14). No step may take them past the gated trees' latest register.
set gated_latest 0.0
foreach gated_net $::fab_gated_nets {
  set gated_latest [expr {max($gated_latest, [tcl::mathfunc::max {*}[late_arrivals [tree_sinks $gated_net]]])}]
}
while {[llength $direct_pins] && $fab_target - $centre > $step / 2 && $added < 24 &&
       [tcl::mathfunc::max {*}[late_arrivals [fab_direct_sinks]]] + $step <= $gated_latest} {
  insert_buffer -load_pins $direct_pins -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {double($direct_x) / $dbu}] [expr {double($direct_y) / $dbu}]] -buffer_name clock_delay -net_name clock_delay
  set buffer [driver_of_net [get_nets -of_objects [get_pins [lindex $direct_pins 0]]]]
  lappend ::balance_buffers [get_full_name $buffer]
  set direct_pins [list [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]]
  estimate_parasitics -placement
  set new_centre [midpoint [late_arrivals [fab_direct_sinks]]]
  # The first buffer also brings the wire from the root to its place, so only later buffers set the step. Measured on
  # the first, the step stopped the loop one buffer short of the target (route-32, fab skew 94.5 ps).
  if {$added > 0} {
    set step [expr {max(5.0, $new_centre - $centre)}]
  }
  set centre $new_centre
  incr added
}
set arrivals [late_arrivals [fab_direct_sinks]]
puts [format "clock balance: fab registers without a gate, %d delay buffers, late arrival %.1f to %.1f ps" $added \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# macro clock pins back on their region's tree
# Each macro gets its own buffer beside its clock pin, fed from a tree level, because a far leaf or the pin's load
# alone would make it late. The macros hold their inputs for 50 ps after the clock at every corner (typical-only
# views), so the level is chosen where hold is closed: the first level whose arrival at the fast corner is not later
# than the mean arrival there of the registers that launch into the macro's inputs (of the pin's own clock: fab_clk for
# fab pins, core_clk for the others). The csr registers that write the tables stand 75 to 150 ps after the core leaves
# in functional mode and 25 ps after them in shift mode, so they hold any macro that the core registers hold; counted
# in the mean, they put the lookup banks and the translation macro up to 100 ps after the core registers that address
# them and past the core insertion limit, and gave 1,397 hold buffers on macro pins (route-30). Route-16 hung them at the slow corner on the domain's
# insertion target, which left the staging regfiles' write clock 17 to 20 ps after the read-return registers that
# feed their 256 write data pins, and 1,088 hold buffers on macro pins; the inputs have 59 to 428 ps of setup slack
# at SS (route-16), which the earlier clock takes from.
proc launching_clock_pins {inst_name clock_pins} {
  set data {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    if {[lindex [split [get_full_name $pin] /] end] ni $clock_pins} { lappend data $pin }
  }
  set found {}
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if {[get_ports -quiet [get_full_name $start]] ne ""} continue
    set cell [get_cells -of_objects $start]
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
    if {[get_property $start is_register_clock]} { lappend found $start }
  }
  return $found
}
set macro_pin_names {}
foreach entry $::macro_clock_pins {
  dict lappend macro_pin_names [lindex $entry 0] [lindex $entry 1]
}
set fab_centre [midpoint [late_arrivals [tree_sinks $::fab_net]]]
# The level chosen at the fast corner can still leave a macro far ahead of its domain's registers at SS, since the
# macro's branch is mostly wire, whose delay changes little between the corners, while the registers' branches are
# mostly cells. So no macro clock pin may come earlier at SS than its domain's latest register less a window of 60 ps,
# which leaves 20 ps of the trunk's 80 ps skew limit for the routed wires. A pin short of that gets delay buffers
# beside its own buffer, and the repairs below put hold buffers on its data pins where the later clock needs them.
set macro_skew_window 60.0
set domain_latest [dict create \
  $::fab_net [tcl::mathfunc::max {*}[late_arrivals [tree_sinks $::fab_net]]] \
  core [tcl::mathfunc::max {*}[concat {*}[lmap net $::region_nets { late_arrivals [tree_sinks $net] }]]]]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    lassign [centre_of $block [get_cells $inst_name]] pin_x pin_y
  }
  # A macro buffer already hung is a leaf too, and bank 3 once hung behind bank 2's, two buffers and 30 um of wire
  # later (route-30: 468 ps at SS). Only the tree's own leaves are taken.
  set leaf [nearest_leaf $root $pin_x $pin_y $::balance_buffers]
  $iterm connect [$block findNet $leaf]
  set macro_pin [get_pins $inst_name/$pin_name]
  insert_buffer -load_pins [list [get_full_name $macro_pin]] -buffer_cell BUFx6f_ASAP7_75t_L \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clock_macro -net_name clock_macro
  set buffer [driver_of_net [get_nets -of_objects $macro_pin]]
  set family [expr {$root eq $::fab_net ? {fab_clk} : {core_clk}}]
  set launch [hold_arrivals [launching_clock_pins $inst_name [dict get $macro_pin_names $inst_name]] $family]
  if {[llength $launch]} {
    set goal [mean $launch]
    lassign [hang_buffer $buffer $leaf $root $macro_pin $goal 1 1 1] net error
    puts [format "clock balance: %s/%s on %s, %.1f ps early of the mean of its %d launching registers at the hold corner (%.1f ps)" \
      $inst_name $pin_name $net [expr {$goal - [hold_arrival $macro_pin]}] [llength $launch] $goal]
  } else {
    lassign [hang_buffer $buffer $leaf $root $macro_pin [expr {$root eq $::fab_net ? $fab_centre : $target}] 0 1] net error
    puts [format "clock balance: %s/%s on %s, %.1f ps from its goal" $inst_name $pin_name $net $error]
  }
  lappend ::balance_buffers [get_full_name $buffer]
  set floor [expr {[dict get $domain_latest [expr {$root eq $::fab_net ? $::fab_net : {core}}]] - $macro_skew_window}]
  set buffer_input [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
  lassign [centre_of $block $buffer] buffer_x buffer_y
  set added 0
  while {[get_property $macro_pin arrival_max_rise] < $floor && $added < 8} {
    insert_buffer -load_pins [list $buffer_input] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
      -buffer_name clock_macro_delay -net_name clock_macro_delay
    set delay_buffer [driver_of_net [get_nets -of_objects [get_pins $buffer_input]]]
    lappend ::balance_buffers [get_full_name $delay_buffer]
    set buffer_input [get_full_name [get_pins -of_objects $delay_buffer -filter "direction == input"]]
    estimate_parasitics -placement
    incr added
  }
  if {$added} {
    puts [format "clock balance: %s/%s, %d delay buffers, %.1f ps at SS against the floor of %.1f" $inst_name $pin_name \
      $added [get_property $macro_pin arrival_max_rise] $floor]
  }
}

estimate_parasitics -placement

# csr_clk_out fine tuning, by delay buffers ahead of the port
set csr_mean [mean [lmap pin $csr_registers { mid_arrival $pin }]]
set out_location [list [expr {double($out_x) / $dbu}] [expr {double($out_y) / $dbu}]]
set offset [expr {[mid_arrival $out_port] - $csr_mean}]
set step 15.0
set added 0
while {-$offset > $step / 2 && $added < 16} {
  insert_buffer -net [get_full_name [get_nets -of_objects $out_port]] -buffer_cell BUFx2_ASAP7_75t_L -location $out_location \
    -buffer_name clock_csr_delay -net_name clock_csr_delay
  lappend ::balance_buffers [get_full_name [driver_of_net [get_nets -of_objects $out_port]]]
  estimate_parasitics -placement
  set new_offset [expr {[mid_arrival $out_port] - $csr_mean}]
  set step [expr {max(5.0, $new_offset - $offset)}]
  set offset $new_offset
  incr added
}
puts [format "clock balance: csr_clk_out %d delay buffers, %.1f ps from the csr registers' mean arrival" $added $offset]

# the whole tree is held from here on, so that repair keeps the balance
proc tree_cells {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach pin [get_pins -quiet -of_objects [get_nets $current] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
        lappend cells $cell
        lappend nets [get_full_name [output_net $cell]]
      }
    }
  }
  return $cells
}
foreach net [concat $::region_nets $::csr_net $::fab_net $::fab_gated_nets] {
  foreach cell [tree_cells $net] {
    set_dont_touch $cell
  }
}
foreach name $::balance_buffers {
  set_dont_touch [get_cells $name]
}
detailed_placement

# scan_clk to the three tree roots
# In shift mode scan_clk enters every tree at its root mux, which skips the csr divider, so the trees would no longer
# line up. The core and fab roots each get their own repeated branch from the port, with delay buffers until their
# leaves meet. The csr root stands beside the core root in the cluster and takes the core branch: the core's delay
# buffers stand ahead of both muxes, and the csr root has only the delay buffers that bring its leaves to the core
# leaves. With a branch of its own from the port, every path between core_clk and csr_clk registers in shift mode had
# about 700 ps of clock path at SS that the two ends did not share, on which the 5% derates took about 70 ps of hold
# (route-16: 83 hold buffers on core_clk into csr_clk paths and 490 on csr registers into the lookup and translation
# tables' write data, all for shift mode at FF). The branches are held by dont_touch, so that repair keeps them.
set scan_net [get_nets -of_objects [get_ports scan_clk]]
set old_cells {}
set scan_pins {}
set nets [list $scan_net]
while {[llength $nets]} {
  set nets [lassign $nets current]
  foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      lappend old_cells [get_full_name $cell]
      lappend nets [output_net $cell]
    } else {
      dict set scan_pins [get_full_name $cell] [get_full_name $pin]
    }
  }
}
set scan_db_net [$block findNet [get_full_name $scan_net]]
set port_box [[$block findBTerm scan_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set ::scan_buffers {}
dict for {domain mux} $::root_muxes {
  unset_dont_touch [get_cells $mux]
}
dict for {domain mux} $::root_muxes {
  set pin [dict get $scan_pins $mux]
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  $iterm disconnect
  if {$domain eq "csr"} {
    # the csr root shares the core root's branch, from the net that feeds the core mux
    $iterm connect [sta::sta_to_db_net [get_nets -of_objects [get_pins [dict get $scan_pins [dict get $::root_muxes core]]]]]
    continue
  }
  $iterm connect $scan_db_net
  # repeaters about every 40 um from the mux back to the port, first along the mux's row and then along the port's
  # edge, so that no branch crosses the die: the fab branch once ran straight from the south-west port to the fab root
  # in the north, over the corner of the first staging regfile, where M6 alone runs east to west (capacity 6 a gcell
  # edge), and its wire took one of those tracks (four edges over capacity in a trial of this flow)
  lassign [centre_of $block [get_cells $mux]] x y
  set along [expr {abs($port_x - $x)}]
  set length [expr {double($along + abs($y - $port_y)) / $dbu}]
  set stages [expr {max(1, int(ceil($length / 40.0)))}]
  set load $pin
  for {set stage 0} {$stage < $stages} {incr stage} {
    set run [expr {$length * $dbu * $stage / $stages}]
    if {$run <= $along} {
      set location [list [expr {($x + ($port_x > $x ? $run : -$run)) / $dbu}] [expr {double($y) / $dbu}]]
    } else {
      set up [expr {$run - $along}]
      set location [list [expr {double($port_x) / $dbu}] [expr {($y + ($port_y > $y ? $up : -$up)) / $dbu}]]
    }
    insert_buffer -load_pins [list $load] -buffer_cell BUFx6f_ASAP7_75t_L -location $location \
      -buffer_name scan_clock -net_name scan_clock
    set repeater [driver_of_net [get_nets -of_objects [get_pins $load]]]
    lappend ::scan_buffers [get_full_name $repeater]
    set load [get_full_name [get_pins -of_objects $repeater -filter "direction == input"]]
  }
}

# the old branch, now without loads, goes
set removed 1
while {$removed} {
  set removed 0
  foreach name $old_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    set removed 1
  }
}

# leaf arrivals of each tree in shift mode, from a propagated probe clock on scan_clk, at the hold corner
# The probe was once left ideal, which times the tree with ideal slews: that read the core leaves 150 ps and the csr
# leaves 12 ps earlier than the shift constraints do on the same tree (route-16's), so the csr leaves, meant to keep
# their functional offset after the core leaves, came 15 ps before them at SS. Every 8th core register stands in for
# the 25,000 of them.
proc domain_sinks {domain} {
  switch $domain {
    core { set nets $::region_nets }
    csr { set nets [list $::csr_net] }
    fab { set nets [list $::fab_net] }
  }
  set sinks {}
  foreach net $nets { lappend sinks {*}[tree_sinks $net] }
  if {$domain eq "core"} {
    set sinks [lmap {pin a b c d e f g} $sinks { set pin }]
  }
  return $sinks
}
foreach domain {core csr fab} {
  set ::shift_sinks($domain) [domain_sinks $domain]
}
proc domain_mean {domain} {
  mean [hold_arrivals $::shift_sinks($domain) scan_probe]
}
estimate_parasitics -placement
create_clock -name scan_probe -period 5000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set_case_analysis 1 [get_ports test_mode]
set shift [dict create core [domain_mean core] fab [domain_mean fab]]
set latest [tcl::mathfunc::max {*}[dict values $shift]]
# core first, whose delay buffers the csr root shares, then fab, then the csr root's own
foreach domain {core fab csr} {
  set mux [dict get $::root_muxes $domain]
  set pin [dict get $scan_pins $mux]
  set pins [expr {$domain eq "core" ? [list $pin [dict get $scan_pins [dict get $::root_muxes csr]]] : [list $pin]}]
  lassign [centre_of $block [get_cells $mux]] x y
  set step 20.0
  set added 0
  set now [domain_mean $domain]
  # the csr leaves go to the core leaves as measured now; csr_clk_out carries the csr root in shift mode, and its hold
  # is timed against the registers' mean, so the csr root may end a step late but not short (route-14)
  # That hold check also takes the derates on the clock path that the two do not share, so the csr root is aimed 25 ps
  # past the core mean at the hold corner (route-21 missed it by 20.1 ps at SS with the leaves on the mean).
  set goal [expr {$domain eq "csr" ? [domain_mean core] + 25.0 : $latest}]
  set short [expr {$domain eq "csr" ? 0.0 : $step / 2}]
  while {$goal - $now > $short && $added < 24} {
    set before $now
    insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_delay -net_name scan_delay
    lappend ::scan_buffers [get_full_name [driver_of_net [get_nets -of_objects [get_pins $pin]]]]
    estimate_parasitics -placement
    set now [domain_mean $domain]
    set step [expr {max(5.0, $now - $before)}]
    if {$domain ne "csr"} { set short [expr {$step / 2}] }
    incr added
  }
  puts [format "clock balance: scan_clk to the %s root, %d delay buffers, leaves %.1f ps against %.1f at the hold corner" \
    $domain $added $now $goal]
}
puts [format "clock balance: shift mode leaves at the hold corner, core %.1f, csr %.1f, fab %.1f ps" \
  [domain_mean core] [domain_mean csr] [domain_mean fab]]
delete_clock [get_clocks scan_probe]
set_case_analysis 0 [get_ports test_mode]
dict for {domain mux} $::root_muxes {
  set_dont_touch [get_cells $mux]
}
foreach name $::scan_buffers {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
}
set_dont_touch $scan_net
detailed_placement

# constraints again on the built tree, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
# scan_en is left free here so that shift paths get hold repair and the enable gets a buffer tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# repair at both corners
repair_design_helper
repair_timing_helper
detailed_placement

# shift mode hold
# Shift mode clocks every register from scan_clk, where ports and chain heads see other arrivals than in functional
# mode, so hold is repaired there as well, with the same margin as in functional mode, since the wires of global
# routing still come. csr_clk_out is left out, because it carries the clock itself in shift mode and no buffer can
# mend it. Setup is then repaired again in functional mode, keeping every buffer: removal took away the hold buffers
# of this repair and the buffers of input ports (sign-off run signoff-2).
# Hold repair leaves removal checks alone, so a reset pin that misses its removal margin gets delay buffers ahead of
# it. Its margin is twice the hold margin, because the divider's reset synchronizer read -4.3 ps at FF after the tree and -9.2 ps
# on the routed design (route-3).
proc shift_hold_repair {} {
  read_sdc [file join [file dirname $::env(FUNCTIONAL_SDC)] shift.sdc]
  set_propagated_clock [all_clocks]
  # the functional constraints' hold exception on the reset pins would still hide their removal checks
  unset_path_exceptions -hold -from [get_ports {core_rst_n fab_rst_n csr_rst_n}]
  set_false_path -hold -to [get_ports csr_clk_out]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  set removal_margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}]
  foreach pin [get_pins -quiet -of_objects [all_registers] -filter "direction == input"] {
    if {![regexp {/(RESETN|SETN)$} [get_full_name $pin]]} continue
    set added 0
    while {[get_property $pin slack_min] < $removal_margin && $added < 6} {
      insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name removal_delay -net_name removal_delay
      estimate_parasitics -placement
      incr added
    }
    if {$added} {
      puts [format "clock balance: %s, %d removal delay buffers, slack %.1f ps" [get_full_name $pin] $added [get_property $pin slack_min]]
    }
  }
  with_output_to_variable text { report_worst_slack -min -digits 1 }
  puts "clock balance: shift mode, [string trim $text]"
  delete_clock [get_clocks scan_clk]
  read_sdc $::env(FUNCTIONAL_SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}
shift_hold_repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
detailed_placement
# the setup repair may have sized cells on shift paths, so hold is repaired once more in both modes
shift_hold_repair
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
