# file: maia_quad_retention_slice.sv
# Mutant 98: op_en (the control's op_ret_en) stuck at 1 in the logic of en_q
s/^      en_q    <= op_en;$/      en_q    <= 1'b1;/
