# The partition's settings with a clock slew limit that no tree meets.
source flow/pbl_stream.settings.tcl
set clock_slew_limit {slow 0.050 typ 0.050 fast 0.050}
