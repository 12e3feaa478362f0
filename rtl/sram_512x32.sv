// Statistics or bank memory: one 512x32 kit SRAM with a write port and a read port.
module sram_512x32 (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] unused_port0_data;   // port 0 only writes

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~write_en),
    .web0   (~write_en),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (read_clk),
    .csb1   (~read_en),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
