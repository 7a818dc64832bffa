module mud_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        packet_error,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int LANES = 4;

  // scan ports are stitched after placement
  assign scan_out = '0;

  // reset
  logic reset;

  mud_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // ingress to sequencer
  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_kind;
  logic [2:0]   job_slot;
  logic [2:0]   job_buffer;
  logic [2:0]   job_count;
  logic [3:0]   job_symbol;
  logic         load_valid;
  logic         load_ready;
  logic [2:0]   load_buffer;
  logic [2:0]   load_count;
  logic         sym_rd_en;
  logic [7:0]   sym_rd_addr;
  logic [127:0] sym_rd_data;
  logic         buffer_free;
  logic         chan_busy;
  logic         chan_wr_valid;
  logic [1:0]   chan_wr_lane;
  logic [7:0]   chan_wr_addr;
  logic [47:0]  chan_wr_data;
  logic [127:0] cfg_noise;
  logic [127:0] cfg_mod;
  logic         group_release;
  logic [2:0]   group_release_slot;

  // sequencer to datapath
  logic         pass_valid;
  logic [1:0]   pass_kind;
  logic         pass_first;
  logic         pass_last;
  logic         pass_chan_read;
  logic [2:0]   pass_slot;
  logic [1:0]   pass_pair;
  logic         pass_half;
  logic [1:0]   pass_sub;
  logic [2:0]   pass_antenna;
  logic [1:0]   pass_iteration;
  logic         pass_buffer;
  logic         fill_valid;
  logic [5:0]   fill_addr;
  logic [95:0]  fill_data;

  // term unit
  logic         term_start;
  logic         term_kind;
  logic [2:0]   term_slot;
  logic         term_busy;
  logic [3:0]   term_ready;
  logic         ld_req;
  logic [6:0]   ld_addr;
  logic [63:0]  ld_data;

  // lanes, reduction and solver
  logic [LANES-1:0][61:0] lane_acc1;
  logic [LANES-1:0][61:0] lane_acc2;
  logic         sum_valid;
  logic [65:0]  sum_q1;
  logic [65:0]  sum_q2;
  logic         gram_valid;
  logic [28:0]  gram_g11;
  logic [28:0]  gram_g22;
  logic [59:0]  gram_g12;
  logic         delta_valid;
  logic [1:0]   delta_sub;
  logic [33:0]  delta_d1;
  logic [33:0]  delta_d2;

  // demapper and egress
  logic         out_free;
  logic         grp_admit;
  logic [2:0]   grp_slot;
  logic [3:0]   grp_symbol;
  logic [2:0]   grp_count;
  logic [63:0]  grp_tags;
  logic         dm_valid;
  logic         dm_buffer;
  logic [2:0]   dm_slot;
  logic [1:0]   dm_sub;
  logic [1:0]   dm_pair;
  logic [31:0]  dm_s1;
  logic [31:0]  dm_s2;
  logic [63:0]  dm_terms;
  logic         llr_valid;
  logic         llr_buffer;
  logic [1:0]   llr_sub;
  logic [2:0]   llr_user;
  logic [35:0]  llr_bits;
  logic [1:0]   llr_mod;

  mud_ingress u_ingress (
    .clk                (clk),
    .reset              (reset),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .packet_error       (packet_error),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_kind           (job_kind),
    .job_slot           (job_slot),
    .job_buffer         (job_buffer),
    .job_count          (job_count),
    .job_symbol         (job_symbol),
    .load_valid         (load_valid),
    .load_ready         (load_ready),
    .load_buffer        (load_buffer),
    .load_count         (load_count),
    .sym_rd_en          (sym_rd_en),
    .sym_rd_addr        (sym_rd_addr),
    .sym_rd_data        (sym_rd_data),
    .buffer_free        (buffer_free),
    .chan_busy          (chan_busy),
    .chan_wr_valid      (chan_wr_valid),
    .chan_wr_lane       (chan_wr_lane),
    .chan_wr_addr       (chan_wr_addr),
    .chan_wr_data       (chan_wr_data),
    .cfg_noise          (cfg_noise),
    .cfg_mod            (cfg_mod),
    .group_release      (group_release),
    .group_release_slot (group_release_slot)
  );

  mud_seq u_seq (
    .clk            (clk),
    .reset          (reset),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_kind       (job_kind),
    .job_slot       (job_slot),
    .job_buffer     (job_buffer),
    .job_count      (job_count),
    .job_symbol     (job_symbol),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_buffer    (load_buffer),
    .load_count     (load_count),
    .sym_rd_en      (sym_rd_en),
    .sym_rd_addr    (sym_rd_addr),
    .sym_rd_data    (sym_rd_data),
    .buffer_free    (buffer_free),
    .chan_busy      (chan_busy),
    .term_start     (term_start),
    .term_kind      (term_kind),
    .term_slot      (term_slot),
    .term_busy      (term_busy),
    .term_ready     (term_ready),
    .out_free       (out_free),
    .grp_admit      (grp_admit),
    .grp_slot       (grp_slot),
    .grp_symbol     (grp_symbol),
    .grp_count      (grp_count),
    .grp_tags       (grp_tags),
    .pass_valid     (pass_valid),
    .pass_kind      (pass_kind),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .pass_chan_read (pass_chan_read),
    .pass_slot      (pass_slot),
    .pass_pair      (pass_pair),
    .pass_half      (pass_half),
    .pass_sub       (pass_sub),
    .pass_antenna   (pass_antenna),
    .pass_iteration (pass_iteration),
    .pass_buffer    (pass_buffer),
    .fill_valid     (fill_valid),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mud_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (clk),
      .reset          (reset),
      .chan_busy      (chan_busy),
      .chan_wr_valid  (chan_wr_valid),
      .chan_wr_lane   (chan_wr_lane),
      .chan_wr_addr   (chan_wr_addr),
      .chan_wr_data   (chan_wr_data),
      .pass_valid     (pass_valid),
      .pass_kind      (pass_kind),
      .pass_first     (pass_first),
      .pass_last      (pass_last),
      .pass_chan_read (pass_chan_read),
      .pass_slot      (pass_slot),
      .pass_pair      (pass_pair),
      .pass_half      (pass_half),
      .pass_sub       (pass_sub),
      .pass_antenna   (pass_antenna),
      .fill_valid     (fill_valid),
      .fill_addr      (fill_addr),
      .fill_data      (fill_data),
      .delta_valid    (delta_valid),
      .delta_sub      (delta_sub),
      .delta_d1       (delta_d1),
      .delta_d2       (delta_d2),
      .lane_acc1      (lane_acc1[lane]),
      .lane_acc2      (lane_acc2[lane])
    );
  end

  mud_reduce u_reduce (
    .clk        (clk),
    .reset      (reset),
    .pass_valid (pass_valid),
    .pass_kind  (pass_kind),
    .pass_last  (pass_last),
    .lane_acc1  (lane_acc1),
    .lane_acc2  (lane_acc2),
    .sum_valid  (sum_valid),
    .sum_q1     (sum_q1),
    .sum_q2     (sum_q2),
    .gram_valid (gram_valid),
    .gram_g11   (gram_g11),
    .gram_g22   (gram_g22),
    .gram_g12   (gram_g12)
  );

  mud_solver u_solver (
    .clk            (clk),
    .reset          (reset),
    .pass_valid     (pass_valid),
    .pass_kind      (pass_kind),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .pass_slot      (pass_slot),
    .pass_pair      (pass_pair),
    .pass_sub       (pass_sub),
    .pass_iteration (pass_iteration),
    .pass_buffer    (pass_buffer),
    .sum_valid      (sum_valid),
    .sum_q1         (sum_q1),
    .sum_q2         (sum_q2),
    .ld_req         (ld_req),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .cfg_noise      (cfg_noise),
    .delta_valid    (delta_valid),
    .delta_sub      (delta_sub),
    .delta_d1       (delta_d1),
    .delta_d2       (delta_d2),
    .dm_valid       (dm_valid),
    .dm_buffer      (dm_buffer),
    .dm_slot        (dm_slot),
    .dm_sub         (dm_sub),
    .dm_pair        (dm_pair),
    .dm_s1          (dm_s1),
    .dm_s2          (dm_s2),
    .dm_terms       (dm_terms)
  );

  mud_terms u_terms (
    .clk               (clk),
    .reset             (reset),
    .term_start        (term_start),
    .term_kind         (term_kind),
    .term_slot         (term_slot),
    .term_busy         (term_busy),
    .term_ready        (term_ready),
    .gram_valid        (gram_valid),
    .gram_g11          (gram_g11),
    .gram_g22          (gram_g22),
    .gram_g12          (gram_g12),
    .ld_req            (ld_req),
    .ld_addr           (ld_addr),
    .ld_data           (ld_data),
    .cfg_noise         (cfg_noise),
    .cfg_mod           (cfg_mod)
  );

  mud_demap u_demap (
    .clk        (clk),
    .reset      (reset),
    .dm_valid   (dm_valid),
    .dm_buffer  (dm_buffer),
    .dm_slot    (dm_slot),
    .dm_sub     (dm_sub),
    .dm_pair    (dm_pair),
    .dm_s1      (dm_s1),
    .dm_s2      (dm_s2),
    .dm_terms   (dm_terms),
    .cfg_mod    (cfg_mod),
    .llr_valid  (llr_valid),
    .llr_buffer (llr_buffer),
    .llr_sub    (llr_sub),
    .llr_user   (llr_user),
    .llr_bits   (llr_bits),
    .llr_mod    (llr_mod)
  );

  mud_egress u_egress (
    .clk                (clk),
    .reset              (reset),
    .grp_admit          (grp_admit),
    .grp_slot           (grp_slot),
    .grp_symbol         (grp_symbol),
    .grp_count          (grp_count),
    .grp_tags           (grp_tags),
    .llr_valid          (llr_valid),
    .llr_buffer         (llr_buffer),
    .llr_sub            (llr_sub),
    .llr_user           (llr_user),
    .llr_bits           (llr_bits),
    .llr_mod            (llr_mod),
    .out_free           (out_free),
    .group_release      (group_release),
    .group_release_slot (group_release_slot),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready)
  );

endmodule
