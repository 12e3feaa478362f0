// Context statistics update after one decoded sample, with the terms that do not need Errval formed in P3.
module statistics_update (
  input  logic              clk,
  input  logic [31:0]       next_word,   // word of the slot that enters P4 at the next edge
  input  logic signed [7:0] errval,      // Errval of the slot in P4
  output logic [31:0]       word_out
);

  // P3 TERMS
  // B is compared and corrected against N after the sum, so each corrected value is the sum of
  // Errval and an offset known from the old word. Halving at N = 32 doubles the offsets and
  // shifts after the sum, which gives the same result as halving first.
  logic [4:0]        count_field;
  logic [5:0]        n_kept_next;
  logic signed [9:0] n_next;            // N after the increment
  logic signed [9:0] b_next;

  assign count_field = next_word[31:27];
  assign n_kept_next = (count_field == 5'd31) ? 6'd16 : {1'b0, count_field} + 6'd1;
  assign n_next      = $signed({4'd0, n_kept_next}) + 10'sd1;
  assign b_next      = 10'(signed'(next_word[18:13]));

  logic [12:0]       a_old;
  logic signed [9:0] b_old;
  logic signed [7:0] c_old;
  logic              halve;
  logic [4:0]        count_out;         // N before the increment, stored as the new N - 1
  logic signed [9:0] offset_low;        // B + N, the sum when B <= -N
  logic signed [9:0] offset_lower;      // B + 2 N, for the clamp at -N
  logic signed [9:0] offset_high;       // B - N, the sum when B > 0
  logic signed [5:0] b_floor;           // 1 - N

  always_ff @(posedge clk) begin
    a_old        <= next_word[12:0];
    b_old        <= b_next;
    c_old        <= next_word[26:19];
    halve        <= count_field == 5'd31;
    count_out    <= n_kept_next[4:0];
    offset_low   <= b_next + ((count_field == 5'd31) ? 10'sd2 * n_next : n_next);
    offset_lower <= b_next + ((count_field == 5'd31) ? 10'sd4 * n_next : 10'sd2 * n_next);
    offset_high  <= b_next - ((count_field == 5'd31) ? 10'sd2 * n_next : n_next);
    b_floor      <= 6'(10'sd1 - n_next);
  end

  // ACCUMULATE
  // abs(Errval) is the inverted value plus a carry in, so no negation lies before the adder
  logic [7:0]  magnitude;
  logic [13:0] a_sum;
  logic [12:0] a_kept;

  assign magnitude = errval[7] ? ~errval : errval;
  assign a_sum     = {1'b0, a_old} + {6'b0, magnitude} + {13'd0, errval[7]};
  assign a_kept    = halve ? a_sum[13:1] : a_sum[12:0];

  // BIAS CORRECTION
  function automatic logic signed [9:0] kept(input logic signed [9:0] sum, input logic halve_sum);
    return halve_sum ? sum >>> 1 : sum;
  endfunction

  logic signed [9:0] b_kept, b_low, b_lower, b_high;
  logic signed [5:0] b_new;
  logic signed [7:0] c_new;

  assign b_kept  = kept(b_old + 10'(errval), halve);
  assign b_low   = kept(offset_low + 10'(errval), halve);
  assign b_lower = kept(offset_lower + 10'(errval), halve);
  assign b_high  = kept(offset_high + 10'(errval), halve);

  always_comb begin
    if (b_low <= 10'sd0) begin
      b_new = (b_lower <= 10'sd0) ? b_floor : 6'(b_low);
      c_new = (c_old == -8'sd128) ? c_old : c_old - 8'sd1;
    end else if (b_kept > 10'sd0) begin
      b_new = (b_high > 10'sd0) ? 6'sd0 : 6'(b_high);
      c_new = (c_old == 8'sd127) ? c_old : c_old + 8'sd1;
    end else begin
      b_new = 6'(b_kept);
      c_new = c_old;
    end
  end

  assign word_out = {count_out, c_new, b_new, a_kept};

endmodule
