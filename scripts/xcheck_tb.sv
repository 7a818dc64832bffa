`timescale 1ns/1ps

module xcheck_tb;

  localparam int DEPTH = 4096;
  localparam int RESET_LOW_CYCLES = 6;
  localparam int RESET_EFFECT_CYCLES = 3;
  localparam int IDLE_CYCLES = 32;
  localparam int DRAIN_CYCLES = 400;
  // the RTL itself holds s_axis_tready low for up to 3,683 cycles in these
  // cases of 600 beats (malformed, at beat 507)
  localparam int STALL_CYCLES = 8000;
  localparam int REPORTED = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic packet_error;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  mud_top dut (.*);

  always #0.5 clk = ~clk;

  logic [71:0] stimulus [DEPTH];
  string case_path;
  int file;
  int beats;
  int sent = 0;
  int stalled;
  int checked = 0;
  int unknown = 0;
  logic checking = 1'b0;

  // control outputs, sampled just before each rising edge
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, packet_error}) === 1'bx) begin
        unknown++;
        $display("X at %0.1f ns: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b packet_error=%b",
                 $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, packet_error);
        if (unknown == REPORTED) begin
          finish();
        end
      end
    end
  end

  task automatic finish();
    if (unknown > 0) begin
      $display("FAIL %0d of %0d cycles had an unknown control output", unknown, checked);
      $fatal(1);
    end
    if (sent == 0) begin
      $display("FAIL no beat of %s was sent", case_path);
      $fatal(1);
    end
    $display("PASS no unknown control output in %0d cycles after reset, %0d beats sent", checked, sent);
    $finish;
  endtask

  task automatic idle(input int cycles);
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= 'x;
    s_axis_tlast <= 1'bx;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "tests/cases/malformed/in.hex";
    end
    if (!$value$plusargs("beats=%d", beats)) begin
      beats = 300;
    end
    file = $fopen(case_path, "r");
    if (file == 0) begin
      $display("FAIL cannot read %s", case_path);
      $fatal(1);
    end
    $fclose(file);
    for (int i = 0; i < DEPTH; i++) begin
      stimulus[i] = {4'hf, 68'd0};
    end
    $readmemh(case_path, stimulus);

    // the data inputs stay unknown whenever they are not valid
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tlast = 1'bx;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;

    // reset from an unknown state
    repeat (RESET_EFFECT_CYCLES + 1) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_LOW_CYCLES - RESET_EFFECT_CYCLES - 1) @(posedge clk);
    rst_n <= 1'b1;
    idle(IDLE_CYCLES);

    // a stretch of the case's traffic
    for (int line = 0; line < DEPTH && sent < beats; line++) begin
      case (stimulus[line][71:68])
        4'd0: begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= stimulus[line][63:0];
          s_axis_tlast <= stimulus[line][64];
          stalled = 0;
          do begin
            @(posedge clk);
            stalled++;
          end while (s_axis_tready !== 1'b1 && stalled < STALL_CYCLES);
          if (stalled == STALL_CYCLES) begin
            $display("FAIL s_axis_tready stayed low for %0d cycles at beat %0d", STALL_CYCLES, sent);
            $fatal(1);
          end
          sent++;
        end
        4'd2: idle(stimulus[line][31:0]);
        default: line = DEPTH;
      endcase
    end
    idle(DRAIN_CYCLES);
    finish();
  end

endmodule
