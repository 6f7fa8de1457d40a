# Bad case for check_floorplan.py: one scan input port cut from its chain
read_db $::env(CASE_ODB)
set port [[ord::get_db_block] findBTerm $::env(CASE_PORT)]
set net [$port getNet]
foreach iterm [$net getITerms] {
  puts "cut [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $::env(CASE_PORT)"
  $iterm disconnect
}
write_db $::env(CASE_OUT)
