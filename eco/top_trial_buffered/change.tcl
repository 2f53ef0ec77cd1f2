# CONFIGURATION BEATS, WITH REPEATERS
# As the top's trial change, with a repeater on the synchronizer's QN
# towards the intake and one after each NOR, since the intake's valids
# stand about 100 um from the synchronizer and the unbuffered change broke
# the 200 ps slew limit on the release layout (eco-top-7).
eco_gate BUF eco_port_enable_n {A {u_reset.u_sync.data_out$*/QN}}

eco_gate INV eco_weight_next_n {A {u_intake.weight_valid$*/D}}
eco_gate NOR2 eco_weight_nor {A eco_weight_next_n B eco_port_enable_n}
eco_gate BUF eco_weight_next {A eco_weight_nor}
eco_connect {u_intake.weight_valid$*} D eco_weight_next

eco_gate INV eco_bias_next_n {A {u_intake.bias_valid$*/D}}
eco_gate NOR2 eco_bias_nor {A eco_bias_next_n B eco_port_enable_n}
eco_gate BUF eco_bias_next {A eco_bias_nor}
eco_connect {u_intake.bias_valid$*} D eco_bias_next
