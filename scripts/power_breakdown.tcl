# typical corner, wires from SPEF where given, else estimated from the placement
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set wires "SPEF $::env(SPEF_FILE)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from the placement"
}
puts "power breakdown: $::env(DESIGN_DB), wires $wires"

set period [get_property [get_clocks core_clk] period]
set period_unit [sta::unit_scaled_suffix time]
source [file join [file dirname [info script]] saif_activity.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# unit of a cell: the top module instance in its name, one level deeper for the modules listed here
set split_units {u_frame_path}
set port_buses {tm_read_data* tm_desc_* phy_* csr_*}

proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {![string match u_* [lindex $parts 0]] || [llength $parts] < 2} { return top }
  set unit [lindex $parts 0]
  if {$unit in $::split_units && [llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
    append unit . [lindex $parts 1]
  }
  return $unit
}

# kind of each master, from Liberty
set kinds {}
proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $::kinds $name]} { return [dict get $::kinds $name] }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { incr signals }
  }
  set cell [get_lib_cells -quiet */$name]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$cell eq "" || $signals == 0} {
    set kind physical
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict set ::kinds $name $kind
  return $kind
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend iterms $iterm }
  }
  return $iterms
}

proc load_insts {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend insts [$iterm getInst] }
  }
  return $insts
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc clocked_output {inst} {
  set cell [get_cells -quiet [$inst getName]]
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} { return 1 }
  }
  return 0
}

set kind {}
set category {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set kind $name [kind_of $inst]
}

# clock trees
# Each tree is followed from its source through every cell whose output carries a clock. A register, macro or output
# port on a tree net is a leaf, and its branch is the nearest gate above it, or the domain's ungated branch.
proc gate_branch {domain gate} {
  if {[regexp {(?:^|\.)u_(\w+)_gate\.} [string map {\\ {}} [$gate getName]] -> region]} { return "$domain $region" }
  return "$domain write-enable gates"
}

set clock_nets {}
set tree_domain {}
set tree_leaves {}
set leaf_branch {}
set tree_parent {}
proc walk_tree {domain net} {
  set stack [list [list $net "$domain ungated" {}]]
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item net branch parent
    if {[dict exists $::clock_nets [$net getName]]} continue
    dict set ::clock_nets [$net getName] $domain
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && $parent ne ""} { dict lappend ::tree_leaves $parent "$domain to [$bterm getName]" }
    }
    foreach load [load_insts $net] {
      set name [$load getName]
      set load_kind [dict get $::kind $name]
      if {$load_kind in {register macro}} {
        if {![dict exists $::leaf_branch $name]} { dict set ::leaf_branch $name $branch }
        if {$parent ne ""} { dict lappend ::tree_leaves $parent $branch }
        continue
      }
      if {[dict exists $::tree_parent $name]} continue
      if {$load_kind ne "gate" && ![clocked_output $load]} continue
      dict set ::tree_parent $name $parent
      dict set ::tree_domain $name $domain
      set next $branch
      if {$load_kind eq "gate"} { set next [gate_branch $domain $load] }
      foreach out [output_nets $load] { lappend stack [list $out $next $name] }
    }
  }
}

# generated clocks start at their source pin, after the chain from the register that makes them
set tree_branch {}
foreach clock [all_clocks] {
  set domain [get_name $clock]
  foreach source [get_property $clock sources] {
    set chain {}
    if {[get_property $source is_port]} {
      if {[get_property $source direction] ne "input"} continue
      set net [[$block findBTerm [get_full_name $source]] getNet]
    } else {
      set inst [$block findInst [get_full_name [get_cells -of_objects $source]]]
      set chain [list $inst]
      set driver $inst
      while {1} {
        set inputs [input_iterms $driver]
        if {[llength $inputs] != 1} break
        set driver [driver_inst [[lindex $inputs 0] getNet]]
        if {$driver eq "NULL" || [dict get $kind [$driver getName]] ne "buffer"} break
        lappend chain $driver
      }
      foreach cell $chain { dict set tree_parent [$cell getName] {} }
      set net [[lindex [lmap pin [get_pins $source] { sta::sta_to_db_pin $pin }] 0] getNet]
    }
    walk_tree $domain $net
    foreach cell $chain { dict set tree_branch [$cell getName] "$domain ungated" }
  }
}

