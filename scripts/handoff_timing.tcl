foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DESIGN_ODB)
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)

# parasitics
# The kit has one set of extraction rules, so every corner's SPEF holds the same extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/balloch_dsf_$corner.spef
read_spef $out/balloch_dsf_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# timing model of the functional mode at this corner alone
write_timing_model -library_name balloch_dsf_$corner -cell_name balloch_dsf $out/balloch_dsf_$corner.lib

# The model carries no arc to csr_clk_out, a clock output, so its edge at the pin is printed for the chip's constraints.
set csr_out [get_ports csr_clk_out]
puts [format "csr_clk_out edge %.1f to %.1f ps after the core_clk pin" \
  [get_property $csr_out arrival_min_rise] [get_property $csr_out arrival_max_rise]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
