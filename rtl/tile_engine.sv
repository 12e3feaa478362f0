// Tile decompression and rotation engine.
module tile_engine #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  output logic        flag_idle,
  output logic        flag_error,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic        out_status,
  output logic        out_last,
  output logic [63:0] out_data,
  output logic [23:0] out_addr,
  input  logic        out_ready
);

  localparam int TOKEN_WIDTH = 78;
  localparam int DESC_WIDTH  = 75;
  localparam int ADDR_W      = 9;    // 32 tile slots of 16 rows at every lane count

  // RESET
  logic rst;
  logic rst_async_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst         (rst),
    .rst_async_n (rst_async_n)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // INPUT SKID BUFFER
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic        word_last;

  skid_buffer #(.WIDTH(65)) u_input_skid (
    .clk         (clk),
    .rst         (rst),
    .rst_async_n (rst_async_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     ({in_last, in_data}),
    .out_valid   (word_valid),
    .out_ready   (word_ready),
    .out_data    ({word_last, word_data})
  );

  // PARSER
  logic [LANES-1:0]       lane_word_valid;
  logic [LANES-1:0]       lane_word_ready;
  logic [63:0]            lane_word_data;
  logic                   lane_word_last;
  logic [LANES-1:0]       lane_start_valid;
  logic [LANES-1:0]       lane_start_ready;
  logic                   token_push;
  logic [TOKEN_WIDTH-1:0] token_push_data;
  logic                   token_full;
  logic                   token_pop;
  logic                   token_valid;
  logic [TOKEN_WIDTH-1:0] token_data;
  logic                   status_sent;
  logic                   parser_error;
  logic                   packet_active;
  logic                   group_open;
  logic                   status_outstanding;

  ingress_parser #(
    .LANES       (LANES),
    .TOKEN_WIDTH (TOKEN_WIDTH)
  ) u_ingress (
    .clk                (clk),
    .rst                (rst),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_data          (word_data),
    .word_last          (word_last),
    .lane_word_valid    (lane_word_valid),
    .lane_word_ready    (lane_word_ready),
    .lane_word_data     (lane_word_data),
    .lane_word_last     (lane_word_last),
    .lane_start_valid   (lane_start_valid),
    .lane_start_ready   (lane_start_ready),
    .token_push         (token_push),
    .token_data         (token_push_data),
    .token_full         (token_full),
    .status_sent        (status_sent),
    .error              (parser_error),
    .packet_active      (packet_active),
    .group_open         (group_open),
    .status_outstanding (status_outstanding)
  );

  token_queue #(
    .WIDTH (TOKEN_WIDTH),
    .DEPTH (3 * LANES + 1)
  ) u_token_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (token_push),
    .push_data  (token_push_data),
    .full       (token_full),
    .pop        (token_pop),
    .head_valid (token_valid),
    .head_data  (token_data)
  );

  // DECODER LANES
  logic [LANES-1:0]   pix_valid;
  logic [LANES*8-1:0] pix_data;
  logic [LANES*2-1:0] pix_tile;
  logic [LANES*8-1:0] pix_index;
  logic [LANES-1:0]   pix_ready;
  logic [LANES-1:0]   code_error;
  logic [LANES-1:0]   lane_busy;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    decoder_lane #(.LANE(i)) u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .word_valid  (lane_word_valid[i]),
      .word_data   (lane_word_data),
      .word_last   (lane_word_last),
      .word_ready  (lane_word_ready[i]),
      .start_valid (lane_start_valid[i]),
      .start_ready (lane_start_ready[i]),
      .pix_valid   (pix_valid[i]),
      .pix_data    (pix_data[8*i +: 8]),
      .pix_tile    (pix_tile[2*i +: 2]),
      .pix_index   (pix_index[8*i +: 8]),
      .pix_ready   (pix_ready[i]),
      .code_error  (code_error[i]),
      .busy        (lane_busy[i])
    );
  end

  // TILE WRITER AND BUFFER
  logic [3:0]          bank_write_en;
  logic [4*ADDR_W-1:0] bank_write_addr;
  logic [4*32-1:0]     bank_write_data;
  logic [2*LANES-1:0]  set_full;
  logic                release_valid;
  logic [2:0]          release_lane;
  logic                release_set;
  logic                writer_busy;
  logic                read_clk;
  logic                read_en;
  logic [4*ADDR_W-1:0] read_addr;
  logic [4*32-1:0]     read_data;

  tile_writer #(
    .LANES  (LANES),
    .ADDR_W (ADDR_W)
  ) u_tile_writer (
    .clk             (clk),
    .rst             (rst),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_tile        (pix_tile),
    .pix_index       (pix_index),
    .pix_ready       (pix_ready),
    .bank_write_en   (bank_write_en),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .full            (set_full),
    .release_valid   (release_valid),
    .release_lane    (release_lane),
    .release_set     (release_set),
    .busy            (writer_busy)
  );

  tile_buffer #(
    .ADDR_W (ADDR_W)
  ) u_tile_buffer (
    .clk        (clk),
    .read_clk   (read_clk),
    .write_en   (bank_write_en),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  // ROTATOR AND BAND PLACER
  logic                  desc_valid;
  logic                  desc_ready;
  logic [DESC_WIDTH-1:0] desc_data;
  logic                  beat_valid;
  logic                  beat_ready;
  logic [63:0]           beat_data;
  logic                  rotator_busy;
  logic                  place_valid;
  logic                  place_room;
  logic [63:0]           place_data;
  logic [23:0]           place_addr;
  logic                  place_last;
  logic                  place_status;
  logic                  placer_busy;

  rotator #(
    .LANES       (LANES),
    .ADDR_W      (ADDR_W),
    .TOKEN_WIDTH (TOKEN_WIDTH),
    .DESC_WIDTH  (DESC_WIDTH)
  ) u_rotator (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .token_valid   (token_valid),
    .token_data    (token_data),
    .token_pop     (token_pop),
    .full          (set_full),
    .release_valid (release_valid),
    .release_lane  (release_lane),
    .release_set   (release_set),
    .read_clk      (read_clk),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .busy          (rotator_busy)
  );

  band_placer #(
    .LANES      (LANES),
    .DESC_WIDTH (DESC_WIDTH)
  ) u_band_placer (
    .clk          (clk),
    .rst          (rst),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .place_valid  (place_valid),
    .place_room   (place_room),
    .place_data   (place_data),
    .place_addr   (place_addr),
    .place_last   (place_last),
    .place_status (place_status),
    .busy         (placer_busy)
  );

  // OUTPUT SKID BUFFER
  skid_buffer #(.WIDTH(90), .RESET_BITS({2'b11, 88'd0})) u_output_skid (
    .clk         (clk),
    .rst         (rst),
    .rst_async_n (rst_async_n),
    .in_valid    (place_valid),
    .in_ready    (place_room),
    .in_data     ({place_status, place_last, place_addr, place_data}),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    ({out_status, out_last, out_addr, out_data})
  );

  assign status_sent = out_valid && out_ready && out_status;

  // FLAGS
  logic idle_now;

  assign idle_now = !word_valid && !packet_active && !group_open && (lane_busy == '0) && !writer_busy &&
                    !token_valid && !rotator_busy && !placer_busy && !status_outstanding && !out_valid;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      flag_idle  <= 1'b0;
      flag_error <= 1'b0;
    end else if (rst) begin
      flag_idle  <= 1'b0;
      flag_error <= 1'b0;
    end else begin
      flag_idle  <= idle_now;
      flag_error <= flag_error || parser_error || (code_error != '0);
    end
  end

endmodule
