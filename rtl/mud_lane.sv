module mud_lane #(
  parameter int LANE = 0
) (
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
  input  logic [33:0]  delta_d2,

  output logic [61:0]  lane_acc1,
  output logic [61:0]  lane_acc2
);

  localparam logic [1:0] INNER = 2'd0;
  localparam logic [1:0] UPDATE = 2'd1;
  localparam logic [1:0] GRAM_A = 2'd2;
  localparam logic [1:0] GRAM_B = 2'd3;

  logic                reset_q;

  // command, valid in the cycle of the sram reads
  logic                command_valid_q;
  logic [1:0]          command_kind_q;
  logic                command_first_q;
  logic                command_chan_read_q;
  logic [2:0]          command_slot_q;
  logic [1:0]          command_pair_q;
  logic                command_half_q;
  logic [1:0]          command_sub_q;
  logic [2:0]          command_antenna_q;

  // read data cycle
  logic                read_valid_q;
  logic [1:0]          read_kind_q;
  logic                read_first_q;
  logic                read_chan_q;
  logic                read_half_q;
  logic [1:0]          read_sub_q;
  logic [2:0]          read_antenna_q;

  // multiplier operands
  logic                operand_valid_q;
  logic [1:0]          operand_kind_q;
  logic                operand_first_q;
  logic [5:0]          operand_addr_q;
  logic signed [12:0]  operand_h_q [2][2];
  logic signed [16:0]  operand_x_q [2][2];

  // partial products of h x, [multiplier][product]: hi xi, hq xq, hi xq, hq xi
  logic                partial_valid_q;
  logic [1:0]          partial_kind_q;
  logic                partial_first_q;
  logic [5:0]          partial_addr_q;
  logic signed [22:0]  partial_low_q [2][4];
  logic signed [20:0]  partial_high_q [2][4];

  // accumulators and update sum
  logic signed [30:0]  acc_i_q [2];
  logic signed [30:0]  acc_q_q [2];
  logic                sum_valid_q;
  logic [5:0]          sum_addr_q;
  logic signed [30:0]  sum_i_q;
  logic signed [30:0]  sum_q_q;

  // residual carried to the update
  logic [31:0]         residual1_q;
  logic [31:0]         residual2_q;
  logic [31:0]         residual3_q;

  // complex products from the partial products
  logic signed [30:0]  product_i [2];
  logic signed [30:0]  product_q [2];

  // residual write back
  logic                write_valid_q;
  logic [5:0]          write_addr_q;
  logic [31:0]         write_data_q;

  // residual fill
  logic                fill_q;
  logic [5:0]          fill_addr_q;
  logic [31:0]         fill_word_q;

  // ingress channel write
  logic                pending_q;
  logic [7:0]          pending_addr_q;
  logic [47:0]         pending_data_q;
  logic                take;

  logic [47:0]         buffer_q [8];
  logic [67:0]         delta_q [4];

  // sram ports
  logic                chan_ce;
  logic                chan_we;
  logic [7:0]          chan_addr;
  logic [63:0]         chan_wdata;
  logic                resid_rd_en;
  logic [5:0]          resid_rd_addr;
  logic                resid_wr_en;
  logic [5:0]          resid_wr_addr;
  logic [63:0]         resid_wr_data;

  // the upper halves of both macros are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         chan_rdata;
  logic [63:0]         resid_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [47:0]         word;
  logic signed [12:0]  select_h [2][2];
  logic signed [16:0]  select_x [2][2];
  logic signed [21:0]  update_total_i;
  logic signed [21:0]  update_total_q;

  function automatic logic signed [22:0] times_low(input logic signed [12:0] a, input logic [8:0] b);
    return 23'(a) * 23'($signed({1'b0, b}));
  endfunction

  function automatic logic signed [20:0] times_high(input logic signed [12:0] a, input logic signed [7:0] b);
    return 21'(a) * 21'(b);
  endfunction

  function automatic logic signed [30:0] join_product(input logic signed [20:0] high, input logic signed [22:0] low);
    return 31'($signed({high, 9'd0})) + 31'(low);
  endfunction

  // floor((1024 r - t + 512 - [t >= 0]) / 1024) is r - rnd(t, 10)
  function automatic logic signed [21:0] update_total(input logic signed [15:0] r, input logic signed [30:0] t);
    logic signed [31:0] total;
    total = $signed({22'(r), 10'd0}) - 32'(t) + (t[30] ? 32'sd512 : 32'sd511);
    return 22'(total >>> 10);
  endfunction

  function automatic logic [15:0] saturate_residual(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end else if (value < -22'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  // the reset register, the command, the fill strobe and the deltas have a
  // copy in every lane beside its SRAMs, kept apart in flat synthesis
  (* keep *) always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // command
  (* keep *) always_ff @(posedge clk) begin
    if (reset_q) begin
      command_valid_q <= 1'b0;
      command_chan_read_q <= 1'b0;
    end else begin
      command_valid_q <= pass_valid;
      command_chan_read_q <= pass_valid && pass_chan_read;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (pass_valid) begin
      command_kind_q <= pass_kind;
      command_first_q <= pass_first;
      command_slot_q <= pass_slot;
      command_pair_q <= pass_pair;
      command_half_q <= pass_half;
      command_sub_q <= pass_sub;
      command_antenna_q <= pass_antenna;
    end
  end

  // ingress channel writes, held until a cycle without a lane read
  assign take = chan_wr_valid && !chan_busy && (chan_wr_lane == 2'(LANE));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pending_q <= 1'b0;
    end else if (take) begin
      pending_q <= 1'b1;
    end else if (!command_chan_read_q) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pending_addr_q <= chan_wr_addr;
      pending_data_q <= chan_wr_data;
    end
  end

  // channel sram
  assign chan_ce = command_chan_read_q || pending_q;
  assign chan_we = !command_chan_read_q;
  assign chan_addr = command_chan_read_q ? {command_slot_q, command_pair_q, command_antenna_q} : pending_addr_q;
  assign chan_wdata = {16'd0, pending_data_q};

  mud_sram_chan u_chan (
    .clk   (clk),
    .ce    (chan_ce),
    .we    (chan_we),
    .addr  (chan_addr),
    .wdata (chan_wdata),
    .rdata (chan_rdata)
  );

  // residual sram
  assign resid_rd_en = command_valid_q && (command_kind_q == INNER || command_kind_q == UPDATE);
  assign resid_rd_addr = {command_half_q, command_sub_q, command_antenna_q};
  assign resid_wr_en = write_valid_q || fill_q;
  assign resid_wr_addr = write_valid_q ? write_addr_q : fill_addr_q;
  assign resid_wr_data = write_valid_q ? {32'd0, write_data_q} : {32'd0, fill_word_q};

  mud_sram_resid u_resid (
    .clk     (clk),
    .rd_en   (resid_rd_en),
    .rd_addr (resid_rd_addr),
    .rd_data (resid_rd_data),
    .wr_en   (resid_wr_en),
    .wr_addr (resid_wr_addr),
    .wr_data (resid_wr_data)
  );

  // fill, r = 4 y
  (* keep *) always_ff @(posedge clk) begin
    if (reset_q) begin
      fill_q <= 1'b0;
    end else begin
      fill_q <= fill_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_addr_q <= fill_addr;
      fill_word_q <= {{2{fill_data[24 * LANE + 23]}}, fill_data[24 * LANE + 12 +: 12], 2'd0, {2{fill_data[24 * LANE + 11]}}, fill_data[24 * LANE +: 12], 2'd0};
    end
  end

  // deltas from the solver
  (* keep *) always_ff @(posedge clk) begin
    if (delta_valid) begin
      delta_q[delta_sub] <= {delta_d2, delta_d1};
    end
  end

  // read data cycle
  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_valid_q <= 1'b0;
      read_chan_q <= 1'b0;
    end else begin
      read_valid_q <= command_valid_q;
      read_chan_q <= command_chan_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid_q) begin
      read_kind_q <= command_kind_q;
      read_first_q <= command_first_q;
      read_half_q <= command_half_q;
      read_sub_q <= command_sub_q;
      read_antenna_q <= command_antenna_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_chan_q) begin
      buffer_q[read_antenna_q] <= chan_rdata[47:0];
    end
  end

  // operand select: conjugate channel for inner products and gram, plain for the update
  assign word = read_chan_q ? chan_rdata[47:0] : buffer_q[read_antenna_q];

  always_comb begin
    select_h[0][0] = 13'($signed(word[11:0]));
    select_h[1][0] = 13'($signed(word[35:24]));
    if (read_kind_q == UPDATE) begin
      select_h[0][1] = 13'($signed(word[23:12]));
      select_h[1][1] = 13'($signed(word[47:36]));
    end else begin
      select_h[0][1] = -13'($signed(word[23:12]));
      select_h[1][1] = -13'($signed(word[47:36]));
    end
    case (read_kind_q)
      INNER: begin
        select_x[0][0] = 17'($signed(resid_rd_data[15:0]));
        select_x[0][1] = 17'($signed(resid_rd_data[31:16]));
        select_x[1][0] = 17'($signed(resid_rd_data[15:0]));
        select_x[1][1] = 17'($signed(resid_rd_data[31:16]));
      end
      UPDATE: begin
        select_x[0][0] = $signed(delta_q[read_sub_q][16:0]);
        select_x[0][1] = $signed(delta_q[read_sub_q][33:17]);
        select_x[1][0] = $signed(delta_q[read_sub_q][50:34]);
        select_x[1][1] = $signed(delta_q[read_sub_q][67:51]);
      end
      GRAM_A: begin
        select_x[0][0] = 17'($signed(word[35:24]));
        select_x[0][1] = 17'($signed(word[47:36]));
        select_x[1][0] = 17'($signed(word[35:24]));
        select_x[1][1] = 17'($signed(word[47:36]));
      end
      GRAM_B: begin
        // j h1 against conj(h1) puts |h1|^2 into the q half of the second sum
        select_h[1][0] = 13'($signed(word[11:0]));
        select_h[1][1] = -13'($signed(word[23:12]));
        select_x[0][0] = 17'd0;
        select_x[0][1] = 17'd0;
        select_x[1][0] = -17'($signed(word[23:12]));
        select_x[1][1] = 17'($signed(word[11:0]));
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      operand_kind_q <= read_kind_q;
      operand_first_q <= read_first_q;
      operand_addr_q <= {read_half_q, read_sub_q, read_antenna_q};
      for (int m = 0; m < 2; m++) begin
        for (int c = 0; c < 2; c++) begin
          operand_h_q[m][c] <= select_h[m][c];
          operand_x_q[m][c] <= select_x[m][c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q && read_kind_q == UPDATE) begin
      residual1_q <= resid_rd_data[31:0];
    end
  end

  // partial products, x split at bit 9
  always_ff @(posedge clk) begin
    if (reset_q) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= operand_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid_q) begin
      partial_kind_q <= operand_kind_q;
      partial_first_q <= operand_first_q;
      partial_addr_q <= operand_addr_q;
      for (int m = 0; m < 2; m++) begin
        partial_low_q[m][0] <= times_low(operand_h_q[m][0], operand_x_q[m][0][8:0]);
        partial_high_q[m][0] <= times_high(operand_h_q[m][0], operand_x_q[m][0][16:9]);
        partial_low_q[m][1] <= times_low(operand_h_q[m][1], operand_x_q[m][1][8:0]);
        partial_high_q[m][1] <= times_high(operand_h_q[m][1], operand_x_q[m][1][16:9]);
        partial_low_q[m][2] <= times_low(operand_h_q[m][0], operand_x_q[m][1][8:0]);
        partial_high_q[m][2] <= times_high(operand_h_q[m][0], operand_x_q[m][1][16:9]);
        partial_low_q[m][3] <= times_low(operand_h_q[m][1], operand_x_q[m][0][8:0]);
        partial_high_q[m][3] <= times_high(operand_h_q[m][1], operand_x_q[m][0][16:9]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid_q && operand_kind_q == UPDATE) begin
      residual2_q <= residual1_q;
    end
  end

  // complex products, summed straight into the accumulators or the update
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      product_i[m] = join_product(partial_high_q[m][0], partial_low_q[m][0]) - join_product(partial_high_q[m][1], partial_low_q[m][1]);
      product_q[m] = join_product(partial_high_q[m][2], partial_low_q[m][2]) + join_product(partial_high_q[m][3], partial_low_q[m][3]);
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid_q && partial_kind_q != UPDATE) begin
      for (int m = 0; m < 2; m++) begin
        if (partial_first_q) begin
          acc_i_q[m] <= product_i[m];
          acc_q_q[m] <= product_q[m];
        end else begin
          acc_i_q[m] <= acc_i_q[m] + product_i[m];
          acc_q_q[m] <= acc_q_q[m] + product_q[m];
        end
      end
    end
  end

  assign lane_acc1 = {acc_q_q[0], acc_i_q[0]};
  assign lane_acc2 = {acc_q_q[1], acc_i_q[1]};

  // update: h1 d1 + h2 d2
  always_ff @(posedge clk) begin
    if (reset_q) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= partial_valid_q && partial_kind_q == UPDATE;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid_q && partial_kind_q == UPDATE) begin
      sum_addr_q <= partial_addr_q;
      sum_i_q <= product_i[0] + product_i[1];
      sum_q_q <= product_q[0] + product_q[1];
      residual3_q <= residual2_q;
    end
  end

  // r = sat(r - rnd(h1 d1 + h2 d2, 10), 16)
  assign update_total_i = update_total($signed(residual3_q[15:0]), sum_i_q);
  assign update_total_q = update_total($signed(residual3_q[31:16]), sum_q_q);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= sum_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid_q) begin
      write_addr_q <= sum_addr_q;
      write_data_q <= {saturate_residual(update_total_q), saturate_residual(update_total_i)};
    end
  end

