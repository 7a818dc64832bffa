module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // mask bits are taken as active high bit write enables
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int b = 0; b < 64; b++) begin
        if (wmask_in[b]) begin
          memory[waddr_in][b] <= wdata_in[b];
        end
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
