# file: maia_quad_column_tally.sv
# Mutant 26: must_rows[3] stuck at 0 in the comparison that gives rows_neg_q
s/^      rows_neg_q  <= (must_rows > {5'd0, spare_rows});$/      rows_neg_q  <= ({must_rows[8:4], 1'b0, must_rows[2:0]} > {5'd0, spare_rows});/
