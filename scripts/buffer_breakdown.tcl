# Hold and repair buffers of a routed design, one mode and corner a session.
# Writes one row a hold-buffer endpoint (ROWS_FILE) and one a repair buffer (REPAIR_FILE, functional mode only);
# scripts/buffer_breakdown.py joins the sessions into tables and judges the counts.
# Hold buffers are the cells that hold repair names hold* and eco_hold*; repair buffers are rebuffer* (timing-driven
# placement's and setup repair's buffers) and load_slew* (slew repair).
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set mode $::env(MODE)
set corner $::env(CORNER)
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }
proc is_hold {name} { regexp {^(eco_)?hold[0-9]+$} $name }
proc is_repair {name} { regexp {^(rebuffer|load_slew)[0-9]+$} $name }

# the leaf tree of a clock pin: the first clock gate above it through buffers and inverters, else its domain's
# ungated branch; the domain is the clock port above the tree root's mux, or csr where the divider is
proc gate_label {name} {
  set name [plain $name]
  if {[regexp {u_clock_reset\.u_([a-z_]+)_gate} $name -> unit]} { return "core $unit gate" }
  if {[regexp {g_entry\[([0-9]+)\]\.u_gate} $name -> entry]} { return "fab descriptor entry $entry gate" }
  if {[regexp {u_staging\.u_(count|return)_gate} $name -> kind]} { return "fab staging $kind gate" }
  return "gate $name"
}
proc domain_above {net depth} {
  if {$depth > 80 || $net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {core_clk fab_clk}} { return [list [string map {_clk {}} [$bterm getName]]] }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} { return csr }
  set found {}
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach domain [domain_above [$iterm getNet] [expr {$depth + 1}]] { if {$domain ni $found} { lappend found $domain } }
  }
  return $found
}
set tree_of_net {}
proc tree_of {inst} {
  global tree_of_net
  if {$inst eq "NULL" || $inst eq ""} { return unknown }
  set clock_term ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} { set clock_term $iterm; break }
  }
  if {$clock_term eq "" || [$clock_term getNet] eq "NULL"} { return "no clock" }
  set net [$clock_term getNet]
  set key [$net getName]
  if {![dict exists $tree_of_net $key]} {
    set label ""
    set current $net
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$current getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} { set label [gate_label [$cell getName]]; break }
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
      set current [[$cell findITerm A] getNet]
    }
    if {$label eq ""} { set label "[join [domain_above $net 0] /] ungated" }
    dict set tree_of_net $key $label
  }
  return [dict get $tree_of_net $key]
}
proc odb_inst {cell} {
  if {[catch {sta::sta_to_db_inst $cell} inst]} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  }
  return $inst
}

# what a pin at the end of a hold chain is
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return macro }
  if {[string match SDF* [$master getName]] && $pin eq "SI"} { return "scan link" }
  if {[string match SDF* [$master getName]] && $pin eq "SE"} { return "scan enable" }
  if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    if {$pin eq "D"} { return "functional D" }
    return "register $pin"
  }
  return logic
}

# final sinks below a hold buffer, through further hold buffers and through inverters and buffers
proc final_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend sinks [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[is_hold [$sink getName]] || [regexp {^(INV|BUF)} [[$sink getMaster] getName]]} {
        lappend nets [[$sink findITerm Y] getNet]
      } else {
        lappend sinks [list [sink_class $iterm] $iterm]
      }
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  get_pins "[get_name [get_cells [plain [[$iterm getInst] getName]]]]/[[$iterm getMTerm] getName]"
}
proc get_name {object} { get_full_name $object }

# the hold buffers on the worst hold path to a pin, and the delay that they add
proc hold_path {pin} {
  set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return {} }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set added 0.0
  set buffers 0
  set previous ""
  foreach point [get_property $end points] {
    set point_pin [get_property $point pin]
    set cell_name [get_full_name [get_cells -of_objects $point_pin]]
    set arrival [get_property $point arrival]
    if {[is_hold $cell_name] && [get_property $point_pin direction] eq "output" && $previous ne ""} {
      set added [expr {$added + $arrival - $previous}]
      incr buffers
    }
    set previous $arrival
  }
  list $slack $start $added $buffers
}

set rows [open $::env(ROWS_FILE) w]
puts $rows [join {mode corner buffer class sink capture_tree launch_tree slack_ps added_ps chain_buffers} "\t"]
set done {}
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_hold $name]} continue
  incr count
  foreach sink [final_sinks $inst] {
    lassign $sink class object
    if {$class eq "port"} {
      set sink_name $object
      set pin [get_ports $object]
      set capture port
    } else {
      set sink_name "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"
      set pin [get_pins $sink_name]
      set capture [tree_of [$object getInst]]
    }
    if {[dict exists $done $sink_name]} {
      set result [dict get $done $sink_name]
    } else {
      set result [hold_path $pin]
      dict set done $sink_name $result
    }
    if {[llength $result] == 0} {
      puts $rows [join [list $mode $corner $name $class $sink_name $capture - untimed - - -] "\t"]
      continue
    }
    lassign $result slack start added buffers
    set launch -
    if {$start ne ""} {
      set start_cell ""
      if {[get_ports -quiet [get_full_name $start]] eq ""} { set start_cell [get_cells -quiet -of_objects $start] }
      if {$start_cell ne ""} {
        set launch [tree_of [odb_inst $start_cell]]
      } else {
        set launch "port [get_full_name $start]"
      }
    }
    puts $rows [join [list $mode $corner $name $class $sink_name $capture $launch \
      [format %.1f $slack] [format %.1f $added] $buffers] "\t"]
  }
}
close $rows
puts "buffer breakdown: $mode $corner, $count hold buffers, [dict size $done] endpoints"

# repair buffers in functional mode: fanout and span of the net that each drives, and the setup slack through it
if {[info exists ::env(REPAIR_FILE)] && $::env(REPAIR_FILE) ne ""} {
  set out [open $::env(REPAIR_FILE) w]
  puts $out [join {buffer master fanout span_um slack_ps group root_driver} "\t"]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_repair $name]} continue
    set net [[$inst findITerm Y] getNet]
    set fanout 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr fanout
      lassign [$iterm getAvgXY] ok x y
      if {$ok} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] { incr fanout }
    set span 0.0
    if {[llength $xs]} {
      set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double([$block getDbUnitsPerMicron])}]
    }
    set output [get_pins "[get_full_name [get_cells $name]]/Y"]
    set slack [get_property $output slack_max]
    set group -
    set ends [find_timing_paths -through $output -path_delay max -group_path_count 1]
    if {[llength $ends]} {
      set end_pin [get_property [lindex $ends 0] endpoint]
      set end_clock [get_property [lindex $ends 0] endpoint_clock]
      set group [expr {$end_clock eq "" ? "-" : [get_full_name $end_clock]}]
    }
    # the first driver above that is not a repair buffer
    set root $inst
    for {set depth 0} {$depth < 32 && [is_repair [$root getName]]} {incr depth} {
      set driver [[[$root findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} { set root ""; break }
      set root [$driver getInst]
    }
    set root_name [expr {$root eq "" ? "port" : [plain [$root getName]]}]
    puts $out [join [list $name [[$inst getMaster] getName] $fanout [format %.1f $span] \
      [format %.1f $slack] $group $root_name] "\t"]
  }
  close $out
  puts "buffer breakdown: repair buffers written"
}
