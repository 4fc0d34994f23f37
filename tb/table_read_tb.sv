// Angle table read testbench

`timescale 1ns / 1ps

module table_read_tb;

  // Register map
  localparam logic [15:0] ADDR_CTRL   = 16'h0008;
  localparam logic [15:0] ADDR_CONFIG = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_TABLES = 16'h4000;

  localparam real PERIOD_NS = 0.938;

  localparam int OKAY = 0;
  localparam int LOST = -1;

  // Case sizes
  localparam int INPUT_DEPTH  = 8192;
  localparam int OUTPUT_DEPTH = 4096;
  localparam int META_DEPTH   = 64;
  localparam int TABLE_WORDS  = 1024;

  // Limits
  localparam int     AXI_TIMEOUT  = 4096;
  localparam int     STALL_LIMIT  = 40000;
  localparam longint CYCLE_LIMIT  = 600000;
  localparam int     BUSY_POLLS   = 1000;
  localparam int     REPORT_EVERY = 500;
  localparam int     SHOWN_MISSES = 12;

  // Ports
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [1:0]   in_tag = '0;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic [1:0]   out_tag;
  logic         out_last;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = 4'hF;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         irq;
  logic [7:0]   scan_out;

  rotary_attention dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_tag        (in_tag),
    .in_last       (in_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .out_last      (out_last),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Case data
  logic [131:0] input_words [INPUT_DEPTH];
  logic [131:0] expected0 [OUTPUT_DEPTH];
  logic [131:0] expected1 [OUTPUT_DEPTH];
  logic [131:0] expected2 [OUTPUT_DEPTH];
  logic [127:0] case_tables [TABLE_WORDS];
  logic [31:0]  meta [META_DEPTH];

  // Table contents as written
  logic [127:0] written [TABLE_WORDS];
  bit           addressed [TABLE_WORDS];
  int           pattern_words [$];
  int           lane_owner [logic [31:0]];

  // Run settings
  string  case_name = "small";
  int     seed = 1;
  int     stall_longest = 64;
  int     ready_longest = 1;
  int     input_end = 0;
  int     out_end [3] = '{0, 0, 0};

  // Bench state
  longint cycle = 0;
  longint last_activity = 0;
  bit     stream_on = 1'b0;
  string  verdict = "TABLE_READ FAIL bench stopped before its verdict";
  int     bench_errors = 0;
  string  first_error = "";

  // Input stream state
  int     in_next = 0;
  bit     in_ready_seen = 1'b0;
  longint header_cycle = -1;

  // Output stream state
  int     out_ptr [3] = '{0, 0, 0};
  bit     out_seen_valid = 1'b0;
  logic [127:0] out_seen_data = '0;
  logic [1:0]   out_seen_tag = '0;
  logic         out_seen_last = 1'b0;
  int     out_stall_left = 0;
  int     out_ready_left = 0;
  int     out_low_cycles = 0;
  int     out_bursts = 0;
  int     output_errors = 0;
  bit     chunk_done = 1'b0;
  longint chunk_done_cycle = -1;

  // Read results during the chunk-layer
  int     busy_reads = 0;
  int     busy_wrong = 0;
  int     busy_other_word = 0;
  int     busy_unknown = 0;
  int     busy_bad_response = 0;
  int     longest_read = 0;

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Record a bench error
  // A bench error means that the run cannot judge the design, so it takes precedence in the verdict.
  function automatic void bench_error(string message);
    bench_errors++;
    if (bench_errors == 1) begin
      first_error = message;
    end
    if (bench_errors <= SHOWN_MISSES) begin
      $display("[%0d] bench error: %s", cycle, message);
    end
  endfunction

  function automatic logic [128:0] expected_word(int tag, int index);
    case (tag)
      0:       return expected0[index][128:0];
      1:       return expected1[index][128:0];
      default: return expected2[index][128:0];
    endcase
  endfunction

  function automatic logic [15:0] table_address(int word_index, int lane);
    return ADDR_TABLES | 16'((word_index / 256) << 12) | 16'((word_index % 256) << 4) | 16'(lane << 2);
  endfunction

  // Name each pattern lane by its table, word and lane (A5 0t ww 0l)
  function automatic logic [31:0] pattern_lane(int word_index, int lane);
    return {8'hA5, 6'd0, 2'(word_index / 256), 8'(word_index % 256), 6'd0, 2'(lane)};
  endfunction

  function automatic string lane_name(int owner);
    return $sformatf("table %0d word %0d lane %0d", owner / 1024, (owner / 4) % 256, owner % 4);
  endfunction

  // Clocks
  // axi_clk is clk divided by two, with each rising edge on a rising edge of clk.
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Input stream driver
  // Inputs change on the falling edge. in_ready changes only at a rising edge, so the value sampled here is the
  // one that the next rising edge sees.
  always @(negedge clk) begin : input_driver
    logic [131:0] word;
    if (in_valid && in_ready_seen) begin
      if (in_next == 0) begin
        header_cycle = cycle;
        note("header taken, chunk-layer started");
      end
      in_next++;
      last_activity = cycle;
    end
    if (stream_on && in_next < input_end) begin
      word = input_words[in_next];
      in_data = word[127:0];
      in_tag = word[129:128];
      in_last = word[130];
      in_valid = 1'b1;
    end
    else begin
      in_valid = 1'b0;
    end
    #(PERIOD_NS / 8.0);
    in_ready_seen = in_ready;
  end

  // Output stream monitor
  always @(negedge clk) begin : output_monitor
    bit ready;
    if (out_seen_valid && out_ready) begin
      output_taken(out_seen_tag, out_seen_last, out_seen_data);
    end

    // Hold out_ready low in random bursts while the chunk-layer runs
    // The ready windows between bursts are short, so the output buffers stay full and rotated keys wait for their
    // swap-out copies. Scattered short bursts are absorbed by the buffers and seldom stall the rotator.
    ready = 1'b1;
    if (stream_on && !chunk_done) begin
      if (out_stall_left > 0) begin
        out_stall_left--;
        ready = 1'b0;
      end
      else if (out_ready_left > 0) begin
        out_ready_left--;
      end
      else begin
        out_stall_left = $urandom_range(stall_longest, 1) - 1;
        out_ready_left = $urandom_range(ready_longest, 1);
        out_bursts++;
        ready = 1'b0;
      end
    end
    if (!ready) begin
      out_low_cycles++;
    end
    out_ready = ready;

    #(PERIOD_NS / 8.0);
    out_seen_valid = out_valid;
    out_seen_data = out_data;
    out_seen_tag = out_tag;
    out_seen_last = out_last;
  end

  // Check each output word against the case
  task automatic output_taken(logic [1:0] tag, logic last, logic [127:0] data);
    logic [128:0] expected;
    int index;
    last_activity = cycle;
    if (tag == 2'd3) begin
      bench_error($sformatf("output word with tag 3 (data %032h)", data));
      return;
    end
    index = out_ptr[tag];
    if (index >= out_end[tag]) begin
      bench_error($sformatf("tag %0d word %0d is past the end of the case (data %032h)", tag, index, data));
      return;
    end
    expected = expected_word(int'(tag), index);
    if ({last, data} !== expected) begin
      output_errors++;
      bench_error($sformatf("tag %0d word %0d expected last %0d data %032h, got last %0d data %032h", tag, index,
                            expected[128], expected[127:0], last, data));
    end
    out_ptr[tag] = index + 1;
    if (tag == 2'd2 && last && out_ptr[2] == out_end[2]) begin
      chunk_done = 1'b1;
      chunk_done_cycle = cycle;
      note($sformatf("last history word taken, chunk-layer complete after %0d cycles", cycle - header_cycle));
    end
  endtask

  // Stop a stalled or overlong run
  always @(negedge clk) begin : watchdog
    string reason;
    reason = "";
    if (cycle > CYCLE_LIMIT) begin
      reason = $sformatf("run exceeded %0d cycles", CYCLE_LIMIT);
    end
    else if (stream_on && !chunk_done && cycle - last_activity > STALL_LIMIT) begin
      reason = $sformatf("no stream transfer for %0d cycles (input %0d of %0d, outputs %0d/%0d %0d/%0d %0d/%0d)",
                         STALL_LIMIT, in_next, input_end, out_ptr[0], out_end[0], out_ptr[1], out_end[1],
                         out_ptr[2], out_end[2]);
    end
    if (reason != "") begin
      note(reason);
      verdict = {"TABLE_READ FAIL bench stopped: ", reason};
      $finish;
    end
  end

  // Print the verdict last
  // The simulator reports $finish on a line of its own, so the verdict is printed after it.
  final begin
    $display("%s", verdict);
  end

  // Act a quarter period after the falling edge, after the stream drivers have sampled
  task automatic tick();
    @(negedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  // Move to the point before a rising edge of axi_clk
  task automatic axi_align();
    while (axi_clk !== 1'b0) begin
      tick();
    end
  endtask

  task automatic axi_tick();
    tick();
    axi_align();
  endtask

  // Write one word over AXI4-Lite
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output int response);
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    int waited;
    axi_align();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    response = LOST;
    waited = 0;
    forever begin
      aw_handshake = s_axi_awvalid && s_axi_awready;
      w_handshake = s_axi_wvalid && s_axi_wready;
      b_handshake = s_axi_bvalid && s_axi_bready;
      if (b_handshake) begin
        response = int'(s_axi_bresp);
      end
      axi_tick();
      if (aw_handshake) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_handshake) begin
        s_axi_wvalid = 1'b0;
      end
      if (b_handshake) begin
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        bench_error($sformatf("no response to a write to %04h", address));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  // Read one word over AXI4-Lite
  // waited counts the axi_clk cycles from the offer to the read data handshake.
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response,
                          output int waited);
    bit ar_handshake;
    bit r_handshake;
    axi_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    response = LOST;
    data = '0;
    waited = 0;
    forever begin
      ar_handshake = s_axi_arvalid && s_axi_arready;
      r_handshake = s_axi_rvalid && s_axi_rready;
      if (r_handshake) begin
        response = int'(s_axi_rresp);
        data = s_axi_rdata;
      end
      axi_tick();
      if (ar_handshake) begin
        s_axi_arvalid = 1'b0;
      end
      if (r_handshake) begin
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        bench_error($sformatf("no response to a read of %04h", address));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    int response;
    axi_write(address, data, response);
    if (response != OKAY) begin
      bench_error($sformatf("write of %08h to %04h answered %0d", data, address, response));
    end
  endtask

  task automatic read_status(output logic [31:0] data);
    int response;
    int waited;
    axi_read(ADDR_STATUS, data, response, waited);
    if (response != OKAY) begin
      bench_error($sformatf("read of STATUS answered %0d", response));
    end
  endtask

  // Choose the table contents
  // The words that the case's positions address keep the case's entries, so that the chunk-layer's results can
  // be checked. Every other word holds a pattern that names its table, word and lane, and no lane of it equals
  // any other written lane, so a wrong read of a pattern word always shows.
  task automatic choose_tables();
    logic [127:0] header;
    int position;
    int fine;
    int coarse;
    header = input_words[meta[8]][127:0];
    for (int i = 0; i < TABLE_WORDS; i++) begin
      addressed[i] = 1'b0;
    end
    for (int frame = 0; frame < 8; frame++) begin
      position = (int'(header[43:32]) + frame) % 4096;
      fine = position % 64;
      coarse = position / 64;
      for (int group = 0; group < 4; group++) begin
        addressed[0 * 256 + 4 * fine + group] = 1'b1;
        addressed[1 * 256 + 4 * fine + group] = 1'b1;
        addressed[2 * 256 + 4 * coarse + group] = 1'b1;
        addressed[3 * 256 + 4 * coarse + group] = 1'b1;
      end
    end
    for (int i = 0; i < TABLE_WORDS; i++) begin
      if (addressed[i]) begin
        written[i] = case_tables[i];
      end
      else begin
        for (int lane = 0; lane < 4; lane++) begin
          written[i][32 * lane +: 32] = pattern_lane(i, lane);
        end
        pattern_words.push_back(i);
      end
    end

    // Index every written lane, the case's first
    for (int i = 0; i < TABLE_WORDS; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (addressed[i] && !lane_owner.exists(written[i][32 * lane +: 32])) begin
          lane_owner[written[i][32 * lane +: 32]] = 4 * i + lane;
        end
      end
    end
    foreach (pattern_words[n]) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_owner.exists(written[pattern_words[n]][32 * lane +: 32])) begin
          bench_error($sformatf("pattern lane of %s is not unique", lane_name(4 * pattern_words[n] + lane)));
        end
        lane_owner[written[pattern_words[n]][32 * lane +: 32]] = 4 * pattern_words[n] + lane;
      end
    end
    note($sformatf("table contents: %0d words from case %s, %0d pattern words", TABLE_WORDS - pattern_words.size(),
                   case_name, pattern_words.size()));
  endtask

  // Load all four tables, lanes 0 to 3 of each word in order
  task automatic load_tables();
    int response;
    for (int i = 0; i < TABLE_WORDS; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        axi_write(table_address(i, lane), written[i][32 * lane +: 32], response);
        if (response != OKAY) begin
          bench_error($sformatf("table write of %s answered %0d", lane_name(4 * i + lane), response));
        end
      end
      if ((i + 1) % 256 == 0) begin
        note($sformatf("table %0d loaded", i / 256));
      end
    end
  endtask

  // Read every table word back while BUSY is 0
  task automatic read_back_idle(string when);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] expected;
    int response;
    int waited;
    int polls;
    int wrong;

    // Wait for BUSY to fall
    read_status(status);
    polls = 0;
    while (status[1] && polls < BUSY_POLLS) begin
      wait_cycles(16);
      read_status(status);
      polls++;
    end
    if (status[1]) begin
      bench_error($sformatf("BUSY still 1 after %0d polls, %s", BUSY_POLLS, when));
    end
    note($sformatf("STATUS %08h, reading all 1,024 table words back %s", status, when));

    wrong = 0;
    for (int i = 0; i < TABLE_WORDS; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        axi_read(table_address(i, lane), data, response, waited);
        expected = written[i][32 * lane +: 32];
        if (response != OKAY || data !== expected) begin
          wrong++;
          if (wrong <= SHOWN_MISSES) begin
            note($sformatf("idle read of %s expected %08h, got %08h (resp %0d)", lane_name(4 * i + lane), expected,
                           data, response));
          end
        end
      end
    end
    note($sformatf("idle read-back %s: %0d of 4,096 lane reads wrong", when, wrong));
    if (wrong > 0) begin
      bench_error($sformatf("idle read-back %s: %0d of 4,096 lane reads wrong", when, wrong));
    end
  endtask

  // Read pattern words in a steady stream while the chunk-layer runs
  task automatic read_during_chunk();
    logic [31:0] data;
    logic [31:0] expected;
    int response;
    int waited;
    int word_index;
    int lane;
    string kind;
    while (!chunk_done) begin
      word_index = pattern_words[$urandom_range(pattern_words.size() - 1, 0)];
      lane = $urandom_range(3, 0);
      axi_read(table_address(word_index, lane), data, response, waited);
      busy_reads++;
      if (waited > longest_read) begin
        longest_read = waited;
      end
      expected = written[word_index][32 * lane +: 32];
      if (response != OKAY || data !== expected) begin
        busy_wrong++;
        if (response != OKAY) begin
          busy_bad_response++;
          kind = $sformatf("response %0d", response);
        end
        else if (!$isunknown(data) && lane_owner.exists(data)) begin
          busy_other_word++;
          kind = {"the lane of ", lane_name(lane_owner[data])};
        end
        else begin
          busy_unknown++;
          kind = "X (matches no written lane)";
        end
        if (busy_wrong <= SHOWN_MISSES) begin
          note($sformatf("read %0d of %s expected %08h, got %08h, %s (%0d axi_clk cycles)", busy_reads,
                         lane_name(4 * word_index + lane), expected, data, kind, waited));
        end
      end
      if (busy_reads % REPORT_EVERY == 0) begin
        note($sformatf("%0d reads, %0d wrong; input %0d/%0d, outputs %0d/%0d %0d/%0d %0d/%0d, out_ready low %0d cycles",
                       busy_reads, busy_wrong, in_next, input_end, out_ptr[0], out_end[0], out_ptr[1], out_end[1],
                       out_ptr[2], out_end[2], out_low_cycles));
      end
    end
  endtask

  // Load the case
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name};
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/input.hex"}, input_words);
    $readmemh({folder, "/out0.hex"}, expected0);
    $readmemh({folder, "/out1.hex"}, expected1);
    $readmemh({folder, "/out2.hex"}, expected2);
    $readmemh({folder, "/tables.hex"}, case_tables);

    // Run the first chunk-layer only
    input_end = (meta[5] > 1) ? int'(meta[12]) : int'(meta[1]);
    for (int tag = 0; tag < 3; tag++) begin
      out_end[tag] = (meta[5] > 1) ? int'(meta[13 + tag]) : int'(meta[2 + tag]);
    end
    if (meta[5] < 1 || meta[8] != 0 || input_end < 1 || input_end > INPUT_DEPTH || out_end[0] > OUTPUT_DEPTH ||
        out_end[1] > OUTPUT_DEPTH || out_end[2] > OUTPUT_DEPTH || out_end[2] < 1) begin
      verdict = $sformatf("TABLE_READ FAIL bench stopped: case %s cannot be read (%0d chunk-layers, %0d input words)",
                          case_name, meta[5], input_end);
      $finish;
    end
    note($sformatf("case %s, chunk-layer 0: %0d input words, %0d/%0d/%0d output words", case_name, input_end,
                   out_end[0], out_end[1], out_end[2]));
  endtask

  initial begin
    bit run_valid;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_longest=%d", stall_longest));
    void'($value$plusargs("ready_longest=%d", ready_longest));
    void'($urandom(seed));
    note($sformatf("seed %0d, out_ready low in bursts of 1 to %0d cycles, high for 1 to %0d cycles between them", seed,
                   stall_longest, ready_longest));
    load_case();
    choose_tables();

    // Reset both domains
    wait_cycles(16);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(8);
    note("out of reset");

    // Load the tables and check them while idle
    load_tables();
    read_back_idle("after the load");

    // Start the chunk-layer
    write_register(ADDR_CONFIG, meta[0]);
    write_register(ADDR_CTRL, 32'h1);
    last_activity = cycle;
    stream_on = 1'b1;
    note("streams started");
    while (header_cycle < 0) begin
      tick();
    end

    read_during_chunk();
    note($sformatf("%0d reads during the chunk-layer, %0d wrong: %0d another written lane, %0d X, %0d bad responses",
                   busy_reads, busy_wrong, busy_other_word, busy_unknown, busy_bad_response));
    note($sformatf("longest read %0d axi_clk cycles; out_ready low for %0d of %0d cycles in %0d bursts", longest_read,
                   out_low_cycles, chunk_done_cycle - header_cycle, out_bursts));

    // Check the stream counts and read everything back once idle
    wait_cycles(200);
    if (in_next != input_end || out_ptr[0] != out_end[0] || out_ptr[1] != out_end[1] || out_ptr[2] != out_end[2]) begin
      bench_error($sformatf("stream counts at the end: input %0d of %0d, outputs %0d/%0d %0d/%0d %0d/%0d", in_next,
                            input_end, out_ptr[0], out_end[0], out_ptr[1], out_end[1], out_ptr[2], out_end[2]));
    end
    note($sformatf("chunk-layer outputs checked, %0d wrong", output_errors));
    read_back_idle("after the chunk-layer");

    // Judge the run
    // A run that made no read during the chunk-layer, or never held out_ready low, has tested nothing.
    run_valid = busy_reads > 0 && out_bursts > 0;
    if (bench_errors > 0) begin
      verdict = $sformatf("TABLE_READ FAIL bench: %0d errors, the first: %s", bench_errors, first_error);
    end
    else if (!run_valid) begin
      verdict = $sformatf("TABLE_READ FAIL bench: %0d reads during the chunk-layer and %0d out_ready bursts",
                          busy_reads, out_bursts);
    end
    else if (busy_wrong > 0) begin
      verdict = $sformatf("TABLE_READ FAIL %0d of %0d reads wrong during the chunk-layer", busy_wrong, busy_reads);
    end
    else begin
      verdict = "TABLE_READ PASS";
    end
    $finish;
  end

endmodule
