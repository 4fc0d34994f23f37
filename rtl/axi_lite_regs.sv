// AXI4-Lite register block

module axi_lite_regs #(
  parameter int LANES = 16
) (
  input  logic         axi_clk,
  input  logic         axi_rst,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,

  output logic         enable,
  output logic [3:0]   score_shift,
  output logic [3:0]   conv_shift,

  input  logic         core_rst,
  input  logic         core_busy,
  input  logic [7:0]   core_layer,
  input  logic [3:0]   core_frames,
  input  logic         ev_stream_error,
  input  logic         ev_chunk_done,

  output logic         tbl_req,
  output logic         tbl_write,
  output logic [1:0]   tbl_table,
  output logic [7:0]   tbl_word,
  output logic [127:0] tbl_wdata,
  input  logic         tbl_ack,
  input  logic [127:0] tbl_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h524F5441;

  localparam logic [3:0] REG_ID          = 4'h0;
  localparam logic [3:0] REG_CAPABILITY  = 4'h1;
  localparam logic [3:0] REG_CTRL        = 4'h2;
  localparam logic [3:0] REG_CONFIG      = 4'h3;
  localparam logic [3:0] REG_STATUS      = 4'h4;
  localparam logic [3:0] REG_IRQ_STATUS  = 4'h5;
  localparam logic [3:0] REG_IRQ_ENABLE  = 4'h6;
  localparam logic [3:0] REG_CHUNK_COUNT = 4'h7;
  localparam logic [3:0] REG_CORE_STATUS = 4'h8;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ_ADDR,
    STATE_WRITE_ADDR,
    STATE_TABLE,
    STATE_READ_RESP,
    STATE_WRITE_RESP
  } state_t;

  state_t state;

  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_write;

  logic        ctrl_enable;
  logic [3:0]  config_score_shift;
  logic [3:0]  config_conv_shift;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [15:0] chunk_count;
  logic [31:0] staging [0:2];

  logic        arready_reg;
  logic        awready_reg;
  logic        wready_reg;
  logic        rvalid_reg;
  logic        bvalid_reg;

  // Decode the held address
  logic       addr_is_reg;
  logic       addr_is_table;
  logic [3:0] reg_index;
  logic [1:0] table_lane;

  assign reg_index     = access_addr[5:2];
  assign addr_is_reg   = (access_addr[15:6] == 10'd0) && (reg_index <= REG_CORE_STATUS);
  assign addr_is_table = (access_addr[15:14] == 2'b01);
  assign table_lane    = access_addr[3:2];

  // Name the handshake steps
  logic read_accept;
  logic write_accept;
  logic table_abort;

  assign read_accept  = (state == STATE_READ_ADDR) && s_axi_arvalid;
  assign write_accept = (state == STATE_WRITE_ADDR) && s_axi_awvalid && s_axi_wvalid;
  assign table_abort  = (state == STATE_TABLE) && core_rst;

  // Read register values
  logic        core_busy_seen;
  logic [31:0] reg_value;

  assign core_busy_seen = core_busy && !core_rst;

  always_comb begin
    reg_value = 32'd0;
    case (reg_index)
      REG_ID:          reg_value = ID_VALUE;
      REG_CAPABILITY:  reg_value[7:0] = 8'(LANES);
      REG_CTRL:        reg_value[0] = ctrl_enable;
      REG_CONFIG:      reg_value = {20'd0, config_conv_shift, 4'd0, config_score_shift};
      REG_STATUS:      reg_value[1:0] = {core_busy_seen, core_rst};
      REG_IRQ_STATUS:  reg_value[1:0] = irq_status;
      REG_IRQ_ENABLE:  reg_value[1:0] = irq_enable;
      REG_CHUNK_COUNT: reg_value[15:0] = chunk_count;
      REG_CORE_STATUS: reg_value[12:0] = {core_busy, core_frames, core_layer};
      default:         reg_value = 32'd0;
    endcase
  end

  // Classify the access
  logic core_resource;
  logic table_strobe_bad;
  logic reg_write;

  assign core_resource    = addr_is_table || (addr_is_reg && reg_index == REG_CORE_STATUS);
  assign table_strobe_bad = access_wstrb != 4'hF;
  assign reg_write        = write_accept && addr_is_reg;

  // Step the access state
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      state         <= STATE_IDLE;
      arready_reg   <= 1'b0;
      awready_reg   <= 1'b0;
      wready_reg    <= 1'b0;
      rvalid_reg    <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
      s_axi_rdata   <= 32'd0;
      bvalid_reg    <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      access_addr   <= 16'd0;
      access_wdata  <= 32'd0;
      access_wstrb  <= 4'd0;
      access_write  <= 1'b0;
      tbl_req       <= 1'b0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (s_axi_arvalid) begin
            state         <= STATE_READ_ADDR;
            arready_reg   <= 1'b1;
            access_addr   <= s_axi_araddr;
            access_write  <= 1'b0;
          end
          else if (s_axi_awvalid && s_axi_wvalid) begin
            state         <= STATE_WRITE_ADDR;
            awready_reg   <= 1'b1;
            wready_reg    <= 1'b1;
            access_addr   <= s_axi_awaddr;
            access_wdata  <= s_axi_wdata;
            access_wstrb  <= s_axi_wstrb;
            access_write  <= 1'b1;
          end
        end

        STATE_READ_ADDR: begin
          if (read_accept) begin
            arready_reg   <= 1'b0;
            if (core_resource && core_rst) begin
              state        <= STATE_READ_RESP;
              rvalid_reg   <= 1'b1;
              s_axi_rresp  <= RESP_SLVERR;
              s_axi_rdata  <= 32'd0;
            end
            else if (addr_is_table) begin
              state <= STATE_TABLE;
            end
            else begin
              state        <= STATE_READ_RESP;
              rvalid_reg   <= 1'b1;
              s_axi_rresp  <= addr_is_reg ? RESP_OKAY : RESP_SLVERR;
              s_axi_rdata  <= addr_is_reg ? reg_value : 32'd0;
            end
          end
        end

        STATE_WRITE_ADDR: begin
          if (write_accept) begin
            awready_reg   <= 1'b0;
            wready_reg    <= 1'b0;
            if (addr_is_table && !core_rst && !table_strobe_bad && table_lane == 2'd3) begin
              state <= STATE_TABLE;
            end
            else begin
              state        <= STATE_WRITE_RESP;
              bvalid_reg   <= 1'b1;
              if (!core_resource) begin
                s_axi_bresp <= addr_is_reg ? RESP_OKAY : RESP_SLVERR;
              end
              else if (core_rst || (addr_is_table && table_strobe_bad)) begin
                s_axi_bresp <= RESP_SLVERR;
              end
              else begin
                s_axi_bresp <= RESP_OKAY;
              end
            end
          end
        end

        // Raise the request only after the previous acknowledge has fallen, to keep the four phases apart.
        STATE_TABLE: begin
          if (table_abort) begin
            tbl_req <= 1'b0;
            if (access_write) begin
              state        <= STATE_WRITE_RESP;
              bvalid_reg   <= 1'b1;
              s_axi_bresp  <= RESP_SLVERR;
            end
            else begin
              state        <= STATE_READ_RESP;
              rvalid_reg   <= 1'b1;
              s_axi_rresp  <= RESP_SLVERR;
              s_axi_rdata  <= 32'd0;
            end
          end
          else if (!tbl_req) begin
            if (!tbl_ack) begin
              tbl_req <= 1'b1;
            end
          end
          else if (tbl_ack) begin
            tbl_req <= 1'b0;
            if (access_write) begin
              state        <= STATE_WRITE_RESP;
              bvalid_reg   <= 1'b1;
              s_axi_bresp  <= RESP_OKAY;
            end
            else begin
              state        <= STATE_READ_RESP;
              rvalid_reg   <= 1'b1;
              s_axi_rresp  <= RESP_OKAY;
              s_axi_rdata  <= tbl_rdata[32 * table_lane +: 32];
            end
          end
        end

        STATE_READ_RESP: begin
          if (s_axi_rready) begin
            state        <= STATE_IDLE;
            rvalid_reg   <= 1'b0;
          end
        end

        STATE_WRITE_RESP: begin
          if (s_axi_bready) begin
            state        <= STATE_IDLE;
            bvalid_reg   <= 1'b0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Hold the handshake outputs low in reset
  // The registers clear one edge after the synchronized reset arrives, so without the gate a request offered at
  // that edge would be taken in reset.
  assign s_axi_arready = arready_reg && !axi_rst;
  assign s_axi_awready = awready_reg && !axi_rst;
  assign s_axi_wready  = wready_reg && !axi_rst;
  assign s_axi_rvalid  = rvalid_reg && !axi_rst;
  assign s_axi_bvalid  = bvalid_reg && !axi_rst;

  // Write control registers
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ctrl_enable        <= 1'b0;
      config_score_shift <= 4'd3;
      config_conv_shift  <= 4'd7;
      irq_enable         <= 2'd0;
    end
    else if (reg_write) begin
      if (reg_index == REG_CTRL && access_wstrb[0]) begin
        ctrl_enable <= access_wdata[0];
      end
      if (reg_index == REG_CONFIG && access_wstrb[0]) begin
        config_score_shift <= access_wdata[3:0];
      end
      if (reg_index == REG_CONFIG && access_wstrb[1]) begin
        config_conv_shift <= access_wdata[11:8];
      end
      if (reg_index == REG_IRQ_ENABLE && access_wstrb[0]) begin
        irq_enable <= access_wdata[1:0];
      end
    end
  end

  // Collect core events
  logic [1:0] irq_clear;

  assign irq_clear = (reg_write && reg_index == REG_IRQ_STATUS && access_wstrb[0]) ? access_wdata[1:0] : 2'd0;

  // An event in the cycle of a clearing write wins, so the bit stays set.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      irq_status  <= 2'd0;
      chunk_count <= 16'd0;
    end
    else begin
      irq_status <= (irq_status & ~irq_clear) | {ev_chunk_done, ev_stream_error};
      if (ev_chunk_done) begin
        chunk_count <= chunk_count + 16'd1;
      end
    end
  end

  assign irq = |(irq_status & irq_enable) && !axi_rst;

  // Store staged table lanes
  logic staging_write;

  assign staging_write = write_accept && addr_is_table && !core_rst && !table_strobe_bad && table_lane != 2'd3;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      staging[0] <= 32'd0;
      staging[1] <= 32'd0;
      staging[2] <= 32'd0;
    end
    else if (staging_write) begin
      if (table_lane == 2'd0) begin
        staging[0] <= access_wdata;
      end
      if (table_lane == 2'd1) begin
        staging[1] <= access_wdata;
      end
      if (table_lane == 2'd2) begin
        staging[2] <= access_wdata;
      end
    end
  end

  // Drive the table request
  assign tbl_write = access_write;
  assign tbl_table = access_addr[13:12];
  assign tbl_word  = access_addr[11:4];
  assign tbl_wdata = {access_wdata, staging[2], staging[1], staging[0]};

  // Drive the core configuration
  assign enable      = ctrl_enable;
  assign score_shift = config_score_shift;
  assign conv_shift  = config_conv_shift;

endmodule
