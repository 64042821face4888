# INPUTS
set layout $::env(RACE_LAYOUT)
set out $::env(RACE_OUT)
set corners $::env(RACE_CORNERS)

foreach corner $corners {
  set libs($corner) $::env(RACE_LIBS_[string toupper $corner])
  foreach file [concat $libs($corner) [list $layout/final.v $layout/final_$corner.spef]] {
    if {![file readable $file]} {
      error "reset race: $file is missing"
    }
  }
}

# ROUTED PARTITION
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
# The timer leaves the registers' reset arcs out by default, and the SDF would
# then hold 0 for them. A reset that reaches logic through a register's output
# must be delayed like any other arc.
set sta_preset_clear_arcs_enabled 1
read_verilog $layout/final.v
link_design pbl_stream

# DELAYS OF EACH CORNER
# Cell delays come from the corner's Liberty with the slews and loads of the
# extracted wires, and wire delays from the same parasitics.
foreach corner $corners {
  read_spef -corner $corner $layout/final_$corner.spef
}
foreach corner $corners {
  write_sdf -corner $corner -divider . -digits 4 -no_timestamp $out/pbl_stream_$corner.sdf
  puts "reset race: wrote $out/pbl_stream_$corner.sdf"
}
