# Saturation status ECO on release 2.0's routed top. Lines:
#   net NAME                    a net that the ECO creates
#   pin INSTANCE PIN NET [scan] a pin leaves its net for NET; scan pins join the
#                               routed database only, since the synthesized
#                               netlist has no chains
#   synth NET NAME              NET of the routed database is NAME in the
#                               synthesized netlist (a buffered copy or a tree leaf)

# set term beside the combiner's sum registers (cluster spare_0)
net saturation_clip_i
net saturation_sum_q15_n
net saturation_clip_q
net saturation_unclipped
net saturation_shift_zero
net saturation_valid_n
net saturation_set
net saturation_address
pin spare_0_xor2 A u_combiner.shifted_i[16]
pin spare_0_xor2 B u_combiner.sum_i[15]
pin spare_0_xor2 X saturation_clip_i
pin spare_0_inv_0 A u_combiner.sum_q[15]
pin spare_0_inv_0 Y saturation_sum_q15_n
pin spare_0_mux2 A0 u_combiner.sum_q[15]
pin spare_0_mux2 A1 saturation_sum_q15_n
pin spare_0_mux2 S u_combiner.shifted_q[16]
pin spare_0_mux2 X saturation_clip_q
pin spare_0_nor2_0 A saturation_clip_i
pin spare_0_nor2_0 B saturation_clip_q
pin spare_0_nor2_0 Y saturation_unclipped
pin spare_0_nor2_1 A comb_shift[0]
pin spare_0_nor2_1 B comb_shift[1]
pin spare_0_nor2_1 Y saturation_shift_zero
pin spare_0_nand2_0 A u_combiner.sum_valid
pin spare_0_nand2_0 B saturation_shift_zero
pin spare_0_nand2_0 Y saturation_valid_n
pin spare_0_a21oi A1 saturation_valid_n
pin spare_0_a21oi A2 spare_0_high
pin spare_0_a21oi B1 saturation_unclipped
pin spare_0_a21oi Y saturation_set

# word address 0x006 decoded by the register file, repeated towards spare_11
pin spare_0_buf A _04557_
pin spare_0_buf X saturation_address

# status flop, its clear and reset, and the read join (cluster spare_11)
net saturation_clear_n
net saturation_drop
net saturation_idle
net saturation_next
net saturated
net saturation_read
net saturation_rdata_n
net saturation_rdata
pin spare_11_nand2_0 A net15073
pin spare_11_nand2_0 B saturation_address
pin spare_11_nand2_0 Y saturation_clear_n
pin spare_11_nand2_1 A net15090
pin spare_11_nand2_1 B saturation_clear_n
pin spare_11_nand2_1 Y saturation_drop
pin spare_11_nor2_0 A saturation_set
pin spare_11_nor2_0 B saturated
pin spare_11_nor2_0 Y saturation_idle
pin spare_11_nor2_1 A saturation_drop
pin spare_11_nor2_1 B saturation_idle
pin spare_11_nor2_1 Y saturation_next
pin spare_11_flop D saturation_next
pin spare_11_flop CLK clknet_leaf_145_clk_regs
pin spare_11_flop Q saturated
pin spare_11_mux2 S saturation_address
pin spare_11_mux2 A1 saturated
pin spare_11_mux2 X saturation_read
pin spare_11_a21oi A1 saturation_read
pin spare_11_a21oi A2 reg_req
pin spare_11_a21oi B1 _00061_
pin spare_11_a21oi Y saturation_rdata_n
pin spare_11_inv_0 A saturation_rdata_n
pin spare_11_inv_0 Y saturation_rdata
pin reg_rdata[17]$_DFFE_PP_ D saturation_rdata

# write strobe, core reset and register-tree leaf as the synthesized netlist names them
synth net15073 _04292_
synth net15090 _04197_
synth clknet_leaf_145_clk_regs clk

# scan: into the top group's chain between two flops of the same leaf
pin spare_11_flop SCE net16899 scan
pin spare_11_flop SCD u_combiner.tag_frame[9] scan
pin u_regs.counter_value[281]$_SDFFE_PP0P_ SCD saturated scan
