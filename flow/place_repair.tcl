# the repair after detailed placement runs without the flow's barred cells unless they are set here
set_dont_use $::env(DONT_USE_CELLS)

# port buffers
# Timing-driven global placement turns some port buffers into inverter pairs or takes them out (csr_arvalid and
# csr_wvalid in route-6), and port buffering passes the scan outputs by, since functional mode holds them at 0.
# Each port that switches gets a buffer of its own here if it lacks one, and every port buffer is held against the
# repairs to come. test_mode and scan_en are constant in every mode and stay as they are, and scan_clk is a clock,
# whose branches the clock tree stage builds anew.
proc hold_port_buffer {net} {
  set buffer [insert_buffer -net [get_full_name $net] -buffer_cell BUFx3_ASAP7_75t_R -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
}

foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {test_mode scan_en scan_clk}} continue
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [get_property [get_cells -of_objects $loads] is_buffer]} {
    set_dont_touch [get_cells -of_objects $loads]
  } else {
    hold_port_buffer $net
  }
}

foreach port [all_outputs] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
  if {$driver eq "" || [string match TIE* [get_property $driver ref_name]]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  if {[get_property $driver is_buffer]} {
    set_dont_touch $driver
  } else {
    hold_port_buffer $net
  }
}

# setup margin for the clock tree
# Between regions the tree takes up to about 50 ps of setup at SS, and the repair after it leaves a miss over 4% of
# the period as it stands (route-21: +1.1 ps here, -44.7 ps after the tree, -19.7 ps routed).
estimate_parasitics -placement
repair_timing -setup -setup_margin 25 -repair_tns 100