# A tree cell belongs to the branch of its leaves, or to its domain's trunk where it serves several branches.
set children {}
dict for {name parent} $tree_parent {
  if {$parent ne ""} { dict lappend children $parent $name }
}
proc branches_below {name} {
  if {[dict exists $::below $name]} { return [dict get $::below $name] }
  set found {}
  if {[dict exists $::tree_leaves $name]} { set found [dict get $::tree_leaves $name] }
  if {[dict exists $::children $name]} {
    foreach child [dict get $::children $name] { lappend found {*}[branches_below $child] }
  }
  set found [lsort -unique $found]
  dict set ::below $name $found
  return $found
}
set below {}
dict for {name parent} $tree_parent {
  if {[dict exists $tree_branch $name]} continue
  set found [branches_below $name]
  if {[llength $found] == 1} {
    dict set tree_branch $name [lindex $found 0]
  } else {
    dict set tree_branch $name "[dict get $tree_domain $name] trunk"
  }
}

# Inputs of the root muxes that carry no functional clock lead back to the shift-mode clock and its select.
dict for {name branch} $tree_branch {
  set inst [$block findInst $name]
  if {[dict get $kind $name] ne "logic"} continue
  foreach iterm [input_iterms $inst] {
    set net [$iterm getNet]
    if {[dict exists $clock_nets [$net getName]]} continue
    set driver [driver_inst $net]
    while {$driver ne "NULL" && [dict get $kind [$driver getName]] eq "buffer" && ![dict exists $tree_branch [$driver getName]]} {
      dict set tree_branch [$driver getName] "shift-mode clock and select"
      set driver [driver_inst [[lindex [input_iterms $driver] 0] getNet]]
    }
  }
}

dict for {name branch} $tree_branch { dict set category $name [list clock $branch] }

# registers and macros by unit
dict for {name cell_kind} $kind {
  if {[dict exists $category $name]} continue
  switch $cell_kind {
    register { dict set category $name [list register [unit_of $name]] }
    macro { dict set category $name [list macro [unit_of $name]] }
    physical { dict set category $name [list physical physical] }
  }
}

# port paths: the buffers and inverters from each input port, and those ahead of each output port
proc bus_of {port} {
  foreach pattern $::port_buses {
    if {[string match $pattern $port]} { return [string trimright $pattern *] }
  }
  return other
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
  regsub {\[.*$} [$bterm getName] {} port
  if {[$bterm getIoType] eq "INPUT"} {
    set group "input [bus_of $port]"
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [load_insts $net] {
        set name [$load getName]
        if {[dict exists $category $name] || [dict get $kind $name] ne "buffer"} continue
        dict set category $name [list port $group]
        lappend nets {*}[output_nets $load]
      }
    }
  } else {
    set group "output [bus_of $port]"
    set driver [driver_inst $net]
    while {$driver ne "NULL" && ![dict exists $category [$driver getName]] && [dict get $kind [$driver getName]] eq "buffer"} {
      dict set category [$driver getName] [list port $group]
      set driver [driver_inst [[lindex [input_iterms $driver] 0] getNet]]
    }
  }
}

