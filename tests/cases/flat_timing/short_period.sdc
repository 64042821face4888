source constraints/pbl_top.func.sdc

# CLOCKS
# clk_smp is cut from 8.695 ns to 6.0 ns, which no routed path of the design can meet.
create_clock -name clk_smp -period 6.0 [get_ports clk_smp]
