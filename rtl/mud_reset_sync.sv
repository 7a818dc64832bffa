module mud_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_meta;
  logic reset_sync;

  // these flops take no reset, since they fill with the asserted level while rst_n is low
  always_ff @(posedge clk) begin
    reset_meta <= ~rst_n;
    reset_sync <= reset_meta;
  end

  assign reset = test_mode ? ~rst_n : reset_sync;

endmodule
