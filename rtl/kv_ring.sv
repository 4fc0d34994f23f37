// Key or value ring

module kv_ring (
  input  logic         clk,
  input  logic         rst,

  input  logic         rd_en,
  input  logic [2:0]   rd_bank,
  input  logic [7:0]   rd_addr,
  output logic         rd_valid,
  output logic [127:0] rd_data,

  input  logic         wr_en,
  input  logic [2:0]   wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_ready
);

  logic         read_enable;
  logic [2:0]   read_bank;
  logic [7:0]   read_addr;
  logic         write_enable;
  logic [2:0]   write_bank;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         macro_valid;
  logic [7:0]   select_high;
  logic [7:0]   select_low;
  logic [127:0] selected;
  logic         capture_valid;
  logic [127:0] capture_data;
  logic [7:0]   bank_read;
  logic [7:0]   bank_write;
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [7:0]   bank_addr [8];
  logic [127:0] bank_rdata [8];

  // Let a read win over a write to the same macro
  assign wr_ready = !(rd_en && rd_bank == wr_bank);

  // Register requests at the ring
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
    end
    else begin
      read_enable  <= rd_en;
      write_enable <= wr_en && wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_bank <= rd_bank;
      read_addr <= rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en && wr_ready) begin
      write_bank <= wr_bank;
      write_addr <= wr_addr;
      write_data <= wr_data;
    end
  end

  // Decode the macro controls
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b]  = read_enable && read_bank == 3'(b);
      bank_write[b] = write_enable && write_bank == 3'(b);
      bank_ce[b]    = bank_read[b] || bank_write[b];
      bank_we[b]    = bank_write[b] && !bank_read[b];
      bank_addr[b]  = bank_read[b] ? read_addr : write_addr;
    end
  end

  // Macros
  sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data),
    .rdata (bank_rdata[3])
  );

  sram_256x128 u_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (write_data),
    .rdata (bank_rdata[4])
  );

  sram_256x128 u_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (write_data),
    .rdata (bank_rdata[5])
  );

  sram_256x128 u_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (write_data),
    .rdata (bank_rdata[6])
  );

  sram_256x128 u_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (write_data),
    .rdata (bank_rdata[7])
  );

  // Track the read through the macro cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end
    else begin
      macro_valid   <= read_enable;
      capture_valid <= macro_valid;
    end
  end

  // Select the bank and capture the word
  // The macro output arrives late in this cycle, so only the 8:1 mux sits between it and the capture register.
  // The select is one-hot and already carries the read, so the capture needs no load enable. It is kept in two
  // polarities, each driving half of the word, because synthesis merges equal copies and a single copy fans out to
  // a thousand gates across the ring row.
  always_ff @(posedge clk) begin
    if (rst) begin
      select_high <= 8'h00;
      select_low  <= 8'hFF;
    end
    else begin
      for (int b = 0; b < 8; b++) begin
        select_high[b] <= bank_read[b];
        select_low[b]  <= !bank_read[b];
      end
    end
  end

  always_comb begin
    selected = '0;
    for (int b = 0; b < 8; b++) begin
      selected[63:0]   = selected[63:0] | ({64{select_high[b]}} & bank_rdata[b][63:0]);
      selected[127:64] = selected[127:64] | ({64{!select_low[b]}} & bank_rdata[b][127:64]);
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= selected;
  end

  assign rd_valid = capture_valid;
  assign rd_data  = capture_data;

endmodule
