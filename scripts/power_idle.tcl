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
puts "power: $::env(DESIGN_DB), wires $wires"

set period [get_property [get_clocks core_clk] period]
set period_unit [sta::unit_scaled_suffix time]
puts "core_clk period $period $period_unit"

source [file join [file dirname [info script]] saif_activity.tcl]

# standard-cell power is the total less the macro and pad groups
proc cell_power {activity} {
  annotate $activity $::env(SAIF_SCOPE)
  with_output_to_variable text { report_power -digits 6 }
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
      puts "MISS power: no $group row in the power report for $activity"
      puts $text
      exit 1
    }
  }
  foreach group {Sequential Combinational Clock Macro} {
    if {[dict exists $groups $group]} {
      puts [format "  %-14s %9.3f mW" $group [expr {[dict get $groups $group] * 1e3}]]
    }
  }
  expr {([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]) * 1e3}
}

set idle [cell_power $::env(IDLE_SAIF)]
set full [cell_power $::env(WORKLOAD_SAIF)]

set limit $::env(IDLE_LIMIT_PCT)
set ratio [expr {100.0 * $idle / $full}]
puts [format "standard cells at TT, macros excluded: idle %.3f mW, full load %.3f mW, ratio %.2f%%" $idle $full $ratio]
if {$ratio <= $limit} {
  puts [format "PASS idle power %.2f%% of full load, limit %s%%" $ratio $limit]
} else {
  puts [format "MISS idle power %.2f%% of full load, limit %s%%" $ratio $limit]
  exit 1
}
