read_db $::env(SPARE_CASE_DB)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

# A region gate (or the first group gate) moved by one site
set gate [$block findInst spare_g000_gate0]
foreach inst [$block getInsts] {
  if {[string match spare_g*_gate1 [$inst getName]]} {
    set gate $inst
    break
  }
}
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation [expr {$x + [$site getWidth]}] $y
$gate setPlacementStatus LOCKED
puts "moved [$gate getName]"

# A spare buffer resized, an inverter unlocked, a gate copied
set buffer [$block findInst spare_g001_buf0]
$buffer setDoNotTouch 0
$buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
$buffer setDoNotTouch 1
[$block findInst spare_g002_inv0] setPlacementStatus PLACED
set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split1]
$copy setLocation $x $y
$copy setPlacementStatus PLACED

write_db $::env(SPARE_CASE_OUT)
