// Depthwise convolution unit

module depthwise_conv #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [3:0]   conv_shift,
  output logic         busy,
  output logic         parked_done,
  output logic         done,

  output logic         vr_rd_en,
  output logic [2:0]   vr_rd_bank,
  output logic [7:0]   vr_rd_addr,
  input  logic         vr_rd_valid,
  input  logic [127:0] vr_rd_data,

  input  logic         hist_valid,
  output logic         hist_ready,
  input  logic [127:0] hist_data,
  input  logic         hist_zero,

  input  logic         wt_valid,
  output logic         wt_ready,
  input  logic [127:0] wt_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         res_last,

  output logic         hout_valid,
  input  logic         hout_ready,
  output logic [127:0] hout_data,
  output logic         hout_last,

  output logic         conv_done,
  output logic         hout_read_done
);

  localparam int HALVES = 16 / LANES;
  localparam int HALF_BITS = (HALVES > 1) ? $clog2(HALVES) : 1;
  localparam logic [HALF_BITS-1:0] LAST_HALF = HALF_BITS'(HALVES - 1);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_RUN,
    PORT_SWAPOUT
  } port_phase_t;

  port_phase_t          port_phase;

  logic [3:0]           shift_amount;

  logic [2:0]           frame;
  logic [3:0]           group;
  logic [HALF_BITS-1:0] half;
  logic [3:0]           step;
  logic                 last_half;
  logic                 first_step;
  logic                 reserve_step;
  logic                 final_step;
  logic                 frame_ready;
  logic                 issue;
  logic                 tap_read;

  logic [7:0]           park_pair;
  logic                 park_second;
  logic                 park_linear_read;
  logic [2:0]           park_wait;
  logic                 park_read;
  logic                 vr_is_gate;
  logic                 vr_last;
  logic [2:0]           read_valid_pipe;
  logic [2:0]           read_gate_pipe;

  logic                 glu_chunk_valid;
  logic [1:0]           glu_chunk_index;
  logic [31:0]          glu_chunk;
  logic                 glu_word_done;
  logic                 glu_pending;
  logic [3:0]           glu_outstanding;
  logic [7:0]           glu_written;
  logic                 glu_frame_allowed;
  logic                 glu_write;

  logic [7:0]           history_index;
  logic [7:0]           weight_index;
  logic                 history_swapin;
  logic                 weight_swapin;

  logic [7:0]           swapout_index;
  logic                 swapout_read;
  logic [1:0]           swapout_credits;
  logic                 swapout_access;
  logic                 swapout_access_last;
  logic                 swapout_capture;
  logic                 swapout_capture_last;

  logic                 history_ce;
  logic                 history_we;
  logic [7:0]           history_addr;
  logic [127:0]         history_wdata;
  logic [127:0]         history_rdata;
  logic                 history_ce_next;
  logic                 history_we_next;
  logic [7:0]           history_addr_next;
  logic [7:0]           tap_address;
  logic [7:0]           glu_address;
  logic [7:0]           swapout_address;

  logic                 weight_ce;
  logic                 weight_we;
  logic [7:0]           weight_addr;
  logic [127:0]         weight_wdata;
  logic [127:0]         weight_rdata;

  logic                 access_valid;
  logic                 access_bias;
  logic                 access_first;
  logic                 access_last;
  logic [HALF_BITS-1:0] access_half;
  logic                 data_valid;
  logic                 data_bias;
  logic                 data_first;
  logic                 data_last;
  logic [HALF_BITS-1:0] data_half;
  logic                 lanes_tap;
  logic                 lanes_bias;
  logic                 lanes_first;
  logic                 lanes_last;
  logic [LANES*8-1:0]   history_half;
  logic [LANES*8-1:0]   weight_half;
  logic [LANES*8-1:0]   history_lanes;
  logic [LANES*8-1:0]   weight_lanes;

  logic                 sum_valid;
  logic [LANES*19-1:0]  sum_rows;
  logic [LANES*19-1:0]  carry_rows;
  logic [LANES*8-1:0]   biases;
  logic                 byte_valid;
  logic [7:0]           result_byte;

  logic [127:0]         result_words [2];
  logic                 result_write_ptr;
  logic                 result_read_ptr;
  logic [1:0]           result_count;
  logic [1:0]           result_credits;
  logic [3:0]           result_byte_index;
  logic                 result_push;
  logic                 result_pop;
  logic [6:0]           result_pop_count;
  logic                 results_pending;
  logic                 conv_done_pulse;

  logic [127:0]         swapout_words [2];
  logic                 swapout_write_ptr;
  logic                 swapout_read_ptr;
  logic [1:0]           swapout_count;
  logic                 swapout_pop;
  logic [7:0]           swapout_pop_count;
  logic                 read_done_pulse;

  // Latch the shift
  always_ff @(posedge clk) begin
    if (start) begin
      shift_amount <= conv_shift;
    end
  end

  // Track the history port owner
  always_ff @(posedge clk) begin
    if (rst) begin
      port_phase <= PORT_IDLE;
    end else if (start && port_phase == PORT_IDLE) begin
      port_phase <= PORT_RUN;
    end else if (issue && final_step) begin
      port_phase <= PORT_SWAPOUT;
    end else if (swapout_capture && swapout_capture_last) begin
      port_phase <= PORT_IDLE;
    end
  end

  assign hist_ready = (port_phase == PORT_IDLE);
  assign wt_ready = (port_phase != PORT_RUN);
  assign history_swapin = hist_valid && hist_ready;
  assign weight_swapin = wt_valid && wt_ready;

  // Step through frames, groups, halves and taps
  // Steps 0 to 14 are the taps and step 15 reads the bias, which makes the weight address {step, group} in every
  // step. Step 15 leaves the history port free for a GLU write.
  assign last_half = (half == LAST_HALF);
  assign first_step = (step == 4'd0) && (group == 4'd0) && (half == '0);
  assign reserve_step = (step == 4'd15) && (half == '0);
  assign final_step = (step == 4'd15) && last_half && (group == 4'd15) && (frame == 3'd7);
  assign frame_ready = (glu_written[7:4] > {1'b0, frame});
  assign issue = (port_phase == PORT_RUN) && (!first_step || frame_ready) && (!reserve_step || result_credits < 2'd2);
  assign tap_read = issue && (step != 4'd15);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      frame <= '0;
      group <= '0;
      half <= '0;
      step <= '0;
    end else if (issue) begin
      step <= step + 4'd1;
      if (step == 4'd15) begin
        half <= last_half ? '0 : half + 1'b1;
      end
      if (step == 4'd15 && last_half) begin
        group <= group + 4'd1;
      end
      if (step == 4'd15 && last_half && group == 4'd15) begin
        frame <= frame + 3'd1;
      end
    end
  end

  // Read the parked inputs
  // Pairs are issued at least 6 cycles apart. By then the GLU has released both input words and the history write
  // word. Frame 0 goes at that rate into an idle history port, and later frames keep one word outstanding, which
  // the free slot of a tap sequence writes.
  assign park_linear_read = (port_phase == PORT_RUN) && !park_second && !park_pair[7] && (park_wait == 3'd0) &&
                            (glu_outstanding == 4'd0 || park_pair[6:4] == 3'd0);
  assign park_read = park_linear_read || park_second;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      park_pair <= '0;
      park_second <= 1'b0;
    end else if (park_second) begin
      park_pair <= park_pair + 8'd1;
      park_second <= 1'b0;
    end else if (park_linear_read) begin
      park_second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      park_wait <= '0;
    end else if (park_linear_read) begin
      park_wait <= 3'd5;
    end else if (park_wait != 3'd0) begin
      park_wait <= park_wait - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vr_rd_en <= 1'b0;
    end else begin
      vr_rd_en <= park_read;
    end
  end

  always_ff @(posedge clk) begin
    if (park_read) begin
      vr_rd_bank <= park_pair[2:0];
      vr_rd_addr <= {3'b000, park_pair[6:4], park_second, park_pair[3]};
      vr_is_gate <= park_second;
      vr_last <= park_second && (park_pair == 8'd127);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parked_done <= 1'b1;
    end else if (start) begin
      parked_done <= 1'b0;
    end else if (vr_rd_en && vr_last) begin
      parked_done <= 1'b1;
    end
  end

  // Align the ring data with its request
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_pipe <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[1:0], vr_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    read_gate_pipe <= {read_gate_pipe[1:0], vr_is_gate};
  end

  glu_gate u_glu (
    .clk          (clk),
    .rst          (rst),
    .word_valid   (read_valid_pipe[2]),
    .word_is_gate (read_gate_pipe[2]),
    .word         (vr_rd_data),
    .chunk_valid  (glu_chunk_valid),
    .chunk_index  (glu_chunk_index),
    .chunk        (glu_chunk),
    .word_done    (glu_word_done)
  );

  // Write GLU words into the history
  // GLU frame u overwrites slot (u + 14) mod 16, which convolution frame u - 2 still reads. Frame u therefore waits
  // until the step counter has reached frame u - 1.
  assign glu_frame_allowed = ({1'b0, glu_written[6:4]} <= {1'b0, frame} + 4'd1);
  assign glu_write = (port_phase == PORT_RUN) && glu_pending && !tap_read && glu_frame_allowed;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      glu_pending <= 1'b0;
    end else if (glu_word_done) begin
      glu_pending <= 1'b1;
    end else if (glu_write) begin
      glu_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      glu_outstanding <= '0;
      glu_written <= '0;
    end else begin
      glu_outstanding <= glu_outstanding + {3'b000, park_linear_read} - {3'b000, glu_write};
      glu_written <= glu_written + {7'd0, glu_write};
    end
  end

  // Count the swap-in words
  always_ff @(posedge clk) begin
    if (rst) begin
      history_index <= '0;
    end else if (history_swapin) begin
      history_index <= (history_index == 8'd223) ? 8'd0 : history_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_index <= '0;
    end else if (weight_swapin) begin
      weight_index <= weight_index + 8'd1;
    end
  end

  // Issue history swap-out reads
  // Frames -6 to 7 sit in slots 8 to 15 and then 0 to 5, which puts word i at address i + 128 modulo 256.
  assign swapout_read = (port_phase == PORT_SWAPOUT) && (swapout_index != 8'd224) && (swapout_credits < 2'd2);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      swapout_index <= '0;
    end else if (swapout_read) begin
      swapout_index <= swapout_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      swapout_credits <= '0;
    end else begin
      swapout_credits <= swapout_credits + {1'b0, swapout_read} - {1'b0, swapout_pop};
    end
  end

  // Drive the history macro
  assign tap_address = {4'(frame) + step, group};
  assign glu_address = {4'(glu_written[6:4]) + 4'd14, glu_written[3:0]};
  assign swapout_address = swapout_index + 8'd128;

  always_comb begin
    history_ce_next = 1'b0;
    history_we_next = 1'b0;
    history_addr_next = history_addr;
    if (history_swapin) begin
      history_ce_next = 1'b1;
      history_we_next = 1'b1;
      history_addr_next = history_index;
    end else if (tap_read) begin
      history_ce_next = 1'b1;
      history_addr_next = tap_address;
    end else if (glu_write) begin
      history_ce_next = 1'b1;
      history_we_next = 1'b1;
      history_addr_next = glu_address;
    end else if (swapout_read) begin
      history_ce_next = 1'b1;
      history_addr_next = swapout_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history_ce <= 1'b0;
      history_we <= 1'b0;
    end else begin
      history_ce <= history_ce_next;
      history_we <= history_we_next;
    end
  end

  always_ff @(posedge clk) begin
    history_addr <= history_addr_next;
  end

  // Assemble and hold the write word until the macro takes it
  // A GLU word waits here while it is pending. Reads do not use the data pins and leave it in place.
  always_ff @(posedge clk) begin
    if (history_swapin) begin
      history_wdata <= hist_zero ? 128'd0 : hist_data;
    end else if (glu_chunk_valid) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        if (glu_chunk_index == 2'(chunk)) begin
          history_wdata[32*chunk +: 32] <= glu_chunk;
        end
      end
    end
  end

  sram_256x128 u_history (
    .clk   (clk),
    .ce    (history_ce),
    .we    (history_we),
    .addr  (history_addr),
    .wdata (history_wdata),
    .rdata (history_rdata)
  );

  // Drive the weight macro
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_ce <= 1'b0;
      weight_we <= 1'b0;
    end else begin
      weight_ce <= weight_swapin || issue;
      weight_we <= weight_swapin;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_swapin) begin
      weight_addr <= weight_index;
      weight_wdata <= wt_data;
    end else if (issue) begin
      weight_addr <= {step, group};
    end
  end

  sram_256x128 u_weights (
    .clk   (clk),
    .ce    (weight_ce),
    .we    (weight_we),
    .addr  (weight_addr),
    .wdata (weight_wdata),
    .rdata (weight_rdata)
  );

  // Follow each step through the macro read
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
      lanes_tap <= 1'b0;
      lanes_bias <= 1'b0;
    end else begin
      access_valid <= issue;
      data_valid <= access_valid;
      lanes_tap <= data_valid && !data_bias;
      lanes_bias <= data_valid && data_bias;
    end
  end

  always_ff @(posedge clk) begin
    access_bias <= (step == 4'd15);
    access_first <= (step == 4'd0);
    access_last <= (step == 4'd14);
    access_half <= half;
    data_bias <= access_bias;
    data_first <= access_first;
    data_last <= access_last;
    data_half <= access_half;
    lanes_first <= data_first;
    lanes_last <= data_last;
  end

  // Register the macro outputs, one half word at 8 lanes
  if (HALVES == 1) begin : g_full_word
    assign history_half = history_rdata;
    assign weight_half = weight_rdata;
  end else begin : g_half_word
    assign history_half = history_rdata[LANES*8*data_half +: LANES*8];
    assign weight_half = weight_rdata[LANES*8*data_half +: LANES*8];
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      history_lanes <= history_half;
      weight_lanes <= weight_half;
    end
  end

  conv_mac_array #(
    .LANES (LANES)
  ) u_mac (
    .clk           (clk),
    .rst           (rst),
    .tap_valid     (lanes_tap),
    .tap_first     (lanes_first),
    .tap_last      (lanes_last),
    .bias_valid    (lanes_bias),
    .history_lanes (history_lanes),
    .weight_lanes  (weight_lanes),
    .sum_valid     (sum_valid),
    .sum_rows      (sum_rows),
    .carry_rows    (carry_rows),
    .biases        (biases)
  );

  conv_output_stage #(
    .LANES (LANES)
  ) u_output (
    .clk         (clk),
    .rst         (rst),
    .load        (sum_valid),
    .sum_rows    (sum_rows),
    .carry_rows  (carry_rows),
    .biases      (biases),
    .shift       (shift_amount),
    .byte_valid  (byte_valid),
    .result_byte (result_byte)
  );

  // Collect result bytes into the output buffer
  // A word is reserved at the bias step of its first half, before any of its bytes arrive. The entry being filled
  // is therefore never one that is still offered.
  assign result_push = byte_valid && (result_byte_index == 4'd15);
  assign result_pop = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (byte_valid) begin
      for (int byte_slot = 0; byte_slot < 16; byte_slot++) begin
        if (result_byte_index == 4'(byte_slot)) begin
          result_words[result_write_ptr][8*byte_slot +: 8] <= result_byte;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_byte_index <= '0;
      result_write_ptr <= 1'b0;
      result_read_ptr <= 1'b0;
      result_count <= '0;
      result_credits <= '0;
      result_pop_count <= '0;
    end else begin
      if (byte_valid) begin
        result_byte_index <= result_byte_index + 4'd1;
      end
      if (result_push) begin
        result_write_ptr <= !result_write_ptr;
      end
      if (result_pop) begin
        result_read_ptr <= !result_read_ptr;
        result_pop_count <= result_pop_count + 7'd1;
      end
      result_count <= result_count + {1'b0, result_push} - {1'b0, result_pop};
      result_credits <= result_credits + {1'b0, issue && reserve_step} - {1'b0, result_pop};
    end
  end

  assign res_valid = (result_count != 2'd0);
  assign res_data = result_words[result_read_ptr];
  assign res_last = (result_pop_count[3:0] == 4'd15);

  // Report the end of the convolution
  always_ff @(posedge clk) begin
    if (rst) begin
      results_pending <= 1'b0;
      conv_done_pulse <= 1'b0;
    end else begin
      conv_done_pulse <= result_pop && (result_pop_count == 7'd127);
      if (start) begin
        results_pending <= 1'b1;
      end else if (result_pop && result_pop_count == 7'd127) begin
        results_pending <= 1'b0;
      end
    end
  end

  assign conv_done = conv_done_pulse;
  assign done = !results_pending;

  // Capture swap-out words
  always_ff @(posedge clk) begin
    if (rst) begin
      swapout_access <= 1'b0;
      swapout_capture <= 1'b0;
    end else begin
      swapout_access <= swapout_read;
      swapout_capture <= swapout_access;
    end
  end

  always_ff @(posedge clk) begin
    swapout_access_last <= (swapout_index == 8'd223);
    swapout_capture_last <= swapout_access_last;
  end

  always_ff @(posedge clk) begin
    if (swapout_capture) begin
      swapout_words[swapout_write_ptr] <= history_rdata;
    end
  end

  assign swapout_pop = hout_valid && hout_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      swapout_write_ptr <= 1'b0;
      swapout_read_ptr <= 1'b0;
      swapout_count <= '0;
      swapout_pop_count <= '0;
      read_done_pulse <= 1'b0;
    end else begin
      if (swapout_capture) begin
        swapout_write_ptr <= !swapout_write_ptr;
      end
      if (swapout_pop) begin
        swapout_read_ptr <= !swapout_read_ptr;
        swapout_pop_count <= (swapout_pop_count == 8'd223) ? 8'd0 : swapout_pop_count + 8'd1;
      end
      swapout_count <= swapout_count + {1'b0, swapout_capture} - {1'b0, swapout_pop};
      read_done_pulse <= swapout_capture && swapout_capture_last;
    end
  end

  assign hout_valid = (swapout_count != 2'd0);
  assign hout_data = swapout_words[swapout_read_ptr];
  assign hout_last = (swapout_pop_count == 8'd223);
  assign hout_read_done = read_done_pulse;

  // Keep the clock on while anything is in flight
  // The macro write registers and the done pulses need one more clock edge after the last handshake and count as
  // busy.
  assign busy = (port_phase != PORT_IDLE) || results_pending || hout_valid || history_ce || weight_ce ||
                conv_done_pulse || read_done_pulse;

  // Check the unit contract
  always @(posedge clk) begin
    if (!rst) begin
      start_when_idle : assert (!start || port_phase == PORT_IDLE);
      ring_data_returns : assert (!read_valid_pipe[2] || vr_rd_valid);
      glu_word_free : assert (!glu_chunk_valid || !glu_pending);
      result_room : assert (!result_push || result_count != 2'd2);
    end
  end

endmodule
