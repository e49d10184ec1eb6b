module sts_read (
  input  logic             clk,
  input  logic             rst_n,
  // no clock gate in this unit
  // verilator lint_off UNUSEDSIGNAL
  input  logic             scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             pass_start,
  input  logic [13:0]      pass_w0,
  input  logic [12:0]      pass_words,
  input  logic [11:0]      pass_np_m1,
  output logic [7:0]       bank_rd_en,
  output logic [7:0][8:0]  bank_rd_addr,
  input  logic [7:0][31:0] bank_rd_data,
  output logic             smp_step,
  output logic             smp_end,
  output logic [63:0]      smp_lanes,
  output logic             last_read,
  input  logic             dbg_req,
  input  logic [2:0]       dbg_bank,
  input  logic [8:0]       dbg_addr,
  output logic [31:0]      dbg_data
);

  // read sequence
  // T = floor((4*Np + 27) / 8) + 1 reduces to floor(Np/2) + 4.
  logic [11:0] pass_cycles;
  logic        reading;
  logic [11:0] reads_left;
  logic [13:0] word_next;
  logic        issue;
  logic        final_read;

  assign pass_cycles = {1'b0, pass_np_m1[11:1]} + {11'd0, pass_np_m1[0]} + 12'd4;
  assign issue       = pass_start | reading;
  assign final_read  = reading & (reads_left == 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      reads_left <= '0;
    end else if (pass_start) begin
      reading    <= 1'b1;
      reads_left <= pass_cycles;
    end else if (reading) begin
      reads_left <= reads_left - 12'd1;
      reading    <= !final_read;
    end
  end

  // words of this read
  logic [13:0] word_lo;
  logic [13:0] word_hi;
  logic        valid_lo;
  logic        valid_hi;

  assign word_lo  = pass_start ? {2'b00, pass_w0[13:2]} : word_next;
  assign word_hi  = word_lo + 14'd1;
  assign valid_lo = word_lo < {1'b0, pass_words};
  assign valid_hi = word_hi < {1'b0, pass_words};

  always_ff @(posedge clk) begin
    if (issue) begin
      word_next <= word_lo + 14'd2;
    end
  end

  // bank requests
  logic [7:0]      en_next;
  logic [7:0][8:0] addr_next;

  always_comb begin
    en_next = '0;
    for (int b = 0; b < 8; b++) begin
      if (dbg_req) begin
        addr_next[b] = dbg_addr;
      end else if (word_lo[2:0] == 3'(b)) begin
        addr_next[b] = word_lo[11:3];
      end else begin
        addr_next[b] = word_hi[11:3];
      end
    end
    if (issue) begin
      en_next[word_lo[2:0]] = valid_lo;
      en_next[word_hi[2:0]] = valid_hi;
    end
    if (dbg_req) begin
      en_next[dbg_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en <= '0;
      last_read  <= 1'b0;
    end else begin
      bank_rd_en <= en_next;
      last_read  <= final_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (en_next[b]) begin
        bank_rd_addr[b] <= addr_next[b];
      end
    end
  end

  // routing of each read to the transport register
  // route: valid hi, valid lo, bank of the lower word
  // flags: load, step, last
  logic [4:0]      route_next;
  logic [2:0]      flags_next;
  logic [2:0][4:0] route_pipe;
  logic [2:0][2:0] flag_pipe;

  assign route_next = dbg_req ? {2'b01, dbg_bank} : {valid_hi, valid_lo, word_lo[2:0]};
  assign flags_next = {issue | dbg_req, reading, final_read};

  always_ff @(posedge clk) begin
    route_pipe <= {route_pipe[1:0], route_next};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_pipe <= '0;
    end else begin
      flag_pipe <= {flag_pipe[1:0], flags_next};
    end
  end

  // select decode, aligned with the capture registers
  logic [7:0] select_lo;
  logic [7:0] select_hi;
  logic [2:0] bank_lo;
  logic       load_capture;
  logic       step_capture;
  logic       last_capture;

  assign bank_lo = route_pipe[2][2:0];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      select_lo[b] <= route_pipe[2][3] & (bank_lo == 3'(b));
      select_hi[b] <= route_pipe[2][4] & (bank_lo + 3'd1 == 3'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_capture <= 1'b0;
      step_capture <= 1'b0;
      last_capture <= 1'b0;
    end else begin
      load_capture <= flag_pipe[2][2];
      step_capture <= flag_pipe[2][1];
      last_capture <= flag_pipe[2][0];
    end
  end

  // transport register
  // a word that is not read has no select bit, so it arrives as zero
  logic [31:0] pick_lo;
  logic [31:0] pick_hi;
  logic [31:0] transport_lo;
  logic [31:0] transport_hi;
  logic        step_transport;
  logic        last_transport;

  always_comb begin
    pick_lo = '0;
    pick_hi = '0;
    for (int b = 0; b < 8; b++) begin
      pick_lo = pick_lo | ({32{select_lo[b]}} & bank_rd_data[b]);
      pick_hi = pick_hi | ({32{select_hi[b]}} & bank_rd_data[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (load_capture) begin
      transport_lo <= pick_lo;
      transport_hi <= pick_hi;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_transport <= 1'b0;
      last_transport <= 1'b0;
    end else begin
      step_transport <= step_capture;
      last_transport <= last_capture;
    end
  end

  assign dbg_data = transport_lo;

  // aligner
  logic [63:0] previous;
  logic [87:0] span;
  logic [6:0]  offset;

  assign span   = {transport_lo[23:0], previous};
  assign offset = {2'b00, pass_w0[1:0], 3'b000};

  always_ff @(posedge clk) begin
    previous  <= {transport_hi, transport_lo};
    smp_lanes <= span[offset +: 64];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_step <= 1'b0;
      smp_end  <= 1'b0;
    end else begin
      smp_step <= step_transport;
      smp_end  <= step_transport & last_transport;
    end
  end

endmodule