# combinational logic by unit
# Each remaining cell is traced forward to the registers, macros, gates and outputs that it feeds, and its power is
# shared equally among their units.
set endpoints {}
dict for {name item} $category {
  lassign $item group unit
  if {$group eq "physical"} continue
  if {$group eq "port"} {
    if {![string match output* $unit]} continue
    set unit outputs
  } elseif {$group eq "clock"} {
    set unit [unit_of $name]
  }
  foreach iterm [input_iterms [$block findInst $name]] {
    set net [$iterm getNet]
    if {[dict exists $clock_nets [$net getName]]} continue
    set driver [driver_inst $net]
    if {$driver eq "NULL" || [dict exists $category [$driver getName]]} continue
    dict lappend endpoints $unit [$driver getName]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [driver_inst [$bterm getNet]]
  if {$driver ne "NULL" && ![dict exists $category [$driver getName]]} { dict lappend endpoints outputs [$driver getName] }
}

set reached {}
dict for {unit starts} $endpoints {
  set stack [lsort -unique $starts]
  while {[llength $stack]} {
    set stack [lassign $stack name]
    if {[dict exists $reached $name] && $unit in [dict get $reached $name]} continue
    dict lappend reached $name $unit
    foreach iterm [input_iterms [$block findInst $name]] {
      set driver [driver_inst [$iterm getNet]]
      if {$driver eq "NULL" || [dict exists $category [$driver getName]]} continue
      lappend stack [$driver getName]
    }
  }
}
dict for {name cell_kind} $kind {
  if {[dict exists $category $name]} continue
  if {[dict exists $reached $name]} {
    dict set category $name [list logic [dict get $reached $name]]
  } else {
    dict set category $name [list logic {{no endpoint}}]
  }
}

# origin of the cells outside registers and trees: synthesis, or the step that named them
proc origin_of {name} {
  if {[string match u_* $name] || [regexp {^_[0-9]+_} $name]} { return synthesis }
  regsub {_?[0-9]+$} $name {} family
  return $family
}

# power of every cell in each activity
proc cell_powers {} {
  with_output_to_variable text { report_power -instances [get_cells *] -digits 9 }
  set powers {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name] \
          && [string is double -strict $total]} {
      dict set powers [string map {\\ {}} $name] $total
    }
  }
  return $powers
}

proc group_power {text} {
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(Total|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} { dict set groups $group $total }
  }
  expr {([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]) * 1e3}
}

set runs {}
foreach {run activity} [list idle $::env(IDLE_SAIF) full $::env(WORKLOAD_SAIF)] {
  annotate $activity $::env(SAIF_SCOPE)
  dict set powers $run [cell_powers]
  with_output_to_variable text { report_power -digits 6 }
  dict set reported $run [group_power $text]
  lappend runs $run
}

# sums: count, idle mW, full-load mW
proc add {table key name share} {
  upvar $table sums
  set name [string map {\\ {}} $name]
  if {![dict exists $sums $key]} { dict set sums $key [list 0 0.0 0.0] }
  lassign [dict get $sums $key] count idle full
  set power_idle [expr {[dict exists $::powers idle $name] ? [dict get $::powers idle $name] * 1e3 * $share : 0.0}]
  set power_full [expr {[dict exists $::powers full $name] ? [dict get $::powers full $name] * 1e3 * $share : 0.0}]
  dict set sums $key [list [expr {$count + $share}] [expr {$idle + $power_idle}] [expr {$full + $power_full}]]
}

set totals {}
set clock_table {}
set leaf_table {}
set register_table {}
set logic_table {}
set port_table {}
set origin_table {}
set missing 0
dict for {name item} $category {
  lassign $item group key
  if {![dict exists $powers idle [string map {\\ {}} $name]]} {
    if {$group ne "physical"} { incr missing }
    continue
  }
  switch $group {
    clock { add clock_table $key $name 1.0; add totals "clock trees" $name 1.0 }
    register {
      add register_table $key $name 1.0
      add totals registers $name 1.0
      if {[dict exists $leaf_branch $name]} { add leaf_table [dict get $leaf_branch $name] $name 1.0 }
    }
    macro { add totals "macros (not counted)" $name 1.0 }
    port { add port_table $key $name 1.0; add totals "port paths" $name 1.0; add origin_table [origin_of $name] $name 1.0 }
    logic {
      set share [expr {1.0 / [llength $key]}]
      foreach unit $key { add logic_table $unit $name $share }
      add totals "combinational logic" $name 1.0
      add origin_table [origin_of $name] $name 1.0
    }
  }
}

