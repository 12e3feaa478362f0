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
      if (push && !take)      count <= count + 1'b1;
      else if (take && !push) count <= count - 1'b1;
    end
  end

  // FLAGS
  // Registered from the next count, so neither the parser nor the unpacker waits on the count
  always_ff @(posedge clk) begin
    if (rst) begin
      push_ready <= 1'b1;
      head_valid <= 1'b0;
    end else begin
      if (push && !take) begin
        push_ready <= (count != CW'(DEPTH - 1));
        head_valid <= 1'b1;
      end else if (take && !push) begin
        push_ready <= 1'b1;
        head_valid <= (count != CW'(1));
      end
    end
  end

endmodule
