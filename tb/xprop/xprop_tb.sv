`timescale 1ns / 1ps

module xprop_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int MAX_EDGES = 4000;
  localparam int SIGNALS = 19;
  localparam int FIRST_RING_SIGNAL = 13;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         nc_gnt_valid;
  logic         nc_gnt_ready = 1'b1;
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
  logic         sh_tx_ready = 1'b1;
  logic [255:0] sh_tx_flit;
  logic         sh_rx_valid = 1'b0;
  logic         sh_rx_ready;
  logic [255:0] sh_rx_flit = '0;
  logic         rw_valid = 1'b0;
  logic         rw_ready;
  logic [15:0]  rw_data = '0;
  logic         re_valid;
  logic         re_ready = 1'b1;
  logic [15:0]  re_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  ecb dut (.*);

  // clk_core 1.112 ns at this time precision, clk_ring 10 ns
  always #0.556 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

  // signals judged, and the edge from which each must be known
  function automatic string signal_name(int index);
    case (index)
      0: return "nc_gnt_valid";
      1: return "nc_pause_ready";
      2: return "nc_qtr_phase";
      3: return "nq_occ_ready";
      4: return "sh_clk";
      5: return "sh_tx_valid";
      6: return "sh_rx_ready";
      7: return "scan_out";
      8: return "nc_gnt_data while valid";
      9: return "sh_tx_flit while valid";
      10: return "ring request, core side";
      11: return "ring acknowledge, core side";
      12: return "core ready, core side";
      13: return "rw_ready";
      14: return "re_valid";
      15: return "re_data while valid";
      16: return "ring request, ring side";
      17: return "ring acknowledge, ring side";
      18: return "core ready, ring side";
      default: return "?";
    endcase
  endfunction

  function automatic logic unknown(logic [255:0] value);
    return ^value === 1'bx;
  endfunction

  logic [SIGNALS-1:0] unknown_at [0:MAX_EDGES-1];
  int core_edge = 0;
  int core_release_edge = -1;
  int ring_release_edge = -1;
  int phase_edge = -1;

  // the ring handshake is internal, so it is read by its flattened names
  always @(negedge clk_core) begin
    unknown_at[core_edge] <= {
      unknown(dut.\u_ring.ready_ring ),
      unknown(dut.\u_ring.ack_ring ),
      unknown(dut.\u_ring.request ),
      re_valid === 1'b1 && unknown(re_data),
      unknown(re_valid),
      unknown(rw_ready),
      unknown(dut.\u_clocks.core_ready ),
      unknown(dut.\u_ring.ack ),
      unknown(dut.\u_ring.request_core ),
      sh_tx_valid === 1'b1 && unknown(sh_tx_flit),
      nc_gnt_valid === 1'b1 && unknown(nc_gnt_data),
      unknown(scan_out),
      unknown(sh_rx_ready),
      unknown(sh_tx_valid),
      unknown(sh_clk),
      unknown(nq_occ_ready),
      unknown(nc_qtr_phase),
      unknown(nc_pause_ready),
      unknown(nc_gnt_valid)
    };
  end

  // edge R is four edges before the first cycle with nc_qtr_phase high
  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
    if (core_release_edge >= 0 && phase_edge < 0 && nc_qtr_phase === 1'b1)
      phase_edge <= core_edge;
  end

  // transfers seen
  int grants = 0;
  int pauses = 0;
  int reports = 0;
  int tx_flits = 0;
  int rx_flits = 0;

  always @(posedge clk_core) begin
    if (nc_gnt_valid === 1'b1 && nc_gnt_ready)
      grants <= grants + 1;
    if (nc_pause_valid && nc_pause_ready === 1'b1)
      pauses <= pauses + 1;
  end

  always @(posedge sh_clk) begin
    if (sh_tx_valid === 1'b1 && sh_tx_ready)
      tx_flits <= tx_flits + 1;
    if (sh_rx_valid && sh_rx_ready === 1'b1)
      rx_flits <= rx_flits + 1;
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // one packet through the ring node, and its response
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] value,
                             output logic [1:0] status, output logic [31:0] read_value);
    logic [15:0] words [0:2];
    logic [15:0] response [0:2];
    int received = 0;

    words[0] = {1'b0, 4'd0, write, 2'd0, address};
    words[1] = value[15:0];
    words[2] = value[31:16];
    for (int index = 0; index < 3; index++) begin
      @(negedge clk_ring);
      rw_valid = 1'b1;
      rw_data = words[index];
      do
        @(posedge clk_ring);
      while (rw_ready !== 1'b1);
    end
    @(negedge clk_ring);
    rw_valid = 1'b0;
    rw_data = '0;

    for (int cycle = 0; cycle < 100 && received < 3; cycle++) begin
      @(posedge clk_ring);
      if (re_valid === 1'b1 && re_ready) begin
        response[received] = re_data;
        received++;
      end
    end
    if (received < 3)
      $fatal(1, "XPROP FAIL: no response on re_ to address %h", address);
    status = response[0][9:8];
    read_value = {response[2], response[1]};
  endtask

  logic [1:0] status;
  logic [31:0] read_value;
  int ring_accesses = 0;

  initial begin
    // both resets at their minimum length from an unknown start
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_release_edge = core_edge;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        ring_release_edge = core_edge;
      end
    join

    // idle through initialization up to the restart marker
    for (int cycle = 0; cycle < 700 && grants == 0; cycle++)
      wait_core(1);
    if (grants == 0)
      $fatal(1, "XPROP FAIL: no restart marker on nc_gnt");
    wait_core(20);

    // pause vector
    nc_pause_valid = 1'b1;
    nc_pause_data = 64'h0000_0000_0000_0001;
    for (int cycle = 0; cycle < 50 && pauses == 0; cycle++)
      wait_core(1);
    nc_pause_valid = 1'b0;
    nc_pause_data = '0;

    // one local report of word 5, taken at an edge that begins a phase cycle
    nq_occ_data = '0;
    nq_occ_data[6:0] = 7'd5;
    nq_occ_data[23:8] = 16'd3;
    nq_occ_valid = 1'b1;
    for (int cycle = 0; cycle < 100 && reports == 0; cycle++) begin
      @(posedge clk_core);
      if (nq_occ_ready === 1'b1) begin
        #0.1;
        if (nc_qtr_phase === 1'b1)
          reports++;
      end
      @(negedge clk_core);
    end
    nq_occ_valid = 1'b0;
    nq_occ_data = '0;

    // ring: identifier, then the die map, which starts the south restart
    ring_access(1'b0, 8'h00, 32'd0, status, read_value);
    $display("ring read ID: status %0d, value %h", status, read_value);
    ring_accesses++;
    ring_access(1'b1, 8'h03, 32'h0000_0039, status, read_value);
    $display("ring write DIE_MAP: status %0d", status);
    ring_accesses++;

    // restart flits out, and an acknowledge from each remote die
    for (int cycle = 0; cycle < 200 && tx_flits < 3; cycle++)
      wait_core(1);
    for (int die = 1; die <= 3; die++) begin
      @(negedge sh_clk);
      sh_rx_flit = '0;
      sh_rx_flit[1:0] = 2'd1;
      sh_rx_flit[3:2] = die[1:0];
      sh_rx_valid = 1'b1;
      do
        @(posedge sh_clk);
      while (sh_rx_ready !== 1'b1);
    end
    @(negedge sh_clk);
    sh_rx_valid = 1'b0;
    sh_rx_flit = '0;

    wait_core(100);
    ring_access(1'b0, 8'h10, 32'd0, status, read_value);
    $display("ring read STATUS: status %0d, value %h", status, read_value);
    ring_accesses++;

    // idle
    wait_core(200);
    judge();
  end

  task automatic judge();
    int core_start;
    int ring_start;
    int failed = 0;

    $display("transfers: %0d nc_gnt, %0d nc_pause, %0d nq_occ, %0d ring, %0d sh_tx, %0d sh_rx",
             grants, pauses, reports, ring_accesses, tx_flits, rx_flits);
    if (grants < 1 || pauses < 1 || reports < 1 || tx_flits < 3 || rx_flits < 3) begin
      $display("XPROP FAIL: a transfer did not take place");
      failed++;
    end
    if (phase_edge < 0) begin
      $display("XPROP FAIL: nc_qtr_phase never rose after the core reset");
      $fatal(1, "XPROP FAIL");
    end

    core_start = phase_edge - 4;
    ring_start = ring_release_edge;
    $display("core reset released after edge %0d, edge R %0d, ring reset released after edge %0d, end at edge %0d",
             core_release_edge, core_start, ring_start, core_edge);
    for (int index = 0; index < SIGNALS; index++) begin
      int start = index < FIRST_RING_SIGNAL ? core_start : ring_start;
      int first = -1;
      int count = 0;
      for (int edge_index = start; edge_index < core_edge && edge_index < MAX_EDGES; edge_index++)
        if (unknown_at[edge_index][index] !== 1'b0) begin
          if (first < 0)
            first = edge_index;
          count++;
        end
      if (first < 0)
        $display("%-30s from edge %4d: known", signal_name(index), start);
      else
        $display("%-30s from edge %4d: %0d cycles unknown, first at edge %0d", signal_name(index), start, count,
                 first);
      if (count != 0)
        failed++;
    end

    if (failed != 0)
      $fatal(1, "XPROP FAIL: %0d", failed);
    $display("XPROP PASS");
    $finish;
  endtask

  initial begin
    #5us;
    $fatal(1, "XPROP FAIL: watchdog");
  end

endmodule
