module demap_pair #(
  parameter bit PAIR_HOLD = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         dm_valid,
  input  logic         dm_buffer,
  input  logic [2:0]   dm_slot,
  input  logic [1:0]   dm_sub,
  input  logic [1:0]   dm_pair,
  input  logic [31:0]  dm_s1,
  input  logic [31:0]  dm_s2,
  input  logic [63:0]  dm_terms,
  input  logic [127:0] cfg_mod
);

  logic [44:0] gold_out;
  logic [44:0] mutant_out;
  logic [2:0]  valid_history;
  logic [2:0][1:0] pair_history;
  logic [2:0]  start_q = 3'd0;

  mud_demap gold (
    .clk        (clk),
    .reset      (reset),
    .dm_valid   (dm_valid),
    .dm_buffer  (dm_buffer),
    .dm_slot    (dm_slot),
    .dm_sub     (dm_sub),
    .dm_pair    (dm_pair),
    .dm_s1      (dm_s1),
    .dm_s2      (dm_s2),
    .dm_terms   (dm_terms),
    .cfg_mod    (cfg_mod),
    .llr_valid  (gold_out[0]),
    .llr_buffer (gold_out[1]),
    .llr_sub    (gold_out[3:2]),
    .llr_user   (gold_out[6:4]),
    .llr_bits   (gold_out[42:7]),
    .llr_mod    (gold_out[44:43])
  );

  mud_demap_mutant mutant (
    .clk        (clk),
    .reset      (reset),
    .dm_valid   (dm_valid),
    .dm_buffer  (dm_buffer),
    .dm_slot    (dm_slot),
    .dm_sub     (dm_sub),
    .dm_pair    (dm_pair),
    .dm_s1      (dm_s1),
    .dm_s2      (dm_s2),
    .dm_terms   (dm_terms),
    .cfg_mod    (cfg_mod),
    .llr_valid  (mutant_out[0]),
    .llr_buffer (mutant_out[1]),
    .llr_sub    (mutant_out[3:2]),
    .llr_user   (mutant_out[6:4]),
    .llr_bits   (mutant_out[42:7]),
    .llr_mod    (mutant_out[44:43])
  );

  // reset for the first four cycles
  always_ff @(posedge clk) begin
    if (start_q != 3'd4) begin
      start_q <= start_q + 3'd1;
    end
  end

  always_comb begin
    if (start_q != 3'd4) begin
      assume (reset);
    end
  end

  // the last three cycles of the demapper input
  always_ff @(posedge clk) begin
    valid_history <= start_q == 3'd0 ? 3'd0 : {valid_history[1:0], dm_valid};
    pair_history[0] <= dm_pair;
    pair_history[1] <= pair_history[0];
    pair_history[2] <= pair_history[1];
  end

  // The solver keeps dm_pair for the three cycles after dm_valid and raises
  // no dm_valid in them. This is assumed here and not checked.
  if (PAIR_HOLD) begin : g_pair_hold
    always_comb begin
      for (int age = 0; age < 3; age++) begin
        if (valid_history[age]) begin
          assume (!dm_valid);
          assume (dm_pair == pair_history[age]);
        end
      end
    end
  end

  always_comb begin
    assert (gold_out == mutant_out);
  end

endmodule
