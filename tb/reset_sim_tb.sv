// Four-state reset simulation

`timescale 1ns / 1ps

module reset_sim_tb;

  localparam real PERIOD_NS         = 0.938;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  AXI_RESET_CYCLES  = 4;
  localparam int  SETTLE_CYCLES     = 3;
  localparam int  IDLE_CYCLES       = 200;
  localparam int  CONTROLS          = 9;

  // Ports
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic [127:0] in_data = '0;
  logic [1:0]   in_tag = '0;
  logic         in_last = 1'b0;
  wire          out_valid;
  logic         out_ready = 1'b1;
  wire  [127:0] out_data;
  wire  [1:0]   out_tag;
  wire          out_last;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  wire          irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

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

  // Control outputs
  wire [CONTROLS-1:0] controls = {in_ready, out_valid, out_last, irq, s_axi_awready, s_axi_wready, s_axi_bvalid,
                                  s_axi_arready, s_axi_rvalid};
  string names [CONTROLS] = '{"in_ready", "out_valid", "out_last", "irq", "s_axi_awready", "s_axi_wready",
                              "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};

  // Clocks
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  int cycle = 0;
  int unknown_samples = 0;
  int unknown_count [CONTROLS];
  int forced = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count the control outputs that are neither 0 nor 1
  task automatic check_controls();
    for (int k = 0; k < CONTROLS; k++) begin
      if (controls[CONTROLS-1-k] !== 1'b0 && controls[CONTROLS-1-k] !== 1'b1) begin
        if (unknown_count[k] == 0) begin
          $display("reset_sim: cycle %0d: %s is %b", cycle, names[k], controls[CONTROLS-1-k]);
        end
        unknown_count[k]++;
        unknown_samples++;
      end
    end
  endtask

  initial begin
    for (int k = 0; k < CONTROLS; k++) begin
      unknown_count[k] = 0;
    end
    if ($value$plusargs("force_x=%d", forced)) begin
      $display("reset_sim: %s is forced to x after the release", names[forced]);
    end

    // Apply both resets from an unknown state
    // The outputs must be low from the third edge of each clock in reset, which is the sixth clk edge at the
    // latest, so they are checked from there on.
    $display("reset_sim: resets low for %0d clk and %0d axi_clk cycles, test_mode 0, scan_en 0",
             CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) begin
      @(negedge clk);
      if (cycle >= 2 * SETTLE_CYCLES) begin
        check_controls();
      end
    end
    $display("reset_sim: cycle %0d: outputs in reset %b", cycle, controls);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("reset_sim: cycle %0d: both resets released", cycle);

    // Force one control output unknown to show that the check fails
    if (forced >= 0) begin
      case (forced)
        0: force in_ready = 1'bx;
        1: force out_valid = 1'bx;
        2: force out_last = 1'bx;
        3: force irq = 1'bx;
        4: force s_axi_awready = 1'bx;
        5: force s_axi_wready = 1'bx;
        6: force s_axi_bvalid = 1'bx;
        7: force s_axi_arready = 1'bx;
        default: force s_axi_rvalid = 1'bx;
      endcase
    end

    // Hold the inputs idle
    for (int step = 0; step < IDLE_CYCLES; step++) begin
      @(negedge clk);
      check_controls();
      if (step == SETTLE_CYCLES) begin
        $display("reset_sim: cycle %0d: outputs after the release %b", cycle, controls);
      end
      if (step % 50 == 49) begin
        $display("reset_sim: %0d of %0d idle cycles, %0d unknown samples", step + 1, IDLE_CYCLES, unknown_samples);
      end
    end

    // Report
    for (int k = 0; k < CONTROLS; k++) begin
      $display("CONTROL %s %0d", names[k], unknown_count[k]);
    end
    $display("reset_sim: outputs at the end %b", controls);
    $display("reset_sim: done at cycle %0d", cycle);
    $dumpfile("reset_sim_state.vcd");
    $dumpvars(1, dut);
    #(PERIOD_NS / 4.0);
    $finish;
  end

endmodule
