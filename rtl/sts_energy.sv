module sts_energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tap_valid,
  input  logic [4:0]  tap_index,
  input  logic [19:0] tap_i,
  input  logic [19:0] tap_q,
  input  logic [3:0]  shift,
  input  logic        cir_write,
  input  logic [2:0]  cir_slot,
  output logic        sc_valid,
  output logic [4:0]  sc_index,
  output logic [31:0] sc_data,
  output logic [35:0] metric,
  output logic        metric_valid,
  input  logic        copy_req,
  input  logic [7:0]  copy_addr,
  input  logic        dbg_req,
  input  logic [7:0]  dbg_addr,
  output logic [31:0] rd_data
);

  function automatic logic [15:0] scale(
    input logic [19:0] value,
    input logic [3:0]  amount
  );
    logic [19:0] shifted;
    logic        over_plus;
    logic        over_minus;
    shifted = signed'(value) >>> amount;
    over_plus = ~shifted[19] & (|shifted[18:15]);
    over_minus = shifted[19] & ~((&shifted[18:15]) & (|shifted[14:0]));
    if (over_plus)
      scale = 16'h7fff;
    else if (over_minus)
      scale = 16'h8001;
    else
      scale = shifted[15:0];
  endfunction

  // energy clock
  logic square_valid;
  logic energy_valid;
  logic mem_enable;
  logic mem_write;
  logic read_capture;
  logic gate_enable;
  logic gclk;

  assign gate_enable = tap_valid | copy_req | dbg_req | sc_valid | square_valid | energy_valid | metric_valid | mem_enable | read_capture;

  sts_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // scaling and saturation
  always_ff @(posedge gclk) begin
    sc_data <= {scale(tap_i, shift), scale(tap_q, shift)};
    sc_index <= tap_index;
  end

  // tap energy
  // Each square is split at bit 8, s*s = h*h*2^16 + h*l*2^9 + l*l, so that the
  // partial products and their sum fall into separate stages.
  logic [1:0][14:0] high_square;
  logic [1:0][16:0] cross_term;
  logic [1:0][15:0] low_square;
  logic             square_first;
  logic             square_last;
  logic [30:0]      energy;
  logic             energy_first;
  logic             energy_last;

  for (genvar part = 0; part < 2; part++) begin : g_square
    logic signed [16:0] high;
    logic signed [16:0] low;
    logic        [14:0] high_product;
    logic signed [16:0] cross_product;
    logic        [15:0] low_product;

    assign high = 17'(signed'(sc_data[16 * part + 15 : 16 * part + 8]));
    assign low = {9'd0, sc_data[16 * part + 7 : 16 * part]};
    assign high_product = 15'(high * high);
    assign cross_product = high * low;
    assign low_product = sc_data[16 * part + 7 : 16 * part] * sc_data[16 * part + 7 : 16 * part];

    always_ff @(posedge gclk) begin
      high_square[part] <= high_product;
      cross_term[part] <= cross_product;
      low_square[part] <= low_product;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      energy_valid <= 1'b0;
      energy_first <= 1'b0;
      energy_last <= 1'b0;
      energy <= 31'd0;
      metric <= 36'd0;
      metric_valid <= 1'b0;
    end else begin
      square_valid <= sc_valid;
      square_first <= sc_valid & (sc_index == 5'd0);
      square_last <= sc_valid & (sc_index == 5'd31);
      energy_valid <= square_valid;
      energy_first <= square_first;
      energy_last <= square_last;
      energy <= {31{square_valid}} & ({high_square[0], low_square[0]} + {high_square[1], low_square[1]}
                                       + {{5{cross_term[0][16]}}, cross_term[0], 9'd0} + {{5{cross_term[1][16]}}, cross_term[1], 9'd0});
      metric <= (energy_first ? 36'd0 : metric) + {5'd0, energy};
      metric_valid <= energy_last;
    end
  end

  // CIR memory
  logic       tap_first;
  logic       write_hold;
  logic [2:0] slot_hold;
  logic       write_now;
  logic [2:0] slot_now;
  logic [7:0] mem_addr;
  logic [31:0] mem_data;

  assign tap_first = tap_valid & (tap_index == 5'd0);
  assign write_now = tap_valid & (tap_first ? cir_write : write_hold);
  assign slot_now = tap_first ? cir_slot : slot_hold;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sc_valid <= 1'b0;
      write_hold <= 1'b0;
      slot_hold <= 3'd0;
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      sc_valid <= tap_valid;
      if (tap_first) begin
        write_hold <= cir_write;
        slot_hold <= cir_slot;
      end
      mem_enable <= write_now | copy_req | dbg_req;
      mem_write <= write_now;
      read_capture <= mem_enable & ~mem_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_now)
      mem_addr <= {slot_now, tap_index};
    else if (copy_req)
      mem_addr <= copy_addr;
    else
      mem_addr <= dbg_addr;
  end

  sts_sram_cir u_sram (
    .clk  (gclk),
    .men  (mem_enable),
    .wen  (mem_write),
    .addr (mem_addr),
    .din  (sc_data),
    .dout (mem_data)
  );

  // The macro holds its read data through writes, so the capture register runs on
  // every energy clock and still holds the last read until the next request.
  always_ff @(posedge gclk) begin
    rd_data <= mem_data;
  end

endmodule