`ifndef SYNTHESIS
  // pair loop: from the last residual read of an inner-product pass to the
  // delta of that subcarrier registered here
  localparam int PAIR_LOOP_LIMIT = 15;

  logic       loop_last_q;
  logic       loop_start;
  logic [4:0] loop_age_q [4];

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      loop_last_q <= pass_last;
    end
  end

  assign loop_start = command_valid_q && command_kind_q == INNER && loop_last_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (reset_q) begin
        loop_age_q[j] <= 5'd0;
      end else if (loop_start && command_sub_q == 2'(j)) begin
        loop_age_q[j] <= 5'd1;
      end else if (delta_valid && delta_sub == 2'(j)) begin
        loop_age_q[j] <= 5'd0;
      end else if (loop_age_q[j] != 5'd0 && loop_age_q[j] != 5'd31) begin
        loop_age_q[j] <= loop_age_q[j] + 5'd1;
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_pair_loop
    assert property (@(posedge clk) disable iff (reset_q)
      loop_age_q[j] != 5'(PAIR_LOOP_LIMIT) || (delta_valid && delta_sub == 2'(j)))
      else $error("lane %0d: pair loop of subcarrier %0d longer than %0d cycles", LANE, j, PAIR_LOOP_LIMIT);
  end

  assert property (@(posedge clk) disable iff (reset_q) chan_busy == command_chan_read_q)
    else $error("lane %0d: chan_busy does not match the channel reads", LANE);

  assert property (@(posedge clk) disable iff (reset_q) !(write_valid_q && fill_q))
    else $error("lane %0d: residual fill meets an update write", LANE);

  assert property (@(posedge clk) disable iff (reset_q) !(resid_rd_en && resid_wr_en && resid_rd_addr == resid_wr_addr))
    else $error("lane %0d: residual read and write of one address", LANE);
`endif

endmodule
