lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# slow corner, LVT first so that flops and clock buffers come from it
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64}
foreach macro $macros {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty $libraries

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, and flops stay LVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

read_rtl -top balloch_dsf {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# At the default effort the netlist missed the clock by 28 ps by the layout estimate, and the tree's derates across
# regions then left setup 20 to 45 ps short at SS (route-21 to route-23). The high effort meets it with less area.
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/balloch_dsf.v
