// Outcome of one row summary for a column set
module maia_alloc_eval (
  input  logic            must,
  input  logic [1:0][1:0] count,
  input  logic [1:0][1:0] eligible,
  input  logic [1:0][1:0] in_set,
  output logic            needed,
  output logic [1:0]      ecc_words
);

  logic [1:0][1:0] remains;
  logic [1:0]      word_needs;
  logic [1:0]      word_ecc;

  // Per word, [0] the lowest fail and [1] the second
  always_comb begin
    for (int word = 0; word < 2; word++) begin
      remains[word][0] = count[word] != 2'd0 && !in_set[word][0];
      remains[word][1] = count[word][1] && !in_set[word][1];
    end
  end

  // A saturated word needs its row whatever the set
  always_comb begin
    for (int word = 0; word < 2; word++) begin
      word_needs[word] = count[word] == 2'd3
                      || (remains[word][0] && remains[word][1])
                      || (remains[word][0] && !eligible[word][0])
                      || (remains[word][1] && !eligible[word][1]);
      word_ecc[word]   = !word_needs[word] && (remains[word][0] || remains[word][1]);
    end
  end

  assign needed    = !must && (word_needs != 2'b00);
  assign ecc_words = must || needed ? 2'd0 : {1'b0, word_ecc[0]} + {1'b0, word_ecc[1]};

endmodule
