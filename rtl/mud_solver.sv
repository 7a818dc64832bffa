module mud_solver (
  input  logic          clk,
  input  logic          reset,

  input  logic          pass_valid,
  input  logic [1:0]    pass_kind,
  input  logic          pass_first,
  input  logic          pass_last,
  input  logic [2:0]    pass_slot,
  input  logic [1:0]    pass_pair,
  input  logic [1:0]    pass_sub,
  input  logic [1:0]    pass_iteration,
  input  logic          pass_buffer,

  input  logic          sum_valid,
  input  logic [65:0]   sum_q1,
  input  logic [65:0]   sum_q2,

  output logic          ld_req,
  output logic [6:0]    ld_addr,
  input  logic [63:0]   ld_data,
  input  logic [127:0]  cfg_noise,

  output logic          delta_valid,
  output logic [1:0]    delta_sub,
  output logic [33:0]   delta_d1,
  output logic [33:0]   delta_d2,

  output logic          dm_valid,
  output logic          dm_buffer,
  output logic [2:0]    dm_slot,
  output logic [1:0]    dm_sub,
  output logic [1:0]    dm_pair,
  output logic [31:0]   dm_s1,
  output logic [31:0]   dm_s2,
  output logic [63:0]   dm_terms
);

  localparam logic [1:0] INNER = 2'd0;
  localparam logic [1:0] UPDATE = 2'd1;

  // the reduction tree delivers a pass six cycles after its last command
  // reaches the solver
  localparam int CONTEXT_DELAY = 6;

  typedef struct packed {
    logic [1:0] sub;
    logic [1:0] pair;
    logic [2:0] slot;
    logic       buffer;
    logic       zero;
    logic       last_iteration;
    logic       first;
  } context_t;

  logic                reset_q;

  // command
  logic                command_valid_q;
  logic [1:0]          command_kind_q;
  logic                command_first_q;
  logic                command_last_q;
  logic [2:0]          command_slot_q;
  logic [1:0]          command_pair_q;
  logic [1:0]          command_sub_q;
  logic [1:0]          command_iteration_q;
  logic                command_buffer_q;

  // term loads
  logic                load_own;
  logic                load_next;
  logic [1:0]          load_remaining_q;
  logic                ld_req_q;
  logic [6:0]          ld_addr_q;
  logic [1:0]          return_valid_q;
  logic [1:0]          return_word_q [2];
  logic [1:0]          derive_q;

  // loaded terms of the next step
  logic [23:0]         regularizer_q;
  logic [28:0]         term_g11_q;
  logic [28:0]         term_g22_q;
  logic signed [29:0]  term_g12i_q;
  logic signed [29:0]  term_g12q_q;
  logic [17:0]         term_m_q;
  logic [5:0]          term_p_q;
  logic [3:0]          term_e_q;
  logic [63:0]         term_gains_q;

  // derived from them off the loop
  logic [29:0]         diagonal11_q;
  logic [29:0]         diagonal22_q;
  logic signed [30:0]  negated_g12i_q;
  logic signed [30:0]  negated_g12q_q;
  logic [3:0]          derived_e_q;
  logic [14:0]         derived_e_round_q;
  logic [13:0]         derived_e_sticky_q;
  logic [5:0]          derived_p_shift_q;
  logic [12:0]         derived_p_round_q;
  logic [11:0]         derived_p_sticky_q;
  logic signed [17:0]  derived_a11_q;
  logic signed [17:0]  derived_a22_q;
  logic signed [17:0]  derived_bi_q;
  logic signed [17:0]  derived_bq_q;
  logic signed [17:0]  derived_bqn_q;

  // terms held per stage for the four passes of a step
  logic [3:0]          stage_e_q;
  logic [14:0]         stage_e_round_q;
  logic [13:0]         stage_e_sticky_q;
  logic signed [17:0]  stage_a11_q;
  logic signed [17:0]  stage_a22_q;
  logic signed [17:0]  stage_bi_q;
  logic signed [17:0]  stage_bq_q;
  logic signed [17:0]  stage_bqn_q;
  logic [5:0]          stage_p_shift_q;
  logic [12:0]         stage_p_round_q;
  logic [11:0]         stage_p_sticky_q;
  logic [17:0]         stage_m_q;

  // estimate store, {s2 q, s2 i, s1 q, s1 i} per subcarrier and pair
  logic [63:0]         estimate_q [16];

  // g s of the pass, formed while the lanes read
  logic                gs_load;
  logic                gs_active_q;
  logic [2:0]          gs_count_q;
  logic signed [29:0]  gs_g_q [4];
  logic signed [15:0]  gs_s_q [6];
  logic                gs_op_valid_q;
  logic                gs_op_first_q;
  logic                gs_op_high_q;
  logic                gs_op_last_q;
  logic signed [29:0]  gs_op_a_q [4];
  logic signed [8:0]   gs_op_chunk_q [4];
  logic                gs_pp_valid_q;
  logic                gs_pp_first_q;
  logic                gs_pp_high_q;
  logic                gs_pp_last_q;
  logic signed [38:0]  gs_pp_q [4];
  logic                gs_acc_done_q;
  logic signed [47:0]  gs_acc_q [4];
  logic signed [37:0]  gs_q [4];
  logic [63:0]         gs_estimate;
  logic [1:0]          gs_term;
  logic signed [29:0]  gs_a [4];
  logic signed [15:0]  gs_b [4];
  logic signed [8:0]   gs_chunk [4];

  // pass pipeline up to z', four components
  context_t            command_context;
  context_t            arrive_context;
  logic                delay_valid_q [CONTEXT_DELAY];
  context_t            delay_context_q [CONTEXT_DELAY];
  logic                z_valid_q;
  context_t            z_context_q;
  logic signed [37:0]  z_q [4];

  // from the adjugate on, one user a cycle, with its own z' and the other user's
  logic                zprime_valid_q;
  logic                zprime_second_q;
  context_t            zprime_context_q;
  logic signed [23:0]  zprime_own_q [2];
  logic signed [23:0]  zprime_other_q [2];
  logic signed [17:0]  zprime_diagonal_q;
  logic signed [17:0]  zprime_cross_i_q;
  logic signed [17:0]  zprime_cross_q_q;
  logic                adj_valid_q;
  logic                adj_user_q;
  context_t            adj_context_q;
  logic signed [26:0]  adj_pp_q [2][3][3];
  logic                w_valid_q;
  logic                w_user_q;
  context_t            w_context_q;
  logic signed [42:0]  w_q [2];
  logic                shift_valid_q;
  logic                shift_user_q;
  context_t            shift_context_q;
  logic [25:0]         shift_low_q [2];
  logic                shift_zero_q [2];
  logic                shift_ones_q [2];
  logic                shift_negative_q [2];
  logic                shift_increment_q [2];
  logic                v_valid_q;
  logic                v_user_q;
  context_t            v_context_q;
  logic signed [25:0]  v_q [2];
  logic                vm_valid_q;
  logic                vm_user_q;
  logic [1:0]          vm_sub_q;
  logic [1:0]          vm_pair_q;
  logic [2:0]          vm_slot_q;
  logic                vm_buffer_q;
  logic                vm_last_iteration_q;
  logic                vm_first_q;
  logic signed [23:0]  vm_pp_q [2][4];
  logic                vm_negative_q [2];
  logic signed [15:0]  vm_old_q [2];
  logic signed [16:0]  vm_top_q [2];
  logic signed [16:0]  vm_bottom_q [2];
  logic                out_valid_q;
  logic [1:0]          out_sub_q;
  logic [1:0]          out_pair_q;
  logic [2:0]          out_slot_q;
  logic                out_buffer_q;
  logic signed [16:0]  out_delta_q [4];
  logic signed [15:0]  out_estimate_q [4];
  logic                dm_valid_q;
  logic [63:0]         dm_terms_q;

  logic signed [17:0]  adj_a [2][3];
  logic signed [23:0]  adj_z [2][3];
  logic [63:0]         vm_estimate;
  logic [31:0]         vm_user_estimate;

  // rnd(x, n) for the off-loop terms
  function automatic logic signed [30:0] round_term(input logic signed [30:0] value, input logic [3:0] shift);
    logic signed [30:0] bias;
    if (shift == 4'd0) begin
      return value;
    end
    bias = (31'sd1 <<< (shift - 4'd1)) - (value < 0 ? 31'sd1 : 31'sd0);
    return (value + bias) >>> shift;
  endfunction

  // sat(y + increment, 24) given y = value shifted and its rounding increment
  function automatic logic signed [23:0] narrow24(input logic signed [37:0] value, input logic increment);
    logic zero;
    logic ones;
    zero = value[37:23] == 15'h0000;
    ones = value[37:23] == 15'h7fff;
    if (zero) begin
      if (value[22:0] == 23'h7fffff && increment) begin
        return 24'sh7fffff;
      end
      return value[23:0] + 24'(increment);
    end else if (ones) begin
      if (value[22:0] == 23'h000000 && !increment) begin
        return -24'sh7fffff;
      end
      return value[23:0] + 24'(increment);
    end else if (value[37]) begin
      return -24'sh7fffff;
    end
    return 24'sh7fffff;
  endfunction

  // the same for 26 bits, with the range flags formed a cycle earlier
  function automatic logic signed [25:0] narrow26(input logic [25:0] low, input logic zero, input logic ones, input logic negative, input logic increment);
    if (zero) begin
      if (low[24:0] == 25'h1ffffff && increment) begin
        return 26'sh1ffffff;
      end
      return $signed(low + 26'(increment));
    end else if (ones) begin
      if (low[24:0] == 25'h0000000 && !increment) begin
        return -26'sh1ffffff;
      end
      return $signed(low + 26'(increment));
    end else if (negative) begin
      return -26'sh1ffffff;
    end
    return 26'sh1ffffff;
  endfunction

  // every unit keeps its own reset register to limit the fanout, so flat
  // synthesis must not merge the copies
  (* keep *) always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // command, kept apart from the lanes' copies in flat synthesis
  (* keep *) always_ff @(posedge clk) begin
    if (reset_q) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= pass_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (pass_valid) begin
      command_kind_q <= pass_kind;
      command_first_q <= pass_first;
      command_last_q <= pass_last;
      command_slot_q <= pass_slot;
      command_pair_q <= pass_pair;
      command_sub_q <= pass_sub;
      command_iteration_q <= pass_iteration;
      command_buffer_q <= pass_buffer;
    end
  end

  // term loads: a first-iteration step reads its own pair at its start, a
  // later step is read at the start of the update passes before it
  assign load_own = command_valid_q && command_kind_q == INNER && command_first_q && command_sub_q == 2'd0 && command_iteration_q == 2'd0;
  assign load_next = command_valid_q && command_kind_q == UPDATE && command_first_q && command_sub_q == 2'd0 && (command_iteration_q != 2'd0 || command_pair_q == 2'd3);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ld_req_q <= 1'b0;
      load_remaining_q <= 2'd0;
    end else if (load_own || load_next) begin
      ld_req_q <= 1'b1;
      load_remaining_q <= 2'd3;
    end else begin
      ld_req_q <= load_remaining_q != 2'd0;
      if (load_remaining_q != 2'd0) begin
        load_remaining_q <= load_remaining_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_own) begin
      ld_addr_q <= {command_slot_q, command_pair_q, 2'd0};
    end else if (load_next) begin
      ld_addr_q <= {command_slot_q, command_pair_q + 2'd1, 2'd0};
    end else if (load_remaining_q != 2'd0) begin
      ld_addr_q[1:0] <= ld_addr_q[1:0] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_own || load_next) begin
      regularizer_q <= {cfg_noise[{command_slot_q, 4'd0} +: 16], 8'd0};
    end
  end

  assign ld_req = ld_req_q;
  assign ld_addr = ld_addr_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      return_valid_q <= 2'd0;
      derive_q <= 2'd0;
    end else begin
      return_valid_q <= {return_valid_q[0], ld_req_q};
      derive_q <= {derive_q[0], return_valid_q[1] && return_word_q[1] == 2'd3};
    end
  end

  always_ff @(posedge clk) begin
    return_word_q[0] <= ld_addr_q[1:0];
    return_word_q[1] <= return_word_q[0];
  end

  always_ff @(posedge clk) begin
    if (return_valid_q[1]) begin
      case (return_word_q[1])
        2'd0: begin
          term_g11_q <= ld_data[28:0];
          term_g22_q <= ld_data[57:29];
        end
        2'd1: begin
          term_g12i_q <= $signed(ld_data[29:0]);
          term_g12q_q <= $signed(ld_data[59:30]);
        end
        2'd2: begin
          term_m_q <= ld_data[17:0];
          term_p_q <= ld_data[23:18];
          term_e_q <= ld_data[27:24];
        end
        default: begin
          term_gains_q <= ld_data;
        end
      endcase
    end
  end

  // regularized diagonal and the shift and rounding masks
  always_ff @(posedge clk) begin
    if (derive_q[0]) begin
      diagonal11_q <= {1'b0, term_g11_q} + {6'd0, regularizer_q};
      diagonal22_q <= {1'b0, term_g22_q} + {6'd0, regularizer_q};
      negated_g12i_q <= -31'(term_g12i_q);
      negated_g12q_q <= -31'(term_g12q_q);
      derived_e_q <= term_e_q;
      derived_e_round_q <= term_e_q == 4'd0 ? 15'd0 : 15'(16'd1 << (term_e_q - 4'd1));
      derived_e_sticky_q <= term_e_q < 4'd2 ? 14'd0 : 14'((16'd1 << (term_e_q - 4'd1)) - 16'd1);
      derived_p_shift_q <= term_p_q == 6'd0 ? 6'd0 : term_p_q - 6'd1;
      derived_p_round_q <= (term_p_q < 6'd21 || term_p_q > 6'd33) ? 13'd0 : 13'(14'd1 << (term_p_q - 6'd21));
      derived_p_sticky_q <= (term_p_q < 6'd22 || term_p_q > 6'd33) ? 12'd0 : 12'((13'd1 << (term_p_q - 6'd21)) - 13'd1);
    end
  end

  // normalized adjugate, with B = rnd(-g12, e) since rnd is symmetric
  always_ff @(posedge clk) begin
    if (derive_q[1]) begin
      derived_a11_q <= 18'(round_term($signed({1'b0, diagonal22_q}), derived_e_q));
      derived_a22_q <= 18'(round_term($signed({1'b0, diagonal11_q}), derived_e_q));
      derived_bi_q <= 18'(round_term(negated_g12i_q, derived_e_q));
      derived_bq_q <= 18'(round_term(negated_g12q_q, derived_e_q));
      derived_bqn_q <= 18'(round_term(31'(term_g12q_q), derived_e_q));
    end
  end

  // g s, formed while the lanes read the pass; the first iteration
  // clears g as well as s, because the terms of its first step arrive later
  assign gs_load = command_valid_q && command_kind_q == INNER && command_first_q;
  assign gs_estimate = command_iteration_q == 2'd0 ? 64'd0 : estimate_q[{command_sub_q, command_pair_q}];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      gs_active_q <= 1'b0;
      gs_count_q <= 3'd0;
    end else if (gs_load) begin
      gs_active_q <= 1'b1;
      gs_count_q <= 3'd0;
    end else if (gs_active_q) begin
      gs_count_q <= gs_count_q + 3'd1;
      if (gs_count_q == 3'd5) begin
        gs_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gs_load && command_iteration_q == 2'd0) begin
      for (int o = 0; o < 4; o++) begin
        gs_g_q[o] <= 30'd0;
      end
    end else if (gs_load) begin
      gs_g_q[0] <= 30'(term_g11_q);
      gs_g_q[1] <= 30'(term_g22_q);
      gs_g_q[2] <= term_g12i_q;
      gs_g_q[3] <= term_g12q_q;
    end
    if (gs_load) begin
      gs_s_q[0] <= $signed(gs_estimate[15:0]);
      gs_s_q[1] <= $signed(gs_estimate[31:16]);
      gs_s_q[2] <= $signed(gs_estimate[47:32]);
      gs_s_q[3] <= $signed(gs_estimate[63:48]);
      gs_s_q[4] <= -$signed(gs_estimate[63:48]);
      gs_s_q[5] <= -$signed(gs_estimate[15:0]);
    end
  end

  // z1 from g11 s1 + g12 s2, z2 from conj(g12) s1 + g22 s2
  assign gs_term = 2'(gs_count_q >> 1);

  always_comb begin
    case (gs_term)
      2'd0: begin
        gs_a[0] = gs_g_q[0];
        gs_b[0] = gs_s_q[0];
        gs_a[1] = gs_g_q[0];
        gs_b[1] = gs_s_q[1];
        gs_a[2] = gs_g_q[2];
        gs_b[2] = gs_s_q[0];
        gs_a[3] = gs_g_q[2];
        gs_b[3] = gs_s_q[1];
      end
      2'd1: begin
        gs_a[0] = gs_g_q[2];
        gs_b[0] = gs_s_q[2];
        gs_a[1] = gs_g_q[2];
        gs_b[1] = gs_s_q[3];
        gs_a[2] = gs_g_q[3];
        gs_b[2] = gs_s_q[1];
        gs_a[3] = gs_g_q[3];
        gs_b[3] = gs_s_q[5];
      end
      default: begin
        gs_a[0] = gs_g_q[3];
        gs_b[0] = gs_s_q[4];
        gs_a[1] = gs_g_q[3];
        gs_b[1] = gs_s_q[2];
        gs_a[2] = gs_g_q[1];
        gs_b[2] = gs_s_q[2];
        gs_a[3] = gs_g_q[1];
        gs_b[3] = gs_s_q[3];
      end
    endcase
    for (int o = 0; o < 4; o++) begin
      if (gs_count_q[0]) begin
        gs_chunk[o] = 9'($signed(gs_b[o][15:8]));
      end else begin
        gs_chunk[o] = $signed({1'b0, gs_b[o][7:0]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      gs_op_valid_q <= 1'b0;
      gs_pp_valid_q <= 1'b0;
      gs_acc_done_q <= 1'b0;
    end else begin
      gs_op_valid_q <= gs_active_q;
      gs_pp_valid_q <= gs_op_valid_q;
      gs_acc_done_q <= gs_pp_valid_q && gs_pp_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (gs_active_q) begin
      gs_op_first_q <= gs_count_q == 3'd0;
      gs_op_high_q <= gs_count_q[0];
      gs_op_last_q <= gs_count_q == 3'd5;
      for (int o = 0; o < 4; o++) begin
        gs_op_a_q[o] <= gs_a[o];
        gs_op_chunk_q[o] <= gs_chunk[o];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gs_op_valid_q) begin
      gs_pp_first_q <= gs_op_first_q;
      gs_pp_high_q <= gs_op_high_q;
      gs_pp_last_q <= gs_op_last_q;
      for (int o = 0; o < 4; o++) begin
        gs_pp_q[o] <= 39'(gs_op_a_q[o]) * 39'(gs_op_chunk_q[o]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gs_pp_valid_q) begin
      for (int o = 0; o < 4; o++) begin
        if (gs_pp_first_q) begin
          gs_acc_q[o] <= 48'(gs_pp_q[o]);
        end else if (gs_pp_high_q) begin
          gs_acc_q[o] <= gs_acc_q[o] + 48'($signed({gs_pp_q[o], 8'd0}));
        end else begin
          gs_acc_q[o] <= gs_acc_q[o] + 48'(gs_pp_q[o]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gs_acc_done_q) begin
      for (int o = 0; o < 4; o++) begin
        gs_q[o] <= 38'((gs_acc_q[o] + (gs_acc_q[o][47] ? 48'sd511 : 48'sd512)) >>> 10);
      end
    end
  end

  // pass context, aligned with the sums of the reduction tree
  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int i = 0; i < CONTEXT_DELAY; i++) begin
        delay_valid_q[i] <= 1'b0;
      end
    end else begin
      delay_valid_q[0] <= command_valid_q && command_kind_q == INNER && command_last_q;
      for (int i = 1; i < CONTEXT_DELAY; i++) begin
        delay_valid_q[i] <= delay_valid_q[i - 1];
      end
    end
  end

  always_comb begin
    command_context.sub = command_sub_q;
    command_context.pair = command_pair_q;
    command_context.slot = command_slot_q;
    command_context.buffer = command_buffer_q;
    command_context.zero = command_iteration_q == 2'd0;
    command_context.last_iteration = command_iteration_q == 2'd3;
    command_context.first = command_sub_q == 2'd0;
  end

  always_ff @(posedge clk) begin
    delay_context_q[0] <= command_context;
    for (int i = 1; i < CONTEXT_DELAY; i++) begin
      delay_context_q[i] <= delay_context_q[i - 1];
    end
  end

  assign arrive_context = delay_context_q[CONTEXT_DELAY-1];

  // terms of the step, taken as its first pass reaches z
  always_ff @(posedge clk) begin
    if (delay_valid_q[CONTEXT_DELAY-1] && arrive_context.first) begin
      stage_e_q <= derived_e_q;
      stage_e_round_q <= derived_e_round_q;
      stage_e_sticky_q <= derived_e_sticky_q;
      stage_a11_q <= derived_a11_q;
      stage_a22_q <= derived_a22_q;
      stage_bi_q <= derived_bi_q;
      stage_bq_q <= derived_bq_q;
      stage_bqn_q <= derived_bqn_q;
      stage_p_shift_q <= derived_p_shift_q;
      stage_p_round_q <= derived_p_round_q;
      stage_p_sticky_q <= derived_p_sticky_q;
      stage_m_q <= term_m_q;
    end
  end

  // z = q + rnd(G s, 10)
  always_ff @(posedge clk) begin
    if (reset_q) begin
      z_valid_q <= 1'b0;
    end else begin
      z_valid_q <= delay_valid_q[CONTEXT_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (delay_valid_q[CONTEXT_DELAY-1]) begin
      z_context_q <= arrive_context;
      z_q[0] <= 38'($signed(sum_q1[32:0])) + gs_q[0];
      z_q[1] <= 38'($signed(sum_q1[65:33])) + gs_q[1];
      z_q[2] <= 38'($signed(sum_q2[32:0])) + gs_q[2];
      z_q[3] <= 38'($signed(sum_q2[65:33])) + gs_q[3];
    end
  end

  // z' = rs(z, e, 24), then the operands of user 1 and a cycle later of user 2
  always_ff @(posedge clk) begin
    if (reset_q) begin
      zprime_valid_q <= 1'b0;
      zprime_second_q <= 1'b0;
    end else begin
      zprime_valid_q <= z_valid_q;
      zprime_second_q <= zprime_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (z_valid_q) begin
      zprime_context_q <= z_context_q;
      for (int c = 0; c < 2; c++) begin
        zprime_own_q[c] <= narrow24(z_q[c] >>> stage_e_q, |(z_q[c][14:0] & stage_e_round_q) && !(z_q[c][37] && !(|(z_q[c][13:0] & stage_e_sticky_q))));
        zprime_other_q[c] <= narrow24(z_q[c + 2] >>> stage_e_q, |(z_q[c + 2][14:0] & stage_e_round_q) && !(z_q[c + 2][37] && !(|(z_q[c + 2][13:0] & stage_e_sticky_q))));
      end
      zprime_diagonal_q <= stage_a11_q;
      zprime_cross_i_q <= stage_bqn_q;
      zprime_cross_q_q <= stage_bq_q;
    end else if (zprime_valid_q) begin
      for (int c = 0; c < 2; c++) begin
        zprime_own_q[c] <= zprime_other_q[c];
        zprime_other_q[c] <= zprime_own_q[c];
      end
      zprime_diagonal_q <= stage_a22_q;
      zprime_cross_i_q <= stage_bq_q;
      zprime_cross_q_q <= stage_bqn_q;
    end
  end

  // adjugate partial products, z' split into bytes:
  // w1 = A11 z1' + B z2', w2 = A22 z2' + conj(B) z1'
  always_comb begin
    adj_a[0][0] = zprime_diagonal_q;
    adj_z[0][0] = zprime_own_q[0];
    adj_a[0][1] = stage_bi_q;
    adj_z[0][1] = zprime_other_q[0];
    adj_a[0][2] = zprime_cross_i_q;
    adj_z[0][2] = zprime_other_q[1];
    adj_a[1][0] = zprime_diagonal_q;
    adj_z[1][0] = zprime_own_q[1];
    adj_a[1][1] = stage_bi_q;
    adj_z[1][1] = zprime_other_q[1];
    adj_a[1][2] = zprime_cross_q_q;
    adj_z[1][2] = zprime_other_q[0];
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      adj_valid_q <= 1'b0;
    end else begin
      adj_valid_q <= zprime_valid_q || zprime_second_q;
    end
  end

  always_ff @(posedge clk) begin
    if (zprime_valid_q || zprime_second_q) begin
      adj_user_q <= zprime_second_q;
      adj_context_q <= zprime_context_q;
      for (int c = 0; c < 2; c++) begin
        for (int t = 0; t < 3; t++) begin
          adj_pp_q[c][t][0] <= 27'(adj_a[c][t]) * 27'($signed({1'b0, adj_z[c][t][7:0]}));
          adj_pp_q[c][t][1] <= 27'(adj_a[c][t]) * 27'($signed({1'b0, adj_z[c][t][15:8]}));
          adj_pp_q[c][t][2] <= 27'(adj_a[c][t]) * 27'($signed(adj_z[c][t][23:16]));
        end
      end
    end
  end

  // w
  always_ff @(posedge clk) begin
    if (reset_q) begin
      w_valid_q <= 1'b0;
    end else begin
      w_valid_q <= adj_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (adj_valid_q) begin
      w_user_q <= adj_user_q;
      w_context_q <= adj_context_q;
      for (int c = 0; c < 2; c++) begin
        logic signed [42:0] total;
        total = 43'd0;
        for (int t = 0; t < 3; t++) begin
          total = total + 43'(adj_pp_q[c][t][0]) + $signed({35'(adj_pp_q[c][t][1]), 8'd0}) + $signed({27'(adj_pp_q[c][t][2]), 16'd0});
        end
        w_q[c] <= total;
      end
    end
  end

  // v = rs(w, p - 20, 26) or sat(w 2^(20 - p), 26), as w 2^19 shifted right by p - 1
  always_ff @(posedge clk) begin
    if (reset_q) begin
      shift_valid_q <= 1'b0;
    end else begin
      shift_valid_q <= w_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid_q) begin
      shift_user_q <= w_user_q;
      shift_context_q <= w_context_q;
      for (int c = 0; c < 2; c++) begin
        logic signed [61:0] shifted;
        shifted = $signed({w_q[c], 19'd0}) >>> stage_p_shift_q;
        shift_low_q[c] <= shifted[25:0];
        shift_zero_q[c] <= shifted[61:25] == 37'd0;
        shift_ones_q[c] <= &shifted[61:25];
        shift_negative_q[c] <= w_q[c][42];
        shift_increment_q[c] <= |(w_q[c][12:0] & stage_p_round_q) && !(w_q[c][42] && !(|(w_q[c][11:0] & stage_p_sticky_q)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      v_valid_q <= 1'b0;
    end else begin
      v_valid_q <= shift_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid_q) begin
      v_user_q <= shift_user_q;
      v_context_q <= shift_context_q;
      for (int c = 0; c < 2; c++) begin
        v_q[c] <= narrow26(shift_low_q[c], shift_zero_q[c], shift_ones_q[c], shift_negative_q[c], shift_increment_q[c]);
      end
    end
  end

  // v m partial products, v split at bit 13 and m at bit 9, and the old estimate
  assign vm_estimate = v_context_q.zero ? 64'd0 : estimate_q[{v_context_q.sub, v_context_q.pair}];
  assign vm_user_estimate = v_user_q ? vm_estimate[63:32] : vm_estimate[31:0];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      vm_valid_q <= 1'b0;
    end else begin
      vm_valid_q <= v_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (v_valid_q) begin
      vm_user_q <= v_user_q;
      vm_sub_q <= v_context_q.sub;
      vm_pair_q <= v_context_q.pair;
      vm_slot_q <= v_context_q.slot;
      vm_buffer_q <= v_context_q.buffer;
      vm_last_iteration_q <= v_context_q.last_iteration;
      vm_first_q <= v_context_q.first;
      for (int c = 0; c < 2; c++) begin
        logic signed [15:0] old;
        old = $signed(vm_user_estimate[16 * c +: 16]);
        vm_pp_q[c][0] <= 24'($signed({1'b0, v_q[c][12:0]})) * 24'($signed({1'b0, stage_m_q[8:0]}));
        vm_pp_q[c][1] <= 24'($signed({1'b0, v_q[c][12:0]})) * 24'($signed({1'b0, stage_m_q[17:9]}));
        vm_pp_q[c][2] <= 24'($signed(v_q[c][25:13])) * 24'($signed({1'b0, stage_m_q[8:0]}));
        vm_pp_q[c][3] <= 24'($signed(v_q[c][25:13])) * 24'($signed({1'b0, stage_m_q[17:9]}));
        vm_negative_q[c] <= v_q[c][25];
        vm_old_q[c] <= old;
        vm_top_q[c] <= 17'sd32767 - 17'(old);
        vm_bottom_q[c] <= -17'sd32767 - 17'(old);
      end
    end
  end

  // s_new = rs(v m, 27, 16) and d = s_new - s; user 1 waits a cycle for user 2
  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid_q <= 1'b0;
      dm_valid_q <= 1'b0;
    end else begin
      out_valid_q <= vm_valid_q && vm_user_q;
      dm_valid_q <= vm_valid_q && vm_user_q && vm_last_iteration_q;
    end
  end

  always_ff @(posedge clk) begin
    if (vm_valid_q) begin
      for (int c = 0; c < 2; c++) begin
        logic signed [45:0] total;
        logic signed [45:0] moved;
        logic signed [18:0] rounded;
        logic signed [16:0] change;
        total = 46'(vm_pp_q[c][0]) + $signed({37'(vm_pp_q[c][1]), 9'd0}) + $signed({33'(vm_pp_q[c][2]), 13'd0}) + $signed({24'(vm_pp_q[c][3]), 22'd0})
              + (vm_negative_q[c] ? 46'sd67108863 : 46'sd67108864);
        moved = total - $signed({19'(vm_old_q[c]), 27'd0});
        rounded = 19'(total >>> 27);
        change = 17'(moved >>> 27);
        if (rounded > 19'sd32767) begin
          out_delta_q[{vm_user_q, 1'(c)}] <= vm_top_q[c];
          out_estimate_q[{vm_user_q, 1'(c)}] <= 16'sd32767;
        end else if (rounded < -19'sd32767) begin
          out_delta_q[{vm_user_q, 1'(c)}] <= vm_bottom_q[c];
          out_estimate_q[{vm_user_q, 1'(c)}] <= -16'sd32767;
        end else begin
          out_delta_q[{vm_user_q, 1'(c)}] <= change;
          out_estimate_q[{vm_user_q, 1'(c)}] <= rounded[15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vm_valid_q && vm_user_q) begin
      out_sub_q <= vm_sub_q;
      out_pair_q <= vm_pair_q;
      out_slot_q <= vm_slot_q;
      out_buffer_q <= vm_buffer_q;
    end
  end

  always_ff @(posedge clk) begin
    if (vm_valid_q && vm_user_q && vm_first_q) begin
      dm_terms_q <= term_gains_q;
    end
  end

  // estimate store
  always_ff @(posedge clk) begin
    if (out_valid_q) begin
      estimate_q[{out_sub_q, out_pair_q}] <= {out_estimate_q[3], out_estimate_q[2], out_estimate_q[1], out_estimate_q[0]};
    end
  end

  assign delta_valid = out_valid_q;
  assign delta_sub = out_sub_q;
  assign delta_d1 = {out_delta_q[1], out_delta_q[0]};
  assign delta_d2 = {out_delta_q[3], out_delta_q[2]};

  assign dm_valid = dm_valid_q;
  assign dm_buffer = out_buffer_q;
  assign dm_slot = out_slot_q;
  assign dm_sub = out_sub_q;
  assign dm_pair = out_pair_q;
  assign dm_s1 = {out_estimate_q[1], out_estimate_q[0]};
  assign dm_s2 = {out_estimate_q[3], out_estimate_q[2]};
  assign dm_terms = dm_terms_q;

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (reset_q) sum_valid == delay_valid_q[CONTEXT_DELAY-1])
    else $error("solver: inner-product sums out of step with the pass commands");
`endif

endmodule
