module sts_bank (
  input  logic        clk_sample,
  input  logic        clk_core,
  input  logic        rst_sample_n,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // port a write registers
  logic        write;
  logic [8:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      write <= 1'b0;
    end else begin
      write <= wr_en;
    end
  end

  always_ff @(posedge clk_sample) begin
    write_addr <= wr_addr;
    write_data <= wr_data;
  end

  // port b address register
  logic       read;
  logic [8:0] read_addr;
  logic       capture_pending;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read            <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      read            <= rd_en;
      capture_pending <= read;
    end
  end

  always_ff @(posedge clk_core) begin
    read_addr <= rd_addr;
  end

  // read clock for the macro and the capture register
  logic read_clk;

  sts_clock_gate u_gate (
    .clk     (clk_core),
    .enable  (read | capture_pending),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // capture register
  // the edge that starts a read also clocks this register. B_DOUT still holds
  // the previous read then, so the register keeps its value.
  logic [31:0] read_data;

  always_ff @(posedge read_clk) begin
    rd_data <= read_data;
  end

  // macro
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk_sample),
    .A_MEN       (write),
    .A_WEN       (write),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    // verilator lint_off PINCONNECTEMPTY
    .A_DOUT      (),
    // verilator lint_on PINCONNECTEMPTY
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (read_clk),
    .B_MEN       (read),
    .B_WEN       (1'b0),
    .B_REN       (read),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
