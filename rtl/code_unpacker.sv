// Bit window over the chunk words, Golomb code extraction and chunk error handling.
module code_unpacker (
  input  logic        clk,
  input  logic        rst,

  // chunk FIFO head
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_last,
  output logic        head_pop,

  // slot in P3
  input  logic        chunk_end,
  input  logic [2:0]  k,
  input  logic        step,

  output logic        code_ready,
  output logic [7:0]  mapped,
  output logic        code_error
);

  // WINDOW STATE
  // Three words: the code lies in the first two, and the third is refilled from
  // registered state alone, so the late pop decision never reaches the FIFO.
  logic [2:0]  word_valid;
  logic [2:0]  word_last;
  logic [63:0] word_data [3];
  logic [6:0]  ptr;          // bits of word 0 already used, 64 only on a chunk's last word
  logic        drop;         // discarding the remaining words of a chunk
  logic        error_run;    // rest of the chunk decodes with M = 0

  // CODE EXTRACTION
  logic [127:0] window;
  logic [11:0]  bits;
  logic [2:0]   zeros;
  logic [7:0]   low;
  logic [7:0]   value;

  assign window = {word_data[0], word_data[1]};
  assign bits   = window[7'd127 - {1'b0, ptr[5:0]} -: 12];

  always_comb begin
    if      (bits[11]) zeros = 3'd0;
    else if (bits[10]) zeros = 3'd1;
    else if (bits[9])  zeros = 3'd2;
    else if (bits[8])  zeros = 3'd3;
    else               zeros = 3'd4;
  end

  assign low   = 8'(11'(bits[10:0] << zeros) >> (4'd11 - {1'b0, k}));
  assign value = (zeros == 3'd3) ? bits[7:0] : ((8'(zeros) << k) | low);

  // CODE LENGTH
  // The pointer sums for every possible prefix are formed beside the extraction,
  // and the leading-zero count only selects among them, to keep the loop short.
  logic [6:0] sum_by_zeros [4];
  logic [6:0] ptr_sum;

  always_comb begin
    for (int z = 0; z < 3; z++) sum_by_zeros[z] = ptr + 7'(z) + 7'd1 + {4'b0000, k};
    sum_by_zeros[3] = ptr + 7'd12;
  end

  assign ptr_sum = sum_by_zeros[zeros[1:0]];

  // Four zeros, M above 255 (only z = 2 with k = 7), or a code past the chunk's last bit
  logic bad_code;

  assign bad_code = zeros[2] | (zeros == 3'd2 & k == 3'd7) | (word_last[0] & ptr_sum > 7'd64);

  assign code_ready = error_run |
                      (~drop & word_valid[0] & (word_valid[1] | word_last[0] | ptr <= 7'd52));

  assign mapped = (error_run | bad_code) ? 8'd0 : value;

  // CONSUMPTION
  logic [1:0] pops;
  logic [6:0] ptr_next;
  logic       drop_next;
  logic       error_run_next;

  always_comb begin
    pops           = 2'd0;
    ptr_next       = ptr;
    drop_next      = drop;
    error_run_next = error_run;

    if (step) begin
      if (error_run) begin
        if (chunk_end) error_run_next = 1'b0;
      end else if (bad_code) begin
        pops           = 2'd1;
        ptr_next       = '0;
        drop_next      = ~word_last[0];
        error_run_next = ~chunk_end;
      end else if (chunk_end) begin
        ptr_next = '0;
        if (ptr_sum > 7'd64) begin
          pops      = 2'd2;
          drop_next = ~word_last[1];
        end else begin
          pops      = 2'd1;
          drop_next = ~word_last[0];
        end
      end else if (ptr_sum >= 7'd64 && !word_last[0]) begin
        pops     = 2'd1;
        ptr_next = ptr_sum - 7'd64;
      end else begin
        ptr_next = ptr_sum;
      end
    end

    // Padding words and the words after an error leave one per cycle
    if (drop && word_valid[0] && pops == 2'd0) begin
      pops     = 2'd1;
      ptr_next = '0;
      if (word_last[0]) drop_next = 1'b0;
    end
  end

  // REFILL
  logic [2:0]  shifted_valid;
  logic [2:0]  valid_next;
  logic [2:0]  take_head;

  assign head_pop = head_valid & ~word_valid[2];

  assign shifted_valid = word_valid >> pops;
  assign take_head[0]  = head_pop & ~shifted_valid[0];
  assign take_head[1]  = head_pop & ~shifted_valid[1] & shifted_valid[0];
  assign take_head[2]  = head_pop & ~shifted_valid[2] & shifted_valid[1];
  assign valid_next    = shifted_valid | take_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= '0;
      ptr        <= '0;
      drop       <= 1'b0;
      error_run  <= 1'b0;
      code_error <= 1'b0;
    end else begin
      word_valid <= valid_next;
      ptr        <= ptr_next;
      drop       <= drop_next;
      error_run  <= error_run_next;
      code_error <= step & ~error_run & bad_code;
    end
  end

  always_ff @(posedge clk) begin
    if (take_head[0])       {word_last[0], word_data[0]} <= {head_last, head_data};
    else if (pops == 2'd1)  {word_last[0], word_data[0]} <= {word_last[1], word_data[1]};
    else if (pops == 2'd2)  {word_last[0], word_data[0]} <= {word_last[2], word_data[2]};

    if (take_head[1])       {word_last[1], word_data[1]} <= {head_last, head_data};
    else if (pops == 2'd1)  {word_last[1], word_data[1]} <= {word_last[2], word_data[2]};

    if (take_head[2])       {word_last[2], word_data[2]} <= {head_last, head_data};
  end

  // Two words leave only when the finished code ended inside the second one
  always_ff @(posedge clk) begin
    if (!rst && pops == 2'd2) assert (word_valid[1]);
  end

endmodule
