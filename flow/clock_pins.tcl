source flow/read_views.tcl
read_db $::env(LAYOUT_DIR)/final.odb
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(LAYOUT_DIR)/final_$corner.spef
set_propagated_clock [all_clocks]

# CLOCK ARRIVAL AT EACH BLOCK'S CLOCK PINS
set channel [open $::env(LAYOUT_CLOCK_PINS) w]
set blocks [get_cells -filter "ref_name == $::env(LAYOUT_BLOCK)" *]
if {[llength $blocks] == 0} {
  error "no instance of $::env(LAYOUT_BLOCK)"
}
foreach block $blocks {
  set name [get_full_name $block]
  foreach clock {clk_smp clk_ring} {
    set pin [get_pins $name/$clock]
    puts $channel [format "%s %s %s late %.4f early %.4f slew %.4f" $corner $name $clock \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max]]
  }
}
close $channel
