// Two-entry skid buffer with registered ready and registered output.
module skid_buffer #(
  parameter int               WIDTH      = 64,
  parameter logic [WIDTH-1:0] RESET_BITS = '0   // output bits cleared by reset
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_async_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             load;
  logic             in_fire;

  // The output register moves whenever the consumer takes it or it is empty
  assign load    = out_ready | ~out_valid;
  assign in_fire = in_valid & in_ready;

  // HANDSHAKE FLOPS
  // Cleared asynchronously, so no transfer is offered or accepted at the first edge of reset
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else if (rst) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      if (load) out_valid <= skid_valid | in_fire;
      in_ready <= load | ~(skid_valid | in_fire);
    end
  end

  // SKID ENTRY
  always_ff @(posedge clk) begin
    if (rst) skid_valid <= 1'b0;
    else if (load) skid_valid <= 1'b0;
    else if (in_fire) skid_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (in_fire && !load) skid_data <= in_data;
  end

  // OUTPUT REGISTER
  // Control bits named in RESET_BITS are cleared so that they are never unknown after reset.
  always_ff @(posedge clk) begin
    if (rst) out_data <= out_data & ~RESET_BITS;
    else if (load && (skid_valid || in_fire)) out_data <= skid_valid ? skid_data : in_data;
  end

endmodule
