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

  always_comb begin
    for (int z = 0; z < 3; z++) sum_by_zeros[z] = ptr + 7'(z) + 7'd1 + {4'b0000, k};
    sum_by_zeros[3] = ptr + 7'd12;
  end

  assign code_ready = error_run |
                      (~drop & word_valid[0] & (word_valid[1] | word_last[0] | ptr <= 7'd52));

  // CONSUMPTION
  // The outcome is worked out for each leading-zero count beside the extraction, and the
  // count only selects it, so the word shift is not held up behind the pointer sums.
  typedef struct packed {
    logic       bad_code;   // four zeros, M above 255 (z = 2 with k = 7), or past the chunk's last bit
    logic [1:0] pops;
    logic [6:0] ptr;
    logic       drop;
    logic       error_run;
  } outcome_t;

  outcome_t outcome_by_zeros [5];
  outcome_t outcome;

  always_comb begin
    for (int z = 0; z < 5; z++) begin
      outcome_t result;
      logic     reach, pass;
      reach = (z < 4) && (sum_by_zeros[z % 4] >= 7'd64);
      pass  = (z < 4) && (sum_by_zeros[z % 4] > 7'd64);

      result.bad_code  = (z == 4) | (z == 2 && k == 3'd7) | (word_last[0] & pass);
      result.pops      = 2'd0;
      result.ptr       = ptr;
      result.drop      = drop;
      result.error_run = error_run;

      if (step) begin
        if (error_run) begin
          if (chunk_end) result.error_run = 1'b0;
        end else if (result.bad_code) begin
          result.pops      = 2'd1;
          result.ptr       = '0;
          result.drop      = ~word_last[0];
          result.error_run = ~chunk_end;
        end else if (chunk_end) begin
          result.ptr = '0;
          if (pass) begin
            result.pops = 2'd2;
            result.drop = ~word_last[1];
          end else begin
            result.pops = 2'd1;
            result.drop = ~word_last[0];
          end
        end else if (reach && !word_last[0]) begin
          result.pops = 2'd1;
          result.ptr  = sum_by_zeros[z % 4] - 7'd64;
        end else begin
          result.ptr = sum_by_zeros[z % 4];
        end
      end

      // Padding words and the words after an error leave one per cycle
      if (drop && word_valid[0] && result.pops == 2'd0) begin
        result.pops = 2'd1;
        result.ptr  = '0;
        if (word_last[0]) result.drop = 1'b0;
      end

      outcome_by_zeros[z] = result;
    end
  end

  assign outcome = outcome_by_zeros[zeros];

  logic       bad_code;
  logic [1:0] pops;
  logic [6:0] ptr_next;
  logic       drop_next;
  logic       error_run_next;

  assign bad_code       = outcome.bad_code;
  assign pops           = outcome.pops;
  assign ptr_next       = outcome.ptr;
  assign drop_next      = outcome.drop;
  assign error_run_next = outcome.error_run;

  assign mapped = (error_run | bad_code) ? 8'd0 : value;

  // REFILL
  logic [2:0]  valid_next;

  assign head_pop = head_valid & ~word_valid[2];

  // As for the words, the valid bits are formed for each count of pops before the count is known
  logic [2:0] valid_by_pops [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      logic [2:0] shifted;
      shifted = word_valid >> p;
      valid_by_pops[p] = shifted | {head_pop & ~shifted[2] & shifted[1],
                                    head_pop & ~shifted[1] & shifted[0],
                                    head_pop & ~shifted[0]};
    end
  end

  assign valid_next = valid_by_pops[pops];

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

  // The next value of each word is formed for every count of pops from registered state, so the
  // count only selects. A word that stays empty may take the head's data without effect.
  logic [64:0] stay [3];
  logic [64:0] move_one [3];
  logic [64:0] move_two [3];
  logic [64:0] head_word;

  assign head_word = {head_last, head_data};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      stay[i]     = word_valid[i] ? {word_last[i], word_data[i]} : head_word;
      move_one[i] = head_word;
      move_two[i] = head_word;
    end
    move_one[0] = word_valid[1] ? {word_last[1], word_data[1]} : head_word;
    move_one[1] = word_valid[2] ? {word_last[2], word_data[2]} : head_word;
    move_two[0] = word_valid[2] ? {word_last[2], word_data[2]} : head_word;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      case (pops)
        2'd0:    {word_last[i], word_data[i]} <= stay[i];
        2'd1:    {word_last[i], word_data[i]} <= move_one[i];
        default: {word_last[i], word_data[i]} <= move_two[i];
      endcase
    end
  end

  // Two words leave only when the finished code ended inside the second one
  always_ff @(posedge clk) begin
    if (!rst && pops == 2'd2) assert (word_valid[1]);
  end

endmodule
