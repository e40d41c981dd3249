define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] eco_procs.tcl]

set report [drc_rounds $block $::env(DRC_REPORT) route]
set report [pin_buffers $block $report]
if {[llength [reported_nets $report]]} {
  utl::error FLW 922 "eco: nets still have violations: [join [reported_nets $report] {, }]"
}

# functional setup and slew at SS on the routed wires
# Sign-off of the first layout with the result queue found one endpoint 3.3 ps short of setup at SS and 343 ps of
# slew at a clock gate's SE pin on test_mode, which the repairs never saw because the functional constraints hold it
# constant. The held inputs are freed here, and repair works on this stage's own extraction with a setup margin of
# 10 ps. Only new and resized cells may move, and only their nets are routed again.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(ECO_DRC_REPORT)]_setup.spef
write_spef $spef
read_spef $spef
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en}]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
open_rows $block
repair_design
repair_timing -setup -setup_margin 10 -sequence "sizeup,vt_swap,buffer" -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_size_down
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}
close_rows
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
  }
}

# The repair can take its steps back and still leave the nets it tried without their detailed wires (route-21: 676
# nets with no cell changed), so every signal net with two or more pins and no wire is routed again as well.
set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend touched [$net getName]
  incr stripped
}
puts "eco: setup and slew repair changed [llength $changed] cells and left $stripped nets without wires"
if {[llength $touched]} {
  set report [file rootname $::env(ECO_DRC_REPORT)]_setup.rpt
  route_again $block [lsort -unique $touched] $report
  filler_placement $::fillers
  set report [drc_rounds $block $report setup]
  set report [pin_buffers $block $report]
}

