# Copy of the routed database with the output of one hold cell left open
read_db $::env(IN)

set block [ord::get_db_block]
set names [lsort -dictionary [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[regexp {^hold[0-9]+$} $name] ? $name : [continue]}
}]]
set inst [$block findInst [lindex $names 0]]
foreach iterm [$inst getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
puts "output of [$inst getName] left open"
write_db $::env(OUT)
