# a placed layout with one lockup latch taken out, so that its chain joins two trees directly
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $data }
  }
  puts "bypassed [$inst getName]"
  odb::dbInst_destroy $inst
  break
}
write_def $::env(BAD_DEF)
