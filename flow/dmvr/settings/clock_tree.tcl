# dmvr clock tree settings

# Buffers and clusters
set clock_library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 10
set clock_cluster_diameter 40
set clock_macro_buffer BUFx12f_ASAP7_75t_SL

# Sizes that the macro clock buffers may take, fastest last
set clock_macro_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Leaf stage: registers per clock gate or matched buffer, the half
# perimeter in um of their box, the gate's size, and the buffer whose delay
# stands in for a gate on ungated registers
set clock_leaf_size 16
set clock_leaf_span 20
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_match_buffer BUFx4_ASAP7_75t_SL

# Delay buffers of the tree builder, in ps at SS: the earliest register
# arrival that removing one may leave, and the delay one is taken to add
set clock_trim_floor 270
set delay_buffer_guess 20

# Macro clock taps, in ps: the lead on the mean register, the first guess
# of the own buffer's delay with its wire at SS, the tolerance, and the
# weight of distance in choosing a tap. The placement estimate times the
# macro branches' long wires on M5, and run r11's extraction clocked them
# 15 to 20 ps earlier than it, against registers that it matched to 1 ps on
# the mean. So a lead of 15 ps after extraction is set as -5 ps here.
set macro_clock_lead -5
set macro_buffer_delay 90
set macro_clock_tolerance 10
set tap_cost_per_um 0.3

# Delay cell between rst_n and the reset synchronizer's first stage
set reset_delay_cell HB4xp67_ASAP7_75t_R
