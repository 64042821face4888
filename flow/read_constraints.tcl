# CONSTRAINTS
# A name that matches nothing, an endpoint without a constraint, a register
# without a clock or a combinational loop stops the stage. Endpoints that the
# settings list in unconstrained_allowed are reported and let pass.
set constraint_log $::env(LAYOUT_DIR)/constraints.log
log_begin $constraint_log
read_sdc $::env(LAYOUT_SDC)
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
log_end

set file [open $constraint_log]
set lines [split [read $file] "\n"]
close $file
set faults {}
set heading ""
foreach line $lines {
  if {[regexp {not found|does nothing} $line]} {
    lappend faults $line
  } elseif {[regexp {^Warning: (.*)$} $line -> heading]} {
    if {![regexp {unconstrained|no clock|loop} $heading]} {
      set heading ""
    }
  } elseif {$heading != "" && [regexp {^\s+(\S+)} $line -> name]} {
    set allowed 0
    foreach pattern $unconstrained_allowed {
      if {[regexp {unconstrained} $heading] && [string match $pattern $name]} {
        set allowed 1
      }
    }
    if {$allowed} {
      puts "constraints: $name is unconstrained, as unconstrained_allowed lets it be"
    } else {
      lappend faults "$heading $name"
    }
  }
}
if {[llength $faults]} {
  error "constraints: [join $faults {; }]"
}
