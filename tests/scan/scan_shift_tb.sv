`timescale 1ns / 1ps

// Shift-mode bench for the stitched netlist. Chain lengths come in as plusargs.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA_CYCLES = 256;  // compared bits per chain, at least

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         flag_idle, flag_error, in_ready, out_valid, out_status, out_last;
  wire  [63:0] out_data;
  wire  [23:0] out_addr;

  tile_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .flag_idle  (flag_idle),
    .flag_error (flag_error),
    .in_valid   (1'b0),
    .in_last    (1'b0),
    .in_data    (64'h0),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_status (out_status),
    .out_last   (out_last),
    .out_data   (out_data),
    .out_addr   (out_addr),
    .out_ready  (1'b0)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // PATTERN
  // Each chain gets its own sequence, so that crossed chains are told apart.
  // The first 32 bits alternate, the rest come from a 32-bit Galois LFSR.
  int unsigned lfsr [CHAINS];

  function automatic logic next_bit(int chain, int cycle);
    logic bit_value;
    if (cycle < 32) return ((cycle + chain) % 2) == 1;
    bit_value = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (bit_value ? 32'h8020_0003 : 32'h0);
    return bit_value;
  endfunction

  // SHIFT AND COMPARE
  int length [CHAINS];
  int longest;
  int cycles;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic sent [CHAINS][$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN ERROR no length for chain %0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + EXTRA_CYCLES;

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        sent[chain].push_back(next_bit(chain, cycle));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d first %0d", chain, length[chain],
               compared[chain], mismatches[chain], first_mismatch[chain]);
    $display("SCAN DONE cycles %0d", cycles);
    $finish;
  end

endmodule
