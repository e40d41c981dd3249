foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# parasitics before constraints, whose port budgets count from the register nearest the mean clock arrival
# (route-26: read the other way, csr_awaddr[6] read -2.7 ps of shift-mode hold at SS where sign-off passed it)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# worst slack and the sum of the failing ones, setup and hold
proc slacks {kind} {
  with_output_to_variable text {
    report_checks -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1
  }
  set values [lmap {match slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] { set slack }]
  if {![llength $values]} { return {0.0 0.0 0} }
  set failing [lmap value $values { expr {$value < 0 ? $value : [continue]} }]
  list [tcl::mathfunc::min {*}$values] [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}] [llength $failing]
}

lassign [slacks max] setup_worst setup_total setup_failing
lassign [slacks min] hold_worst hold_total hold_failing
puts [format "timing %s %s: setup WNS %.1f ps, TNS %.1f ps, %d failing; hold WNS %.1f ps, TNS %.1f ps, %d failing; cell area %.1f um2" \
  $::env(MODE) $::env(CORNER) $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing $cell_area]