# wire of each branch's tree nets: routed length, or the half perimeter of the pins before routing, and the
# capacitance of the extracted wires
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} { return 0 }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc wire_capacitance {net} {
  with_output_to_variable text { report_net -digits 3 [$net getName] }
  if {[regexp {Wire capacitance:\s*([0-9.]+)} $text -> capacitance]} { return $capacitance }
  return 0.0
}
set branch_wire {}
set branch_capacitance {}
dict for {name branch} $tree_branch {
  foreach net [output_nets [$block findInst $name]] {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? [half_perimeter $net] : [$wire getLength]}]
    dict set branch_wire $branch [expr {([dict exists $branch_wire $branch] ? [dict get $branch_wire $branch] : 0) + $length}]
    if {$wires eq "estimated from the placement"} continue
    set capacitance [expr {([dict exists $branch_capacitance $branch] ? [dict get $branch_capacitance $branch] : 0) + [wire_capacitance $net]}]
    dict set branch_capacitance $branch $capacitance
  }
}

proc print_table {title heading sums {extra {}}} {
  puts ""
  puts $title
  puts [format "  %-34s %8s %9s %9s%s" $heading cells idle full [expr {$extra ne "" ? [lindex $extra 0] : ""}]]
  set rows {}
  dict for {key sum} $sums { lappend rows [list $key {*}$sum] }
  set count 0
  set idle 0.0
  set full 0.0
  foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row key cells row_idle row_full
    set more ""
    if {$extra ne ""} { set more [{*}[lindex $extra 1] $key] }
    puts [format "  %-34s %8.0f %9.3f %9.3f%s" $key $cells $row_idle $row_full $more]
    set count [expr {$count + $cells}]
    set idle [expr {$idle + $row_idle}]
    set full [expr {$full + $row_full}]
  }
  puts [format "  %-34s %8.0f %9.3f %9.3f" sum $count $idle $full]
}

proc leaf_columns {branch} {
  set leaves [expr {[dict exists $::leaf_table $branch] ? [dict get $::leaf_table $branch] : {0 0 0}}]
  set wire [expr {[dict exists $::branch_wire $branch] ? [dict get $::branch_wire $branch] / double($::dbu) : 0}]
  set capacitance [expr {[dict exists $::branch_capacitance $branch] ? [dict get $::branch_capacitance $branch] : 0}]
  if {$::wires ne "estimated from the placement"} { set capacitance [format %.1f $capacitance] } else { set capacitance - }
  format " %8.0f %9.1f %9s %9.3f %9.3f" {*}[lrange $leaves 0 0] $wire $capacitance {*}[lrange $leaves 1 2]
}

puts "power in mW at TT, idle and full load"
print_table "standard cells by kind" kind [dict remove $totals "macros (not counted)"]
puts [format "  %-34s %8s %9.3f %9.3f" "reported, macros and pads excluded" "" [dict get $reported idle] [dict get $reported full]]
puts [format "  %-34s %8.0f %9.3f %9.3f" {*}[list macros {*}[dict get $totals "macros (not counted)"]]]
print_table "clock trees by branch: tree cells and their nets, then the branch's registers" branch \
  $clock_table [list [format " %8s %9s %9s %9s %9s" registers "wire um" "wire fF" "reg idle" "reg full"] leaf_columns]
print_table "registers by unit" unit $register_table
print_table "combinational logic by unit, shared among the units it feeds" unit $logic_table
print_table "port paths: buffers and inverters behind each input and ahead of each output" bus $port_table
print_table "cells outside registers and trees, by origin" origin $origin_table
if {$missing} { puts "\n$missing cells without a power figure" }
