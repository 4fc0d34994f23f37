// Output stream

module stream_out (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         rst,
  input  logic         flush,

  input  logic         att_due,
  input  logic         att_valid,
  output logic         att_ready,
  input  logic [3:0]   att_index,
  input  logic [127:0] att_data,

  input  logic         conv_valid,
  output logic         conv_ready,
  input  logic [127:0] conv_data,
  input  logic         conv_last,

  input  logic         swap_valid,
  output logic         swap_ready,
  input  logic [127:0] swap_data,
  input  logic         swap_last,

  input  logic         hist_valid,
  output logic         hist_ready,
  input  logic [127:0] hist_data,
  input  logic         hist_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [1:0]   out_tag,
  output logic         out_last,

  output logic         chunk_done,
  output logic         cancelled_done,
  output logic         active
);

  typedef enum logic [2:0] {
    SOURCE_NONE,
    SOURCE_ATTENTION,
    SOURCE_SWAP,
    SOURCE_CONV,
    SOURCE_HISTORY
  } source_t;

  source_t      owner;
  source_t      grant;
  logic         can_push;
  logic         push;
  logic [127:0] push_data;
  logic [1:0]   push_tag;
  logic         push_last;

  logic [127:0] pair_words [8];
  logic [3:0]   pair_count;
  logic [3:0]   send_index;
  logic         pair_full;
  logic         pair_empty;
  logic         pair_one_ready;
  logic         att_hold;
  logic         att_pending;

  logic         main_valid;
  logic [127:0] main_data;
  logic [1:0]   main_tag;
  logic         main_last;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [1:0]   spare_tag;
  logic         spare_last;
  logic         pop;
  logic         load_main;
  logic         load_spare;
  logic         main_new;
  logic         main_kept;
  logic         hide;

  assign pair_full  = pair_count == 4'd8;
  assign pair_empty = pair_count == 4'd0;
  assign can_push   = !spare_valid;

  // Hold pair 0 of the attention result
  // Pair 0 arrives a whole pass ahead of pair 1, and the group must go out in one piece, so its 8 words wait here.
  // They are sent while pair 1 is normalized, and pair 1 then follows straight from the value array.
  assign att_hold       = att_valid && !att_index[3] && !pair_full;
  assign pair_one_ready = pair_full && att_pending;
  assign att_ready      = att_index[3] ? grant == SOURCE_ATTENTION && send_index[3] : !pair_full;

  always_ff @(posedge data_clk) begin
    if (att_hold) begin
      pair_words[att_index[2:0]] <= att_data;
    end
  end

  // Keep the output free for pair 1 once its pass has read its scores
  // A key swap-out group comes at one word in four cycles, so a group that started here would hold the attention
  // result and with it the next value pass.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      att_pending <= 1'b0;
    end
    else if (att_due) begin
      att_pending <= 1'b1;
    end
    else if (push && grant == SOURCE_ATTENTION && send_index == 4'd15) begin
      att_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pair_count <= 4'd0;
      send_index <= 4'd0;
    end
    else if (push && grant == SOURCE_ATTENTION) begin
      send_index <= send_index + 4'd1;
      if (send_index == 4'd15) begin
        pair_count <= 4'd0;
      end
    end
    else if (att_hold) begin
      pair_count <= pair_count + 4'd1;
    end
  end

  // Keep a group together and pick the next one
  // Convolution results wait for an empty pair buffer, which keeps the attention results of a chunk-layer ahead
  // of its convolution results on tag 0.
  always_comb begin
    grant = SOURCE_NONE;
    if (can_push) begin
      case (owner)
        SOURCE_NONE: begin
          if (pair_one_ready) begin
            grant = SOURCE_ATTENTION;
          end
          else if (att_pending) begin
            grant = SOURCE_NONE;
          end
          else if (swap_valid) begin
            grant = SOURCE_SWAP;
          end
          else if (conv_valid && pair_empty) begin
            grant = SOURCE_CONV;
          end
          else if (hist_valid) begin
            grant = SOURCE_HISTORY;
          end
        end
        default: begin
          grant = owner;
        end
      endcase
    end
  end

  assign swap_ready = can_push && (owner == SOURCE_SWAP || (owner == SOURCE_NONE && !att_pending));
  assign conv_ready = grant == SOURCE_CONV;
  assign hist_ready = grant == SOURCE_HISTORY;

  always_comb begin
    case (grant)
      SOURCE_ATTENTION: begin
        push      = !send_index[3] || att_valid;
        push_data = send_index[3] ? att_data : pair_words[send_index[2:0]];
        push_tag  = 2'd0;
        push_last = send_index == 4'd15;
      end
      SOURCE_SWAP: begin
        push      = swap_valid;
        push_data = swap_data;
        push_tag  = 2'd1;
        push_last = swap_last;
      end
      SOURCE_CONV: begin
        push      = conv_valid;
        push_data = conv_data;
        push_tag  = 2'd0;
        push_last = conv_last;
      end
      SOURCE_HISTORY: begin
        push      = hist_valid;
        push_data = hist_data;
        push_tag  = 2'd2;
        push_last = hist_last;
      end
      default: begin
        push      = 1'b0;
        push_data = swap_data;
        push_tag  = 2'd1;
        push_last = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      owner <= SOURCE_NONE;
    end
    else if (push && push_last) begin
      owner <= SOURCE_NONE;
    end
    else if (push) begin
      owner <= grant;
    end
  end

  // Offer words through a two-entry queue
  // A stream error keeps the offered word, so out_valid and its word stay put until taken, and drops the spare.
  // The cancel arrives one cycle after the erroring word is taken, so a word loaded at that edge was never offered:
  // it is hidden in the first cancel cycle and dropped.
  assign hide = flush && main_new;
  assign pop  = main_valid && out_ready && !hide;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (flush) begin
      main_valid  <= main_valid && !pop && !hide;
      spare_valid <= 1'b0;
    end
    else begin
      if (!main_valid || pop) begin
        main_valid  <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end
      else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  assign load_main  = (!main_valid || pop) && (spare_valid || push);
  assign load_spare = push && main_valid && !pop;

  // Mark a word loaded at the last edge, and the word kept through a cancel
  always_ff @(posedge clk) begin
    if (rst) begin
      main_new  <= 1'b0;
      main_kept <= 1'b0;
    end
    else begin
      main_new <= load_main && !flush;
      if (flush) begin
        main_kept <= main_valid && !pop && !hide;
      end
      else if (pop) begin
        main_kept <= 1'b0;
      end
    end
  end

  // Reset the offered tag and last flag, so they are known while out_valid is low
  always_ff @(posedge clk) begin
    if (rst) begin
      main_tag   <= 2'd0;
      main_last  <= 1'b0;
      spare_tag  <= 2'd0;
      spare_last <= 1'b0;
    end
    else begin
      if (load_main) begin
        main_tag  <= spare_valid ? spare_tag : push_tag;
        main_last <= spare_valid ? spare_last : push_last;
      end
      if (load_spare) begin
        spare_tag  <= push_tag;
        spare_last <= push_last;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (load_main) begin
      main_data <= spare_valid ? spare_data : push_data;
    end
    if (load_spare) begin
      spare_data <= push_data;
    end
  end

  assign out_valid = main_valid && !rst && !hide;
  assign out_data  = main_data;
  assign out_tag   = main_tag;
  assign out_last  = main_last;

  // Report the end of a history swap-out
  // The last word of a cancelled chunk-layer still completes it, but the sequencer no longer counts it.
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_done     <= 1'b0;
      cancelled_done <= 1'b0;
    end
    else begin
      chunk_done     <= pop && main_tag == 2'd2 && main_last && !main_kept;
      cancelled_done <= pop && main_tag == 2'd2 && main_last && main_kept;
    end
  end

  assign active = main_valid || spare_valid || !pair_empty || owner != SOURCE_NONE || att_pending;

endmodule
