module mud_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        long_quotient,
  input  logic [33:0] numerator_high,
  input  logic [17:0] numerator_low,
  input  logic [33:0] divisor,
  output logic        done,
  output logic [17:0] quotient
);

  logic        checking_q;
  logic        running_q;
  logic [4:0]  remaining_q;
  logic [33:0] remainder_q;
  logic [33:0] divisor_q;
  logic [17:0] bits_q;
  logic        done_q;

  logic [34:0] trial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fits;

  // the check step compares the high part alone, so a quotient wider than
  // the result saturates to all ones, as does a zero divisor
  always_comb begin
    if (checking_q) begin
      trial = {1'b0, remainder_q};
    end else begin
      trial = {remainder_q, bits_q[17]};
    end
    difference = {1'b0, trial} - {2'b0, divisor_q};
    fits = !difference[35];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      checking_q <= 1'b0;
      running_q <= 1'b0;
      done_q <= 1'b0;
      remaining_q <= 5'd0;
    end else begin
      done_q <= 1'b0;
      if (start) begin
        checking_q <= 1'b1;
        running_q <= 1'b0;
        remaining_q <= long_quotient ? 5'd18 : 5'd16;
      end else if (checking_q) begin
        checking_q <= 1'b0;
        running_q <= !fits;
        done_q <= fits;
      end else if (running_q) begin
        remaining_q <= remaining_q - 5'd1;
        if (remaining_q == 5'd1) begin
          running_q <= 1'b0;
          done_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder_q <= numerator_high;
      divisor_q <= divisor;
      bits_q <= numerator_low;
    end else if (checking_q) begin
      if (fits) begin
        bits_q <= '1;
      end
    end else if (running_q) begin
      bits_q <= {bits_q[16:0], fits};
      if (fits) begin
        remainder_q <= difference[33:0];
      end else begin
        remainder_q <= trial[33:0];
      end
    end
  end

  assign done = done_q;
  assign quotient = bits_q;

endmodule
