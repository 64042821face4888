# LIBRARIES OF THE SLOW AND FAST CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at both.
source $::env(LAYOUT_VIEWS)
set layout_corners {slow fast}
define_corners {*}$layout_corners
foreach lef $view_lefs {
  read_lef $lef
}
foreach corner $layout_corners {
  foreach lib $view_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
