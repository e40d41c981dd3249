set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set halo 2.0
set channel 10.0

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc macro_width {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) / [[$inst getBlock] getDbUnitsPerMicron]}
}

proc macro_height {inst} {
  set master [$inst getMaster]
  expr {double([$master getHeight]) / [[$inst getBlock] getDbUnitsPerMicron]}
}

# Rounds x and y from the core's corner onto steps of 0.432 um (8 sites, 9 M5 tracks) and 2.16 um (8 rows, 45 M4 tracks), so that each macro lies on the placement grid with its M4 pins on track.
# An unmirrored macro also moves 0.216 um (4 sites) east, because its pin face would otherwise lie on an M5 track. The router then
# drops its vias onto the pins themselves, and their enclosures reach the macro's M4 supply rails.
proc place {inst x y orientation} {
  global core_x core_y
  set x [expr {$core_x + round($x / 0.432) * 0.432 + ($orientation eq "R0" ? 0.216 : 0.0)}]
  set y [expr {$core_y + round($y / 2.16) * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Lays out four macros from x as two facing pairs, back to back: the first of each pair is mirrored so that its pins face east into the channel.
proc place_pairs {macros x y} {
  global halo channel
  foreach {west east} $macros {
    place $west $x $y MY
    set x [expr {ceil(($x + [macro_width $west] + $channel) / 0.432) * 0.432}]
    place $east $x $y R0
    set x [expr {ceil((round($x / 0.432) * 0.432 + 0.216 + [macro_width $east]) / 0.432) * 0.432}]
  }
}

# width of the pairs with their channels, and one grid step a macro for rounding
proc pairs_width {macros} {
  global halo channel
  set pairs [expr {[llength $macros] / 2}]
  set width [expr {$pairs * ($channel + 0.216) + ([llength $macros] - 1) * 0.432}]
  foreach inst $macros { set width [expr {$width + [macro_width $inst]}] }
  return $width
}

set scale_x [expr {$core_width / 219.0}]
set scale_y [expr {$core_height / 175.0}]

# translation table, upright on the east edge with its pins facing west
set translate [macros_of $block fakeram7_2048x39]
set translate_x [expr {floor(($core_width - $halo - [macro_width $translate]) / 0.432) * 0.432}]
set translate_y [expr {max(2.16, ($core_height - [macro_height $translate]) / 2)}]
place $translate $translate_x $translate_y R0

# lookup banks north-east and fragment state south-east, west of the translation channel
set lookup [macros_of $block fakeram_256x128]
set lookup_x [expr {floor(($translate_x - $channel - [pairs_width $lookup]) / 0.432) * 0.432}]
set lookup_y [expr {floor(($core_height - $halo - [macro_height [lindex $lookup 0]]) / 2.16) * 2.16}]
place_pairs $lookup $lookup_x $lookup_y

set fragment [macros_of $block fakeram_256x64]
set fragment_x [expr {floor(($translate_x - $channel - [pairs_width $fragment]) / 0.432) * 0.432}]
place_pairs $fragment $fragment_x 2.16

# staging regfiles centre south, clear of the fragment-state group
set staging [macros_of $block fakeregfile_128x64]
set staging_x [expr {min(40.0 * $scale_x, $fragment_x - 2 * $halo - [pairs_width $staging])}]
set staging_y [expr {40.0 * $scale_y}]
place_pairs $staging $staging_x $staging_y

# The staging channels are for the regfiles' pins. Left open, global placement fills them with segmentation logic whose other
# cells stand west of the row, and those nets cross a regfile on M6, the only east-west layer over it (runs/grt-2.rst, grt-3.rst). A soft
# blockage over each channel keeps global placement out; the cells that serve the pins, and later buffers, may still stand there.
foreach {west east} $staging {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel_box [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $channel_box setSoft
  puts "floorplan: soft blockage over the channel between [$west getName] and [$east getName]"
}

foreach inst [concat $translate $lookup $fragment $staging] {
  $inst setPlacementStatus FIRM
}
