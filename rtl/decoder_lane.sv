// Decoder lane: four interleaved tiles through a four-stage JPEG-LS regular-mode pipeline.
module decoder_lane #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0          // instance number, no effect on the logic
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  output logic        word_ready,

  input  logic        start_valid,
  output logic        start_ready,

  output logic        pix_valid,
  output logic [7:0]  pix_data,
  output logic [1:0]  pix_tile,
  output logic [7:0]  pix_index,
  input  logic        pix_ready,

  output logic        code_error,
  output logic        busy
);

  localparam logic [31:0] INITIAL_WORD = 32'h0000_0004;   // A = 4, B = 0, C = 0, N = 1
  localparam int          CONTEXTS     = 365;

  // PIPELINE REGISTERS
  logic              p1_valid, p2_valid, p3_valid, p4_valid, w_valid;
  logic [9:0]        p1_slot, p2_slot, p3_slot, p4_slot, w_slot;
  logic [8:0]        p2_context, p3_context, p4_context, w_context;
  logic              p2_negative, p3_negative, p4_negative;
  logic [7:0]        p2_median, p3_median;
  logic [31:0]       p2_other_word;
  logic              p2_bypass;
  logic [31:0]       p3_word, w_word;
  logic [2:0]        p3_k;
  logic [7:0]        p4_prediction;
  logic [7:0]        p4_mapped;
  logic              p4_special;
  logic [7:0]        line [64];      // reconstructed pixels, line[0] is P4's output
  logic [7:0]        ra, rb;         // neighbours of the slot in P1
  logic [7:0]        first_column [4];
  logic [CONTEXTS-1:0] context_seen;

  // LANE CONTROL
  logic gated_clk;
  logic gate_enable;
  logic start_pending;
  logic pipe_empty;
  logic clear;
  logic code_ready;
  logic code_wait;
  logic output_wait;
  logic advance;
  logic step;

  assign pipe_empty  = ~(p1_valid | p2_valid | p3_valid | p4_valid | w_valid);
  assign clear       = start_pending & pipe_empty;
  assign code_wait   = p3_valid & ~code_ready;
  assign output_wait = w_valid & ~pix_ready;
  assign advance     = ~code_wait & ~output_wait;

  // Reset is left out of step, because it overrides the unpacker's state anyway and arrives late
  // from the pin in test mode
  assign step        = advance & p3_valid;
  assign gate_enable = rst | clear | (~pipe_empty & advance);

  assign start_ready = ~start_pending;
  assign busy        = start_pending | ~pipe_empty;

  always_ff @(posedge clk) begin
    if (rst)              start_pending <= 1'b0;
    else if (clear)       start_pending <= 1'b0;
    else if (start_valid) start_pending <= 1'b1;
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CHUNK WORDS
  logic        head_valid, head_last, head_pop;
  logic [63:0] head_data;
  logic [7:0]  mapped;

  chunk_fifo #(.DEPTH(12)) u_chunk_fifo (
    .clk        (clk),
    .rst        (rst),
    .push_valid (word_valid),
    .push_data  (word_data),
    .push_last  (word_last),
    .push_ready (word_ready),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last)
  );

  code_unpacker u_code_unpacker (
    .clk        (clk),
    .rst        (rst),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .head_pop   (head_pop),
    .chunk_end  (p3_slot[4:0] == 5'd31),
    .k          (p3_k),
    .step       (step),
    .code_ready (code_ready),
    .mapped     (mapped),
    .code_error (code_error)
  );

  // SLOT SEQUENCE
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      w_valid  <= 1'b0;
      p1_slot  <= '0;
    end else begin
      if (clear)                               p1_valid <= 1'b1;
      else if (p1_valid && p1_slot == 10'd1023) p1_valid <= 1'b0;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      w_valid  <= p4_valid;
      if (clear)         p1_slot <= '0;
      else if (p1_valid) p1_slot <= p1_slot + 10'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    p2_slot <= p1_slot;
    p3_slot <= p2_slot;
    p4_slot <= p3_slot;
    w_slot  <= p4_slot;
  end

  // P1 NEIGHBOURS
  // Rb, Rc and Rd are taken from the line three cycles ahead of P1, so that the terms without
  // Ra can be formed in the two cycles between. The line has moved two places by then.
  logic [9:0] early_slot;
  logic       early_zero;
  logic [3:0] early_column;
  logic [7:0] early_b, early_c, early_d;
  logic [7:0] ahead_b;
  logic [7:0] ahead_b_minus_c;
  logic       ahead_c_at_least_b, ahead_c_at_most_b;
  logic [3:0] next_column;
  logic [7:0] next_b;
  logic [7:0] pixel;

  // In the cycle of clear the slot three ahead is slot 2, in the top row
  assign early_slot   = p1_slot + 10'd3;
  assign early_zero   = clear | (early_slot[9:6] == 4'd0);
  assign early_column = early_slot[5:2];

  always_ff @(posedge gated_clk) begin
    if (early_zero)                 early_b <= 8'd0;
    else                            early_b <= line[57];
    if (early_zero)                 early_d <= 8'd0;
    else if (early_column == 4'd15) early_d <= line[57];
    else                            early_d <= line[53];
    if (early_zero)                 early_c <= 8'd0;
    else if (early_column == 4'd0)  early_c <= first_column[early_slot[1:0]];
    else                            early_c <= line[61];
  end

  // Slot 1 has no cycle three ahead in its group, and slot 0 none two ahead. Both are in the
  // top row, where every neighbour is 0.
  always_ff @(posedge gated_clk) begin
    ahead_b            <= clear ? 8'd0 : early_b;
    ahead_b_minus_c    <= clear ? 8'd0 : early_b - early_c;
    ahead_c_at_least_b <= clear | (early_c >= early_b);
    ahead_c_at_most_b  <= clear | (early_c <= early_b);
  end

  assign next_column = clear ? 4'd0 : 4'((p1_slot + 10'd1) >> 2);
  assign next_b      = clear ? 8'd0 : ahead_b;

  always_ff @(posedge gated_clk) begin
    rb <= next_b;
    ra <= (next_column == 4'd0) ? next_b : pixel;
  end

  // Row r - 1 at column 0 is kept per tile, since it becomes Rc at column 0 of the next row
  always_ff @(posedge gated_clk) begin
    if (p1_valid && p1_slot[5:2] == 4'd0) first_column[p1_slot[1:0]] <= rb;
  end

  // P1 CONTEXT AND PREDICTION
  logic [8:0] context_index;
  logic       negative;
  logic       ra_above_rc, ra_below_rc;
  logic [7:0] b_minus_c;
  logic       c_at_least_b, c_at_most_b;
  logic [7:0] median;
  logic       bypass_hit;

  context_quantizer u_context_quantizer (
    .clk           (gated_clk),
    .start         (clear),
    .early_rb      (early_b),
    .early_rc      (early_c),
    .early_rd      (early_d),
    .ra            (ra),
    .context_index (context_index),
    .negative      (negative),
    .ra_above_rc   (ra_above_rc),
    .ra_below_rc   (ra_below_rc)
  );

  // Median terms without Ra
  always_ff @(posedge gated_clk) begin
    b_minus_c    <= clear ? 8'd0 : ahead_b_minus_c;
    c_at_least_b <= clear | ahead_c_at_least_b;
    c_at_most_b  <= clear | ahead_c_at_most_b;
  end

  always_comb begin
    if (!ra_above_rc && c_at_least_b)     median = (ra < rb) ? ra : rb;
    else if (!ra_below_rc && c_at_most_b) median = (ra > rb) ? ra : rb;
    else                                  median = ra + b_minus_c;
  end

  assign bypass_hit = w_valid & (w_context == context_index);

  // The write register moves on at this edge, so its word is copied here and not read in P2
  always_ff @(posedge gated_clk) begin
    p2_context    <= context_index;
    p2_negative   <= negative;
    p2_median     <= median;
    p2_other_word <= bypass_hit ? w_word : INITIAL_WORD;
    p2_bypass     <= bypass_hit;
  end

  // STATISTICS MEMORY
  logic [31:0] read_word;

  sram_512x32 u_statistics (
    .write_clk  (gated_clk),
    .write_en   (w_valid),
    .write_addr (w_context),
    .write_data (w_word),
    .read_clk   (gated_clk),
    .read_en    (p1_valid),
    .read_addr  (context_index),
    .read_data  (read_word)
  );

  always_ff @(posedge gated_clk) begin
    if (rst || clear) context_seen <= '0;
    else if (w_valid) context_seen[w_context] <= 1'b1;
  end

  // P2 STATISTICS
  // Least k with N << k >= A, held at 7. That is the least k with (A - 1) >> k <= N - 1, or 0
  // for A = 0, so the read data meets no incrementer and only 5-bit compares. A - 1 is formed
  // bit by bit from the zero tests of the lower bits, to keep a borrow chain off the read path.
  function automatic logic [2:0] golomb_k(input logic [12:0] a, input logic [4:0] count_less_one);
    logic [13:0] lower_zero;
    logic [12:0] less_one;
    logic [6:0]  fits;
    for (int i = 0; i <= 13; i++) lower_zero[i] = (14'(a) & ((14'd1 << i) - 14'd1)) == 14'd0;
    for (int i = 0; i < 13; i++)  less_one[i] = a[i] ^ lower_zero[i];
    for (int j = 0; j < 7; j++)   fits[j] = lower_zero[13] | ((less_one >> j) <= 13'(count_less_one));
    golomb_k = 3'd7;
    for (int j = 6; j >= 0; j--) begin
      if (fits[j]) golomb_k = 3'(j);
    end
  endfunction

  // The valid bit is looked up in P2 from registered values, so it is ready long before the
  // read data. The write of slot n - 4 that lands at the P1 to P2 edge is covered by the bypass.
  logic seen;
  logic use_memory;

  assign seen = context_seen[p2_context];

  assign use_memory = ~p2_bypass & seen;

  logic [31:0] word;
  logic [2:0]  k;

  assign word = use_memory ? read_word : p2_other_word;
  assign k    = use_memory ? golomb_k(read_word[12:0], read_word[31:27])
                           : golomb_k(p2_other_word[12:0], p2_other_word[31:27]);

  always_ff @(posedge gated_clk) begin
    p3_context  <= p2_context;
    p3_negative <= p2_negative;
    p3_median   <= p2_median;
    p3_word     <= word;
    p3_k        <= k;
  end

  // P3 RESIDUAL
  logic signed [7:0] c_value;
  logic signed [5:0] b_value;
  logic signed [9:0] corrected;
  logic [7:0]        prediction;
  logic signed [7:0] bias_sum;
  logic              special;

  assign c_value   = p3_word[26:19];
  assign b_value   = p3_word[18:13];
  assign corrected = $signed({2'b00, p3_median}) + (p3_negative ? -10'(c_value) : 10'(c_value));

  always_comb begin
    if (corrected < 10'sd0)        prediction = 8'd0;
    else if (corrected > 10'sd255) prediction = 8'd255;
    else                           prediction = corrected[7:0];
  end

  // 2B + N <= 0 selects the other error mapping when k = 0
  assign bias_sum = 8'(b_value) * 8'sd2 + $signed({3'b000, p3_word[31:27]}) + 8'sd1;
  assign special  = (p3_k == 3'd0) & (bias_sum <= 8'sd0);

  always_ff @(posedge gated_clk) begin
    p4_context    <= p3_context;
    p4_negative   <= p3_negative;
    p4_prediction <= prediction;
    p4_mapped     <= mapped;
    p4_special    <= special;
  end

  // P4 RECONSTRUCT
  logic signed [7:0] errval;
  logic [31:0]       updated_word;

  assign errval = (p4_mapped[0] ^ p4_special) ? ~{1'b0, p4_mapped[7:1]} : {1'b0, p4_mapped[7:1]};
  assign pixel  = p4_negative ? p4_prediction - errval : p4_prediction + errval;

  statistics_update u_statistics_update (
    .clk       (gated_clk),
    .next_word (p3_word),
    .errval    (errval),
    .word_out  (updated_word)
  );

  // The line moves one place per slot, which holds only because a group has no bubbles
  always_ff @(posedge gated_clk) begin
    line[0] <= pixel;
    for (int i = 63; i > 0; i--) line[i] <= line[i-1];
  end

  always_ff @(posedge gated_clk) begin
    w_context <= p4_context;
    w_word    <= updated_word;
  end

  // OUTPUT
  // A pixel leaves only on a lane step, so pix_valid falls while P3 waits for code bits
  assign pix_valid = w_valid & ~code_wait;
  assign pix_data  = line[0];
  assign pix_tile  = w_slot[1:0];
  assign pix_index = w_slot[9:2];

  // PIPELINE INVARIANTS
  // Inside a group every stage holds the slot after the one ahead of it
  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      if (p2_valid && p2_slot != 10'd1023) assert (p1_valid && p1_slot == p2_slot + 10'd1);
      if (p3_valid && p3_slot != 10'd1023) assert (p2_valid && p2_slot == p3_slot + 10'd1);
      if (p4_valid && p4_slot != 10'd1023) assert (p3_valid && p3_slot == p4_slot + 10'd1);
      if (w_valid && w_slot != 10'd1023)   assert (p4_valid && p4_slot == w_slot + 10'd1);
    end
  end

endmodule
