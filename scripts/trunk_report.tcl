foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# limits in ps, and the share of gated core_clk flops in percent
set limits {
  gate_output 120
  leaf_core_clk 350
  leaf_fab_clk 350
  leaf_csr_clk 420
  skew 80
  csr_clk_out_offset 30
  gated_share 85
}
if {[info exists ::env(TRUNK_LIMITS)] && $::env(TRUNK_LIMITS) ne ""} {
  source $::env(TRUNK_LIMITS)
}

proc output_net {cell} {
  get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

# clock pins below a net, through buffers and inverters, and with through_gates set also through clock gates
proc tree_sinks {net {through_gates 0}} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
        lappend nets [output_net $cell]
      } elseif {$through_gates && [string match ICG* [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc late {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}

proc mid {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc is_block {pin} {
  [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set misses 0
proc judge {name value limit relation unit} {
  global misses
  if {$relation eq "<=" ? $value <= $limit : $value >= $limit} {
    set verdict PASS
  } else {
    set verdict MISS
    incr misses
  }
  puts [format "%-4s %-36s %8.1f %-2s %s %s" $verdict $name $value $unit $relation $limit]
}

# trunk, found from the clock ports
set core_root [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]]
set fab_root [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports fab_clk]] -filter "direction == input"]]
set csr_source [lindex [get_property [get_clocks csr_clk] sources] 0]
set csr_root [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $csr_source] -filter "direction == input"]]
set divider [get_cells -of_objects $csr_source]
while {[regexp {^(BUF|INV)} [get_property $divider ref_name]]} {
  set input_net [get_nets -of_objects [get_pins -of_objects $divider -filter "direction == input"]]
  set divider [get_cells -of_objects [get_pins -of_objects $input_net -filter "direction == output"]]
}

set gates {}
set ungated {}
foreach pin [tree_sinks [output_net $core_root]] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    if {[regexp {/CLK$} [get_full_name $pin]]} { lappend gates $cell }
  } elseif {[get_full_name $cell] ne [get_full_name $divider]} {
    lappend ungated $pin
  }
}

puts "trunk report, SS, late arrivals from the clock pins, parasitics $parasitics"
puts ""
puts [format "%-14s %-34s %6s %8s %8s %8s %8s" region gate leaves gate_out min mean max]

set regions {}
set domain_leaves {core_clk {} fab_clk {} csr_clk {}}
set gated_flops 0
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $gates] {
  set name [regsub {^.*u_(\w+)_gate.*$} [get_full_name $gate] {\1}]
  set out [get_pins [get_full_name $gate]/GCLK]
  set sinks [tree_sinks [get_nets -of_objects $out]]
  set arrivals [late $sinks]
  foreach pin $sinks {
    if {![is_block $pin]} { incr gated_flops }
  }
  dict set regions $name [list [get_property $out arrival_max_rise] $arrivals [get_full_name $gate]]
  dict lappend domain_leaves core_clk {*}$arrivals
}
dict set regions ungated [list 0.0 [late $ungated] [get_full_name $core_root]]
dict lappend domain_leaves core_clk {*}[late $ungated]

dict for {name entry} $regions {
  lassign $entry gate_out arrivals root
  puts [format "%-14s %-34s %6d %8.1f %8.1f %8.1f %8.1f" $name $root [llength $arrivals] $gate_out \
    [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# the fab tree's storage gates are passed through, so that their registers count as fab leaves
set csr_pins [tree_sinks [output_net $csr_root] 1]
set fab_pins [tree_sinks [output_net $fab_root] 1]
dict set domain_leaves csr_clk [late $csr_pins]
dict set domain_leaves fab_clk [late $fab_pins]

puts ""
puts [format "%-14s %6s %8s %8s %8s %8s" domain leaves min mean max skew]
dict for {domain arrivals} $domain_leaves {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f" $domain [llength $arrivals] $low [mean $arrivals] $high [expr {$high - $low}]]
}

# fab storage gates, the fab registers without one, and the csr tree from its divider, listed only
set fab_gates {}
set fab_free {}
foreach pin [tree_sinks [output_net $fab_root]] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} {
    lappend fab_free $pin
  } elseif {[regexp {/CLK$} [get_full_name $pin]]} {
    lappend fab_gates $cell
  }
}

set branches {}
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $fab_gates] {
  set gate_name [get_full_name $gate]
  if {![regexp {g_entry\[(\d+)\]} $gate_name -> entry]} {
    set label [regsub {^.*\.u_(\w+)\.u_(\w+)_gate\.u_icg$} $gate_name {\1_\2}]
  } else {
    set label "fifo_entry$entry"
  }
  set out [get_pins $gate_name/GCLK]
  lappend branches $label $gate_name [get_property $out arrival_max_rise] [late [tree_sinks [get_nets -of_objects $out]]]
}
lappend branches fab_ungated [get_full_name $fab_root] 0.0 [late $fab_free]
lappend branches csr [get_full_name $divider] [get_property $csr_source arrival_max_rise] [late $csr_pins]

puts ""
puts [format "%-14s %-34s %6s %8s %8s %8s %8s" branch root leaves root_out min mean max]
foreach {label root root_out arrivals} $branches {
  puts [format "%-14s %-34s %6d %8.1f %8.1f %8.1f %8.1f" $label $root [llength $arrivals] $root_out \
    [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set csr_mean [mean [lmap pin [all_registers -clock csr_clk -edge_triggered -clock_pins] { mid $pin }]]
set csr_offset [expr {[mid [get_ports csr_clk_out]] - $csr_mean}]
set ungated_flops [llength [lmap pin $ungated { expr {[is_block $pin] ? [continue] : 1} }]]
set share [expr {100.0 * $gated_flops / ($gated_flops + $ungated_flops + 1)}]
puts ""
puts [format "csr_clk_out %.1f ps from the csr registers' mean arrival (%.1f ps)" $csr_offset $csr_mean]
puts [format "core_clk flops: %d behind a regional gate, %d on the ungated branch, 1 divider" $gated_flops $ungated_flops]
puts ""

dict for {name entry} $regions {
  if {$name eq "ungated"} continue
  judge "gate output $name" [lindex $entry 0] [dict get $limits gate_output] <= ps
}
dict for {domain arrivals} $domain_leaves {
  judge "leaf insertion $domain" [tcl::mathfunc::max {*}$arrivals] [dict get $limits leaf_$domain] <= ps
  judge "skew $domain" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [dict get $limits skew] <= ps
}
judge "csr_clk_out offset" [expr {abs($csr_offset)}] [dict get $limits csr_clk_out_offset] <= ps
judge "gated core_clk flops" $share [dict get $limits gated_share] >= %

puts ""
if {$misses} {
  puts "trunk report: $misses misses"
  exit 1
}
puts "trunk report: every target met"
