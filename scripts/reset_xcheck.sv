`timescale 1ns / 1ps

// Four-state reset bench for the RTL and for netlists, in func mode with idle inputs.
module reset_xcheck_tb;

  localparam real PERIOD_NS = 12.5;
  localparam int SIGNALS = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         flag_idle, flag_error, in_ready, out_valid, out_status, out_last;
  wire  [63:0] out_data;
  wire  [23:0] out_addr;

  tile_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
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
    .out_ready  (1'b1)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  string names [SIGNALS] = '{"in_ready", "out_valid", "out_status", "out_last", "flag_idle", "flag_error"};
  logic  values [SIGNALS];

  always_comb values = '{in_ready, out_valid, out_status, out_last, flag_idle, flag_error};

  int reset_edges;
  int ready_edges;
  int after;
  int samples;
  int unknown [SIGNALS];
  int first_unknown [SIGNALS];
  int ones [SIGNALS];
  int high_from [SIGNALS];

  task automatic sample(int edge_count, bit released);
    samples++;
    for (int index = 0; index < SIGNALS; index++) begin
      if ($isunknown(values[index])) begin
        if (unknown[index] == 0) first_unknown[index] = edge_count;
        unknown[index]++;
      end
      if (released && values[index] !== 1'b1) high_from[index] = edge_count + 1;
      if (released && values[index] === 1'b1) ones[index]++;
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_edges=%d", reset_edges) || !$value$plusargs("ready_edges=%d", ready_edges) ||
        !$value$plusargs("after=%d", after)) begin
      $display("RESET ERROR plusargs reset_edges, ready_edges and after are needed");
      $finish;
    end
    samples = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = 0;
      ones[index] = 0;
      high_from[index] = 0;
    end

    // ALL-X START
    repeat (2) @(negedge clk);

    // RESET
    // The handshake flops and flags clear as soon as rst_n falls.
    rst_n = 1'b0;
    #1;
    $display("RESET early in_ready %b out_valid %b flag_idle %b flag_error %b",
             in_ready, out_valid, flag_idle, flag_error);
    for (int edge_count = 1; edge_count <= reset_edges; edge_count++) begin
      @(negedge clk);
      if (edge_count == reset_edges) sample(0, 1'b0);
    end

    // RELEASE
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= after; edge_count++) begin
      @(negedge clk);
      sample(edge_count, 1'b1);
    end

    for (int index = 0; index < SIGNALS; index++)
      $display("RESET signal %s unknown %0d first %0d ones %0d high_from %0d", names[index], unknown[index],
               first_unknown[index], ones[index], high_from[index]);
    $display("RESET DONE samples %0d", samples);
    $finish;
  end

endmodule
