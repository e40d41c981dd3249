# the floorplan's timing repair runs before the flow bars any cell
set_dont_use $::env(DONT_USE_CELLS)

# core from the synthesized cell area, scan flops included, and the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  set name [$master getName]
  # each DFFHQN becomes the SDFH of the same drive after the floorplan
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set master [$db findMaster SDFH$drive$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

set utilization 0.52
set aspect 1.25
set site_width 0.054
set row_height 0.27
# The translation macro (166.6 um) stands upright with at least 2 um above and below it, and its origin on a multiple of 2.16 um, where rows and M4 tracks meet.
set least_height [expr {166.6 + 2 * 2.16}]
set margin 2.16

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {max(sqrt($core_area / $aspect), $least_height)}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {ceil($aspect * $height / $site_width) * $site_width}]
puts [format "floorplan: %.3f x %.3f um from the cell area" $width $height]

# The outline was sized so at RTL freeze and stays fixed from then on, whatever later changes do to the cell area.
set width 244.404
set height 195.480

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
