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
set_io_pin_constraint -pin_names [port_names $block {tm_* fab_clk}] -region top:10-$north_end

# west edge, registers, scan and resets
set west_ports [port_names $block {csr_* scan_* test_mode *_rst_n}]
set_io_pin_constraint -pin_names $west_ports -region left:*
