foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DESIGN_ODB)
read_spef $::env(SPEF_FILE)

# Port budgets count from the mean clock arrival at the registers, which the sourced helper finds only once the
# tree is built. Written out, each budget names the register whose clock pin stands nearest that mean, so the
# file holds plain commands and needs no helper.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $::env(SDC_OUT)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
