// Input stream

module stream_in (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         rst,
  input  logic         flush,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_tag,
  input  logic         in_last,

  input  logic         header_ok,
  input  logic         value_swap_ok,
  input  logic         conv_input_ok,
  input  logic [4:0]   score_passes_done,
  input  logic [3:0]   score_oldest_frames,
  input  logic [3:0]   value_oldest_frames,
  input  logic [3:0]   key_frames_done,
  input  logic [11:0]  position,
  input  logic [6:0]   ring_pointer,
  input  logic         history_zero,

  output logic         header_valid,
  output logic [127:0] header_data,
  output logic         stream_error,
  output logic         key_frame_written,
  output logic         value_frame_written,
  output logic         park_done,
  output logic         active,

  output logic         rot_valid,
  input  logic         rot_ready,
  output logic [127:0] rot_data,
  output logic         rot_key,
  output logic [3:0]   rot_index,
  output logic [6:0]   rot_slot,
  output logic [11:0]  rot_position,

  input  logic         k_valid,
  output logic         k_ready,
  input  logic [6:0]   k_slot,
  input  logic [3:0]   k_index,
  input  logic [127:0] k_data,

  output logic         key_wr_en,
  output logic [2:0]   key_wr_bank,
  output logic [7:0]   key_wr_addr,
  output logic [127:0] key_wr_data,
  input  logic         key_wr_ready,

  output logic         value_wr_en,
  output logic [2:0]   value_wr_bank,
  output logic [7:0]   value_wr_addr,
  output logic [127:0] value_wr_data,
  input  logic         value_wr_ready,

  output logic         hist_valid,
  input  logic         hist_ready,
  output logic [127:0] hist_data,
  output logic         hist_zero,

  output logic         wt_valid,
  input  logic         wt_ready,
  output logic [127:0] wt_data,

  output logic         swap_valid,
  input  logic         swap_ready,
  output logic [127:0] swap_data,
  output logic         swap_last
);

  typedef enum logic [2:0] {
    PHASE_HEADER,
    PHASE_DROP,
    PHASE_SWAP,
    PHASE_WEIGHT,
    PHASE_ACTIVATION,
    PHASE_CONV
  } phase_t;

  typedef enum logic [3:0] {
    KIND_HEADER,
    KIND_KEY_SWAP,
    KIND_VALUE_SWAP,
    KIND_HIST_SWAP,
    KIND_WEIGHT,
    KIND_QUERY,
    KIND_KEY,
    KIND_VALUE,
    KIND_CONV
  } kind_t;

  localparam logic [12:0] SWAP_WORDS       = 13'd4320;
  localparam logic [12:0] WEIGHT_WORDS     = 13'd256;
  localparam logic [12:0] ACTIVATION_WORDS = 13'd48;
  localparam logic [12:0] CONV_WORDS       = 13'd32;

  phase_t      here_phase;
  logic [2:0]  here_frame;
  logic [12:0] here_index;
  phase_t      next_phase;
  logic [2:0]  next_frame;
  logic [12:0] next_index;
  logic [4:0]  query_limit;
  logic        ready_reg;
  logic        take;
  logic        expected_last;
  logic [1:0]  expected_tag;
  logic        mismatch;
  logic        error_now;
  logic        push;
  kind_t       push_kind;
  logic        hold_here;
  logic        hold_after;
  logic        error_reg;

  logic        head_full;
  logic        tail_full;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        pop;
  logic        head_from_tail;
  logic        head_from_input;
  logic        tail_from_input;

  logic [127:0] tail_data;
  kind_t        tail_kind;
  logic [2:0]   tail_frame;
  logic [10:0]  tail_index;

  logic         head_valid;
  logic [127:0] head_data;
  kind_t        head_kind;
  logic [2:0]   head_frame;
  logic [10:0]  head_index;
  logic [6:0]   head_slot;
  logic [7:0]   park_index;
  logic         key_held;
  logic         key_write;
  logic [6:0]   key_held_slot;
  logic [3:0]   key_held_index;
  logic [127:0] key_held_data;
  logic         value_key_ok;
  logic         key_swap_go;
  logic         value_go;

  // Step through the chunk-layer word order
  always_comb begin
    next_phase = here_phase;
    next_frame = here_frame;
    next_index = here_index + 13'd1;
    case (here_phase)
      PHASE_HEADER, PHASE_DROP: begin
        next_phase = PHASE_SWAP;
        next_frame = 3'd0;
        next_index = 13'd0;
      end
      PHASE_SWAP: begin
        if (here_index == SWAP_WORDS - 13'd1) begin
          next_phase = PHASE_WEIGHT;
          next_index = 13'd0;
        end
      end
      PHASE_WEIGHT: begin
        if (here_index == WEIGHT_WORDS - 13'd1) begin
          next_phase = PHASE_ACTIVATION;
          next_frame = 3'd0;
          next_index = 13'd0;
        end
      end
      PHASE_ACTIVATION: begin
        if (here_index == ACTIVATION_WORDS - 13'd1) begin
          next_index = 13'd0;
          next_frame = here_frame + 3'd1;
          if (here_frame == 3'd7) begin
            next_phase = PHASE_CONV;
          end
        end
      end
      default: begin
        if (here_index == CONV_WORDS - 13'd1) begin
          next_index = 13'd0;
          next_frame = here_frame + 3'd1;
          if (here_frame == 3'd7) begin
            next_phase = PHASE_HEADER;
          end
        end
      end
    endcase
  end

  // Check whether a word may enter now
  function automatic logic word_hold(phase_t phase, logic [2:0] frame, logic [12:0] index, logic swap_ok,
                                     logic conv_ok, logic [4:0] query_max, logic [3:0] key_max,
                                     logic [3:0] value_max);
    case (phase)
      PHASE_SWAP: begin
        word_hold = swap_ok || index < 13'd2048 || index >= 13'd4096;
      end
      PHASE_WEIGHT: begin
        word_hold = 1'b1;
      end
      PHASE_ACTIVATION: begin
        if (index < 13'd16) begin
          word_hold = {1'b0, frame, index[3]} <= query_max;
        end
        else if (index < 13'd32) begin
          word_hold = {1'b0, frame} <= key_max;
        end
        else begin
          word_hold = {1'b0, frame} <= value_max;
        end
      end
      PHASE_CONV: begin
        word_hold = conv_ok;
      end
      default: begin
        word_hold = 1'b0;
      end
    endcase
  endfunction

  assign query_limit = score_passes_done + 5'd1;

  // Check tag and group end
  always_comb begin
    case (here_phase)
      PHASE_SWAP: begin
        expected_tag  = 2'd1;
        expected_last = here_index == SWAP_WORDS - 13'd1;
      end
      PHASE_WEIGHT: begin
        expected_tag  = 2'd2;
        expected_last = here_index == WEIGHT_WORDS - 13'd1;
      end
      PHASE_ACTIVATION: begin
        expected_tag  = 2'd0;
        expected_last = here_index == ACTIVATION_WORDS - 13'd1;
      end
      PHASE_CONV: begin
        expected_tag  = 2'd0;
        expected_last = here_index == CONV_WORDS - 13'd1;
      end
      default: begin
        expected_tag  = 2'd3;
        expected_last = 1'b1;
      end
    endcase
  end

  assign in_ready  = ready_reg && !rst;
  assign take      = in_valid && in_ready;
  assign mismatch  = in_tag != expected_tag || in_last != expected_last;
  assign error_now = take && here_phase != PHASE_DROP && mismatch;
  assign push      = take && !mismatch;

  // Classify the word for dispatch
  always_comb begin
    case (here_phase)
      PHASE_SWAP: begin
        if (here_index < 13'd2048) begin
          push_kind = KIND_KEY_SWAP;
        end
        else if (here_index < 13'd4096) begin
          push_kind = KIND_VALUE_SWAP;
        end
        else begin
          push_kind = KIND_HIST_SWAP;
        end
      end
      PHASE_WEIGHT: begin
        push_kind = KIND_WEIGHT;
      end
      PHASE_ACTIVATION: begin
        if (here_index < 13'd16) begin
          push_kind = KIND_QUERY;
        end
        else if (here_index < 13'd32) begin
          push_kind = KIND_KEY;
        end
        else begin
          push_kind = KIND_VALUE;
        end
      end
      PHASE_CONV: begin
        push_kind = KIND_CONV;
      end
      default: begin
        push_kind = KIND_HEADER;
      end
    endcase
  end

  // Decide readiness one cycle ahead
  // Between chunk-layers the ready register looks at the offered tag, so a held header never enters while other
  // words are still dropped, and the stream clock gate stays off until a word is offered.
  always_comb begin
    if (here_phase == PHASE_HEADER || here_phase == PHASE_DROP) begin
      hold_here = in_valid && (in_tag != 2'd3 || header_ok);
    end
    else begin
      hold_here = word_hold(here_phase, here_frame, here_index, value_swap_ok, conv_input_ok, query_limit,
                            score_oldest_frames, value_oldest_frames);
    end
  end

  assign hold_after = word_hold(next_phase, next_frame, next_index, value_swap_ok, conv_input_ok, query_limit,
                                score_oldest_frames, value_oldest_frames);

  // Track the word order at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      here_phase <= PHASE_HEADER;
      here_frame <= 3'd0;
      here_index <= 13'd0;
    end
    else if (take && mismatch && here_phase != PHASE_DROP) begin
      here_phase <= PHASE_DROP;
      here_frame <= 3'd0;
      here_index <= 13'd0;
    end
    else if (take && !mismatch) begin
      here_phase <= next_phase;
      here_frame <= next_frame;
      here_index <= next_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ready_reg <= 1'b0;
    end
    else if (take) begin
      ready_reg <= !mismatch && hold_after && count_next < 2'd2;
    end
    else begin
      ready_reg <= hold_here && count_next < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_reg <= 1'b0;
    end
    else begin
      error_reg <= error_now;
    end
  end

  assign stream_error = error_reg;

  // Queue accepted words
  // The head is a register of its own, so the dispatch decode starts at a flop.
  assign count      = {1'b0, head_full} + {1'b0, tail_full};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // The data registers load on every taken word, even one that a tag or last check drops, so the 420 ps input
  // budget does not also carry the check into the enables of 128 flops. A dropped word only lands in a free entry.
  assign head_from_tail  = pop && tail_full;
  assign head_from_input = take && (!head_full || (pop && !tail_full));
  assign tail_from_input = take && head_full && (tail_full || !pop);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
    end
    else begin
      head_full <= count_next != 2'd0;
      tail_full <= count_next == 2'd2;
    end
  end

  always_ff @(posedge data_clk) begin
    if (head_from_tail) begin
      head_data  <= tail_data;
      head_kind  <= tail_kind;
      head_frame <= tail_frame;
      head_index <= tail_index;
    end
    else if (head_from_input) begin
      head_data  <= in_data;
      head_kind  <= push_kind;
      head_frame <= here_frame;
      head_index <= here_index[10:0];
    end
    if (tail_from_input) begin
      tail_data  <= in_data;
      tail_kind  <= push_kind;
      tail_frame <= here_frame;
      tail_index <= here_index[10:0];
    end
  end

  assign head_valid = head_full && !flush;
  assign head_slot  = ring_pointer + {4'd0, head_frame};
  assign park_index = {head_frame, head_index[4:0]};

  assign active = ready_reg || head_full;

  // Dispatch the head word
  // A frame's value words wait until its last key word is in the ring, which keeps the key swap-out group ahead of
  // the value group on tag 1.
  assign value_key_ok = key_frames_done > {1'b0, head_frame} && !key_held;
  assign key_swap_go  = head_valid && head_kind == KIND_KEY_SWAP && !key_held && key_wr_ready;
  assign value_go     = head_valid && head_kind == KIND_VALUE && value_key_ok && swap_ready && value_wr_ready;

  always_comb begin
    case (head_kind)
      KIND_HEADER: begin
        pop = head_valid;
      end
      KIND_KEY_SWAP: begin
        pop = key_swap_go;
      end
      KIND_VALUE_SWAP, KIND_CONV: begin
        pop = head_valid && value_wr_ready;
      end
      KIND_HIST_SWAP: begin
        pop = head_valid && hist_ready;
      end
      KIND_WEIGHT: begin
        pop = head_valid && wt_ready;
      end
      KIND_QUERY, KIND_KEY: begin
        pop = head_valid && rot_ready;
      end
      KIND_VALUE: begin
        pop = value_go;
      end
      default: begin
        pop = 1'b0;
      end
    endcase
  end

  // Header
  assign header_valid = head_valid && head_kind == KIND_HEADER;
  assign header_data  = head_data;

  // Query and key words to the rotator
  assign rot_valid    = head_valid && (head_kind == KIND_QUERY || head_kind == KIND_KEY);
  assign rot_data     = head_data;
  assign rot_key      = head_kind == KIND_KEY;
  assign rot_index    = head_index[3:0];
  assign rot_slot     = head_slot;
  assign rot_position = position + {9'd0, head_frame};

  // History and weights
  assign hist_valid = head_valid && head_kind == KIND_HIST_SWAP;
  assign hist_data  = head_data;
  assign hist_zero  = history_zero;
  assign wt_valid   = head_valid && head_kind == KIND_WEIGHT;
  assign wt_data    = head_data;

  // Hold each rotated key word for its ring write
  // The rotator hands a key over only into an empty holding register, so its stall depends on one flop and not on
  // the ring and the output stream, which sit at the far ends of the block.
  assign k_ready   = !key_held;
  assign key_write = key_held && key_wr_ready && swap_ready;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      key_held <= 1'b0;
    end
    else if (k_valid && k_ready) begin
      key_held <= 1'b1;
    end
    else if (key_write) begin
      key_held <= 1'b0;
    end
  end

  always_ff @(posedge data_clk) begin
    if (k_valid && k_ready) begin
      key_held_slot  <= k_slot;
      key_held_index <= k_index;
      key_held_data  <= k_data;
    end
  end

  // Key ring writes from the rotator or the swap-in
  // A rotated key is written only together with its swap-out copy.
  always_comb begin
    if (key_held) begin
      key_wr_en   = swap_ready;
      key_wr_bank = key_held_slot[2:0];
      key_wr_addr = {key_held_slot[6:3], key_held_index};
      key_wr_data = key_held_data;
    end
    else begin
      key_wr_en   = head_valid && head_kind == KIND_KEY_SWAP;
      key_wr_bank = head_index[6:4];
      key_wr_addr = {head_index[10:7], head_index[3:0]};
      key_wr_data = head_data;
    end
  end

  assign key_frame_written = key_write && key_held_index == 4'd15;

  // Value ring writes from the swap-in, the frames and the parked convolution inputs
  always_comb begin
    value_wr_data = head_data;
    case (head_kind)
      KIND_VALUE: begin
        value_wr_en   = head_valid && value_key_ok && swap_ready;
        value_wr_bank = head_slot[2:0];
        value_wr_addr = {head_slot[6:3], head_index[3:0]};
      end
      KIND_CONV: begin
        value_wr_en   = head_valid;
        value_wr_bank = park_index[2:0];
        value_wr_addr = {3'd0, park_index[7:3]};
      end
      default: begin
        value_wr_en   = head_valid && head_kind == KIND_VALUE_SWAP;
        value_wr_bank = head_index[6:4];
        value_wr_addr = {head_index[10:7], head_index[3:0]};
      end
    endcase
  end

  assign value_frame_written = value_go && head_index[3:0] == 4'd15;
  assign park_done           = pop && head_kind == KIND_CONV && park_index == 8'd255;

  // Swap-out copies of new keys and values
  assign swap_valid = (key_held && key_wr_ready) || (head_valid && head_kind == KIND_VALUE && value_key_ok && value_wr_ready);
  assign swap_data  = key_held ? key_held_data : head_data;
  assign swap_last  = key_held ? key_held_index == 4'd15 : head_index[3:0] == 4'd15;

endmodule
