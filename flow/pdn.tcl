# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows, with straps on M5 and M6 and the block's supply pins on M6
# The M5 straps repeat every 4.32 um (16 rows, and twice the 2.16 um grid that the macros stand on), so that each macro sees the
# same strap pattern. The M6 straps repeat every 8.64 um: M6 is the only east-west layer over the staging regfiles, and at
# 4.32 um the straps took a sixth of its tracks where global routing ran short; the IR drop was 0.83% of the 2.5% allowed
# (runs/grt-3.rst).
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.216 -pitch 4.32 -offset 0.864
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.192 -pitch 8.64 -offset 1.08 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# SRAMs, M5 straps over their M4 supply pins
# The straps are closer than the core's so that the 8.36 um regfiles still get three pairs.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
