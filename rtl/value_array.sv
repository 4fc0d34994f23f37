// Value array

module value_array #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         softmax_clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         start,
  input  logic         pair,
  input  logic [6:0]   newest_slot,
  input  logic [7:0]   valid_count,
  input  logic [15:0]  max0,
  input  logic [15:0]  max1,
  input  logic         newest_written,
  output logic         busy,
  output logic         done,
  output logic         oldest_read,
  output logic         scores_read,

  output logic         sb_rd_req,
  output logic [7:0]   sb_rd_addr,
  input  logic         sb_rd_gnt,
  input  logic [31:0]  sb_rd_data,

  output logic         vr_rd_en,
  output logic [2:0]   vr_rd_bank,
  output logic [7:0]   vr_rd_addr,
  input  logic         vr_rd_valid,
  input  logic [127:0] vr_rd_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [3:0]   res_index,
  output logic [127:0] res_data,

  input  logic         conv_start,
  input  logic [3:0]   conv_shift,
  output logic         conv_busy,
  output logic         conv_parked_done,
  input  logic         conv_hist_valid,
  output logic         conv_hist_ready,
  input  logic [127:0] conv_hist_data,
  input  logic         conv_hist_zero,
  input  logic         conv_wt_valid,
  output logic         conv_wt_ready,
  input  logic [127:0] conv_wt_data,
  output logic         conv_res_valid,
  input  logic         conv_res_ready,
  output logic [127:0] conv_res_data,
  output logic         conv_res_last,
  output logic         conv_hout_valid,
  input  logic         conv_hout_ready,
  output logic [127:0] conv_hout_data,
  output logic         conv_hout_last,
  output logic         conv_done,
  output logic         conv_hout_read_done
);

  localparam int STEPS        = 16 / LANES;
  localparam int STEP_BITS    = (STEPS > 1) ? $clog2(STEPS) : 1;
  localparam int GROUPS       = 128 / LANES;
  localparam int GROUP_BITS   = $clog2(GROUPS);
  localparam int EXP_DEPTH    = 4;
  localparam int RESULT_DEPTH = 2;

  typedef struct packed {
    logic read;
    logic head;
    logic slot_start;
    logic pass_last;
  } token_t;

  typedef struct packed {
    logic       normalize;
    logic [1:0] byte_index;
    logic       pass_last;
  } operation_t;

  // Pass parameters
  logic        active;
  logic        pass_start;
  logic        pass_pair;
  logic [6:0]  pass_newest;
  logic [6:0]  pass_first_index;
  logic [15:0] pass_max0;
  logic [15:0] pass_max1;

  // Score reads
  logic        score_reading;
  logic [6:0]  score_index;
  logic        score_grant;
  logic [7:0]  scores_granted;
  logic [7:0]  scores_granted_next;
  logic [7:0]  scores_arrived;
  logic        score_arrive;
  logic        score_arrive_first;
  logic        score_arrive_last;
  logic        softmax_valid;
  logic        softmax_first;
  logic        softmax_last;
  logic [31:0] softmax_word;

  // Exponential queue and reciprocals
  logic        exp_valid;
  logic [15:0] exp0;
  logic [15:0] exp1;
  logic [31:0] exp_queue [EXP_DEPTH];
  logic [1:0]  exp_write_pointer;
  logic [1:0]  exp_read_pointer;
  logic [7:0]  exps_received;
  logic [7:0]  slots_consumed;
  logic        recip_valid;
  logic [15:0] recip0;
  logic [15:0] recip1;

  // Value reads
  logic                 value_issuing;
  logic [6:0]           value_index;
  logic                 value_head;
  logic [1:0]           value_word;
  logic [STEP_BITS-1:0] value_step;
  logic [7:0]           slots_issued;
  logic                 value_slot_start;
  logic                 value_step_last;
  logic                 value_slot_last;
  logic                 value_fire;
  logic [6:0]           value_slot;
  logic                 pass_rd_en;
  logic [2:0]           pass_rd_bank;
  logic [7:0]           pass_rd_addr;

  // Ring tokens
  logic   issue_valid;
  logic   wait_valid [2];
  logic   arrive_valid;
  token_t token_issue;
  token_t token_wait [2];
  token_t token_arrive;

  // Shared multiply and add pipeline
  logic                    operand_valid;
  operation_t              operation_operand;
  logic [127:0]            operand_source;
  logic                    source_signed;
  logic [239:0]            operand_code_next;
  logic [239:0]            operand_code;
  logic [31:0]             slot_exp;
  logic [15:0]             operand_factor;
  logic [LANES-1:0][149:0] product_rows;
  logic [LANES-1:0][24:0]  product_sum_next;
  logic [LANES-1:0][24:0]  product_carry_next;
  logic                    rows_valid;
  operation_t              operation_rows;
  logic [LANES-1:0][24:0]  product_sum;
  logic [LANES-1:0][24:0]  product_carry;
  logic                    product_valid;
  operation_t              operation_product;
  logic                    product_use_partial;
  logic [LANES-1:0][24:0]  product;

  // Accumulator chain and partial sums
  logic                    accumulate_shift;
  logic signed [30:0]      accumulate_sum [LANES];
  logic                    chain_shift;
  logic signed [30:0]      chain [GROUPS][LANES];
  logic                    clear_start;
  logic                    clearing;
  logic [GROUP_BITS-1:0]   clear_count;
  logic signed [25:0]      norm_sum [LANES];
  logic [LANES-1:0][25:0]  partial;

  // Normalization
  logic                  normalizing;
  logic [GROUP_BITS-1:0] norm_group;
  logic [1:0]            norm_byte;
  logic                  norm_word_first;
  logic                  norm_fire;
  logic                  norm_issue;
  logic [1:0]            norm_issue_byte;
  logic [3:0]            norm_issue_select;
  logic [GROUP_BITS-1:0] norm_issue_group;
  logic                  round_valid;
  logic [GROUP_BITS-1:0] round_group;
  logic [GROUP_BITS-1:0] product_group;
  logic [GROUP_BITS-1:0] rows_group;
  logic [GROUP_BITS-1:0] operand_group;
  logic signed [19:0]    round_scaled [LANES];
  logic [8*LANES-1:0]    result_bytes;
  logic [127:0]          result_pack;
  logic [127:0]          result_word;
  logic                  round_word_last;
  logic [STEP_BITS-1:0]  round_part;

  // Result queue
  logic [127:0] result_queue_data  [RESULT_DEPTH];
  logic [3:0]   result_queue_index [RESULT_DEPTH];
  logic         result_write_pointer;
  logic         result_read_pointer;
  logic [1:0]   result_count;
  logic [1:0]   results_outstanding;
  logic         result_push;
  logic         result_take;
  logic [2:0]   results_taken;

  // Convolution read port
  logic         conv_vr_rd_en;
  logic [2:0]   conv_vr_rd_bank;
  logic [7:0]   conv_vr_rd_addr;
  logic         conv_vr_rd_valid;

  // Accept a pass
  assign pass_start = start && !active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end
    else if (pass_start) begin
      active <= 1'b1;
    end
    else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_pair        <= pair;
      pass_newest      <= newest_slot;
      pass_first_index <= 7'(8'd128 - valid_count);
      pass_max0        <= max0;
      pass_max1        <= max1;
    end
  end

  assign busy = active || clear_start || clearing;

  // Read the scores ahead of the values, as far as the exponential queue has room
  assign score_grant         = sb_rd_req && sb_rd_gnt;
  assign scores_granted_next = scores_granted + {7'd0, score_grant};

  always_ff @(posedge clk) begin
    if (rst) begin
      score_reading <= 1'b0;
      sb_rd_req     <= 1'b0;
    end
    else if (pass_start) begin
      score_reading <= 1'b1;
      sb_rd_req     <= 1'b0;
    end
    else begin
      if (score_grant && score_index == 7'd127) begin
        score_reading <= 1'b0;
      end
      sb_rd_req <= score_reading && !(score_grant && score_index == 7'd127)
                   && scores_granted_next - slots_consumed < 8'(EXP_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      score_index    <= 7'(8'd128 - valid_count);
      scores_granted <= 8'd0;
    end
    else if (score_grant) begin
      score_index    <= score_index + 7'd1;
      scores_granted <= scores_granted_next;
    end
  end

  assign sb_rd_addr = {pass_pair, score_index};

  // Register each score word for the softmax
  always_ff @(posedge clk) begin
    if (rst) begin
      score_arrive  <= 1'b0;
      softmax_valid <= 1'b0;
      scores_read   <= 1'b0;
    end
    else begin
      score_arrive  <= score_grant;
      softmax_valid <= score_arrive;
      scores_read   <= score_grant && score_index == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (score_grant) begin
      score_arrive_first <= score_index == pass_first_index;
      score_arrive_last  <= score_index == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      scores_arrived <= 8'd0;
    end
    else if (score_arrive) begin
      scores_arrived <= scores_arrived + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    softmax_first <= score_arrive_first;
    softmax_last  <= score_arrive_last;
    softmax_word  <= sb_rd_data;
  end

  softmax u_softmax (
    .clk         (softmax_clk),
    .rst         (rst),
    .score_valid (softmax_valid),
    .score_first (softmax_first),
    .score_last  (softmax_last),
    .score_word  (softmax_word),
    .max0        (pass_max0),
    .max1        (pass_max1),
    .exp_valid   (exp_valid),
    .exp0        (exp0),
    .exp1        (exp1),
    .recip_valid (recip_valid),
    .recip0      (recip0),
    .recip1      (recip1)
  );

  // Queue the exponentials of both heads by slot
  always_ff @(posedge clk) begin
    if (pass_start) begin
      exp_write_pointer <= 2'd0;
      exps_received     <= 8'd0;
    end
    else if (exp_valid) begin
      exp_write_pointer <= exp_write_pointer + 2'd1;
      exps_received     <= exps_received + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (exp_valid) begin
      exp_queue[exp_write_pointer] <= {exp1, exp0};
    end
  end

  // Walk the valid slots, eight value words each
  // A slot may start once its score word is in, because the softmax delivers the exponentials no later than the
  // ring delivers the first value word. The newest slot also waits until it is written.
  assign value_step_last  = value_step == STEP_BITS'(STEPS - 1);
  assign value_slot_start = !value_head && value_word == 2'd0 && value_step == '0;
  assign value_slot_last  = value_head && value_word == 2'd3 && value_step_last;
  assign value_fire       = value_issuing
                            && (!value_slot_start
                                || (scores_arrived != slots_issued && (value_index != 7'd127 || newest_written)));
  assign value_slot       = pass_newest + 7'd1 + value_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      value_issuing <= 1'b0;
    end
    else if (pass_start) begin
      value_issuing <= 1'b1;
    end
    else if (value_fire && value_slot_last && value_index == 7'd127) begin
      value_issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      value_index  <= 7'(8'd128 - valid_count);
      value_head   <= 1'b0;
      value_word   <= 2'd0;
      value_step   <= '0;
      slots_issued <= 8'd0;
    end
    else if (value_fire) begin
      value_step <= value_step_last ? '0 : value_step + 1'b1;
      if (value_step_last) begin
        value_word <= value_word + 2'd1;
        if (value_word == 2'd3) begin
          value_head <= !value_head;
        end
      end
      if (value_slot_last) begin
        value_index <= value_index + 7'd1;
      end
      if (value_slot_start) begin
        slots_issued <= slots_issued + 8'd1;
      end
    end
  end

  // Register the value ring request with its token
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      pass_rd_en  <= 1'b0;
    end
    else begin
      issue_valid <= value_fire;
      pass_rd_en  <= value_fire && value_step == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (value_fire) begin
      token_issue.read       <= value_step == '0;
      token_issue.head       <= value_head;
      token_issue.slot_start <= value_slot_start;
      token_issue.pass_last  <= value_slot_last && value_index == 7'd127;
      pass_rd_bank           <= value_slot[2:0];
      pass_rd_addr           <= {value_slot[6:3], pass_pair, value_head, value_word};
    end
  end

  // Report the oldest slot as read, at once when it is not valid
  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_read <= 1'b0;
    end
    else begin
      oldest_read <= (pass_start && 7'(8'd128 - valid_count) != 7'd0)
                     || (value_fire && value_index == 7'd0 && value_head && value_word == 2'd3 && value_step == '0);
    end
  end

  // Delay the token by the ring latency
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid[0] <= 1'b0;
      wait_valid[1] <= 1'b0;
      arrive_valid  <= 1'b0;
    end
    else begin
      wait_valid[0] <= issue_valid;
      wait_valid[1] <= wait_valid[0];
      arrive_valid  <= wait_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    token_wait[0] <= token_issue;
    token_wait[1] <= token_wait[0];
    token_arrive  <= token_wait[1];
  end

  // Release the exponentials of a slot when its first value word arrives
  always_ff @(posedge clk) begin
    if (pass_start) begin
      exp_read_pointer <= 2'd0;
      slots_consumed   <= 8'd0;
    end
    else if (arrive_valid && token_arrive.slot_start) begin
      exp_read_pointer <= exp_read_pointer + 2'd1;
      slots_consumed   <= slots_consumed + 8'd1;
    end
  end

  // Load the operands: a value word with its exponential, or accumulator bytes with the reciprocal
  // Normalization reads one byte of every lane of the last chain group per cycle, the top byte sign-extended from
  // bit 30. Each byte is stored as five radix-4 Booth digits of three bits (one, two, negative).
  always_comb begin
    operand_source = vr_rd_data;
    if (norm_issue) begin
      operand_source = '0;
      for (int l = 0; l < LANES; l++) begin
        operand_source[8*l +: 8] = ({8{norm_issue_select[0]}} & chain[GROUPS-1][l][7:0])
                                 | ({8{norm_issue_select[1]}} & chain[GROUPS-1][l][15:8])
                                 | ({8{norm_issue_select[2]}} & chain[GROUPS-1][l][23:16])
                                 | ({8{norm_issue_select[3]}} & {chain[GROUPS-1][l][30], chain[GROUPS-1][l][30:24]});
      end
    end
  end

  assign source_signed = !norm_issue || norm_issue_select[3];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [9:0] extended;
      extended = {{2{source_signed && operand_source[8 * b + 7]}}, operand_source[8*b +: 8]};
      for (int d = 0; d < 5; d++) begin
        logic high;
        logic middle;
        logic low;
        high   = extended[2 * d + 1];
        middle = extended[2 * d];
        low    = (d == 0) ? 1'b0 : extended[2 * d - 1];
        operand_code_next[15 * b + 3 * d]     = middle ^ low;
        operand_code_next[15 * b + 3 * d + 1] = (high && !middle && !low) || (!high && middle && low);
        operand_code_next[15 * b + 3 * d + 2] = high;
      end
    end
  end

  // Shift the next lanes of a value word down for its later steps, so the multipliers need no lane select
  // The steps of a word always arrive in consecutive cycles, so the register needs no hold.
  always_ff @(posedge clk) begin
    if (STEPS == 1 || norm_issue || token_arrive.read) begin
      operand_code <= operand_code_next;
    end
    else begin
      operand_code <= operand_code >> (15 * LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (norm_issue) begin
      operand_factor <= (norm_issue_group >= GROUP_BITS'(GROUPS / 2)) ? recip1 : recip0;
    end
    else if (arrive_valid) begin
      if (token_arrive.slot_start) begin
        operand_factor <= exp_queue[exp_read_pointer][15:0];
      end
      else begin
        operand_factor <= token_arrive.head ? slot_exp[31:16] : slot_exp[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid && token_arrive.slot_start) begin
      slot_exp <= exp_queue[exp_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      rows_valid    <= 1'b0;
      product_valid <= 1'b0;
    end
    else begin
      operand_valid <= arrive_valid || norm_issue;
      rows_valid    <= operand_valid;
      product_valid <= rows_valid;
    end
  end

  always_ff @(posedge clk) begin
    operation_operand.normalize  <= norm_issue;
    operation_operand.byte_index <= norm_issue_byte;
    operation_operand.pass_last  <= token_arrive.pass_last;
    operand_group                <= norm_issue_group;
    operation_rows               <= operation_operand;
    rows_group                   <= operand_group;
    operation_product            <= operation_rows;
    product_group                <= rows_group;
    product_use_partial          <= operation_rows.normalize && operation_rows.byte_index != 2'd0;
  end

  // Multiply each lane into two carry-save rows
  // Rows are 25 bits wide, enough for the signed product modulo 2^25. A negative Booth row is inverted here, and
  // its +1 goes into a sixth row at the digit's lowest bit. The top byte of a normalization also adds 32 in a free
  // bit of that row, which rounds the result at bit 29 of the full product.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [14:0]  code;
      logic [24:0]  factor;
      logic [24:0]  magnitude;
      logic [149:0] rows;
      code   = operand_code[15 * l +: 15];
      factor = {9'd0, operand_factor};
      rows   = '0;
      for (int d = 0; d < 5; d++) begin
        magnitude          = ({25{code[3 * d]}} & factor) | ({25{code[3 * d + 1]}} & (factor << 1));
        rows[25 * d +: 25] = (magnitude ^ {25{code[3 * d + 2]}}) << (2 * d);
        rows[125 + 2 * d]  = code[3 * d + 2];
      end
      rows[130]       = operation_operand.normalize && operation_operand.byte_index == 2'd3;
      product_rows[l] = rows;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    carry_save_sum #(
      .ROWS  (6),
      .WIDTH (25)
    ) u_product (
      .rows      (product_rows[l]),
      .sum_row   (product_sum_next[l]),
      .carry_row (product_carry_next[l]),
      .sum       ()
    );
  end

  always_ff @(posedge clk) begin
    product_sum   <= product_sum_next;
    product_carry <= product_carry_next;
  end

  // Resolve the products
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      product[l] <= product_sum[l] + product_carry[l];
    end
  end

  // Add each product to its chain group
  // The chain turns once per slot, so its last group is always the one that the product belongs to. Every other
  // shift (normalization, and the turn after a reset) fills the chain with zeros, so the first slot of a pass adds
  // to zero.
  // Decide the shift a cycle ahead, because the enable reaches every chain register
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_shift <= 1'b0;
      chain_shift      <= 1'b0;
    end
    else begin
      accumulate_shift <= rows_valid && !operation_rows.normalize;
      chain_shift      <= (rows_valid && !operation_rows.normalize) || (norm_fire && norm_byte == 2'd3)
                          || clear_start || (clearing && clear_count != GROUP_BITS'(GROUPS - 1));
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      accumulate_sum[l] = chain[GROUPS-1][l] + 31'($signed(product[l]));
    end
  end

  // Gate the chain's clock with the shift
  // A clock gate in place of a load enable saves a multiplexer on each of the chain's registers and the buffer tree
  // of an enable with thousands of loads.
  logic chain_clk;

  clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (chain_shift),
    .test_mode (test_mode),
    .gclk      (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    for (int l = 0; l < LANES; l++) begin
      chain[0][l] <= accumulate_shift ? accumulate_sum[l] : 31'sd0;
    end
    for (int g = 1; g < GROUPS; g++) begin
      for (int l = 0; l < LANES; l++) begin
        chain[g][l] <= chain[g-1][l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing    <= 1'b0;
      clear_count <= '0;
    end
    else if (clear_start) begin
      clearing    <= 1'b1;
      clear_count <= '0;
    end
    else if (clearing) begin
      clear_count <= clear_count + 1'b1;
      if (clear_count == GROUP_BITS'(GROUPS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    clear_start <= rst;
  end

  // Add each product to the partial normalization sum of its lane
  // After byte j the partial sum holds floor(acc * r / 2^(8j)) for the bytes read so far. Byte 0 starts from the
  // product alone, chosen after the adder to keep the byte flag off the critical path.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      norm_sum[l] = 26'($signed(partial[l]) >>> 8) + 26'($signed(product[l]));
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && operation_product.normalize) begin
      for (int l = 0; l < LANES; l++) begin
        partial[l] <= product_use_partial ? norm_sum[l] : 26'($signed(product[l]));
      end
    end
  end

  // Walk the chain groups for normalization, four bytes each, once the reciprocals are ready
  assign norm_word_first = STEPS == 1 || norm_group[STEP_BITS-1:0] == '0;
  assign norm_fire       = normalizing && recip_valid
                           && (norm_byte != 2'd0 || !norm_word_first || results_outstanding < 2'(RESULT_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      normalizing <= 1'b0;
      norm_group  <= '0;
      norm_byte   <= 2'd0;
      norm_issue  <= 1'b0;
    end
    else begin
      if (product_valid && !operation_product.normalize && operation_product.pass_last) begin
        normalizing <= 1'b1;
      end
      else if (norm_fire && norm_byte == 2'd3 && norm_group == GROUP_BITS'(GROUPS - 1)) begin
        normalizing <= 1'b0;
      end
      if (norm_fire) begin
        norm_byte <= norm_byte + 2'd1;
        if (norm_byte == 2'd3) begin
          norm_group <= norm_group + 1'b1;
        end
      end
      norm_issue <= norm_fire;
    end
  end

  always_ff @(posedge clk) begin
    norm_issue_byte   <= norm_byte;
    norm_issue_select <= 4'b0001 << norm_byte;
    norm_issue_group  <= norm_group;
  end

  // Saturate the normalized bytes
  // The partial sum now holds floor((acc * r + 2^29) / 2^24), so the result is the sum without its low 6 bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end
    else begin
      round_valid <= product_valid && operation_product.normalize && operation_product.byte_index == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    round_group <= product_group;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      round_scaled[l] = partial[l][25:6];
      if (round_scaled[l] > 20'sd127) begin
        result_bytes[8*l +: 8] = 8'h7F;
      end
      else if (round_scaled[l] < -20'sd128) begin
        result_bytes[8*l +: 8] = 8'h80;
      end
      else begin
        result_bytes[8*l +: 8] = round_scaled[l][7:0];
      end
    end
  end

  assign round_part      = (STEPS > 1) ? round_group[STEP_BITS-1:0] : '0;
  assign round_word_last = STEPS == 1 || round_part == STEP_BITS'(STEPS - 1);

  always_comb begin
    result_word = result_pack;
    for (int step = 0; step < STEPS; step++) begin
      if (int'(round_part) == step) begin
        result_word[8 * LANES * step +: 8 * LANES] = result_bytes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      result_pack <= result_word;
    end
  end

  // Queue the result words
  assign result_push = round_valid && round_word_last;
  assign result_take = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (result_push) begin
      result_queue_data[result_write_pointer]  <= result_word;
      result_queue_index[result_write_pointer] <= {pass_pair, 3'(round_group >> (GROUP_BITS - 3))};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write_pointer <= 1'b0;
      result_read_pointer  <= 1'b0;
      result_count         <= 2'd0;
      results_outstanding  <= 2'd0;
    end
    else begin
      if (result_push) begin
        result_write_pointer <= !result_write_pointer;
      end
      if (result_take) begin
        result_read_pointer <= !result_read_pointer;
      end
      result_count        <= result_count + {1'b0, result_push} - {1'b0, result_take};
      results_outstanding <= results_outstanding + {1'b0, norm_fire && norm_byte == 2'd0 && norm_word_first}
                             - {1'b0, result_take};
    end
  end

  assign res_valid = result_count != 2'd0;
  assign res_data  = result_queue_data[result_read_pointer];
  assign res_index = result_queue_index[result_read_pointer];

  // Finish the pass when its eighth result word is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      results_taken <= 3'd0;
      done          <= 1'b0;
    end
    else begin
      if (result_take) begin
        results_taken <= results_taken + 3'd1;
      end
      done <= result_take && results_taken == 3'd7;
    end
  end

  // Share the value ring read port with the convolution
  assign vr_rd_en         = pass_rd_en || conv_vr_rd_en;
  assign vr_rd_bank       = pass_rd_en ? pass_rd_bank : conv_vr_rd_bank;
  assign vr_rd_addr       = pass_rd_en ? pass_rd_addr : conv_vr_rd_addr;
  assign conv_vr_rd_valid = vr_rd_valid && !(arrive_valid && token_arrive.read);

  depthwise_conv #(
    .LANES (LANES)
  ) u_conv (
    .clk            (clk),
    .rst            (rst),
    .start          (conv_start),
    .conv_shift     (conv_shift),
    .busy           (conv_busy),
    .parked_done    (conv_parked_done),
    .done           (),
    .vr_rd_en       (conv_vr_rd_en),
    .vr_rd_bank     (conv_vr_rd_bank),
    .vr_rd_addr     (conv_vr_rd_addr),
    .vr_rd_valid    (conv_vr_rd_valid),
    .vr_rd_data     (vr_rd_data),
    .hist_valid     (conv_hist_valid),
    .hist_ready     (conv_hist_ready),
    .hist_data      (conv_hist_data),
    .hist_zero      (conv_hist_zero),
    .wt_valid       (conv_wt_valid),
    .wt_ready       (conv_wt_ready),
    .wt_data        (conv_wt_data),
    .res_valid      (conv_res_valid),
    .res_ready      (conv_res_ready),
    .res_data       (conv_res_data),
    .res_last       (conv_res_last),
    .hout_valid     (conv_hout_valid),
    .hout_ready     (conv_hout_ready),
    .hout_data      (conv_hout_data),
    .hout_last      (conv_hout_last),
    .conv_done      (conv_done),
    .hout_read_done (conv_hout_read_done)
  );

  // Check the queues and the shared read port
  always_ff @(posedge clk) begin
    if (!rst) begin
      exp_queue_room : assert (!exp_valid || exps_received - slots_consumed < 8'(EXP_DEPTH));
      exp_in_time : assert (!(arrive_valid && token_arrive.slot_start) || exps_received != slots_consumed);
      result_queue_room : assert (!result_push || result_count != 2'(RESULT_DEPTH) || result_take);
      read_port_shared : assert (!(pass_rd_en && conv_vr_rd_en));
      ring_latency : assert (!(arrive_valid && token_arrive.read) || vr_rd_valid);
    end
  end

endmodule
