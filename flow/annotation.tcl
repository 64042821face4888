# UNANNOTATED DRIVERS
# The outputs of spare cells are left open, so they carry no net and no
# parasitics. They are counted apart, and every other driver without
# parasitics, a spare output on a net included, counts against the limit.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.?\n(.*?)Found (\d+) partially unannotated drivers} $text -> total listing partial]} {
    error "annotation: the report has no count of unannotated drivers:\n[string range $text 0 2000]"
  }
  set pins [regexp -all -inline {\S+} $listing]
  if {[llength $pins] != $total} {
    error "annotation: the report counts $total unannotated drivers but lists [llength $pins]"
  }
  set open_spares 0
  foreach name $pins {
    if {![regexp {(^|/)spare_g[0-9]+_[a-z]+[0-9]+/[A-Z]+$} $name]} {
      continue
    }
    # The timer gives NULL, and the router's timer nothing, for a pin on no net.
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : "pin"}]
    if {$net eq "" || $net eq "NULL"} {
      incr open_spares
    }
  }
  return [list [expr {$total - $open_spares}] $open_spares $partial]
}
