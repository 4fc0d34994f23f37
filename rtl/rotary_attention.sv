// Rotary attention engine

module rotary_attention #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_tag,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [1:0]   out_tag,
  output logic         out_last,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets and clocks
  logic         core_rst;
  logic         axi_rst;
  logic         flush;
  logic         unit_rst;
  logic         key_ring_clk;
  logic         value_ring_clk;
  logic         rotator_clk;
  logic         score_clk;
  logic         softmax_clk;
  logic         value_array_clk;
  logic         streams_clk;

  // Configuration, status and tables
  logic         enable;
  logic [3:0]   score_shift_config;
  logic [3:0]   conv_shift_config;
  logic         core_busy;
  logic [7:0]   core_layer;
  logic [3:0]   core_frames;
  logic         ev_stream_error;
  logic         ev_chunk_done;
  logic         tbl_req;
  logic         tbl_write;
  logic [1:0]   tbl_table;
  logic [7:0]   tbl_word;
  logic [127:0] tbl_wdata;
  logic         tbl_ack;
  logic [127:0] tbl_rdata;

  // Root gate enables
  logic         enable_key_ring;
  logic         enable_value_ring;
  logic         enable_rotator;
  logic         enable_score;
  logic         enable_softmax;
  logic         enable_value_array;
  logic         enable_streams;

  // Input dispatch
  logic         header_valid;
  logic [127:0] header_data;
  logic         stream_error;
  logic         key_frame_written;
  logic         value_frame_written;
  logic         park_done;
  logic         in_active;
  logic         header_ok;
  logic         value_swap_ok;
  logic         conv_input_ok;
  logic [4:0]   score_passes_done;
  logic [3:0]   score_oldest_frames;
  logic [3:0]   value_oldest_frames;
  logic [3:0]   key_frames_done;
  logic [11:0]  position;
  logic [6:0]   ring_pointer;
  logic         history_zero;

  // Rotator
  logic         rot_valid;
  logic         rot_ready;
  logic [127:0] rot_data;
  logic         rot_key;
  logic [3:0]   rot_index;
  logic [6:0]   rot_slot;
  logic [11:0]  rot_position;
  logic         q_valid;
  logic         q_part_valid;
  logic [1:0]   q_part;
  logic [3:0]   q_index;
  logic [127:0] q_data;
  logic         k_valid;
  logic         k_ready;
  logic [6:0]   k_slot;
  logic [3:0]   k_index;
  logic [127:0] k_data;
  logic         rotator_busy;

  // Rings
  logic         key_wr_en;
  logic [2:0]   key_wr_bank;
  logic [7:0]   key_wr_addr;
  logic [127:0] key_wr_data;
  logic         key_wr_ready;
  logic         kr_rd_en;
  logic [2:0]   kr_rd_bank;
  logic [7:0]   kr_rd_addr;
  logic         kr_rd_valid;
  logic [127:0] kr_rd_data;
  logic         value_wr_en;
  logic [2:0]   value_wr_bank;
  logic [7:0]   value_wr_addr;
  logic [127:0] value_wr_data;
  logic         value_wr_ready;
  logic         vr_rd_en;
  logic [2:0]   vr_rd_bank;
  logic [7:0]   vr_rd_addr;
  logic         vr_rd_valid;
  logic [127:0] vr_rd_data;

  // Query buffer
  logic [3:0]   qb_rd_index;
  logic [127:0] qb_rd_data;

  // Score passes
  logic         score_start;
  logic         score_pair;
  logic [6:0]   score_newest_slot;
  logic [7:0]   score_valid_count;
  logic [3:0]   score_shift;
  logic         score_newest_written;
  logic         score_busy;
  logic         score_done;
  logic [15:0]  score_max0;
  logic [15:0]  score_max1;
  logic         score_oldest_read;
  logic         sb_rd_req;
  logic [7:0]   sb_rd_addr;
  logic         sb_rd_gnt;
  logic [31:0]  sb_rd_data;

  // Value passes and convolution
  logic         value_start;
  logic         value_pair;
  logic [6:0]   value_newest_slot;
  logic [7:0]   value_valid_count;
  logic [15:0]  value_max0;
  logic [15:0]  value_max1;
  logic         value_newest_written;
  logic         value_busy;
  logic         value_done;
  logic         value_oldest_read;
  logic         value_scores_read;
  logic         results_due;
  logic         att_valid;
  logic         att_ready;
  logic [3:0]   att_index;
  logic [127:0] att_data;
  logic         conv_start;
  logic [3:0]   conv_shift;
  logic         conv_busy;
  logic         conv_parked_done;
  logic         conv_done;
  logic         conv_hout_read_done;
  logic         hist_valid;
  logic         hist_ready;
  logic [127:0] hist_data;
  logic         hist_zero;
  logic         wt_valid;
  logic         wt_ready;
  logic [127:0] wt_data;
  logic         conv_res_valid;
  logic         conv_res_ready;
  logic [127:0] conv_res_data;
  logic         conv_res_last;
  logic         hout_valid;
  logic         hout_ready;
  logic [127:0] hout_data;
  logic         hout_last;

  // Output stream
  logic         swap_valid;
  logic         swap_ready;
  logic [127:0] swap_data;
  logic         swap_last;
  logic         chunk_done;
  logic         cancelled_done;
  logic         out_active;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .arst_n    (axi_rst_n),
    .test_mode (test_mode),
    .rst       (axi_rst)
  );

  // Reset every unit on a core reset or a stream-error cancel
  assign unit_rst = core_rst || flush;

  // Gate the root clocks
  // Each gate stays open through a reset or a cancel, because the registers behind it reset synchronously.
  clock_gate u_gate_key_ring (
    .clk       (clk),
    .enable    (enable_key_ring || unit_rst),
    .test_mode (test_mode),
    .gclk      (key_ring_clk)
  );

  clock_gate u_gate_value_ring (
    .clk       (clk),
    .enable    (enable_value_ring || unit_rst),
    .test_mode (test_mode),
    .gclk      (value_ring_clk)
  );

  clock_gate u_gate_rotator (
    .clk       (clk),
    .enable    (enable_rotator || unit_rst),
    .test_mode (test_mode),
    .gclk      (rotator_clk)
  );

  clock_gate u_gate_score (
    .clk       (clk),
    .enable    (enable_score || unit_rst),
    .test_mode (test_mode),
    .gclk      (score_clk)
  );

  clock_gate u_gate_softmax (
    .clk       (clk),
    .enable    (enable_softmax || unit_rst),
    .test_mode (test_mode),
    .gclk      (softmax_clk)
  );

  clock_gate u_gate_value_array (
    .clk       (clk),
    .enable    (enable_value_array || unit_rst),
    .test_mode (test_mode),
    .gclk      (value_array_clk)
  );

  clock_gate u_gate_streams (
    .clk       (clk),
    .enable    (enable_streams || unit_rst),
    .test_mode (test_mode),
    .gclk      (streams_clk)
  );

  // Registers
  axi_lite_regs #(
    .LANES (LANES)
  ) u_regs (
    .axi_clk         (axi_clk),
    .axi_rst         (axi_rst),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .irq             (irq),
    .enable          (enable),
    .score_shift     (score_shift_config),
    .conv_shift      (conv_shift_config),
    .core_rst        (core_rst),
    .core_busy       (core_busy),
    .core_layer      (core_layer),
    .core_frames     (core_frames),
    .ev_stream_error (ev_stream_error),
    .ev_chunk_done   (ev_chunk_done),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_table       (tbl_table),
    .tbl_word        (tbl_word),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata)
  );

  // Sequencer
  sequencer u_sequencer (
    .clk                  (clk),
    .rst                  (core_rst),
    .enable               (enable),
    .score_shift_config   (score_shift_config),
    .conv_shift_config    (conv_shift_config),
    .header_valid         (header_valid),
    .header_data          (header_data),
    .stream_error         (stream_error),
    .key_frame_written    (key_frame_written),
    .value_frame_written  (value_frame_written),
    .park_done            (park_done),
    .in_active            (in_active),
    .header_ok            (header_ok),
    .value_swap_ok        (value_swap_ok),
    .conv_input_ok        (conv_input_ok),
    .score_passes_done    (score_passes_done),
    .score_oldest_frames  (score_oldest_frames),
    .value_oldest_frames  (value_oldest_frames),
    .key_frames_done      (key_frames_done),
    .position             (position),
    .ring_pointer         (ring_pointer),
    .history_zero         (history_zero),
    .flush                (flush),
    .q_valid              (q_valid),
    .q_index              (q_index),
    .score_start          (score_start),
    .score_pair           (score_pair),
    .score_newest_slot    (score_newest_slot),
    .score_valid_count    (score_valid_count),
    .score_shift          (score_shift),
    .score_newest_written (score_newest_written),
    .score_busy           (score_busy),
    .score_done           (score_done),
    .score_max0           (score_max0),
    .score_max1           (score_max1),
    .score_oldest_read    (score_oldest_read),
    .value_start          (value_start),
    .value_pair           (value_pair),
    .value_newest_slot    (value_newest_slot),
    .value_valid_count    (value_valid_count),
    .value_max0           (value_max0),
    .value_max1           (value_max1),
    .value_newest_written (value_newest_written),
    .value_busy           (value_busy),
    .value_done           (value_done),
    .value_oldest_read    (value_oldest_read),
    .value_scores_read    (value_scores_read),
    .results_due          (results_due),
    .conv_start           (conv_start),
    .conv_shift           (conv_shift),
    .conv_parked_done     (conv_parked_done),
    .conv_done            (conv_done),
    .chunk_done           (chunk_done),
    .cancelled_done       (cancelled_done),
    .out_active           (out_active),
    .tbl_req              (tbl_req),
    .tbl_ack              (tbl_ack),
    .enable_key_ring      (enable_key_ring),
    .enable_value_ring    (enable_value_ring),
    .enable_rotator       (enable_rotator),
    .enable_score         (enable_score),
    .enable_softmax       (enable_softmax),
    .enable_value_array   (enable_value_array),
    .enable_streams       (enable_streams),
    .core_busy            (core_busy),
    .core_layer           (core_layer),
    .core_frames          (core_frames),
    .ev_stream_error      (ev_stream_error),
    .ev_chunk_done        (ev_chunk_done)
  );

  // Input stream
  stream_in u_stream_in (
    .clk                 (clk),
    .data_clk            (streams_clk),
    .rst                 (core_rst),
    .flush               (flush),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_tag              (in_tag),
    .in_last             (in_last),
    .header_ok           (header_ok),
    .value_swap_ok       (value_swap_ok),
    .conv_input_ok       (conv_input_ok),
    .score_passes_done   (score_passes_done),
    .score_oldest_frames (score_oldest_frames),
    .value_oldest_frames (value_oldest_frames),
    .key_frames_done     (key_frames_done),
    .position            (position),
    .ring_pointer        (ring_pointer),
    .history_zero        (history_zero),
    .header_valid        (header_valid),
    .header_data         (header_data),
    .stream_error        (stream_error),
    .key_frame_written   (key_frame_written),
    .value_frame_written (value_frame_written),
    .park_done           (park_done),
    .active              (in_active),
    .rot_valid           (rot_valid),
    .rot_ready           (rot_ready),
    .rot_data            (rot_data),
    .rot_key             (rot_key),
    .rot_index           (rot_index),
    .rot_slot            (rot_slot),
    .rot_position        (rot_position),
    .k_valid             (k_valid),
    .k_ready             (k_ready),
    .k_slot              (k_slot),
    .k_index             (k_index),
    .k_data              (k_data),
    .key_wr_en           (key_wr_en),
    .key_wr_bank         (key_wr_bank),
    .key_wr_addr         (key_wr_addr),
    .key_wr_data         (key_wr_data),
    .key_wr_ready        (key_wr_ready),
    .value_wr_en         (value_wr_en),
    .value_wr_bank       (value_wr_bank),
    .value_wr_addr       (value_wr_addr),
    .value_wr_data       (value_wr_data),
    .value_wr_ready      (value_wr_ready),
    .hist_valid          (hist_valid),
    .hist_ready          (hist_ready),
    .hist_data           (hist_data),
    .hist_zero           (hist_zero),
    .wt_valid            (wt_valid),
    .wt_ready            (wt_ready),
    .wt_data             (wt_data),
    .swap_valid          (swap_valid),
    .swap_ready          (swap_ready),
    .swap_data           (swap_data),
    .swap_last           (swap_last)
  );

  // Rotator
  rotator u_rotator (
    .clk         (rotator_clk),
    .rst         (unit_rst),
    .test_mode   (test_mode),
    .in_valid    (rot_valid),
    .in_ready    (rot_ready),
    .in_data     (rot_data),
    .in_key      (rot_key),
    .in_index    (rot_index),
    .in_slot     (rot_slot),
    .in_position (rot_position),
    .q_valid     (q_valid),
    .q_part_valid (q_part_valid),
    .q_part      (q_part),
    .q_index     (q_index),
    .q_data      (q_data),
    .k_valid     (k_valid),
    .k_ready     (k_ready),
    .k_slot      (k_slot),
    .k_index     (k_index),
    .k_data      (k_data),
    .busy        (rotator_busy),
    .tbl_req     (tbl_req),
    .tbl_write   (tbl_write),
    .tbl_table   (tbl_table),
    .tbl_word    (tbl_word),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata)
  );

  // Rings
  kv_ring u_key_ring (
    .clk      (key_ring_clk),
    .rst      (unit_rst),
    .rd_en    (kr_rd_en),
    .rd_bank  (kr_rd_bank),
    .rd_addr  (kr_rd_addr),
    .rd_valid (kr_rd_valid),
    .rd_data  (kr_rd_data),
    .wr_en    (key_wr_en),
    .wr_bank  (key_wr_bank),
    .wr_addr  (key_wr_addr),
    .wr_data  (key_wr_data),
    .wr_ready (key_wr_ready)
  );

  kv_ring u_value_ring (
    .clk      (value_ring_clk),
    .rst      (unit_rst),
    .rd_en    (vr_rd_en),
    .rd_bank  (vr_rd_bank),
    .rd_addr  (vr_rd_addr),
    .rd_valid (vr_rd_valid),
    .rd_data  (vr_rd_data),
    .wr_en    (value_wr_en),
    .wr_bank  (value_wr_bank),
    .wr_addr  (value_wr_addr),
    .wr_data  (value_wr_data),
    .wr_ready (value_wr_ready)
  );

  // Query buffer
  query_buffer u_query_buffer (
    .clk      (score_clk),
    .wr_en    (q_part_valid),
    .wr_part  (q_part),
    .wr_index (q_index),
    .wr_data  (q_data),
    .rd_index (qb_rd_index),
    .rd_data  (qb_rd_data)
  );

  // Score array
  score_array #(
    .LANES (LANES)
  ) u_score_array (
    .clk            (score_clk),
    .rst            (unit_rst),
    .start          (score_start),
    .pair           (score_pair),
    .newest_slot    (score_newest_slot),
    .valid_count    (score_valid_count),
    .score_shift    (score_shift),
    .newest_written (score_newest_written),
    .busy           (score_busy),
    .done           (score_done),
    .max0           (score_max0),
    .max1           (score_max1),
    .oldest_read    (score_oldest_read),
    .kr_rd_en       (kr_rd_en),
    .kr_rd_bank     (kr_rd_bank),
    .kr_rd_addr     (kr_rd_addr),
    .kr_rd_valid    (kr_rd_valid),
    .kr_rd_data     (kr_rd_data),
    .qb_rd_index    (qb_rd_index),
    .qb_rd_data     (qb_rd_data),
    .sb_rd_req      (sb_rd_req),
    .sb_rd_addr     (sb_rd_addr),
    .sb_rd_gnt      (sb_rd_gnt),
    .sb_rd_data     (sb_rd_data)
  );

  // Value array with softmax and convolution
  value_array #(
    .LANES (LANES)
  ) u_value_array (
    .clk                 (value_array_clk),
    .softmax_clk         (softmax_clk),
    .test_mode           (test_mode),
    .rst                 (unit_rst),
    .start               (value_start),
    .pair                (value_pair),
    .newest_slot         (value_newest_slot),
    .valid_count         (value_valid_count),
    .max0                (value_max0),
    .max1                (value_max1),
    .newest_written      (value_newest_written),
    .busy                (value_busy),
    .done                (value_done),
    .oldest_read         (value_oldest_read),
    .scores_read         (value_scores_read),
    .sb_rd_req           (sb_rd_req),
    .sb_rd_addr          (sb_rd_addr),
    .sb_rd_gnt           (sb_rd_gnt),
    .sb_rd_data          (sb_rd_data),
    .vr_rd_en            (vr_rd_en),
    .vr_rd_bank          (vr_rd_bank),
    .vr_rd_addr          (vr_rd_addr),
    .vr_rd_valid         (vr_rd_valid),
    .vr_rd_data          (vr_rd_data),
    .res_valid           (att_valid),
    .res_ready           (att_ready),
    .res_index           (att_index),
    .res_data            (att_data),
    .conv_start          (conv_start),
    .conv_shift          (conv_shift),
    .conv_busy           (conv_busy),
    .conv_parked_done    (conv_parked_done),
    .conv_hist_valid     (hist_valid),
    .conv_hist_ready     (hist_ready),
    .conv_hist_data      (hist_data),
    .conv_hist_zero      (hist_zero),
    .conv_wt_valid       (wt_valid),
    .conv_wt_ready       (wt_ready),
    .conv_wt_data        (wt_data),
    .conv_res_valid      (conv_res_valid),
    .conv_res_ready      (conv_res_ready),
    .conv_res_data       (conv_res_data),
    .conv_res_last       (conv_res_last),
    .conv_hout_valid     (hout_valid),
    .conv_hout_ready     (hout_ready),
    .conv_hout_data      (hout_data),
    .conv_hout_last      (hout_last),
    .conv_done           (conv_done),
    .conv_hout_read_done (conv_hout_read_done)
  );

  // Output stream
  stream_out u_stream_out (
    .clk            (clk),
    .data_clk       (streams_clk),
    .rst            (core_rst),
    .flush          (flush),
    .att_due        (results_due),
    .att_valid      (att_valid),
    .att_ready      (att_ready),
    .att_index      (att_index),
    .att_data       (att_data),
    .conv_valid     (conv_res_valid),
    .conv_ready     (conv_res_ready),
    .conv_data      (conv_res_data),
    .conv_last      (conv_res_last),
    .swap_valid     (swap_valid),
    .swap_ready     (swap_ready),
    .swap_data      (swap_data),
    .swap_last      (swap_last),
    .hist_valid     (hout_valid),
    .hist_ready     (hout_ready),
    .hist_data      (hout_data),
    .hist_last      (hout_last),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_tag        (out_tag),
    .out_last       (out_last),
    .chunk_done     (chunk_done),
    .cancelled_done (cancelled_done),
    .active         (out_active)
  );

  // Scan chains are stitched in later in the flow
  assign scan_out = 8'd0;

endmodule
