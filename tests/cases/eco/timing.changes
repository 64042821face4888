# ECO changes of pbl_case from tests/cases/eco/timing.txt
# margins: setup 0.050 ns, hold 0.100 ns
# setup slow -0.020 ns at u_core.count_reg/D, stage delay 0.340 ns
resize u_core.sum_gate sg13g2_nand2_2 u_core.count_reg/D
# hold fast 0.040 ns at u_core.flag_reg/D, short by 0.060 ns
buffer u_core.flag_q sg13g2_dlygate4sd1_1 u_core.flag_reg/D
# hold fast 0.090 ns at u_core.data_reg/D, short by 0.010 ns
buffer u_core.data_q sg13g2_dlygate4sd1_1 u_core.data_reg/D
# no change: hold fast 0.045 ns at u_core.mode_reg/D, setup room 0.100 ns is too small for sg13g2_dlygate4sd1_1
# no change: hold fast 0.070 ns at out_valid, it is a port, whose hold budget is set at the level above
# left for a later round: hold fast 0.095 ns at u_core.last_reg/D
