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

# leaf trees: the first cell above each flop's clock pin that is not a buffer or inverter, a clock gate or a root mux
proc tree_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} { return [$cell getName] }
    set net [[$cell findITerm A] getNet]
  }
  utl::error FLW 903 "no clock root above [$inst getName]"
}

proc is_gate {root} {
  set inst [[ord::get_db_block] findInst $root]
  expr {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]}
}

set trees {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [plain_name $inst]
  if {![dict exists $domain_of $name]} {
    utl::error FLW 901 "scan flop $name is clocked by none of $domains"
  }
  dict lappend trees [list [dict get $domain_of $name] [tree_root $inst]] $inst
}

# tree order: core_clk, fab_clk, csr_clk; in each domain the gated trees by falling size, then the ungated branch
set order {}
foreach clock $domains {
  set gated {}
  set ungated {}
  dict for {key insts} $trees {
    lassign $key domain root
    if {$domain ne $clock} continue
    if {[is_gate $root]} {
      lappend gated [list $key [llength $insts] $root]
    } else {
      lappend ungated [list $key [llength $insts] $root]
    }
  }
  set gated [lsort -integer -decreasing -index 1 [lsort -dictionary -index 2 $gated]]
  foreach entry [concat $gated [lsort -dictionary -index 2 $ungated]] { lappend order [lindex $entry 0] }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each tree in horizontal bands from the south, alternating direction, and the trees end to end
set sequence {}
set tree_index {}
set index 0
foreach key $order {
  set bands {}
  foreach inst [dict get $trees $key] {
    lassign [centre $inst] x y
    dict lappend bands [expr {int($y / ($band_height * $dbu))}] [list $inst $x]
  }
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$forward} { set row [lreverse $row] }
    foreach entry $row {
      lappend sequence [lindex $entry 0]
      dict set tree_index [lindex $entry 0] $index
    }
    set forward [expr {!$forward}]
  }
  puts "scan: tree $index [lindex $key 0] [lindex $key 1], [llength [dict get $trees $key]] flops"
  incr index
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

# eight chains of equal length
# A first stage that would end a chain or launch into a lockup latch changes place with the latest other flop of its tree.
proc move_first_stage {flops last domain_of tree_index} {
  set tail [lindex $flops $last]
  if {![first_stage $tail $domain_of]} { return $flops }
  set tree [dict get $tree_index $tail]
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $flops $index]
    if {[dict get $tree_index $candidate] != $tree} break
    if {![first_stage $candidate $domain_of]} {
      set flops [lreplace $flops $index $index $tail]
      return [lreplace $flops $last $last $candidate]
    }
  }
  utl::error FLW 902 "the first stage [$tail getName] ends a chain or a tree with no flop of its tree to take its place"
}

set total [llength $sequence]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lrange $sequence [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set last [expr {[llength $flops] - 1}]
  for {set index 0} {$index < $last} {incr index} {
    if {[dict get $tree_index [lindex $flops $index]] != [dict get $tree_index [lindex $flops [expr {$index + 1}]]]} {
      set flops [move_first_stage $flops $index $domain_of $tree_index]
    }
  }
  lappend chains [move_first_stage $flops $last $domain_of $tree_index]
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

# Where a chain passes from one tree to the next, a latch open while the launching tree's clock is low holds the bit
# through the next rising edge, so the capturing tree sees it half a period after the launch, whatever the skew.
proc lockup {block name flop data} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  $latch setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
  $latch setPlacementStatus PLACED
  return $output
}

set latches 0
set index 0
foreach flops $chains {
  set net [gate $block "scan_in_gate_$index" [port_net $block "scan_in\[$index\]"]]
  set previous ""
  set crossings 0
  foreach inst $flops {
    if {$previous ne "" && [dict get $tree_index $inst] != [dict get $tree_index $previous]} {
      set net [lockup $block "scan_lockup_${index}_$crossings" $previous $net]
      incr crossings
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set previous $inst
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
  set trees_on [lsort -integer -unique [lmap inst $flops { dict get $tree_index $inst }]]
  puts "scan: chain $index, [llength $flops] flops, $crossings lockup latches, trees [join $trees_on {, }], [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr latches $crossings
  incr index
}
puts "scan: $total flops in $chain_count chains, $latches lockup latches"
