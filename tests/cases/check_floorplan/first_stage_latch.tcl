# a placed layout in which the flop ahead of one lockup latch carries a synchronizer first stage's name,
# so that the latch follows a first stage (review row U9)
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set driver ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} continue
  set name "[$driver getName]_first_stage"
  puts "renamed [$driver getName] to $name, ahead of [$inst getName]"
  $driver rename $name
  break
}
write_def $::env(BAD_DEF)
