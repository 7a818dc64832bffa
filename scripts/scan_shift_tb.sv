`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic packet_error;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  mud_top dut (.*);

  // shift mode runs at 100 MHz
  always #5 clk = ~clk;

  int length [CHAINS];
  int parity [CHAINS];
  logic [CHAINS-1:0] sent [MAX_LENGTH + EXTRA_CYCLES];
  logic [CHAINS-1:0] seen [MAX_LENGTH + EXTRA_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int failures = 0;

  // a chain of n flops shows its input n - 1 cycles later, inverted by its parity
  function automatic bit follows(int chain, int delay, int flip);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ flip[0])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  string table_path;
  int file;
  int chain;
  int longest = 0;
  int found;
  int flip;

  initial begin

    if (!$value$plusargs("table=%s", table_path)) begin
      $display("FAIL no +table= with the chain lengths");
      $fatal(1);
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("FAIL cannot read %s", table_path);
      $fatal(1);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", chain, length[i], parity[i]) != 3 || chain != i) begin
        $display("FAIL %s has no line for chain %0d", table_path, i);
        $fatal(1);
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
    $fclose(file);
    if (longest == 0 || longest > MAX_LENGTH) begin
      $display("FAIL chain lengths out of range (longest %0d)", longest);
      $fatal(1);
    end
    cycles = longest + EXTRA_CYCLES;

    // a pseudo-random stream a chain, applied after each falling edge
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 32'h1 + 32'h9e3779b9 * (i + 1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        seen[cycle - 1] = scan_out;
      end
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
        sent[cycle][i] = lfsr[i][0];
      end
      scan_in = sent[cycle];
    end
    @(negedge clk);
    seen[cycles - 1] = scan_out;

    for (int i = 0; i < CHAINS; i++) begin
      if (follows(i, length[i] - 1, parity[i])) begin
        if (parity[i]) begin
          $display("pass chain %0d: %0d flops, inverting", i, length[i]);
        end else begin
          $display("pass chain %0d: %0d flops, not inverting", i, length[i]);
        end
      end else begin
        found = -1;
        flip = 0;
        for (int delay = 0; delay < cycles - EXTRA_CYCLES / 2 && found < 0; delay++) begin
          for (int f = 0; f < 2 && found < 0; f++) begin
            if (follows(i, delay, f)) begin
              found = delay + 1;
              flip = f;
            end
          end
        end
        if (found < 0) begin
          $display("FAIL chain %0d: expected %0d flops, parity %0d; the output never follows the input", i, length[i], parity[i]);
        end else begin
          $display("FAIL chain %0d: expected %0d flops, parity %0d; shifts as %0d flops, parity %0d", i, length[i], parity[i], found, flip);
        end
        failures++;
      end
    end

    if (failures > 0) begin
      $display("FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("PASS all %0d chains shift, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