# useful skew on the routed wires
# The longest core paths, the staged-lane compare of the start rule (staging seen_count into fetch early_ready) and the
# aligner's staged carry, run through about 25 levels of SLVT logic into registers whose own launched paths keep 150
# to 500 ps of setup slack, and the setup repair above finds no sizing or buffering on them that pays on the routed
# design. Such a register takes its clock later instead. The registers short of the 10 ps setup margin get a delay
# buffer ahead of their clock pins, one SLVT buffer for up to 4 registers of one leaf net, sized to its load, if each
# register keeps 60 ps of setup slack on the paths it launches and 25 ps of hold slack at its data input, at either
# corner, and its clock, 25 ps later, stays 15 ps inside the trunk's insertion limit of 350 ps. A buffer adds 22 to 35
# ps at SS. Only the leaf nets and the new nets are routed again. Shift-mode hold is repaired below, at the registers'
# scan inputs too.
proc useful_skew_round {block round} {
  set dbu [$block getDbUnitsPerMicron]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(ECO_DRC_REPORT)]_skew_$round.spef
  write_spef $spef
  read_spef $spef
  read_sdc $::env(FUNCTIONAL_SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {test_mode scan_en}]
  set registers [all_registers -clock core_clk -edge_triggered]
  set groups {}
  foreach register $registers {
    set setup inf
    set hold inf
    set out_slack inf
    set clock_pin ""
    foreach pin [get_pins -of_objects $register] {
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        if {[get_property $pin is_register_clock]} {
          set clock_pin $pin
          continue
        }
        # the data input alone: the scan input and enable are timed in shift mode below
        if {![regexp {/D$} [get_full_name $pin]]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $setup} { set setup $slack }
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $hold} { set hold $slack }
      } elseif {$direction eq "output"} {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $out_slack} { set out_slack $slack }
      }
    }
    if {$setup >= 10.0 || $clock_pin eq ""} continue
    set arrival [get_property $clock_pin arrival_max_rise]
    set fits [expr {$out_slack >= 60.0 && $hold >= 25.0 && $arrival + 25.0 <= 335.0}]
    puts [format "eco: useful skew round %d, %s setup %.1f, launched %.1f, hold %.1f, clock %.1f ps%s" $round \
      [get_full_name $register] $setup $out_slack $hold $arrival [expr {$fits ? "" : ", left"}]]
    if {!$fits} continue
    dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
  }
  if {![dict size $groups]} { return 0 }
  open_rows $block
  set touched {}
  set count 0
  dict for {net all_pins} $groups {
    lappend touched $net
    for {set first 0} {$first < [llength $all_pins]} {incr first 4} {
      set pins [lrange $all_pins $first [expr {$first + 3}]]
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
      set cell [expr {[llength $pins] <= 2 ? "BUFx2_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
      set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
        -buffer_name eco_skew -net_name eco_skew]
      set_dont_touch $buffer
      lappend touched [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
      incr count
    }
  }
  close_rows
  puts "eco: useful skew round $round, $count delay buffers on [llength [concat {*}[dict values $groups]]] registers"
  set report [file rootname $::env(ECO_DRC_REPORT)]_skew_$round.rpt
  route_again $block [lsort -unique $touched] $report
  filler_placement $::fillers
  set report [drc_rounds $block $report skew_$round]
  set ::report [pin_buffers $block $report]
  return $count
}
for {set round 1} {$round <= 2} {incr round} {
  if {![useful_skew_round $block $round]} break
}

# shift-mode hold at FF on the routed wires
# The tree stage repairs shift-mode hold on estimated wires, and a few port paths still came out short on the routed
# design (signoff-3: -0.6 ps at FF, phy_frame_port into the pull capture registers). A register input under the
# flow's hold margin of 10 ps at FF, by this stage's own extraction, gets delay buffers ahead of it. Each buffer may
# take up to 25 ps of the input's functional setup slack at SS, and no more buffers go in than that slack allows:
# two buffers on phy_frame_words[3] had cost 0.8 ps of setup in route-6.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(ECO_DRC_REPORT)].spef
write_spef $spef
read_spef $spef
set data_pins {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  if {![get_property $pin is_register_clock]} { lappend data_pins $pin }
}

read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
set setup_slack {}
foreach pin $data_pins {
  dict set setup_slack [get_full_name $pin] [get_property $pin slack_max]
}

# A round's buffers unload the nets they sit on, which then come faster to the inputs that share them. The wires of
# those nets are only known once routed again (route-15: the lookup banks' wd_in[23] took buffers, and the translation
# table's wd_in[23] on the same net fell to -0.45 ps at sign-off, where this stage still read 10 ps or more), so each
# pass routes its buffers, extracts again and looks at every input once more, up to three passes.
for {set pass 1} {$pass <= 3} {incr pass} {
  if {$pass > 1} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(ECO_DRC_REPORT)]_$pass.spef
    write_spef $spef
    read_spef $spef
  }
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  # the functional constraints' hold exception on the reset pins would still hide their removal checks
  unset_path_exceptions -hold -from [get_ports {core_rst_n fab_rst_n csr_rst_n}]
  set_false_path -hold -to [get_ports csr_clk_out]
  set short {}
  foreach pin $data_pins {
    if {[get_property $pin slack_min] < 10.0} { lappend short $pin }
  }
  puts "eco: hold pass $pass, [llength $short] register inputs under the shift-mode hold margin at FF"
  # rows are opened only for a pass with work, or its fillers would be left out (route-24 lost all of them)
  if {![llength $short]} break
  set touched {}
  open_rows $block
  foreach pin $short {
    set name [get_full_name $pin]
    set before [get_property $pin slack_min]
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set added 0
    set setup [dict get $setup_slack $name]
    while {[get_property [get_pins $name] slack_min] < 10.0 && $added < 3 && $setup - 25.0 * ($added + 1) >= 0} {
      set buffer [insert_buffer -load_pins [list $name] -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_hold -net_name eco_hold]
      lappend touched [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
      incr added
    }
    dict set setup_slack $name [expr {$setup - 25.0 * $added}]
    puts [format "eco: %s, %d hold buffers, slack %.1f to %.1f ps, setup slack %.1f ps before" $name $added $before \
      [get_property [get_pins $name] slack_min] $setup]
  }
  close_rows
  if {[llength $touched] == [llength $short]} {
    filler_placement $::fillers
    break
  }
  set report [file rootname $::env(ECO_DRC_REPORT)]_hold_$pass.rpt
  route_again $block [lsort -unique $touched] $report
  filler_placement $::fillers
  set report [drc_rounds $block $report hold]
  set report [pin_buffers $block $report]
}

set left [reported_nets $report]
if {[llength $left]} {
  utl::error FLW 921 "eco: [llength $left] nets still have violations: [join $left {, }]"
}
write_db $::env(ECO_ODB)
