// Word FIFO between the parser and a lane's unpacker, with a last-word mark per entry.
module chunk_fifo #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        push_ready,

  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [64:0]   entry [DEPTH];
  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic [CW-1:0] count;
  logic          push;
  logic          take;

  assign push_ready = (count != CW'(DEPTH));
  assign head_valid = (count != '0);
  assign push = push_valid & push_ready;
  assign take = pop & head_valid;

  assign {head_last, head_data} = entry[read_ptr];

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) entry[write_ptr] <= {push_last, push_data};
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (take) read_ptr  <= (read_ptr  == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      count <= count + CW'(push) - CW'(take);
    end
  end

endmodule
