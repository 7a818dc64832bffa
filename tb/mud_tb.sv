module mud_tb;

  localparam int DEPTH = 1 << 18;
  localparam int MAX_SEGMENTS = 64;
  localparam int INITIAL_RESET_CYCLES = 8;
  localparam int RESET_LOW_CYCLES = 6;
  localparam int WINDOW_BEATS = 3;
  localparam longint SETTLE_CYCLES = 32;
  localparam longint QUIET_CYCLES = 1500;
  localparam longint PROGRESS_LIMIT = 20000;
  localparam int FIRST_GROUP_BEATS = 32;
  localparam int BEATS_PER_RE = 8;
  localparam int RE_PER_SLOT = 1728;
  localparam int CYCLES_PER_SLOT = 500000;

  localparam logic [3:0] KIND_BEAT = 4'd0;
  localparam logic [3:0] KIND_RESET = 4'd1;
  localparam logic [3:0] KIND_IDLE = 4'd2;
  localparam logic [3:0] KIND_ERROR = 4'd3;
  localparam logic [3:0] KIND_END = 4'd15;
  localparam logic [71:0] UNREAD = {4'd14, 68'd0};

  typedef enum int {
    PHASE_INIT,
    PHASE_RUN,
    PHASE_RESET_WAIT,
    PHASE_RESET_LOW,
    PHASE_RESET_RISE,
    PHASE_DONE
  } phase_t;

  logic clk;
  logic rst_n;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic packet_error;
  logic [19:0] scan_out;

  mud_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .packet_error(packet_error),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  logic [71:0] in_mem [0:DEPTH-1];
  logic [71:0] out_mem [0:DEPTH-1];
  bit window_start [0:DEPTH-1];

  string case_name;
  string in_path;
  string out_path;
  real period_ns;
  realtime half_period;
  int stall;
  int unsigned seed;
  longint max_cycles;
  real max_cycles_per_re;
  longint max_drain;
  int reset_traffic;
  longint output_hold;
  bit setup_done;
  bit failed;

  int in_beats;
  int in_resets;
  longint idle_total;
  int out_beats;
  int segment_count;
  int segment_first [0:MAX_SEGMENTS-1];
  int segment_last [0:MAX_SEGMENTS-1];
  int segment_beats [0:MAX_SEGMENTS-1];

  phase_t phase;
  longint cycle;
  int in_index;
  int out_index;
  int segment;
  int segment_received;
  int received;
  int taken;
  longint gap_left;
  int pause_left;
  int egress_stall_left;
  bit holding;
  longint input_wait;
  int unsigned rng;

  logic rst_q;
  logic tvalid_q;
  logic [63:0] tdata_q;
  logic tlast_q;
  logic tready_q;

  int low_edges;
  int high_edges;
  bit judge;
  bit switch_pending;
  bit await_first;
  longint reset_end_cycle;
  bit held;
  logic [63:0] held_data;
  logic held_last;
  bit error_seen;

  longint last_in_cycle;
  longint last_out_cycle;
  longint first_group_cycle;
  realtime first_group_time;
  realtime last_out_time;
  longint last_progress_cycle;
  int resets_done;
  bit window_pending;
  bit window_open;
  int window_taken;
  int window_total;

  task automatic fail(input string reason);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic int unsigned xorshift(input int unsigned value);
    int unsigned next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic string describe(input logic [63:0] beat);
    return $sformatf("tag %0d symbol %0d slot %0d user %0d mod %0d llr %09h",
                     beat[63:48], beat[47:44], beat[43:41], beat[40:38], beat[37:36], beat[35:0]);
  endfunction

  // load and check the case files
  task automatic load_case();
    int fd;
    logic [3:0] kind;

    for (int i = 0; i < DEPTH; i++) begin
      in_mem[i] = UNREAD;
      out_mem[i] = UNREAD;
      window_start[i] = 0;
    end

    in_path = $sformatf("tests/cases/%0s/in.hex", case_name);
    out_path = $sformatf("tests/cases/%0s/out.hex", case_name);
    fd = $fopen(in_path, "r");
    if (fd == 0) fail($sformatf("cannot read %0s", in_path));
    $fclose(fd);
    fd = $fopen(out_path, "r");
    if (fd == 0) fail($sformatf("cannot read %0s", out_path));
    $fclose(fd);
    $readmemh(in_path, in_mem);
    $readmemh(out_path, out_mem);

    in_beats = 0;
    in_resets = 0;
    idle_total = 0;
    for (int i = 0; i <= DEPTH; i++) begin
      kind = i < DEPTH ? in_mem[i][71:68] : UNREAD[71:68];
      if (kind == UNREAD[71:68]) begin
        fail($sformatf("%0s has no end line", in_path));
        break;
      end
      if (kind == KIND_END) break;
      if (kind == KIND_BEAT) in_beats++;
      else if (kind == KIND_RESET) in_resets++;
      else if (kind == KIND_IDLE) idle_total += longint'(in_mem[i][31:0]);
      else fail($sformatf("%0s entry %0d has kind %0d", in_path, i, kind));
    end

    out_beats = 0;
    segment_count = 1;
    segment_first[0] = 0;
    segment_beats[0] = 0;
    for (int i = 0; i <= DEPTH; i++) begin
      kind = i < DEPTH ? out_mem[i][71:68] : UNREAD[71:68];
      if (kind == UNREAD[71:68]) begin
        fail($sformatf("%0s has no end line", out_path));
        break;
      end
      if (kind == KIND_END) begin
        segment_last[segment_count - 1] = i;
        break;
      end
      if (kind == KIND_BEAT) begin
        out_beats++;
        segment_beats[segment_count - 1]++;
      end else if (kind == KIND_RESET) begin
        if (segment_count == MAX_SEGMENTS) fail($sformatf("%0s has too many reset points", out_path));
        segment_last[segment_count - 1] = i;
        segment_first[segment_count] = i + 1;
        segment_beats[segment_count] = 0;
        segment_count++;
      end else if (kind != KIND_ERROR) begin
        fail($sformatf("%0s entry %0d has kind %0d", out_path, i, kind));
      end
    end
    if (segment_count != in_resets + 1)
      fail($sformatf("%0s has %0d reset points but %0s has %0d", in_path, in_resets, out_path, segment_count - 1));

    // beats held back for the reset window
    if (reset_traffic != 0) begin
      for (int i = 0; i < DEPTH && in_mem[i][71:68] != KIND_END; i++) begin
        int first;
        if (in_mem[i][71:68] != KIND_RESET) continue;
        first = i;
        while (first > 0 && i - first < WINDOW_BEATS && in_mem[first - 1][71:68] == KIND_BEAT) first--;
        if (first < i) window_start[first] = 1;
      end
    end

    if (max_cycles == 0)
      max_cycles = 100000 + 2 * idle_total + 40 * longint'(in_beats) + 500 * longint'(out_beats);

    $display("case %0s: %0d input beats, %0d idle cycles, %0d resets, %0d output beats",
             case_name, in_beats, idle_total, in_resets, out_beats);
  endtask

  // packet_error of a closing segment
  task automatic close_segment();
    bit checked;
    checked = 0;
    for (int i = segment_first[segment]; i < segment_last[segment]; i++) begin
      if (out_mem[i][71:68] == KIND_ERROR) begin
        checked = 1;
        if (packet_error !== out_mem[i][0])
          fail($sformatf("packet_error is %0b, expected %0b (segment %0d, %0s entry %0d)",
                         packet_error, out_mem[i][0], segment, out_path, i));
      end
    end
    if (!checked) $display("segment %0d gives no packet_error to check", segment);
  endtask

  task automatic skip_checks();
    while (out_mem[out_index][71:68] == KIND_ERROR) out_index++;
  endtask

  task automatic finish_run();
    real rate;
    longint drain;

    close_segment();
    if (failed) return;
    drain = last_out_cycle - last_in_cycle;
    $display("cycles %0d, output beats %0d taken of %0d listed, resets %0d", cycle, received, out_beats, resets_done);
    if (received > 0) begin
      $display("drain: last output beat %0d cycles after the last input beat", drain);
      if (max_drain > 0) begin
        $display("drain limit %0d cycles", max_drain);
        if (drain > max_drain) fail($sformatf("drain of %0d cycles exceeds %0d", drain, max_drain));
      end
    end

    if (resets_done == 0 && received > FIRST_GROUP_BEATS) begin
      rate = real'(last_out_cycle - first_group_cycle) * BEATS_PER_RE / real'(received - FIRST_GROUP_BEATS);
      $display("%.2f cycles per subcarrier-symbol after the first group", rate);
    end else begin
      rate = 0.0;
    end

    if (max_cycles_per_re > 0.0) begin
      if (rate == 0.0) fail("throughput needs a stream without resets and more than one group");
      $display("FIGURE cycles_per_re %.2f", rate);
      $display("FIGURE steady_from_ns %.1f", first_group_time / 1ns);
      $display("FIGURE steady_to_ns %.1f", last_out_time / 1ns);
      $display("slot of %0d subcarrier-symbols: %0d cycles of %0d", RE_PER_SLOT,
               longint'(rate * RE_PER_SLOT + 0.5), CYCLES_PER_SLOT);
      if (rate > max_cycles_per_re)
        fail($sformatf("%.2f cycles per subcarrier-symbol exceeds %.2f", rate, max_cycles_per_re));
    end
    if (reset_traffic != 0) begin
      $display("input beats taken between the fall of rst_n and the reset: %0d at %0d resets", window_total, resets_done);
      if (window_total == 0) fail("no input beat was taken between the fall of rst_n and the reset");
    end
    if (failed) return;
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // setup
  initial begin
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    setup_done = 0;
    failed = 0;

    case_name = "";
    if (!$value$plusargs("case=%s", case_name)) fail("no +case given");
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    stall = 0;
    void'($value$plusargs("stall=%d", stall));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    max_cycles = 0;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    max_cycles_per_re = 0.0;
    void'($value$plusargs("max_cycles_per_re=%f", max_cycles_per_re));
    max_drain = 0;
    void'($value$plusargs("max_drain=%d", max_drain));
    reset_traffic = 0;
    void'($value$plusargs("reset_traffic=%d", reset_traffic));
    output_hold = 0;
    void'($value$plusargs("output_hold=%d", output_hold));
    if (period_ns <= 0.0) fail("+period_ns must be positive");

    load_case();

    phase = PHASE_INIT;
    cycle = 0;
    in_index = 0;
    out_index = 0;
    segment = 0;
    segment_received = 0;
    received = 0;
    taken = 0;
    gap_left = 0;
    pause_left = 0;
    egress_stall_left = 0;
    holding = output_hold > 0;
    input_wait = 0;
    rng = 32'h9e3779b9 ^ seed;
    if (rng == 0) rng = 1;
    rst_q = 1'b0;
    tvalid_q = 1'b0;
    tdata_q = '0;
    tlast_q = 1'b0;
    tready_q = 1'b1;
    low_edges = 0;
    high_edges = 0;
    judge = 0;
    switch_pending = 0;
    await_first = 0;
    reset_end_cycle = 0;
    held = 0;
    held_data = '0;
    held_last = 1'b0;
    error_seen = 0;
    last_in_cycle = 0;
    last_out_cycle = 0;
    first_group_cycle = 0;
    first_group_time = 0;
    last_out_time = 0;
    last_progress_cycle = 0;
    resets_done = 0;
    window_pending = 0;
    window_open = 0;
    window_taken = 0;
    window_total = 0;
    skip_checks();

    half_period = period_ns * 1ns / 2.0;
    setup_done = 1;
  end

  initial begin
    clk = 1'b0;
    wait (setup_done);
    forever begin
      #(half_period) clk = 1'b1;
      #(half_period) clk = 1'b0;
    end
  end

  // inputs change half a cycle away from the sampling edge
  always @(negedge clk) begin
    rst_n <= rst_q;
    s_axis_tvalid <= tvalid_q;
    s_axis_tdata <= tdata_q;
    s_axis_tlast <= tlast_q;
    m_axis_tready <= tready_q;
  end

  always @(posedge clk) if (!failed) begin : edge_step
    bit in_taken;
    bit out_taken;
    bit in_waiting;
    bit in_reset;
    logic [71:0] word;

    cycle++;
    in_taken = tvalid_q && s_axis_tready;
    out_taken = m_axis_tvalid && tready_q;
    in_waiting = tvalid_q && !s_axis_tready;

    // reset in effect from the third edge after rst_n falls to the third after it rises
    if (!rst_q) begin
      low_edges++;
      high_edges = 0;
    end else if (low_edges > 0) begin
      high_edges++;
    end
    in_reset = low_edges > 0 && (rst_q ? high_edges <= 3 : low_edges >= 4);

    // egress
    if (in_reset) begin
      judge = 1;
      if (s_axis_tready) fail($sformatf("s_axis_tready high while the reset is in effect (cycle %0d)", cycle));
      if (m_axis_tvalid) fail($sformatf("m_axis_tvalid high while the reset is in effect (cycle %0d)", cycle));
      held = 0;
      error_seen = 0;
      if (rst_q && high_edges == 3) begin
        if (packet_error) fail("packet_error not cleared by the reset");
        low_edges = 0;
        reset_end_cycle = cycle;
        await_first = tvalid_q;
      end
    end else if (judge) begin
      if (held) begin
        if (!m_axis_tvalid)
          fail($sformatf("m_axis_tvalid dropped before its beat was taken (cycle %0d)", cycle));
        if (m_axis_tdata !== held_data || m_axis_tlast !== held_last)
          fail($sformatf("m_axis_tdata or m_axis_tlast changed while waiting for m_axis_tready (cycle %0d)", cycle));
      end
      held = m_axis_tvalid && !tready_q;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;

      if (error_seen && !packet_error) fail($sformatf("packet_error fell without a reset (cycle %0d)", cycle));
      error_seen = packet_error;

      if (out_taken) begin
        word = out_mem[out_index];
        if (word[71:68] == KIND_RESET)
          fail($sformatf("extra output beat %016h before reset %0d (%0s)", m_axis_tdata, segment + 1, describe(m_axis_tdata)));
        if (word[71:68] == KIND_END)
          fail($sformatf("extra output beat %016h after the last expected one (%0s)", m_axis_tdata, describe(m_axis_tdata)));
        if (m_axis_tdata !== word[63:0] || m_axis_tlast !== word[64])
          fail($sformatf("output beat %0d of segment %0d: got %016h last %0b (%0s), expected %016h last %0b (%0s)",
                         segment_received, segment, m_axis_tdata, m_axis_tlast, describe(m_axis_tdata),
                         word[63:0], word[64], describe(word[63:0])));
        out_index++;
        skip_checks();
        segment_received++;
        received++;
        last_out_cycle = cycle;
        last_out_time = $realtime;
        if (received == FIRST_GROUP_BEATS) begin
          first_group_cycle = cycle;
          first_group_time = $realtime;
        end
      end

      // the reset takes effect after this edge, so later beats follow the next segment
      if (!rst_q && low_edges == 3 && switch_pending) begin
        out_index = segment_last[segment] + 1;
        segment++;
        segment_received = 0;
        switch_pending = 0;
        held = 0;
        skip_checks();
      end
    end

    // ingress
    if (await_first && s_axis_tready) begin
      if (!tvalid_q) fail("no ingress beat offered when s_axis_tready rose after the reset");
      $display("first input beat after reset %0d taken in cycle %0d after the reset ended", resets_done,
               cycle - reset_end_cycle);
      await_first = 0;
    end
    if (in_taken) begin
      in_index++;
      taken++;
      last_in_cycle = cycle;
      tvalid_q = 1'b0;
      if (window_open && !rst_q && low_edges <= 3) window_taken++;
    end

    if (in_taken || out_taken || gap_left > 0 || phase == PHASE_RESET_LOW || phase == PHASE_RESET_RISE)
      last_progress_cycle = cycle;

    // stimulus
    if (phase == PHASE_INIT) begin
      if (!rst_q && low_edges >= INITIAL_RESET_CYCLES) rst_q = 1'b1;
      else if (rst_q && high_edges >= 1) phase = PHASE_RUN;
    end

    if (phase == PHASE_RESET_LOW && low_edges >= RESET_LOW_CYCLES) begin
      rst_q = 1'b1;
      phase = PHASE_RESET_RISE;
    end else if (phase == PHASE_RESET_RISE && high_edges >= 1) begin
      resets_done++;
      phase = PHASE_RUN;
    end

    if (phase == PHASE_RUN && !tvalid_q) begin
      rng = xorshift(rng);
      if (stall != 0 && low_edges == 0 && gap_left == 0 && pause_left == 0) begin
        if (rng[5:0] == 6'd0) pause_left = 20 + int'(rng[15:8]) % 180;
        else if (rng[7:6] == 2'd0) pause_left = 1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else if (pause_left > 0) begin
        pause_left--;
      end else begin
        word = in_mem[in_index];
        case (word[71:68])
          KIND_BEAT: begin
            if (window_start[in_index]) begin
              window_pending = 1;
              phase = PHASE_RESET_WAIT;
            end else begin
              tvalid_q = 1'b1;
              tdata_q = word[63:0];
              tlast_q = word[64];
            end
          end
          KIND_IDLE: begin
            in_index++;
            if (word[31:0] > 0) gap_left = longint'(word[31:0]) - 1;
          end
          KIND_RESET: begin
            in_index++;
            phase = PHASE_RESET_WAIT;
          end
          KIND_END: phase = PHASE_DONE;
          default: fail($sformatf("%0s entry %0d has kind %0d", in_path, in_index, word[71:68]));
        endcase
      end
    end

    // the reset falls while output is pending, once the input has settled
    if (phase == PHASE_RESET_WAIT && cycle - last_in_cycle >= SETTLE_CYCLES &&
        (segment_received >= segment_beats[segment] || segment_received >= 4)) begin
      close_segment();
      $display("reset %0d at cycle %0d, %0d of %0d output beats out", resets_done + 1, cycle,
               segment_received, segment_beats[segment]);
      rst_q = 1'b0;
      switch_pending = 1;
      phase = PHASE_RESET_LOW;
      window_open = window_pending;
      window_pending = 0;
      window_taken = 0;
    end

    // held beats until the reset takes effect
    if (window_open) begin
      if (in_reset) begin
        $display("reset %0d: %0d input beats taken between the fall of rst_n and the reset", resets_done + 1,
                 window_taken);
        window_total += window_taken;
        window_open = 0;
        tvalid_q = 1'b0;
        while (in_mem[in_index][71:68] == KIND_BEAT) in_index++;
        in_index++;
      end else if (!tvalid_q && in_mem[in_index][71:68] == KIND_BEAT) begin
        tvalid_q = 1'b1;
        tdata_q = in_mem[in_index][63:0];
        tlast_q = in_mem[in_index][64];
      end
    end

    if (phase == PHASE_DONE && out_mem[out_index][71:68] == KIND_END &&
        cycle - last_in_cycle >= QUIET_CYCLES && cycle - last_out_cycle >= QUIET_CYCLES)
      finish_run();

    // sink held until an input beat waits
    if (holding) begin
      input_wait = in_waiting ? input_wait + 1 : 0;
      if (input_wait >= output_hold) begin
        holding = 0;
        $display("m_axis_tready released in cycle %0d, after input beat %0d had waited %0d cycles",
                 cycle, taken + 1, input_wait);
      end else if (phase == PHASE_DONE) begin
        fail($sformatf("the stimulus ended with m_axis_tready held low and no input beat that waited %0d cycles",
                       output_hold));
      end
    end

    // egress back-pressure
    rng = xorshift(rng);
    if (stall == 0 && !holding || phase != PHASE_RUN && phase != PHASE_DONE || await_first) begin
      tready_q = 1'b1;
      egress_stall_left = 0;
    end else if (holding) begin
      tready_q = 1'b0;
    end else if (egress_stall_left > 0) begin
      tready_q = 1'b0;
      egress_stall_left--;
    end else if (rng[11:0] == 12'd0) begin
      tready_q = 1'b0;
      egress_stall_left = 500 + int'(rng[23:12]) % 2500;
    end else begin
      tready_q = rng[31:30] != 2'd0;
    end

    // watchdogs
    if (cycle - last_progress_cycle > PROGRESS_LIMIT)
      fail($sformatf("no transfer for %0d cycles: %0d of %0d input beats taken, %0d of %0d output beats out",
                     PROGRESS_LIMIT, taken, in_beats, received, out_beats));
    if (cycle > max_cycles)
      fail($sformatf("watchdog at %0d cycles: %0d of %0d input beats taken, %0d of %0d output beats out",
                     max_cycles, taken, in_beats, received, out_beats));
  end

endmodule
