// Rotary position rotator

module rotator (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_key,
  input  logic [3:0]   in_index,
  input  logic [6:0]   in_slot,
  input  logic [11:0]  in_position,

  output logic         q_valid,
  output logic         q_part_valid,
  output logic [1:0]   q_part,
  output logic [3:0]   q_index,
  output logic [127:0] q_data,

  output logic         k_valid,
  input  logic         k_ready,
  output logic [6:0]   k_slot,
  output logic [3:0]   k_index,
  output logic [127:0] k_data,

  output logic         busy,

  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_table,
  input  logic [7:0]   tbl_word,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_ack,
  output logic [127:0] tbl_rdata
);

  // Stall everything on an untaken key word
  logic advance;

  assign advance = !(k_valid && !k_ready);

  // Gate the pipeline's clock with the stall
  // A stall reaches more than a thousand pipeline registers, so it stops their clock rather than driving their load
  // enables. A stalled cycle always holds a key in stage 6, so the query outputs are low while the clock is stopped.
  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (advance || rst),
    .test_mode (test_mode),
    .gclk      (pipe_clk)
  );

  // Hold a word behind the word register
  logic         held_valid;
  logic [127:0] held_data;
  logic         held_key;
  logic [3:0]   held_index;
  logic [6:0]   held_slot;
  logic [11:0]  held_position;

  // Issue two pairs a cycle from the word register
  logic         word_valid;
  logic [1:0]   word_part;
  logic [127:0] word_data;
  logic         word_key;
  logic [3:0]   word_index;
  logic [6:0]   word_slot;
  logic [11:0]  word_position;

  logic         accept;
  logic         word_free;
  logic         held_valid_next;
  logic [1:0]   accept_gap;
  logic [1:0]   accept_gap_next;

  assign accept    = in_valid && in_ready;
  assign word_free = !word_valid || (word_part == 2'd3 && advance);

  assign held_valid_next = !word_free && (held_valid || accept);
  assign accept_gap_next = accept ? 2'd3 : (accept_gap != 2'd0 ? accept_gap - 2'd1 : 2'd0);

  // Pace the input to one word every 4 cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready   <= 1'b0;
      accept_gap <= 2'd0;
      held_valid <= 1'b0;
    end
    else begin
      in_ready   <= (accept_gap_next == 2'd0) && !held_valid_next;
      accept_gap <= accept_gap_next;
      held_valid <= held_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !word_free) begin
      held_data     <= in_data;
      held_key      <= in_key;
      held_index    <= in_index;
      held_slot     <= in_slot;
      held_position <= in_position;
    end
  end

  // Load and step the word register
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_part  <= 2'd0;
    end
    else if (word_free) begin
      word_valid <= held_valid || accept;
      word_part  <= 2'd0;
    end
    else if (advance) begin
      word_part <= word_part + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_free && held_valid) begin
      word_data     <= held_data;
      word_key      <= held_key;
      word_index    <= held_index;
      word_slot     <= held_slot;
      word_position <= held_position;
    end
    else if (word_free && accept) begin
      word_data     <= in_data;
      word_key      <= in_key;
      word_index    <= in_index;
      word_slot     <= in_slot;
      word_position <= in_position;
    end
  end

  // Address the tables for the issued part
  // Word w holds frequencies 8w to 8w+7, which are groups 2*w[0] and 2*w[0]+1 of the low or high tables.
  logic [1:0] word_group;
  logic [7:0] word_fine_addr;
  logic [7:0] word_coarse_addr;
  logic       word_read;

  assign word_group       = {word_index[0], word_part[1]};
  assign word_fine_addr   = {word_position[5:0], word_group};
  assign word_coarse_addr = {word_position[11:6], word_group};
  assign word_read        = word_valid && !word_part[0];

  // Register the table address (stage 1)
  logic        s1_valid;
  logic [1:0]  s1_part;
  logic        s1_key;
  logic [3:0]  s1_index;
  logic [6:0]  s1_slot;
  logic [31:0] s1_data;

  logic        s1_read;
  logic        s1_high;

  assign s1_read = s1_valid && !s1_part[0];
  assign s1_high = s1_index[1];

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end
    else begin
      s1_valid <= word_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s1_part  <= word_part;
    s1_key   <= word_key;
    s1_index <= word_index;
    s1_slot  <= word_slot;
    s1_data  <= word_data[32 * word_part +: 32];
  end

  // Share the angle table macros
  // A stalled even part in stage 1 keeps its macro reading. The word register then holds the odd part of the
  // same word, whose table and address are those of stage 1.
  logic use_read;

  // A stall needs a key in stage 6, so an even part in stage 1 is read again whenever one is there, stalled or
  // not. That keeps the key's acceptance out of the macro controls, at the cost of a spare read per key word.
  // Reads in a reset cycle are harmless, so the reset stays out as well.
  assign use_read = word_read || (s1_read && k_valid);

  logic         tbl_issued;
  logic [1:0]   tbl_issued_table;
  logic         tbl_go;
  logic [3:0]   pipe_use;
  logic [127:0] table_rdata [0:3];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      pipe_use[t] = use_read && (word_index[1] == t[0]);
    end
  end

  assign tbl_go = !rst && tbl_req && !tbl_ack && !tbl_issued && !pipe_use[tbl_table];

  for (genvar t = 0; t < 4; t++) begin : g_table
    logic       table_ce;
    logic       table_we;
    logic [7:0] table_addr;

    assign table_ce   = pipe_use[t] || (tbl_go && tbl_table == t);
    assign table_we   = !pipe_use[t] && tbl_go && tbl_table == t && tbl_write;
    assign table_addr = pipe_use[t] ? ((t >= 2) ? word_coarse_addr : word_fine_addr) : tbl_word;

    sram_256x128 u_table (
      .clk   (clk),
      .ce    (table_ce),
      .we    (table_we),
      .addr  (table_addr),
      .wdata (tbl_wdata),
      .rdata (table_rdata[t])
    );
  end

  // Answer table accesses
  // These registers run on the unit clock, as the macros do: the pipeline clock stops in a stall, and a read
  // issued just before one would otherwise lose the word that its macro returned in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_issued <= 1'b0;
      tbl_ack    <= 1'b0;
    end
    else begin
      tbl_issued <= tbl_go;
      if (tbl_issued) begin
        tbl_ack <= 1'b1;
      end
      else if (!tbl_req) begin
        tbl_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_go) begin
      tbl_issued_table <= tbl_table;
    end
    if (tbl_issued) begin
      tbl_rdata <= table_rdata[tbl_issued_table];
    end
  end

  // Capture the table words (stage 2)
  // An even part takes lanes 0 and 1 of the word it read and keeps lanes 2 and 3 for the odd part behind it.
  logic [127:0] fine_word;
  logic [127:0] coarse_word;

  assign fine_word   = s1_high ? table_rdata[1] : table_rdata[0];
  assign coarse_word = s1_high ? table_rdata[3] : table_rdata[2];

  logic        s2_valid;
  logic [1:0]  s2_part;
  logic        s2_key;
  logic [3:0]  s2_index;
  logic [6:0]  s2_slot;
  logic [31:0] s2_data;
  logic [63:0] s2_fine;
  logic [63:0] s2_coarse;
  logic [63:0] upper_fine;
  logic [63:0] upper_coarse;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s2_part  <= s1_part;
    s2_key   <= s1_key;
    s2_index <= s1_index;
    s2_slot  <= s1_slot;
    s2_data  <= s1_data;
    if (s1_read) begin
      s2_fine      <= fine_word[63:0];
      s2_coarse    <= coarse_word[63:0];
      upper_fine   <= fine_word[127:64];
      upper_coarse <= coarse_word[127:64];
    end
    else begin
      s2_fine   <= upper_fine;
      s2_coarse <= upper_coarse;
    end
  end

  // Form the composition partial products (stage 3)
  logic        s3_valid;
  logic [1:0]  s3_part;
  logic        s3_key;
  logic [3:0]  s3_index;
  logic [6:0]  s3_slot;
  logic [31:0] s3_data;
  logic [1:0][1:0][33:0] s3_cos_rows;
  logic [1:0][1:0][33:0] s3_sin_rows;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s3_part  <= s2_part;
    s3_key   <= s2_key;
    s3_index <= s2_index;
    s3_slot  <= s2_slot;
    s3_data  <= s2_data;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_compose_products
    logic [15:0] fine_cos;
    logic [15:0] fine_sin;
    logic [15:0] coarse_cos;
    logic [15:0] coarse_sin;
    logic [1:0][33:0] cos_rows;
    logic [1:0][33:0] sin_rows;

    assign fine_cos   = s2_fine[32 * lane +: 16];
    assign fine_sin   = s2_fine[32 * lane + 16 +: 16];
    assign coarse_cos = s2_coarse[32 * lane +: 16];
    assign coarse_sin = s2_coarse[32 * lane + 16 +: 16];

    // Compose c = cf*cc - sf*sc and s = sf*cc + cf*sc, with the rounding term
    booth_product_sum #(
      .MULTIPLICAND_WIDTH (16),
      .MULTIPLIER_WIDTH   (16),
      .WIDTH              (34),
      .SUBTRACT           (1'b1),
      .ROUND_BIT          (13)
    ) u_cos (
      .multiplicand0 (fine_cos),
      .multiplier0   (coarse_cos),
      .multiplicand1 (fine_sin),
      .multiplier1   (coarse_sin),
      .rows          (cos_rows)
    );

    booth_product_sum #(
      .MULTIPLICAND_WIDTH (16),
      .MULTIPLIER_WIDTH   (16),
      .WIDTH              (34),
      .SUBTRACT           (1'b0),
      .ROUND_BIT          (13)
    ) u_sin (
      .multiplicand0 (fine_sin),
      .multiplier0   (coarse_cos),
      .multiplicand1 (fine_cos),
      .multiplier1   (coarse_sin),
      .rows          (sin_rows)
    );

    always_ff @(posedge pipe_clk) begin
      s3_cos_rows[lane] <= cos_rows;
      s3_sin_rows[lane] <= sin_rows;
    end
  end

  // Sum, round and saturate the angle (stage 4)
  logic        s4_valid;
  logic [1:0]  s4_part;
  logic        s4_key;
  logic [3:0]  s4_index;
  logic [6:0]  s4_slot;
  logic [31:0] s4_data;
  logic [15:0] s4_cos [0:1];
  logic [15:0] s4_sin [0:1];

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end
    else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s4_part  <= s3_part;
    s4_key   <= s3_key;
    s4_index <= s3_index;
    s4_slot  <= s3_slot;
    s4_data  <= s3_data;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_compose_sum
    logic [33:0] cos_total;
    logic [33:0] sin_total;

    assign cos_total = s3_cos_rows[lane][0] + s3_cos_rows[lane][1];
    assign sin_total = s3_sin_rows[lane][0] + s3_sin_rows[lane][1];

    always_ff @(posedge pipe_clk) begin
      s4_cos[lane] <= saturate16(cos_total[33:14]);
      s4_sin[lane] <= saturate16(sin_total[33:14]);
    end
  end

  // Form the rotation partial products (stage 5)
  logic        s5_valid;
  logic [1:0]  s5_part;
  logic        s5_key;
  logic [3:0]  s5_index;
  logic [6:0]  s5_slot;
  logic [1:0][1:0][25:0] s5_x_rows;
  logic [1:0][1:0][25:0] s5_y_rows;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end
    else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s5_part  <= s4_part;
    s5_key   <= s4_key;
    s5_index <= s4_index;
    s5_slot  <= s4_slot;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_rotate_products
    logic [7:0]  x;
    logic [7:0]  y;
    logic [1:0][25:0] x_rows;
    logic [1:0][25:0] y_rows;

    assign x = s4_data[16 * lane +: 8];
    assign y = s4_data[16 * lane + 8 +: 8];

    // Rotate x' = x*c - y*s and y' = x*s + y*c, with the rounding term
    booth_product_sum #(
      .MULTIPLICAND_WIDTH (16),
      .MULTIPLIER_WIDTH   (8),
      .WIDTH              (26),
      .SUBTRACT           (1'b1),
      .ROUND_BIT          (13)
    ) u_x (
      .multiplicand0 (s4_cos[lane]),
      .multiplier0   (x),
      .multiplicand1 (s4_sin[lane]),
      .multiplier1   (y),
      .rows          (x_rows)
    );

    booth_product_sum #(
      .MULTIPLICAND_WIDTH (16),
      .MULTIPLIER_WIDTH   (8),
      .WIDTH              (26),
      .SUBTRACT           (1'b0),
      .ROUND_BIT          (13)
    ) u_y (
      .multiplicand0 (s4_sin[lane]),
      .multiplier0   (x),
      .multiplicand1 (s4_cos[lane]),
      .multiplier1   (y),
      .rows          (y_rows)
    );

    always_ff @(posedge pipe_clk) begin
      s5_x_rows[lane] <= x_rows;
      s5_y_rows[lane] <= y_rows;
    end
  end

  // Sum, round and saturate into the output word (stage 6)
  logic [31:0]  rotated;
  logic [127:0] out_data;
  logic [3:0]   out_index;
  logic [6:0]   out_slot;

  for (genvar lane = 0; lane < 2; lane++) begin : g_rotate_sum
    logic [25:0] x_total;
    logic [25:0] y_total;

    assign x_total = s5_x_rows[lane][0] + s5_x_rows[lane][1];
    assign y_total = s5_y_rows[lane][0] + s5_y_rows[lane][1];

    assign rotated[16 * lane +: 8]     = saturate8(x_total[25:14]);
    assign rotated[16 * lane + 8 +: 8] = saturate8(y_total[25:14]);
  end

  // Query parts go to the query buffer one by one, so that each pair reaches the score array's operand register
  // within 8 stages of its table read. Only keys are assembled into whole words, for the ring.
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      q_valid      <= 1'b0;
      q_part_valid <= 1'b0;
      k_valid      <= 1'b0;
    end
    else begin
      q_valid      <= s5_valid && s5_part == 2'd3 && !s5_key;
      q_part_valid <= s5_valid && !s5_key;
      k_valid      <= s5_valid && s5_part == 2'd3 && s5_key;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (s5_valid) begin
      q_part <= s5_part;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (s5_valid) begin
      for (int part = 0; part < 4; part++) begin
        if (s5_part == 2'(part)) begin
          out_data[32 * part +: 32] <= rotated;
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      out_index <= 4'd0;
      out_slot  <= 7'd0;
    end
    else if (s5_valid) begin
      out_index <= s5_index;
      out_slot  <= s5_slot;
    end
  end

  assign q_data  = out_data;
  assign q_index = out_index;
  assign k_data  = out_data;
  assign k_index = out_index;
  assign k_slot  = out_slot;

  assign busy = held_valid || word_valid || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid
             || q_valid || k_valid;

  // Saturate the shifted sums
  function automatic logic [15:0] saturate16(input logic [19:0] value);
    logic overflow;
    overflow = (value[19:15] != {5{value[19]}});
    return ({16{!overflow}} & value[15:0]) | ({16{overflow}} & {value[19], {15{!value[19]}}});
  endfunction

  function automatic logic [7:0] saturate8(input logic [11:0] value);
    logic overflow;
    overflow = (value[11:7] != {5{value[11]}});
    return ({8{!overflow}} & value[7:0]) | ({8{overflow}} & {value[11], {7{!value[11]}}});
  endfunction

  // Check the latencies
  // Advancing cycles are counted from the table address of a word's first and last part to its output register.
  logic [3:0] check_count;
  logic [3:0] check_first_stamp;
  logic [8:0] check_queue [0:3];
  logic [1:0] check_push;
  logic [1:0] check_pop;
  logic [2:0] check_level;
  logic       check_key_held;
  logic       check_issue_last;
  logic       check_output;
  logic [8:0] check_head;
  logic       check_advanced;

  always_ff @(posedge clk) begin
    check_advanced <= advance;
  end

  assign check_issue_last = advance && word_valid && word_part == 2'd3;
  assign check_output     = q_valid || (k_valid && !check_key_held);
  assign check_head       = check_queue[check_pop];

  always_ff @(posedge clk) begin
    if (rst) begin
      check_count    <= 4'd0;
      check_push     <= 2'd0;
      check_pop      <= 2'd0;
      check_level    <= 3'd0;
      check_key_held <= 1'b0;
    end
    else begin
      check_key_held <= k_valid && !k_ready;
      check_level    <= check_level + 3'(check_issue_last) - 3'(check_output);
      if (advance) begin
        check_count <= check_count + 4'd1;
      end
      if (advance && word_valid && word_part == 2'd0) begin
        check_first_stamp <= check_count + 4'd1;
      end
      if (check_issue_last) begin
        check_queue[check_push] <= {word_key, check_first_stamp, check_count + 4'd1};
        check_push              <= check_push + 2'd1;
      end
      if (check_output) begin
        check_pop <= check_pop + 2'd1;
      end
    end
  end

  // Check each query part from its table address (stage 1) to the query buffer write
  // Bit k of the shift register is the part's stage k + 1, so bit 5 meets q_part_valid at stage 6.
  logic [5:0] check_query_parts;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_query_parts <= 6'd0;
    end
    else if (advance) begin
      check_query_parts <= {check_query_parts[4:0], word_valid && !word_key};
    end
  end

  a_query_part_latency: assert property (@(posedge clk) disable iff (rst)
    q_part_valid == (check_query_parts[5] && check_advanced));

  a_word_expected: assert property (@(posedge clk) disable iff (rst)
    !check_output || check_level != 3'd0);
  a_word_kind: assert property (@(posedge clk) disable iff (rst)
    !check_output || check_head[8] == k_valid);
  a_first_part_latency: assert property (@(posedge clk) disable iff (rst)
    !check_output || 4'(check_count - check_head[7:4]) == 4'd8);
  a_last_part_latency: assert property (@(posedge clk) disable iff (rst)
    !check_output || 4'(check_count - check_head[3:0]) == 4'd5);

endmodule
