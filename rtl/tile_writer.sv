// Packs lane pixels into row words and writes them to the four tile buffer banks.
module tile_writer #(
  parameter int LANES  = 4,
  parameter int ADDR_W = 9
) (
  input  logic                     clk,
  input  logic                     rst,

  // pixels from the lanes
  input  logic [LANES-1:0]         pix_valid,
  input  logic [LANES*8-1:0]       pix_data,
  input  logic [LANES*2-1:0]       pix_tile,
  input  logic [LANES*8-1:0]       pix_index,
  output logic [LANES-1:0]         pix_ready,

  // bank write ports
  output logic [3:0]               bank_write_en,
  output logic [4*ADDR_W-1:0]      bank_write_addr,
  output logic [4*32-1:0]          bank_write_data,

  // set ownership, bit 2*lane + set
  output logic [2*LANES-1:0]       full,
  input  logic                     release_valid,
  input  logic [2:0]               release_lane,
  input  logic                     release_set,

  output logic                     busy
);

  localparam int LW    = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SETS  = (LANES <= 4) ? 2 : 1;   // tile sets per lane
  localparam int DEPTH = 4;
  localparam int EW    = 1 + 2 + 4 + 2 + 32;   // set, tile, row, word, data

  // PER-LANE STATE
  logic [23:0]   packing [LANES][4];   // bytes 0 to 2 of each tile's open word
  logic          pixel_set [LANES];
  logic          next_completes [LANES];
  logic [EW-1:0] queue [LANES][DEPTH];
  logic [1:0]    queue_write [LANES];
  logic [1:0]    queue_read [LANES];
  logic [2:0]    queue_count [LANES];

  logic [LANES-1:0] accept;
  logic [LANES-1:0] push;
  logic [LANES-1:0] pop;
  logic [EW-1:0]    push_entry [LANES];
  logic [EW-1:0]    head [LANES];
  logic [1:0]       head_bank [LANES];
  logic [LANES-1:0] last_pixel;

  // Bank of a queue entry, from the low row bits and the word
  function automatic logic [1:0] bank_of(input logic [3:0] row_word);
    return row_word[3:2] + row_word[1:0];
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [7:0] data;
    logic [1:0] tile;
    logic [7:0] index;

    assign data  = pix_data[8*l +: 8];
    assign tile  = pix_tile[2*l +: 2];
    assign index = pix_index[8*l +: 8];

    assign accept[l]     = pix_valid[l] & pix_ready[l];
    assign push[l]       = accept[l] & (index[1:0] == 2'd3);
    assign last_pixel[l] = accept[l] & (tile == 2'd3) & (index == 8'hff);
    assign push_entry[l] = {pixel_set[l], tile, index[7:4], index[3:2], data, packing[l][tile]};

    // PACKING
    always_ff @(posedge clk) begin
      if (accept[l]) begin
        case (index[1:0])
          2'd0:    packing[l][tile][7:0]   <= data;
          2'd1:    packing[l][tile][15:8]  <= data;
          2'd2:    packing[l][tile][23:16] <= data;
          default: ;
        endcase
      end
    end

    // BURST QUEUE
    always_ff @(posedge clk) begin
      if (push[l]) queue[l][queue_write[l]] <= push_entry[l];
    end

    // The head entry and its bank are kept in registers of their own, so the arbitration
    // starts from flops. A pushed entry becomes the head when the queue is empty after this
    // cycle's pop. Both choices are made before the late pop selects between them.
    logic [EW-1:0] after_pop;
    logic [EW-1:0] no_pop;

    assign after_pop = (queue_count[l] == 3'd1) ? push_entry[l] : queue[l][queue_read[l] + 2'd1];
    assign no_pop    = (queue_count[l] == 3'd0) ? push_entry[l] : head[l];

    always_ff @(posedge clk) begin
      head[l]      <= pop[l] ? after_pop : no_pop;
      head_bank[l] <= pop[l] ? bank_of(after_pop[EW-6 -: 4]) : bank_of(no_pop[EW-6 -: 4]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_write[l] <= '0;
        queue_read[l]  <= '0;
        queue_count[l] <= '0;
      end else begin
        if (push[l]) queue_write[l] <= queue_write[l] + 1'b1;
        if (pop[l])  queue_read[l]  <= queue_read[l] + 1'b1;
        queue_count[l] <= queue_count[l] + 3'(push[l]) - 3'(pop[l]);
      end
    end

    // PIXEL ORDER
    // Slots arrive in order, so the writer knows whether the next pixel closes a word.
    always_ff @(posedge clk) begin
      if (rst) begin
        pixel_set[l]      <= 1'b0;
        next_completes[l] <= 1'b0;
      end else if (accept[l]) begin
        if (last_pixel[l] && SETS == 2) pixel_set[l] <= ~pixel_set[l];
        next_completes[l] <= (tile == 2'd3) ? (index[1:0] == 2'd2) : (index[1:0] == 2'd3);
      end
    end
  end

  // BANK ARBITRATION
  // Each bank serves the lanes whose queue head it holds, in turn from its pointer. Every lane's
  // grant is formed at once from the requests of the lanes ahead of it, not by a chain.
  logic [LW-1:0]    turn [4];
  logic [3:0]       grant_valid;
  logic [LW-1:0]    grant_lane [4];
  logic [LANES-1:0] request [4];
  logic [LANES-1:0] grant [4];

  // Lane m comes before lane l when the pointer is at t
  function automatic logic comes_before(input logic [LW-1:0] t, input int m, input int l);
    int m_distance, l_distance;
    m_distance = (m - int'(t) + LANES) % LANES;
    l_distance = (l - int'(t) + LANES) % LANES;
    return m_distance < l_distance;
  endfunction

  always_comb begin
    pop = '0;
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < LANES; l++) request[b][l] = (queue_count[l] != '0) && (head_bank[l] == 2'(b));
      for (int l = 0; l < LANES; l++) begin
        logic blocked;
        blocked = 1'b0;
        for (int m = 0; m < LANES; m++) begin
          if (m != l) blocked = blocked | (request[b][m] & comes_before(turn[b], m, l));
        end
        grant[b][l] = request[b][l] & ~blocked;
      end
      grant_valid[b] = |grant[b];
      grant_lane[b]  = '0;
      for (int l = 0; l < LANES; l++) begin
        if (grant[b][l]) grant_lane[b] = grant_lane[b] | LW'(l);
      end
      pop = pop | grant[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) turn[b] <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (grant_valid[b]) turn[b] <= (int'(grant_lane[b]) == LANES - 1) ? '0 : grant_lane[b] + 1'b1;
      end
    end
  end

  // BANK WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) bank_write_en <= '0;
    else     bank_write_en <= grant_valid;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (grant_valid[b]) begin
        logic [EW-1:0] entry;
        entry = head[grant_lane[b]];
        // address 16 * slot + row, slot = 4 * (SETS * lane + set) + tile
        bank_write_addr[ADDR_W*b +: ADDR_W] <= {5'((int'(grant_lane[b]) * SETS + int'(entry[EW-1])) * 4 +
                                                   int'(entry[EW-2 -: 2])), entry[EW-4 -: 4]};
        bank_write_data[32*b +: 32] <= entry[31:0];
      end
    end
  end

  // SET OWNERSHIP
  // A set passes to the rotator when the group's last word (tile 3, row 15, word 3) leaves
  // its queue. The rotator's first read of it is latched two edges later.
  logic [2*LANES-1:0] full_next;

  always_comb begin
    full_next = full;
    for (int l = 0; l < LANES; l++) begin
      if (pop[l] && head[l][EW-2 -: 8] == 8'hff)
        full_next[2*l + int'(head[l][EW-1])] = 1'b1;
    end
    if (release_valid) full_next[2*int'(release_lane) + int'(release_set)] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) full <= '0;
    else     full <= full_next;
  end

  // A set is closed from its last pixel until its last word is written, and full after that
  logic [2*LANES-1:0] closed;

  always_ff @(posedge clk) begin
    if (rst) closed <= '0;
    else begin
      for (int l = 0; l < LANES; l++) begin
        if (last_pixel[l]) closed[2*l + int'(pixel_set[l])] <= 1'b1;
      end
      for (int i = 0; i < 2 * LANES; i++) begin
        if (full_next[i]) closed[i] <= 1'b0;
      end
    end
  end

  // PIXEL READY
  // Registered. The lane may send its next pixel when its set is free and, for a pixel that
  // closes a word, the burst queue has room. This cycle's pops are left out to keep the
  // arbitration off this path. With two sets a set that the lane has just left cannot be its
  // next one, and with one set the closed bit holds the lane until the rotator has read it.
  always_ff @(posedge clk) begin
    if (rst) pix_ready <= '0;
    else begin
      for (int l = 0; l < LANES; l++) begin
        logic       set_next;
        logic       set_held;
        logic       completes_next;
        logic [2:0] count_next;
        set_next       = (last_pixel[l] && SETS == 2) ? ~pixel_set[l] : pixel_set[l];
        set_held       = (full[2*l + int'(set_next)] || closed[2*l + int'(set_next)] ||
                          (last_pixel[l] && set_next == pixel_set[l])) &&
                         !(release_valid && int'(release_lane) == l && release_set == set_next);
        completes_next = accept[l] ? ((pix_tile[2*l +: 2] == 2'd3) ? (pix_index[8*l +: 2] == 2'd2)
                                                                   : (pix_index[8*l +: 2] == 2'd3))
                                   : next_completes[l];
        count_next     = queue_count[l] + 3'(push[l]);
        pix_ready[l]   <= !set_held && (count_next < 3'(DEPTH) || !completes_next);
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int l = 0; l < LANES; l++) busy |= (queue_count[l] != '0);
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        queue_no_overflow: assert (!(push[l] && queue_count[l] == 3'(DEPTH) && !pop[l]));
      end
    end
  end

endmodule
