// In-order queue of group and status tokens between the parser and the rotator.
module token_queue #(
  parameter int WIDTH = 78,
  parameter int DEPTH = 13
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [CW-1:0]    count;

  assign full       = (count == CW'(DEPTH));
  assign head_valid = (count != '0);
  assign head_data  = entry[read_ptr];

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) entry[write_ptr] <= push_data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (pop)  read_ptr  <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      count <= count + CW'(push) - CW'(pop);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      no_overflow: assert (!(push && full && !pop));
      no_underflow: assert (!(pop && !head_valid));
    end
  end

endmodule
