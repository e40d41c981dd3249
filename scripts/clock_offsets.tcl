# Clock arrival of the csr_clk leaves against the core_clk leaves, and of the macro clock pins against the registers
# of their region, for one mode and corner in a session of its own (as sign-off times them).
# Env: LIB_FILES, DESIGN_ODB, SDC_FILE, MODE, CORNER, PLATFORM_DIR, optional SPEF_FILE (else placement estimates).
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set tag "$::env(MODE) $::env(CORNER)"

proc output_net {cell} { get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"] }
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
        lappend nets [output_net $cell]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}
proc stats {values} {
  set n [llength $values]
  if {!$n} { return "none" }
  format "%5d  min %6.1f  mean %6.1f  max %6.1f" $n [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / double($n)}] [tcl::mathfunc::max {*}$values]
}
proc late {pins} { lmap pin $pins { get_property $pin arrival_max_rise } }
proc early {pins} { lmap pin $pins { get_property $pin arrival_min_rise } }

# the regions: gate outputs, the ungated branch, the csr root and the fab root
set trees {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  dict set trees [get_full_name $gate] [output_net $gate]
}
foreach mux {u_clock_reset.u_core_root.u_mux u_clock_reset.u_csr_root.u_mux u_clock_reset.u_fab_root.u_mux} {
  dict set trees $mux [output_net [get_cells $mux]]
}
foreach {name net} $trees {
  set sinks {}
  set macros {}
  foreach pin [tree_sinks $net] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      lappend macros $pin
    } elseif {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks] && ![llength $macros]} continue
  puts [format "offsets %s: %-62s late %s | early %s" $tag $name [stats [late $sinks]] [stats [early $sinks]]]
  foreach pin $macros {
    puts [format "offsets %s: macro %-56s late %6.1f early %6.1f" $tag [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
foreach pin {u_clock_reset.csr_divider$_DFF_P_/CLK} {
  if {[llength [get_pins -quiet $pin]]} {
    puts [format "offsets %s: divider clock pin late %6.1f early %6.1f" $tag [get_property [get_pins $pin] arrival_max_rise] \
      [get_property [get_pins $pin] arrival_min_rise]]
  }
}
foreach pin [get_pins -quiet u_clock_reset.u_csr_root.u_mux/Y] {
  puts [format "offsets %s: csr root output late %6.1f early %6.1f" $tag [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]]
}
