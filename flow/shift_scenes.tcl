# SHIFT MODE SCENES
# A spare register takes no clock in func mode, so the chain link that leaves
# it is timed in shift mode alone, and its capture register sits behind no
# spare gate. Hold is therefore repaired in both modes. Each corner gets a
# shift scene of the same libraries and wire values.
set_mode func
read_sdc $::env(LAYOUT_SDC)
set_mode shift
read_sdc [string map {.func. .shift.} $::env(LAYOUT_SDC)]
foreach corner $layout_corners {
  define_scene ${corner}_shift -mode shift -liberty $view_libs($corner)
}
set_mode func

set func_corners $layout_corners
foreach corner $func_corners {
  set wire_cap_scale(${corner}_shift) $wire_cap_scale($corner)
  lappend layout_corners ${corner}_shift
}
source $::env(LAYOUT_RC)
set layout_corners $func_corners
