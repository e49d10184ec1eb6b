module sts_regif (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_req,
  output logic        core_we,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // request pin register
  logic req_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  // core handshake
  logic ack_sync;
  logic start;
  logic read_done;

  sts_sync u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  assign start     = req_in & ~core_req & ~ack_sync;
  assign read_done = core_req & ack_sync & ~reg_ack & ~core_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_req <= 1'b0;
      reg_ack  <= 1'b0;
    end else begin
      core_req <= start | (core_req & req_in);
      reg_ack  <= req_in & (reg_ack | (core_req & ack_sync));
    end
  end

  // access payload
  // These flops take the pins directly and load only in the cycle that raises
  // core_req, so neither a reset here nor the host can change them under a transfer.
  logic payload_clk;

  sts_clock_gate u_gate_payload (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    core_we    <= reg_we;
    core_addr  <= reg_addr;
    core_wdata <= reg_wdata;
  end

  // read data
  logic rdata_clk;

  sts_clock_gate u_gate_rdata (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
