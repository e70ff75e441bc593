# file: maia_alloc_find.sv
# Mutant 107: '!rst_n || !run' stuck at 0 in the logic of column alone
/^      column <= '0;$/d
/^      column <= {group, bit_index};$/d
/^endmodule/i\  always_ff @(posedge clk) column <= {group, bit_index};\n
