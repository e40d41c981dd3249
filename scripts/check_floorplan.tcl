set failures 0

proc miss {text} {
  global failures
  puts "MISS $text"
  incr failures
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc load {def} {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} { odb::dbChip_destroy [$db getChip] }
  read_def $def
  ord::get_db_block
}

# DEF keeps no core box: the margin is that of the rows at the south-west corner, the same on every side
proc core_box {block} {
  set die [$block getDieArea]
  set x [$die xMax]
  set y [$die yMax]
  foreach row [$block getRows] {
    set x [expr {min($x, [[$row getBBox] xMin])}]
    set y [expr {min($y, [[$row getBBox] yMin])}]
  }
  set margin_x [expr {$x - [$die xMin]}]
  set margin_y [expr {$y - [$die yMin]}]
  list $x $y [expr {[$die xMax] - $margin_x}] [expr {[$die yMax] - $margin_y}]
}

# each signal port with the die edge nearest to its pin
proc ports_by_edge {block} {
  set die [$block getDieArea]
  set edges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict set edges [$bterm getName] [list $edge [um $x] [um $y]]
  }
  return $edges
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}

# flow settings
set channel [open $::env(FLOW_CONFIG)]
set settings {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $channel
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach {name least most} {MIN_ROUTING_LAYER M1 M7 MAX_ROUTING_LAYER M1 M7} {
  if {![dict exists $settings $name]} { miss "$name is not set"; continue }
  set index [lsearch $layer_order [dict get $settings $name]]
  if {$index < [lsearch $layer_order $least] || $index > [lsearch $layer_order $most]} {
    miss "$name is [dict get $settings $name], outside $least to $most"
  }
}

# starting utilization, scan flops included
set block [load $::env(FLOORPLAN_DEF)]
lassign [core_box $block] core_x0 core_y0 core_x1 core_y1
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set least_height 170.6
puts [format "core %.2f x %.2f um, aspect %.3f, starting utilization %.1f%%" $core_width $core_height [expr {$core_width / $core_height}] $utilization]
if {$core_height < $least_height} { miss [format "core height %.2f um below %.1f um" $core_height $least_height] }
if {abs($core_width / $core_height - 1.25) > 0.01} { miss [format "aspect %.3f, not 1.25" [expr {$core_width / $core_height}]] }
# The outline was sized for 52% at RTL freeze and stays fixed, so later cells raise the utilization,
# which the plan bounds at 71%: route-33 routed clean at 70.4%, and nothing above was tried.
if {abs($core_width - 244.404) > 0.01 || abs($core_height - 195.480) > 0.01} {
  miss [format "core %.3f x %.3f um, not the 244.404 x 195.480 um frozen at RTL freeze" $core_width $core_height]
}
if {$utilization > 71.0} {
  miss [format "starting utilization %.1f%%, above 71%%" $utilization]
}

# macros: orientation, places and pin channels
set block [load $::env(PLACED_DEF)]
set die [$block getDieArea]
lassign [core_box $block] core_x0 core_y0 core_x1 core_y1
set centre_x [um [expr {($core_x0 + $core_x1) / 2}]]
set centre_y [um [expr {($core_y0 + $core_y1) / 2}]]
# the east groups begin about 45% across the core
set east_band [um [expr {$core_x0 + 0.4 * ($core_x1 - $core_x0)}]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict lappend macros [[$inst getMaster] getName] $inst }
}
set expected {fakeram7_2048x39 1 fakeram_256x128 4 fakeram_256x64 4 fakeregfile_128x64 4}
dict for {name count} $expected {
  set found [expr {[dict exists $macros $name] ? [llength [dict get $macros $name]] : 0}]
  if {$found != $count} { miss "$found instances of $name, not $count" }
}
foreach inst [concat {*}[dict values $macros]] {
  set box [$inst getBBox]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { miss "$name is not fixed" }
  switch $master {
    fakeram7_2048x39 {
      if {[$inst getOrient] ne "R0"} { miss "$name is [$inst getOrient], not upright with its pins west" }
      if {[um [expr {$core_x1 - [$box xMax]}]] > 5.0} { miss "$name is not on the east edge" }
    }
    fakeram_256x128 { if {$x < $east_band || $y < $centre_y} { miss "$name is not north-east" } }
    fakeram_256x64 { if {$x < $east_band || $y > $centre_y} { miss "$name is not south-east" } }
    fakeregfile_128x64 { if {$y > $centre_y} { miss "$name is not south of the centre" } }
  }
  # halo: no cell within 2 um
  set reach [expr {2 * [$block getDbUnitsPerMicron] - 10}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set near [$other getBBox]
    if {[$near xMax] > [$box xMin] - $reach && [$near xMin] < [$box xMax] + $reach &&
        [$near yMax] > [$box yMin] - $reach && [$near yMin] < [$box yMax] + $reach} {
      miss "[$other getName] lies within 2 um of $name"
      break
    }
  }
}
# each pair faces: a mirrored macro with a plain one 10 um east of it
dict for {master channel} {fakeram_256x128 10.0 fakeram_256x64 10.0 fakeregfile_128x64 10.0} {
  if {![dict exists $macros $master]} continue
  set by_x [lsort -integer -index 0 [lmap inst [dict get $macros $master] { list [[$inst getBBox] xMin] $inst }]]
  foreach {west east} [lmap entry $by_x { lindex $entry 1 }] {
    if {$east eq ""} break
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || $gap < $channel - 0.01} {
      miss [format "%s (%s) and %s (%s) are no facing pair with a %.0f um channel (%.2f um)" [$west getName] [$west getOrient] [$east getName] [$east getOrient] $channel $gap]
    }
  }
}

