module lane_pair (
  input  logic         clk,
  input  logic         reset,
  input  logic         chan_busy,
  input  logic         chan_wr_valid,
  input  logic [1:0]   chan_wr_lane,
  input  logic [7:0]   chan_wr_addr,
  input  logic [47:0]  chan_wr_data,
  input  logic         pass_valid,
  input  logic [1:0]   pass_kind,
  input  logic         pass_first,
  input  logic         pass_last,
  input  logic         pass_chan_read,
  input  logic [2:0]   pass_slot,
  input  logic [1:0]   pass_pair,
  input  logic         pass_half,
  input  logic [1:0]   pass_sub,
  input  logic [2:0]   pass_antenna,
  input  logic         fill_valid,
  input  logic [5:0]   fill_addr,
  input  logic [95:0]  fill_data,
  input  logic         delta_valid,
  input  logic [1:0]   delta_sub,
  input  logic [33:0]  delta_d1,
  input  logic [33:0]  delta_d2
);

  logic [123:0] gold_out;
  logic [123:0] mutant_out;
  logic [2:0]   start_q = 3'd0;

  mud_lane #(
    .LANE (1)
  ) gold (
    .clk            (clk),
    .reset          (reset),
    .chan_busy      (chan_busy),
    .chan_wr_valid  (chan_wr_valid),
    .chan_wr_lane   (chan_wr_lane),
    .chan_wr_addr   (chan_wr_addr),
    .chan_wr_data   (chan_wr_data),
    .pass_valid     (pass_valid),
    .pass_kind      (pass_kind),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .pass_chan_read (pass_chan_read),
    .pass_slot      (pass_slot),
    .pass_pair      (pass_pair),
    .pass_half      (pass_half),
    .pass_sub       (pass_sub),
    .pass_antenna   (pass_antenna),
    .fill_valid     (fill_valid),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .delta_valid    (delta_valid),
    .delta_sub      (delta_sub),
    .delta_d1       (delta_d1),
    .delta_d2       (delta_d2),
    .lane_acc1      (gold_out[61:0]),
    .lane_acc2      (gold_out[123:62])
  );

  mud_lane_mutant #(
    .LANE (1)
  ) mutant (
    .clk            (clk),
    .reset          (reset),
    .chan_busy      (chan_busy),
    .chan_wr_valid  (chan_wr_valid),
    .chan_wr_lane   (chan_wr_lane),
    .chan_wr_addr   (chan_wr_addr),
    .chan_wr_data   (chan_wr_data),
    .pass_valid     (pass_valid),
    .pass_kind      (pass_kind),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .pass_chan_read (pass_chan_read),
    .pass_slot      (pass_slot),
    .pass_pair      (pass_pair),
    .pass_half      (pass_half),
    .pass_sub       (pass_sub),
    .pass_antenna   (pass_antenna),
    .fill_valid     (fill_valid),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .delta_valid    (delta_valid),
    .delta_sub      (delta_sub),
    .delta_d1       (delta_d1),
    .delta_d2       (delta_d2),
    .lane_acc1      (mutant_out[61:0]),
    .lane_acc2      (mutant_out[123:62])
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

  always_comb begin
    assert (gold_out == mutant_out);
  end

endmodule
