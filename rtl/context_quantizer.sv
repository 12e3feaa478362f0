// Local gradients, their quantization and the sign-merged context index.
module context_quantizer (
  input  logic [7:0] ra,
  input  logic [7:0] rb,
  input  logic [7:0] rc,
  input  logic [7:0] rd,
  output logic [8:0] context_index,
  output logic [10:0] context_triple,   // merged Q1, Q2, Q3
  output logic       negative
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

  logic signed [8:0] d1, d2, d3;
  logic signed [3:0] q1, q2, q3;
  logic signed [3:0] m1, m2, m3;

  // GRADIENTS
  assign d1 = $signed({1'b0, rd}) - $signed({1'b0, rb});
  assign d2 = $signed({1'b0, rb}) - $signed({1'b0, rc});
  assign d3 = $signed({1'b0, rc}) - $signed({1'b0, ra});

  assign q1 = quantize(d1);
  assign q2 = quantize(d2);
  assign q3 = quantize(d3);

  // SIGN MERGE
  // The sign is taken from the quantized values and not from the summed index,
  // so the index adder needs no absolute value behind it.
  assign negative = q1[3] | (q1 == 4'sd0 & q2[3]) | (q1 == 4'sd0 & q2 == 4'sd0 & q3[3]);
  assign m1 = negative ? -q1 : q1;
  assign m2 = negative ? -q2 : q2;
  assign m3 = negative ? -q3 : q3;

  // Modulo 2^9 arithmetic is enough, because the merged index is never negative
  assign context_index  = 9'd81 * 9'(m1) + 9'd9 * 9'(m2) + 9'(m3);
  assign context_triple = {m1[2:0], m2, m3};

endmodule
