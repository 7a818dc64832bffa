module mud_reduce (
  input  logic              clk,
  input  logic              reset,

  input  logic              pass_valid,
  input  logic [1:0]        pass_kind,
  input  logic              pass_last,

  input  logic [3:0][61:0]  lane_acc1,
  input  logic [3:0][61:0]  lane_acc2,

  output logic              sum_valid,
  output logic [65:0]       sum_q1,
  output logic [65:0]       sum_q2,

  output logic              gram_valid,
  output logic [28:0]       gram_g11,
  output logic [28:0]       gram_g22,
  output logic [59:0]       gram_g12
);

  localparam logic [1:0] INNER = 2'd0;
  localparam logic [1:0] GRAM_B = 2'd3;

  // a lane sum holds its final value in the fifth cycle after its last command
  localparam int CLOSE_DELAY = 5;

  logic                    reset_q;
  logic [CLOSE_DELAY-1:0]  close_q;
  logic [CLOSE_DELAY-1:0]  gram_q;
  logic                    capture_q;
  logic                    capture_gram_q;
  logic signed [30:0]      capture_i1_q [4];
  logic signed [30:0]      capture_q1_q [4];
  logic signed [30:0]      capture_i2_q [4];
  logic signed [30:0]      capture_q2_q [4];
  logic                    sum_valid_q;
  logic                    gram_valid_q;
  logic signed [32:0]      total_i1_q;
  logic signed [32:0]      total_q1_q;
  logic signed [32:0]      total_i2_q;
  logic signed [32:0]      total_q2_q;

  // every unit keeps its own reset register to limit the fanout, so flat
  // synthesis must not merge the copies
  (* keep *) always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // close strobe follows the command at the lanes' latency
  always_ff @(posedge clk) begin
    if (reset_q) begin
      close_q <= '0;
      gram_q <= '0;
      capture_q <= 1'b0;
      capture_gram_q <= 1'b0;
    end else begin
      close_q <= {close_q[CLOSE_DELAY-2:0], pass_valid && pass_last && (pass_kind == INNER || pass_kind == GRAM_B)};
      gram_q <= {gram_q[CLOSE_DELAY-2:0], pass_kind == GRAM_B};
      capture_q <= close_q[CLOSE_DELAY-1];
      capture_gram_q <= gram_q[CLOSE_DELAY-1];
    end
  end

  // lane sums registered beside the solver
  for (genvar l = 0; l < 4; l++) begin : g_capture
    always_ff @(posedge clk) begin
      if (close_q[CLOSE_DELAY-1]) begin
        capture_i1_q[l] <= $signed(lane_acc1[l][30:0]);
        capture_q1_q[l] <= $signed(lane_acc1[l][61:31]);
        capture_i2_q[l] <= $signed(lane_acc2[l][30:0]);
        capture_q2_q[l] <= $signed(lane_acc2[l][61:31]);
      end
    end
  end

  // four-lane sums at full width
  always_ff @(posedge clk) begin
    if (reset_q) begin
      sum_valid_q <= 1'b0;
      gram_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= capture_q && !capture_gram_q;
      gram_valid_q <= capture_q && capture_gram_q;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_q) begin
      total_i1_q <= 33'(capture_i1_q[0]) + 33'(capture_i1_q[1]) + 33'(capture_i1_q[2]) + 33'(capture_i1_q[3]);
      total_q1_q <= 33'(capture_q1_q[0]) + 33'(capture_q1_q[1]) + 33'(capture_q1_q[2]) + 33'(capture_q1_q[3]);
      total_i2_q <= 33'(capture_i2_q[0]) + 33'(capture_i2_q[1]) + 33'(capture_i2_q[2]) + 33'(capture_i2_q[3]);
      total_q2_q <= 33'(capture_q2_q[0]) + 33'(capture_q2_q[1]) + 33'(capture_q2_q[2]) + 33'(capture_q2_q[3]);
    end
  end

  assign sum_valid = sum_valid_q;
  assign sum_q1 = {total_q1_q, total_i1_q};
  assign sum_q2 = {total_q2_q, total_i2_q};

  // gram frame: the second sum carries |h2|^2 in its i half and |h1|^2 in its q half
  assign gram_valid = gram_valid_q;
  assign gram_g11 = total_q2_q[28:0];
  assign gram_g22 = total_i2_q[28:0];
  assign gram_g12 = {total_q1_q[29:0], total_i1_q[29:0]};

endmodule
