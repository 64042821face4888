design	pbl_case
margins	0.05	0.10
cell	sg13g2_nand2_1	0	0	0
cell	sg13g2_nand2_2	0	0	0
cell	sg13g2_inv_1	0	0	0
cell	sg13g2_inv_2	0	0	0
cell	sg13g2_buf_1	0	1	0
cell	sg13g2_dlygate4sd1_1	0	1	0
cell	sg13g2_dlygate4sd2_1	0	1	0
cell	sg13g2_dlygate4sd3_1	0	1	0
cell	sg13g2_dfrbpq_1	0	0	1
cell	sg13g2_dfrbpq_2	0	0	1
check	slow	setup	-0.020	1
endpoint	u_core.count_reg/D	-0.020	0.210
point	u_core.state_reg/Q	output	0.600	u_core.state_reg	sg13g2_dfrbpq_1	u_core.state
point	u_core.sum_gate/A	input	0.610	u_core.sum_gate	sg13g2_nand2_1	u_core.state
point	u_core.sum_gate/Y	output	0.950	u_core.sum_gate	sg13g2_nand2_1	u_core.sum_n
point	u_core.sum_inv/A	input	0.955	u_core.sum_inv	sg13g2_inv_1	u_core.sum_n
point	u_core.sum_inv/Y	output	1.050	u_core.sum_inv	sg13g2_inv_1	u_core.sum
point	u_core.count_reg/D	input	1.060	u_core.count_reg	sg13g2_dfrbpq_1	u_core.sum
check	slow	hold	0.180	0
check	fast	setup	1.900	0
check	fast	hold	0.040	5
endpoint	u_core.flag_reg/D	0.040	2.500
point	u_core.flag_src/Q	output	0.300	u_core.flag_src	sg13g2_dfrbpq_1	u_core.flag_q
point	u_core.flag_reg/D	input	0.310	u_core.flag_reg	sg13g2_dfrbpq_1	u_core.flag_q
endpoint	u_core.mode_reg/D	0.045	0.150
point	u_core.mode_src/Q	output	0.300	u_core.mode_src	sg13g2_dfrbpq_1	u_core.mode_q
point	u_core.mode_reg/D	input	0.310	u_core.mode_reg	sg13g2_dfrbpq_1	u_core.mode_q
endpoint	out_valid	0.070	4.000
point	u_core.valid_reg/Q	output	0.300	u_core.valid_reg	sg13g2_dfrbpq_1	out_valid
point	out_valid	output	0.320	-	-	out_valid
endpoint	u_core.data_reg/D	0.090	3.000
point	u_core.data_src/Q	output	0.300	u_core.data_src	sg13g2_dfrbpq_1	u_core.data_q
point	u_core.data_reg/D	input	0.310	u_core.data_reg	sg13g2_dfrbpq_1	u_core.data_q