# pins by edge
set edges [ports_by_edge $block]
set lookup_west [um [$die xMax]]
if {[dict exists $macros fakeram_256x128]} {
  foreach inst [dict get $macros fakeram_256x128] { set lookup_west [expr {min($lookup_west, [um [[$inst getBBox] xMin]])}] }
}
dict for {port place} $edges {
  lassign $place edge x y
  set want ""
  if {[string match phy_* $port] || $port eq "core_clk"} { set want south }
  if {[string match tm_* $port] || $port eq "fab_clk"} { set want north }
  if {[regexp {^(csr_|scan_|test_mode$|.*_rst_n$)} $port]} { set want west }
  if {$want ne "" && $edge ne $want} { miss "$port is on the $edge edge, not $want" }
  if {$want eq "north" && $x > $lookup_west} { miss "$port is east of the lookup banks" }
}
if {[dict exists $edges core_clk] && abs([lindex [dict get $edges core_clk] 1] - [um [expr {([$die xMin] + [$die xMax]) / 2}]]) > 2.0} {
  miss "core_clk is not below the die centre"
}

# scan chains: scan_in to scan_out through SI and QN, tree by tree, lockup latches only where a chain changes tree
# true where a net comes from the scan_en port through buffers and inverters
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(CKINV|BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return 0
}

# the SI pins, latches and ports that a net reaches through buffer trees and the scan_en gates at the chain ends
proc scan_reach {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
        lappend found $inst
      } elseif {[regexp {^(CKINV|BUF|INV|HB)} $master] || ([regexp {^AND2} $master] && ![from_scan_enable $net])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
        }
      }
    }
  }
  return $found
}

# a register's leaf tree: the first cell above its clock pin that is not a buffer or inverter
proc tree_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return none }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} { return [$cell getName] }
    set net [[$cell findITerm A] getNet]
  }
  return none
}

# a tree's domain: the clock port above its root, or csr behind the divider's flop
proc root_domain {net depth} {
  if {$net eq "NULL" || $depth > 64} { return {} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {core_clk fab_clk}} { return [$bterm getName] }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set cell [$driver getInst]
  if {[regexp {^(DFF|SDF)} [[$cell getMaster] getName]]} { return csr_clk }

  # a gate behind another gate takes the domain of its clock pin, not of the enable register
  if {[string match ICG* [[$cell getMaster] getName]]} {
    return [root_domain [[$cell findITerm CLK] getNet] [expr {$depth + 1}]]
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set found [root_domain [$iterm getNet] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return {}
}

set scan_flops {}
set tree_size {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
    dict incr tree_size [tree_root $inst]
  }
}

# planned tree order: core_clk, fab_clk, csr_clk; in each domain the gated trees by falling size, then the ungated branch
set tree_rank {}
set rank 0
foreach clock {core_clk fab_clk csr_clk} {
  set gated {}
  set ungated {}
  dict for {root size} $tree_size {
    set cell [$block findInst $root]
    if {$cell eq "NULL"} continue
    set is_gate [string match ICG* [[$cell getMaster] getName]]
    if {$is_gate} {
      set domain [root_domain [[$cell findITerm CLK] getNet] 0]
      if {$domain eq $clock} { lappend gated [list $root $size] }
    } else {
      set domain ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $domain eq ""} { set domain [root_domain [$iterm getNet] 0] }
      }
      if {$domain eq $clock} { lappend ungated [list $root $size] }
    }
  }
  foreach entry [concat [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $gated]] [lsort -dictionary -index 0 $ungated]] {
    dict set tree_rank [lindex $entry 0] $rank
    incr rank
  }
}
if {$rank != [dict size $tree_size]} { miss "[dict size $tree_size] leaf trees hold scan flops, $rank of them in a clock domain" }

