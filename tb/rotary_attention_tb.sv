// Rotary attention engine testbench

`timescale 1ns / 1ps

module rotary_attention_tb;

  // Register map
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CAPABILITY  = 16'h0004;
  localparam logic [15:0] ADDR_CTRL        = 16'h0008;
  localparam logic [15:0] ADDR_CONFIG      = 16'h000C;
  localparam logic [15:0] ADDR_STATUS      = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h0014;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h0018;
  localparam logic [15:0] ADDR_CHUNK_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_CORE_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_TABLES      = 16'h4000;

  localparam logic [31:0] ID_VALUE     = 32'h524F5441;
  localparam logic [31:0] CONFIG_RESET = 32'h00000703;

  localparam int OKAY   = 0;
  localparam int SLVERR = 2;
  localparam int LOST   = -1;

  // Case sizes
  localparam int INPUT_DEPTH  = 65536;
  localparam int OUTPUT_DEPTH = 16384;
  localparam int META_DEPTH   = 1024;
  localparam int MAX_CHUNKS   = 64;

  // Stream group sizes
  localparam int SWAP_WORDS        = 4320;
  localparam int WEIGHT_WORDS      = 256;
  localparam int FRAME_WORDS       = 48;
  localparam int ATTENTION_WORDS   = 128;
  localparam int CONVOLUTION_WORDS = 128;

  // Limits
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES  = 4;
  localparam int AXI_TIMEOUT       = 4096;
  localparam int STALL_LIMIT       = 40000;

  // Convolution of 8 frames at 16 lanes, 16 channel groups of 16 steps a frame
  localparam int CONVOLUTION_CYCLES = 8 * 256;

  localparam int CORRUPT_TAG        = 1;
  localparam int CORRUPT_CLEAR_LAST = 2;
  localparam int CORRUPT_SET_LAST   = 3;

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
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic [1:0]   out_tag;
  logic         out_last;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case data
  logic [131:0] input_words [INPUT_DEPTH];
  logic [131:0] expected0 [OUTPUT_DEPTH];
  logic [131:0] expected1 [OUTPUT_DEPTH];
  logic [131:0] expected2 [OUTPUT_DEPTH];
  logic [127:0] table_words [1024];
  logic [31:0]  meta [META_DEPTH];
  bit           table_used [1024];

  // Run settings
  string  test_name = "workload";
  string  test_list [$];
  string  case_name = "small";
  int     seed = 1;
  real    period_ns = 0.938;
  real    quarter_period = 0.2345;
  real    slot = 0.0293;
  int     chunk_total = 0;
  int     chunks_run = 0;
  int     input_end = 0;
  int     out_end [3] = '{0, 0, 0};
  longint cycle_limit = 1000000;
  int     mac_lanes = 0;

  // Bench state
  longint cycle = 0;
  longint last_activity = 0;
  bit     bench_ready = 1'b0;
  bit     monitor_on = 1'b0;
  bit     failed = 1'b0;
  bit     random_start = 1'b0;
  bit     axi_reset_active = 1'b0;
  int     irq_enable_value = 0;
  int     chunks_counted = 0;
  bit     chunk_done_pending = 1'b0;

  // Input stream state
  bit     in_enable = 1'b0;
  int     in_next = 0;
  int     in_stop = 0;
  bit     in_ready_seen = 1'b0;
  int     in_gap_left = 0;
  int     in_gap_permille = 0;
  int     in_gap_longest = 1;
  int     garbage_left = 0;
  bit     garbage_free = 1'b0;
  bit     garbage_offered = 1'b0;
  int     corrupt_index = -1;
  int     corrupt_kind = 0;
  longint corrupt_cycle = 0;
  bit     restart_request = 1'b0;
  int     restart_index = 0;
  int     in_taken_total = 0;
  longint header_cycle [MAX_CHUNKS];
  real    header_time [MAX_CHUNKS];
  int     last_header_chunk = -1;

  // Output stream state
  int     out_ptr [3] = '{0, 0, 0};
  int     open_group = -1;
  bit     out_seen_valid = 1'b0;
  logic [127:0] out_seen_data = '0;
  logic [1:0]   out_seen_tag = '0;
  logic         out_seen_last = 1'b0;
  int     out_stall_left = 0;
  int     out_stall_permille = 0;
  int     out_stall_longest = 1;
  int     conv_stall_cycles = 0;
  int     history_stall_cycles = 0;
  bit     conv_time_check = 1'b0;
  longint conv_first_cycle = 0;
  int     out_taken_total = 0;
  longint hold_exempt_first = -1;
  longint hold_exempt_last = -2;
  longint reset_check_first = -1;
  longint reset_check_last = -2;
  longint quiet_first = -1;
  longint quiet_last = -2;
  longint history_last_cycle = -1;

  // Consumer hold on one output word
  int     hold_tag = -1;
  int     hold_index = 0;
  bit     hold_until_error = 1'b0;
  int     hold_stall_after = 0;

  // Output after a stream error
  bit     cancel_watch = 1'b0;
  bit     cancel_open = 1'b0;
  longint cancel_edge = -1;
  bit     cancel_held = 1'b0;
  logic [130:0] cancel_held_word = '0;
  longint garbage_cycle = -1;

  // Report the first failure
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0d] BENCH FAIL: %s", cycle, message);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Case boundaries
  function automatic int header_index(int chunk);
    if (chunk < chunk_total) begin
      return int'(meta[8 + 4 * chunk]);
    end
    return int'(meta[1]);
  endfunction

  function automatic int out_first(int chunk, int tag);
    if (chunk < chunk_total) begin
      return int'(meta[9 + 4 * chunk + tag]);
    end
    return int'(meta[2 + tag]);
  endfunction

  function automatic int activation_index(int chunk, int frame);
    return header_index(chunk) + 1 + SWAP_WORDS + WEIGHT_WORDS + FRAME_WORDS * frame;
  endfunction

  function automatic logic [127:0] header_data(int chunk);
    return input_words[header_index(chunk)][127:0];
  endfunction

  function automatic logic [128:0] expected_word(int tag, int index);
    case (tag)
      0:       return expected0[index][128:0];
      1:       return expected1[index][128:0];
      default: return expected2[index][128:0];
    endcase
  endfunction

  function automatic int chunk_of_header(int index);
    for (int k = 0; k < chunk_total; k++) begin
      if (header_index(k) == index) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int first_incomplete();
    for (int k = 0; k < chunks_run; k++) begin
      if (out_ptr[2] < out_first(k + 1, 2)) begin
        return k;
      end
    end
    return chunks_run;
  endfunction

  function automatic bit outputs_done();
    return out_ptr[0] == out_end[0] && out_ptr[1] == out_end[1] && out_ptr[2] == out_end[2];
  endfunction

  function automatic logic [131:0] corrupt_word(logic [131:0] word, int kind);
    logic [131:0] result;
    result = word;
    case (kind)
      CORRUPT_TAG:        result[129:128] = (word[129:128] == 2'd1) ? 2'd2 : 2'd1;
      CORRUPT_CLEAR_LAST: result[130] = 1'b0;
      CORRUPT_SET_LAST:   result[130] = 1'b1;
      default:            result = word;
    endcase
    return result;
  endfunction

  function automatic logic [15:0] table_address(int table_index, int word, int lane);
    return ADDR_TABLES | 16'(table_index << 12) | 16'(word << 4) | 16'(lane << 2);
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.938;
    end
    quarter_period = period_ns / 4.0;
    slot = period_ns / 32.0;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Input stream driver
  always @(negedge clk) begin : input_driver
    logic [131:0] word;
    bit taken;
    bit offer;
    logic ready_before;
    taken = 1'b0;
    if (bench_ready) begin

      // Count the word just taken
      if (in_valid && in_ready_seen) begin
        taken = 1'b1;
        if (garbage_offered) begin
          if (garbage_left > 0) begin
            garbage_left--;
          end
          last_activity = cycle;
          garbage_cycle = cycle;
          if (cancel_watch) begin
            mark_cancel_edge();
          end
        end
        else begin
          input_taken(in_next);
          in_next++;
        end
      end

      if (restart_request) begin
        in_next = restart_index;
        restart_request = 1'b0;
        taken = 1'b1;
      end

      // Choose the next word
      #(slot);
      ready_before = in_ready;
      #(slot);
      garbage_offered = garbage_free || garbage_left > 0;
      if (garbage_free) begin
        in_valid = 1'($urandom_range(1, 0));
        in_data = {$urandom, $urandom, $urandom, $urandom};
        in_tag = 2'($urandom_range(3, 0));
        in_last = 1'($urandom_range(1, 0));
      end
      else if (garbage_left > 0) begin
        if (taken || !in_valid) begin
          in_data = {$urandom, $urandom, $urandom, $urandom};
          in_tag = 2'($urandom_range(2, 0));
          in_last = 1'b1;
        end
        in_valid = 1'b1;
      end
      else begin
        offer = in_enable && in_next < in_stop && in_next < input_end;
        if (offer && (taken || !in_valid)) begin
          if (in_gap_left > 0) begin
            in_gap_left--;
            offer = 1'b0;
          end
          else if (in_gap_permille > 0 && $urandom_range(999, 0) < in_gap_permille) begin
            in_gap_left = $urandom_range(in_gap_longest, 1) - 1;
            offer = 1'b0;
          end
        end
        if (offer) begin
          word = input_words[in_next];
          if (in_next == corrupt_index) begin
            word = corrupt_word(word, corrupt_kind);
          end
          in_data = word[127:0];
          in_tag = word[129:128];
          in_last = word[130];
        end
        in_valid = offer;
      end

      // Sample in_ready for the next edge
      #(slot);
      in_ready_seen = in_ready;
      if (monitor_on && in_ready_seen !== ready_before) begin
        fail("in_ready changed with the offered input word");
      end
    end
  end

  // Record the output at the edge at which a stream error word is taken
  // Runs at the falling edge after that edge, before the output monitor moves out_ready or samples the next offer,
  // so out_seen_* and out_ready still show the edge itself.
  function automatic void mark_cancel_edge();
    string state;
    string held_name;
    cancel_watch = 1'b0;
    cancel_edge = cycle;
    cancel_open = 1'b1;
    cancel_held = out_seen_valid === 1'b1 && out_ready !== 1'b1;
    cancel_held_word = {out_seen_tag, out_seen_last, out_seen_data};
    if (out_seen_valid !== 1'b1) begin
      state = "no output word offered";
    end
    else begin
      held_name = "taken";
      if (cancel_held) begin
        held_name = "offered and held";
      end
      state = $sformatf("tag %0d word with out_last %0d %s", out_seen_tag, out_seen_last, held_name);
    end
    note($sformatf("stream error word taken at this edge, output: %s", state));
  endfunction

  task automatic input_taken(int index);
    int chunk;
    last_activity = cycle;
    in_taken_total++;
    if (index == corrupt_index) begin
      corrupt_cycle = cycle;
      corrupt_index = -1;
      note($sformatf("corrupted input word %0d taken", index));
      if (cancel_watch) begin
        mark_cancel_edge();
      end
    end
    else if (input_words[index][129:128] == 2'd3) begin
      chunk = chunk_of_header(index);
      if (chunk >= 0) begin
        header_cycle[chunk] = cycle;
        header_time[chunk] = $realtime;
        last_header_chunk = chunk;
        note($sformatf("chunk-layer %0d header taken (layer %0d, position %0d)", chunk,
                       input_words[index][7:0], input_words[index][43:32]));
      end
    end
  endtask

  // Output stream monitor
  always @(negedge clk) begin : output_monitor
    bit ready;
    logic valid_before;
    if (bench_ready) begin

      // Check the taken or held word
      if (monitor_on && out_seen_valid && out_ready) begin
        if (cancel_open && cycle > cancel_edge) begin
          cancel_held = 1'b0;
        end
        output_taken(out_seen_tag, out_seen_last, out_seen_data);
      end
      else if (monitor_on && out_seen_valid && !(cycle >= hold_exempt_first && cycle <= hold_exempt_last)) begin
        if (out_valid !== 1'b1 || out_data !== out_seen_data || out_tag !== out_seen_tag ||
            out_last !== out_seen_last) begin
          fail("an offered output word changed or was withdrawn before it was taken");
        end
      end

      // Choose out_ready
      #(4 * slot);
      valid_before = out_valid;
      #(slot);
      if (!monitor_on) begin
        ready = random_start ? 1'($urandom_range(1, 0)) : 1'b0;
      end
      else if (hold_tag >= 0 && valid_before === 1'b1 && int'(out_tag) == hold_tag &&
               out_ptr[hold_tag] == hold_index) begin
        // Release at the edge at which the dropped input word is taken, if asked to
        ready = hold_until_error && in_valid && in_ready_seen && garbage_offered;
        if (ready) begin
          hold_tag = -1;
          out_stall_left = hold_stall_after;
        end
      end
      else if (out_stall_left > 0) begin
        out_stall_left--;
        ready = 1'b0;
      end
      else if (out_stall_permille > 0 && $urandom_range(999, 0) < out_stall_permille) begin
        out_stall_left = $urandom_range(out_stall_longest, 1) - 1;
        ready = 1'b0;
      end
      else begin
        ready = 1'b1;
      end
      out_ready = ready;

      // Sample the next offer
      #(slot);
      out_seen_valid = out_valid;
      out_seen_data = out_data;
      out_seen_tag = out_tag;
      out_seen_last = out_last;
      if (monitor_on && out_seen_valid !== valid_before) begin
        fail("out_valid changed with out_ready");
      end

      // Offer nothing after a stream error but the word offered at its edge
      if (monitor_on && cancel_open && out_seen_valid !== 1'b0 &&
          !(cancel_held && {out_seen_tag, out_seen_last, out_seen_data} === cancel_held_word)) begin
        fail($sformatf("tag %0d word with out_last %0d offered at edge E+%0d and not at E, %s (data %032h)",
                       out_seen_tag, out_seen_last, cycle - cancel_edge + 1,
                       "the edge at which the stream error word was taken", out_seen_data));
      end
    end
  end

  task automatic output_taken(logic [1:0] tag, logic last, logic [127:0] data);
    logic [128:0] expected;
    int index;
    int chunk;
    last_activity = cycle;
    out_taken_total++;
    if (cycle >= quiet_first && cycle <= quiet_last) begin
      fail($sformatf("tag %0d word taken while the engine should send nothing (data %032h)", tag, data));
    end
    if (tag == 2'd3) begin
      fail($sformatf("output word with tag 3 (data %032h)", data));
      return;
    end
    if (open_group >= 0 && open_group != int'(tag)) begin
      fail($sformatf("tag %0d word sent inside an open tag %0d group", tag, open_group));
    end
    index = out_ptr[tag];
    if (index >= out_end[tag]) begin
      fail($sformatf("tag %0d index %0d: no word expected, got last %0d data %032h", tag, index, last, data));
      return;
    end
    expected = expected_word(int'(tag), index);
    if ({last, data} !== expected) begin
      fail($sformatf("tag %0d index %0d expected last %0d data %032h got last %0d data %032h",
                     tag, index, expected[128], expected[127:0], last, data));
      return;
    end
    out_ptr[tag] = index + 1;
    open_group = last ? -1 : int'(tag);

    // Stall after the first convolution result
    if (tag == 2'd0 && conv_stall_cycles > 0) begin
      for (int k = 0; k < chunks_run; k++) begin
        if (index == out_first(k, 0) + ATTENTION_WORDS) begin
          out_stall_left = conv_stall_cycles;
          note($sformatf("first convolution result of chunk-layer %0d taken, out_ready low for %0d cycles",
                         k, conv_stall_cycles));
        end
      end
    end

    // Stall after the first history word
    if (tag == 2'd2 && history_stall_cycles > 0) begin
      for (int k = 0; k < chunks_run; k++) begin
        if (index == out_first(k, 2)) begin
          out_stall_left = history_stall_cycles;
          note($sformatf("first history word of chunk-layer %0d taken, out_ready low for %0d cycles", k,
                         history_stall_cycles));
        end
      end
    end

    // Time the convolution results
    if (tag == 2'd0) begin
      for (int k = 0; k < chunks_run; k++) begin
        if (index == out_first(k, 0) + ATTENTION_WORDS) begin
          conv_first_cycle = cycle;
        end
        if (index == out_first(k, 0) + ATTENTION_WORDS + CONVOLUTION_WORDS - 1) begin
          check_conv_time(k, cycle - conv_first_cycle);
        end
      end
    end

    // Count completed chunk-layers
    if (tag == 2'd2 && last) begin
      history_last_cycle = cycle;
      chunk = first_incomplete() - 1;
      chunks_counted++;
      chunk_done_pending = 1'b1;
      if (out_ptr[0] < out_first(chunk + 1, 0) || out_ptr[1] < out_first(chunk + 1, 1)) begin
        fail($sformatf("chunk-layer %0d history swap-out ended before its other words (tag 0 at %0d, tag 1 at %0d)",
                       chunk, out_ptr[0], out_ptr[1]));
      end
      note($sformatf("chunk-layer %0d complete (outputs %0d/%0d/%0d)", chunk, out_ptr[0], out_ptr[1], out_ptr[2]));
    end
  endtask

  // Hold the convolution to its share of the frame time
  // With the consumer always ready, the results of 8 frames go out within the convolution's cycles at LANES
  // lanes. The first result waits for the GLU of frame 0, which the span leaves out.
  task automatic check_conv_time(int chunk, longint span);
    longint limit;
    limit = (mac_lanes > 0) ? CONVOLUTION_CYCLES * 16 / mac_lanes : CONVOLUTION_CYCLES * 2;
    note($sformatf("convolution results of chunk-layer %0d sent in %0d cycles (limit %0d)", chunk, span, limit));
    if (conv_time_check && span > limit) begin
      fail($sformatf("convolution results of chunk-layer %0d took %0d cycles with the consumer always ready, limit %0d",
                     chunk, span, limit));
    end
  endtask

  // Check the core reset window
  always @(negedge clk) begin : reset_monitor
    if (bench_ready && cycle >= reset_check_first && cycle <= reset_check_last) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("in_ready %0d out_valid %0d during core reset", in_ready, out_valid));
      end
    end
  end

  // Stop a stalled or overlong run
  always @(negedge clk) begin : watchdog
    if (bench_ready && monitor_on) begin
      if (cycle - last_activity > STALL_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles (input %0d/%0d, outputs %0d/%0d %0d/%0d %0d/%0d)", STALL_LIMIT,
                       in_next, input_end, out_ptr[0], out_end[0], out_ptr[1], out_end[1], out_ptr[2], out_end[2]));
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("run exceeded %0d cycles", cycle_limit));
      end
    end
  end

  // Act a quarter period after the falling edge, once the stream drivers are done and well before the rising edge.
  task automatic tick();
    @(negedge clk);
    #(quarter_period);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_input(int index);
    while (in_next < index && !failed) begin
      tick();
    end
  endtask

  task automatic wait_outputs(int chunk);
    while ((out_ptr[0] < out_first(chunk, 0) || out_ptr[1] < out_first(chunk, 1) ||
            out_ptr[2] < out_first(chunk, 2)) && !failed) begin
      tick();
    end
  endtask

  task automatic wait_run_done();
    while ((in_next < input_end || !outputs_done()) && !failed) begin
      tick();
    end
  endtask

  // Move to the point before an axi_clk edge
  task automatic axi_align();
    while (axi_clk !== 1'b0) begin
      tick();
    end
  endtask

  task automatic axi_tick();
    tick();
    axi_align();
  endtask

  function automatic logic [39:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
            s_axi_rdata[31:1], s_axi_rdata[0]};
  endfunction

  // Check that no slave output follows the master's inputs, because the slave registers all of them.
  function automatic void check_axi_outputs(logic [39:0] outputs_before);
    if (axi_outputs() !== outputs_before && !axi_reset_active) begin
      fail($sformatf("AXI slave outputs changed from %010h to %010h with the master's inputs", outputs_before,
                     axi_outputs()));
    end
  endfunction

  // Write one word over AXI4-Lite
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response);
    bit address_taken;
    bit data_taken;
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    int waited;
    logic [39:0] outputs_before;
    axi_align();
    outputs_before = axi_outputs();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response = LOST;
    waited = 0;
    forever begin
      #(slot);
      check_axi_outputs(outputs_before);
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== s_axi_wready) begin
        fail($sformatf("awready and wready differ on a write to %04h", address));
      end
      aw_handshake = s_axi_awvalid && s_axi_awready;
      w_handshake = s_axi_wvalid && s_axi_wready;
      b_handshake = s_axi_bvalid && s_axi_bready;
      if (b_handshake) begin
        if (!address_taken || !data_taken) begin
          fail($sformatf("write response to %04h before its address and data were taken", address));
        end
        response = int'(s_axi_bresp);
      end
      axi_tick();
      outputs_before = axi_outputs();
      if (aw_handshake || w_handshake || b_handshake) begin
        last_activity = cycle;
      end
      if (aw_handshake) begin
        s_axi_awvalid = 1'b0;
        address_taken = 1'b1;
      end
      if (w_handshake) begin
        s_axi_wvalid = 1'b0;
        data_taken = 1'b1;
      end
      if (b_handshake || axi_reset_active || failed) begin
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no response to a write to %04h", address));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (axi_reset_active) begin
      response = LOST;
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    bit ar_handshake;
    bit r_handshake;
    bit address_taken;
    int waited;
    logic [39:0] outputs_before;
    axi_align();
    outputs_before = axi_outputs();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_taken = 1'b0;
    response = LOST;
    data = '0;
    waited = 0;
    forever begin
      #(slot);
      check_axi_outputs(outputs_before);
      ar_handshake = s_axi_arvalid && s_axi_arready;
      r_handshake = s_axi_rvalid && s_axi_rready;
      if (r_handshake) begin
        if (!address_taken) begin
          fail($sformatf("read data from %04h before its address was taken", address));
        end
        response = int'(s_axi_rresp);
        data = s_axi_rdata;
      end
      axi_tick();
      outputs_before = axi_outputs();
      if (ar_handshake || r_handshake) begin
        last_activity = cycle;
      end
      if (ar_handshake) begin
        s_axi_arvalid = 1'b0;
        address_taken = 1'b1;
      end
      if (r_handshake || axi_reset_active || failed) begin
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no response to a read of %04h", address));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (axi_reset_active) begin
      response = LOST;
    end
  endtask

  // Offer a read and a write in the same cycle
  task automatic axi_read_and_write(input logic [15:0] read_address, input logic [15:0] write_address,
                                    input logic [31:0] write_data, output logic [31:0] read_data,
                                    output int read_response, output int write_response);
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    bit read_done;
    bit write_done;
    int waited;
    logic [39:0] outputs_before;
    axi_align();
    outputs_before = axi_outputs();
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    read_done = 1'b0;
    write_done = 1'b0;
    read_data = '0;
    read_response = LOST;
    write_response = LOST;
    waited = 0;
    while (!(read_done && write_done) && !failed) begin
      #(slot);
      check_axi_outputs(outputs_before);
      aw_handshake = s_axi_awvalid && s_axi_awready;
      w_handshake = s_axi_wvalid && s_axi_wready;
      b_handshake = s_axi_bvalid && s_axi_bready;
      ar_handshake = s_axi_arvalid && s_axi_arready;
      r_handshake = s_axi_rvalid && s_axi_rready;
      if (b_handshake) begin
        write_response = int'(s_axi_bresp);
      end
      if (r_handshake) begin
        read_response = int'(s_axi_rresp);
        read_data = s_axi_rdata;
      end
      axi_tick();
      outputs_before = axi_outputs();
      last_activity = cycle;
      if (aw_handshake) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_handshake) begin
        s_axi_wvalid = 1'b0;
      end
      if (b_handshake) begin
        s_axi_bready = 1'b0;
        write_done = 1'b1;
      end
      if (ar_handshake) begin
        s_axi_arvalid = 1'b0;
      end
      if (r_handshake) begin
        s_axi_rready = 1'b0;
        read_done = 1'b1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail("no response to a read and write offered together");
      end
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input int expected_response,
                             input string what);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response != expected_response || data !== expected) begin
      fail($sformatf("%s: read of %04h expected resp %0d data %08h, got resp %0d data %08h", what, address,
                     expected_response, expected, response, data));
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int expected_response, input string what);
    int response;
    axi_write(address, data, strobe, response);
    if (response != expected_response) begin
      fail($sformatf("%s: write of %08h (strobe %h) to %04h expected resp %0d, got %0d", what, data, strobe, address,
                     expected_response, response));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("read of %04h answered %0d", address, response));
    end
  endtask

  // Angle tables
  task automatic write_table_word(int table_index, int word, logic [127:0] value);
    for (int lane = 0; lane < 4; lane++) begin
      expect_write(table_address(table_index, word, lane), value[32 * lane +: 32], 4'hF, OKAY, "table write");
    end
  endtask

  task automatic read_table_word(int table_index, int word, output logic [127:0] value, output bit okay);
    logic [31:0] data;
    int response;
    okay = 1'b1;
    value = '0;
    for (int lane = 0; lane < 4; lane++) begin
      axi_read(table_address(table_index, word, lane), data, response);
      value[32 * lane +: 32] = data;
      if (response != OKAY) begin
        okay = 1'b0;
      end
    end
  endtask

  task automatic check_table_word(int table_index, int word, logic [127:0] expected, string what);
    logic [127:0] value;
    bit okay;
    read_table_word(table_index, word, value, okay);
    if (!okay || value !== expected) begin
      fail($sformatf("%s: table %0d word %0d expected %032h, got %032h (okay %0d)", what, table_index, word, expected,
                     value, okay));
    end
  endtask

  // Mark the addressed table words
  task automatic mark_used_tables();
    logic [127:0] header;
    int position;
    int fine;
    int coarse;
    for (int i = 0; i < 1024; i++) begin
      table_used[i] = 1'b0;
    end
    for (int k = 0; k < chunk_total; k++) begin
      for (int frame = 0; frame < 8; frame++) begin
        header = header_data(k);
        position = (int'(header[43:32]) + frame) % 4096;
        fine = position % 64;
        coarse = position / 64;
        for (int group = 0; group < 4; group++) begin
          table_used[0 * 256 + 4 * fine + group] = 1'b1;
          table_used[1 * 256 + 4 * fine + group] = 1'b1;
          table_used[2 * 256 + 4 * coarse + group] = 1'b1;
          table_used[3 * 256 + 4 * coarse + group] = 1'b1;
        end
      end
    end
  endtask

  // Load only the used words. A full load over AXI would take longer than a chunk-layer.
  task automatic load_tables();
    int count;
    count = 0;
    for (int i = 0; i < 1024; i++) begin
      if (table_used[i]) begin
        write_table_word(i / 256, i % 256, table_words[i]);
        count++;
      end
    end
    note($sformatf("%0d angle table words loaded", count));
  endtask

  function automatic int nth_used_word(int n);
    int seen;
    seen = 0;
    for (int i = 0; i < 1024; i++) begin
      if (table_used[i]) begin
        if (seen == n) begin
          return i;
        end
        seen++;
      end
    end
    return 0;
  endfunction

  function automatic int first_unused_word();
    for (int i = 1023; i >= 0; i--) begin
      if (!table_used[i]) begin
        return i;
      end
    end
    return 0;
  endfunction

  // Configuration
  task automatic program_registers();
    expect_write(ADDR_CONFIG, meta[0], 4'hF, OKAY, "CONFIG");
    expect_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF, OKAY, "IRQ_ENABLE");
    expect_write(ADDR_CTRL, 32'h1, 4'hF, OKAY, "CTRL");
    irq_enable_value = 3;
  endtask

  task automatic boot(int reset_cycles);
    logic [31:0] data;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(reset_cycles);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(4);
    last_activity = cycle;
    monitor_on = 1'b1;
    note("out of reset");
    read_register(ADDR_CAPABILITY, data);
    mac_lanes = int'(data[7:0]);
    load_tables();
    program_registers();
  endtask

  task automatic start_streams();
    in_stop = input_end;
    in_enable = 1'b1;
  endtask

  // Rewind the expected words
  task automatic rewind_outputs(int chunk);
    for (int tag = 0; tag < 3; tag++) begin
      if (out_ptr[tag] < out_first(chunk, tag)) begin
        fail($sformatf("tag %0d at %0d is short of chunk-layer %0d, which starts at %0d", tag, out_ptr[tag], chunk,
                       out_first(chunk, tag)));
      end
      out_ptr[tag] = out_first(chunk, tag);
    end
    open_group = -1;
  endtask

  task automatic restart_from_first_incomplete();
    int chunk;
    chunk = first_incomplete();
    rewind_outputs(chunk);
    restart_index = header_index(chunk);
    restart_request = 1'b1;
    in_stop = input_end;
    note($sformatf("producer restarts from chunk-layer %0d (input word %0d)", chunk, restart_index));
  endtask

  // Pulse rst_n for its minimum length
  task automatic core_reset_pulse(bit restart);
    longint fall;
    fall = cycle;
    rst_n = 1'b0;
    reset_check_first = fall + 3;
    reset_check_last = fall + CORE_RESET_CYCLES + 2;
    hold_exempt_first = fall;
    hold_exempt_last = fall + CORE_RESET_CYCLES + 4;
    note($sformatf("rst_n low for %0d cycles (input word %0d)", CORE_RESET_CYCLES, in_next));
    wait_cycles(CORE_RESET_CYCLES - 1);

    // Request the restart a cycle early. The producer applies it at the next falling edge, which puts the header
    // on the port in the first cycle after rst_n rises.
    if (restart) begin
      restart_from_first_incomplete();
    end
    tick();
    rst_n = 1'b1;
  endtask

  // Pulse axi_rst_n with accesses around it
  task automatic axi_reset_pulse(bit probe);
    logic [31:0] data;
    int response;
    axi_align();
    axi_rst_n = 1'b0;
    axi_reset_active = 1'b1;
    note($sformatf("axi_rst_n low for %0d axi_clk cycles", AXI_RESET_CYCLES));
    if (probe) begin
      s_axi_awaddr = ADDR_CONFIG;
      s_axi_wdata = 32'h00000A0A;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end
    for (int edge_index = 0; edge_index < AXI_RESET_CYCLES + 2; edge_index++) begin
      if (edge_index >= 3) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || irq !== 1'b0 ||
            s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          fail("AXI ready, response or irq high during the AXI reset");
        end
      end
      if (edge_index == AXI_RESET_CYCLES) begin
        axi_rst_n = 1'b1;
        axi_reset_active = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        if (probe) begin
          break;
        end
      end
      axi_tick();
    end
    irq_enable_value = 0;
    chunks_counted = 0;
    chunk_done_pending = 1'b0;

    // Offer a read in the first axi_clk cycle after the reset ends
    if (probe) begin
      expect_read(ADDR_CTRL, 32'h0, OKAY, "CTRL right after the AXI reset");
      expect_read(ADDR_CONFIG, CONFIG_RESET, OKAY, "CONFIG after the AXI reset");
      expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS after the AXI reset");
      expect_read(ADDR_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE after the AXI reset");
      expect_read(ADDR_CHUNK_COUNT, 32'h0, OKAY, "CHUNK_COUNT after the AXI reset");
      expect_read(ADDR_ID, ID_VALUE, OKAY, "ID after the AXI reset");
      if (irq !== 1'b0) begin
        fail("irq high after the AXI reset");
      end
    end
  endtask

  // Interrupt status
  task automatic check_irq(logic [31:0] status);
    bit expected;
    expected = (status[1:0] & 2'(irq_enable_value)) != 2'b00;
    if (irq !== expected) begin
      fail($sformatf("irq is %0d with IRQ_STATUS %0h and IRQ_ENABLE %0h", irq, status, irq_enable_value));
    end
  endtask

  task automatic wait_stream_error(bit clear);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (!status[0] && !failed) begin
      read_register(ADDR_IRQ_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STREAM_ERROR not set after a stream error");
      end
    end
    check_irq(status);
    note("STREAM_ERROR set");
    if (!clear) begin
      return;
    end

    // Clear STREAM_ERROR
    expect_write(ADDR_IRQ_STATUS, 32'h1, 4'hF, OKAY, "IRQ_STATUS clear");
    read_register(ADDR_IRQ_STATUS, status);
    if (status[0]) begin
      fail("STREAM_ERROR not cleared by writing 1");
    end
    check_irq(status);
  endtask

  // Send words to be dropped
  task automatic send_dropped_words(int count, int chunk);
    int limit;
    int waited;
    limit = in_next + count;
    if (limit > header_index(chunk + 1)) begin
      limit = header_index(chunk + 1);
    end
    if (limit > input_end) begin
      limit = input_end;
    end
    in_stop = limit;
    waited = 0;
    while (in_next < limit && !failed) begin
      tick();
      waited++;
      if (waited > 20 * count + 200) begin
        fail($sformatf("words after a stream error are not taken (input word %0d)", in_next));
      end
    end
  endtask

  task automatic final_checks(bit count_chunks, bit expect_error);
    logic [31:0] data;
    logic [127:0] header;
    note("all expected words received");

    // Wait for stray words
    wait_cycles(400);
    read_register(ADDR_IRQ_STATUS, data);
    check_irq(data);
    if (data[0] !== expect_error) begin
      fail($sformatf("STREAM_ERROR is %0d at the end, expected %0d", data[0], expect_error));
    end
    if (data[1] !== chunk_done_pending) begin
      fail($sformatf("CHUNK_DONE is %0d at the end, expected %0d", data[1], chunk_done_pending));
    end
    if (count_chunks) begin
      expect_read(ADDR_CHUNK_COUNT, 32'(chunks_counted % 65536), OKAY, "CHUNK_COUNT at the end");
    end
    read_register(ADDR_STATUS, data);
    if (data !== 32'h0) begin
      fail($sformatf("STATUS %08h at the end, expected idle", data));
    end
    read_register(ADDR_CORE_STATUS, data);
    header = header_data((last_header_chunk >= 0) ? last_header_chunk : 0);
    if (data[12] !== 1'b0 || data[31:13] !== '0 || (last_header_chunk >= 0 && data[7:0] !== header[7:0])) begin
      fail($sformatf("CORE_STATUS %08h at the end", data));
    end
  endtask

  task automatic pass();
    if (!failed) begin
      note($sformatf("%0d input words, %0d output words", in_taken_total, out_taken_total));
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Runs

  task automatic run_plain(bit stalls);
    boot(16);
    if (stalls) begin
      in_gap_permille = 20;
      in_gap_longest = 40;
      out_stall_permille = 20;
      out_stall_longest = 60;
    end
    conv_time_check = !stalls;
    start_streams();
    wait_run_done();
    final_checks(1'b1, 1'b0);
  endtask

  task automatic run_workload();
    int gap_index;
    int gap_chunk;
    real idle_start;
    real idle_end;
    longint period;
    longint period_sum;
    int period_count;
    boot(16);
    $display("FIGURE mac_lanes %0d", mac_lanes);
    gap_index = int'(meta[6]);
    gap_chunk = (gap_index > 0) ? chunk_of_header(gap_index + 1) : -1;
    conv_time_check = 1'b1;
    start_streams();

    // Insert the idle gap
    if (gap_chunk > 0) begin
      in_stop = gap_index + 1;
      wait_input(gap_index + 1);
      wait_outputs(gap_chunk);
      note("outputs before the idle gap received");
      wait_cycles(200);
      idle_start = $realtime;
      wait_cycles(1000);
      idle_end = $realtime;
      wait_cycles(200);
      in_stop = input_end;
      note("idle gap ends");
    end
    wait_run_done();
    final_checks(1'b1, 1'b0);

    // Average the steady header periods. The periods that hold the gap or start after it begin from an idle
    // engine, like the first one, so they are left out.
    period_sum = 0;
    period_count = 0;
    for (int k = 2; k < chunks_run; k++) begin
      period = header_cycle[k] - header_cycle[k - 1];
      if (k == gap_chunk || k - 1 == gap_chunk) begin
        note($sformatf("header period %0d to %0d: %0d cycles, not steady", k - 1, k, period));
      end
      else begin
        note($sformatf("header period %0d to %0d: %0d cycles", k - 1, k, period));
        period_sum += period;
        period_count++;
      end
    end
    if (period_count > 0) begin
      $display("FIGURE frame_cycles %0d", (period_sum + 4 * period_count) / (8 * period_count));
    end
    if (chunks_run >= 4) begin
      $display("FIGURE load_start_ns %0d", longint'(header_time[2]));
      $display("FIGURE load_end_ns %0d", longint'(header_time[3]));
    end
    if (gap_chunk > 0) begin
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    end
  endtask

  task automatic run_backpressure();
    bit in_attention;
    boot(16);
    conv_stall_cycles = 2500;
    history_stall_cycles = 2500;
    out_stall_longest = 300;
    start_streams();

    // Stall randomly during attention
    while ((in_next < input_end || !outputs_done()) && !failed) begin
      tick();
      in_attention = 1'b0;
      for (int k = 0; k < chunks_run; k++) begin
        if (out_ptr[0] >= out_first(k, 0) && out_ptr[0] < out_first(k, 0) + ATTENTION_WORDS) begin
          in_attention = 1'b1;
        end
      end
      out_stall_permille = in_attention ? 8 : 0;
    end
    out_stall_permille = 0;
    final_checks(1'b1, 1'b0);
  endtask

  task automatic run_gaps();
    int frames [3] = '{0, 3, 7};
    int gap_at;
    string part_name;
    boot(16);
    in_gap_permille = 5;
    in_gap_longest = 64;
    start_streams();

    // Pause before each key and value
    for (int k = 0; k < chunks_run; k++) begin
      foreach (frames[i]) begin
        for (int part = 1; part <= 2; part++) begin
          gap_at = activation_index(k, frames[i]) + 16 * part;
          in_stop = gap_at;
          wait_input(gap_at);
          part_name = (part == 1) ? "key" : "value";
          note($sformatf("in_valid low for 1200 cycles before the %s of chunk-layer %0d frame %0d", part_name, k,
                         frames[i]));
          wait_cycles(1200);
        end
      end
    end
    in_stop = input_end;
    wait_run_done();
    final_checks(1'b1, 1'b0);
  endtask

  // Hold the value words of frames 0, 3 and 6 until the frame's passes can only wait for them
  // The value pass of head pair 0 reads every older slot while it waits, so once the last value word is taken only
  // the newest slot is left. The result then waits for one value pass of head pair 1 and the normalization, and a
  // pass that waited at its first slot instead takes a second whole pass.
  task automatic run_late_value();
    int frames [3] = '{0, 3, 6};
    int stops [$];
    int value_at;
    int result_at;
    int valid_before;
    int slots;
    longint pass_cycles;
    longint value_cycle;
    longint span;
    longint limit;
    logic [127:0] header;
    boot(16);
    for (int k = 0; k < chunks_run; k++) begin
      foreach (frames[i]) begin
        stops.push_back(activation_index(k, frames[i]) + 32);
      end
    end
    in_stop = stops[0];
    in_enable = 1'b1;

    for (int k = 0; k < chunks_run; k++) begin
      header = header_data(k);
      valid_before = header[8] ? 0 : ((int'(header[23:16]) > 128) ? 128 : int'(header[23:16]));
      foreach (frames[i]) begin
        value_at = stops.pop_front();
        result_at = out_first(k, 0) + 16 * frames[i];
        slots = (valid_before + frames[i] + 1 > 128) ? 128 : valid_before + frames[i] + 1;
        pass_cycles = longint'(slots) * 128 / ((mac_lanes > 0) ? mac_lanes : 8);

        // Hold the value words
        wait_input(value_at);
        note($sformatf("in_valid low for %0d cycles before the value of chunk-layer %0d frame %0d", 4 * pass_cycles,
                       k, frames[i]));
        wait_cycles(int'(4 * pass_cycles));
        in_stop = value_at + 16;
        wait_input(value_at + 16);
        value_cycle = cycle;
        in_stop = (stops.size() > 0) ? stops[0] : input_end;

        // Time the attention result from the last value word
        while (out_ptr[0] <= result_at && !failed) begin
          tick();
        end
        span = cycle - value_cycle;
        limit = pass_cycles * 3 / 2;
        note($sformatf("attention result of chunk-layer %0d frame %0d began %0d cycles after its values (limit %0d)",
                       k, frames[i], span, limit));
        if (span > limit) begin
          fail($sformatf("attention result of chunk-layer %0d frame %0d began %0d cycles after its last value word, %s %0d",
                         k, frames[i], span, "more than one value pass of its slots and a half, limit", limit));
        end
      end
    end
    wait_run_done();
    final_checks(1'b1, 1'b0);
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    boot(16);
    start_streams();

    // Reset in mid swap-in
    wait_input(header_index(0) + 1 + 1000);
    core_reset_pulse(1'b1);

    // Reset during the next swap-in
    if (chunks_run > 1) begin
      wait_input(header_index(1) + 1 + 1000);
      core_reset_pulse(1'b1);
    end

    // Reset in mid activation
    wait_input(activation_index(chunks_run - 1, 3) + 20);
    core_reset_pulse(1'b1);

    // Reset, then resume without a header
    wait_input(header_index(first_incomplete()) + 1 + 2500);
    quiet_first = cycle + 4;
    quiet_last = cycle + 1000000;
    core_reset_pulse(1'b0);
    send_dropped_words(64, first_incomplete());
    wait_stream_error(1'b1);
    send_dropped_words(16, first_incomplete());
    read_register(ADDR_IRQ_STATUS, status);
    if (status[0]) begin
      fail("STREAM_ERROR set again by the words dropped after it");
    end
    note($sformatf("%0d words dropped after the reset", 80));
    quiet_last = cycle;
    restart_from_first_incomplete();
    wait_run_done();
    final_checks(1'b1, 1'b0);
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;
    boot(16);

    // Raise irq with a bad header
    corrupt_index = header_index(0);
    corrupt_kind = CORRUPT_TAG;
    in_stop = header_index(0) + 1;
    in_enable = 1'b1;
    wait_input(header_index(0) + 1);
    wait_stream_error(1'b0);
    restart_index = header_index(0);
    restart_request = 1'b1;
    in_stop = input_end;

    // Reset the AXI domain in mid traffic
    wait_input(activation_index(0, 2) + 10);
    axi_reset_pulse(1'b1);

    // Hold the next header until ENABLE
    if (chunks_run > 1) begin
      wait_input(header_index(1));
      while (out_ptr[0] < out_first(0, 0) + ATTENTION_WORDS && !failed) begin
        tick();
      end
      wait_cycles(2000);
      if (in_next != header_index(1)) begin
        fail("the next header was taken while ENABLE was 0");
      end
      note("next header held while ENABLE is 0");
    end
    program_registers();
    wait_run_done();
    final_checks(1'b1, 1'b0);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [127:0] value;
    logic [127:0] staged;
    int read_response;
    int write_response;
    int word;
    int table_index;
    int layer;
    bit okay;

    // Read reset values, core in reset
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(16);
    axi_rst_n = 1'b1;
    wait_cycles(6);
    last_activity = cycle;
    monitor_on = 1'b1;
    expect_read(ADDR_ID, ID_VALUE, OKAY, "ID");
    read_register(ADDR_CAPABILITY, data);
    mac_lanes = int'(data[7:0]);
    if (data[31:8] !== '0 || mac_lanes < 8 || mac_lanes > 16) begin
      fail($sformatf("CAPABILITY %08h", data));
    end
    expect_read(ADDR_CTRL, 32'h0, OKAY, "CTRL reset value");
    expect_read(ADDR_CONFIG, CONFIG_RESET, OKAY, "CONFIG reset value");
    expect_read(ADDR_STATUS, 32'h1, OKAY, "STATUS with the core in reset");
    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS reset value");
    expect_read(ADDR_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE reset value");
    expect_read(ADDR_CHUNK_COUNT, 32'h0, OKAY, "CHUNK_COUNT reset value");
    expect_read(ADDR_CORE_STATUS, 32'h0, SLVERR, "CORE_STATUS with the core in reset");
    expect_read(table_address(0, 0, 0), 32'h0, SLVERR, "table read with the core in reset");
    expect_write(table_address(0, 0, 3), 32'h0, 4'hF, SLVERR, "table write with the core in reset");
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end
    note("reset values read with the core in reset");

    // Release the core
    rst_n = 1'b1;
    wait_cycles(8);
    expect_read(ADDR_STATUS, 32'h0, OKAY, "STATUS after the core reset");
    expect_read(ADDR_CORE_STATUS, 32'h0, OKAY, "CORE_STATUS reset value");

    // Check fields and strobes
    expect_write(ADDR_CTRL, 32'hFFFFFFFE, 4'hF, OKAY, "CTRL");
    expect_read(ADDR_CTRL, 32'h0, OKAY, "CTRL unlisted bits");
    expect_write(ADDR_CONFIG, 32'hFFFFFFFF, 4'hF, OKAY, "CONFIG");
    expect_read(ADDR_CONFIG, 32'h00000F0F, OKAY, "CONFIG unlisted bits");
    expect_write(ADDR_CONFIG, 32'h12345678, 4'h1, OKAY, "CONFIG byte 0");
    expect_read(ADDR_CONFIG, 32'h00000F08, OKAY, "CONFIG after a byte 0 write");
    expect_write(ADDR_CONFIG, 32'h00000300, 4'h2, OKAY, "CONFIG byte 1");
    expect_read(ADDR_CONFIG, 32'h00000308, OKAY, "CONFIG after a byte 1 write");
    expect_write(ADDR_CONFIG, 32'hFFFFFFFF, 4'hC, OKAY, "CONFIG bytes 2 and 3");
    expect_write(ADDR_CONFIG, 32'hFFFFFFFF, 4'h0, OKAY, "CONFIG without strobes");
    expect_read(ADDR_CONFIG, 32'h00000308, OKAY, "CONFIG after writes that change no field");
    expect_write(ADDR_IRQ_ENABLE, 32'hFFFFFFFC, 4'hF, OKAY, "IRQ_ENABLE");
    expect_read(ADDR_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE unlisted bits");
    expect_write(ADDR_IRQ_ENABLE, 32'hFFFFFFFF, 4'hE, OKAY, "IRQ_ENABLE upper bytes");
    expect_read(ADDR_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE after upper bytes");
    expect_write(ADDR_IRQ_ENABLE, 32'hFFFFFFFF, 4'h1, OKAY, "IRQ_ENABLE byte 0");
    expect_read(ADDR_IRQ_ENABLE, 32'h3, OKAY, "IRQ_ENABLE");
    irq_enable_value = 3;

    // Write read-only registers
    expect_write(ADDR_ID, 32'h0, 4'hF, OKAY, "ID write");
    expect_write(ADDR_CAPABILITY, 32'h0, 4'hF, OKAY, "CAPABILITY write");
    expect_write(ADDR_STATUS, 32'hFFFFFFFF, 4'hF, OKAY, "STATUS write");
    expect_write(ADDR_CHUNK_COUNT, 32'hFFFFFFFF, 4'hF, OKAY, "CHUNK_COUNT write");
    expect_write(ADDR_CORE_STATUS, 32'hFFFFFFFF, 4'hF, OKAY, "CORE_STATUS write");
    expect_read(ADDR_ID, ID_VALUE, OKAY, "ID after a write");
    expect_read(ADDR_CAPABILITY, 32'(mac_lanes), OKAY, "CAPABILITY after a write");
    expect_read(ADDR_STATUS, 32'h0, OKAY, "STATUS after a write");
    expect_read(ADDR_CHUNK_COUNT, 32'h0, OKAY, "CHUNK_COUNT after a write");
    expect_read(ADDR_CORE_STATUS, 32'h0, OKAY, "CORE_STATUS after a write");
    expect_write(ADDR_IRQ_STATUS, 32'hFFFFFFFF, 4'hF, OKAY, "IRQ_STATUS write of ones");
    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS after a write of ones");
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_STATUS clear");
    end

    // Check address decoding
    expect_read(16'h0003, ID_VALUE, OKAY, "ID at byte offset 3");
    expect_read(16'h000E, 32'h00000308, OKAY, "CONFIG at byte offset 2");
    expect_read(16'h0024, 32'h0, SLVERR, "unmapped");
    expect_read(16'h0100, 32'h0, SLVERR, "unmapped");
    expect_read(16'h3FFC, 32'h0, SLVERR, "unmapped");
    expect_read(16'h8000, 32'h0, SLVERR, "unmapped");
    expect_read(16'hFFFC, 32'h0, SLVERR, "unmapped");
    expect_write(16'h0024, 32'hFFFFFFFF, 4'hF, SLVERR, "unmapped");
    expect_write(16'h8000, 32'hFFFFFFFF, 4'hF, SLVERR, "unmapped");
    expect_write(16'hC004, 32'hFFFFFFFF, 4'hF, SLVERR, "unmapped");
    note("register map checked");

    // Read beside a write
    axi_read_and_write(ADDR_CONFIG, ADDR_CONFIG, 32'h00000504, read_data, read_response, write_response);
    if (read_response != OKAY || write_response != OKAY || read_data !== 32'h00000308) begin
      fail($sformatf("read beside a write of CONFIG returned %08h (resp %0d, write resp %0d), expected 00000308",
                     read_data, read_response, write_response));
    end
    expect_read(ADDR_CONFIG, 32'h00000504, OKAY, "CONFIG after the write beside a read");

    // Load the tables
    load_tables();

    // Write one word twice
    word = nth_used_word(5);
    write_table_word(word / 256, word % 256, ~table_words[word]);
    check_table_word(word / 256, word % 256, ~table_words[word], "first write");
    write_table_word(word / 256, word % 256, table_words[word]);
    check_table_word(word / 256, word % 256, table_words[word], "word written twice");

    // Try partial strobes
    word = nth_used_word(9);
    table_index = word / 256;
    staged = {$urandom, $urandom, $urandom, $urandom};
    for (int lane = 0; lane < 3; lane++) begin
      expect_write(table_address(table_index, word % 256, lane), staged[32 * lane +: 32], 4'hF, OKAY, "staging write");
    end
    expect_write(table_address(table_index, word % 256, 1), 32'hDEADBEEF, 4'h3, SLVERR, "table write with strobe 3");
    expect_write(table_address(table_index, word % 256, 3), 32'hDEADBEEF, 4'h7, SLVERR, "table write with strobe 7");
    check_table_word(table_index, word % 256, table_words[word], "after partial strobes");
    expect_write(table_address(table_index, word % 256, 3), staged[127:96], 4'hF, OKAY, "lane 3 write");
    check_table_word(table_index, word % 256, staged, "staging kept across partial strobes");

    // Read a lane beside its write
    value = {$urandom, $urandom, $urandom, $urandom};
    for (int lane = 0; lane < 3; lane++) begin
      expect_write(table_address(table_index, word % 256, lane), value[32 * lane +: 32], 4'hF, OKAY, "staging write");
    end
    axi_read_and_write(table_address(table_index, word % 256, 0), table_address(table_index, word % 256, 3),
                       value[127:96], read_data, read_response, write_response);
    if (read_response != OKAY || write_response != OKAY || read_data !== staged[31:0]) begin
      fail($sformatf("table read beside a write returned %08h (resp %0d, write resp %0d), expected the old %08h",
                     read_data, read_response, write_response, staged[31:0]));
    end
    check_table_word(table_index, word % 256, value, "after the write beside a read");
    write_table_word(table_index, word % 256, table_words[word]);

    // Read back every used word
    for (int i = 0; i < 1024; i++) begin
      if (table_used[i]) begin
        check_table_word(i / 256, i % 256, table_words[i], "table read-back");
      end
    end
    note("angle tables checked");

    // Run the chunk-layer
    program_registers();
    value = header_data(0);
    layer = int'(value[7:0]);
    in_stop = header_index(0) + 101;
    in_enable = 1'b1;
    wait_input(in_stop);
    wait_cycles(32);
    expect_read(ADDR_CORE_STATUS, 32'(32'h1000 | layer), OKAY, "CORE_STATUS in the swap-in");
    expect_read(ADDR_STATUS, 32'h2, OKAY, "STATUS in the swap-in");
    in_stop = activation_index(0, 4);
    wait_input(in_stop);
    wait_cycles(64);
    expect_read(ADDR_CORE_STATUS, 32'(32'h1400 | layer), OKAY, "CORE_STATUS after 4 frames");
    in_stop = input_end;

    // Rewrite tables during rotation
    for (int n = 0; n < 12; n++) begin
      word = nth_used_word(n * 7);
      write_table_word(word / 256, word % 256, table_words[word]);
      check_table_word(word / 256, word % 256, table_words[word], "table access during a chunk-layer");
    end
    note("table words rewritten during the chunk-layer");
    wait_run_done();
    final_checks(1'b1, 1'b0);

    // Clear IRQ_STATUS by bit
    expect_write(ADDR_IRQ_STATUS, 32'h1, 4'hF, OKAY, "IRQ_STATUS clear of bit 0");
    expect_read(ADDR_IRQ_STATUS, 32'h2, OKAY, "CHUNK_DONE kept by a clear of bit 0");
    expect_write(ADDR_IRQ_STATUS, 32'h2, 4'h0, OKAY, "IRQ_STATUS write without strobes");
    expect_read(ADDR_IRQ_STATUS, 32'h2, OKAY, "CHUNK_DONE kept by a write without strobes");
    expect_write(ADDR_IRQ_ENABLE, 32'h1, 4'hF, OKAY, "IRQ_ENABLE");
    irq_enable_value = 1;
    wait_cycles(4);
    check_irq(32'h2);
    expect_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF, OKAY, "IRQ_ENABLE");
    irq_enable_value = 3;
    wait_cycles(4);
    check_irq(32'h2);
    expect_write(ADDR_IRQ_STATUS, 32'h2, 4'hF, OKAY, "IRQ_STATUS clear of bit 1");
    chunk_done_pending = 1'b0;
    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS after clearing CHUNK_DONE");
    check_irq(32'h0);

    // Send a word instead of a header
    expect_write(ADDR_IRQ_ENABLE, 32'h1, 4'hF, OKAY, "IRQ_ENABLE");
    irq_enable_value = 1;
    garbage_left = 1;
    while (garbage_left > 0 && !failed) begin
      tick();
    end
    wait_cycles(16);
    read_register(ADDR_IRQ_STATUS, data);
    if (data !== 32'h1) begin
      fail($sformatf("IRQ_STATUS %08h after a word in place of a header", data));
    end
    check_irq(data);
    expect_write(ADDR_IRQ_ENABLE, 32'h0, 4'hF, OKAY, "IRQ_ENABLE");
    irq_enable_value = 0;
    wait_cycles(4);
    check_irq(data);
    expect_read(ADDR_CHUNK_COUNT, 32'h1, OKAY, "CHUNK_COUNT after the stream error");
    expect_write(ADDR_IRQ_STATUS, 32'h1, 4'hF, OKAY, "IRQ_STATUS clear of bit 0");
    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS after clearing STREAM_ERROR");
    wait_cycles(100);
  endtask

  // Stream errors
  task automatic run_errors();
    int error_chunk [3];
    int error_kind [3] = '{CORRUPT_CLEAR_LAST, CORRUPT_TAG, CORRUPT_SET_LAST};
    int error_at;
    string error_name [3] = '{"missing in_last", "unexpected tag", "early in_last"};
    error_chunk[0] = 0;
    error_chunk[1] = (chunks_run > 1) ? 1 : 0;
    error_chunk[2] = (chunks_run > 2) ? 2 : error_chunk[1];
    boot(16);
    start_streams();
    for (int e = 0; e < 3; e++) begin
      // Put the tag error in the key ring swap-in, which overlaps the previous convolution.
      case (e)
        0:       error_at = header_index(error_chunk[e]) + SWAP_WORDS + WEIGHT_WORDS;
        1:       error_at = header_index(error_chunk[e]) + 1 + 700;
        default: error_at = activation_index(error_chunk[e], 5) + 20;
      endcase
      corrupt_kind = error_kind[e];
      corrupt_index = error_at;
      note($sformatf("%s planned at input word %0d (chunk-layer %0d)", error_name[e], error_at, error_chunk[e]));
      while (corrupt_index >= 0 && !failed) begin
        tick();
      end
      quiet_first = corrupt_cycle + 64;
      quiet_last = cycle + 1000000;
      send_dropped_words(40, error_chunk[e]);
      wait_stream_error(1'b1);
      send_dropped_words(8, error_chunk[e]);
      wait_cycles(64);
      quiet_last = cycle;
      restart_from_first_incomplete();
    end
    wait_run_done();
    final_checks(1'b1, 1'b0);
  endtask

  // Reset crossings
  task automatic run_reset_cross();
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [127:0] value;
    logic [31:0] data;
    int scratch;
    int response;
    int skew;
    int span;
    longint start;
    int kinds [3];
    int swap;
    int pick;
    int word;
    bit okay;
    bit axi_lost;

    // Drive random traffic
    random_start = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    garbage_free = 1'b1;
    repeat ($urandom_range(200, 20)) begin
      tick();
      s_axi_awaddr = 16'($urandom);
      s_axi_awvalid = 1'($urandom_range(1, 0));
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
      s_axi_wvalid = 1'($urandom_range(1, 0));
      s_axi_bready = 1'($urandom_range(1, 0));
      s_axi_araddr = 16'($urandom);
      s_axi_arvalid = 1'($urandom_range(1, 0));
      s_axi_rready = 1'($urandom_range(1, 0));
    end

    // Reset both domains together
    axi_align();
    skew = $urandom_range(3, 0);
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    wait_cycles(skew);
    rst_n = 1'b0;
    garbage_free = 1'b0;
    random_start = 1'b0;
    wait_cycles(2 * AXI_RESET_CYCLES - skew);
    axi_rst_n = 1'b1;
    wait_cycles(CORE_RESET_CYCLES - (2 * AXI_RESET_CYCLES - skew));
    rst_n = 1'b1;
    note($sformatf("both resets at minimum length from a random state, core %0d cycles later", skew));
    wait_cycles(4);
    last_activity = cycle;
    monitor_on = 1'b1;
    read_register(ADDR_CAPABILITY, data);
    mac_lanes = int'(data[7:0]);
    load_tables();
    program_registers();

    // Time an undisturbed lane 3 write. The reset offsets then span the whole handshake.
    scratch = first_unused_word();
    old_value = '0;
    for (int lane = 0; lane < 3; lane++) begin
      expect_write(table_address(scratch / 256, scratch % 256, lane), 32'h0, 4'hF, OKAY, "staging write");
    end
    axi_align();
    start = cycle;
    expect_write(table_address(scratch / 256, scratch % 256, 3), 32'h0, 4'hF, OKAY, "lane 3 write");
    span = int'(cycle - start) + 2;
    if (span < 12) begin
      span = 12;
    end
    note($sformatf("a table write takes %0d cycles, resets start at offsets 0 to %0d", int'(cycle - start), span - 1));

    // Reset the core during table accesses
    for (int offset = 0; offset < span; offset++) begin
      new_value = {$urandom, $urandom, $urandom, $urandom};
      for (int lane = 0; lane < 3; lane++) begin
        expect_write(table_address(scratch / 256, scratch % 256, lane), new_value[32 * lane +: 32], 4'hF, OKAY,
                     "staging write");
      end
      axi_align();
      fork
        axi_write(table_address(scratch / 256, scratch % 256, 3), new_value[127:96], 4'hF, response);
        begin
          wait_cycles(offset);
          core_reset_pulse(1'b0);
        end
      join
      wait_cycles(4);
      if (response != OKAY && response != SLVERR) begin
        fail($sformatf("table write with a core reset %0d cycles in answered %0d", offset, response));
      end
      read_table_word(scratch / 256, scratch % 256, value, okay);
      if (!okay || (value !== new_value && (response == OKAY || value !== old_value))) begin
        fail($sformatf("table word after a write answered %0d, core reset %0d cycles in: %032h (old %032h, new %032h)",
                       response, offset, value, old_value, new_value));
      end
      write_table_word(scratch / 256, scratch % 256, new_value);
      check_table_word(scratch / 256, scratch % 256, new_value, "write after the reset");
      old_value = new_value;

      axi_align();
      fork
        axi_read(table_address(scratch / 256, scratch % 256, offset % 4), data, response);
        begin
          wait_cycles(offset);
          core_reset_pulse(1'b0);
        end
      join
      wait_cycles(4);
      if (!((response == OKAY && data === old_value[32 * (offset % 4) +: 32]) ||
            (response == SLVERR && data === 32'h0))) begin
        fail($sformatf("table read with a core reset %0d cycles in answered %0d with %08h", offset, response, data));
      end
    end
    note("core reset in each cycle of a table access");

    // Reset AXI during table writes
    for (int offset = 0; offset < span; offset++) begin
      new_value = {$urandom, $urandom, $urandom, $urandom};
      for (int lane = 0; lane < 3; lane++) begin
        expect_write(table_address(scratch / 256, scratch % 256, lane), new_value[32 * lane +: 32], 4'hF, OKAY,
                     "staging write");
      end
      axi_align();
      fork
        axi_write(table_address(scratch / 256, scratch % 256, 3), new_value[127:96], 4'hF, response);
        begin
          wait_cycles(offset);
          axi_reset_pulse(1'b0);
        end
      join
      wait_cycles(4);
      program_registers();
      read_table_word(scratch / 256, scratch % 256, value, okay);
      if (!okay || (value !== new_value && (response == OKAY || value !== old_value))) begin
        fail($sformatf("table word after a write answered %0d, AXI reset %0d cycles in: %032h (old %032h, new %032h)",
                       response, offset, value, old_value, new_value));
      end
      old_value = value;
    end
    note("AXI reset in each cycle of a table write");
    write_table_word(scratch / 256, scratch % 256, table_words[scratch]);
    chunks_counted = 0;
    chunk_done_pending = 1'b0;

    // Reset a running chunk-layer
    kinds = '{0, 1, 2};
    for (int i = 2; i > 0; i--) begin
      pick = $urandom_range(i, 0);
      swap = kinds[i];
      kinds[i] = kinds[pick];
      kinds[pick] = swap;
    end
    start_streams();
    for (int i = 0; i < 3; i++) begin
      wait_cycles($urandom_range(5000, 200));
      axi_lost = 1'b0;
      case (kinds[i])
        0: begin
          core_reset_pulse(1'b1);
        end
        1: begin
          axi_reset_pulse(1'b0);
          axi_lost = 1'b1;
        end
        default: begin
          skew = $urandom_range(3, 0);
          axi_align();
          fork
            axi_reset_pulse(1'b0);
            begin
              wait_cycles(skew);
              core_reset_pulse(1'b1);
            end
          join
          axi_lost = 1'b1;
          note($sformatf("both resets, core %0d cycles after AXI", skew));
        end
      endcase
      wait_cycles(4);
      if (axi_lost) begin
        program_registers();
      end
      word = nth_used_word(i);
      check_table_word(word / 256, word % 256, table_words[word], "table word after a reset");
    end
    wait_run_done();
    final_checks(1'b1, 1'b0);
  endtask

  // Stream error cancels and reset edges

  task automatic wait_output_held(int tag, int index);
    while (!(out_valid === 1'b1 && int'(out_tag) == tag && out_ptr[tag] == index && out_ready === 1'b0) &&
           !failed) begin
      tick();
    end
  endtask

  // Move to the point after a clk edge that is, or is not, an axi_clk edge
  task automatic align_after_edge(bit axi_edge);
    axi_align();
    if (axi_edge) begin
      tick();
    end
  endtask

  // Offer one word in place of a header and wait for the edge at which it is taken
  task automatic drop_one_word();
    cancel_watch = 1'b1;
    garbage_left = 1;
    while (cancel_watch && !failed) begin
      tick();
    end
  endtask

  // Close the check on the output once the restarted swap-in is in, before which no new word can be due
  // BUSY is polled meanwhile. The polls are spaced well below the 256 weight words that follow the swap-in.
  task automatic close_cancel_window(int chunk);
    logic [31:0] data;
    while (restart_request && !failed) begin
      tick();
    end
    wait_input(header_index(chunk) + 1);
    wait_cycles(16);
    while (in_next < header_index(chunk) + 1 + SWAP_WORDS && !failed) begin
      read_register(ADDR_STATUS, data);
      if (data !== 32'h2) begin
        fail($sformatf("STATUS %08h in the swap-in of the chunk-layer sent after a stream error, expected BUSY 1",
                       data));
      end
      wait_cycles(100);
    end
    cancel_open = 1'b0;
    note("output after the stream error checked up to the end of the restarted swap-in");
  endtask

  // Poll BUSY until every expected word has been taken
  task automatic check_busy_until_done(string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    while (!outputs_done() && !failed) begin
      read_register(ADDR_STATUS, data);
      if (data[1] !== 1'b1 && !outputs_done()) begin
        fail($sformatf("STATUS %08h while %s is in progress, BUSY must be 1", data, what));
      end
      polls++;
      wait_cycles(500);
    end
    note($sformatf("BUSY read 1 in %0d polls while %s ran", polls, what));
  endtask

  // Restart the producer from a header without touching the expected words
  task automatic request_restart(int chunk);
    restart_index = header_index(chunk);
    restart_request = 1'b1;
    in_stop = input_end;
  endtask

  task automatic clear_chunk_done();
    expect_write(ADDR_IRQ_STATUS, 32'h2, 4'hF, OKAY, "IRQ_STATUS clear of CHUNK_DONE");
    chunk_done_pending = 1'b0;
  endtask

  task automatic run_cancel_hang();
    logic [31:0] data;
    int last_word;
    int delay;
    boot(16);
    last_word = out_end[2] - 1;

    // Hold the last history word of the chunk-layer
    hold_tag = 2;
    hold_index = last_word;
    hold_until_error = 1'b0;
    start_streams();
    wait_output_held(2, last_word);
    wait_cycles(4);
    note("last history word offered and held with out_ready low");

    // Take a word in place of the next header and restart at once
    // The held word will be completed, so the chunk-layer counts as complete and the producer moves on. The case
    // has one chunk-layer, so the next one is the same chunk-layer sent again.
    request_restart(0);
    drop_one_word();
    wait_input(header_index(0) + 1);
    note($sformatf("next header taken %0d cycles after the stream error edge", cycle - cancel_edge));
    delay = $urandom_range(10, 1);
    wait_cycles(delay);
    hold_tag = -1;
    while (out_ptr[2] < out_end[2] && !failed) begin
      tick();
    end
    note($sformatf("held history word taken %0d cycles after the next header", history_last_cycle - header_cycle[0]));
    rewind_outputs(0);

    // Check the completion and the new chunk-layer
    wait_cycles(8);
    read_register(ADDR_STATUS, data);
    if (data !== 32'h2) begin
      fail($sformatf("STATUS %08h after the held history word completed the cancelled chunk-layer, %s", data,
                     "expected BUSY 1 for the next"));
    end
    expect_read(ADDR_IRQ_STATUS, 32'h3, OKAY, "IRQ_STATUS after the held last history word of a cancel was taken");
    check_irq(32'h3);
    expect_read(ADDR_CHUNK_COUNT, 32'h1, OKAY, "CHUNK_COUNT after the held last history word of a cancel was taken");
    expect_write(ADDR_IRQ_STATUS, 32'h3, 4'hF, OKAY, "IRQ_STATUS clear");
    chunk_done_pending = 1'b0;
    close_cancel_window(0);
    check_busy_until_done("the chunk-layer after the cancel");
    wait_run_done();
    final_checks(1'b1, 1'b0);
    clear_chunk_done();

    // Take the stream error word at the edge of the second-to-last history word
    // Nothing of the chunk-layer is offered then, so it is not complete and the producer sends it again. The
    // consumer then waits until the new header has been taken, so a stray last word would complete after it.
    hold_tag = 2;
    hold_index = last_word - 1;
    hold_until_error = 1'b1;
    hold_stall_after = 12;
    rewind_outputs(0);
    request_restart(0);
    wait_output_held(2, last_word - 1);
    wait_cycles(16);
    note("second-to-last history word offered and held with out_ready low");
    drop_one_word();
    if (out_ptr[2] != last_word) begin
      fail($sformatf("the second-to-last history word was not taken at the stream error edge (tag 2 at %0d)",
                     out_ptr[2]));
    end
    hold_stall_after = 0;
    rewind_outputs(0);
    request_restart(0);
    wait_stream_error(1'b1);
    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS after a cancel one history word short of the end");
    expect_read(ADDR_CHUNK_COUNT, 32'(chunks_counted), OKAY, "CHUNK_COUNT after a cancel one history word short");
    close_cancel_window(0);
    check_busy_until_done("the restarted chunk-layer");
    wait_run_done();
    final_checks(1'b1, 1'b0);
  endtask

  task automatic run_cancel_word();
    int conv_word;
    int history_word;
    boot(16);
    conv_word = out_first(0, 0) + ATTENTION_WORDS + 5;
    history_word = out_first(0, 2) + 5;

    // Tag 1: a value word of frame 2 with in_last high, consumer always ready
    corrupt_index = activation_index(0, 2) + 40;
    corrupt_kind = CORRUPT_SET_LAST;
    cancel_watch = 1'b1;
    note($sformatf("early in_last planned at input word %0d, the ninth value word of frame 2", corrupt_index));
    start_streams();
    while (cancel_watch && !failed) begin
      tick();
    end
    wait_stream_error(1'b1);
    restart_from_first_incomplete();
    close_cancel_window(0);

    // Tag 0: a dropped word at the edge at which a convolution result is taken with the next one waiting
    hold_tag = 0;
    hold_index = conv_word;
    hold_until_error = 1'b1;
    wait_output_held(0, conv_word);
    wait_cycles(100);
    note($sformatf("convolution result word %0d held for 100 cycles", conv_word));
    drop_one_word();
    wait_stream_error(1'b1);
    restart_from_first_incomplete();
    close_cancel_window(0);

    // Tag 2: the same inside the history swap-out
    hold_tag = 2;
    hold_index = history_word;
    hold_until_error = 1'b1;
    wait_output_held(2, history_word);
    wait_cycles(16);
    note($sformatf("history word %0d held for 16 cycles", history_word));
    drop_one_word();
    wait_stream_error(1'b1);
    restart_from_first_incomplete();
    close_cancel_window(0);
    wait_run_done();
    final_checks(1'b1, 1'b0);
  endtask

  // Check the AXI outputs in an AXI reset
  task automatic check_axi_in_reset(string where);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || irq !== 1'b0 ||
        s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
      fail($sformatf("awready %0d wready %0d arready %0d bvalid %0d rvalid %0d irq %0d %s", s_axi_awready,
                     s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq, where));
    end
  endtask

  // Offer an access at the axi_clk edge at which the synchronized reset arrives
  // axi_rst_n falls after edge A0, so A2 is that edge. The access is offered after A1 and first seen at A2.
  task automatic axi_reset_at_edge(bit write);
    string kind;
    kind = "read";
    if (write) begin
      kind = "write";
    end
    if (irq !== 1'b1) begin
      fail("irq low before the AXI reset");
    end
    axi_align();
    axi_rst_n = 1'b0;
    axi_reset_active = 1'b1;
    axi_tick();
    if (write) begin
      s_axi_awaddr = ADDR_CONFIG;
      s_axi_wdata = 32'h00000A0A;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end
    else begin
      s_axi_araddr = ADDR_CONFIG;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end
    note($sformatf("axi_rst_n low for %0d axi_clk cycles, %s offered from the edge at which the reset arrives",
                   AXI_RESET_CYCLES, kind));

    // Check every clk cycle from A2 until the release reaches the logic at A(AXI_RESET_CYCLES + 2)
    for (int step = 0; step < 2 * AXI_RESET_CYCLES; step++) begin
      tick();
      check_axi_in_reset($sformatf("after clk edge A2+%0d, %s (%s offered after A1)", step,
                                   "A2 being the axi_clk edge at which the synchronized AXI reset arrives", kind));
      if (step == 2 * AXI_RESET_CYCLES - 3) begin
        axi_rst_n = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    end
    axi_reset_active = 1'b0;

    // Expect no answer to the access
    for (int step = 0; step < 16; step++) begin
      tick();
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail($sformatf("a %s offered in the AXI reset was answered after it", kind));
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    irq_enable_value = 0;
    chunks_counted = 0;
    chunk_done_pending = 1'b0;
    expect_read(ADDR_CONFIG, CONFIG_RESET, OKAY, "CONFIG after an AXI reset with an access at its edge");
    expect_read(ADDR_CTRL, 32'h0, OKAY, "CTRL after an AXI reset with an access at its edge");
    expect_read(ADDR_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS after an AXI reset with an access at its edge");
    if (irq !== 1'b0) begin
      fail("irq high after the AXI reset");
    end
  endtask

  task automatic run_axi_reset_edge();
    logic [31:0] status;
    boot(16);

    // Raise irq with STREAM_ERROR
    garbage_left = 1;
    while (garbage_left > 0 && !failed) begin
      tick();
    end
    wait_stream_error(1'b0);
    axi_reset_at_edge(1'b1);

    // Raise irq with CHUNK_DONE
    program_registers();
    start_streams();
    wait_run_done();
    wait_cycles(8);
    read_register(ADDR_IRQ_STATUS, status);
    check_irq(status);
    axi_reset_at_edge(1'b0);
    final_checks(1'b1, 1'b0);
  endtask

  task automatic run_reset_event();
    logic [31:0] status;
    longint fall;
    int last_word;
    bit axi_edge;
    string phase;
    boot(16);
    last_word = out_end[2] - 1;

    // Take the last history word at the edge at which a core reset takes effect
    for (int round = 0; round < 2; round++) begin
      axi_edge = round == 0;
      phase = "between two axi_clk edges";
      if (axi_edge) begin
        phase = "on an axi_clk edge";
      end
      hold_tag = 2;
      hold_index = last_word;
      hold_until_error = 1'b0;
      if (round == 0) begin
        start_streams();
      end
      else begin
        rewind_outputs(0);
        request_restart(0);
      end
      wait_output_held(2, last_word);
      wait_cycles(4);
      align_after_edge(axi_edge);
      fall = cycle;
      hold_tag = -1;
      core_reset_pulse(1'b0);
      last_header_chunk = -1;
      wait_cycles(4);
      if (history_last_cycle != fall + 2) begin
        fail($sformatf("the last history word was taken %0d edges after rst_n fell, not at the second",
                       history_last_cycle - fall));
      end
      read_register(ADDR_IRQ_STATUS, status);
      if (status[1] !== 1'b1) begin
        fail($sformatf("CHUNK_DONE not set (IRQ_STATUS %08h) after the last history word was taken %s, %s", status,
                       "at the edge at which the core reset takes effect", phase));
      end
      expect_read(ADDR_CHUNK_COUNT, 32'(chunks_counted), OKAY,
                  $sformatf("CHUNK_COUNT after the last history word was taken as the core reset takes effect, %s",
                            phase));
      note($sformatf("completion at the core reset edge counted, %s", phase));
      clear_chunk_done();
    end

    // Take a stream error word at that edge
    for (int round = 0; round < 2; round++) begin
      axi_edge = round == 0;
      phase = "between two axi_clk edges";
      if (axi_edge) begin
        phase = "on an axi_clk edge";
      end
      align_after_edge(!axi_edge);
      garbage_left = 1;
      tick();
      fall = cycle;
      core_reset_pulse(1'b0);
      wait_cycles(4);
      if (garbage_cycle != fall + 2) begin
        fail($sformatf("the dropped word was taken %0d edges after rst_n fell, not at the second",
                       garbage_cycle - fall));
      end
      read_register(ADDR_IRQ_STATUS, status);
      if (status[0] !== 1'b1) begin
        fail($sformatf("STREAM_ERROR not set (IRQ_STATUS %08h) by a word taken %s, %s", status,
                       "at the edge at which the core reset takes effect", phase));
      end
      note($sformatf("stream error at the core reset edge recorded, %s", phase));
      expect_write(ADDR_IRQ_STATUS, 32'h1, 4'hF, OKAY, "IRQ_STATUS clear of STREAM_ERROR");
    end
    final_checks(1'b1, 1'b0);
  endtask

  // Case loading
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name};
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/input.hex"}, input_words);
    $readmemh({folder, "/out0.hex"}, expected0);
    $readmemh({folder, "/out1.hex"}, expected1);
    $readmemh({folder, "/out2.hex"}, expected2);
    $readmemh({folder, "/tables.hex"}, table_words);
    chunk_total = int'(meta[5]);
    if (chunk_total < 1 || chunk_total > MAX_CHUNKS || int'(meta[1]) > INPUT_DEPTH) begin
      $display("BENCH FAIL: case %s has %0d chunk-layers and %0d input words", case_name, chunk_total, meta[1]);
      failed = 1'b1;
      $finish;
    end
  endtask

  task automatic select_chunks(int count);
    chunks_run = (count < 1 || count > chunk_total) ? chunk_total : count;
    input_end = header_index(chunks_run);
    for (int tag = 0; tag < 3; tag++) begin
      out_end[tag] = out_first(chunks_run, tag);
    end
    cycle_limit = 60000 * (chunks_run + 3);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":       run_workload();
      "wrap":           run_plain(1'b0);
      "utterance":      run_plain(1'b0);
      "stalls":         run_plain(1'b1);
      "backpressure":   run_backpressure();
      "gaps":           run_gaps();
      "late_value":     run_late_value();
      "core_reset":     run_core_reset();
      "axi_reset":      run_axi_reset();
      "reset_cross":    run_reset_cross();
      "axi":            run_axi();
      "errors":         run_errors();
      "cancel_hang":    run_cancel_hang();
      "cancel_word":    run_cancel_word();
      "axi_reset_edge": run_axi_reset_edge();
      "reset_event":    run_reset_event();
      default:          fail({"unknown test ", name});
    endcase
  endtask

  // Split a comma-separated list of tests
  function automatic void split_tests(string list);
    int start;
    start = 0;
    test_list.delete();
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        test_list.push_back(list.substr(start, k - 1));
        start = k + 1;
      end
    end
  endfunction

  // Return the bench to its state before a test
  // A test ends with every input word sent and every output word taken, so nothing is offered on either stream
  // here. The next test starts with boot, which resets both domains of the design.
  task automatic restart_bench();
    monitor_on = 1'b0;
    in_enable = 1'b0;
    in_next = 0;
    in_stop = 0;
    in_gap_left = 0;
    in_gap_permille = 0;
    in_gap_longest = 1;
    garbage_left = 0;
    garbage_free = 1'b0;
    corrupt_index = -1;
    corrupt_kind = 0;
    restart_request = 1'b0;
    restart_index = 0;
    last_header_chunk = -1;
    for (int k = 0; k < MAX_CHUNKS; k++) begin
      header_cycle[k] = 0;
      header_time[k] = 0.0;
    end
    for (int tag = 0; tag < 3; tag++) begin
      out_ptr[tag] = 0;
    end
    open_group = -1;
    out_stall_left = 0;
    out_stall_permille = 0;
    out_stall_longest = 1;
    conv_time_check = 1'b0;
    hold_exempt_first = -1;
    hold_exempt_last = -2;
    reset_check_first = -1;
    reset_check_last = -2;
    quiet_first = -1;
    quiet_last = -2;
    history_last_cycle = -1;
    hold_tag = -1;
    hold_index = 0;
    hold_until_error = 1'b0;
    hold_stall_after = 0;
    cancel_watch = 1'b0;
    cancel_open = 1'b0;
    cancel_edge = -1;
    cancel_held = 1'b0;
    garbage_cycle = -1;
    irq_enable_value = 0;
    chunks_counted = 0;
    chunk_done_pending = 1'b0;
    random_start = 1'b0;
    axi_reset_active = 1'b0;
  endtask

  initial begin
    int chunks;
    chunks = 0;
    for (int k = 0; k < MAX_CHUNKS; k++) begin
      header_cycle[k] = 0;
      header_time[k] = 0.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    split_tests(test_name);

    // Pick the case
    foreach (test_list[k]) begin
      string name;
      int count;
      count = 0;
      case (test_list[k])
        "workload":     name = "workload";
        "wrap":         name = "wrap";
        "utterance":    name = "utterance";
        "backpressure": begin name = "workload"; count = 2; end
        "core_reset":   begin name = "workload"; count = 2; end
        "errors":       name = "utterance";
        "axi_reset":    begin name = "workload"; count = 2; end
        "stalls":       name = "wrap";
        default:        name = "small";
      endcase
      if (k > 0 && (name != case_name || count != chunks)) begin
        $display("BENCH FAIL: tests %s and %s of one run need different cases", test_list[0], test_list[k]);
        failed = 1'b1;
        $finish;
      end
      case_name = name;
      chunks = count;
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("chunks=%d", chunks));
    load_case();
    select_chunks(chunks);
    mark_used_tables();
    note($sformatf("test %s, case %s, %0d of %0d chunk-layers, %0d input words, seed %0d, period %0.3f ns", test_name,
                   case_name, chunks_run, chunk_total, input_end, seed, period_ns));
    bench_ready = 1'b1;

    // Run each listed test in turn
    foreach (test_list[k]) begin
      if (k > 0) begin
        restart_bench();
        cycle_limit = cycle + 60000 * (chunks_run + 3);
        note($sformatf("test %s", test_list[k]));
      end
      run_test(test_list[k]);
      if (failed) begin
        break;
      end
    end
    pass();
  end

endmodule
