`timescale 1ns/1ps

module ecb_tb;
  import ecb_model_pkg::*;

  localparam int LINK = 36;
  localparam int WATCHDOG = 200000;

  localparam int ADDR_ID = 8'h00;
  localparam int ADDR_WEIGHTS = 8'h02;
  localparam int ADDR_DIE_MAP = 8'h03;
  localparam int ADDR_ENABLE_LO = 8'h04;
  localparam int ADDR_ENABLE_HI = 8'h05;
  localparam int ADDR_RATE_LO = 8'h08;
  localparam int ADDR_RATE_HI = 8'h09;
  localparam int ADDR_RATE_WRITE = 8'h0a;
  localparam int ADDR_STATUS = 8'h10;
  localparam int ADDR_HWM = 8'h11;

  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  logic nc_gnt_valid;
  logic nc_gnt_ready = 0;
  logic [31:0] nc_gnt_data;
  logic nc_pause_valid = 0;
  logic nc_pause_ready;
  logic [63:0] nc_pause_data = '0;
  logic nc_qtr_phase;
  logic nq_occ_valid = 0;
  logic nq_occ_ready;
  logic [127:0] nq_occ_data = '0;
  logic sh_clk;
  logic sh_tx_valid;
  logic sh_tx_ready = 0;
  logic [255:0] sh_tx_flit;
  logic sh_rx_valid = 0;
  logic sh_rx_ready;
  logic [255:0] sh_rx_flit = '0;
  logic rw_valid = 0;
  logic rw_ready;
  logic [15:0] rw_data = '0;
  logic re_valid;
  logic re_ready = 0;
  logic [15:0] re_data;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  ecb dut (.*);

  ecb_model model;
  string test = "";
  real period_ns = 1.111;
  int cyc = 0;
  int ring_cyc = 0;
  int unsigned rng = 32'h1234_5678;
  bit finished = 0;
  int max_errors = 25;
  bit trace_ring = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.37;
    forever begin
      #5.0;
      clk_ring = ~clk_ring;
    end
  end

  realtime edge_time = 0;
  realtime edge_period = 1.111;

  always @(posedge clk_core) begin
    cyc <= cyc + 1;
    edge_period = $realtime - edge_time;
    edge_time = $realtime;
  end

  always @(posedge clk_ring)
    ring_cyc <= ring_cyc + 1;

  function int rnd(int n);
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    if (n <= 1)
      return 0;
    return int'(rng % n);
  endfunction

  function void fail(string message);
    model.fail(message);
  endfunction

  // core side state
  int core_state = 1;
  int core_assert = 1;
  int core_release = 0;
  int epoch_p = -1;
  int epoch_s = -1;
  int marker_take = -1;
  int qtr_ready = -1;
  int core_resets = 0;
  bit reset_acted = 0;
  bit [3:0] half_history = '0;
  int last_rx_data = -1000;
  bit no_phase_seen = 0;
  int last_high[5] = '{0, 0, 0, 0, 0};
  int first_taken[3] = '{0, 0, 0};

  bit p_gv = 0;
  logic [31:0] p_gd = '0;
  bit p_pr = 0;
  bit p_qr = 0;
  bit p_qp = 0;
  bit p_hc = 0;
  bit p_tv = 0;
  logic [255:0] p_tf = '0;
  bit p_rr = 0;

  // buffer manager
  int bm_backlog[512];
  int bm_applied[512];
  bit bm_dirty[128];
  bit bm_exclude[128];
  int bm_pointer = 0;
  bit bm_marker = 0;
  bit bm_rr = 1;
  int bm_direct_word[$];
  int bm_direct_edge[$];
  int bm_target = -1;

  // remote dies by physical number, and the link
  int rd_backlog[4][512];
  int rd_seen[4];
  bit rd_ack_due[4];
  bit rd_acked[4];
  int rd_restart_number[4];
  int rd_restart_count[4];
  int rd_delay[4];
  bit rd_down[4];
  bit rd_down_again[4];
  int rd_requests[4];
  int rd_restarts[4];
  int rd_request_gap = 20;
  int rd_applied[4];
  int rd_discarded[4];
  bit rd_gen[4];
  bit rd_steady[4];
  int rd_period[4];
  int rd_next[4];
  bit rd_dirty[4][128];
  int rd_pointer[4];
  int rd_queued[4];
  int rd_return_permille[4];
  int rd_return_port[4][$];
  int rd_return_count[4][$];
  bit rd_ack_junk = 0;
  bit rd_ack_again[4];
  bit rd_lenient[4][512];
  int ack_rx_at[4];
  int ack_rx_count[4];
  int restart_tx_at[4];
  int restart_tx_count[4];
  int link_tx_at[$];
  logic [255:0] link_tx_flit[$];
  int link_rx_at[$];
  logic [255:0] link_rx_flit[$];

  // traffic
  int demand[4][$];
  int arrive_permille[4];
  int arrive_tries[4];
  int arrive_max[4];
  int arrive_cap[4];
  bit gnt_pressure = 0;
  bit tx_pressure = 0;
  bit tx_stall = 0;
  int gnt_hold = 0;
  int tx_hold = 0;
  int tx_delay = 0;
  int pause_permille = 0;
  bit [63:0] pause_next = '0;
  int returned_bytes[64];
  int return_excess[64];
  int recent_at[64][$];
  int recent_bytes[64][$];

  // ring
  int ring_state = 1;
  int ring_assert = 1;
  int ring_release = 0;
  bit ring_busy = 0;
  int ring_words_in = 0;
  int ring_words_out = 0;
  logic [15:0] ring_send[$];
  logic [15:0] ring_reply[$];
  int ring_reply_cycle = 0;
  bit ring_dropped = 0;
  bit ring_pressure = 0;
  bit p_rw_ready = 0;
  bit p_re_valid = 0;
  logic [15:0] p_re_data = '0;

  // register shadows
  int sh_weights = 32'h1111;
  int sh_die_map = 32'h39;
  bit sh_die_map_written = 0;
  int sh_die_map_number = 0;
  int ring_number = 0;
  int request_number = 0;
  bit [63:0] sh_enable = '0;
  int sh_rate_lo = 0;
  int sh_rate_hi = 0;
  int sh_hwm = 0;

  task automatic init_state();
    for (int q = 0; q < 512; q++) begin
      bm_backlog[q] = 0;
      bm_applied[q] = 0;
      for (int d = 0; d < 4; d++)
        rd_backlog[d][q] = 0;
    end
    for (int w = 0; w < 128; w++) begin
      bm_dirty[w] = 0;
      bm_exclude[w] = 0;
      for (int d = 0; d < 4; d++)
        rd_dirty[d][w] = 0;
    end
    for (int d = 0; d < 4; d++) begin
      rd_seen[d] = 0;
      rd_ack_due[d] = 0;
      rd_acked[d] = 0;
      rd_restart_number[d] = 0;
      rd_restart_count[d] = 0;
      rd_delay[d] = 0;
      rd_down[d] = 0;
      rd_down_again[d] = 0;
      rd_requests[d] = 0;
      rd_applied[d] = 0;
      rd_discarded[d] = 0;
      rd_gen[d] = 1;
      rd_steady[d] = 0;
      rd_period[d] = 6;
      rd_next[d] = 0;
      rd_pointer[d] = 0;
      rd_queued[d] = 0;
      rd_return_permille[d] = 0;
      rd_ack_again[d] = 0;
      rd_restarts[d] = 0;
      ack_rx_at[d] = -1;
      ack_rx_count[d] = -1;
      restart_tx_at[d] = -1;
      restart_tx_count[d] = -1;
      for (int q = 0; q < 512; q++)
        rd_lenient[d][q] = 0;
      arrive_permille[d] = 0;
      arrive_tries[d] = 1;
      arrive_max[d] = 1;
      arrive_cap[d] = 0;
    end
    for (int p = 0; p < 64; p++) begin
      returned_bytes[p] = 0;
      return_excess[p] = 0;
    end
  endtask

  function bit [255:0] data_flit(int d, int w);
    bit [255:0] f;
    f = '0;
    f[3:2] = d;
    if (w >= 0) begin
      f[4] = 1;
      f[11:5] = w;
      f[19:12] = rd_seen[d];
      for (int c = 0; c < 4; c++)
        f[20 + 16 * c +: 16] = min2(65535, rd_backlog[d][4 * w + c]);
      rd_dirty[d][w] = 0;
    end
    for (int i = 0; i < 2; i++)
      if (rd_return_port[d].size() > 0) begin
        f[84 + 16 * i + 15] = 1;
        f[84 + 16 * i + 9 +: 6] = rd_return_port[d].pop_front();
        f[84 + 16 * i +: 4] = rd_return_count[d].pop_front();
      end
    return f;
  endfunction

  function void rx_push(int at, bit [255:0] flit);
    int i;
    i = link_rx_at.size();
    while (i > (sh_rx_valid ? 1 : 0) && link_rx_at[i - 1] > at)
      i--;
    link_rx_at.insert(i, at);
    link_rx_flit.insert(i, flit);
    rd_queued[flit[3:2]]++;
  endfunction

  function int remote_pick(int d);
    for (int i = 0; i < 128; i++) begin
      int w;
      w = (rd_pointer[d] + i) & 127;
      if (rd_dirty[d][w]) begin
        rd_pointer[d] = (w + 1) & 127;
        return w;
      end
    end
    if (rd_steady[d]) begin
      int w;
      w = rd_pointer[d];
      rd_pointer[d] = (w + 1) & 127;
      return w;
    end
    return -1;
  endfunction

  function void remote_deliver(bit [255:0] flit);
    int d;
    d = flit[3:2];
    if (flit[1:0] == 1) begin
      // restarts of this die alone since the core reset
      if (flit[243:236] != rd_restarts[d])
        fail($sformatf("physical die %0d got a restart flit with die restart count %0d, expected %0d", d, flit[243:236], rd_restarts[d]));
      if (rd_down_again[d]) begin
        rd_down_again[d] = 0;
        remote_reset(d);
        return;
      end
      rd_down[d] = 0;
      rd_requests[d] = 0;
      rd_ack_due[d] = 1;
      rd_acked[d] = 0;
      rd_restart_number[d] = flit[235:228];
      rd_restart_count[d] = flit[243:236];
      return;
    end
    if (rd_down[d]) begin
      for (int k = 0; k < 7; k++)
        rd_discarded[d] += flit[4 + 32 * k];
      return;
    end
    for (int k = 0; k < 7; k++) begin
      bit [31:0] entry;
      entry = flit[4 + 32 * k +: 32];
      if (entry[0]) begin
        int w;
        int sum;
        w = entry[7:1];
        sum = 0;
        for (int c = 0; c < 4; c++) begin
          int n;
          n = entry[16 + 4 * c +: 4];
          rd_backlog[d][4 * w + c] -= n;
          if (rd_backlog[d][4 * w + c] < 0) begin
            if (!rd_lenient[d][4 * w + c])
              fail($sformatf("physical die %0d queue %0d granted beyond its depth", d, 4 * w + c));
            rd_backlog[d][4 * w + c] = 0;
          end
          sum += n;
        end
        rd_seen[d] = entry[15:8];
        rd_dirty[d][w] = 1;
        rd_applied[d]++;
        if (rnd(1000) < rd_return_permille[d]) begin
          rd_return_port[d].push_back(w >> 1);
          rd_return_count[d].push_back(min2(8, max2(1, sum)));
        end
      end
    end
  endfunction

  // A remote die reset alone loses its queues, returns and sequence state. It asks for a
  // restart and drops grant flits until the restart flit comes.
  function void remote_reset(int d);
    rd_down[d] = 1;
    rd_restarts[d] = (rd_restarts[d] + 1) & 255;
    rd_requests[d] = 3;
    rd_ack_due[d] = 0;
    rd_acked[d] = 0;
    rd_seen[d] = 0;
    rd_return_port[d].delete();
    rd_return_count[d].delete();
    for (int q = 0; q < 512; q++)
      rd_backlog[d][q] = 0;
    for (int w = 0; w < 128; w++)
      rd_dirty[d][w] = 0;
    rd_next[d] = cyc;
  endfunction

  function void remote_generate(int n);
    for (int d = 1; d < 4; d++) begin
      if (n < rd_next[d] || rd_queued[d] >= 4)
        continue;
      if (rd_requests[d] > 0) begin
        bit [255:0] f;
        f = '0;
        f[1:0] = 2;
        f[3:2] = d;
        rd_requests[d]--;
        rx_push(n + LINK + rd_delay[d], f);
        rd_next[d] = n + rd_request_gap;
      end else if (rd_down[d]) begin
        continue;
      end else if (rd_ack_again[d]) begin
        bit [255:0] f;
        f = '0;
        f[1:0] = 1;
        f[3:2] = d;
        f[4] = 1;
        f[11:5] = 9;
        f[20 +: 64] = {4{16'd777}};
        f[123:116] = rd_restart_number[d];
        f[131:124] = rd_restart_count[d];
        rd_ack_again[d] = 0;
        rx_push(n + LINK + rd_delay[d], f);
        rd_next[d] = n + rd_period[d];
      end else if (rd_ack_due[d]) begin
        bit [255:0] f;
        f = '0;
        f[1:0] = 1;
        f[3:2] = d;
        f[123:116] = rd_restart_number[d];
        f[131:124] = rd_restart_count[d];
        if (rd_ack_junk) begin
          f[4] = 1;
          f[11:5] = 77;
          f[19:12] = 200;
          f[20 +: 64] = {4{16'd999}};
          f[84 + 15] = 1;
          f[84 + 9 +: 6] = 5;
          f[84 +: 4] = 8;
        end
        rd_ack_due[d] = 0;
        rd_acked[d] = 1;
        rd_seen[d] = 0;
        for (int w = 0; w < 128; w++)
          rd_dirty[d][w] = 1;
        rd_pointer[d] = 0;
        rx_push(n + LINK + rd_delay[d], f);
        rd_next[d] = n + rd_period[d];
      end else if (rd_acked[d] && rd_gen[d]) begin
        int w;
        w = remote_pick(d);
        if (w >= 0 || rd_return_port[d].size() > 0) begin
          rx_push(n + LINK + rd_delay[d], data_flit(d, w));
          rd_next[d] = n + rd_period[d];
        end
      end
    end
  endfunction

  function void arrivals();
    for (int d = 0; d < 4; d++) begin
      if (arrive_permille[d] == 0 || demand[d].size() == 0)
        continue;
      for (int i = 0; i < arrive_tries[d]; i++)
        if (rnd(1000) < arrive_permille[d]) begin
          int q;
          int n;
          q = demand[d][rnd(demand[d].size())];
          n = 1 + rnd(arrive_max[d]);
          if (d == 0) begin
            if (bm_backlog[q] + n <= arrive_cap[d]) begin
              bm_backlog[q] += n;
              bm_dirty[q >> 2] = 1;
            end
          end else if (rd_backlog[d][q] + n <= arrive_cap[d]) begin
            rd_backlog[d][q] += n;
            rd_dirty[d][q >> 2] = 1;
          end
        end
    end
  endfunction

  function bit [127:0] local_report(int w);
    bit [127:0] data;
    data = '0;
    data[6:0] = w;
    for (int c = 0; c < 4; c++) begin
      int q;
      q = 4 * w + c;
      data[8 + 16 * c +: 16] = min2(65535, bm_backlog[q]);
      if (bm_applied[q] > 63)
        fail($sformatf("testbench buffer manager let queue %0d apply %0d credits between reports", q, bm_applied[q]));
      data[72 + 6 * c +: 6] = min2(63, bm_applied[q]);
      bm_applied[q] = 0;
    end
    bm_dirty[w] = 0;
    return data;
  endfunction

  function int local_pick();
    for (int i = 0; i < 128; i++) begin
      int w;
      w = (bm_pointer + i) & 127;
      if (bm_dirty[w] && !bm_exclude[w]) begin
        bm_pointer = (w + 1) & 127;
        return w;
      end
    end
    return -1;
  endfunction

  function void local_grant(bit [31:0] data);
    if (data[31]) begin
      for (int q = 0; q < 512; q++)
        bm_applied[q] = 0;
      for (int w = 0; w < 128; w++)
        bm_dirty[w] = 1;
      bm_marker = 1;
      return;
    end
    for (int c = 0; c < 4; c++) begin
      int q;
      int n;
      q = 4 * data[6:0] + c;
      n = data[7 + 4 * c +: 4];
      if (n > 0) begin
        bm_backlog[q] -= n;
        if (bm_backlog[q] < 0)
          fail($sformatf("local queue %0d granted beyond its depth", q));
        bm_applied[q] += n;
        bm_dirty[data[6:0]] = 1;
      end
    end
  endfunction

  // one clk_core cycle, sampled mid-cycle
  function void core_tick();
    int n;
    bit gv;
    logic [31:0] gd;
    bit pr;
    bit qp;
    bit qr;
    bit hc;
    bit tv;
    logic [255:0] tf;
    bit rr;
    bit half;
    bit gnt_take;
    bit pause_take;
    bit nq_take;
    bit tx_take;
    bit rx_take;
    bit quiet;
    bit judged;

    n = cyc;
    model.now = n;
    gv = nc_gnt_valid === 1'b1;
    gd = nc_gnt_data;
    pr = nc_pause_ready === 1'b1;
    qp = nc_qtr_phase === 1'b1;
    qr = nq_occ_ready === 1'b1;
    hc = sh_clk === 1'b1;
    tv = sh_tx_valid === 1'b1;
    tf = sh_tx_flit;
    rr = sh_rx_ready === 1'b1;
    half = hc && !p_hc;
    half_history = {half_history[2:0], hc};

    if (!rst_core_n && core_state != 1) begin
      core_state = 1;
      core_assert = n + 1;
      core_resets++;
      model.end_epoch();
      epoch_p = -1;
      epoch_s = -1;
      marker_take = -1;
      qtr_ready = -1;
      bm_marker = 0;
      sh_weights = 32'h1111;
      sh_die_map = 32'h39;
      sh_die_map_written = 0;
      sh_die_map_number = 0;
      for (int d = 0; d < 4; d++)
        rd_restarts[d] = 0;
      sh_enable = '0;
      sh_rate_lo = 0;
      sh_rate_hi = 0;
      sh_hwm = 0;
    end else if (rst_core_n && core_state == 1) begin
      core_state = 2;
      core_release = n + 1;
    end

    gnt_take = p_gv && nc_gnt_ready;
    pause_take = nc_pause_valid && p_pr;
    nq_take = qp && nq_occ_valid && p_qr;
    tx_take = half && p_tv && sh_tx_ready;
    rx_take = half && sh_rx_valid && p_rr;

    // A grant or flit offered before the first core reset has acted comes from
    // the power-up state, so the buffer manager and the adapter drop it.
    if (!reset_acted) begin
      gnt_take = 0;
      tx_take = 0;
    end

    // reset and start
    judged = n >= core_assert + 6;
    if (judged)
      reset_acted = 1;
    if (core_state != 0 && n >= core_assert) begin
      if (gv)
        last_high[0] = n - core_assert + 1;
      if (pr)
        last_high[1] = n - core_assert + 1;
      if (qr)
        last_high[2] = n - core_assert + 1;
      if (tv)
        last_high[3] = n - core_assert + 1;
      if (rr)
        last_high[4] = n - core_assert + 1;
    end
    if (core_state == 2 && qp) begin
      epoch_p = n;
      epoch_s = n + 520;
      core_state = 0;
      model.begin_epoch(n);
      $display("core reset %0d: asserted at edge %0d, released at edge %0d, P = %0d, S = %0d", core_resets, core_assert, core_release, epoch_p, epoch_s);
      if (core_resets > 0)
        $display("  last high after edge N of the reset: nc_gnt_valid %0d, nc_pause_ready %0d, nq_occ_ready %0d, sh_tx_valid %0d, sh_rx_ready %0d",
                 last_high[0], last_high[1], last_high[2], last_high[3], last_high[4]);
      for (int i = 0; i < 5; i++)
        last_high[i] = 0;
      if (half_history[3:1] != 3'b010)
        fail($sformatf("sh_clk in cycles P-3 to P-1 was %b, expected low, high, low", half_history[3:1]));
      if (n - core_release > 64)
        fail($sformatf("P came %0d cycles after the reset release", n - core_release));
    end
    if (core_state == 2 && n > core_release + 64 && !no_phase_seen) begin
      no_phase_seen = 1;
      fail("nc_qtr_phase never rose after the core reset");
    end
    quiet = core_state != 0 || n < epoch_s;
    if (judged) begin
      if (core_state != 0 && qp)
        fail("nc_qtr_phase high in reset");
      if (quiet && gv)
        fail("nc_gnt_valid high in reset or initialization");
      if (quiet && pr)
        fail("nc_pause_ready high in reset or initialization");
      if (quiet && rr)
        fail("sh_rx_ready high in reset or initialization");
      if (quiet && tv)
        fail("sh_tx_valid high in reset or initialization");
      if (qr && (quiet || qtr_ready < 0 || n < qtr_ready))
        fail("nq_occ_ready high before the restart marker was accepted");
    end
    if (core_state == 0) begin
      if (qp != (((n - epoch_p) & 3) == 0))
        fail($sformatf("nc_qtr_phase %0d in cycle P+%0d", qp, n - epoch_p));
      if (hc != (((n - epoch_p) & 1) == 0))
        fail($sformatf("sh_clk %0d in cycle P+%0d", hc, n - epoch_p));
      if (n >= epoch_s && !pr)
        fail("nc_pause_ready low after S");
      if (n == epoch_s && !rr)
        fail("sh_rx_ready low in cycle S");
      if (n == epoch_s && !gv)
        fail("restart marker not presented in cycle S");
      if (qtr_ready >= 0 && n >= qtr_ready && !qr)
        fail("nq_occ_ready low after the restart marker");
      if (n > epoch_s && !rr && n > last_rx_data + 64)
        fail("sh_rx_ready low with no report or return accepted in the last 64 cycles");
      if (!half && (tv != p_tv || (tv && tf != p_tf) || rr != p_rr))
        fail("sh_tx or sh_rx_ready changed between sh_clk edges");
      if (!qp && qr != p_qr)
        fail("nq_occ_ready changed between clk_qtr edges");
      if (p_gv && !gnt_take && (!gv || gd != p_gd))
        fail($sformatf("nc_gnt dropped or changed %h without a transfer", p_gd));
      if (half && p_tv && !tx_take && (!tv || tf != p_tf))
        fail("sh_tx dropped or changed a flit without a transfer");

      // first transfer of each input port after the reset
      if (n == epoch_s + 1 && nc_pause_valid) begin
        first_taken[0]++;
        if (!pause_take)
          fail("pause offered from before S not taken at edge S+1");
      end
      if (n == epoch_s + 2 && sh_rx_valid) begin
        first_taken[1]++;
        if (!rx_take)
          fail("sh_rx flit offered from before S not taken at edge S+2");
      end
      if (qtr_ready >= 0 && n == qtr_ready + 4 && nq_occ_valid) begin
        first_taken[2]++;
        if (!nq_take)
          fail("local report offered before the marker not taken at the first clk_qtr edge after ready rose");
      end
    end

    // ports to the model
    if (core_state == 0 && n > epoch_p) begin
      if (gnt_take) begin
        model.observe_north_take(n);
        if (p_gd[31] && marker_take < 0) begin
          marker_take = n;
          qtr_ready = epoch_p + 4 * ((n - epoch_p) / 4 + 1);
        end
      end
      if (gv && (!p_gv || gnt_take))
        model.observe_north_load(n, gd, model.north_exact || !p_gv);
      if (half && n >= epoch_s && (!p_tv || tx_take))
        model.observe_tx(n, tv, tf);
      if (rx_take) begin
        model.observe_rx(n, sh_rx_flit);
        if (sh_rx_flit[4] || sh_rx_flit[99] || sh_rx_flit[115])
          last_rx_data = n;
        if (sh_rx_flit[1:0] == 0 && model.acked[model.remote_of(sh_rx_flit[3:2])])
          for (int i = 0; i < 2; i++)
            if (sh_rx_flit[84 + 16 * i + 15]) begin
              int port;
              int bytes;
              port = sh_rx_flit[84 + 16 * i + 9 +: 6];
              bytes = 256 * sh_rx_flit[84 + 16 * i +: 4];
              returned_bytes[port] += bytes;

              // what this return and those of the last sweep may lift a drained bucket past its burst
              recent_at[port].push_back(n);
              recent_bytes[port].push_back(bytes);
              while (recent_at[port][0] < n - 168) begin
                void'(recent_at[port].pop_front());
                void'(recent_bytes[port].pop_front());
              end
              begin
                int recent;
                recent = 0;
                foreach (recent_bytes[port][k])
                  recent += recent_bytes[port][k];
                return_excess[port] += min2(bytes, max2(0, 255 + 2 * model.rate_inc[port] + recent - model.rate_burst[port]));
              end
            end
      end
      if (nq_take) begin
        model.observe_local_report(n, nq_occ_data);
        if (bm_target >= 0) begin
          if (n != bm_target)
            fail($sformatf("directed local report transferred at edge %0d, planned %0d", n, bm_target));
          bm_target = -1;
        end
      end
      if (pause_take)
        model.observe_pause(n, nc_pause_data);
    end

    // the buffer manager
    if (gnt_take)
      local_grant(p_gd);
    if (qp) begin
      if (nq_take)
        nq_occ_valid = 0;
      if (!nq_occ_valid && bm_marker) begin
        if (bm_direct_word.size() > 0 && bm_direct_edge[0] - 4 <= n) begin
          bm_target = bm_direct_edge.pop_front();
          nq_occ_data = local_report(bm_direct_word.pop_front());
          nq_occ_valid = 1;
        end else if (bm_rr) begin
          int w;
          w = local_pick();
          if (w >= 0) begin
            nq_occ_data = local_report(w);
            nq_occ_valid = 1;
          end
        end
      end
    end

    // the adapter and the remote dies
    if (tx_take && p_tf[1:0] == 1) begin
      restart_tx_at[p_tf[3:2]] = n;
      restart_tx_count[p_tf[3:2]] = p_tf[243:236];
    end
    if (rx_take && sh_rx_flit[1:0] == 1) begin
      ack_rx_at[sh_rx_flit[3:2]] = n;
      ack_rx_count[sh_rx_flit[3:2]] = sh_rx_flit[131:124];
    end
    if (tx_take) begin
      link_tx_at.push_back(n + LINK + tx_delay);
      link_tx_flit.push_back(p_tf);
    end
    while (link_tx_at.size() > 0 && link_tx_at[0] <= n) begin
      void'(link_tx_at.pop_front());
      remote_deliver(link_tx_flit.pop_front());
    end
    remote_generate(n);
    if (rx_take) begin
      rd_queued[sh_rx_flit[3:2]]--;
      void'(link_rx_at.pop_front());
      void'(link_rx_flit.pop_front());
      sh_rx_valid = 0;
    end
    if (half) begin
      if (!sh_rx_valid && link_rx_at.size() > 0 && link_rx_at[0] <= n) begin
        sh_rx_valid = 1;
        sh_rx_flit = link_rx_flit[0];
      end
      if (tx_stall) begin
        sh_tx_ready = 0;
      end else if (tx_pressure) begin
        if (tx_hold > 0) begin
          tx_hold--;
          sh_tx_ready = 0;
        end else if (rnd(100) < 20) begin
          tx_hold = rnd(6);
          sh_tx_ready = 0;
        end else begin
          sh_tx_ready = 1;
        end
      end else begin
        sh_tx_ready = 1;
      end
    end

    // north grant acceptance
    if (gnt_pressure) begin
      if (gnt_hold > 0) begin
        gnt_hold--;
        nc_gnt_ready = 0;
      end else if (rnd(100) < 10) begin
        gnt_hold = rnd(12);
        nc_gnt_ready = 0;
      end else begin
        nc_gnt_ready = 1;
      end
    end else begin
      nc_gnt_ready = 1;
    end

    // pause
    if (pause_take)
      nc_pause_valid = 0;
    if (!nc_pause_valid && pause_permille > 0 && rnd(1000) < pause_permille) begin
      int port;
      port = rnd(64);
      pause_next[port] = ~pause_next[port];
      if (rnd(4) == 0)
        pause_next = '0;
      nc_pause_data = pause_next;
      nc_pause_valid = 1;
    end

    arrivals();

    model.step(n);
    if (model.errors >= max_errors && !finished) begin
      finished = 1;
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
    if (n > WATCHDOG && !finished) begin
      finished = 1;
      $display("ERROR watchdog: run did not end by cycle %0d", WATCHDOG);
      $display("BENCH FAIL");
      $finish;
    end

    p_gv = gv;
    p_gd = gd;
    p_pr = pr;
    p_qr = qr;
    p_qp = qp;
    p_hc = hc;
    p_tv = tv;
    p_tf = tf;
    p_rr = rr;
  endfunction

  always @(negedge clk_core)
    if (model != null)
      core_tick();

  // one clk_ring cycle
  function void ring_tick();
    int n;
    bit rw_take;
    bit re_take;
    bit rv;
    logic [15:0] rdata;
    n = ring_cyc;
    rv = re_valid === 1'b1;
    rdata = re_data;
    if (!rst_ring_n && ring_state == 0) begin
      ring_state = 1;
      ring_assert = n + 1;
      ring_busy = 0;
      ring_words_in = 0;
      ring_words_out = 0;
      ring_send.delete();
      ring_reply.delete();
      ring_dropped = 1;
      ring_number = 0;
      rw_valid = 0;
    end else if (rst_ring_n && ring_state == 1) begin
      ring_state = 0;
      ring_release = n + 1;
    end
    rw_take = rw_valid && p_rw_ready;
    re_take = p_re_valid && re_ready;
    if (ring_state == 1 && n >= ring_assert + 3) begin
      if (rw_ready === 1'b1)
        fail("rw_ready high in ring reset");
      if (rv)
        fail("re_valid high in ring reset");
    end
    if (ring_state == 0 && n > ring_release + 1 && p_re_valid && !re_take && (!rv || rdata != p_re_data))
      fail("re_ dropped or changed a word without a transfer");
    if (ring_state == 0) begin
      if (rw_take) begin
        if (ring_busy)
          fail("ring node took a packet before the previous one had left");
        ring_words_in++;
        if (ring_words_in == 3) begin
          ring_words_in = 0;
          ring_busy = 1;
        end
      end
      if (re_take) begin
        ring_reply.push_back(p_re_data);
        if (ring_reply.size() % 3 == 1)
          ring_reply_cycle = cyc;
        ring_words_out++;
        if (ring_words_out == 3) begin
          ring_words_out = 0;
          ring_busy = 0;
        end
      end
    end
    if (rw_take && ring_send.size() > 0)
      void'(ring_send.pop_front());
    rw_valid = ring_send.size() > 0;
    if (rw_valid)
      rw_data = ring_send[0];
    re_ready = ring_pressure ? (rnd(3) != 0) : 1'b1;
    p_rw_ready = rw_ready === 1'b1;
    p_re_valid = rv;
    p_re_data = rdata;
  endfunction

  always @(negedge clk_ring)
    if (model != null)
      ring_tick();

  // scenario helpers, run a quarter cycle after a clk_core edge

  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(posedge clk_ring);
    #2.5;
  endtask

  // the access itself waits on the ring; everything else is in functions, which are not inlined
  logic [15:0] access_header;
  logic [31:0] access_data;
  logic [15:0] reply_header;
  logic [31:0] reply_data;
  int access_first;
  int access_last;
  bit access_ok;
  int access_guard;

  function void ring_post(logic [15:0] header, logic [31:0] data);
    access_header = header;
    access_data = data;
    ring_reply.delete();
    ring_dropped = 0;
    ring_send.push_back(header);
    ring_send.push_back(data[15:0]);
    ring_send.push_back(data[31:16]);
    access_first = cyc;
    access_guard = 0;
  endfunction

  function bit ring_waiting();
    access_guard++;
    return ring_reply.size() < 3 && !ring_dropped && access_guard < 3000;
  endfunction

  function void ring_collect();
    access_ok = 0;
    reply_header = '0;
    reply_data = '0;
    access_last = cyc;
    if (ring_dropped)
      return;
    if (access_guard >= 3000) begin
      fail($sformatf("no ring response to header %h", access_header));
      return;
    end
    reply_header = ring_reply[0];
    reply_data = {ring_reply[2], ring_reply[1]};
    access_last = ring_reply_cycle;
    ring_reply.delete();
    access_ok = 1;
  endfunction

  task automatic ring_access(input logic [15:0] header, input logic [31:0] data);
    ring_post(header, data);
    while (ring_waiting())
      @(negedge clk_ring);
    #1;
    ring_collect();
  endtask

  // 0 surely running, 1 surely in reset or initializing, 2 either
  function int core_condition(int first, int last);
    if (core_state == 0 && epoch_s >= 0 && first >= epoch_s + 40 && core_assert < first)
      return 0;
    if (first >= core_assert + 40 && (epoch_s < 0 || last < epoch_s))
      return 1;
    return 2;
  endfunction

  function bit known_address(int addr);
    return addr == ADDR_ID || addr == ADDR_WEIGHTS || addr == ADDR_DIE_MAP || addr == ADDR_ENABLE_LO || addr == ADDR_ENABLE_HI ||
           addr == ADDR_RATE_LO || addr == ADDR_RATE_HI || addr == ADDR_RATE_WRITE || addr == ADDR_STATUS || addr == ADDR_HWM;
  endfunction

  function void check_reply(logic [15:0] reply, bit write, int addr, int first, int last, output int status);
    int condition;
    status = reply[9:8];
    if (reply[15] != 1 || reply[14:11] != 0 || reply[10] != write || reply[7:0] != addr[7:0])
      fail($sformatf("ring reply header %h to a %s of %02h", reply, write ? "write" : "read", addr));
    condition = core_condition(first, last);
    if (condition == 1 && status != 1)
      fail($sformatf("ring access to %02h answered status %0d in core reset", addr, status));
    if (condition == 0 && status != (known_address(addr) ? 0 : 2))
      fail($sformatf("ring access to %02h answered status %0d", addr, status));
    if (condition == 2 && status != 1 && status != (known_address(addr) ? 0 : 2))
      fail($sformatf("ring access to %02h answered status %0d", addr, status));
  endfunction

  // one process performs every ring access, so the checks exist once in the compiled bench
  int request_kind = 0;
  int request_addr = 0;
  logic [15:0] request_header = '0;
  logic [31:0] request_data = '0;
  logic [15:0] request_expected = '0;
  int request_old = 0;
  int request_new = 0;
  int request_mask = 0;
  int requests = 0;
  int served = 0;
  int result_status = 0;
  logic [31:0] result_value = '0;

  function void serve();
    case (request_kind)
      0: result_status = finish_write(request_addr, request_data);
      1: begin
        result_value = reply_data;
        result_status = finish_read(request_addr, reply_data);
      end
      2: check_packet(request_header, request_data, request_expected);
      default: result_value = check_either(request_addr, request_old, request_new, request_mask);
    endcase
  endfunction

  initial begin
    forever begin
      @(negedge clk_ring);
      if (served < requests) begin
        ring_access(request_header, request_data);
        serve();
        model.hold_at = FAR;
        served++;
      end
    end
  end

  task automatic request(int kind, int addr, logic [15:0] header, logic [31:0] data);
    request_kind = kind;
    request_addr = addr;
    request_header = header;
    request_data = data;
    if (kind == 0 && addr == ADDR_DIE_MAP) begin
      ring_number = (ring_number + 1) & 255;
      request_number = ring_number;
      if (!sh_die_map_written)
        model.die_map_request(data[5:0], cyc, ring_number);
    end
    if (kind == 0 && (addr == ADDR_WEIGHTS || addr == ADDR_ENABLE_LO || addr == ADDR_ENABLE_HI || addr == ADDR_RATE_WRITE))
      model.hold_at = cyc;
    if (kind == 1 && addr == ADDR_STATUS)
      model.status_begin(cyc);
    requests++;
    while (served < requests)
      @(negedge clk_ring);
    #1;
  endtask

  task automatic reg_write(input int addr, input logic [31:0] data, output int status);
    request(0, addr, {1'b0, 4'd0, 1'b1, 2'd0, addr[7:0]}, data);
    status = result_status;
  endtask

  function int finish_write(int addr, logic [31:0] data);
    logic [15:0] reply;
    logic [31:0] echo;
    int first;
    int last;
    int status;
    reply = reply_header;
    echo = reply_data;
    first = access_first;
    last = access_last;
    status = -1;
    if (addr == ADDR_DIE_MAP && !sh_die_map_written)
      model.die_map_reply(access_ok && reply[9:8] == 0, last);
    if (!access_ok)
      return status;
    check_reply(reply, 1, addr, first, last, status);
    if (trace_ring)
      $display("trace %0d: write %02h = %h status %0d, access %0d to %0d", cyc, addr, data, status, first, last);
    // the node puts its restart number into bits 15:8 of every DIE_MAP write
    if (addr == ADDR_DIE_MAP) begin
      if (echo[15:8] != request_number)
        fail($sformatf("DIE_MAP write reply carries restart number %0d, expected %0d", echo[15:8], request_number));
      echo[15:8] = data[15:8];
    end
    if (echo != data)
      fail($sformatf("write reply to %02h carries %h, written %h", addr, echo, data));

    // a core reset asserted during the access clears what the write set
    if (status != 0 || core_assert > first)
      return status;
    case (addr)
      ADDR_WEIGHTS: begin
        sh_weights = data[15:0];
        model.set_weights(sh_weights, last);
      end
      ADDR_DIE_MAP: begin
        if (!sh_die_map_written) begin
          sh_die_map = data[5:0];
          sh_die_map_number = request_number;
          sh_die_map_written = 1;
        end
      end
      ADDR_ENABLE_LO, ADDR_ENABLE_HI: begin
        for (int i = 0; i < 32; i++) begin
          int p;
          p = (addr == ADDR_ENABLE_HI ? 32 : 0) + i;
          model.set_enable(p, data[i], first, last);
          sh_enable[p] = data[i];
        end
      end
      ADDR_RATE_LO:
        sh_rate_lo = data;
      ADDR_RATE_HI:
        sh_rate_hi = data[3:0];
      ADDR_RATE_WRITE:
        model.set_rate(data[5:0], sh_rate_lo & 16'hffff, (sh_rate_hi << 16) | ((sh_rate_lo >> 16) & 16'hffff));
      default: ;
    endcase
    return status;
  endfunction

  task automatic reg_read(input int addr, output logic [31:0] value, output int status);
    request(1, addr, {1'b0, 4'd0, 1'b0, 2'd0, addr[7:0]}, 32'h0);
    value = result_value;
    status = result_status;
  endtask

  function int finish_read(int addr, logic [31:0] value);
    logic [15:0] reply;
    int first;
    int last;
    int status;
    reply = reply_header;
    first = access_first;
    last = access_last;
    status = -1;
    if (!access_ok && addr == ADDR_STATUS)
      model.status_end(-1, last);
    if (!access_ok)
      return status;
    check_reply(reply, 0, addr, first, last, status);
    if (status != 0 && addr == ADDR_STATUS)
      model.status_end(-1, last);
    if (status != 0)
      return status;
    case (addr)
      ADDR_ID:
        if (value != 32'h0ecb0001)
          fail($sformatf("ID reads %h", value));
      ADDR_WEIGHTS:
        if (value[15:0] != sh_weights[15:0])
          fail($sformatf("WEIGHTS reads %h, expected %h", value, sh_weights));
      ADDR_DIE_MAP:
        if (value[5:0] != sh_die_map[5:0] || value[15:8] != sh_die_map_number[7:0])
          fail($sformatf("DIE_MAP reads %h, expected %h with restart number %0d", value, sh_die_map, sh_die_map_number));
      ADDR_ENABLE_LO:
        if (value != sh_enable[31:0])
          fail($sformatf("PORT_ENABLE_LO reads %h, expected %h", value, sh_enable[31:0]));
      ADDR_ENABLE_HI:
        if (value != sh_enable[63:32])
          fail($sformatf("PORT_ENABLE_HI reads %h, expected %h", value, sh_enable[63:32]));
      ADDR_RATE_LO:
        if (value != sh_rate_lo)
          fail($sformatf("RATE_DATA_LO reads %h, expected %h", value, sh_rate_lo));
      ADDR_RATE_HI:
        if (value[3:0] != sh_rate_hi[3:0])
          fail($sformatf("RATE_DATA_HI reads %h, expected %h", value, sh_rate_hi));
      ADDR_RATE_WRITE:
        if (value != 0)
          fail($sformatf("RATE_WRITE reads %h", value));
      ADDR_STATUS: begin
        if (!value[0] && first > epoch_s)
          fail("STATUS shows the sweep stopped");
        if (marker_take >= 0 && marker_take < first && !value[4])
          fail("STATUS shows the restart marker not accepted");
        if ((marker_take < 0 || marker_take > last) && value[4])
          fail("STATUS shows the restart marker accepted before it was");
        for (int r = 1; r < 4; r++) begin
          if (model.ack_status(r, first, last) == 1 && !value[r])
            fail($sformatf("STATUS shows remote die %0d not acknowledged", r));
          if (model.ack_status(r, first, last) == 0 && value[r])
            fail($sformatf("STATUS shows remote die %0d acknowledged before its acknowledge", r));
        end
        model.status_end(value, last);
      end
      ADDR_HWM: begin
        if (value[2:0] > 4 || value[2:0] < sh_hwm)
          fail($sformatf("REPORT_HWM reads %0d after %0d", value[2:0], sh_hwm));
        sh_hwm = value[2:0];
      end
      default: ;
    endcase
    return status;
  endfunction

  task automatic write_ok(int addr, logic [31:0] data);
    int status;
    reg_write(addr, data, status);
    if (status != 0)
      fail($sformatf("write of %h to %02h answered status %0d", data, addr, status));
  endtask

  task automatic read_value(int addr, output logic [31:0] value);
    int status;
    reg_read(addr, value, status);
    if (status != 0)
      fail($sformatf("read of %02h answered status %0d", addr, status));
  endtask

  task automatic set_rates(int first_port, int last_port, int increment, int burst);
    write_ok(ADDR_RATE_LO, {burst[15:0], increment[15:0]});
    write_ok(ADDR_RATE_HI, burst[19:16]);
    for (int p = first_port; p <= last_port; p++)
      write_ok(ADDR_RATE_WRITE, p);
  endtask

  task automatic set_enables(bit [63:0] mask);
    if (mask[31:0] != sh_enable[31:0])
      write_ok(ADDR_ENABLE_LO, mask[31:0]);
    if (mask[63:32] != sh_enable[63:32])
      write_ok(ADDR_ENABLE_HI, mask[63:32]);
  endtask

  task automatic wait_start();
    while (core_state != 0)
      cycles(1);
    wait_until(epoch_s);
  endtask

  task automatic wait_until(int at);
    while (cyc < at)
      cycles(1);
  endtask

  task automatic wait_up(int extra);
    while (!(core_state == 0 && cyc >= epoch_s + extra))
      cycles(1);
  endtask

  task automatic wait_acks();
    int guard;
    guard = 0;
    while (!(model.acked[1] && model.acked[2] && model.acked[3]) && guard < 1000) begin
      cycles(1);
      guard++;
    end
    if (guard >= 1000)
      fail("restart not acknowledged by every remote die");
    cycles(ACK_LATE);
  endtask

  task automatic boot(int core_cycles, int ring_cycles_low);
    fork
      begin
        cycles(core_cycles);
        rst_core_n = 1;
      end
      begin
        ring_cycles(ring_cycles_low);
        rst_ring_n = 1;
      end
    join
    wait_up(40);
  endtask

  task automatic core_reset(int length);
    rst_core_n = 0;
    cycles(length);
    rst_core_n = 1;
  endtask

  task automatic add_demand(int d, int first_queue, int last_queue, int step);
    for (int q = first_queue; q <= last_queue; q += step)
      demand[d].push_back(q);
  endtask

  task automatic clear_demand();
    for (int d = 0; d < 4; d++) begin
      demand[d].delete();
      arrive_permille[d] = 0;
    end
  endtask

  // port 63 word 126 class 0 stays eligible locally, so every run sees every sweep
  task automatic background();
    bm_backlog[504] = 40;
    bm_dirty[126] = 1;
    demand[0].push_back(504);
    arrive_cap[0] = max2(arrive_cap[0], 40);
  endtask

  task automatic restart_south(int map);
    write_ok(ADDR_DIE_MAP, map);
  endtask

  function int next_visit(int w, int after);
    int t;
    t = epoch_s + w;
    while (t < after)
      t += 128;
    return t;
  endfunction

  task automatic finish_run();
    clear_demand();
    cycles(400);
    if (model.open_visits(cyc - 300) > 0)
      fail($sformatf("%0d visits never resolved", model.open_visits(cyc - 300)));
    if (model.sweep_max == 0)
      fail("no word was granted in two consecutive sweeps, so the sweep interval is not measured");
    $display("visits checked %0d, grant words %0d (north %0d, remote %0d), window entries up to %0d, window-limited visits %0d, write-slot waits %0d",
             model.processed, model.granted_words, model.north_words, model.remote_words, model.window_used_max, model.window_blocked, model.token_uses);
    if (core_resets > 0)
      $display("first transfers after a core reset checked: pause %0d, sh_rx %0d, nq_occ %0d", first_taken[0], first_taken[1], first_taken[2]);
    $display("FIGURE sweep_cycles %0d", model.sweep_max);
    finished = 1;
    if (model.errors > 0) begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  `include "ecb_runs.svh"

  initial begin
    int seed;
    model = new();
    init_state();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace_ring = $test$plusargs("trace_ring");
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    rng = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b) ^ test.len();
    for (int i = 0; i < test.len(); i++)
      rng = rng * 33 + test[i];
    if (rng == 0)
      rng = 1;
    $display("run %s, seed %0d, clk_core period %.3f ns", test, seed, period_ns);
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "clocks": run_clocks();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "reset_min": run_reset_min();
      "ring_config": run_ring_config();
      "window": run_window();
      "ledger": run_ledger();
      "local": run_local();
      "bucket": run_bucket();
      "restart_twice": run_restart_twice();
      "remote_restart": run_remote_restart();
      default: begin
        $display("ERROR unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
