module mud_demap (
  input  logic         clk,
  input  logic         reset,
  input  logic         dm_valid,
  input  logic         dm_buffer,
  input  logic [2:0]   dm_slot,
  input  logic [1:0]   dm_sub,
  input  logic [1:0]   dm_pair,
  input  logic [31:0]  dm_s1,
  input  logic [31:0]  dm_s2,
  input  logic [63:0]  dm_terms,
  input  logic [127:0] cfg_mod,
  output logic         llr_valid,
  output logic         llr_buffer,
  output logic [1:0]   llr_sub,
  output logic [2:0]   llr_user,
  output logic [35:0]  llr_bits,
  output logic [1:0]   llr_mod
);

  // item position carried along the pipeline
  typedef struct packed {
    logic       buffer;
    logic [1:0] sub;
    logic [1:0] pair;
    logic       user;
    logic       quadrature;
    logic [1:0] modulation;
  } tag_t;

  // nearest levels of the three bits of one dimension
  typedef struct packed {
    logic [2:0][2:0] delta;
    logic [2:0][2:0] sigma;
    logic [2:0]      flip;
  } choice_t;

  typedef struct packed {
    tag_t        tag;
    logic        negative;
    logic [15:0] weight;
  } scale_tag_t;

  typedef struct packed {
    tag_t        tag;
    logic [15:0] weight;
    choice_t     choice;
  } weight_tag_t;

  logic              reset_q;

  // held pair
  logic              held_buffer_q;
  logic [1:0]        held_sub_q;
  logic [1:0]        held_pair_q;
  logic [31:0]       held_s1_q;
  logic [31:0]       held_s2_q;
  logic [63:0]       held_terms_q;
  logic [3:0]        held_modulation_q;
  logic              issuing_q;
  logic [1:0]        item_q;

  // selected item
  logic              selected_valid_q;
  scale_tag_t        selected_tag_q;
  logic [15:0]       selected_magnitude_q;
  logic [15:0]       selected_scale_q;

  // scaled estimate
  logic              scaled_valid;
  scale_tag_t        scaled_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  // level magnitude |u|
  logic              level_valid_q;
  tag_t              level_tag_q;
  logic              level_negative_q;
  logic [15:0]       level_weight_q;
  logic [14:0]       level_q;

  // weight times level
  weight_tag_t       weight_tag;
  logic              weighted_valid;
  weight_tag_t       weighted_tag;
  logic [30:0]       weighted;

  // level offsets
  logic              offset_valid_q;
  tag_t              offset_tag_q;
  logic [30:0]       offset_product_q;
  logic [2:0][18:0]  offset_q;
  logic [2:0][2:0]   offset_delta_q;
  logic [2:0]        offset_flip_q;

  // distance term T
  logic              distance_valid_q;
  tag_t              distance_tag_q;
  logic [2:0][23:0]  distance_low_q;
  logic [2:0]        distance_sign_q;
  logic [2:0]        distance_wide_q;
  logic [2:0][2:0]   distance_delta_q;
  logic [2:0]        distance_flip_q;

  // |T|
  logic              magnitude_valid_q;
  tag_t              magnitude_tag_q;
  logic [2:0][22:0]  distance_magnitude_q;
  logic [2:0]        magnitude_saturate_q;
  logic [2:0]        magnitude_negative_q;
  logic [2:0][2:0]   magnitude_delta_q;

  // |delta| |T| above the rounding point
  logic              product_valid_q;
  tag_t              product_tag_q;
  logic [2:0][8:0]   product_high_q;
  logic [2:0]        product_saturate_q;
  logic [2:0]        product_negative_q;

  // output
  logic [17:0]       in_phase_q;
  logic              llr_valid_q;
  logic              llr_buffer_q;
  logic [1:0]        llr_sub_q;
  logic [2:0]        llr_user_q;
  logic [35:0]       llr_bits_q;
  logic [1:0]        llr_mod_q;

  logic [31:0]       item_estimate;
  logic [15:0]       item_value;
  scale_tag_t        item_tag;
  logic [17:0]       level_rounded;
  choice_t           choice;
  logic [2:0][31:0]  distance;
  logic [2:0][24:0]  distance_signed;
  logic [2:0][24:0]  distance_absolute;
  logic [2:0][25:0]  first_term;
  logic [2:0][25:0]  second_term;
  logic [2:0][25:0]  delta_product;
  logic [2:0][8:0]   rounded;
  logic [2:0][5:0]   llr;
  logic [2:0]        role_enable;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // hold the pair and issue four items: user 1 I and Q, then user 2 I and Q
  always_ff @(posedge clk) begin
    if (dm_valid) begin
      held_buffer_q <= dm_buffer;
      held_sub_q <= dm_sub;
      held_pair_q <= dm_pair;
      held_s1_q <= dm_s1;
      held_s2_q <= dm_s2;
      held_terms_q <= dm_terms;
      held_modulation_q <= cfg_mod[{dm_slot, dm_pair, 2'd0} +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      issuing_q <= 1'b0;
      item_q <= 2'd0;
    end else if (dm_valid) begin
      issuing_q <= 1'b1;
      item_q <= 2'd0;
    end else if (issuing_q) begin
      item_q <= item_q + 2'd1;
      if (item_q == 2'd3) begin
        issuing_q <= 1'b0;
      end
    end
  end

  always_comb begin
    item_estimate = item_q[1] ? held_s2_q : held_s1_q;
    item_value = item_q[0] ? item_estimate[31:16] : item_estimate[15:0];
    item_tag.tag.buffer = held_buffer_q;
    item_tag.tag.sub = held_sub_q;
    item_tag.tag.pair = held_pair_q;
    item_tag.tag.user = item_q[1];
    item_tag.tag.quadrature = item_q[0];
    item_tag.tag.modulation = held_modulation_q[{item_q[1], 1'b0} +: 2];
    item_tag.negative = item_value[15];
    item_tag.weight = held_terms_q[{item_q[1], 5'd16} +: 16];
  end

  always_ff @(posedge clk) begin
    if (issuing_q) begin
      selected_tag_q <= item_tag;
      selected_magnitude_q <= item_value[15] ? 16'(-item_value) : item_value;
      selected_scale_q <= held_terms_q[{item_q[1], 5'd0} +: 16];
    end
  end

  // u = rs(s F, 14, 16), formed on magnitudes because the rounding is symmetric
  mud_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .TAG_WIDTH ($bits(scale_tag_t))
  ) u_scale (
    .clk          (clk),
    .reset        (reset_q),
    .valid_in     (selected_valid_q),
    .tag_in       (selected_tag_q),
    .multiplicand (selected_magnitude_q),
    .multiplier   (selected_scale_q),
    .valid_out    (scaled_valid),
    .tag_out      (scaled_tag),
    .product      (scaled)
  );

  assign level_rounded = scaled[31:14] + {17'd0, scaled[13]};

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      level_tag_q <= scaled_tag.tag;
      level_negative_q <= scaled_tag.negative;
      level_weight_q <= scaled_tag.weight;
      if (level_rounded[17:15] != 3'd0) begin
        level_q <= 15'h7fff;
      end else begin
        level_q <= level_rounded[14:0];
      end
    end
  end

  // nearest levels of each bit as D = 4 delta (u - 256 sigma) on |u|;
  // role 0 is the sign bit (b0 or b1), roles 1 and 2 the inner bits
  always_comb begin
    choice = '0;
    choice.delta[0] = 3'd1;
    // the sign bit's delta is negative, and its llr is odd in u
    choice.flip[0] = !level_negative_q;
    if (level_tag_q.modulation[1]) begin
      if (level_q >= 15'd1536) begin
        choice.delta[0] = 3'd4;
        choice.sigma[0] = 3'd3;
      end else if (level_q >= 15'd1024) begin
        choice.delta[0] = 3'd3;
        choice.sigma[0] = 3'd2;
      end else if (level_q >= 15'd512) begin
        choice.delta[0] = 3'd2;
        choice.sigma[0] = 3'd1;
      end
      if (level_q < 15'd512) begin
        choice.delta[1] = 3'd2;
        choice.sigma[1] = 3'd3;
      end else if (level_q < 15'd1536) begin
        choice.delta[1] = 3'd1;
        choice.sigma[1] = 3'd4;
      end else begin
        choice.delta[1] = 3'd2;
        choice.sigma[1] = 3'd5;
      end
      choice.delta[2] = 3'd1;
      if (level_q < 15'd1024) begin
        choice.sigma[2] = 3'd2;
        choice.flip[2] = 1'b1;
      end else begin
        choice.sigma[2] = 3'd6;
      end
    end else if (level_tag_q.modulation[0]) begin
      if (level_q >= 15'd512) begin
        choice.delta[0] = 3'd2;
        choice.sigma[0] = 3'd1;
      end
      choice.delta[1] = 3'd1;
      choice.sigma[1] = 3'd2;
    end
  end

  always_comb begin
    weight_tag.tag = level_tag_q;
    weight_tag.weight = level_weight_q;
    weight_tag.choice = choice;
  end

  mud_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (15),
    .TAG_WIDTH ($bits(weight_tag_t))
  ) u_weight (
    .clk          (clk),
    .reset        (reset_q),
    .valid_in     (level_valid_q),
    .tag_in       (weight_tag),
    .multiplicand (level_weight_q),
    .multiplier   (level_q),
    .valid_out    (weighted_valid),
    .tag_out      (weighted_tag),
    .product      (weighted)
  );

  // 256 sigma R, with sigma up to 6
  always_ff @(posedge clk) begin
    if (weighted_valid) begin
      offset_tag_q <= weighted_tag.tag;
      offset_product_q <= weighted;
      for (int b = 0; b < 3; b++) begin
        offset_q[b] <= (weighted_tag.choice.sigma[b][0] ? {3'd0, weighted_tag.weight} : 19'd0) + (weighted_tag.choice.sigma[b][1] ? {2'd0, weighted_tag.weight, 1'b0} : 19'd0) + (weighted_tag.choice.sigma[b][2] ? {1'd0, weighted_tag.weight, 2'd0} : 19'd0);
      end
      offset_delta_q <= weighted_tag.choice.delta;
      offset_flip_q <= weighted_tag.choice.flip;
    end
  end

  // T = R |u| - 256 sigma R, so R D = 4 delta T
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      distance[b] = {1'b0, offset_product_q} - {5'd0, offset_q[b], 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (offset_valid_q) begin
      distance_tag_q <= offset_tag_q;
      for (int b = 0; b < 3; b++) begin
        distance_low_q[b] <= distance[b][23:0];
        distance_sign_q[b] <= distance[b][31];
        distance_wide_q[b] <= (distance[b][31:24] != {8{distance[b][31]}});
      end
      distance_delta_q <= offset_delta_q;
      distance_flip_q <= offset_flip_q;
    end
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      distance_signed[b] = {distance_sign_q[b], distance_low_q[b]};
      distance_absolute[b] = distance_sign_q[b] ? 25'(-distance_signed[b]) : distance_signed[b];
    end
  end

  always_ff @(posedge clk) begin
    if (distance_valid_q) begin
      magnitude_tag_q <= distance_tag_q;
      for (int b = 0; b < 3; b++) begin
        distance_magnitude_q[b] <= distance_absolute[b][22:0];
        magnitude_saturate_q[b] <= distance_wide_q[b] || (distance_absolute[b][24:23] != 2'd0);
        magnitude_negative_q[b] <= distance_sign_q[b] ^ distance_flip_q[b];
      end
      magnitude_delta_q <= distance_delta_q;
    end
  end

  // |delta| |T| with |delta| of 1 to 4
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      if (magnitude_delta_q[b][2]) begin
        first_term[b] = {1'd0, distance_magnitude_q[b], 2'd0};
      end else if (magnitude_delta_q[b][1]) begin
        first_term[b] = {2'd0, distance_magnitude_q[b], 1'b0};
      end else begin
        first_term[b] = {3'd0, distance_magnitude_q[b]};
      end
      if (magnitude_delta_q[b] == 3'd3) begin
        second_term[b] = {3'd0, distance_magnitude_q[b]};
      end else begin
        second_term[b] = 26'd0;
      end
      delta_product[b] = first_term[b] + second_term[b];
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid_q) begin
      product_tag_q <= magnitude_tag_q;
      for (int b = 0; b < 3; b++) begin
        product_high_q[b] <= delta_product[b][25:17];
        product_saturate_q[b] <= magnitude_saturate_q[b];
        product_negative_q[b] <= magnitude_negative_q[b];
      end
    end
  end

  // llr = rs(4 delta T, 20, 6) = round(|delta| |T| / 2^18), signed
  always_comb begin
    role_enable[0] = 1'b1;
    role_enable[1] = (product_tag_q.modulation != 2'd0);
    role_enable[2] = product_tag_q.modulation[1];
    for (int b = 0; b < 3; b++) begin
      rounded[b] = {1'b0, product_high_q[b][8:1]} + {8'd0, product_high_q[b][0]};
      if (!role_enable[b]) begin
        llr[b] = 6'd0;
      end else if (product_saturate_q[b] || rounded[b] > 9'd31) begin
        llr[b] = product_negative_q[b] ? 6'b100001 : 6'b011111;
      end else if (product_negative_q[b]) begin
        llr[b] = 6'(-{1'b0, rounded[b][4:0]});
      end else begin
        llr[b] = {1'b0, rounded[b][4:0]};
      end
    end
  end

  // output beat once both dimensions of a user are done
  always_ff @(posedge clk) begin
    if (product_valid_q && !product_tag_q.quadrature) begin
      in_phase_q <= {llr[2], llr[1], llr[0]};
    end
    if (product_valid_q && product_tag_q.quadrature) begin
      llr_buffer_q <= product_tag_q.buffer;
      llr_sub_q <= product_tag_q.sub;
      llr_user_q <= {product_tag_q.pair, product_tag_q.user};
      llr_mod_q <= product_tag_q.modulation;
      llr_bits_q <= {llr[2], in_phase_q[17:12], llr[1], in_phase_q[11:6], llr[0], in_phase_q[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      selected_valid_q <= 1'b0;
      level_valid_q <= 1'b0;
      offset_valid_q <= 1'b0;
      distance_valid_q <= 1'b0;
      magnitude_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      llr_valid_q <= 1'b0;
    end else begin
      selected_valid_q <= issuing_q;
      level_valid_q <= scaled_valid;
      offset_valid_q <= weighted_valid;
      distance_valid_q <= offset_valid_q;
      magnitude_valid_q <= distance_valid_q;
      product_valid_q <= magnitude_valid_q;
      llr_valid_q <= product_valid_q && product_tag_q.quadrature;
    end
  end

  assign llr_valid = llr_valid_q;
  assign llr_buffer = llr_buffer_q;
  assign llr_sub = llr_sub_q;
  assign llr_user = llr_user_q;
  assign llr_bits = llr_bits_q;
  assign llr_mod = llr_mod_q;

endmodule
