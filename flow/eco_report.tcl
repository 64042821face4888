source flow/read_corners.tcl
source flow/extract.tcl
source $::env(LAYOUT_SETTINGS)
read_db $::env(LAYOUT_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)
set_dont_use $dont_use

# EXTRACTED TIMING
# The ECO round reads these SPEFs for its figures before the change, because
# extraction drops the router's patches from the database it runs on.
foreach corner {slow fast} {
  extract_corner $corner $::env(LAYOUT_DIR)/eco_before_$corner.spef
  read_spef -corner $corner $::env(LAYOUT_DIR)/eco_before_$corner.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# so the constraints are read again on the extracted wires, as fill and
# sign-off read them.
read_sdc $::env(LAYOUT_SDC)

# CELLS
set file [open $::env(LAYOUT_ECO_TIMING).tmp w]
puts $file "design\t$::env(LAYOUT_DESIGN)"
puts $file "margins\t$eco_setup_margin\t$hold_margin"
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
    continue
  }
  puts $file [join [list cell [get_property $lib_cell name] [get_property $lib_cell dont_use] \
    [get_property $lib_cell is_buffer] [get_property $lib_cell is_sequential]] "\t"]
}

# ENDPOINTS UNDER THE MARGINS
# Each endpoint comes with its slack on the other side, over both corners,
# and the pins of its worst path from the launching register or port.
foreach corner {slow fast} {
  foreach {side check margin other} [list max setup $eco_setup_margin slack_min min hold $hold_margin slack_max] {
    set worst [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack]
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    puts $file [join [list check $corner $check $wns [llength $paths]] "\t"]
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      puts $file [join [list endpoint [get_full_name $endpoint] [get_property $path slack] \
        [get_property $endpoint $other]] "\t"]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        set net [get_nets -quiet -of_objects $pin]
        set instance "-"
        set master "-"
        if {[llength $cell] && [get_full_name $cell] != ""} {
          set instance [get_full_name $cell]
          set master [get_property $cell ref_name]
        }
        set net_name [expr {[llength $net] ? [get_full_name $net] : "-"}]
        puts $file [join [list point [get_full_name $pin] [get_property $pin direction] \
          [get_property $point arrival] $instance $master $net_name] "\t"]
      }
    }
  }
}
puts $file "end"
close $file
file rename -force $::env(LAYOUT_ECO_TIMING).tmp $::env(LAYOUT_ECO_TIMING)
