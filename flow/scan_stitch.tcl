set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band_height 10.0

# scan flops by clock domain, with odb's escapes taken out of the names
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

set domains {core_clk fab_clk csr_clk}
set domain_of {}
foreach clock $domains {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain_of [get_full_name $cell] $clock
  }
}
set members {}
foreach clock $domains { dict set members $clock {} }
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [plain_name $inst]
  if {![dict exists $domain_of $name]} {
    utl::error FLW 901 "scan flop $name is clocked by none of $domains"
  }
  dict lappend members [dict get $domain_of $name] $inst
}

# chains per domain, in proportion to its flops
# Each chain stays within one clock-tree root, so that no lockup latch is needed.
set total 0
dict for {clock insts} $members { incr total [llength $insts] }
set shares {}
set given 0
dict for {clock insts} $members {
  set count [llength $insts]
  set share [expr {$count == 0 ? 0 : max(1, int(round(double($chain_count) * $count / $total)))}]
  dict set shares $clock $share
  incr given $share
}
while {$given != $chain_count} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest [expr {$given > $chain_count ? -1 : 1}]
  incr given [expr {$given > $chain_count ? -1 : 1}]
}

# a synchronizer's first stage samples another clock, so it must not be the last flop of a chain
proc first_stage {inst domain_of} {
  if {[string match *first_stage* [$inst getName]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set source [$driver getInst]
  set own [dict get $domain_of [plain_name $inst]]
  set other [plain_name $source]
  expr {[dict exists $domain_of $other] && [dict get $domain_of $other] ne $own}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# vertical strips, one a chain, each walked in horizontal bands from the south, alternating direction
set chains {}
dict for {clock insts} $members {
  set share [dict get $shares $clock]
  if {$share == 0} continue
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
  set size [expr {int(ceil(double([llength $by_x]) / $share))}]
  for {set strip 0} {$strip < $share} {incr strip} {
    set part [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set bands {}
    foreach entry $part {
      dict lappend bands [expr {int([lindex $entry 2] / ($band_height * $dbu))}] $entry
    }
    set order {}
    set forward 1
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $band]]
      if {!$forward} { set row [lreverse $row] }
      foreach entry $row { lappend order [lindex $entry 0] }
      set forward [expr {!$forward}]
    }
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $order $index] $domain_of]} {incr index -1} {}
    if {$index < 0} { utl::error FLW 902 "a chain of $clock holds only synchronizer first stages" }
    if {$index != $last} {
      set tail [lindex $order $index]
      set order [linsert [lreplace $order $index $index] end $tail]
    }
    lappend chains [list $clock $order]
  }
}

# scan_in to SI, QN to the next SI, the last QN to scan_out
# Both chain ends pass an AND with scan_en, so that in functional mode scan_out stays at the RTL's 0 and the first SI is constant, and neither needs a functional budget.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc gate {block name input} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] $name]
  [$cell findITerm A] connect $input
  [$cell findITerm B] connect [[$block findBTerm scan_en] getNet]
  set output [odb::dbNet_create $block "${name}_out"]
  [$cell findITerm Y] connect $output
  return $output
}

set index 0
foreach chain $chains {
  lassign $chain clock order
  set net [gate $block "scan_in_gate_$index" [port_net $block "scan_in\[$index\]"]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }
  $scan_out connect [gate $block "scan_out_gate_$index" $net]
  puts "scan: chain $index on $clock, [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr index
}
