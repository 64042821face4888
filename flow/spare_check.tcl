read_db $::env(SPARE_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS AS THE DATABASE HOLDS THEM
set out [open $::env(SPARE_CHECK_LIST) w]
set count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %.3f %.3f %s %s %d" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus] \
    [$inst isDoNotTouch]]
  incr count
}
close $out
puts "spare check: $count spare cells listed from $::env(SPARE_CHECK_DB)"
