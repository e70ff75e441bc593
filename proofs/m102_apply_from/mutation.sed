# file: maia_reg_file.sv
# Mutant 101: 'hold_count_q == HOLD_SAMPLE' inverted in the logic of apply_from_q alone
/^            apply_from_q    <= apply_from_next;$/d
/^          if (hold_count_q == HOLD_SAMPLE) begin$/i\          if (hold_count_q != HOLD_SAMPLE) begin\n            apply_from_q <= apply_from_next;\n          end\n
