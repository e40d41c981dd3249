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
