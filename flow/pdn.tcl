source flow/read_views.tcl
source $::env(LAYOUT_SETTINGS)
read_db $::env(LAYOUT_DIR)/1_floorplan.odb

# SUPPLY NETS
# The design has one supply, so the SRAMs' array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach {layer width pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_boundary
}
foreach {lower upper} $core_connects {
  add_pdn_connect -grid core -layers [list $lower $upper]
}

# MACRO GRIDS
foreach {master layer width pitch offset} $macro_straps {
  define_pdn_grid -name $master -macro -cells $master -halo $macro_grid_halo
  if {$layer != "-"} {
    add_pdn_stripe -grid $master -layer $layer -width $width -pitch $pitch -offset $offset
  }
}
foreach {master lower upper} $macro_connects {
  add_pdn_connect -grid $master -layers [list $lower $upper]
}

# The top's own straps stay off the partitions on their supply pin layer,
# which is left to the partitions' straps and to the top's signal wires.
set block [ord::get_db_block]
set keepouts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $grid_keepout_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  foreach name $grid_keepout_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend keepouts [odb::dbObstruction_create $block $layer \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(LAYOUT_DIR)/grid_$net.rpt
}
source flow/check_supply.tcl

write_db $::env(LAYOUT_DIR)/2_pdn.odb
write_def $::env(LAYOUT_DIR)/2_pdn.def
