module mud_egress (
  input  logic        clk,
  input  logic        reset,
  input  logic        grp_admit,
  input  logic [2:0]  grp_slot,
  input  logic [3:0]  grp_symbol,
  input  logic [2:0]  grp_count,
  input  logic [63:0] grp_tags,
  input  logic        llr_valid,
  input  logic        llr_buffer,
  input  logic [1:0]  llr_sub,
  input  logic [2:0]  llr_user,
  input  logic [35:0] llr_bits,
  input  logic [1:0]  llr_mod,
  output logic        out_free,
  output logic        group_release,
  output logic [2:0]  group_release_slot,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  logic        reset_q;

  // group buffers: entry {buffer, sub, user}, modulation {buffer, user}
  logic [35:0] entry_q [64];
  logic [1:0]  modulation_q [16];
  logic [2:0]  slot_q [2];
  logic [3:0]  symbol_q [2];
  logic [2:0]  count_q [2];
  logic [63:0] tags_q [2];

  logic        admit_buffer_q;
  logic [1:0]  busy_q;
  logic [5:0]  written_q [2];
  logic        release_q;
  logic [2:0]  release_slot_q;
  logic        out_free_q;

  logic        drain_buffer_q;
  logic [1:0]  drain_sub_q;
  logic [2:0]  drain_user_q;
  logic        tvalid_q;
  logic        tlast_q;
  logic [63:0] tdata_q;

  logic        store;
  logic        available;
  logic        advance;
  logic        group_done;
  logic [1:0]  busy_next;
  logic        admit_buffer_next;
  logic [63:0] beat;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // admission
  always_ff @(posedge clk) begin
    if (grp_admit) begin
      slot_q[admit_buffer_q] <= grp_slot;
      symbol_q[admit_buffer_q] <= grp_symbol;
      count_q[admit_buffer_q] <= grp_count;
      tags_q[admit_buffer_q] <= grp_tags;
    end
  end

  // llr writes; places past the group's count are counted, not stored
  assign store = llr_valid && ({1'b0, llr_sub} < count_q[llr_buffer]);

  always_ff @(posedge clk) begin
    if (store) begin
      entry_q[{llr_buffer, llr_sub, llr_user}] <= llr_bits;
      modulation_q[{llr_buffer, llr_user}] <= llr_mod;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      written_q[0] <= 6'd0;
      written_q[1] <= 6'd0;
      release_q <= 1'b0;
      release_slot_q <= 3'd0;
    end else begin
      release_q <= 1'b0;
      if (grp_admit) begin
        written_q[admit_buffer_q] <= 6'd0;
      end
      if (llr_valid) begin
        written_q[llr_buffer] <= written_q[llr_buffer] + 6'd1;
        if (written_q[llr_buffer] == 6'd31) begin
          release_q <= 1'b1;
          release_slot_q <= slot_q[llr_buffer];
        end
      end
    end
  end

  // drain in admission order
  assign available = busy_q[drain_buffer_q] && written_q[drain_buffer_q][5];
  assign advance = available && (!tvalid_q || m_axis_tready);
  assign group_done = (drain_user_q == 3'd7) && ({1'b0, drain_sub_q} == count_q[drain_buffer_q] - 3'd1);

  assign beat = {tags_q[drain_buffer_q][{drain_sub_q, 4'd0} +: 16],
                 symbol_q[drain_buffer_q],
                 slot_q[drain_buffer_q],
                 drain_user_q,
                 modulation_q[{drain_buffer_q, drain_user_q}],
                 entry_q[{drain_buffer_q, drain_sub_q, drain_user_q}]};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      drain_buffer_q <= 1'b0;
      drain_sub_q <= 2'd0;
      drain_user_q <= 3'd0;
    end else if (advance) begin
      drain_user_q <= drain_user_q + 3'd1;
      if (drain_user_q == 3'd7) begin
        drain_sub_q <= drain_sub_q + 2'd1;
      end
      if (group_done) begin
        drain_sub_q <= 2'd0;
        drain_buffer_q <= !drain_buffer_q;
      end
    end
  end

  // the handshake takes the synchronized reset one edge ahead of the unit
  // reset, so it is low in every cycle in which the drain logic is in reset
  always_ff @(posedge clk) begin
    if (reset || reset_q) begin
      tvalid_q <= 1'b0;
      tlast_q <= 1'b0;
    end else if (advance) begin
      tvalid_q <= 1'b1;
      tlast_q <= (drain_user_q == 3'd7);
    end else if (m_axis_tready) begin
      tvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tdata_q <= beat;
    end
  end

  // buffer occupancy
  always_comb begin
    busy_next = busy_q;
    if (grp_admit) begin
      busy_next[admit_buffer_q] = 1'b1;
    end
    if (advance && group_done) begin
      busy_next[drain_buffer_q] = 1'b0;
    end
    admit_buffer_next = admit_buffer_q ^ grp_admit;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      busy_q <= 2'b00;
      admit_buffer_q <= 1'b0;
      out_free_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
      admit_buffer_q <= admit_buffer_next;
      out_free_q <= !busy_next[admit_buffer_next];
    end
  end

  assign out_free = out_free_q;
  assign group_release = release_q;
  assign group_release_slot = release_slot_q;
  assign m_axis_tdata = tdata_q;
  assign m_axis_tvalid = tvalid_q;
  assign m_axis_tlast = tlast_q;

endmodule
