// Reads tiles from the tile buffer in 4x4 blocks and turns them into rotated beats.
module rotator #(
  parameter int LANES       = 4,
  parameter int ADDR_W      = 9,
  parameter int TOKEN_WIDTH = 78,
  parameter int DESC_WIDTH  = 75
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // order queue
  input  logic                   token_valid,
  input  logic [TOKEN_WIDTH-1:0] token_data,
  output logic                   token_pop,

  // set ownership
  input  logic [2*LANES-1:0]     full,
  output logic                   release_valid,
  output logic [2:0]             release_lane,
  output logic                   release_set,

  // bank read ports
  output logic                   read_clk,
  output logic                   read_en,
  output logic [4*ADDR_W-1:0]    read_addr,
  input  logic [4*32-1:0]        read_data,

  // tiles and replies to the band placer
  output logic                   desc_valid,
  input  logic                   desc_ready,
  output logic [DESC_WIDTH-1:0]  desc_data,
  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic [63:0]            beat_data,

  output logic                   busy
);

  localparam int SETS = (LANES <= 4) ? 2 : 1;   // tile sets per lane
  localparam int LW   = $clog2(LANES);
  localparam int SW   = $clog2(2 * LANES);

  // TOKEN FIELDS
  logic        token_status;
  logic [2:0]  token_lane;
  logic [1:0]  rotation;
  logic [7:0]  band_width;
  logic [7:0]  band_height;
  logic [7:0]  tile_x;
  logic [7:0]  tile_y;

  assign token_status = token_data[77];
  assign token_lane   = token_data[76:74];
  assign rotation     = token_data[73:72];
  assign band_width   = token_data[71:64];
  assign band_height  = token_data[63:56];
  assign tile_x       = token_data[55:48];
  assign tile_y       = token_data[47:40];

  // CONTROL
  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    WAIT_SET = 3'd1,
    TILE     = 3'd2,
    READ     = 3'd3,
    RELEASE  = 3'd4
  } state_t;

  state_t             state;
  logic [1:0]         tile;
  logic [3:0]         read_count;     // block pair row, half, second block
  logic [LANES-1:0]   rotator_set;
  logic [2*LANES-1:0] releasing;      // released, and full not yet cleared by the writer

  logic       lane_set;
  logic [SW-1:0] set_index;
  logic [4:0] slot;
  logic [8:0] column;
  logic       in_band;
  logic       issue_valid;
  logic       issue_take;
  logic       advance;

  assign lane_set  = rotator_set[token_lane[LW-1:0]];
  assign set_index = SW'(2 * int'(token_lane) + int'(lane_set));
  assign slot      = 5'((int'(token_lane) * SETS + int'(lane_set)) * 4 + int'(tile));
  assign column   = 9'(tile_x) + 9'(tile);
  assign in_band   = (column < 9'(band_width)) && (tile_y < band_height);

  assign issue_valid = (state == READ) || (state == RELEASE);
  assign issue_take  = issue_valid && advance;

  always_comb begin
    desc_valid = 1'b0;
    if (state == IDLE) desc_valid = token_valid && token_status;
    else if (state == TILE) desc_valid = in_band;
  end

  assign desc_data = {token_status, rotation, band_width, band_height, column[7:0], tile_y, token_data[39:0]};
  assign token_pop = (state == IDLE && token_valid && token_status && desc_ready) ||
                     (state == RELEASE && issue_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      tile        <= '0;
      read_count  <= '0;
      rotator_set <= '0;
    end else begin
      case (state)
        IDLE: begin
          tile <= '0;
          if (token_valid && !token_status) state <= WAIT_SET;
        end
        WAIT_SET: begin
          if (full[set_index] && !releasing[set_index]) state <= TILE;
        end
        TILE: begin
          read_count <= '0;
          if (in_band) begin
            if (desc_ready) state <= READ;
          end else begin
            tile <= tile + 1'b1;
            if (tile == 2'd3) state <= RELEASE;
          end
        end
        READ: begin
          if (issue_take) begin
            read_count <= read_count + 1'b1;
            if (read_count == 4'd15) begin
              tile  <= tile + 1'b1;
              state <= (tile == 2'd3) ? RELEASE : TILE;
            end
          end
        end
        default: begin
          if (issue_take) begin
            if (SETS == 2) rotator_set[token_lane[LW-1:0]] <= ~lane_set;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // With one set per lane the next group of a lane waits on the same full bit, which the
  // writer clears a few cycles after the release, so the rotator masks it until then.
  always_ff @(posedge clk) begin
    if (rst) releasing <= '0;
    else begin
      for (int i = 0; i < 2 * LANES; i++) begin
        if (!full[i]) releasing[i] <= 1'b0;
      end
      if (state == RELEASE && issue_take) releasing[set_index] <= 1'b1;
    end
  end

  // BLOCK POSITION
  // c counts blocks across the output row pair, q the output block row.
  logic [1:0] quad;
  logic [1:0] across;
  logic [1:0] block_row;
  logic [1:0] block_column;

  assign quad   = read_count[3:2];
  assign across = read_count[1:0];

  always_comb begin
    case (rotation)
      2'd0:    begin block_row = quad;         block_column = across;       end
      2'd1:    begin block_row = 2'd3 - across; block_column = quad;        end
      2'd2:    begin block_row = 2'd3 - quad;  block_column = 2'd3 - across; end
      default: begin block_row = across;       block_column = 2'd3 - quad;  end
    endcase
  end

  // READ PIPELINE
  // Address stage and data stage run on the gated clock. A stall closes the gate, so the
  // banks neither latch a new address nor replace their read data.
  logic       gate_enable;
  logic       s0_valid;
  logic       s0_read;
  logic       s0_release;
  logic       s0_second;
  logic [1:0] s0_column;
  logic [1:0] s0_rotation;
  logic [2:0] s0_lane;
  logic       s0_set;
  logic       s1_read;
  logic       s1_second;
  logic [1:0] s1_column;
  logic [1:0] s1_rotation;
  logic       held;        // second_block holds the rest of a pair's beats
  logic [1:0] beat_row;
  logic       beat_fire;

  // Block A waits in the bank outputs until the previous pair's last beat has left, and
  // block B leaves them with its first beat
  assign beat_fire = beat_valid && beat_ready;
  assign advance   = !s1_read ||
                     (s1_second ? (!held && beat_fire) : (!held || (beat_fire && beat_row == 2'd3)));

  assign gate_enable = rst || (advance && (issue_valid || s0_valid || s1_read));

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Every gated edge is an advance
  always_ff @(posedge read_clk) begin
    if (rst) begin
      s0_valid   <= 1'b0;
      s0_read    <= 1'b0;
      s0_release <= 1'b0;
      s1_read    <= 1'b0;
    end else begin
      s0_valid   <= issue_valid;
      s0_read    <= issue_valid && (state == READ);
      s0_release <= issue_valid && (state == RELEASE);
      s1_read    <= s0_read;
    end
  end

  always_ff @(posedge read_clk) begin
    if (issue_valid) begin
      s0_second   <= read_count[0];
      s0_column   <= block_column;
      s0_rotation <= rotation;
      s0_lane     <= token_lane;
      s0_set      <= lane_set;
      for (int b = 0; b < 4; b++) begin
        read_addr[ADDR_W*b +: ADDR_W] <= {slot, block_row, 2'(b) - block_column};
      end
    end
    s1_second   <= s0_second;
    s1_column   <= s0_column;
    s1_rotation <= s0_rotation;
  end

  assign read_en = s0_read;

  // A set goes back to the writer once the edge that latched its last read has passed
  always_ff @(posedge clk) begin
    if (rst) release_valid <= 1'b0;
    else     release_valid <= s0_release && advance;
  end

  always_ff @(posedge clk) begin
    if (s0_release && advance) begin
      release_lane <= s0_lane;
      release_set  <= s0_set;
    end
  end

  // BLOCK NETWORK
  // Bank b holds input row (b - column) mod 4 of the block. Output row j, byte k comes from
  // input (j, k) at 0, (3-k, j) at 90, (3-j, 3-k) at 180 and (k, 3-j) at 270 degrees.
  function automatic logic [31:0] output_row(input logic [127:0] banks, input logic [1:0] word,
                                             input logic [1:0] turn, input logic [1:0] j);
    logic [31:0] row;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] r;
      logic [1:0] c;
      logic [1:0] bank;
      case (turn)
        2'd0:    begin r = j;             c = 2'(k);         end
        2'd1:    begin r = 2'd3 - 2'(k);  c = j;             end
        2'd2:    begin r = 2'd3 - j;      c = 2'd3 - 2'(k);  end
        default: begin r = 2'(k);         c = 2'd3 - j;      end
      endcase
      bank = word + r;
      row[8*k +: 8] = banks[32*bank + 8*c +: 8];
    end
    return row;
  endfunction

  // BEAT STAGE
  // The first beat of a pair comes straight from the banks while block B is registered, so
  // the read pipeline can fetch the next pair during the other three beats.
  logic [31:0] first_block [4];    // output rows of the lower-address block
  logic [31:0] second_block [4];   // output rows of the higher-address block
  logic        pair_fire;

  assign pair_fire = s1_read && s1_second && !held && beat_fire;

  always_ff @(posedge clk) begin
    if (s1_read && !s1_second && advance) begin
      for (int j = 0; j < 4; j++) first_block[j] <= output_row(read_data, s1_column, s1_rotation, 2'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (pair_fire) begin
      for (int j = 0; j < 4; j++) second_block[j] <= output_row(read_data, s1_column, s1_rotation, 2'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held     <= 1'b0;
      beat_row <= '0;
    end else if (beat_fire) begin
      beat_row <= beat_row + 1'b1;
      if (pair_fire) held <= 1'b1;
      else if (beat_row == 2'd3) held <= 1'b0;
    end
  end

  assign beat_valid = held || (s1_read && s1_second);
  assign beat_data  = held ? {second_block[beat_row], first_block[beat_row]}
                           : {output_row(read_data, s1_column, s1_rotation, 2'd0), first_block[0]};

  assign busy = (state != IDLE) || s0_valid || s1_read || held;

endmodule
