// Context statistics update after one decoded sample.
module statistics_update (
  input  logic [31:0]       word_in,
  input  logic signed [7:0] errval,
  output logic [31:0]       word_out
);

  logic [12:0]        a_old;
  logic signed [5:0]  b_old;
  logic signed [7:0]  c_old;
  logic [5:0]         n_old;

  logic [7:0]         magnitude;
  logic [13:0]        a_sum;
  logic signed [8:0]  b_sum;
  logic [12:0]        a_kept;
  logic signed [8:0]  b_kept;
  logic [5:0]         n_kept;
  logic [5:0]         n_new;
  logic signed [8:0]  n_signed;
  logic signed [8:0]  b_low;
  logic signed [8:0]  b_high;
  logic signed [5:0]  b_new;
  logic signed [7:0]  c_new;

  assign a_old = word_in[12:0];
  assign b_old = word_in[18:13];
  assign c_old = word_in[26:19];
  assign n_old = {1'b0, word_in[31:27]} + 6'd1;

  // ACCUMULATE
  assign magnitude = errval[7] ? 8'(-errval) : 8'(errval);
  assign a_sum = {1'b0, a_old} + {6'b0, magnitude};
  assign b_sum = 9'(b_old) + 9'(errval);

  // HALVE AT N = 32
  always_comb begin
    if (n_old == 6'd32) begin
      a_kept = a_sum[13:1];
      b_kept = b_sum >>> 1;
      n_kept = 6'd16;
    end else begin
      a_kept = a_sum[12:0];
      b_kept = b_sum;
      n_kept = n_old;
    end
  end

  assign n_new    = n_kept + 6'd1;
  assign n_signed = $signed({3'b000, n_new});

  // BIAS CORRECTION
  assign b_low  = b_kept + n_signed;
  assign b_high = b_kept - n_signed;

  always_comb begin
    if (b_kept <= -n_signed) begin
      b_new = 6'((b_low <= -n_signed) ? 9'sd1 - n_signed : b_low);
      c_new = (c_old == -8'sd128) ? c_old : c_old - 8'sd1;
    end else if (b_kept > 9'sd0) begin
      b_new = 6'((b_high > 9'sd0) ? 9'sd0 : b_high);
      c_new = (c_old == 8'sd127) ? c_old : c_old + 8'sd1;
    end else begin
      b_new = 6'(b_kept);
      c_new = c_old;
    end
  end

  // The stored field is N - 1, which is the count before the increment
  assign word_out = {n_kept[4:0], c_new, b_new, a_kept};

endmodule
