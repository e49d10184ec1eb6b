module sts_refine_stream (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        word_take,

  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  output logic        frame_done
);

  // res_ready reaches only the registers below. The word source sees
  // skid_valid, a register, so a word that arrives while the output stalls
  // is kept in the skid register.
  logic        output_free;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;

  assign output_free = !res_valid | res_ready;
  assign word_take   = word_valid & !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      res_data   <= '0;
      res_last   <= 1'b0;
      skid_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= res_valid & res_ready & res_last;
      if (output_free) begin
        res_valid  <= skid_valid | word_take;
        skid_valid <= 1'b0;
        if (skid_valid) begin
          res_data <= skid_data;
          res_last <= skid_last;
        end else if (word_take) begin
          res_data <= word_data;
          res_last <= word_last;
        end
      end else if (word_take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free & word_take) begin
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

endmodule
