// Chunk and pass sequencer

module sequencer (
  input  logic         clk,
  input  logic         rst,

  input  logic         enable,
  input  logic [3:0]   score_shift_config,
  input  logic [3:0]   conv_shift_config,

  input  logic         header_valid,
  input  logic [127:0] header_data,
  input  logic         stream_error,
  input  logic         key_frame_written,
  input  logic         value_frame_written,
  input  logic         park_done,
  input  logic         in_active,
  output logic         header_ok,
  output logic         value_swap_ok,
  output logic         conv_input_ok,
  output logic [4:0]   score_passes_done,
  output logic [3:0]   score_oldest_frames,
  output logic [3:0]   value_oldest_frames,
  output logic [3:0]   key_frames_done,
  output logic [11:0]  position,
  output logic [6:0]   ring_pointer,
  output logic         history_zero,
  output logic         flush,

  input  logic         q_valid,
  input  logic [3:0]   q_index,

  output logic         score_start,
  output logic         score_pair,
  output logic [6:0]   score_newest_slot,
  output logic [7:0]   score_valid_count,
  output logic [3:0]   score_shift,
  output logic         score_newest_written,
  input  logic         score_busy,
  input  logic         score_done,
  input  logic [15:0]  score_max0,
  input  logic [15:0]  score_max1,
  input  logic         score_oldest_read,

  output logic         value_start,
  output logic         value_pair,
  output logic [6:0]   value_newest_slot,
  output logic [7:0]   value_valid_count,
  output logic [15:0]  value_max0,
  output logic [15:0]  value_max1,
  output logic         value_newest_written,
  input  logic         value_busy,
  input  logic         value_done,
  input  logic         value_oldest_read,
  input  logic         value_scores_read,
  output logic         results_due,

  output logic         conv_start,
  output logic [3:0]   conv_shift,
  input  logic         conv_parked_done,
  input  logic         conv_done,

  input  logic         chunk_done,
  input  logic         cancelled_done,
  input  logic         out_active,
  input  logic         tbl_req,
  input  logic         tbl_ack,

  output logic         enable_key_ring,
  output logic         enable_value_ring,
  output logic         enable_rotator,
  output logic         enable_score,
  output logic         enable_softmax,
  output logic         enable_value_array,
  output logic         enable_streams,

  output logic         core_busy,
  output logic [7:0]   core_layer,
  output logic [3:0]   core_frames,
  output logic         ev_stream_error,
  output logic         ev_chunk_done
);

  typedef enum logic [1:0] {
    PARK_IDLE,
    PARK_STARTED,
    PARK_READING
  } park_t;

  logic         clear;
  logic         flush_delay;
  logic         chunk_done_delay;

  logic         utterance_start;
  logic [7:0]   history_count;
  logic [1:0]   pending_chunks;
  logic         front_active;
  logic         value_active;
  logic         park_window;
  park_t        park_state;
  logic         table_active;

  logic [4:0]   query_halves;
  logic [3:0]   key_frames;
  logic [3:0]   value_frames;

  logic [4:0]   score_started;
  logic [4:0]   score_finished;
  logic         score_active;
  logic [2:0]   score_frame;
  logic         score_can_start;
  logic [2:0]   score_next_frame;
  logic         score_next_pair;
  logic [1:0]   region_free;
  logic [31:0]  pass_max [2];

  logic [4:0]   value_started;
  logic [4:0]   value_finished;
  logic         value_active_pass;
  logic [2:0]   value_frame;
  logic         value_can_start;
  logic [2:0]   value_next_frame;
  logic         value_next_pair;

  // Count the frame slot and the valid slots before it
  function automatic logic [7:0] frame_valid_count(logic [7:0] earlier, logic [2:0] frame);
    logic [8:0] total;
    total = {1'b0, earlier} + {6'd0, frame} + 9'd1;
    return total > 9'd128 ? 8'd128 : total[7:0];
  endfunction

  assign clear = rst || flush;

  // Cancel on a stream error
  // The flush lasts two cycles so that every root gate is open for at least one edge of the reset it carries. The
  // delay register has no reset, so an error at the edge at which a core reset takes effect still reaches axi_clk.
  always_ff @(posedge clk) begin
    flush_delay <= stream_error;
  end

  assign flush           = stream_error || flush_delay;
  assign ev_stream_error = flush;

  // Latch the header and the configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      core_layer      <= 8'd0;
      utterance_start <= 1'b0;
      history_count   <= 8'd0;
      position        <= 12'd0;
      ring_pointer    <= 7'd0;
      score_shift     <= 4'd0;
      conv_shift      <= 4'd0;
    end
    else if (header_valid) begin
      core_layer      <= header_data[7:0];
      utterance_start <= header_data[8];
      position        <= header_data[43:32];
      ring_pointer    <= header_data[54:48];
      score_shift     <= score_shift_config;
      conv_shift      <= conv_shift_config;
      if (header_data[8]) begin
        history_count <= 8'd0;
      end
      else if (header_data[23:16] > 8'd128) begin
        history_count <= 8'd128;
      end
      else begin
        history_count <= header_data[23:16];
      end
    end
  end

  assign history_zero = utterance_start;

  // Count chunk-layers in progress
  always_ff @(posedge clk) begin
    if (clear) begin
      pending_chunks <= 2'd0;
    end
    else if (header_valid && !(chunk_done && pending_chunks != 2'd0)) begin
      if (pending_chunks != 2'd3) begin
        pending_chunks <= pending_chunks + 2'd1;
      end
    end
    else if (!header_valid && chunk_done && pending_chunks != 2'd0) begin
      pending_chunks <= pending_chunks - 2'd1;
    end
  end

  // Stretch the completion to two cycles for axi_clk
  // No reset here either, so a completion at the edge at which a core reset takes effect is still counted.
  always_ff @(posedge clk) begin
    chunk_done_delay <= chunk_done || cancelled_done;
  end

  assign ev_chunk_done = chunk_done || cancelled_done || chunk_done_delay;
  assign core_busy     = pending_chunks != 2'd0;

  // Count frames received
  always_ff @(posedge clk) begin
    if (rst || header_valid) begin
      core_frames <= 4'd0;
    end
    else if (value_frame_written) begin
      core_frames <= core_frames + 4'd1;
    end
  end

  // Count words written per frame
  // The query buffer holds one frame, and each half is refilled as soon as the score pass of its head pair is done.
  always_ff @(posedge clk) begin
    if (clear || header_valid) begin
      query_halves <= 5'd0;
      key_frames   <= 4'd0;
      value_frames <= 4'd0;
    end
    else begin
      if (q_valid && q_index[2:0] == 3'd7) begin
        query_halves <= query_halves + 5'd1;
      end
      if (key_frame_written) begin
        key_frames <= key_frames + 4'd1;
      end
      if (value_frame_written) begin
        value_frames <= value_frames + 4'd1;
      end
    end
  end

  assign key_frames_done = key_frames;

  // Start score passes
  assign score_next_frame = score_started[3:1];
  assign score_next_pair  = score_started[0];
  assign score_can_start  = front_active && !score_active && !score_busy && !score_start
                            && !score_started[4] && query_halves > score_started
                            && region_free[score_next_pair];

  always_ff @(posedge clk) begin
    if (clear || header_valid) begin
      score_start         <= 1'b0;
      score_active        <= 1'b0;
      score_started       <= 5'd0;
      score_finished      <= 5'd0;
      score_frame         <= 3'd0;
      score_pair          <= 1'b0;
      score_newest_slot   <= 7'd0;
      score_valid_count   <= 8'd0;
      score_oldest_frames <= 4'd0;
    end
    else begin
      score_start <= score_can_start;
      if (score_can_start) begin
        score_active      <= 1'b1;
        score_started     <= score_started + 5'd1;
        score_frame       <= score_next_frame;
        score_pair        <= score_next_pair;
        score_newest_slot <= ring_pointer + {4'd0, score_next_frame};
        score_valid_count <= frame_valid_count(history_count, score_next_frame);
      end
      if (score_done && score_active) begin
        score_active   <= 1'b0;
        score_finished <= score_finished + 5'd1;
      end
      if (score_oldest_read && score_active && score_pair) begin
        score_oldest_frames <= score_oldest_frames + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (score_done && score_active) begin
      pass_max[score_pair] <= {score_max1, score_max0};
    end
  end

  assign score_passes_done    = score_finished;
  assign score_newest_written = key_frames > {1'b0, score_frame};

  // Free a score buffer region once its value pass has read it
  always_ff @(posedge clk) begin
    if (clear || header_valid) begin
      region_free <= 2'b11;
    end
    else begin
      if (score_can_start) begin
        region_free[score_next_pair] <= 1'b0;
      end
      if (value_scores_read && value_active_pass) begin
        region_free[value_pair] <= 1'b1;
      end
    end
  end

  // Start value passes in score pass order
  assign value_next_frame = value_started[3:1];
  assign value_next_pair  = value_started[0];
  assign value_can_start  = value_active && !value_active_pass && !value_busy && !value_start
                            && !value_started[4] && score_finished > value_started;

  always_ff @(posedge clk) begin
    if (clear || header_valid) begin
      value_start         <= 1'b0;
      value_active_pass   <= 1'b0;
      value_started       <= 5'd0;
      value_finished      <= 5'd0;
      value_frame         <= 3'd0;
      value_pair          <= 1'b0;
      value_newest_slot   <= 7'd0;
      value_valid_count   <= 8'd0;
      value_oldest_frames <= 4'd0;
    end
    else begin
      value_start <= value_can_start;
      if (value_can_start) begin
        value_active_pass <= 1'b1;
        value_started     <= value_started + 5'd1;
        value_frame       <= value_next_frame;
        value_pair        <= value_next_pair;
        value_newest_slot <= ring_pointer + {4'd0, value_next_frame};
        value_valid_count <= frame_valid_count(history_count, value_next_frame);
      end
      if (value_done && value_active_pass) begin
        value_active_pass <= 1'b0;
        value_finished    <= value_finished + 5'd1;
      end
      if (value_oldest_read && value_active_pass && value_pair) begin
        value_oldest_frames <= value_oldest_frames + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (value_can_start) begin
      {value_max1, value_max0} <= pass_max[value_next_pair];
    end
  end

  assign value_newest_written = value_frames > {1'b0, value_frame};
  assign results_due          = value_scores_read && value_active_pass && value_pair;

  // Follow the chunk-layer through its passes
  always_ff @(posedge clk) begin
    if (clear) begin
      front_active  <= 1'b0;
      value_active  <= 1'b0;
      conv_input_ok <= 1'b0;
    end
    else if (header_valid) begin
      front_active  <= 1'b1;
      value_active  <= 1'b1;
      conv_input_ok <= 1'b0;
    end
    else begin
      if (score_done && score_active && score_finished == 5'd15) begin
        front_active <= 1'b0;
      end
      if (value_done && value_active_pass && value_finished == 5'd15) begin
        value_active  <= 1'b0;
        conv_input_ok <= 1'b1;
      end
    end
  end

  assign header_ok = enable && !front_active && !flush;

  // Start the convolution and wait for it to read the parked inputs
  // The parked-done level of the previous convolution may still be high when a new one starts, so it counts only
  // after it has been seen low.
  always_ff @(posedge clk) begin
    if (clear) begin
      conv_start <= 1'b0;
      park_state <= PARK_IDLE;
    end
    else begin
      conv_start <= park_done;
      case (park_state)
        PARK_IDLE: begin
          if (conv_start) begin
            park_state <= PARK_STARTED;
          end
        end
        PARK_STARTED: begin
          if (!conv_parked_done) begin
            park_state <= PARK_READING;
          end
        end
        default: begin
          if (conv_parked_done) begin
            park_state <= PARK_IDLE;
          end
        end
      endcase
    end
  end

  assign value_swap_ok = park_state == PARK_IDLE;

  // Keep the value ring clocked from the last value pass to the end of the convolution
  always_ff @(posedge clk) begin
    if (clear) begin
      park_window <= 1'b0;
    end
    else if (value_done && value_active_pass && value_finished == 5'd15) begin
      park_window <= 1'b1;
    end
    else if (conv_done) begin
      park_window <= 1'b0;
    end
  end

  // Keep the rotator clocked through a table handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      table_active <= 1'b0;
    end
    else begin
      table_active <= tbl_req || tbl_ack;
    end
  end

  // Enable the root clock gates
  assign enable_key_ring    = front_active;
  assign enable_value_ring  = value_active || park_window || park_state != PARK_IDLE;
  assign enable_rotator     = front_active || table_active;
  assign enable_score       = value_active;
  assign enable_softmax     = value_active;
  assign enable_value_array = core_busy;
  assign enable_streams     = core_busy || in_active || out_active;

endmodule
