module mud_terms (
  input  logic         clk,
  input  logic         reset,
  input  logic         term_start,
  input  logic         term_kind,
  input  logic [2:0]   term_slot,
  output logic         term_busy,
  output logic [3:0]   term_ready,
  input  logic         gram_valid,
  input  logic [28:0]  gram_g11,
  input  logic [28:0]  gram_g22,
  input  logic [59:0]  gram_g12,
  input  logic         ld_req,
  input  logic [6:0]   ld_addr,
  output logic [63:0]  ld_data,
  input  logic [127:0] cfg_noise,
  input  logic [127:0] cfg_mod
);

  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    EXPONENT,
    ROUND,
    MULTIPLY,
    NORMALIZE,
    LENGTH,
    DIVIDE,
    WAIT,
    STORE,
    GAIN_FETCH,
    GAIN_SETUP,
    RELEASE
  } state_t;

  typedef enum logic [1:0] {
    RECIPROCAL,
    SCALE,
    WEIGHT
  } operation_t;

  logic         reset_q;

  // job
  logic         busy_q;
  logic         kind_q;
  logic [2:0]   slot_q;
  logic [15:0]  noise_q;
  logic [15:0]  modulation_q;
  logic [3:0]   ready_q;

  // gram capture
  logic         capture_any_q;
  logic [1:0]   capture_pair_q;
  logic [28:0]  capture_g11_q;
  logic [28:0]  capture_g22_q;
  logic [59:0]  capture_g12_q;
  logic         write_word0_q;
  logic         write_word1_q;

  // engine
  state_t       state_q;
  operation_t   operation_q;
  logic         gain_phase_q;
  logic [1:0]   pair_q;
  logic         user_q;
  logic [2:0]   step_q;
  logic [1:0]   issued_q;
  logic [1:0]   returned_q;
  logic         read_sent_q;
  logic         read_back_q;
  logic         read_issued_q;
  logic [63:0]  rdata_q;

  // datapath
  logic [29:0]  sum11_q;
  logic [29:0]  sum22_q;
  logic [28:0]  cross_i_q;
  logic [28:0]  cross_q_q;
  logic [3:0]   exponent_q;
  logic [16:0]  adjugate11_q;
  logic [16:0]  adjugate22_q;
  logic [16:0]  off_i_q;
  logic [16:0]  off_q_q;
  logic [45:0]  accumulator_q;
  logic         operand_valid_q;
  logic         operand_first_q;
  logic         operand_subtract_q;
  logic [45:0]  operand_q;
  logic [32:0]  determinant_q;
  logic [5:0]   length_q;
  logic [28:0]  gain_sum_q;
  logic [63:0]  gains_q;

  // divider
  logic         divide_start;
  logic         divide_long;
  logic [33:0]  divide_high;
  logic [17:0]  divide_low;
  logic [33:0]  divide_divisor;
  logic         divide_done;
  logic [17:0]  quotient;

  // sram port
  logic         sram_ce;
  logic         sram_we;
  logic [6:0]   sram_addr;
  logic [63:0]  sram_wdata;
  logic [63:0]  sram_rdata;

  logic [23:0]  regularizer;
  logic         capture_enable;
  logic         capture_request;
  logic         capture_grant;
  logic         pair_in_capture;
  logic         pair_stored;
  logic         engine_read;
  logic         engine_write;
  logic         engine_grant;
  logic [1:0]   engine_word;
  logic [63:0]  engine_wdata;
  logic         take_capture;
  logic         load_sums;
  logic         load_cross;
  logic [28:0]  source_g11;
  logic [28:0]  source_g22;
  logic [59:0]  source_g12;
  logic [23:0]  sum_addend;
  logic [29:0]  gain;
  logic [1:0]   user_modulation;
  logic [14:0]  constant_k;
  logic [5:0]   constant_nm;
  logic         multiply_issue;
  logic [16:0]  issue_a;
  logic [16:0]  issue_b;
  logic [3:0]   issue_tag;
  logic [2:0]   issue_count;
  logic [1:0]   outstanding_q;
  logic         issue_valid_q;
  logic [16:0]  issue_a_q;
  logic [16:0]  issue_b_q;
  logic [3:0]   issue_tag_q;
  logic         product_valid;
  logic [3:0]   product_tag;
  logic [33:0]  product;
  logic [45:0]  product_aligned;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]   sum_length;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         determinant_positive;
  logic [32:0]  exponent_source;

  function automatic logic [16:0] round_shift(input logic [29:0] value, input logic [3:0] shift);
    logic [17:0] scaled;
    scaled = 18'({value, 1'b0} >> shift);
    return scaled[17:1] + {16'd0, scaled[0]};
  endfunction

  // binary search for the top set bit, to keep the depth logarithmic
  function automatic logic [5:0] bit_length(input logic [32:0] value);
    logic [63:0] word;
    logic [5:0]  position;
    word = {31'd0, value};
    position = 6'd0;
    if (word[63:32] != 32'd0) begin
      position[5] = 1'b1;
      word[31:0] = word[63:32];
    end
    if (word[31:16] != 16'd0) begin
      position[4] = 1'b1;
      word[15:0] = word[31:16];
    end
    if (word[15:8] != 8'd0) begin
      position[3] = 1'b1;
      word[7:0] = word[15:8];
    end
    if (word[7:4] != 4'd0) begin
      position[2] = 1'b1;
      word[3:0] = word[7:4];
    end
    if (word[3:2] != 2'd0) begin
      position[1] = 1'b1;
      word[1:0] = word[3:2];
    end
    position[0] = word[1];
    if (position == 6'd0 && !word[0]) begin
      return 6'd0;
    end
    return position + 6'd1;
  endfunction

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  assign regularizer = {noise_q, 8'd0};

  // gram capture and its sram writes; one capture register, so its two
  // writes must find two cycles free of solver reads before the next pair's
  // sums arrive
  assign capture_enable = gram_valid && ((term_start && !term_kind) || (busy_q && !kind_q));
  assign capture_request = write_word0_q || write_word1_q;
  assign capture_grant = capture_request && !ld_req;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      capture_any_q <= 1'b0;
      capture_pair_q <= 2'd0;
      write_word0_q <= 1'b0;
      write_word1_q <= 1'b0;
    end else begin
      if (term_start) begin
        capture_any_q <= capture_enable;
        capture_pair_q <= 2'd0;
      end else if (capture_enable) begin
        capture_any_q <= 1'b1;
        capture_pair_q <= capture_any_q ? capture_pair_q + 2'd1 : 2'd0;
      end
      if (capture_enable) begin
        write_word0_q <= 1'b1;
        write_word1_q <= 1'b1;
      end else if (capture_grant) begin
        if (write_word0_q) begin
          write_word0_q <= 1'b0;
        end else begin
          write_word1_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_enable) begin
      capture_g11_q <= gram_g11;
      capture_g22_q <= gram_g22;
      capture_g12_q <= gram_g12;
    end
  end

  // captures arrive in pair order, so earlier pairs are already written
  assign pair_in_capture = capture_any_q && (capture_pair_q == pair_q);
  assign pair_stored = kind_q || (capture_any_q && (capture_pair_q > pair_q)) || (pair_in_capture && !capture_request);

  // engine sram requests
  always_comb begin
    engine_read = 1'b0;
    engine_write = 1'b0;
    engine_word = 2'd0;
    take_capture = 1'b0;
    case (state_q)
      FETCH: begin
        if (!kind_q && pair_in_capture && issued_q == 2'd0) begin
          take_capture = 1'b1;
        end else if (pair_stored && issued_q != 2'd2) begin
          engine_read = 1'b1;
          engine_word = {1'b0, issued_q[0]};
        end
      end
      GAIN_FETCH: begin
        engine_read = pair_stored && issued_q == 2'd0;
      end
      STORE: begin
        engine_write = 1'b1;
        engine_word = gain_phase_q ? 2'd3 : 2'd2;
      end
      default: begin
      end
    endcase
  end

  assign engine_grant = !ld_req && !capture_request;

  always_comb begin
    if (gain_phase_q) begin
      engine_wdata = gains_q;
    end else begin
      engine_wdata = {36'd0, exponent_q, length_q, quotient};
    end
  end

  // port priority: solver, gram capture, engine
  always_comb begin
    sram_ce = ld_req || capture_request || engine_read || engine_write;
    sram_we = 1'b0;
    sram_addr = ld_addr;
    sram_wdata = engine_wdata;
    if (!ld_req) begin
      if (capture_request) begin
        sram_we = 1'b1;
        sram_addr = {slot_q, capture_pair_q, 1'b0, !write_word0_q};
        if (write_word0_q) begin
          sram_wdata = {6'd0, capture_g22_q, capture_g11_q};
        end else begin
          sram_wdata = {4'd0, capture_g12_q};
        end
      end else begin
        sram_we = engine_write;
        sram_addr = {slot_q, pair_q, engine_word};
      end
    end
  end

  mud_sram_terms u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_issued_q <= 1'b0;
      read_sent_q <= 1'b0;
      read_back_q <= 1'b0;
    end else begin
      read_issued_q <= sram_ce && !sram_we;
      read_sent_q <= engine_read && engine_grant;
      read_back_q <= read_sent_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued_q) begin
      rdata_q <= sram_rdata;
    end
  end

  assign ld_data = rdata_q;

  // operand loads
  always_comb begin
    load_sums = 1'b0;
    load_cross = 1'b0;
    if (state_q == FETCH) begin
      load_sums = take_capture || (read_back_q && returned_q == 2'd0);
      load_cross = take_capture || (read_back_q && returned_q == 2'd1);
    end else if (state_q == GAIN_FETCH) begin
      load_sums = read_back_q;
    end
    if (take_capture) begin
      source_g11 = capture_g11_q;
      source_g22 = capture_g22_q;
      source_g12 = capture_g12_q;
    end else begin
      source_g11 = rdata_q[28:0];
      source_g22 = rdata_q[57:29];
      source_g12 = rdata_q[59:0];
    end
    sum_addend = gain_phase_q ? 24'd0 : regularizer;
  end

  always_ff @(posedge clk) begin
    if (load_sums) begin
      sum11_q <= {1'b0, source_g11} + {6'd0, sum_addend};
      sum22_q <= {1'b0, source_g22} + {6'd0, sum_addend};
    end
    if (load_cross) begin
      cross_i_q <= source_g12[29] ? 29'(-source_g12[29:0]) : source_g12[28:0];
      cross_q_q <= source_g12[59] ? 29'(-source_g12[59:30]) : source_g12[58:30];
    end
  end

  // pair normalization; max(0, bitlen(c) - 16) is the length of c above bit 15
  assign exponent_source = {19'd0, sum11_q[29:16] | sum22_q[29:16]};
  assign sum_length = bit_length(exponent_source);

  always_ff @(posedge clk) begin
    if (state_q == EXPONENT) begin
      exponent_q <= 4'(sum_length);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ROUND) begin
      adjugate11_q <= round_shift(sum22_q, exponent_q);
      adjugate22_q <= round_shift(sum11_q, exponent_q);
      off_i_q <= round_shift({1'b0, cross_i_q}, exponent_q);
      off_q_q <= round_shift({1'b0, cross_q_q}, exponent_q);
    end
  end

  // modulation constants of the current user
  assign user_modulation = modulation_q[{pair_q, user_q, 1'b0} +: 2];

  always_comb begin
    if (user_modulation[1]) begin
      constant_k = 15'd26545;
      constant_nm = 6'd42;
    end else if (user_modulation[0]) begin
      constant_k = 15'd12953;
      constant_nm = 6'd10;
    end else begin
      constant_k = 15'd5793;
      constant_nm = 6'd2;
    end
  end

  assign gain = user_q ? sum22_q : sum11_q;

  // shared multiplier; the tag gives the product's accumulator operation
  // as {first, subtract, shift code} with shift codes 0, 8 and 15 bits
  always_comb begin
    issue_a = adjugate11_q;
    issue_b = adjugate22_q;
    issue_tag = 4'b1000;
    issue_count = 3'd3;
    case (operation_q)
      RECIPROCAL: begin
        if (step_q == 3'd1) begin
          issue_a = off_i_q;
          issue_b = off_i_q;
          issue_tag = 4'b0100;
        end else if (step_q == 3'd2) begin
          issue_a = off_q_q;
          issue_b = off_q_q;
          issue_tag = 4'b0100;
        end
        issue_count = 3'd3;
      end
      SCALE: begin
        issue_a = {2'd0, constant_k};
        if (step_q == 3'd0) begin
          issue_b = {2'd0, gain_sum_q[14:0]};
          issue_tag = 4'b0000;
        end else begin
          issue_b = {3'd0, gain_sum_q[28:15]};
          issue_tag = 4'b0010;
        end
        issue_count = 3'd2;
      end
      default: begin
        issue_a = {1'b0, noise_q};
        issue_b = {11'd0, constant_nm};
        issue_tag = 4'b0001;
        issue_count = 3'd1;
      end
    endcase
    multiply_issue = (state_q == MULTIPLY) && (step_q < issue_count);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= multiply_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_issue) begin
      issue_a_q <= issue_a;
      issue_b_q <= issue_b;
      issue_tag_q <= issue_tag;
    end
  end

  mud_multiplier #(
    .A_WIDTH   (17),
    .B_WIDTH   (17),
    .TAG_WIDTH (4)
  ) u_multiplier (
    .clk          (clk),
    .reset        (reset_q),
    .valid_in     (issue_valid_q),
    .tag_in       (issue_tag_q),
    .multiplicand (issue_a_q),
    .multiplier   (issue_b_q),
    .valid_out    (product_valid),
    .tag_out      (product_tag),
    .product      (product)
  );

  // accumulator
  always_comb begin
    case (product_tag[1:0])
      2'd1: product_aligned = {4'd0, product, 8'd0};
      2'd2: product_aligned = {product[30:0], 15'd0};
      default: product_aligned = {12'd0, product};
    endcase
  end

  // the aligned operand is registered, inverted for a subtraction, so the
  // accumulator stage holds the 46-bit adder alone
  always_ff @(posedge clk) begin
    if (reset_q) begin
      operand_valid_q <= 1'b0;
      outstanding_q <= 2'd0;
    end else begin
      operand_valid_q <= product_valid;
      if (multiply_issue && !operand_valid_q) begin
        outstanding_q <= outstanding_q + 2'd1;
      end else if (operand_valid_q && !multiply_issue) begin
        outstanding_q <= outstanding_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      operand_first_q <= product_tag[3];
      operand_subtract_q <= product_tag[2];
      operand_q <= product_tag[2] ? ~product_aligned : product_aligned;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == GAIN_SETUP) begin
      accumulator_q <= {16'd0, gain};
    end else if (state_q == MULTIPLY && operation_q == WEIGHT && step_q == 3'd0) begin
      accumulator_q <= {6'd0, gain, 10'd0};
    end else if (operand_valid_q) begin
      accumulator_q <= (operand_first_q ? 46'd0 : accumulator_q) + operand_q + {45'd0, operand_subtract_q};
    end
  end

  // determinant clamp and length
  assign determinant_positive = !accumulator_q[45] && (accumulator_q[32:0] != 33'd0);

  always_ff @(posedge clk) begin
    if (state_q == NORMALIZE) begin
      if (determinant_positive) begin
        determinant_q <= accumulator_q[32:0];
      end else begin
        determinant_q <= 33'd1;
      end
    end
    if (state_q == LENGTH) begin
      length_q <= bit_length(determinant_q);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == GAIN_SETUP) begin
      gain_sum_q <= gain[28:0] + {5'd0, regularizer};
    end
  end

  // divider operands
  always_comb begin
    divide_start = (state_q == DIVIDE);
    divide_long = (operation_q == RECIPROCAL);
    divide_high = {4'd0, accumulator_q[45:16]};
    divide_low = {accumulator_q[15:0], 2'd0};
    case (operation_q)
      RECIPROCAL: begin
        divide_high = (34'd1 << length_q) | {19'd0, determinant_q[32:18]};
        divide_low = determinant_q[17:0];
        divide_divisor = {determinant_q, 1'b0};
      end
      SCALE: begin
        divide_divisor = {3'd0, gain, 1'b0};
      end
      default: begin
        divide_divisor = {3'd0, product[21:0], 9'd0};
      end
    endcase
  end

  mud_divider u_divider (
    .clk            (clk),
    .reset          (reset_q),
    .start          (divide_start),
    .long_quotient  (divide_long),
    .numerator_high (divide_high),
    .numerator_low  (divide_low),
    .divisor        (divide_divisor),
    .done           (divide_done),
    .quotient       (quotient)
  );

  always_ff @(posedge clk) begin
    if (state_q == WAIT && divide_done) begin
      if (operation_q == SCALE && !user_q) begin
        gains_q[15:0] <= quotient[15:0];
      end
      if (operation_q == WEIGHT && !user_q) begin
        gains_q[31:16] <= quotient[15:0];
      end
      if (operation_q == SCALE && user_q) begin
        gains_q[47:32] <= quotient[15:0];
      end
      if (operation_q == WEIGHT && user_q) begin
        gains_q[63:48] <= quotient[15:0];
      end
    end
  end

  // job sequence
  always_ff @(posedge clk) begin
    if (reset_q) begin
      state_q <= IDLE;
      operation_q <= RECIPROCAL;
      gain_phase_q <= 1'b0;
      pair_q <= 2'd0;
      user_q <= 1'b0;
      step_q <= 3'd0;
      issued_q <= 2'd0;
      returned_q <= 2'd0;
      busy_q <= 1'b0;
      kind_q <= 1'b0;
      slot_q <= 3'd0;
      ready_q <= 4'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (term_start) begin
            busy_q <= 1'b1;
            kind_q <= term_kind;
            slot_q <= term_slot;
            ready_q <= 4'd0;
            gain_phase_q <= 1'b0;
            pair_q <= 2'd0;
            issued_q <= 2'd0;
            returned_q <= 2'd0;
            state_q <= FETCH;
          end
        end
        FETCH: begin
          if (engine_read && engine_grant) begin
            issued_q <= issued_q + 2'd1;
          end
          if (read_back_q) begin
            returned_q <= returned_q + 2'd1;
          end
          if (take_capture || (read_back_q && returned_q == 2'd1)) begin
            state_q <= EXPONENT;
          end
        end
        EXPONENT: begin
          state_q <= ROUND;
        end
        ROUND: begin
          operation_q <= RECIPROCAL;
          step_q <= 3'd0;
          state_q <= MULTIPLY;
        end
        MULTIPLY: begin
          if (step_q < issue_count) begin
            step_q <= step_q + 3'd1;
          end
          // the accumulator is final once every issued product is added
          if (step_q == issue_count && outstanding_q == 2'd0) begin
            if (operation_q == RECIPROCAL) begin
              state_q <= NORMALIZE;
            end else begin
              state_q <= DIVIDE;
            end
          end
        end
        NORMALIZE: begin
          state_q <= LENGTH;
        end
        LENGTH: begin
          state_q <= DIVIDE;
        end
        DIVIDE: begin
          state_q <= WAIT;
        end
        WAIT: begin
          if (divide_done) begin
            step_q <= 3'd0;
            case (operation_q)
              RECIPROCAL: begin
                state_q <= STORE;
              end
              SCALE: begin
                operation_q <= WEIGHT;
                state_q <= MULTIPLY;
              end
              default: begin
                if (user_q) begin
                  state_q <= STORE;
                end else begin
                  user_q <= 1'b1;
                  state_q <= GAIN_SETUP;
                end
              end
            endcase
          end
        end
        STORE: begin
          if (engine_grant) begin
            issued_q <= 2'd0;
            returned_q <= 2'd0;
            pair_q <= pair_q + 2'd1;
            if (!gain_phase_q) begin
              ready_q[pair_q] <= 1'b1;
              if (pair_q == 2'd3) begin
                gain_phase_q <= 1'b1;
                state_q <= GAIN_FETCH;
              end else begin
                state_q <= FETCH;
              end
            end else if (pair_q == 2'd3) begin
              state_q <= RELEASE;
            end else begin
              state_q <= GAIN_FETCH;
            end
          end
        end
        GAIN_FETCH: begin
          if (engine_read && engine_grant) begin
            issued_q <= 2'd1;
          end
          if (read_back_q) begin
            user_q <= 1'b0;
            state_q <= GAIN_SETUP;
          end
        end
        GAIN_SETUP: begin
          operation_q <= SCALE;
          step_q <= 3'd0;
          state_q <= MULTIPLY;
        end
        RELEASE: begin
          busy_q <= 1'b0;
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE && term_start) begin
      noise_q <= cfg_noise[{term_slot, 4'd0} +: 16];
      modulation_q <= cfg_mod[{term_slot, 4'd0} +: 16];
    end
  end

  assign term_busy = busy_q;
  assign term_ready = ready_q;

endmodule
