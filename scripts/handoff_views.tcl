read_db $::env(DESIGN_ODB)
set out $::env(HANDOFF_DIR)

# abstract for the chip's placer and router
# Every layer that the block uses is blocked over the whole die, so that no chip wire is routed through the block's own metal.
write_abstract_lef -bloat_occupied_layers $out/balloch_dsf.lef

# netlists: with supplies and physical-only cells for layout checks, without them for timing and simulation
write_verilog -include_pwr_gnd $out/balloch_dsf.pg.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/balloch_dsf.v
