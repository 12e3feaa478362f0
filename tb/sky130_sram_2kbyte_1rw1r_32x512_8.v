`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;
  realtime   write_edge = -1.0;
  realtime   read_edge = -2.0;

  // INPUT LATCHES
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    if (!csb0 && !web0)
      write_edge = $realtime;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    read_edge = $realtime;
  end

  // PORT 0 AT THE FALLING EDGE
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) mem[addr0_q][7:0]   = din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8]  = din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] = din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] = din0_q[31:24];
    end else if (!csb0_q) begin
      dout0 <= mem[addr0_q];
    end
  end

  // PORT 1 AT THE FALLING EDGE
  // A read of the word that port 0 writes in the same cycle returns unknown data,
  // as the macro gives no defined result for it. Latch times tell the cycles apart
  // because either clock may be gated.
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (write_edge == read_edge && addr0_q == addr1_q)
        dout1 <= 32'bx;
      else
        dout1 <= mem[addr1_q];
    end
  end

endmodule