set chains 0
set lengths {}
set latches 0
set previous_rank -1
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set reach [scan_reach [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set length 0
  set last ""
  set latch ""
  set broken ""
  while {[llength $reach] == 1 && [lindex $reach 0] ni [list "scan_out\[$index\]"] && ![string match scan_* [lindex $reach 0]]} {
    set next [lindex $reach 0]
    if {[string match DLL* [[$next getMaster] getName]]} {
      if {$latch ne "" || $last eq ""} { set broken "latch [$next getName] not after a flop"; break }
      if {[string match *first_stage* [$last getName]]} { miss "chain $index: the synchronizer stage [$last getName] drives the latch [$next getName]" }
      set latch $next
      incr latches
      set reach [scan_reach [[$next findITerm Q] getNet]]
      continue
    }
    if {[dict get $scan_flops [$next getName]]} break
    dict set scan_flops [$next getName] 1
    set root [tree_root $next]
    set rank [expr {[dict exists $tree_rank $root] ? [dict get $tree_rank $root] : -1}]
    if {$last ne ""} {
      set from [tree_root $last]
      if {$root ne $from && $latch eq ""} {
        miss "chain $index links tree $from to tree $root without a lockup latch, at [$next getName]"
      } elseif {$root eq $from && $latch ne ""} {
        miss "chain $index has the latch [$latch getName] inside tree $root"
      } elseif {$latch ne "" && [tree_root $latch] ne $from} {
        miss "chain $index: the latch [$latch getName] is clocked from [tree_root $latch], not from the launching tree $from"
      }
    }
    if {$rank < $previous_rank} {
      miss "chain $index returns to tree $root (order [expr {$rank + 1}]) after order [expr {$previous_rank + 1}], at [$next getName]"
    }
    set previous_rank [expr {max($previous_rank, $rank)}]
    set latch ""
    incr length
    set last $next
    set reach [scan_reach [[$next findITerm QN] getNet]]
  }
  if {$broken ne "" || $length == 0 || $reach ne [list "scan_out\[$index\]"] || $latch ne ""} {
    miss "chain $index does not run from scan_in\[$index\] to scan_out\[$index\] ($length flops, then $reach $broken)"
    continue
  }
  if {[string match *first_stage* [$last getName]]} { miss "chain $index ends on the synchronizer stage [$last getName]" }
  puts "chain $index: $length flops"
  lappend lengths $length
  incr chains
}
if {$chains != 8} { miss "$chains complete scan chains, not 8" }
set loose [llength [lmap {name on} $scan_flops { expr {$on ? [continue] : $name} }]]
if {$loose > 0} { miss "$loose scan flops on no chain" }
if {[llength $lengths]} {
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.01 * $mean} { miss "longest chain $longest flops, more than 1% over the mean [format %.1f $mean]" }
  puts "chains: longest $longest flops, mean [format %.1f $mean], $latches lockup latches, [dict size $tree_size] trees"
}
set stray 0
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} { incr stray }
}
if {$stray != $latches} { miss "[expr {$stray - $latches}] latches on no chain" }

# signal pins and wires stay at M7 and below
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [lsearch $layer_order $layer] > [lsearch $layer_order M7]} {
        miss "[$bterm getName] has a pin on $layer"
      }
    }
  }
}

puts [expr {$failures == 0 ? "floorplan check: PASS" : "floorplan check: FAIL, $failures misses"}]
exit [expr {$failures == 0 ? 0 : 1}]
