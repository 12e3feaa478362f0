// Packet parser: configuration, group starts, chunk routing and status requests.
module ingress_parser #(
  parameter int LANES       = 4,
  parameter int TOKEN_WIDTH = 78
) (
  input  logic                   clk,
  input  logic                   rst,

  // words from the input skid buffer
  input  logic                   word_valid,
  output logic                   word_ready,
  input  logic [63:0]            word_data,
  input  logic                   word_last,

  // chunk words and group starts to the lanes
  output logic [LANES-1:0]       lane_word_valid,
  input  logic [LANES-1:0]       lane_word_ready,
  output logic [63:0]            lane_word_data,
  output logic                   lane_word_last,
  output logic [LANES-1:0]       lane_start_valid,
  input  logic [LANES-1:0]       lane_start_ready,

  // order queue
  output logic                   token_push,
  output logic [TOKEN_WIDTH-1:0] token_data,
  input  logic                   token_full,

  input  logic                   status_sent,      // reply beat accepted on the output bus
  output logic                   error,
  output logic                   packet_active,
  output logic                   group_open,
  output logic                   status_outstanding
);

  typedef enum logic [1:0] {
    HEADER  = 2'd0,
    CONFIG  = 2'd1,
    CHUNK   = 2'd2,
    DISCARD = 2'd3
  } mode_t;

  localparam int LW = $clog2(LANES);

  localparam logic [3:0] KIND_CONFIG = 4'd1;
  localparam logic [3:0] KIND_STATUS = 4'd2;
  localparam logic [3:0] KIND_START  = 4'd3;
  localparam logic [3:0] KIND_CHUNK  = 4'd4;

  mode_t       mode;
  logic [2:0]  remaining;      // payload words still expected
  logic [1:0]  config_index;   // separation of the next configuration word
  logic [LW-1:0] chunk_lane;

  // CONFIGURATION REGISTERS
  logic [1:0]  rotation;
  logic [7:0]  band_width;
  logic [7:0]  band_height;
  logic [23:0] base [4];
  logic [15:0] stride [4];

  logic [LANES-1:0] open;
  logic [4:0]       chunk_count [LANES];
  logic [15:0]      group_count;

  // HEADER DECODE
  logic [3:0] kind;
  logic [3:0] length;
  logic [2:0] lane;
  logic [1:0] separation;
  logic       lane_ok;
  logic       lane_open;
  logic       length_ok;
  logic       header_ok;
  logic       take;

  assign kind       = word_data[63:60];
  assign length     = word_data[59:56];
  assign lane       = word_data[50:48];
  assign separation = word_data[53:52];
  assign lane_ok    = (lane < 3'(LANES));
  assign lane_open  = lane_ok && open[lane[LW-1:0]];

  always_comb begin
    case (kind)
      KIND_CONFIG: length_ok = (length == 4'd4);
      KIND_STATUS: length_ok = (length == 4'd0);
      KIND_START:  length_ok = (length == 4'd0) && lane_ok && !lane_open;
      KIND_CHUNK:  length_ok = (length != 4'd0) && (length <= 4'd6) && lane_open;
      default:     length_ok = 1'b0;
    endcase
  end

  assign header_ok = (mode == HEADER) && length_ok;
  assign take      = word_valid && word_ready;

  logic [LANES-1:0] header_lane;

  always_comb begin
    header_lane = '0;
    header_lane[lane[LW-1:0]] = lane_ok;
  end

  // A chunk header that carries in_last sends one zero word to its lane, which decodes the
  // chunk as a code error with every slot at M = 0, as for a chunk that runs out of bits.
  logic empty_chunk;
  logic status_accept;
  logic start_accept;
  logic chunk_accept;

  // Configuration words and group starts never wait on a lane word, so their loads are
  // decoded from word_valid and the header alone, away from word_ready
  logic config_header;
  logic config_word;
  logic start_header;

  assign config_header = (mode == HEADER) && (kind == KIND_CONFIG) && (length == 4'd4);
  assign config_word   = word_valid && (mode == CONFIG);
  assign start_header  = (mode == HEADER) && (kind == KIND_START) && (length == 4'd0) && lane_ok && !lane_open;

  assign empty_chunk   = header_ok && (kind == KIND_CHUNK) && word_last;
  assign status_accept = take && header_ok && (kind == KIND_STATUS) && !status_outstanding;
  assign start_accept  = word_valid && start_header && ((header_lane & lane_start_ready) != '0);
  assign chunk_accept  = take && header_ok && (kind == KIND_CHUNK);

  // LANE WORDS
  logic             start_blocked;
  logic [LANES-1:0] lane_select;
  logic             to_lane;

  always_comb begin
    lane_select = '0;
    if (mode == CHUNK) lane_select[chunk_lane] = 1'b1;
    else if (empty_chunk) lane_select = header_lane;
  end

  // A lane holds one pending start, which the open-group rule keeps free, so this never stalls
  assign start_blocked = header_ok && (kind == KIND_START) && ((header_lane & lane_start_ready) == '0);

  assign to_lane         = (mode == CHUNK) || empty_chunk;
  assign word_ready      = (!to_lane || ((lane_select & lane_word_ready) != '0)) && !start_blocked;
  assign lane_word_valid = (to_lane && word_valid) ? lane_select : '0;
  assign lane_word_data  = (mode == CHUNK) ? word_data : 64'd0;
  assign lane_word_last  = (mode != CHUNK) || word_last || (remaining == 3'd1);

  always_comb begin
    lane_start_valid = '0;
    if (start_accept) lane_start_valid = header_lane;
  end

  // ORDER TOKENS
  assign token_push = status_accept || start_accept;

  always_comb begin
    if (kind == KIND_STATUS)
      token_data = {1'b1, 53'd0, word_data[7:0], group_count};
    else
      token_data = {1'b0, lane, rotation, band_width, band_height, word_data[7:0], word_data[15:8],
                    base[separation], stride[separation]};
  end

  // ERRORS
  always_comb begin
    error = 1'b0;
    if (take) begin
      case (mode)
        HEADER: begin
          if (!length_ok) error = 1'b1;
          else if (kind == KIND_STATUS && status_outstanding) error = 1'b1;
          else if (kind == KIND_CONFIG || kind == KIND_CHUNK) error = word_last;
          else error = !word_last;
        end
        CONFIG:  error = (config_index == 2'd3) ? !word_last : word_last;
        CHUNK:   error = (remaining == 3'd1) ? !word_last : word_last;
        default: error = 1'b0;
      endcase
    end
  end

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      mode         <= HEADER;
      remaining    <= '0;
      config_index <= '0;
      chunk_lane   <= '0;
    end else if (take) begin
      case (mode)
        HEADER: begin
          remaining    <= length[2:0];
          config_index <= '0;
          chunk_lane   <= lane[LW-1:0];
          if (word_last) mode <= HEADER;
          else if (!length_ok) mode <= DISCARD;
          else if (kind == KIND_CONFIG) mode <= CONFIG;
          else if (kind == KIND_CHUNK) mode <= CHUNK;
          else mode <= DISCARD;
        end
        CONFIG: begin
          config_index <= config_index + 1'b1;
          if (word_last) mode <= HEADER;
          else if (config_index == 2'd3) mode <= DISCARD;
        end
        CHUNK: begin
          remaining <= remaining - 1'b1;
          if (word_last) mode <= HEADER;
          else if (remaining == 3'd1) mode <= DISCARD;
        end
        default: begin
          if (word_last) mode <= HEADER;
        end
      endcase
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      rotation    <= '0;
      band_width  <= '0;
      band_height <= '0;
      for (int s = 0; s < 4; s++) begin
        base[s]   <= '0;
        stride[s] <= '0;
      end
    end else begin
      if (word_valid && config_header) begin
        rotation    <= word_data[1:0];
        band_width  <= word_data[15:8];
        band_height <= word_data[23:16];
      end
      for (int i = 0; i < 4; i++) begin
        if (config_word && config_index == 2'(i)) begin
          base[i]   <= word_data[23:0];
          stride[i] <= word_data[47:32];
        end
      end
    end
  end

  // OPEN GROUPS
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= '0;
      for (int i = 0; i < LANES; i++) chunk_count[i] <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (start_accept && lane == 3'(i)) begin
          open[i]        <= 1'b1;
          chunk_count[i] <= '0;
        end
        if (chunk_accept && lane == 3'(i)) begin
          chunk_count[i] <= chunk_count[i] + 1'b1;
          if (chunk_count[i] == 5'd31) open[i] <= 1'b0;
        end
      end
    end
  end

  // STATUS AND GROUP COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      group_count        <= '0;
      status_outstanding <= 1'b0;
    end else begin
      // The count steps in two bytes to keep the carry chain short
      if (start_accept) begin
        group_count[7:0] <= group_count[7:0] + 1'b1;
        if (group_count[7:0] == 8'hff) group_count[15:8] <= group_count[15:8] + 1'b1;
      end
      if (status_accept) status_outstanding <= 1'b1;
      else if (status_sent) status_outstanding <= 1'b0;
    end
  end

  assign packet_active = (mode != HEADER);
  assign group_open    = (open != '0);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      no_token_overflow: assert (!(token_push && token_full));
      start_never_blocked: assert (!(word_valid && start_blocked));
    end
  end

endmodule
