# CONFIGURATION BEATS
# weight_valid's and bias_valid's next states gain "and port_enable".
# port_enable is the reset synchronizer's last stage, whose QN is its
# complement, so each is a NOR of that QN with the inverted next state.
eco_gate INV eco_weight_next_n {A {u_intake.weight_valid$*/D}}
eco_gate NOR2 eco_weight_next {A eco_weight_next_n B {u_reset.u_sync.data_out$*/QN}}
eco_connect {u_intake.weight_valid$*} D eco_weight_next

eco_gate INV eco_bias_next_n {A {u_intake.bias_valid$*/D}}
eco_gate NOR2 eco_bias_next {A eco_bias_next_n B {u_reset.u_sync.data_out$*/QN}}
eco_connect {u_intake.bias_valid$*} D eco_bias_next
