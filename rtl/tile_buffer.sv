// Four tile buffer banks, written on the free clock and read on the rotator's gated clock.
module tile_buffer #(
  parameter int ADDR_W = 9
) (
  input  logic                clk,
  input  logic                read_clk,

  input  logic [3:0]          write_en,
  input  logic [4*ADDR_W-1:0] write_addr,
  input  logic [4*32-1:0]     write_data,

  input  logic                read_en,
  input  logic [4*ADDR_W-1:0] read_addr,
  output logic [4*32-1:0]     read_data
);

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    sram_512x32 u_bank (
      .write_clk  (clk),
      .write_en   (write_en[b]),
      .write_addr (write_addr[ADDR_W*b +: ADDR_W]),
      .write_data (write_data[32*b +: 32]),
      .read_clk   (read_clk),
      .read_en    (read_en),
      .read_addr  (read_addr[ADDR_W*b +: ADDR_W]),
      .read_data  (read_data[32*b +: 32])
    );
  end

endmodule
