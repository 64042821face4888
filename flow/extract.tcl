# Use: source flow/extract.tcl, then with a routed database loaded, extract_corner slow|typ|fast FILE.spef

# CORNER FIGURES
# Each corner's SPEF comes from one extraction with the kit's nominal rules
# by OpenROAD's extractor, from a DEF of the loaded database. The slow corner takes the
# capacitance 12% up and the fast corner 12% down, with resistance at
# nominal, which is how the sign-off parasitics are formed. The layout tool's
# own extractor read up to 30% more capacitance on single nets, so it is not
# used for any timing that leaves the flow.
set extract_rules $::env(LAYOUT_RCX)
set extract_tech_lef $::env(LAYOUT_TECH_LEF)
set extract_tool $::env(LAYOUT_EXTRACTOR)
array set extract_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# CUT RESISTANCES OF THE KIT
# The extractor takes each cut's resistance from its database, which holds
# the platform's technology LEF, so the kit's values are set there first.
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
  set cuts [kit_cut_resistances $::extract_tech_lef]

  # NOMINAL EXTRACTION
  # The layout tool's database cannot be read by OpenROAD, so the loaded
  # design goes across as a DEF with the LEF views of this session.
  write_def $spef.def
  set script [open $spef.tcl w]
  foreach lef $::view_lefs {
    puts $script [list read_lef $lef]
  }
  puts $script [list read_def $spef.def]
  dict for {name ohms} $cuts {
    puts $script "\[\[ord::get_db_tech\] findLayer [list $name]\] setResistance $ohms"
  }
  puts $script "define_process_corner -ext_model_index 0 nominal"
  puts $script [list extract_parasitics -ext_model_file $::extract_rules]
  puts $script [list write_spef $spef.nominal]
  close $script
  if {[catch {exec $::extract_tool -no_init -exit $spef.tcl > $spef.log 2>@1} message]} {
    error "extract: the extractor failed on $spef.def, see $spef.log: $message"
  }
  if {![file exists $spef.nominal]} {
    error "extract: the extractor wrote no SPEF, see $spef.log"
  }

  # SCALED COPY
  # The SPEF keeps the nominal values and carries the corner in its
  # capacitance unit, as the sign-off SPEFs carry theirs.
  set scale $::extract_cap_scale($corner)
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
  file delete $spef.nominal $spef.def $spef.tcl
  if {$units != 1} {
    error "extract: $spef has $units capacitance units of 1 PF, expected one"
  }
  puts "extract: $corner, capacitance x$scale, $spef"
}
