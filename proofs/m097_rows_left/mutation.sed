# file: maia_quad_column_tally.sv
# Mutant 97: start stuck at 1 as the load condition of rows_left_q alone
/^      rows_left_q <= spare_rows - must_rows\[3:0\];$/d
/^  \/\/ Evaluation sequence/i\  always_ff @(posedge clk) rows_left_q <= spare_rows - must_rows[3:0];\n
