# LIBRARIES OF ONE CORNER
source $::env(LAYOUT_VIEWS)
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "slow"}]
foreach lef $view_lefs {
  read_lef $lef
}
foreach lib $view_libs($corner) {
  read_liberty $lib
}
