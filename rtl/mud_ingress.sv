module mud_ingress (
  input  logic         clk,
  input  logic         reset,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         packet_error,

  output logic         job_valid,
  input  logic         job_ready,
  output logic [1:0]   job_kind,
  output logic [2:0]   job_slot,
  output logic [2:0]   job_buffer,
  output logic [2:0]   job_count,
  output logic [3:0]   job_symbol,

  output logic         load_valid,
  input  logic         load_ready,
  output logic [2:0]   load_buffer,
  output logic [2:0]   load_count,

  input  logic         sym_rd_en,
  input  logic [7:0]   sym_rd_addr,
  output logic [127:0] sym_rd_data,
  input  logic         buffer_free,

  input  logic         chan_busy,
  output logic         chan_wr_valid,
  output logic [1:0]   chan_wr_lane,
  output logic [7:0]   chan_wr_addr,
  output logic [47:0]  chan_wr_data,

  output logic [127:0] cfg_noise,
  output logic [127:0] cfg_mod,

  input  logic         group_release,
  input  logic [2:0]   group_release_slot
);

  localparam int INPUT_DEPTH = 4;
  localparam int JOB_DEPTH = 16;
  localparam int LOAD_DEPTH = 8;

  localparam logic [1:0] TYPE_MALFORMED = 2'd0;
  localparam logic [1:0] TYPE_CONFIG = 2'd1;
  localparam logic [1:0] TYPE_CHANNEL = 2'd2;
  localparam logic [1:0] TYPE_SYMBOL = 2'd3;

  localparam logic [1:0] KIND_GROUP = 2'd0;
  localparam logic [1:0] KIND_GRAM = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam logic [2:0] HEADER = 3'd0;
  localparam logic [2:0] CONFIG = 3'd1;
  localparam logic [2:0] CHANNEL = 3'd2;
  localparam logic [2:0] CHANNEL_DONE = 3'd3;
  localparam logic [2:0] SYMBOL = 3'd4;
  localparam logic [2:0] CLOSE = 3'd5;
  localparam logic [2:0] DROP = 3'd6;

  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  // input buffer, with the head beat in its own register

  logic [64:0] input_store [INPUT_DEPTH];
  logic [1:0]  input_store_write;
  logic [1:0]  input_store_read;
  logic [2:0]  input_store_count;
  logic        input_push;
  logic        input_pop;
  logic        input_head_free;
  logic        input_store_empty;
  logic        input_bypass;
  logic        input_store_push;
  logic        input_store_pop;

  logic [64:0] beat;
  logic        beat_valid;

  assign input_push = s_axis_tvalid & s_axis_tready;
  assign input_head_free = ~beat_valid | input_pop;
  assign input_store_empty = input_store_count == 3'd0;
  assign input_bypass = input_head_free & input_store_empty;
  assign input_store_push = input_push & ~input_bypass;
  assign input_store_pop = input_head_free & ~input_store_empty;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      for (int i = 0; i < INPUT_DEPTH; i++) begin
        input_store[i] <= '0;
      end
    end else if (input_store_push) begin
      input_store[input_store_write] <= {s_axis_tlast, s_axis_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      input_store_write <= '0;
      input_store_read <= '0;
      input_store_count <= '0;
    end else begin
      if (input_store_push) begin
        input_store_write <= input_store_write + 2'd1;
      end
      if (input_store_pop) begin
        input_store_read <= input_store_read + 2'd1;
      end
      input_store_count <= input_store_count + {2'd0, input_store_push} - {2'd0, input_store_pop};
    end
  end

  // ready looks only at the store count and this cycle's push, so it never waits on the parser.
  // it also takes the synchronizer output, one edge ahead of the unit, so no beat is taken
  // in the cycle in which the unit reset rises.
  always_ff @(posedge clk) begin
    if (reset | unit_reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= input_push ? (input_store_count < 3'(INPUT_DEPTH - 1)) : (input_store_count < 3'(INPUT_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      beat_valid <= 1'b0;
      beat <= '0;
    end else if (input_head_free) begin
      beat_valid <= ~input_store_empty | input_push;
      beat <= input_store_empty ? {s_axis_tlast, s_axis_tdata} : input_store[input_store_read];
    end
  end

  // head beat

  logic        beat_last;
  logic [1:0]  header_type;
  logic [2:0]  header_slot;
  logic [3:0]  header_symbol;
  logic        header_close;
  logic [15:0] header_tag;
  logic        modulation_invalid;

  assign beat_last = beat[64];
  assign header_type = beat[63:62];
  assign header_slot = beat[61:59];
  assign header_symbol = beat[58:55];
  assign header_close = beat[54];
  assign header_tag = beat[15:0];

  always_comb begin
    modulation_invalid = 1'b0;
    for (int u = 0; u < 8; u++) begin
      modulation_invalid = modulation_invalid | (beat[16 + 2 * u] & beat[17 + 2 * u]);
    end
  end

  // parser state

  logic [2:0]  state;
  logic [2:0]  state_next;

  logic [7:0]  slot_loaded;
  logic [4:0]  slot_groups [8];
  logic [7:0]  slot_idle;

  logic        group_open;
  logic [2:0]  group_slot;
  logic [3:0]  group_symbol;
  logic [2:0]  group_buffer;
  logic [2:0]  group_count;

  logic [2:0]  packet_slot;
  logic [3:0]  packet_symbol;
  logic        packet_close;
  logic [15:0] packet_tag;
  logic [2:0]  packet_buffer;
  logic [1:0]  packet_place;
  logic [6:0]  payload_index;

  logic [2:0]  buffer_next;
  logic [3:0]  buffers_used;

  logic [47:0]  symbol_half;
  logic         symbol_write_valid;
  logic [7:0]   symbol_write_address;
  logic [127:0] symbol_write_data;

  logic [4:0]  job_store_count;
  logic [3:0]  load_store_count;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_idle[s] = slot_groups[s] == 5'd0;
    end
  end

  // decisions on the head beat

  logic group_match;
  logic symbol_write_free;
  logic channel_write_free;
  logic job_room;
  logic load_room;
  logic close_ready;
  logic header_slot_idle;
  logic header_slot_loaded;
  logic buffer_available;
  logic last_place;

  assign group_match = (header_type == TYPE_SYMBOL) & (header_slot == group_slot) & (header_symbol == group_symbol);
  assign symbol_write_free = ~symbol_write_valid | ~sym_rd_en;
  assign channel_write_free = ~chan_wr_valid | ~chan_busy;
  assign job_room = job_store_count < 5'(JOB_DEPTH - 1);
  assign load_room = load_store_count < 4'(LOAD_DEPTH - 1);
  assign close_ready = symbol_write_free & job_room & load_room;
  assign header_slot_idle = slot_idle[header_slot];
  assign header_slot_loaded = slot_loaded[header_slot];
  assign buffer_available = ~buffers_used[3];
  assign last_place = packet_close | (packet_place == 2'd3);

  logic pop;
  logic drop_packet;
  logic take_header;
  logic open_packet;
  logic start_channel;
  logic write_channel;
  logic hold_half;
  logic write_symbol;
  logic commit_packet;
  logic close_group;
  logic push_gram;
  logic store_config;
  logic push_config;

  always_comb begin
    state_next = state;
    pop = 1'b0;
    drop_packet = 1'b0;
    take_header = 1'b0;
    open_packet = 1'b0;
    start_channel = 1'b0;
    write_channel = 1'b0;
    hold_half = 1'b0;
    write_symbol = 1'b0;
    commit_packet = 1'b0;
    close_group = 1'b0;
    push_gram = 1'b0;
    store_config = 1'b0;

    case (state)
      HEADER: begin
        // an open group is closed first, and the header is judged in the next cycle
        if (beat_valid && group_open && !group_match) begin
          close_group = close_ready;
        end else if (beat_valid) begin
          case (header_type)
            TYPE_CONFIG: begin
              if (header_slot_idle) begin
                pop = 1'b1;
                take_header = 1'b1;
                drop_packet = beat_last;
                state_next = beat_last ? HEADER : CONFIG;
              end
            end
            TYPE_CHANNEL: begin
              if (header_slot_idle) begin
                pop = 1'b1;
                take_header = 1'b1;
                start_channel = 1'b1;
                drop_packet = beat_last;
                state_next = beat_last ? HEADER : CHANNEL;
              end
            end
            TYPE_SYMBOL: begin
              if (!header_slot_loaded || beat_last) begin
                pop = 1'b1;
                drop_packet = 1'b1;
                state_next = beat_last ? HEADER : DROP;
              end else if (group_open || buffer_available) begin
                pop = 1'b1;
                take_header = 1'b1;
                open_packet = 1'b1;
                state_next = SYMBOL;
              end
            end
            TYPE_MALFORMED: begin
              pop = 1'b1;
              drop_packet = 1'b1;
              state_next = beat_last ? HEADER : DROP;
            end
          endcase
        end
      end

      CONFIG: begin
        if (beat_valid) begin
          if (!beat_last) begin
            pop = 1'b1;
            drop_packet = 1'b1;
            state_next = DROP;
          end else if (modulation_invalid) begin
            pop = 1'b1;
            drop_packet = 1'b1;
            state_next = HEADER;
          end else if (job_room) begin
            pop = 1'b1;
            store_config = 1'b1;
            state_next = HEADER;
          end
        end
      end

      CHANNEL: begin
        if (beat_valid && channel_write_free) begin
          pop = 1'b1;
          write_channel = 1'b1;
          if (payload_index == 7'd127) begin
            drop_packet = ~beat_last;
            state_next = beat_last ? CHANNEL_DONE : DROP;
          end else if (beat_last) begin
            drop_packet = 1'b1;
            state_next = HEADER;
          end
        end
      end

      // the Gram job waits until the last channel word is taken
      CHANNEL_DONE: begin
        if (channel_write_free && job_room) begin
          push_gram = 1'b1;
          state_next = HEADER;
        end
      end

      SYMBOL: begin
        if (beat_valid && !payload_index[0]) begin
          pop = 1'b1;
          hold_half = 1'b1;
          drop_packet = beat_last;
          state_next = beat_last ? HEADER : SYMBOL;
        end else if (beat_valid && symbol_write_free) begin
          pop = 1'b1;
          write_symbol = 1'b1;
          if (payload_index[3:0] == 4'd15) begin
            commit_packet = beat_last;
            drop_packet = ~beat_last;
            state_next = !beat_last ? DROP : last_place ? CLOSE : HEADER;
          end else if (beat_last) begin
            drop_packet = 1'b1;
            state_next = HEADER;
          end
        end
      end

      // the group job waits until the last symbol word is written
      CLOSE: begin
        if (close_ready) begin
          close_group = 1'b1;
          state_next = HEADER;
        end
      end

      default: begin
        if (beat_valid) begin
          pop = 1'b1;
          state_next = beat_last ? HEADER : DROP;
        end
      end
    endcase
  end

  assign input_pop = pop;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      state <= HEADER;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      packet_error <= 1'b0;
    end else if (drop_packet) begin
      packet_error <= 1'b1;
    end
  end

  // packet fields

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      packet_slot <= '0;
      packet_symbol <= '0;
      packet_close <= 1'b0;
      packet_tag <= '0;
    end else if (take_header) begin
      packet_slot <= header_slot;
      packet_symbol <= header_symbol;
      packet_close <= header_close;
      packet_tag <= header_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      packet_buffer <= '0;
      packet_place <= '0;
    end else if (open_packet) begin
      packet_buffer <= group_open ? group_buffer : buffer_next;
      packet_place <= group_open ? group_count[1:0] : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      payload_index <= '0;
    end else if (take_header) begin
      payload_index <= '0;
    end else if (pop) begin
      payload_index <= payload_index + 7'd1;
    end
  end

  // open group

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      group_open <= 1'b0;
      group_slot <= '0;
      group_symbol <= '0;
      group_buffer <= '0;
      group_count <= '0;
    end else if (commit_packet) begin
      group_open <= 1'b1;
      group_slot <= packet_slot;
      group_symbol <= packet_symbol;
      group_buffer <= packet_buffer;
      group_count <= {1'b0, packet_place} + 3'd1;
    end else if (close_group) begin
      group_open <= 1'b0;
    end
  end

  // symbol buffers

  logic allocate_buffer;

  assign allocate_buffer = commit_packet & (packet_place == 2'd0);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      buffer_next <= '0;
      buffers_used <= '0;
    end else begin
      if (allocate_buffer) begin
        buffer_next <= buffer_next + 3'd1;
      end
      buffers_used <= buffers_used + {3'd0, allocate_buffer} - {3'd0, buffer_free};
    end
  end

  // channel slots

  logic        job_push;
  logic [1:0]  job_push_kind;
  logic [2:0]  job_push_slot;
  logic [7:0]  slot_group_close;
  logic [7:0]  slot_group_release;

  // A configuration recomputes the terms only of a slot whose channel is
  // loaded: a slot without one has no Gram words in the terms memory, and
  // its Gram job takes the stored noise variance when the channel arrives.
  assign push_config = store_config & slot_loaded[packet_slot];
  assign job_push = close_group | push_gram | push_config;
  assign job_push_kind = close_group ? KIND_GROUP : push_gram ? KIND_GRAM : KIND_CONFIG;
  assign job_push_slot = close_group ? group_slot : packet_slot;
  assign slot_group_close = close_group ? (8'd1 << group_slot) : 8'd0;
  assign slot_group_release = group_release ? (8'd1 << group_release_slot) : 8'd0;

  // Channel and configuration headers wait only for the slot's groups. A
  // term job of the slot that is still queued or running is superseded by
  // the one that the new packet queues, and no group reads its results.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      for (int s = 0; s < 8; s++) begin
        slot_groups[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        slot_groups[s] <= slot_groups[s] + {4'd0, slot_group_close[s]} - {4'd0, slot_group_release[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      slot_loaded <= '0;
    end else if (start_channel) begin
      slot_loaded[header_slot] <= 1'b0;
    end else if (push_gram) begin
      slot_loaded[packet_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      cfg_noise <= '0;
      cfg_mod <= '0;
    end else if (store_config) begin
      // constant slices, because Yosys mis-reads a variable part-select on the left
      for (int slot = 0; slot < 8; slot++) begin
        if (packet_slot == 3'(slot)) begin
          cfg_noise[16 * slot +: 16] <= beat[15:0];
          cfg_mod[16 * slot +: 16] <= beat[31:16];
        end
      end
    end
  end

  // channel writes

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      chan_wr_valid <= 1'b0;
      chan_wr_lane <= '0;
      chan_wr_addr <= '0;
      chan_wr_data <= '0;
    end else if (write_channel) begin
      chan_wr_valid <= 1'b1;
      chan_wr_lane <= payload_index[1:0];
      chan_wr_addr <= {packet_slot, payload_index[6:2]};
      chan_wr_data <= beat[47:0];
    end else if (!chan_busy) begin
      chan_wr_valid <= 1'b0;
    end
  end

  // symbol words

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      symbol_half <= '0;
    end else if (hold_half) begin
      symbol_half <= {beat[55:32], beat[23:0]};
    end
  end

  logic [15:0] symbol_word_tag;

  assign symbol_word_tag = payload_index[3:1] == 3'd0 ? packet_tag : 16'd0;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      symbol_write_valid <= 1'b0;
      symbol_write_address <= '0;
      symbol_write_data <= '0;
    end else if (write_symbol) begin
      symbol_write_valid <= 1'b1;
      symbol_write_address <= {packet_buffer, packet_place, payload_index[3:1]};
      symbol_write_data <= {16'd0, symbol_word_tag, beat[55:32], beat[23:0], symbol_half};
    end else if (!sym_rd_en) begin
      symbol_write_valid <= 1'b0;
    end
  end

  // symbol SRAM, reads first

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_address;
  logic [127:0] sram_read_data;
  logic         read_pending;

  assign sram_ce = sym_rd_en | symbol_write_valid;
  assign sram_we = ~sym_rd_en;
  assign sram_address = sym_rd_en ? sym_rd_addr : symbol_write_address;

  mud_sram_sym symbol_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata (symbol_write_data),
    .rdata (sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= sym_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      sym_rd_data <= '0;
    end else if (read_pending) begin
      sym_rd_data <= sram_read_data;
    end
  end

  // queue entries are registered once before they enter the queues

  logic        job_pending;
  logic [14:0] job_pending_entry;
  logic        load_pending;
  logic [5:0]  load_pending_entry;
  logic [14:0] job_push_entry;

  assign job_push_entry = close_group ? {job_push_kind, job_push_slot, group_buffer, group_count, group_symbol} : {job_push_kind, job_push_slot, 10'd0};

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      job_pending <= 1'b0;
      job_pending_entry <= '0;
      load_pending <= 1'b0;
      load_pending_entry <= '0;
    end else begin
      job_pending <= job_push;
      job_pending_entry <= job_push_entry;
      load_pending <= close_group;
      load_pending_entry <= {group_buffer, group_count};
    end
  end

  // job queue

  logic [14:0] job_store [JOB_DEPTH];
  logic [3:0]  job_store_write;
  logic [3:0]  job_store_read;
  logic [14:0] job_head_entry;
  logic        job_head_free;
  logic        job_store_empty;
  logic        job_bypass;
  logic        job_store_push;
  logic        job_store_pop;

  assign job_head_free = ~job_valid | job_ready;
  assign job_store_empty = job_store_count == 5'd0;
  assign job_bypass = job_head_free & job_store_empty;
  assign job_store_push = job_pending & ~job_bypass;
  assign job_store_pop = job_head_free & ~job_store_empty;
  assign job_head_entry = job_store_empty ? job_pending_entry : job_store[job_store_read];

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      for (int i = 0; i < JOB_DEPTH; i++) begin
        job_store[i] <= '0;
      end
    end else if (job_store_push) begin
      job_store[job_store_write] <= job_pending_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      job_store_write <= '0;
      job_store_read <= '0;
      job_store_count <= '0;
    end else begin
      if (job_store_push) begin
        job_store_write <= job_store_write + 4'd1;
      end
      if (job_store_pop) begin
        job_store_read <= job_store_read + 4'd1;
      end
      job_store_count <= job_store_count + {4'd0, job_store_push} - {4'd0, job_store_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      job_valid <= 1'b0;
      job_kind <= '0;
      job_slot <= '0;
      job_buffer <= '0;
      job_count <= '0;
      job_symbol <= '0;
    end else if (job_head_free) begin
      job_valid <= ~job_store_empty | job_pending;
      {job_kind, job_slot, job_buffer, job_count, job_symbol} <= job_head_entry;
    end
  end

  // load queue

  logic [5:0] load_store [LOAD_DEPTH];
  logic [2:0] load_store_write;
  logic [2:0] load_store_read;
  logic       load_head_free;
  logic       load_store_empty;
  logic       load_bypass;
  logic       load_store_push;
  logic       load_store_pop;

  assign load_head_free = ~load_valid | load_ready;
  assign load_store_empty = load_store_count == 4'd0;
  assign load_bypass = load_head_free & load_store_empty;
  assign load_store_push = load_pending & ~load_bypass;
  assign load_store_pop = load_head_free & ~load_store_empty;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      for (int i = 0; i < LOAD_DEPTH; i++) begin
        load_store[i] <= '0;
      end
    end else if (load_store_push) begin
      load_store[load_store_write] <= load_pending_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      load_store_write <= '0;
      load_store_read <= '0;
      load_store_count <= '0;
    end else begin
      if (load_store_push) begin
        load_store_write <= load_store_write + 3'd1;
      end
      if (load_store_pop) begin
        load_store_read <= load_store_read + 3'd1;
      end
      load_store_count <= load_store_count + {3'd0, load_store_push} - {3'd0, load_store_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      load_valid <= 1'b0;
      load_buffer <= '0;
      load_count <= '0;
    end else if (load_head_free) begin
      load_valid <= ~load_store_empty | load_pending;
      {load_buffer, load_count} <= load_store_empty ? load_pending_entry : load_store[load_store_read];
    end
  end

endmodule
