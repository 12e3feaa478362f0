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

  // The input and head registers hold one entry each, and the array holds the rest
  localparam int ARRAY = DEPTH - 1;
  localparam int PW    = $clog2(ARRAY);
  localparam int CW    = $clog2(ARRAY + 1);

  // INPUT REGISTER
  // The parser's push and token are registered, so the entry loads start at flops
  logic             input_valid;
  logic [WIDTH-1:0] input_data;

  always_ff @(posedge clk) begin
    if (rst) input_valid <= 1'b0;
    else     input_valid <= push;
  end

  always_ff @(posedge clk) begin
    if (push) input_data <= push_data;
  end

  // STORAGE
  logic [WIDTH-1:0] entry [ARRAY];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [CW-1:0]    count;
  logic             head_free;
  logic             bypass;
  logic             store;
  logic             fetch;

  assign head_free = !head_valid || pop;
  assign fetch     = head_free && (count != '0);
  assign bypass    = head_free && (count == '0) && input_valid;
  assign store     = input_valid && !bypass;
  assign full      = (count == CW'(ARRAY));

  always_ff @(posedge clk) begin
    if (store) entry[write_ptr] <= input_data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (store) write_ptr <= (write_ptr == PW'(ARRAY - 1)) ? '0 : write_ptr + 1'b1;
      if (fetch) read_ptr  <= (read_ptr == PW'(ARRAY - 1)) ? '0 : read_ptr + 1'b1;
      if (store && !fetch)      count <= count + 1'b1;
      else if (fetch && !store) count <= count - 1'b1;
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (rst) head_valid <= 1'b0;
    else if (head_free) head_valid <= fetch || bypass;
  end

  always_ff @(posedge clk) begin
    if (fetch) head_data <= entry[read_ptr];
    else if (bypass) head_data <= input_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      no_overflow: assert (!(store && full && !fetch));
      no_underflow: assert (!(pop && !head_valid));
    end
  end

endmodule
