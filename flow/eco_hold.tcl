foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] eco_procs.tcl]

# shift-mode hold, one corner a session
# Sign-off times each corner alone, and its port budgets count from the register nearest that corner's own mean
# arrival. With both corners loaded the stage before chose another reference register and read the csr inputs about
# 12 ps better at SS than a single corner does, and it looks at register inputs only (route-24: csr_awaddr[6] into
# write_address[6] -2.6 ps at SS, tm_read_req outputs -9.3 ps at FF). This stage runs once at SS and once at FF.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(ECO_DRC_REPORT)]_$::env(CORNER).spef
write_spef $spef
read_spef $spef

# register data inputs, and the input of each output port's buffer
set load_pins {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  if {![get_property $pin is_register_clock]} { lappend load_pins $pin }
}
foreach port [all_outputs] {
  if {[get_full_name $port] eq "csr_clk_out"} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  if {$driver eq ""} continue
  set cell [get_cells -of_objects $driver]
  if {![get_property $cell is_buffer]} continue
  lappend load_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
}

# functional setup at SS bounds the delay a pin may take
# The budget is read in a session of its own: constraints read one after the other add up, and the functional ones
# left in place made output ports read up to 17 ps short of shift-mode hold at SS where shift mode alone met it.
if {$::env(STEP) eq "budget"} {
  read_sdc $::env(FUNCTIONAL_SDC)
  set_propagated_clock [all_clocks]
  set setup_slack {}
  foreach pin $load_pins {
    dict set setup_slack [get_full_name $pin] [get_property $pin slack_max]
  }
  set channel [open $::env(SETUP_SLACK_FILE) w]
  puts $channel $setup_slack
  close $channel
  exit
}
set channel [open $::env(SETUP_SLACK_FILE)]
set setup_slack [read $channel]
close $channel

read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_false_path -hold -to [get_ports csr_clk_out]
set short {}
foreach pin $load_pins {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < 10.0} { lappend short $pin }
}
puts "eco hold $::env(CORNER): [llength $short] inputs under the shift-mode hold margin"

if {![llength $short]} {
  write_db $::env(ECO_ODB)
  exit
}
set touched {}
open_rows $block
if {![llength $::fillers]} { utl::error FLW 924 "eco hold: the routed design holds no filler cells" }
foreach pin $short {
  set name [get_full_name $pin]
  set before [get_property $pin slack_min]
  lappend touched [get_full_name [get_nets -of_objects $pin]]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set setup [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : 0.0}]
  # port buffers are held by dont_touch, which would refuse a buffer ahead of them
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set added 0
  while {[get_property [get_pins $name] slack_min] < 10.0 && $added < 3 && $setup - 25.0 * ($added + 1) >= 0} {
    set buffer [insert_buffer -load_pins [list $name] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_hold -net_name eco_hold]
    lappend touched [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    incr added
  }
  $inst setDoNotTouch $kept
  puts [format "eco hold %s: %s, %d hold buffers, slack %.1f to %.1f ps, setup slack %.1f ps before" $::env(CORNER) \
    $name $added $before [get_property [get_pins $name] slack_min] $setup]
}
close_rows

if {[llength $touched] == [llength $short]} {
  filler_placement $::fillers
} else {
  set report [file rootname $::env(ECO_DRC_REPORT)]_hold_$::env(CORNER).rpt
  route_again $block [lsort -unique $touched] $report
  filler_placement $::fillers
  set report [drc_rounds $block $report hold_$::env(CORNER)]
  set report [pin_buffers $block $report]
  set left [reported_nets $report]
  if {[llength $left]} {
    utl::error FLW 923 "eco hold: [llength $left] nets still have violations: [join $left {, }]"
  }
}
write_db $::env(ECO_ODB)
