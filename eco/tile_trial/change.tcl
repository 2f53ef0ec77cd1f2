# TEXEL TAKE
# tex_take's next state gains "and not pending". The flip-flops have QN
# only, so pending's QN is the term itself.
eco_gate NAND2 eco_tex_take_n {A {u_io.tex_take$*/D} B {u_ctrl.pending$*/QN}}
eco_gate INV eco_tex_take {A eco_tex_take_n}
eco_connect {u_io.tex_take$*} D eco_tex_take
