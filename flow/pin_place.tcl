set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}

# core_clk on the south edge below the die centre, where the gate cluster stands
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# south edge, PHY adaptation, centred on core_clk
set south_begin [expr {0.30 * $die_width}]
set south_end [expr {0.70 * $die_width}]
set_io_pin_constraint -pin_names [port_names $block {phy_*}] -region bottom:$south_begin-$south_end

# north edge, traffic manager and fab_clk, west of the lookup banks
set lookup_west $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set lookup_west [expr {min($lookup_west, double([[$inst getBBox] xMin]) / $dbu)}]
  }
}
set north_end [expr {$lookup_west - 4.0}]

# Return data above its staging regfile: lane i (tm_read_data[255 - 64i -: 64]) writes the regfile g_lane[i], whose pins face
# the channel of its pair. Each lane's pins take the north edge above its own regfile, so that the return input register
# stands above the pair and its nets come down the corridor into the channel's mouth instead of across a regfile on M6.
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {g_lane\\?\[(\d)\\?\]} [$inst getName] -> lane]} continue
  set box [$inst getBBox]
  set bits {}
  for {set bit [expr {255 - 64 * $lane}]} {$bit > 191 - 64 * $lane} {incr bit -1} {
    lappend bits "tm_read_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $bits -region top:[expr {double([$box xMin]) / $dbu}]-[expr {double([$box xMax]) / $dbu}]
  set lane_pins [concat $lane_pins $bits]
  puts "pins: tm_read_data lane $lane above [$inst getName]"
}
if {[llength $lane_pins] != 256} {
  error "pins: [llength $lane_pins] of 256 return data pins found beside the staging regfiles"
}
set north_ports {}
foreach name [port_names $block {tm_* fab_clk}] {
  if {[lsearch -exact $lane_pins $name] < 0} { lappend north_ports $name }
}
set_io_pin_constraint -pin_names $north_ports -region top:10-$north_end

# west edge, registers north of the staging regfile row, scan and resets south of it
# Register port nets run east to the register slave and the table access; at the row's height they crossed the regfiles on
# M6 and took the last of its tracks there (runs/grt-3.rst).
set row_top 0
set row_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set row_top [expr {max($row_top, double([[$inst getBBox] yMax]) / $dbu)}]
    set row_bottom [expr {min($row_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set_io_pin_constraint -pin_names [lsearch -all -inline -not [port_names $block {csr_*}] csr_rst_n] -region left:[expr {$row_top + 4.0}]-[expr {$die_height - 1.0}]
set_io_pin_constraint -pin_names [port_names $block {scan_* test_mode *_rst_n}] -region left:0-[expr {$row_bottom - 4.0}]
