module mud_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 17,
  parameter int TAG_WIDTH = 1
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       valid_in,
  input  logic [TAG_WIDTH-1:0]       tag_in,
  input  logic [A_WIDTH-1:0]         multiplicand,
  input  logic [B_WIDTH-1:0]         multiplier,
  output logic                       valid_out,
  output logic [TAG_WIDTH-1:0]       tag_out,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  // three-bit slices of the multiplier, then a registered tree of two-input
  // adds; item k of level l holds slices k 2^l to (k+1) 2^l - 1
  localparam int SLICE = 3;
  localparam int P_WIDTH = A_WIDTH + B_WIDTH;
  localparam int SLICES = (B_WIDTH + SLICE - 1) / SLICE;
  localparam int LEVELS = $clog2(SLICES);

  logic [SLICE*SLICES-1:0]                  multiplier_padded;
  logic [LEVELS:0][SLICES-1:0][P_WIDTH-1:0] item_q;
  logic [LEVELS:0]                          valid_q;
  logic [LEVELS:0][TAG_WIDTH-1:0]           tag_q;

  assign multiplier_padded = (SLICE*SLICES)'(multiplier);

  always_ff @(posedge clk) begin
    if (valid_in) begin
      tag_q[0] <= tag_in;
      for (int i = 0; i < SLICES; i++) begin
        item_q[0][i] <= P_WIDTH'(multiplicand * multiplier_padded[SLICE*i +: SLICE]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 1; l <= LEVELS; l++) begin
      if (valid_q[l-1]) begin
        tag_q[l] <= tag_q[l-1];
        for (int k = 0; 2*k < ((SLICES - 1) >> (l - 1)) + 1; k++) begin
          if (2*k + 1 < ((SLICES - 1) >> (l - 1)) + 1) begin
            item_q[l][k] <= item_q[l-1][2*k] + (item_q[l-1][2*k+1] << (SLICE << (l - 1)));
          end else begin
            item_q[l][k] <= item_q[l-1][2*k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LEVELS-1:0], valid_in};
    end
  end

  assign valid_out = valid_q[LEVELS];
  assign tag_out = tag_q[LEVELS];
  assign product = item_q[LEVELS][0];

endmodule
