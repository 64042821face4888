# Use: source flow/extract.tcl, then with a routed database loaded, extract_corner slow|typ|fast FILE.spef

# CORNER FIGURES
# Every corner is extracted with the kit's nominal rules. The slow corner
# takes the capacitance 12% up and the fast corner 12% down, with resistance
# at nominal, which is how the sign-off parasitics are formed. The tool layer
# may trim the capacitance of its own extractor to agree with sign-off's.
set extract_rules $::env(LAYOUT_RCX)
set extract_tech_lef $::env(LAYOUT_TECH_LEF)
array set extract_cap_scale {slow 1.12 typ 1.0 fast 0.88}
array set extract_trim {slow 1.0 typ 1.0 fast 1.0}
if {[info exists ::env(LAYOUT_CAP_TRIM)]} {
  array set extract_trim $::env(LAYOUT_CAP_TRIM)
}

# CUT RESISTANCES OF THE KIT
# Extraction takes each cut's resistance from the database, which any
# set_layer_rc -via has overwritten, so the technology LEF's values are put
# back first.
proc kit_cut_resistances {lef} {
  set cuts {}
  set layer ""
  set file [open $lef]
  foreach line [split [read $file] "\n"] {
    set words [regexp -inline -all {\S+} [string trim [lindex [split $line #] 0]]]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set type "" }
      TYPE { set type [lindex $words 1] }
      END { set layer "" }
      RESISTANCE {
        if {$layer != "" && $type == "CUT"} {
          dict set cuts $layer [lindex $words 1]
        }
      }
    }
  }
  close $file
  if {[dict size $cuts] == 0} {
    error "extract: no cut resistance in $lef"
  }
  return $cuts
}

proc extract_corner {corner spef} {
  if {![info exists ::extract_cap_scale($corner)]} {
    error "extract: unknown corner $corner, expected slow, typ or fast"
  }
  set tech [ord::get_db_tech]
  dict for {name ohms} [kit_cut_resistances $::extract_tech_lef] {
    set layer [$tech findLayer $name]
    if {$layer == "NULL"} {
      error "extract: the database has no layer $name"
    }
    $layer setResistance $ohms
  }

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::extract_rules

  # SCALED COPY
  # The SPEF keeps the nominal values and carries the corner and trim in its
  # capacitance unit, as the sign-off SPEFs carry their corner.
  write_spef $spef.nominal
  set scale [format %.4g [expr {$::extract_cap_scale($corner) * $::extract_trim($corner)}]]
  set input [open $spef.nominal]
  set output [open $spef w]
  set units 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $scale PF"
      incr units
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $spef.nominal
  if {$units != 1} {
    error "extract: $spef has $units capacitance units of 1 PF, expected one"
  }
  puts "extract: $corner, capacitance x$scale, $spef"
}
