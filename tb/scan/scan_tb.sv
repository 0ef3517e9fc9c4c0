`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         nc_gnt_valid;
  logic         nc_gnt_ready = 1'b0;
  logic [31:0]  nc_gnt_data;
  logic         nc_pause_valid = 1'b0;
  logic         nc_pause_ready;
  logic [63:0]  nc_pause_data = '0;
  logic         nc_qtr_phase;
  logic         nq_occ_valid = 1'b0;
  logic         nq_occ_ready;
  logic [127:0] nq_occ_data = '0;
  logic         sh_clk;
  logic         sh_tx_valid;
  logic         sh_tx_ready = 1'b0;
  logic [255:0] sh_tx_flit;
  logic         sh_rx_valid = 1'b0;
  logic         sh_rx_ready;
  logic [255:0] sh_rx_flit = '0;
  logic         rw_valid = 1'b0;
  logic         rw_ready;
  logic [15:0]  rw_data = '0;
  logic         re_valid;
  logic         re_ready = 1'b0;
  logic [15:0]  re_data;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  ecb dut (.*);

  // shift clocks, 10 ns, ring a quarter period behind
  always #5 clk_core = ~clk_core;

  initial begin
    #2.5;
    forever #5 clk_ring = ~clk_ring;
  end

  // 1100 1010 repeated over the first half of the stream, inverted over the second
  function automatic logic pattern(int index, int half);
    logic [7:0] unit = 8'b1100_1010;
    logic value = unit[7 - index % 8];
    return index < half ? value : ~value;
  endfunction

  int misses [CHAIN_COUNT];
  int checked [CHAIN_COUNT];

  task automatic shift(int chain);
    int length = CHAIN_LENGTH[chain];
    int half = (length / 8 + 2) * 8;
    int bits = 2 * half;
    logic expected;

    scan_in[chain] = pattern(0, half);
    for (int edge_index = 0; edge_index < bits + length - 1; edge_index++) begin
      if (chain == CHAIN_COUNT - 1)
        @(posedge clk_ring);
      else
        @(posedge clk_core);
      #1;

      // after edge k the chain's output holds stream bit k - length + 1
      if (edge_index >= length - 1) begin
        expected = pattern(edge_index - length + 1, half) ^ CHAIN_INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (misses[chain] < 3)
            $display("chain %0d: edge %0d, bit %0d: scan_out %b, expected %b", chain, edge_index,
                     edge_index - length + 1, scan_out[chain], expected);
          misses[chain]++;
        end
      end
      scan_in[chain] = edge_index + 1 < bits ? pattern(edge_index + 1, half) : 1'b0;
    end
  endtask

  initial begin
    automatic int failed = 0;

    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      fork
        automatic int index = chain;
        shift(index);
      join_none
    wait fork;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic logic pass = CHAIN_LENGTH[chain] > 0 && checked[chain] > 2 * CHAIN_LENGTH[chain] && misses[chain] == 0;
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d misses: %0s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain] ? "inverting" : "not inverting", checked[chain], misses[chain],
               pass ? "pass" : "FAIL");
      if (!pass)
        failed++;
    end

    if (failed != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    $display("SCAN PASS");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
