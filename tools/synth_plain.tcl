proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth_plain.tcl: $name is not set"
}

set top [setting PLAIN_TOP]
set out [setting PLAIN_OUT]
file mkdir $out
set_thread_count [setting PLAIN_THREADS 4]

read_liberty [setting PLAIN_LIBERTY]

# Every register stays under its name, also where it is constant or equal to
# another, so that both references pair with the netlist one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set options {}
foreach module [setting PLAIN_BLACKBOXES none] {
    if {$module ne "none"} { lappend options -blackbox $module }
}
foreach parameter [setting PLAIN_PARAMETERS none] {
    if {$parameter ne "none"} { lappend options -parameter $parameter }
}
read_rtl -top $top {*}$options {*}[setting PLAIN_SOURCES]
link_design $top

# Instantiated clock gates stay as written, and none is added.
set gates [get_cells -hierarchical -filter "ref_name == [setting PLAIN_CLOCK_GATE]"]
if {[llength $gates]} { set_dont_touch $gates }

file delete -force $out/stages
synthesize -provable -stages $out/stages
write_netlist $out/net.v.partial
file rename -force $out/net.v.partial $out/net.v
