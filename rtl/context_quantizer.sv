// Context index and sign of the slot in P1, with all terms but those of Ra formed in the cycles before.
module context_quantizer (
  input  logic       clk,
  input  logic       start,     // clear, when slots 0 and 1 have had no earlier stage
  input  logic [7:0] early_rb,  // neighbours of the slot three ahead of P1
  input  logic [7:0] early_rc,
  input  logic [7:0] early_rd,
  input  logic [7:0] ra,        // Ra of the slot in P1
  output logic [8:0] context_index,
  output logic       negative,
  output logic       ra_above_rc,
  output logic       ra_below_rc
);

  function automatic logic signed [3:0] quantize(input logic signed [8:0] gradient);
    if      (gradient <= -9'sd21) return -4'sd4;
    else if (gradient <= -9'sd7)  return -4'sd3;
    else if (gradient <= -9'sd3)  return -4'sd2;
    else if (gradient <  9'sd0)   return -4'sd1;
    else if (gradient == 9'sd0)   return 4'sd0;
    else if (gradient <  9'sd3)   return 4'sd1;
    else if (gradient <  9'sd7)   return 4'sd2;
    else if (gradient <  9'sd21)  return 4'sd3;
    else                          return 4'sd4;
  endfunction

  // Q3 is -4 + j for the first j at which Ra < Rc + OFFSET[j], and 4 if there is none
  localparam logic signed [9:0] OFFSET [8] = '{10'sd21, 10'sd7, 10'sd3, 10'sd1, 10'sd0, -10'sd2, -10'sd6, -10'sd20};

  // TWO CYCLES AHEAD
  // Slots 0 and 1 are in the top row, where every neighbour is 0
  logic signed [3:0] q1, q2;
  logic [7:0]        ahead_rc;

  always_ff @(posedge clk) begin
    q1       <= start ? 4'sd0 : quantize($signed({1'b0, early_rd}) - $signed({1'b0, early_rb}));
    q2       <= start ? 4'sd0 : quantize($signed({1'b0, early_rb}) - $signed({1'b0, early_rc}));
    ahead_rc <= start ? 8'd0 : early_rc;
  end

  // ONE CYCLE AHEAD
  // With Q = 81 Q1 + 9 Q2 + Q3, the first non-zero of the three has the sign of Q
  // (81 > 9 * 4 + 4 and 9 > 4), so the merged index is abs(Q) and SIGN is that of Q.
  // Both are looked up here for each of the nine values of Q3.
  logic [8:0]        table_index [9];
  logic [8:0]        table_negative;
  logic [8:0]        candidate_index [9];
  logic [8:0]        candidate_negative;
  logic signed [9:0] threshold [8];

  always_comb begin
    for (int j = 0; j < 9; j++) table_index[j] = '0;
    table_negative = '0;
    for (int v1 = -4; v1 <= 4; v1++) begin
      for (int v2 = -4; v2 <= 4; v2++) begin
        if (q1 == 4'(v1) && q2 == 4'(v2)) begin
          for (int j = 0; j < 9; j++) begin
            table_index[j]    = table_index[j] | 9'((81 * v1 + 9 * v2 + j - 4 < 0) ? -(81 * v1 + 9 * v2 + j - 4)
                                                                                    : 81 * v1 + 9 * v2 + j - 4);
            table_negative[j] = table_negative[j] | (81 * v1 + 9 * v2 + j - 4 < 0);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 9; j++) begin
      candidate_index[j]    <= start ? 9'((j < 4) ? 4 - j : j - 4) : table_index[j];
      candidate_negative[j] <= start ? (j < 4) : table_negative[j];
    end
    for (int j = 0; j < 8; j++) threshold[j] <= start ? OFFSET[j] : $signed({2'b00, ahead_rc}) + OFFSET[j];
  end

  // P1 SELECT
  logic [7:0] at_least;
  logic [8:0] select;

  always_comb begin
    for (int j = 0; j < 8; j++) at_least[j] = $signed({2'b00, ra}) >= threshold[j];
    select[0] = at_least[0];
    for (int j = 1; j < 8; j++) select[j] = at_least[j] & ~at_least[j-1];
    select[8] = ~at_least[7];
  end

  always_comb begin
    context_index = '0;
    negative      = 1'b0;
    for (int j = 0; j < 9; j++) begin
      context_index = context_index | (select[j] ? candidate_index[j] : 9'd0);
      negative      = negative | (select[j] & candidate_negative[j]);
    end
  end

  assign ra_above_rc = at_least[3];
  assign ra_below_rc = ~at_least[4];

endmodule
