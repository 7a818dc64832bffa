module mud_seq (
  input  logic          clk,
  input  logic          reset,

  input  logic          job_valid,
  output logic          job_ready,
  input  logic [1:0]    job_kind,
  input  logic [2:0]    job_slot,
  input  logic [2:0]    job_buffer,
  input  logic [2:0]    job_count,
  input  logic [3:0]    job_symbol,

  input  logic          load_valid,
  output logic          load_ready,
  input  logic [2:0]    load_buffer,
  input  logic [2:0]    load_count,

  output logic          sym_rd_en,
  output logic [7:0]    sym_rd_addr,
  input  logic [127:0]  sym_rd_data,
  output logic          buffer_free,
  output logic          chan_busy,

  output logic          term_start,
  output logic          term_kind,
  output logic [2:0]    term_slot,
  input  logic          term_busy,
  input  logic [3:0]    term_ready,

  input  logic          out_free,
  output logic          grp_admit,
  output logic [2:0]    grp_slot,
  output logic [3:0]    grp_symbol,
  output logic [2:0]    grp_count,
  output logic [63:0]   grp_tags,

  output logic          pass_valid,
  output logic [1:0]    pass_kind,
  output logic          pass_first,
  output logic          pass_last,
  output logic          pass_chan_read,
  output logic [2:0]    pass_slot,
  output logic [1:0]    pass_pair,
  output logic          pass_half,
  output logic [1:0]    pass_sub,
  output logic [2:0]    pass_antenna,
  output logic [1:0]    pass_iteration,
  output logic          pass_buffer,

  output logic          fill_valid,
  output logic [5:0]    fill_addr,
  output logic [95:0]   fill_data
);

  localparam logic [1:0] INNER = 2'd0;
  localparam logic [1:0] UPDATE = 2'd1;
  localparam logic [1:0] GRAM_A = 2'd2;
  localparam logic [1:0] GRAM_B = 2'd3;

  localparam logic [1:0] JOB_GROUP = 2'd0;
  localparam logic [1:0] JOB_GRAM = 2'd1;

  localparam logic [1:0] RUN_IDLE = 2'd0;
  localparam logic [1:0] RUN_GROUP = 2'd1;
  localparam logic [1:0] RUN_GRAM = 2'd2;

  logic          reset_q;

  // job taken from the queue
  logic          job_ready_q;
  logic          take_group;
  logic          take_term;
  logic          held_q;
  logic [2:0]    held_slot_q;
  logic [2:0]    held_buffer_q;
  logic [2:0]    held_count_q;
  logic [3:0]    held_symbol_q;

  // term jobs waiting to start, at most one a slot
  logic [7:0]    term_waiting_q;
  logic [7:0]    term_gram_q;
  logic [7:0]    term_older_q [8];
  logic [7:0]    term_oldest;
  logic          term_merge;
  logic          term_take_q;
  logic          term_next_valid_q;
  logic [2:0]    term_next_slot_q;
  logic          term_next_gram_q;
  logic [2:0]    term_pick;

  // lane schedule
  logic [1:0]    run_q;
  logic [5:0]    phase_q;
  logic [3:0]    step_q;
  logic [2:0]    run_slot_q;
  logic          run_half_q;
  logic          run_buffer_q;
  logic          frame_end;
  logic [1:0]    next_run;
  logic [5:0]    next_phase;
  logic [3:0]    next_step;
  logic [2:0]    next_slot;
  logic          next_half;
  logic          next_buffer;

  // pass command
  logic          pass_valid_q;
  logic [1:0]    pass_kind_q;
  logic          pass_first_q;
  logic          pass_last_q;
  logic          pass_chan_read_q;
  logic [2:0]    pass_slot_q;
  logic [1:0]    pass_pair_q;
  logic          pass_half_q;
  logic [1:0]    pass_sub_q;
  logic [2:0]    pass_antenna_q;
  logic [1:0]    pass_iteration_q;
  logic          pass_buffer_q;
  logic          chan_busy_q;
  logic          update_before_q;
  logic [1:0]    command_kind;
  logic          command_first;
  logic          command_last;
  logic          command_chan_read;
  logic [1:0]    command_pair;
  logic [1:0]    command_sub;
  logic [2:0]    command_antenna;
  logic [1:0]    command_iteration;

  // admission
  logic          group_go;
  logic          gram_go;
  logic          config_go;
  logic          term_go;
  logic          term_idle;
  logic          term_on_job;
  logic          terms_ready;
  logic [1:0]    term_hold_q;
  logic          term_start_q;
  logic          term_kind_q;
  logic [2:0]    term_slot_q;
  logic          group_half_q;
  logic          out_buffer_q;
  logic          grp_admit_q;
  logic [2:0]    grp_slot_q;
  logic [3:0]    grp_symbol_q;
  logic [2:0]    grp_count_q;
  logic [63:0]   grp_tags_q;

  // residual halves
  logic [1:0]    loaded_q;
  logic [1:0]    running_q;
  logic [2:0]    half_buffer_q [2];
  logic [2:0]    half_count_q [2];
  logic [63:0]   tags_q [2];

  // fill
  logic          load_ready_q;
  logic          fill_next_half_q;
  logic          fill_active_q;
  logic          fill_half_q;
  logic [2:0]    fill_buffer_q;
  logic [2:0]    fill_count_q;
  logic [4:0]    fill_index_q;
  logic          fill_issue;
  logic          fill_real;
  logic          issue_valid_q;
  logic          issue_real_q;
  logic          issue_half_q;
  logic [4:0]    issue_index_q;
  logic          wait_valid_q;
  logic          wait_real_q;
  logic          wait_half_q;
  logic [4:0]    wait_index_q;
  logic          arrive_valid_q;
  logic          arrive_real_q;
  logic          arrive_half_q;
  logic [4:0]    arrive_index_q;
  logic          sym_rd_en_q;
  logic [7:0]    sym_rd_addr_q;
  logic          buffer_free_q;
  logic          fill_valid_q;
  logic [5:0]    fill_addr_q;
  logic [95:0]   fill_data_q;

  // bits [127:112] of a symbol word are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]  symbol_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // every unit keeps its own reset register to limit the fanout, so flat
  // synthesis must not merge the copies
  (* keep *) always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // job queue head: a group into the holding register, a term job into the term queue
  always_ff @(posedge clk) begin
    if (reset_q) begin
      job_ready_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      job_ready_q <= job_valid && !job_ready_q && (job_kind != JOB_GROUP || !held_q);
      if (take_group) begin
        held_q <= 1'b1;
      end else if (group_go) begin
        held_q <= 1'b0;
      end
    end
  end

  assign take_group = job_ready_q && job_kind == JOB_GROUP;
  assign take_term = job_ready_q && job_kind != JOB_GROUP;

  always_ff @(posedge clk) begin
    if (take_group) begin
      held_slot_q <= job_slot;
      held_buffer_q <= job_buffer;
      held_count_q <= job_count;
      held_symbol_q <= job_symbol;
    end
  end

  assign job_ready = job_ready_q;

  // A term job of a slot that already has one waiting is merged into it,
  // because the waiting job reads the noise field and the channel only once
  // it starts. A Gram job covers a configuration job, and the merged job
  // takes the age of the newer one.
  assign term_merge = term_waiting_q[job_slot] && !(term_go && term_next_slot_q == job_slot);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      term_waiting_q <= 8'd0;
      term_gram_q <= 8'd0;
      term_take_q <= 1'b0;
    end else begin
      term_take_q <= take_term;
      for (int slot = 0; slot < 8; slot++) begin
        if (take_term && job_slot == 3'(slot)) begin
          term_waiting_q[slot] <= 1'b1;
          term_gram_q[slot] <= job_kind == JOB_GRAM || (term_merge && term_gram_q[slot]);
        end else if (term_go && term_next_slot_q == 3'(slot)) begin
          term_waiting_q[slot] <= 1'b0;
        end
      end
    end
  end

  // term_older_q[i][j]: the job of slot i is older than that of slot j
  always_ff @(posedge clk) begin
    if (take_term) begin
      for (int slot = 0; slot < 8; slot++) begin
        term_older_q[slot][job_slot] <= term_waiting_q[slot] && job_slot != 3'(slot);
      end
      term_older_q[job_slot] <= 8'd0;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      term_oldest[slot] = term_waiting_q[slot];
      for (int other = 0; other < 8; other++) begin
        if (other != slot && term_waiting_q[other] && !term_older_q[slot][other]) begin
          term_oldest[slot] = 1'b0;
        end
      end
    end
    term_pick = 3'd0;
    for (int slot = 0; slot < 8; slot++) begin
      if (term_oldest[slot]) begin
        term_pick = 3'(slot);
      end
    end
    if (held_q && term_waiting_q[held_slot_q]) begin
      term_pick = held_slot_q;
    end
  end

  // The next job is chosen a cycle ahead. The job of the group that starts
  // next goes first, then the oldest, and no job starts in the cycle after
  // a take, whose merge the choice has not seen.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      term_next_valid_q <= 1'b0;
    end else begin
      term_next_valid_q <= term_waiting_q != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    term_next_slot_q <= term_pick;
    term_next_gram_q <= term_gram_q[term_pick];
  end

  // the term unit raises term_busy within two cycles of term_start, and
  // term_ready belongs to the job before until then
  assign term_idle = !term_busy && term_hold_q == 2'd0;
  assign term_on_job = (term_busy || term_hold_q != 2'd0) && term_slot_q == held_slot_q;
  assign terms_ready = !term_waiting_q[held_slot_q] && (!term_on_job || (term_ready[0] && term_hold_q == 2'd0));

  // a new frame starts in the cycle after the last command of the one before
  always_comb begin
    case (run_q)
      RUN_GROUP: frame_end = step_q == 4'd15 && phase_q == 6'd31;
      RUN_GRAM: frame_end = phase_q == 6'd63;
      default: frame_end = 1'b1;
    endcase
  end

  // a waiting Gram frame goes ahead of a group
  assign gram_go = frame_end && term_next_valid_q && term_next_gram_q && term_idle && !term_take_q;
  assign config_go = term_next_valid_q && !term_next_gram_q && term_idle && !term_take_q;
  assign term_go = gram_go || config_go;
  assign group_go = frame_end && held_q && loaded_q[group_half_q] && out_free && terms_ready && !gram_go;

  always_comb begin
    next_run = run_q;
    next_phase = phase_q + 6'd1;
    next_step = step_q;
    next_slot = run_slot_q;
    next_half = run_half_q;
    next_buffer = run_buffer_q;
    if (run_q == RUN_GROUP && phase_q == 6'd63) begin
      next_step = step_q + 4'd1;
    end
    if (frame_end) begin
      next_phase = 6'd0;
      next_step = 4'd0;
      if (group_go) begin
        next_run = RUN_GROUP;
        next_slot = held_slot_q;
        next_half = group_half_q;
        next_buffer = out_buffer_q;
      end else if (gram_go) begin
        next_run = RUN_GRAM;
        next_slot = term_next_slot_q;
      end else begin
        next_run = RUN_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      run_q <= RUN_IDLE;
      phase_q <= 6'd0;
      step_q <= 4'd0;
    end else begin
      run_q <= next_run;
      phase_q <= next_phase;
      step_q <= next_step;
    end
  end

  always_ff @(posedge clk) begin
    run_slot_q <= next_slot;
    run_half_q <= next_half;
    run_buffer_q <= next_buffer;
  end

  // pass command of the next cycle
  always_comb begin
    if (next_run == RUN_GRAM) begin
      command_kind = next_phase[0] ? GRAM_B : GRAM_A;
      command_first = next_phase[3:0] == 4'd0;
      command_last = next_phase[3:0] == 4'd15;
      command_chan_read = !next_phase[0];
      command_pair = next_phase[5:4];
      command_sub = 2'd0;
      command_antenna = next_phase[3:1];
      command_iteration = 2'd0;
    end else begin
      command_kind = next_phase[5] ? UPDATE : INNER;
      command_first = next_phase[2:0] == 3'd0;
      command_last = next_phase[2:0] == 3'd7 && !next_phase[5];
      command_chan_read = next_phase[5:3] == 3'd0;
      command_pair = next_step[1:0];
      command_sub = next_phase[4:3];
      command_antenna = next_phase[2:0];
      command_iteration = next_step[3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pass_valid_q <= 1'b0;
      pass_first_q <= 1'b0;
      pass_last_q <= 1'b0;
      pass_chan_read_q <= 1'b0;
      chan_busy_q <= 1'b0;
      update_before_q <= 1'b0;
    end else begin
      pass_valid_q <= next_run != RUN_IDLE;
      pass_first_q <= next_run != RUN_IDLE && command_first;
      pass_last_q <= next_run != RUN_IDLE && command_last;
      pass_chan_read_q <= next_run != RUN_IDLE && command_chan_read;
      chan_busy_q <= pass_chan_read_q;
      update_before_q <= pass_valid_q && pass_kind_q == UPDATE;
    end
  end

  always_ff @(posedge clk) begin
    if (next_run != RUN_IDLE) begin
      pass_kind_q <= command_kind;
      pass_slot_q <= next_slot;
      pass_pair_q <= command_pair;
      pass_half_q <= next_half;
      pass_sub_q <= command_sub;
      pass_antenna_q <= command_antenna;
      pass_iteration_q <= command_iteration;
      pass_buffer_q <= next_buffer;
    end
  end

  assign pass_valid = pass_valid_q;
  assign pass_kind = pass_kind_q;
  assign pass_first = pass_first_q;
  assign pass_last = pass_last_q;
  assign pass_chan_read = pass_chan_read_q;
  assign pass_slot = pass_slot_q;
  assign pass_pair = pass_pair_q;
  assign pass_half = pass_half_q;
  assign pass_sub = pass_sub_q;
  assign pass_antenna = pass_antenna_q;
  assign pass_iteration = pass_iteration_q;
  assign pass_buffer = pass_buffer_q;
  assign chan_busy = chan_busy_q;

  // term unit jobs
  always_ff @(posedge clk) begin
    if (reset_q) begin
      term_start_q <= 1'b0;
      term_kind_q <= 1'b0;
      term_slot_q <= 3'd0;
      term_hold_q <= 2'd0;
    end else begin
      term_start_q <= term_go;
      if (term_go) begin
        term_kind_q <= config_go;
        term_slot_q <= term_next_slot_q;
        term_hold_q <= 2'd3;
      end else if (term_hold_q != 2'd0) begin
        term_hold_q <= term_hold_q - 2'd1;
      end
    end
  end

  assign term_start = term_start_q;
  assign term_kind = term_kind_q;
  assign term_slot = term_slot_q;

  // group admission, output buffers and residual halves alternate from 0
  always_ff @(posedge clk) begin
    if (reset_q) begin
      grp_admit_q <= 1'b0;
      group_half_q <= 1'b0;
      out_buffer_q <= 1'b0;
    end else begin
      grp_admit_q <= group_go;
      if (group_go) begin
        group_half_q <= !group_half_q;
        out_buffer_q <= !out_buffer_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_go) begin
      grp_slot_q <= held_slot_q;
      grp_symbol_q <= held_symbol_q;
      grp_count_q <= held_count_q;
      grp_tags_q <= tags_q[group_half_q];
    end
  end

  assign grp_admit = grp_admit_q;
  assign grp_slot = grp_slot_q;
  assign grp_symbol = grp_symbol_q;
  assign grp_count = grp_count_q;
  assign grp_tags = grp_tags_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      loaded_q <= 2'd0;
      running_q <= 2'd0;
    end else begin
      if (fill_valid_q && fill_addr_q[4:0] == 5'd31) begin
        loaded_q[fill_addr_q[5]] <= 1'b1;
      end
      if (group_go) begin
        loaded_q[group_half_q] <= 1'b0;
        running_q[group_half_q] <= 1'b1;
      end
      if (run_q == RUN_GROUP && frame_end) begin
        running_q[run_half_q] <= 1'b0;
      end
    end
  end

  // residual fill from the symbol buffers, r = 4 y in the lanes
  always_ff @(posedge clk) begin
    if (reset_q) begin
      load_ready_q <= 1'b0;
      fill_next_half_q <= 1'b0;
      fill_active_q <= 1'b0;
      fill_index_q <= 5'd0;
    end else begin
      load_ready_q <= load_valid && !load_ready_q && !fill_active_q && !loaded_q[fill_next_half_q] && !running_q[fill_next_half_q];
      if (load_ready_q) begin
        fill_next_half_q <= !fill_next_half_q;
        fill_active_q <= 1'b1;
        fill_index_q <= 5'd0;
      end else if (fill_issue) begin
        fill_index_q <= fill_index_q + 5'd1;
        if (fill_index_q == 5'd31) begin
          fill_active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_ready_q) begin
      fill_half_q <= fill_next_half_q;
      fill_buffer_q <= load_buffer;
      fill_count_q <= load_count;
      half_buffer_q[fill_next_half_q] <= load_buffer;
      half_count_q[fill_next_half_q] <= load_count;
    end
  end

  assign load_ready = load_ready_q;

  // a word is written in the lanes five cycles after its issue, in the same
  // cycle as the update write of the command one cycle before it
  assign fill_issue = fill_active_q && !update_before_q;
  assign fill_real = {1'b0, fill_index_q[4:3]} < fill_count_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      issue_valid_q <= 1'b0;
      wait_valid_q <= 1'b0;
      arrive_valid_q <= 1'b0;
      sym_rd_en_q <= 1'b0;
      buffer_free_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= fill_issue;
      wait_valid_q <= issue_valid_q;
      arrive_valid_q <= wait_valid_q;
      sym_rd_en_q <= fill_issue && fill_real;
      buffer_free_q <= issue_valid_q && issue_index_q == 5'd31;
      fill_valid_q <= arrive_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_issue) begin
      issue_real_q <= fill_real;
      issue_half_q <= fill_half_q;
      issue_index_q <= fill_index_q;
      sym_rd_addr_q <= {fill_buffer_q, fill_index_q};
    end
    if (issue_valid_q) begin
      wait_real_q <= issue_real_q;
      wait_half_q <= issue_half_q;
      wait_index_q <= issue_index_q;
    end
    if (wait_valid_q) begin
      arrive_real_q <= wait_real_q;
      arrive_half_q <= wait_half_q;
      arrive_index_q <= wait_index_q;
    end
  end

  assign symbol_word = arrive_real_q ? sym_rd_data : 128'd0;

  always_ff @(posedge clk) begin
    if (arrive_valid_q) begin
      fill_addr_q <= {arrive_half_q, arrive_index_q};
      fill_data_q <= symbol_word[95:0];
      // constant slices, because Yosys mis-reads a variable part-select on the left
      for (int half = 0; half < 2; half++) begin
        for (int sub = 0; sub < 4; sub++) begin
          if (arrive_index_q[2:0] == 3'd0 && arrive_half_q == 1'(half) && arrive_index_q[4:3] == 2'(sub)) begin
            tags_q[half][16 * sub +: 16] <= symbol_word[111:96];
          end
        end
      end
    end
  end

  assign sym_rd_en = sym_rd_en_q;
  assign sym_rd_addr = sym_rd_addr_q;
  assign buffer_free = buffer_free_q;
  assign fill_valid = fill_valid_q;
  assign fill_addr = fill_addr_q;
  assign fill_data = fill_data_q;

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (reset_q) !(job_ready_q && job_kind == 2'd3))
    else $error("seq: job of unknown kind");

  assert property (@(posedge clk) disable iff (reset_q) !term_go || term_waiting_q[term_next_slot_q])
    else $error("seq: term job started for slot %0d with none waiting", term_next_slot_q);

  assert property (@(posedge clk) disable iff (reset_q)
    !group_go || (half_buffer_q[group_half_q] == held_buffer_q && half_count_q[group_half_q] == held_count_q))
    else $error("seq: group and loaded residual half disagree");

  // the term unit must keep ahead of the solver's term reads
  assert property (@(posedge clk) disable iff (reset_q)
    !(pass_valid_q && pass_kind_q == INNER && pass_first_q && pass_sub_q == 2'd0 && pass_iteration_q == 2'd0
      && (term_busy || term_hold_q != 2'd0) && term_slot_q == pass_slot_q) || term_ready[pass_pair_q])
    else $error("seq: terms of slot %0d pair %0d read before they are stored", pass_slot_q, pass_pair_q);

  assert property (@(posedge clk) disable iff (reset_q)
    !(pass_valid_q && pass_kind_q == UPDATE && pass_first_q && pass_sub_q == 2'd0
      && (pass_iteration_q == 2'd3 || (pass_iteration_q == 2'd2 && pass_pair_q == 2'd3))
      && (term_busy || term_hold_q != 2'd0) && term_slot_q == pass_slot_q))
    else $error("seq: demapper factors of slot %0d read before they are stored", pass_slot_q);
`endif

endmodule
