// Score array

module score_array #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic         pair,
  input  logic [6:0]   newest_slot,
  input  logic [7:0]   valid_count,
  input  logic [3:0]   score_shift,
  input  logic         newest_written,
  output logic         busy,
  output logic         done,
  output logic [15:0]  max0,
  output logic [15:0]  max1,
  output logic         oldest_read,

  output logic         kr_rd_en,
  output logic [2:0]   kr_rd_bank,
  output logic [7:0]   kr_rd_addr,
  input  logic         kr_rd_valid,
  input  logic [127:0] kr_rd_data,

  output logic [3:0]   qb_rd_index,
  input  logic [127:0] qb_rd_data,

  input  logic         sb_rd_req,
  input  logic [7:0]   sb_rd_addr,
  output logic         sb_rd_gnt,
  output logic [31:0]  sb_rd_data
);

  localparam int STEPS     = 16 / LANES;
  localparam int GROUPS    = LANES / 4;
  localparam int STEP_BITS = (STEPS > 1) ? $clog2(STEPS) : 1;

  typedef struct packed {
    logic       read;
    logic       head;
    logic [1:0] word;
    logic       first;
    logic       last;
    logic       slot_first;
    logic       pass_last;
    logic [6:0] index;
  } token_t;

  // Pass parameters
  logic        active;
  logic        pass_pair;
  logic [6:0]  pass_newest;
  logic [6:0]  pass_first_index;
  logic [3:0]  pass_shift;
  logic [21:0] round_constant;

  // Issue counters
  logic                 issuing;
  logic [6:0]           issue_index;
  logic                 issue_head;
  logic [1:0]           issue_word;
  logic [STEP_BITS-1:0] issue_step;
  logic                 issue_stall;
  logic                 issue_fire;
  logic                 issue_step_last;
  logic                 issue_slot_last;
  logic [6:0]           issue_slot;

  // Token at each stage
  logic   issue_valid;
  logic   wait_valid [2];
  logic   arrive_valid;
  logic   operand_valid;
  logic   product_valid;
  logic   group_valid;
  logic   accumulate_valid;
  logic   dot_valid;
  logic   score_valid;
  token_t token_issue;
  token_t token_wait [2];
  token_t token_arrive;
  token_t token_operand;
  token_t token_product;
  token_t token_group;
  token_t token_accumulate;
  token_t token_dot;
  token_t token_score;

  // Datapath
  logic [191:0]            key_code_next;
  logic [191:0]            key_code;
  logic [127:0]            query_word;
  logic [11:0]             key_lane   [LANES];
  logic signed [7:0]       query_lane [LANES];
  logic [LANES-1:0][79:0]  product_rows;
  logic [LANES-1:0][15:0]  product_next;
  logic [LANES-1:0][15:0]  product;
  logic [GROUPS-1:0][21:0] group_sum_next;
  logic [GROUPS-1:0][21:0] group_carry_next;
  logic [GROUPS-1:0][21:0] group_sum;
  logic [GROUPS-1:0][21:0] group_carry;
  logic [44*GROUPS+43:0]   accumulate_rows;
  logic [44*GROUPS+21:0]   start_rows;
  logic [21:0]             start_sum_next;
  logic [21:0]             start_carry_next;
  logic [21:0]             accumulate_sum_next;
  logic [21:0]             accumulate_carry_next;
  logic [21:0]             accumulate_sum;
  logic [21:0]             accumulate_carry;
  logic signed [21:0]      dot;
  logic signed [21:0]      dot_shifted;
  logic signed [15:0]      score_next;
  logic signed [15:0]      score;
  logic signed [15:0]      score_low;
  logic signed [15:0]      max_head [2];

  // Score buffer port
  logic        sb_write;
  logic [7:0]  sb_write_addr;
  logic [31:0] sb_write_data;
  logic        sb_ce;
  logic [7:0]  sb_addr;

  // Accept a pass
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end
    else if (start && !active) begin
      active <= 1'b1;
    end
    else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !active) begin
      pass_pair        <= pair;
      pass_newest      <= newest_slot;
      pass_first_index <= 7'(8'd128 - valid_count);
      pass_shift       <= score_shift;
      round_constant   <= (score_shift == 4'd0) ? 22'd0 : 22'd1 << (score_shift - 4'd1);
    end
  end

  assign busy = active;

  // Walk the valid slots, oldest first, two heads of four words each
  // Slots before the first valid one are skipped, so the running maximum needs no mask. The newest slot waits at
  // its start until it is written.
  assign issue_step_last = issue_step == STEP_BITS'(STEPS - 1);
  assign issue_slot_last = issue_head && issue_word == 2'd3 && issue_step_last;
  assign issue_stall     = issue_index == 7'd127 && !issue_head && issue_word == 2'd0 && issue_step == '0
                           && !newest_written;
  assign issue_fire      = issuing && !issue_stall;
  assign issue_slot      = pass_newest + 7'd1 + issue_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end
    else if (start && !active) begin
      issuing <= 1'b1;
    end
    else if (issue_fire && issue_slot_last && issue_index == 7'd127) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !active) begin
      issue_index <= 7'(8'd128 - valid_count);
      issue_head  <= 1'b0;
      issue_word  <= 2'd0;
      issue_step  <= '0;
    end
    else if (issue_fire) begin
      issue_step <= issue_step_last ? '0 : issue_step + 1'b1;
      if (issue_step_last) begin
        issue_word <= issue_word + 2'd1;
        if (issue_word == 2'd3) begin
          issue_head <= !issue_head;
        end
      end
      if (issue_slot_last) begin
        issue_index <= issue_index + 7'd1;
      end
    end
  end

  // Register the key ring request with its token
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      kr_rd_en    <= 1'b0;
    end
    else begin
      issue_valid <= issue_fire;
      kr_rd_en    <= issue_fire && issue_step == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      token_issue.read       <= issue_step == '0;
      token_issue.head       <= issue_head;
      token_issue.word       <= issue_word;
      token_issue.first      <= issue_word == 2'd0 && issue_step == '0;
      token_issue.last       <= issue_word == 2'd3 && issue_step_last;
      token_issue.slot_first <= issue_index == pass_first_index;
      token_issue.pass_last  <= issue_slot_last && issue_index == 7'd127;
      token_issue.index      <= issue_index;
      kr_rd_bank             <= issue_slot[2:0];
      kr_rd_addr             <= {issue_slot[6:3], pass_pair, issue_head, issue_word};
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

  // Capture the key word in radix-4 Booth digits and the matching query word
  // Each key byte becomes four digits of three bits (one, two, negative).
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int d = 0; d < 4; d++) begin
        logic high;
        logic middle;
        logic low;
        high   = kr_rd_data[8 * b + 2 * d + 1];
        middle = kr_rd_data[8 * b + 2 * d];
        low    = (d == 0) ? 1'b0 : kr_rd_data[8 * b + 2 * d - 1];
        key_code_next[12 * b + 3 * d]     = middle ^ low;
        key_code_next[12 * b + 3 * d + 1] = (high && !middle && !low) || (!high && middle && low);
        key_code_next[12 * b + 3 * d + 2] = high;
      end
    end
  end

  assign qb_rd_index = {pass_pair, token_arrive.head, token_arrive.word};

  // Shift the next lanes of a word down for its later steps, so the multipliers need no lane select
  // The steps of a word always arrive in consecutive cycles, so the registers need no hold.
  always_ff @(posedge clk) begin
    if (STEPS == 1 || token_arrive.read) begin
      key_code   <= key_code_next;
      query_word <= qb_rd_data;
    end
    else begin
      key_code   <= key_code >> (12 * LANES);
      query_word <= query_word >> (8 * LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end
    else begin
      operand_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_operand <= token_arrive;
  end

  // Multiply each lane, one Booth row per key digit
  // A negative row is inverted here, and its +1 goes into a fifth row at the digit's lowest bit.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      key_lane[l]   = key_code[12 * l +: 12];
      query_lane[l] = query_word[8 * l +: 8];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] factor;
      logic [15:0] magnitude;
      logic [79:0] rows;
      factor = 16'(query_lane[l]);
      rows   = '0;
      for (int d = 0; d < 4; d++) begin
        magnitude          = ({16{key_lane[l][3 * d]}} & factor) | ({16{key_lane[l][3 * d + 1]}} & (factor << 1));
        rows[16 * d +: 16] = (magnitude ^ {16{key_lane[l][3 * d + 2]}}) << (2 * d);
        rows[64 + 2 * d]   = key_lane[l][3 * d + 2];
      end
      product_rows[l] = rows;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    carry_save_sum #(
      .ROWS  (5),
      .WIDTH (16)
    ) u_product (
      .rows      (product_rows[l]),
      .sum_row   (),
      .carry_row (),
      .sum       (product_next[l])
    );
  end

  always_ff @(posedge clk) begin
    product <= product_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end
    else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_product <= token_operand;
  end

  // Add groups of four lanes into carry-save rows
  // Rows are widened to the full 22 bits first, because a carry-save pair cannot be sign-extended later.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [87:0] group_rows;

    always_comb begin
      for (int l = 0; l < 4; l++) begin
        group_rows[22 * l +: 22] = 22'($signed(product[4 * g + l]));
      end
    end

    carry_save_sum #(
      .ROWS  (4),
      .WIDTH (22)
    ) u_group (
      .rows      (group_rows),
      .sum_row   (group_sum_next[g]),
      .carry_row (group_carry_next[g]),
      .sum       ()
    );
  end

  always_ff @(posedge clk) begin
    group_sum   <= group_sum_next;
    group_carry <= group_carry_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end
    else begin
      group_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_group <= token_product;
  end

  // Accumulate the dot product in carry-save form
  // The first word of a score starts from the rounding constant instead, so the scale stage only shifts. Both
  // sums are formed and the choice is made at the end to keep the word flag off the critical path.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      accumulate_rows[44 * g +: 22]      = group_sum[g];
      accumulate_rows[44 * g + 22 +: 22] = group_carry[g];
      start_rows[44 * g +: 22]           = group_sum[g];
      start_rows[44 * g + 22 +: 22]      = group_carry[g];
    end
    accumulate_rows[44 * GROUPS +: 22]      = accumulate_sum;
    accumulate_rows[44 * GROUPS + 22 +: 22] = accumulate_carry;
    start_rows[44 * GROUPS +: 22]           = round_constant;
  end

  carry_save_sum #(
    .ROWS  (2 * GROUPS + 2),
    .WIDTH (22)
  ) u_accumulate (
    .rows      (accumulate_rows),
    .sum_row   (accumulate_sum_next),
    .carry_row (accumulate_carry_next),
    .sum       ()
  );

  carry_save_sum #(
    .ROWS  (2 * GROUPS + 1),
    .WIDTH (22)
  ) u_start (
    .rows      (start_rows),
    .sum_row   (start_sum_next),
    .carry_row (start_carry_next),
    .sum       ()
  );

  always_ff @(posedge clk) begin
    if (group_valid) begin
      accumulate_sum   <= token_group.first ? start_sum_next : accumulate_sum_next;
      accumulate_carry <= token_group.first ? start_carry_next : accumulate_carry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_valid <= 1'b0;
    end
    else begin
      accumulate_valid <= group_valid && token_group.last;
    end
  end

  always_ff @(posedge clk) begin
    token_accumulate <= token_group;
  end

  // Resolve the dot product
  always_ff @(posedge clk) begin
    dot <= accumulate_sum + accumulate_carry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dot_valid <= 1'b0;
    end
    else begin
      dot_valid <= accumulate_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_dot <= token_accumulate;
  end

  // Scale and saturate the score
  assign dot_shifted = dot >>> pass_shift;

  always_comb begin
    if (dot_shifted > 22'sd32767) begin
      score_next = 16'h7FFF;
    end
    else if (dot_shifted < -22'sd32768) begin
      score_next = 16'h8000;
    end
    else begin
      score_next = dot_shifted[15:0];
    end
  end

  always_ff @(posedge clk) begin
    score <= score_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
    end
    else begin
      score_valid <= dot_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_score <= token_dot;
  end

  // Keep the running maximum of each head
  // Both heads are compared at once so that the head flag only enables the update.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (score_valid && token_score.head == h[0] && (token_score.slot_first || score > max_head[h])) begin
        max_head[h] <= score;
      end
    end
  end

  assign max0 = max_head[0];
  assign max1 = max_head[1];

  // Write both heads of a slot as one word
  always_ff @(posedge clk) begin
    if (score_valid && !token_score.head) begin
      score_low <= score;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_write <= 1'b0;
      done     <= 1'b0;
    end
    else begin
      sb_write <= score_valid && token_score.head;
      done     <= score_valid && token_score.pass_last;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid && token_score.head) begin
      sb_write_addr <= {pass_pair, token_score.index};
      sb_write_data <= {score, score_low};
    end
  end

  // Report the oldest slot as read, at once when it is not valid
  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_read <= 1'b0;
    end
    else begin
      oldest_read <= (start && !active && 7'(8'd128 - valid_count) != 7'd0)
                     || (kr_rd_en && token_issue.index == 7'd0 && token_issue.head && token_issue.word == 2'd3);
    end
  end

  // Share the score buffer, writes first
  assign sb_rd_gnt = sb_rd_req && !sb_write;
  assign sb_ce     = sb_write || sb_rd_req;
  assign sb_addr   = sb_write ? sb_write_addr : sb_rd_addr;

  sram_256x32 u_score_buffer (
    .clk   (clk),
    .ce    (sb_ce),
    .we    (sb_write),
    .addr  (sb_addr),
    .wdata (sb_write_data),
    .rdata (sb_rd_data)
  );

  // Check the ring latency
  always_ff @(posedge clk) begin
    if (!rst) begin
      ring_latency : assert (kr_rd_valid == (arrive_valid && token_arrive.read));
    end
  end

endmodule
