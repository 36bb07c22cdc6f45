# the slice clock, which the spare flops already have
clk	in	u_meter.verdict_action[0]$_DFF_P_	CLK
s2_kind_q_n[0]	in	u_issue.s2_kind[0]$_SDFF_PP1_	QN
s2_kind_q_n[1]	in	u_issue.s2_kind[1]$_SDFF_PP0_	QN
s2_bank_q_n[0]	in	u_issue.s2_child[7]$_DFF_P_	QN
s2_bank_q_n[1]	in	u_issue.s2_child[8]$_DFF_P_	QN
request_data_q_n	in	u_ring.request_data[2]$_DFFE_PP_	QN
config_read[0]	in	u_memory.g_child_bank[0].u_config.u_macro	rd_out[2]
config_read[1]	in	u_memory.g_child_bank[1].u_config.u_macro	rd_out[2]
config_read[2]	in	u_memory.g_child_bank[2].u_config.u_macro	rd_out[2]
config_read[3]	in	u_memory.g_child_bank[3].u_config.u_macro	rd_out[2]
action_d[0]	in	u_meter.verdict_action[0]$_DFF_P_	D
action_d[1]	in	u_meter.verdict_action[1]$_DFF_P_	D
action_next[0]	out	u_meter.verdict_action[0]$_DFF_P_	D
action_next[1]	out	u_meter.verdict_action[1]$_DFF_P_	D
