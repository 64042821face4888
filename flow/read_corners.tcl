# LIBRARIES OF THE SLOW AND FAST CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at both.
source $::env(LAYOUT_VIEWS)
define_corners slow fast
foreach lef $view_lefs {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib $view_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
