// Places rotated beats in the band and emits status replies in order.
module band_placer #(
  parameter int LANES      = 4,
  parameter int DESC_WIDTH = 75
) (
  input  logic                  clk,
  input  logic                  rst,

  // tiles and replies from the rotator
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [DESC_WIDTH-1:0] desc_data,
  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  logic [63:0]           beat_data,

  // beats to the output skid buffer
  output logic                  place_valid,
  input  logic                  place_room,      // registered in the skid buffer
  output logic [63:0]           place_data,
  output logic [23:0]           place_addr,
  output logic                  place_last,
  output logic                  place_status,

  output logic                  busy
);

  // DESCRIPTOR FIELDS
  logic        desc_status;
  logic [1:0]  desc_rotation;
  logic [7:0]  desc_width;
  logic [7:0]  desc_height;
  logic [7:0]  desc_x;
  logic [7:0]  desc_y;
  logic [23:0] desc_base;
  logic [15:0] desc_stride;

  assign {desc_status, desc_rotation, desc_width, desc_height, desc_x, desc_y, desc_base, desc_stride} = desc_data;

  // ADDRESS SUM
  // Running addresses are kept as four 6-bit parts and the carries out of the lower three,
  // which the next sum takes in. No carry runs further than 6 bits in a cycle, and the
  // carries are resolved only into the output register.
  typedef struct packed {
    logic [23:0] parts;
    logic [3:1]  carry;   // owed to parts 1 to 3
  } split_address_t;

  function automatic split_address_t split_sum(input split_address_t a, input logic [23:0] b);
    logic [6:0] part0, part1, part2;
    logic [5:0] part3;
    part0 = {1'b0, a.parts[5:0]}   + {1'b0, b[5:0]};
    part1 = {1'b0, a.parts[11:6]}  + {1'b0, b[11:6]}  + {6'd0, a.carry[1]};
    part2 = {1'b0, a.parts[17:12]} + {1'b0, b[17:12]} + {6'd0, a.carry[2]};
    part3 = a.parts[23:18] + b[23:18] + {5'd0, a.carry[3]};
    return '{parts: {part3[5:0], part2[5:0], part1[5:0], part0[5:0]}, carry: {part2[6], part1[6], part0[6]}};
  endfunction

  function automatic logic [23:0] resolve(input split_address_t a);
    return a.parts + {5'd0, a.carry[3], 5'd0, a.carry[2], 5'd0, a.carry[1], 6'd0};
  endfunction

  // DESCRIPTOR REGISTER
  logic        multiply_valid;
  logic        multiply_prepare;   // tile position not yet turned into multiplier and offset
  logic        multiply_status;
  logic [1:0]  tile_rotation;
  logic [7:0]  tile_width;
  logic [7:0]  tile_height;
  logic [7:0]  tile_x;
  logic [7:0]  tile_y;
  logic        emit_take;

  assign desc_ready = !multiply_valid;

  always_ff @(posedge clk) begin
    if (rst) multiply_valid <= 1'b0;
    else if (desc_valid && desc_ready) multiply_valid <= 1'b1;
    else if (emit_take) multiply_valid <= 1'b0;
  end

  // The fields are taken whenever the register is free, because nothing reads them before a
  // descriptor is accepted. This keeps desc_valid off their enables.
  always_ff @(posedge clk) begin
    if (desc_ready) begin
      tile_rotation <= desc_rotation;
      tile_width    <= desc_width;
      tile_height   <= desc_height;
      tile_x        <= desc_x;
      tile_y        <= desc_y;
    end
  end

  // OUTPUT TILE POSITION
  logic [7:0] out_x;
  logic [7:0] out_y;

  always_comb begin
    case (tile_rotation)
      2'd0:    begin out_x = tile_x;                      out_y = tile_y;                       end
      2'd1:    begin out_x = tile_height - 8'd1 - tile_y; out_y = tile_x;                       end
      2'd2:    begin out_x = tile_width - 8'd1 - tile_x;  out_y = tile_height - 8'd1 - tile_y;  end
      default: begin out_x = tile_y;                      out_y = tile_width - 8'd1 - tile_x;   end
    endcase
  end

  // FIRST ADDRESS
  // base + 16 * out_y * stride + 2 * out_x, one multiplier bit per cycle while the
  // previous tile drains
  split_address_t multiply_sum;
  logic [23:0] multiply_step;
  logic [7:0]  multiply_bits;
  logic [15:0] multiply_stride;
  logic [7:0]  multiply_tag;
  logic [8:0]  multiply_offset;   // 2 * out_x, added in the first cycle
  logic        multiply_done;

  assign multiply_done = multiply_valid && !multiply_prepare && (multiply_bits == '0) &&
                         (multiply_offset == '0);

  always_ff @(posedge clk) begin
    if (rst) multiply_prepare <= 1'b0;
    else     multiply_prepare <= desc_valid && desc_ready && !desc_status;
  end

  always_ff @(posedge clk) begin
    if (desc_ready) begin
      multiply_status <= desc_status;
      multiply_sum    <= '{parts: desc_base, carry: 3'd0};
      multiply_step   <= {4'd0, desc_stride, 4'd0};
      multiply_stride <= desc_stride;
      multiply_tag    <= desc_base[7:0];
    end else if (multiply_offset != '0) begin
      multiply_sum <= split_sum(multiply_sum, 24'(multiply_offset));
    end else if (multiply_bits != '0) begin
      if (multiply_bits[0]) multiply_sum <= split_sum(multiply_sum, multiply_step);
      multiply_step <= multiply_step << 1;
    end
  end

  // Both counts are zero whenever the register is free
  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_offset <= '0;
      multiply_bits   <= '0;
    end else if (multiply_prepare) begin
      multiply_offset <= {out_x, 1'b0};
      multiply_bits   <= out_y;
    end else if (multiply_offset != '0) begin
      multiply_offset <= '0;
    end else if (multiply_bits != '0) begin
      multiply_bits <= multiply_bits >> 1;
    end
  end

  // EMIT STAGE
  logic        emit_valid;
  logic        emit_status;
  logic [15:0] emit_stride;
  logic [7:0]  emit_tag;
  split_address_t quad_addr;     // first row of the row group, half 0
  split_address_t beat_addr;     // beat to place next, half included
  logic [4:0]  beat_count;    // row group, half, row
  logic        load;
  logic        beat_fire;
  logic        status_fire;
  logic        emit_finish;

  assign load        = !place_valid || place_room;
  assign beat_ready  = emit_valid && !emit_status && load;
  assign beat_fire   = beat_valid && beat_ready;
  assign status_fire = emit_valid && emit_status && load;
  assign emit_finish = status_fire || (beat_fire && beat_count == 5'd31);
  assign emit_take   = multiply_done && (!emit_valid || emit_finish);

  always_ff @(posedge clk) begin
    if (rst) emit_valid <= 1'b0;
    else if (emit_take) emit_valid <= 1'b1;
    else if (emit_finish) emit_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (emit_take) begin
      emit_status <= multiply_status;
      emit_stride <= multiply_stride;
      emit_tag    <= multiply_tag;
      quad_addr   <= multiply_sum;
      beat_addr   <= multiply_sum;
      beat_count  <= '0;
    end else if (beat_fire) begin
      beat_count <= beat_count + 1'b1;
      if (beat_count[1:0] != 2'd3) begin
        beat_addr <= split_sum(beat_addr, 24'(emit_stride));
      end else if (!beat_count[2]) begin
        beat_addr <= split_sum(quad_addr, 24'd1);
      end else begin
        quad_addr <= split_sum(quad_addr, {6'd0, emit_stride, 2'd0});
        beat_addr <= split_sum(quad_addr, {6'd0, emit_stride, 2'd0});
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) place_valid <= 1'b0;
    else if (load) place_valid <= beat_fire || status_fire;
  end

  // The fields load on every free cycle, and a cycle without a beat or reply clears
  // place_valid, so their enables need not wait for beat_valid
  always_ff @(posedge clk) begin
    if (load) begin
      if (emit_status) begin
        place_status <= 1'b1;
        place_last   <= 1'b1;
        place_addr   <= '0;
        place_data   <= {32'd0, emit_stride, 4'd0, 4'(LANES), emit_tag};
      end else begin
        place_status <= 1'b0;
        place_last   <= (beat_count == 5'd31);
        place_addr   <= resolve(beat_addr);
        place_data   <= beat_data;
      end
    end
  end

  assign busy = multiply_valid || emit_valid || place_valid;

endmodule
