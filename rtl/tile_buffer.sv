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

  // More than 32 slots (five lanes) need a second macro in each bank
  localparam int PARTS = 1 << (ADDR_W - 9);

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic [ADDR_W-1:0] waddr;
    logic [ADDR_W-1:0] raddr;
    logic [31:0]       part_data [PARTS];
    logic [PARTS-1:0]  write_part;
    logic [PARTS-1:0]  read_part;

    assign waddr = write_addr[ADDR_W*b +: ADDR_W];
    assign raddr = read_addr[ADDR_W*b +: ADDR_W];

    always_comb begin
      for (int p = 0; p < PARTS; p++) begin
        write_part[p] = ((waddr >> 9) == ADDR_W'(p));
        read_part[p]  = ((raddr >> 9) == ADDR_W'(p));
      end
    end

    sram_512x32 u_bank (
      .write_clk  (clk),
      .write_en   (write_en[b] & write_part[0]),
      .write_addr (waddr[8:0]),
      .write_data (write_data[32*b +: 32]),
      .read_clk   (read_clk),
      .read_en    (read_en & read_part[0]),
      .read_addr  (raddr[8:0]),
      .read_data  (part_data[0])
    );

    if (PARTS == 1) begin : gen_single
      assign read_data[32*b +: 32] = part_data[0];
    end else begin : gen_split
      // The part of the last read picks the data, and holds with the read clock
      logic [PARTS-1:0] data_part;

      always_ff @(posedge read_clk) begin
        if (read_en) data_part <= read_part;
      end

      for (genvar p = 1; p < PARTS; p++) begin : gen_extra
        sram_512x32 u_bank (
          .write_clk  (clk),
          .write_en   (write_en[b] & write_part[p]),
          .write_addr (waddr[8:0]),
          .write_data (write_data[32*b +: 32]),
          .read_clk   (read_clk),
          .read_en    (read_en & read_part[p]),
          .read_addr  (raddr[8:0]),
          .read_data  (part_data[p])
        );
      end

      always_comb begin
        read_data[32*b +: 32] = '0;
        for (int p = 0; p < PARTS; p++) begin
          if (data_part[p]) read_data[32*b +: 32] = part_data[p];
        end
      end
    end
  end

endmodule
