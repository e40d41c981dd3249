read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc port_loads {name} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

# every clock pin below a net gets its region, through buffers, inverters and clock gates
# The macros' LEF calls their clock pins signal pins, so any macro pin on a tree counts, and a register file has two.
# A clock gate reached on the ungated core_clk trunk starts a region of its own; one on another tree keeps the tree's region.
proc mark_tree {net region} {
  set queue [list $net $region]
  while {[llength $queue]} {
    set queue [lassign $queue current region]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue [output_net $inst] $region
      } elseif {[is_clock_gate $inst]} {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set below $region
        if {$region eq "ungated"} {
          set below [regsub {^.*\.u_(\w+)_gate\.u_icg$} [$inst getName] {\1}]
          dict set ::regional_gates $below [$inst getName]
        }
        lappend queue [output_net $inst] $below
      } elseif {[[$inst getMaster] isBlock]} {
        dict lappend ::region_of [$inst getName] $region
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set ::region_of [$inst getName] $region
      }
    }
  }
}

# roots, found from the clock ports
# csr_clk comes out of the divider through its root mux, which also drives csr_clk_out through buffers.
set ::region_of {}
set ::regional_gates {}
set clock_ports {core_clk fab_clk csr_clk_out}
mark_tree [output_net [port_loads core_clk]] ungated
mark_tree [output_net [port_loads fab_clk]] fab
set csr_root [[[[$block findBTerm csr_clk_out] getNet] getFirstOutput] getInst]
while {[is_buffer $csr_root]} {
  foreach iterm [$csr_root getITerms] {
    if {[$iterm isInputSignal]} { set csr_root [[[$iterm getNet] getFirstOutput] getInst] }
  }
}
mark_tree [output_net $csr_root] csr

if {[dict size $::regional_gates] != 6} {
  utl::error FLW 930 "expected six clock gates on the core_clk trunk, found [dict size $::regional_gates]"
}

# cell boxes by region, in database units; fill, decap and tap cells are left out
set table [open $::env(TABLE_FILE) w]
puts $table "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $table "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
dict for {region gate} $::regional_gates {
  puts $table "gate $region $gate"
}
set counts {}
set unreached 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    set regions [expr {[dict exists $::region_of $name] ? [join [dict get $::region_of $name] ,] : "none"}]
    puts $table "macro $regions $name $corners"
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  } elseif {[dict exists $::region_of $name]} {
    set region [dict get $::region_of $name]
    dict incr counts $region
    puts $table "cell $region $corners"
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" && ![is_clock_gate $inst]} { incr unreached }
    }
    dict incr counts logic
    puts $table "cell logic $corners"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set kind [expr {[$bterm getName] in $clock_ports ? "clock" : "signal"}]
  puts $table "pin [$bterm getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $table

dict for {region count} $counts {
  puts [format "regions: %-12s %6d cells" $region $count]
}
puts "regions: $unreached clocked cells reached from no clock root"
