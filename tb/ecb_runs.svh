  int run_words = 0;
  int run_visits = 0;

  task automatic mark_start();
    run_words = model.granted_words;
    run_visits = model.processed;
  endtask

  function real mark_fraction(int words_now);
    if (model.processed == run_visits)
      return 0.0;
    return real'(words_now) / real'(model.processed - run_visits);
  endfunction

  task automatic deep_remote(int d, int first_queue, int last_queue, int step, int depth);
    for (int q = first_queue; q <= last_queue; q += step) begin
      if (depth < rd_backlog[d][q])
        rd_lenient[d][q] = 1;
      rd_backlog[d][q] = depth;
      rd_dirty[d][q >> 2] = 1;
    end
  endtask

  task automatic local_report_at(int w, int at);
    bm_direct_word.push_back(w);
    bm_direct_edge.push_back(at);
  endtask

  function int qtr_edge_before(int at);
    return epoch_p + 4 * ((at - epoch_p) / 4);
  endfunction

  task automatic workload_traffic(int local_permille, int remote_permille, int cap);
    clear_demand();
    for (int d = 0; d < 4; d++) begin
      add_demand(d, 0, 503, 1);
      arrive_tries[d] = 2;
      arrive_max[d] = 3;
      arrive_cap[d] = cap;
      arrive_permille[d] = d == 0 ? local_permille : remote_permille;
    end
    background();
  endtask

  // Grants are counted by visit, so every visit of the window must be resolved first. A visit
  // pair that leaves a credit or more in its bucket, paused or short of deficit on every die,
  // defers at most the two increments of its sweep. Besides such a bucket, only one that a
  // credit return lifts can reach its burst, by the excess that the return may bring.
  task automatic measure_rate(int first, int span, int returns_before[64], int returns_late[64], int returns_end[64], int excess[64]);
    longint granted;
    longint supply;
    longint bursts;
    longint deferred;
    longint held;
    longint late;
    longint over;
    longint floor;
    int undrained;
    int paused;
    granted = 0;
    supply = 0;
    bursts = 0;
    deferred = 0;
    held = 0;
    late = 0;
    over = 0;
    undrained = 0;
    paused = 0;
    for (int p = 0; p < 64; p++)
      if (sh_enable[p]) begin
        granted += model.measured_bytes[p];
        supply += longint'(model.rate_inc[p]) * (span / 64) + returns_end[p] - returns_before[p];
        bursts += model.rate_burst[p] + 256 * 40;
        deferred += 2 * longint'(model.rate_inc[p]) * model.undrained_pairs[p];
        held += model.pair_carry[p];
        late += returns_end[p] - returns_late[p];
        over += excess[p];
        undrained += model.undrained_pairs[p];
        paused += model.paused_pairs[p];
      end
    floor = supply - deferred - held - late - over;
    $display("grant rate %.1f bytes per cycle, pacer rate with credit returns %.1f bytes per cycle over %0d cycles (%.1f%%)",
             real'(granted) / span, real'(supply) / span, span, 100.0 * real'(granted) / real'(supply));
    $display("floor %.1f bytes per cycle: %0d of %0d visit pairs left a credit (%0d paused), deferring %.1f; held at the end %.1f, late returns %.1f, returns over a burst %.1f",
             real'(floor) / span, undrained, 20 * 64, paused, real'(deferred) / span, real'(held) / span, real'(late) / span, real'(over) / span);
    $display("FIGURE workload_grant_permille %0d", int'(1000 * granted / supply));
    if (granted > supply + bursts)
      fail("grants exceed the pacer rate and the bursts");
    if (granted < floor)
      fail($sformatf("grant rate %.1f bytes per cycle below the floor of %.1f", real'(granted) / span, real'(floor) / span));
  endtask

  task automatic run_workload();
    int first;
    int to_ns;
    int returns_before[64];
    int returns_late[64];
    int returns_end[64];
    int excess[64];
    boot(24, 5);
    restart_south(32'h39);
    write_ok(ADDR_WEIGHTS, 32'h1213);
    set_rates(0, 15, 600, 4096);
    set_rates(16, 31, 800, 4096);
    set_rates(32, 47, 1000, 4096);
    set_rates(48, 63, 1200, 4096);
    set_enables('1);
    wait_acks();
    for (int d = 1; d < 4; d++) begin
      rd_period[d] = 6;
      rd_return_permille[d] = 20;
    end
    workload_traffic(700, 500, 24);

    // port 63 too, whose queues the common traffic leaves to the background word
    for (int d = 0; d < 4; d++)
      add_demand(d, 504, 511, 1);
    pause_permille = 3;
    cycles(1200);

    // 2,560 cycles are 20 sweeps and 40 rate passes of every port
    first = cyc;
    model.measure_from = first;
    model.measure_to = first + 2560;
    returns_before = returned_bytes;
    excess = return_excess;
    cycles(2560 - 128);
    returns_late = returned_bytes;
    cycles(128);
    returns_end = returned_bytes;
    foreach (excess[p])
      excess[p] = return_excess[p] - excess[p];
    to_ns = int'(cyc * period_ns);
    cycles(100);
    measure_rate(first, 2560, returns_before, returns_late, returns_end, excess);
    $display("FIGURE workload_from_ns %0d", int'(first * period_ns));
    $display("FIGURE workload_to_ns %0d", to_ns);
    pause_permille = 0;
    finish_run();
  endtask

  task automatic run_latency();
    boot(24, 5);
    latency_part();
    finish_run();
  endtask

  task automatic latency_part();
    restart_south(32'h39);
    set_rates(0, 63, 4096, 8192);
    set_enables('1);
    wait_acks();
    background();
    arrive_permille[0] = 200;
    model.latency_probe = 1;
    for (int i = 0; i < 24; i++) begin
      int d;
      int w;
      int q;
      int t;
      d = i % 4;
      w = (7 * i + 3) % 124;
      q = 4 * w + (i / 4) % 4;
      t = next_visit(w, cyc + 110);
      if (d == 0) begin
        bm_backlog[q] += 2;
        bm_dirty[w] = 1;
      end else begin
        rd_backlog[d][q] += 2;
        rd_dirty[d][w] = 1;
      end
      wait_until(t + 30);
    end
    for (int i = 0; i < 4; i++) begin
      int w;
      int t;
      w = 10 + 17 * i;
      t = next_visit(w, cyc + 110);
      for (int d = 1; d < 4; d++) begin
        rd_backlog[d][4 * w + d - 1] += 2;
        rd_dirty[d][w] = 1;
      end
      wait_until(t + 40);
    end
    model.latency_probe = 0;
    begin
      string s;
      s = "";
      foreach (model.three_die_latency[i])
        s = {s, $sformatf(" %0d", model.three_die_latency[i])};
      $display("three-die words, flit cycles after cycle 0:%s", s);
    end
    if (model.north_latency_max != 9)
      fail($sformatf("north grant latency %0d, the specification gives 9", model.north_latency_max));
    if (model.south_latency_max == 0 || model.south_latency_max > 13)
      fail($sformatf("isolated south grant latency %0d, the specification gives at most 13", model.south_latency_max));
    $display("FIGURE north_grant_cycles %0d", model.north_latency_max);
    $display("FIGURE south_grant_cycles %0d", model.south_latency_max);
  endtask

  task automatic run_backpressure();
    boot(24, 5);
    restart_south(32'h39);
    set_rates(0, 63, 1000, 4096);
    set_enables('1);
    wait_acks();
    model.north_exact = 0;
    model.south_timeout = 200;
    gnt_pressure = 1;
    tx_pressure = 1;
    for (int d = 1; d < 4; d++) begin
      rd_period[d] = 2;
      rd_steady[d] = 1;
      rd_return_permille[d] = 40;
    end
    workload_traffic(700, 500, 24);
    pause_permille = 20;
    cycles(3000);
    pause_permille = 0;
    gnt_pressure = 0;
    tx_pressure = 0;
    for (int d = 1; d < 4; d++)
      rd_steady[d] = 0;
    cycles(300);
    finish_run();
  endtask

  task automatic run_clocks();
    boot(16, 4);
    clocks_part();
    finish_run();
  endtask

  task automatic clocks_part();
    restart_south(32'h39);
    set_rates(63, 63, 512, 2048);
    set_enables(64'h1 << 63);
    background();
    cycles(420);
    core_reset(20);
    wait_up(40);
    restart_south(32'h39);
    set_enables(64'h1 << 63);
    cycles(420);
    core_reset(37);
    wait_up(40);
    restart_south(32'h39);
    set_enables(64'h1 << 63);
    cycles(420);
    $display("divider phase and reset levels checked over %0d core resets", core_resets);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int status;
    boot(24, 5);
    restart_south(32'h39);
    set_rates(0, 15, 8192, 16384);
    set_rates(63, 63, 512, 2048);
    set_enables(64'h8000_0000_0000_ffff);
    wait_acks();
    for (int d = 1; d < 4; d++) begin
      rd_period[d] = 6;
      rd_return_permille[d] = 30;
    end
    clear_demand();
    for (int d = 0; d < 4; d++) begin
      add_demand(d, 0, 127, 1);
      arrive_tries[d] = 2;
      arrive_max[d] = 3;
      arrive_cap[d] = 16;
      arrive_permille[d] = 600;
    end
    background();
    cycles(1300);

    // pause and a local report offered across the reset, grants outstanding on both sides
    fork
      core_reset(20);
      begin
        cycles(10);
        if (!nc_pause_valid) begin
          nc_pause_data = 64'h0000_0000_0000_0020;
          nc_pause_valid = 1;
        end
        if (!nq_occ_valid) begin
          nq_occ_data = local_report(3);
          nq_occ_valid = 1;
        end
      end
    join
    wait_start();

    // the pause offered in reset is taken at S + 1 and stops port 5: lift it before the check
    // The lift is offered after a falling edge, because the monitor takes an offer made
    // after a rising edge as transferred at that edge, which the design never saw.
    cycles(2);
    while (nc_pause_valid)
      cycles(1);
    @(negedge clk_core);
    #(period_ns / 4.0);
    nc_pause_data = '0;
    nc_pause_valid = 1;
    reg_write(ADDR_WEIGHTS, 32'h1212, status);
    $display("write in cycle S answered status %0d", status);
    read_value(ADDR_WEIGHTS, value);
    restart_south(32'h39);
    set_enables(64'h8000_0000_0000_ffff);
    model.reset_word_grants();
    wait_acks();
    cycles(1400);
    read_value(ADDR_STATUS, value);
    $display("STATUS after the restart %h", value);
    for (int w = 0; w < 32; w++)
      if (model.word_grants[w] == 0)
        fail($sformatf("word %0d got no grant after the restart", w));
    finish_run();
  endtask

  task automatic read_either(int addr, int old_value, int new_value, int mask, output int seen);
    request_old = old_value;
    request_new = new_value;
    request_mask = mask;
    request(3, addr, {1'b0, 4'd0, 1'b0, 2'd0, addr[7:0]}, 32'h0);
    seen = result_value;
  endtask

  function int check_either(int addr, int old_value, int new_value, int mask);
    int status;
    int seen;
    seen = reply_data & mask;
    if (!access_ok)
      return seen;
    check_reply(reply_header, 0, addr, access_first, access_last, status);
    if (status == 0 && seen != (old_value & mask) && seen != (new_value & mask))
      fail($sformatf("register %02h reads %h, expected %h or %h", addr, seen, old_value & mask, new_value & mask));
    return seen;
  endfunction

  task automatic run_ring_reset();
    logic [31:0] value;
    int status;
    int seen;
    boot(24, 5);
    restart_south(32'h39);
    write_ok(ADDR_WEIGHTS, 32'h2111);
    set_rates(0, 15, 1500, 4096);
    set_rates(63, 63, 512, 2048);
    set_enables(64'h8000_0000_0000_ffff);
    wait_acks();
    clear_demand();
    for (int d = 0; d < 4; d++) begin
      add_demand(d, 0, 127, 1);
      arrive_tries[d] = 2;
      arrive_max[d] = 3;
      arrive_cap[d] = 16;
      arrive_permille[d] = 500;
    end
    background();
    cycles(500);

    // ring reset while a packet comes in
    fork
      reg_write(ADDR_RATE_LO, 32'h1234_5678, status);
      begin
        ring_cycles(1);
        rst_ring_n = 0;
        ring_cycles(5);
        rst_ring_n = 1;
      end
    join
    if (status != -1)
      fail("ring access survived a ring reset during its packet");
    read_value(ADDR_WEIGHTS, value);
    read_value(ADDR_RATE_LO, value);
    read_value(ADDR_ENABLE_LO, value);
    read_value(ADDR_DIE_MAP, value);
    cycles(200);

    // ring reset while the core side performs an access
    fork
      reg_write(ADDR_RATE_HI, 32'h7, status);
      begin
        while (!ring_busy)
          ring_cycles(1);
        rst_ring_n = 0;
        ring_cycles(4);
        rst_ring_n = 1;
      end
    join
    read_either(ADDR_RATE_HI, sh_rate_hi, 7, 15, seen);
    sh_rate_hi = seen;
    $display("RATE_DATA_HI after a ring reset during its write: %0d", seen);
    read_value(ADDR_WEIGHTS, value);
    cycles(300);

    // A ring reset in each clk_ring cycle of an access, from the edge after the one that takes
    // the packet's last word until the acknowledge has fallen after the response. A write may take effect or not, and
    // the next access must wait for the old handshake to end.
    for (int kind = 0; kind < 2; kind++) begin
      int offsets;
      int after;
      bit replied;
      replied = 0;
      after = 0;
      offsets = 0;
      for (int j = 0; after < 3 && j < 40; j++) begin
        logic [31:0] written;
        written = 32'h3c00_0000 | (kind << 16) | j;
        fork
          if (kind == 0)
            reg_write(ADDR_RATE_LO, written, status);
          else
            reg_read(ADDR_ID, value, status);
          begin
            while (!ring_busy)
              ring_cycles(1);
            ring_cycles(j);
            rst_ring_n = 0;
            ring_cycles(4);
            rst_ring_n = 1;
          end
        join
        replied = status >= 0;
        after += replied;
        offsets++;
        if (kind == 0 && status < 0) begin
          read_either(ADDR_RATE_LO, sh_rate_lo, written, -1, seen);
          sh_rate_lo = seen;
        end else if (kind == 0) begin
          read_value(ADDR_RATE_LO, value);
        end else begin
          read_value(ADDR_ID, value);
        end
      end
      $display("ring reset in %0d clk_ring cycles of a %0s, the last %0d after its response", offsets, kind == 0 ? "write" : "read", after);
      if (!replied)
        fail("ring access never completed ahead of a ring reset");
    end
    cycles(100);

    // A core reset as the node raises its request, for a read and for a write. The reset is
    // asserted while the last word of the packet is offered, so that the node still sees
    // core_ready high and the core side never performs the access.
    for (int i = 0; i < 2; i++) begin
      fork
        if (i == 0)
          reg_read(ADDR_ID, value, status);
        else
          reg_write(ADDR_WEIGHTS, 32'h2222, status);
        begin
          do begin
            @(negedge clk_ring);
            #1;
          end while (ring_words_in != 2);
          core_reset(16);
        end
      join
      $display("%s met by a core reset as its request rose: status %0d", i == 0 ? "read" : "write", status);
      wait_start();
      restart_south(32'h39);
      set_enables(64'h8000_0000_0000_ffff);
      wait_acks();
      cycles(200);
    end

    // ring accesses in core reset
    fork
      core_reset(20);
      begin
        cycles(50);
        reg_read(ADDR_ID, value, status);
        reg_write(ADDR_WEIGHTS, 32'h3333, status);
        reg_write(ADDR_RATE_WRITE, 32'h5, status);
        reg_read(ADDR_STATUS, value, status);
      end
    join
    wait_start();
    reg_read(ADDR_WEIGHTS, value, status);
    $display("read in cycle S answered status %0d", status);
    restart_south(32'h39);
    set_rates(5, 5, 1500, 4096);
    set_enables(64'h8000_0000_0000_ffff);
    wait_acks();
    cycles(800);
    ring_reset_alone();
    finish_run();
  endtask

  // A ring reset alone in mid-traffic once STATUS shows every remote die acknowledged. A
  // restart of one die still carries the number stored in DIE_MAP, and the writes that follow
  // a failed ring bring the node's number back to it, so the next core restart takes the
  // number after it. Then the node's number is reused while an answer of die 3 that carries
  // it is still on the link. That answer has die restart count 1 and must be ignored.
  task automatic ring_reset_alone();
    logic [31:0] value;
    int stored;
    int node;
    int number;
    int writes;
    int earlier;
    int answer;
    int guard;
    read_value(ADDR_STATUS, value);
    if (value[3:1] != 3'b111)
      fail($sformatf("STATUS %h before the ring reset, expected every remote die acknowledged", value));
    read_value(ADDR_DIE_MAP, value);
    stored = value[15:8];
    cycles(100);
    rst_ring_n = 0;
    ring_cycles(4);
    rst_ring_n = 1;

    // die 2 restarts under the stored number
    earlier = rd_applied[2];
    remote_reset(2);
    guard = 0;
    while (!(model.down_at[2] != FAR && model.acked[2]) && guard < 3000) begin
      cycles(1);
      guard++;
    end
    if (!model.acked[2])
      fail("die 2 was not restarted after the ring reset");
    cycles(600);
    if (rd_applied[2] == earlier)
      fail("die 2 got no grant after its restart under the stored number");

    // the host's writes after a failed ring
    read_value(ADDR_DIE_MAP, value);
    writes = 0;
    do begin
      write_ok(ADDR_DIE_MAP, 32'h39);
      writes++;
    end while (reply_data[15:8] != value[15:8] && writes < 16);
    node = reply_data[15:8];
    read_value(ADDR_DIE_MAP, value);
    $display("node number back to %0d after %0d DIE_MAP writes", node, writes);
    if (node != stored || writes != stored)
      fail($sformatf("node number %0d after %0d DIE_MAP writes, expected %0d after %0d", node, writes, stored, stored));
    core_reset(20);
    wait_up(40);
    restart_south(32'h39);
    set_enables(64'h8000_0000_0000_ffff);
    read_value(ADDR_DIE_MAP, value);
    number = value[15:8];
    $display("core restart after the ring reset under restart number %0d", number);
    if (number != stored + 1)
      fail($sformatf("core restart after the ring reset took restart number %0d, expected %0d", number, stored + 1));
    wait_acks();
    cycles(300);

    // the reused number
    read_value(ADDR_STATUS, value);
    if (value[3:1] != 3'b111)
      fail($sformatf("STATUS %h before the second ring reset, expected every remote die acknowledged", value));
    rst_ring_n = 0;
    ring_cycles(4);
    rst_ring_n = 1;
    remote_reset(3);
    rd_requests[3] = 1;
    guard = 0;
    while (!(model.down_at[3] != FAR && rd_queued[3] == 0) && guard < 400) begin
      cycles(1);
      guard++;
    end
    rd_delay[3] = 1800;
    guard = 0;
    while (!rd_acked[3] && guard < 400) begin
      cycles(1);
      guard++;
    end
    answer = -1;
    foreach (link_rx_flit[i])
      if (link_rx_flit[i][1:0] == 1 && link_rx_flit[i][3:2] == 3)
        answer = link_rx_at[i];
    while (ring_number != number - 1)
      write_ok(ADDR_DIE_MAP, 32'h39);
    core_reset(20);
    wait_up(40);
    restart_south(32'h39);
    set_enables(64'h8000_0000_0000_ffff);
    read_value(ADDR_DIE_MAP, value);
    $display("restart number %0d used again by cycle %0d, answer of die 3 with it on the link until %0d", value[15:8], cyc, answer);
    if (value[15:8] != number)
      fail($sformatf("core restart took restart number %0d, expected %0d again", value[15:8], number));
    if (answer <= cyc)
      fail("the answer of die 3 left the link before its restart number was used again");
    guard = 0;
    while (ack_rx_at[3] < answer && guard < 3000) begin
      cycles(1);
      guard++;
    end
    answer = ack_rx_at[3];
    read_value(ADDR_STATUS, value);
    if (value[3])
      fail($sformatf("STATUS %h shows die 3 acknowledged by an answer of restart number %0d and die restart count 1", value, number));
    if (ack_rx_at[3] != answer)
      fail("the second answer of die 3 came before the STATUS read had ended");
    guard = 0;
    while (!model.acked[3] && guard < 4000) begin
      cycles(1);
      guard++;
    end
    if (!model.acked[3] || ack_rx_count[3] != 0)
      fail("die 3 did not acknowledge the core restart with die restart count 0");
    rd_gen[3] = 0;
    while (rd_queued[3] > 0)
      cycles(1);
    rd_delay[3] = 0;
    rd_gen[3] = 1;
    earlier = rd_applied[3];
    cycles(800);
    if (rd_applied[3] == earlier)
      fail("die 3 got no grant after the core restart that used its number again");
  endtask

  // the divider and reset-level checks of the clocks run come first, so the list of runs stays
  // within the twelve that sign-off accepts
  task automatic run_reset_min();
    boot(16, 4);
    clocks_part();
    core_reset(16);
    wait_up(40);
    restart_south(32'h39);
    set_rates(0, 7, 2000, 4096);
    set_rates(63, 63, 512, 2048);
    set_enables(64'h8000_0000_0000_00ff);
    wait_acks();
    for (int d = 1; d < 4; d++) begin
      rd_period[d] = 2;
      rd_steady[d] = 1;
    end
    clear_demand();
    for (int d = 0; d < 4; d++) begin
      add_demand(d, 0, 63, 1);
      arrive_tries[d] = 2;
      arrive_max[d] = 3;
      arrive_cap[d] = 16;
      arrive_permille[d] = 600;
    end
    background();
    cycles(300);
    for (int kind = 0; kind < 3; kind++)
      for (int j = 0; j < (kind == 2 ? 4 : 2); j++) begin
        int e;
        int guard;
        guard = 0;
        if (kind == 1)
          while (!(sh_tx_valid === 1'b1) && guard < 2000) begin
            cycles(1);
            guard++;
          end
        if (kind == 2) begin
          e = qtr_edge_before(cyc + 12);
          wait_until(e - 4 + j);
        end else begin
          e = epoch_p + 2 * ((cyc + 4 - epoch_p) / 2);
          wait_until(e - 2 + j);
        end
        $display("core reset asserted in cycle %0d of a %s transfer", j, kind == 0 ? "sh_rx" : kind == 1 ? "sh_tx" : "nq_occ");
        core_reset(16);
        wait_up(40);
        restart_south(32'h39);
        set_enables(64'h8000_0000_0000_00ff);
        wait_acks();
        cycles(150);
      end

    // A core reset in each clk_core cycle of a ring access, from the edge after the one that
    // takes the packet's last word until the acknowledge has fallen after the response. A write answered with
    // status 0 or 1 is cleared by the reset either way, and a request from before the
    // reset must never be performed after it.
    for (int kind = 0; kind < 2; kind++) begin
      int offsets;
      int answered[2];
      bit replied;
      replied = 0;
      offsets = 0;
      answered = '{0, 0};
      for (int j = 0; !replied && j < 120; j++) begin
        logic [31:0] value;
        int status;
        fork
          if (kind == 0)
            reg_write(ADDR_RATE_LO, 32'h6900_0000 | j, status);
          else
            reg_read(ADDR_ID, value, status);
          begin
            do begin
              @(negedge clk_ring);
              #1;
            end while (!ring_busy);
            cycles(j);
            core_reset(16);
          end
        join
        replied = status == 0 && access_last + 30 < core_assert;
        if (status == 0 || status == 1)
          answered[status]++;
        else
          fail($sformatf("ring %s met by a core reset got no response", kind == 0 ? "write" : "read"));
        offsets++;
        wait_up(40);
        read_value(ADDR_RATE_LO, value);
        if (value != 0)
          fail($sformatf("RATE_DATA_LO reads %h after a core reset in cycle %0d of its write", value, j));
      end
      $display("core reset in %0d clk_core cycles of a ring %0s: status 0 in %0d, status 1 in %0d", offsets, kind == 0 ? "write" : "read", answered[0], answered[1]);
      if (!replied)
        fail("ring access never completed ahead of a core reset");
    end
    restart_south(32'h39);
    set_enables(64'h8000_0000_0000_00ff);
    wait_acks();
    cycles(100);

    // ring reset alone, then both together, at their minimum lengths
    begin
      logic [31:0] value;
      rst_ring_n = 0;
      ring_cycles(4);
      rst_ring_n = 1;
      read_value(ADDR_WEIGHTS, value);
      read_value(ADDR_ENABLE_LO, value);
    end
    cycles(200);
    fork
      core_reset(16);
      begin
        rst_ring_n = 0;
        ring_cycles(4);
        rst_ring_n = 1;
      end
    join
    wait_up(40);
    restart_south(32'h39);
    set_enables(64'h8000_0000_0000_00ff);
    wait_acks();
    cycles(300);
    for (int d = 1; d < 4; d++)
      rd_steady[d] = 0;
    finish_run();
  endtask

  task automatic raw_packet(logic [15:0] header, logic [31:0] data, logic [15:0] expected);
    request_expected = expected;
    request(2, 0, header, data);
  endtask

  function void check_packet(logic [15:0] header, logic [31:0] data, logic [15:0] expected);
    if (access_ok && (reply_header != expected || reply_data != data))
      fail($sformatf("ring packet %h %h left as %h %h, expected %h %h", header, data, reply_header, reply_data, expected, data));
  endfunction

  task automatic run_ring_config();
    logic [31:0] value;
    int status;
    int earlier[4];
    int guard;
    int unknown[$] = '{8'h01, 8'h06, 8'h07, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h12, 8'h13, 8'h1f, 8'h20, 8'h40, 8'h80, 8'hff};
    boot(24, 5);

    // reset values
    read_value(ADDR_ID, value);
    read_value(ADDR_WEIGHTS, value);
    read_value(ADDR_DIE_MAP, value);
    read_value(ADDR_ENABLE_LO, value);
    read_value(ADDR_ENABLE_HI, value);
    read_value(ADDR_RATE_LO, value);
    read_value(ADDR_RATE_HI, value);
    read_value(ADDR_RATE_WRITE, value);
    read_value(ADDR_HWM, value);
    if (value[2:0] != 0)
      fail("REPORT_HWM not 0 after reset");
    read_value(ADDR_STATUS, value);
    if (value[4] != 1 || value[3:1] != 0 || value[15:8] != 0)
      fail($sformatf("STATUS %h before the south restart", value));

    // unknown addresses, forwarding and passing responses
    foreach (unknown[i]) begin
      reg_read(unknown[i], value, status);
      reg_write(unknown[i], 32'hdead_beef, status);
    end
    ring_pressure = 1;
    raw_packet({1'b0, 4'd1, 1'b1, 2'd0, 8'h02}, 32'h0000_ffff, {1'b0, 4'd0, 1'b1, 2'd0, 8'h02});
    raw_packet({1'b0, 4'd7, 1'b0, 2'd0, 8'h00}, 32'h1357_2468, {1'b0, 4'd6, 1'b0, 2'd0, 8'h00});
    raw_packet({1'b0, 4'd15, 1'b1, 2'd0, 8'h04}, 32'hffff_ffff, {1'b0, 4'd14, 1'b1, 2'd0, 8'h04});
    raw_packet({1'b1, 4'd0, 1'b0, 2'd0, 8'h00}, 32'h0ecb_0001, {1'b1, 4'd0, 1'b0, 2'd0, 8'h00});
    raw_packet({1'b1, 4'd9, 1'b1, 2'd2, 8'h33}, 32'h0102_0304, {1'b1, 4'd9, 1'b1, 2'd2, 8'h33});
    raw_packet({1'b1, 4'd3, 1'b0, 2'd1, 8'h10}, 32'haaaa_5555, {1'b1, 4'd3, 1'b0, 2'd1, 8'h10});
    ring_pressure = 0;
    read_value(ADDR_WEIGHTS, value);
    read_value(ADDR_ENABLE_LO, value);

    // read and write
    write_ok(ADDR_WEIGHTS, 32'h5a3c);
    read_value(ADDR_WEIGHTS, value);
    write_ok(ADDR_WEIGHTS, 32'h1111);
    write_ok(ADDR_RATE_LO, 32'ha5a5_5a5a);
    read_value(ADDR_RATE_LO, value);
    write_ok(ADDR_RATE_HI, 32'h9);
    read_value(ADDR_RATE_HI, value);
    set_rates(63, 63, 512, 2048);
    write_ok(ADDR_ENABLE_HI, 32'h8000_0000);
    read_value(ADDR_ENABLE_HI, value);

    // the first DIE_MAP write swaps physical dies 1 and 3 and starts the restart, a second one is ignored
    rd_ack_junk = 1;
    write_ok(ADDR_DIE_MAP, 32'h1b);
    read_value(ADDR_DIE_MAP, value);
    write_ok(ADDR_DIE_MAP, 32'h39);
    read_value(ADDR_DIE_MAP, value);

    set_rates(0, 7, 1024, 4096);
    set_rates(5, 5, 3000, 6000);
    set_enables(64'h8000_0000_0000_00ff);
    wait_acks();
    for (int d = 1; d < 4; d++) begin
      rd_period[d] = 6;
      rd_return_permille[d] = 30;
    end
    clear_demand();
    for (int d = 0; d < 4; d++) begin
      add_demand(d, 0, 63, 1);
      arrive_tries[d] = 2;
      arrive_max[d] = 3;
      arrive_cap[d] = 16;
      arrive_permille[d] = 500;
    end
    background();

    // flits that must be discarded: data and a restart request of the unmapped die, type 3,
    // a second acknowledge
    begin
      bit [255:0] f;
      f = '0;
      f[3:2] = 0;
      f[4] = 1;
      f[11:5] = 3;
      f[20 +: 64] = {4{16'd500}};
      f[99] = 1;
      f[93 +: 6] = 1;
      f[84 +: 4] = 8;
      rx_push(cyc + 2, f);
      f[1:0] = 2;
      rx_push(cyc + 4, f);
      f[3:2] = 1;
      f[1:0] = 3;
      rx_push(cyc + 6, f);
      rd_ack_again[2] = 1;
    end
    cycles(800);

    // port enable and weights
    set_enables(64'h8000_0000_0000_00f7);
    cycles(300);
    set_enables('0);
    write_ok(ADDR_WEIGHTS, 32'h3201);
    read_value(ADDR_WEIGHTS, value);
    set_enables(64'h8000_0000_0000_00ff);
    cycles(600);
    set_enables('0);
    write_ok(ADDR_WEIGHTS, 32'h0111);
    set_enables(64'h8000_0000_0000_00ff);
    cycles(600);
    read_value(ADDR_STATUS, value);
    read_value(ADDR_HWM, value);
    rd_ack_junk = 0;

    // Physical die 1 given to remote dies 1 and 3. Remote die 1 takes every RX flit of it,
    // and remote die 3 is sent its restart flit but never acknowledged or granted.
    core_reset(20);
    wait_up(40);
    set_enables(64'h8000_0000_0000_00ff);
    restart_south(32'h1d);
    guard = 0;
    while (!(model.acked[1] && model.acked[2]) && guard < 1000) begin
      cycles(1);
      guard++;
    end
    for (int d = 1; d < 4; d++)
      earlier[d] = rd_applied[d];
    cycles(1000);
    read_value(ADDR_STATUS, value);
    $display("DIE_MAP 1d: STATUS %h, grant entries applied by physical dies 1 to 3: %0d %0d %0d",
             value, rd_applied[1] - earlier[1], rd_applied[2] - earlier[2], rd_applied[3] - earlier[3]);
    if (value[3:1] != 3'b011)
      fail($sformatf("STATUS %h with physical die 1 named twice, expected remote dies 1 and 2 acknowledged and not die 3", value));
    if (model.acked[3] || !model.restart_sent[3])
      fail("remote die 3 was not sent its restart flit, or was acknowledged");
    if (rd_applied[1] == earlier[1] || rd_applied[3] == earlier[3])
      fail("physical die 1 or 3 got no grant under DIE_MAP 1d");
    if (rd_applied[2] != earlier[2])
      fail("physical die 2, which DIE_MAP 1d does not name, applied grant entries");
    finish_run();
  endtask

  task automatic run_window();
    int words;
    int visits;
    logic [31:0] value;
    boot(24, 5);
    restart_south(32'h39);
    set_rates(0, 63, 8192, 16384);
    set_enables('1);
    wait_acks();
    background();

    // die 1 wins every word with reports after the full round trip, on shallow queues so
    // that every count depends on the in-flight credits
    clear_demand();
    background();
    deep_remote(1, 0, 503, 1, 3000);
    deep_remote(1, 3, 503, 4, 12);
    add_demand(1, 3, 503, 4);
    arrive_tries[1] = 2;
    arrive_max[1] = 4;
    arrive_cap[1] = 12;
    arrive_permille[1] = 1000;
    rd_period[1] = 4;
    rd_steady[1] = 1;
    cycles(300);
    words = model.remote_words;
    visits = model.processed;
    model.life_sum = 0;
    model.life_count = 0;
    for (int i = 0; i < 4; i++) begin
      cycles(150);
      read_value(ADDR_STATUS, value);
      $display("STATUS window entries %0d", value[15:8]);
    end
    $display("one die: remote grant words on %0d of %0d visits, window-limited visits %0d, grant to covering report %0d cycles on average",
             model.remote_words - words, model.processed - visits, model.window_blocked, model.life_count > 0 ? model.life_sum / model.life_count : 0);
    window_ceiling(model.remote_words - words, model.processed - visits, 48);

    // each word's classes go to dies 1, 2, 3 and 1
    clear_demand();
    background();
    deep_remote(1, 0, 511, 1, 0);
    deep_remote(1, 0, 503, 4, 3000);
    deep_remote(1, 3, 503, 4, 12);
    deep_remote(2, 1, 503, 4, 3000);
    deep_remote(3, 2, 503, 4, 3000);
    add_demand(1, 3, 503, 4);
    arrive_tries[1] = 2;
    arrive_max[1] = 4;
    arrive_cap[1] = 12;
    arrive_permille[1] = 1000;
    for (int d = 1; d < 4; d++) begin
      rd_period[d] = 12;
      rd_steady[d] = 1;
    end
    cycles(400);
    words = model.remote_words;
    visits = model.processed;
    model.life_sum = 0;
    model.life_count = 0;
    for (int i = 0; i < 4; i++) begin
      cycles(150);
      read_value(ADDR_STATUS, value);
      $display("STATUS window entries %0d", value[15:8]);
    end
    $display("three dies per word: remote grant words on %0d of %0d visits, window-limited visits %0d, grant to covering report %0d cycles on average",
             model.remote_words - words, model.processed - visits, model.window_blocked, model.life_count > 0 ? model.life_sum / model.life_count : 0);
    window_ceiling(model.remote_words - words, model.processed - visits, 72);
    for (int d = 1; d < 4; d++) begin
      deep_remote(d, 0, 511, 1, 0);
      rd_steady[d] = 0;
    end

    // each remote die alone up to its own cap, then dies 1 and 2 up to the whole window,
    // the other dies kept out by a weight of 0
    for (int d = 1; d < 4; d++) begin
      deep_remote(d, 0, 503, 1, 3000);
      rd_period[d] = 4;
      rd_steady[d] = 1;
    end
    for (int d = 1; d < 4; d++)
      window_cap(3'b001 << (d - 1), 48);
    window_cap(3'b011, 72);
    set_enables('0);
    write_ok(ADDR_WEIGHTS, 32'h1111);
    set_enables('1);

    // Every die deep on every queue, so that the credits in flight decide each winner, and
    // only every ninth port enabled. The dies apply their grants late, so that each word has
    // several entries in the window and most reports of it find some of them.
    begin
      bit [63:0] mask;
      for (int p = 0; p < 64; p++)
        mask[p] = p % 9 == 0;
      set_enables(mask);
    end
    for (int d = 1; d < 4; d++) begin
      rd_period[d] = 6;
      rd_steady[d] = 0;
    end
    tx_delay = 600;
    cycles(2400);
    tx_delay = 0;

    // once every grant is applied and reported, the window is empty
    set_enables(64'h1 << 63);
    cycles(1200);
    read_value(ADDR_STATUS, value);
    $display("STATUS window entries %0d with every grant reported", value[15:8]);
    if (value[15:8] != 0)
      fail($sformatf("window entries %0d with every grant reported", value[15:8]));
    finish_run();
  endtask

  // An entry lives from the close of cycle 6 to a search at least two cycles after the report
  // that covers it, and three freed entries may still count, so the window bounds the share
  // of visits that insert an entry.
  task automatic window_ceiling(int words, int visits, int entries);
    real life;
    real share;
    real ceiling;
    life = model.life_count > 0 ? real'(model.life_sum) / model.life_count - 6 + 2 : 1.0;
    share = real'(words) / visits;
    ceiling = (entries + 3) / life;
    $display("  share %.3f, entry life at least %.1f cycles, window ceiling %.3f (%0d entries), mean entries %.1f",
             share, life, ceiling, entries, share * life);
    if (share > ceiling)
      fail($sformatf("%.3f of visits inserted window entries, above the %.3f that %0d entries of %.1f cycles allow", share, ceiling, entries, life));
  endtask

  // Reports of the dies in the mask are held back after a while, so that the entries in
  // use are known exactly and the dies must stop at the cap given.
  task automatic window_cap(bit [3:1] dies, int cap);
    logic [31:0] value;
    set_enables('0);
    write_ok(ADDR_WEIGHTS, {16'h0, 3'b0, dies[3], 3'b0, dies[2], 3'b0, dies[1], 4'h1});
    set_enables('1);
    cycles(500);
    for (int d = 1; d < 4; d++)
      if (dies[d])
        rd_gen[d] = 0;
    cycles(300);
    read_value(ADDR_STATUS, value);
    $display("dies %b with reports held back: STATUS window entries %0d", dies, value[15:8]);
    if (value[15:8] != cap)
      fail($sformatf("window entries %0d with reports held back, expected the cap of %0d", value[15:8], cap));
    for (int d = 1; d < 4; d++)
      rd_gen[d] = 1;
  endtask

  task automatic run_ledger();
    logic [31:0] value;
    int w;
    boot(24, 5);
    restart_south(32'h39);
    set_rates(0, 63, 8192, 16384);
    set_enables('1);
    wait_acks();
    clear_demand();
    background();

    // die 1 wins every word and reports every 4 cycles
    deep_remote(1, 0, 503, 4, 2000);
    rd_period[1] = 4;
    rd_steady[1] = 1;
    cycles(800);
    read_value(ADDR_HWM, value);
    $display("report queue high-water mark %0d with a report every 4 cycles", value[2:0]);
    if (value[2:0] < 1)
      fail("REPORT_HWM shows no report queued");

    // a report in every flit: every word keeps getting grants, with a quarter of the words
    // waiting so that the window of die 1 never fills
    deep_remote(1, 0, 511, 1, 0);
    deep_remote(1, 0, 503, 16, 2000);
    rd_period[1] = 2;
    cycles(900);
    model.reset_gaps();
    cycles(900);
    $display("longest gap between die 1 grants of one word %0d cycles (word %0d)", model.gap_max, model.gap_word);
    if (model.gap_max > 256)
      fail($sformatf("a word went %0d cycles without a grant under a steady report stream", model.gap_max));
    read_value(ADDR_HWM, value);
    $display("report queue high-water mark %0d with a report in every flit", value[2:0]);

    // A report of one word landing around its visit, words 40, 56 and 72 for dies 1, 2 and 3.
    // Each offset is tried in two sweeps running, so that the word's report slots are open
    // in one of them. Words 33, 49 and 65 are deep on the same dies, so that a report that
    // took the slot of the word seven behind its own would cost that word its grant.
    deep_remote(1, 0, 511, 1, 0);
    for (int d = 1; d < 4; d++) begin
      deep_remote(d, 4 * (17 + 16 * d), 4 * (17 + 16 * d) + 3, 1, 3000);
      rx_push(cyc + LINK, data_flit(d, 17 + 16 * d));
    end
    cycles(300);
    for (int d = 1; d < 4; d++) begin
      rd_gen[d] = 0;
      rd_steady[d] = 0;
      for (int c = 0; c < 4; c++)
        rd_backlog[d][4 * (24 + 16 * d) + c] = 2 + c;
    end
    model.slot_ahead = 0;
    model.slot_ahead_granted = 0;
    for (int k = 0; k < 56; k++) begin
      int t;
      int offset;
      offset = -14 + k / 2;
      t = next_visit(40, cyc + LINK + 30);
      for (int d = 1; d < 4; d++) begin
        w = 24 + 16 * d;
        wait_until(t + 16 * (d - 1) + offset - LINK - 2);
        for (int c = 0; c < 4; c++)
          rd_backlog[d][4 * w + c] += (k / 2 + 3 * c + d - 1) % 5;
        rx_push(cyc + LINK, data_flit(d, w));
      end
      wait_until(t + 52);
    end
    for (int d = 1; d < 4; d++)
      rd_gen[d] = 1;
    $display("visits of words 33, 49 and 65 open to a report of the word seven ahead: %0d, granted to that die %0d", model.slot_ahead, model.slot_ahead_granted);
    if (model.slot_ahead_granted == 0)
      fail("no visit granted while a report of the word seven ahead could have taken its slot");
    read_value(ADDR_HWM, value);

    // Depths over all 16 bits, the four dies of a class close together so that any bit of
    // any table can change the winner. A quarter of the classes are shallow for the counts.
    for (int q = 0; q < 504; q++) begin
      int base;
      base = rnd(4) == 0 ? -1 : rnd(1 << (5 + rnd(12)));
      for (int d = 0; d < 4; d++) begin
        int depth;
        depth = base < 0 ? rnd(11) : min2(65535, base + rnd(256));
        if (d == 0) begin
          bm_backlog[q] = depth;
          bm_dirty[q >> 2] = 1;
        end else begin
          deep_remote(d, q, q, 1, depth);
        end
      end
    end
    for (int d = 1; d < 4; d++)
      rd_period[d] = 4;
    cycles(2200);
    finish_run();
  endtask

  // the latency run comes first, on a quiet block, and a core reset then clears its rates
  task automatic run_local();
    int words[4] = '{44, 43, 42, 41};
    boot(24, 5);
    latency_part();
    clear_demand();
    core_reset(20);
    wait_up(40);
    restart_south(32'h39);
    set_rates(0, 63, 2048, 4096);
    set_enables('1);
    wait_acks();

    // local traffic only, shallow queues
    clear_demand();
    add_demand(0, 0, 503, 1);
    arrive_tries[0] = 2;
    arrive_max[0] = 1;
    arrive_cap[0] = 2;
    arrive_permille[0] = 300;
    background();
    cycles(1500);
    clear_demand();
    background();
    cycles(200);

    // a report landing at cycle 0 to 3 of its word's visit
    for (int j = 0; j < 4; j++) begin
      int w;
      int t;
      w = words[j];
      bm_exclude[w] = 1;
      bm_backlog[4 * w] = 3;
      t = next_visit(w, cyc + 40);
      bm_rr = 0;
      local_report_at(w, qtr_edge_before(t - 12));
      wait_until(t - 4);
      bm_rr = 1;
      t += 128;
      wait_until(t - 20);
      bm_backlog[4 * w] += 2;
      bm_rr = 0;
      local_report_at(w, t + j - 4);
      wait_until(t + 4);
      bm_rr = 1;
      wait_until(t + 260);
      bm_exclude[w] = 0;
      bm_dirty[w] = 1;
    end

    // reports four sweeps apart, and a full local count handing the class to die 2
    begin
      int w;
      int t;
      w = 60;
      bm_exclude[w] = 1;
      bm_backlog[4 * w] = 400;
      rd_backlog[2][4 * w] = 30;
      rd_dirty[2][w] = 1;
      for (int k = 0; k < 4; k++) begin
        t = next_visit(w, cyc + 40);
        bm_rr = 0;
        local_report_at(w, qtr_edge_before(t - 12));
        wait_until(t - 4);
        bm_rr = 1;
        wait_until(t + (k == 3 ? 1600 : 512) - 20);
      end
      bm_exclude[w] = 0;
      bm_dirty[w] = 1;
    end
    finish_run();
  endtask

  task automatic run_bucket();
    int first;
    int start_bytes;
    int drain_start;
    boot(24, 5);
    restart_south(32'h39);
    set_rates(10, 10, 300, 300);
    set_rates(11, 11, 700, 700);
    set_rates(12, 12, 889, 4096);
    set_rates(13, 13, 256, 512);
    set_rates(14, 14, 65535, 20'hfffff);
    set_rates(35, 35, 17, 20'hfffff);
    set_rates(63, 63, 512, 2048);
    set_enables(64'h8000_0008_0000_7c00);
    wait_acks();
    clear_demand();
    background();

    // a bucket just above one credit, four classes waiting
    for (int q = 80; q < 88; q++)
      bm_backlog[q] = 200;
    bm_dirty[20] = 1;
    bm_dirty[21] = 1;
    add_demand(0, 88, 91, 1);
    add_demand(0, 92, 92, 1);
    arrive_tries[0] = 2;
    arrive_max[0] = 1;
    arrive_cap[0] = 1;
    arrive_permille[0] = 500;

    // one class at 100 Gb/s
    bm_backlog[98] = 5000;
    bm_dirty[24] = 1;

    // credit returns above the burst, and saturation
    for (int q = 104; q < 108; q++)
      bm_backlog[q] = 3000;
    bm_dirty[26] = 1;
    for (int q = 112; q < 116; q++)
      bm_backlog[q] = 3000;
    bm_dirty[28] = 1;

    // Port 35 filled by credit returns alone until they saturate its bucket, so that the bucket
    // holds a low byte from the increments when it saturates, then drained by deep queues.
    for (int i = 0; i < 520; i++) begin
      rd_return_port[2].push_back(35);
      rd_return_count[2].push_back(8);
    end
    rd_period[2] = 2;
    while (rd_return_port[2].size() > 0)
      cycles(1);
    cycles(100);
    for (int q = 280; q < 288; q++)
      bm_backlog[q] = 1000;
    bm_dirty[70] = 1;
    bm_dirty[71] = 1;
    drain_start = model.granted_bytes[35];

    cycles(200);
    first = cyc;
    start_bytes = model.granted_bytes[12];
    for (int i = 0; i < 120; i++) begin
      rd_return_port[1].push_back(13);
      rd_return_count[1].push_back(1 + i % 8);
      if (i % 3 == 0) begin
        rd_return_port[1].push_back(14);
        rd_return_count[1].push_back(8);
      end
      cycles(40);
    end
    begin
      int span;
      longint supply;
      span = cyc - first;
      supply = longint'(889) * span / 64;
      $display("one class at 100 Gb/s: %0d bytes granted in %0d cycles, pacer gives %0d (%.2f Gb/s at 900 MHz)",
               model.granted_bytes[12] - start_bytes, span, supply, 8.0 * (model.granted_bytes[12] - start_bytes) * 0.9 / span);
      if (model.granted_bytes[12] - start_bytes < supply - 4096 - 2048 || model.granted_bytes[12] - start_bytes > supply + 4096)
        fail("single-class grant rate does not follow the pacer");
    end
    while (model.granted_bytes[35] - drain_start < 20'hfffff && cyc < first + 12000)
      cycles(100);
    cycles(600);
    $display("port 35 drained %0d bytes from its saturated bucket", model.granted_bytes[35] - drain_start);
    if (model.granted_bytes[35] - drain_start < 20'hfffff)
      fail("port 35 did not drain its saturated bucket");
    finish_run();
  endtask

  task automatic restart_traffic(int last_queue);
    clear_demand();
    for (int d = 0; d < 4; d++) begin
      add_demand(d, 0, last_queue, 1);
      arrive_tries[d] = 2;
      arrive_max[d] = 3;
      arrive_cap[d] = 16;
      arrive_permille[d] = d == 0 ? 200 : 500;
      rd_period[d] = 6;
      rd_return_permille[d] = 30;
    end
    background();
  endtask

  // The link from die 1 is slow when the die answers the first restart, and the core is reset
  // again before that acknowledge and the reports behind it arrive. They land after the second
  // restart has started, so only the restart number tells them from the new acknowledge.
  task automatic run_restart_twice();
    logic [31:0] value;
    int guard;
    int first_ack;
    int applied;
    boot(24, 5);
    set_rates(0, 1, 8192, 16384);
    set_rates(63, 63, 512, 2048);
    set_enables(64'h8000_0000_0000_0003);
    restart_traffic(15);
    deep_remote(1, 0, 15, 1, 6);
    rd_delay[1] = 1000;
    restart_south(32'h39);
    guard = 0;
    while (!rd_acked[1] && guard < 2000) begin
      cycles(1);
      guard++;
    end
    if (!rd_acked[1])
      fail("die 1 did not answer the first restart flit");
    cycles(20);
    first_ack = -1;
    foreach (link_rx_flit[i])
      if (link_rx_flit[i][1:0] == 1 && link_rx_flit[i][3:2] == 1)
        first_ack = link_rx_at[i];
    core_reset(20);
    wait_up(40);
    restart_south(32'h39);
    $display("second restart started by cycle %0d, first acknowledge of die 1 on the link until %0d", cyc, first_ack);
    if (first_ack <= cyc)
      fail("the first acknowledge of die 1 left the link before the second restart started");
    set_enables(64'h8000_0000_0000_0003);
    read_value(ADDR_DIE_MAP, value);

    // the second acknowledge comes behind the first and the stale reports
    guard = 0;
    while (!model.acked[1] && guard < 4000) begin
      cycles(1);
      guard++;
    end
    if (!model.acked[1])
      fail("die 1 never acknowledged the second restart");
    $display("die 1 acknowledged the second restart at cycle %0d", model.ack_at[1]);
    if (model.ack_at[1] <= first_ack + 2 * LINK)
      fail($sformatf("the second restart of die 1 was completed at cycle %0d by the acknowledge of the first, which left the link at %0d",
                     model.ack_at[1], first_ack));
    rd_gen[1] = 0;
    while (rd_queued[1] > 0)
      cycles(1);
    rd_delay[1] = 0;
    rd_gen[1] = 1;
    applied = rd_applied[1];
    cycles(1500);
    read_value(ADDR_STATUS, value);
    $display("die 1 applied %0d grant entries after the second restart", rd_applied[1] - applied);
    if (rd_applied[1] == applied)
      fail("die 1 got no grant after the second restart");

    // A third core restart under a restart number of 128 or more. The DIE_MAP writes in the
    // reset are answered with status 1, and each still takes a number.
    rst_core_n = 0;
    cycles(40);
    while (ring_number < 127) begin
      int status;
      reg_write(ADDR_DIE_MAP, 32'h39, status);
      if (status != 1)
        fail($sformatf("DIE_MAP write in core reset answered status %0d", status));
    end
    rst_core_n = 1;
    wait_up(40);
    restart_south(32'h39);
    set_enables(64'h8000_0000_0000_0003);
    read_value(ADDR_DIE_MAP, value);
    $display("third restart under restart number %0d", value[15:8]);
    if (value[15:8] < 128)
      fail($sformatf("third restart under restart number %0d, below 128", value[15:8]));
    wait_acks();
    applied = rd_applied[1];
    cycles(800);
    if (rd_applied[1] == applied)
      fail("die 1 got no grant after the third restart");
    finish_run();
  endtask

  // Die d is reset once and sends two requests, the second after its first restart flit has
  // left. It answers that flit after the second request has been taken, within the second
  // restart, or with slow set after the second restart flit has been queued. The answer
  // carries the older die restart count and must be ignored.
  task automatic late_answer(int d, bit slow);
    logic [31:0] value;
    bit [255:0] f;
    int taken;
    int ignored;
    int first_count;
    int first;
    int second;
    int answer;
    int applied;
    int guard;
    taken = model.requests_taken;
    ignored = model.requests_ignored;
    applied = rd_applied[d];
    remote_reset(d);
    rd_requests[d] = 1;
    guard = 0;
    while (!(model.requests_taken == taken + 1 && !model.clearing[d]) && guard < 1000) begin
      cycles(1);
      guard++;
    end
    if (guard >= 1000)
      fail($sformatf("first restart flit to die %0d not sent within 1000 cycles of its request", d));
    first_count = model.restart_count[d];
    first = model.down_at[d];

    // the second request, before the die has seen the restart flit
    f = '0;
    f[1:0] = 2;
    f[3:2] = d;
    rx_push(cyc + 2, f);
    if (slow)
      rd_delay[d] = 250;
    guard = 0;
    while (model.requests_taken == taken + 1 && model.requests_ignored == ignored && guard < 200) begin
      cycles(1);
      guard++;
    end
    if (model.requests_taken != taken + 2)
      fail($sformatf("second restart request of die %0d was not taken after its first restart flit had left", d));
    second = model.down_at[d];

    // the die counts the second restart once it has taken the first flit
    guard = 0;
    while (!rd_acked[d] && guard < 400) begin
      cycles(1);
      guard++;
    end
    rd_restarts[d] = (rd_restarts[d] + 1) & 255;
    if (!slow)
      rd_delay[d] = 200;
    guard = 0;
    while (!(ack_rx_count[d] == first_count && ack_rx_at[d] > second) && guard < 1000) begin
      cycles(1);
      guard++;
    end
    answer = ack_rx_at[d];
    if (!slow && (answer < second + 4 || answer > second + DIE_RESTART_QUEUED - 3))
      fail($sformatf("answer of die %0d accepted at %0d, not within the restart of the request accepted at %0d", d, answer, second));
    if (slow && answer < second + DIE_RESTART_QUEUED + 2)
      fail($sformatf("answer of die %0d accepted at %0d, before the restart flit of the request accepted at %0d was queued", d, answer, second));

    // no acknowledge and no grant until the answer to the second flit
    read_value(ADDR_STATUS, value);
    if (value[d])
      fail($sformatf("STATUS %h shows die %0d acknowledged by the answer to the restart flit before its last request", value, d));
    if (ack_rx_at[d] != answer)
      fail($sformatf("the second answer of die %0d came before the STATUS read had ended", d));
    guard = 0;
    while (!model.acked[d] && guard < 3000) begin
      cycles(1);
      guard++;
    end
    if (!model.acked[d])
      fail($sformatf("die %0d never acknowledged its second restart flit", d));
    $display("die %0d: requests accepted at %0d and %0d, answer to the first restart flit accepted at %0d (E + %0d of the second), second acknowledged at %0d",
             d, first, second, answer, answer - second, model.ack_at[d]);
    if (rd_applied[d] != applied)
      fail($sformatf("die %0d applied %0d grant entries before its second restart was acknowledged", d, rd_applied[d] - applied));
    if (ack_rx_count[d] != first_count + 1)
      fail($sformatf("die %0d acknowledged with die restart count %0d, expected %0d", d, ack_rx_count[d], first_count + 1));

    rd_gen[d] = 0;
    while (rd_queued[d] > 0)
      cycles(1);
    rd_delay[d] = 0;
    rd_gen[d] = 1;
    cycles(600);
    if (rd_applied[d] == applied)
      fail($sformatf("die %0d got no grant after its second restart", d));
  endtask

  // Remote die 2 is reset alone in mid-traffic and asks for a restart. Die 3 is then reset
  // twice, the second time as its restart flit arrives, so its next request comes after the
  // block has sent that flit and starts the die restart again.
  task automatic run_remote_restart();
    logic [31:0] value;
    bit [255:0] f;
    int earlier[4];
    int guard;
    boot(24, 5);

    // requests before the south restart and from an unmapped die are discarded
    f = '0;
    f[1:0] = 2;
    f[3:2] = 2;
    rx_push(cyc + 2, f);
    cycles(40);
    restart_south(32'h39);
    f[3:2] = 0;
    rx_push(cyc + 2, f);

    // a DIE_MAP write that does not take effect moves the node's number on, but a die
    // restart carries the number of the write that started the core restart
    restart_south(32'h39);
    set_rates(0, 7, 8192, 16384);
    set_rates(63, 63, 512, 2048);
    set_enables(64'h8000_0000_0000_00ff);
    wait_acks();
    restart_traffic(31);
    cycles(800);

    // die 2 alone
    for (int d = 1; d < 4; d++)
      earlier[d] = rd_applied[d];
    remote_reset(2);
    read_value(ADDR_STATUS, value);
    guard = 0;
    while (!(model.down_at[2] != FAR && model.acked[2]) && guard < 3000) begin
      cycles(1);
      guard++;
    end
    if (!model.acked[2])
      fail("die 2 was not restarted after its restart request");
    $display("die 2: request taken at %0d, acknowledged at %0d; dies 1 and 3 applied %0d and %0d grant entries meanwhile, die 2 dropped %0d",
             model.down_at[2], model.ack_at[2], rd_applied[1] - earlier[1], rd_applied[3] - earlier[3], rd_discarded[2]);
    if (rd_applied[1] == earlier[1] || rd_applied[3] == earlier[3])
      fail("dies 1 and 3 were not granted while die 2 restarted");
    earlier[2] = rd_applied[2];
    cycles(1000);
    if (rd_applied[2] == earlier[2])
      fail("die 2 got no grant after its restart");

    // die 3 twice
    rd_down_again[3] = 1;
    remote_reset(3);
    guard = 0;
    while (!(model.restart_count[3] == 2 && model.acked[3]) && guard < 4000) begin
      cycles(1);
      guard++;
    end
    if (!(model.restart_count[3] == 2 && model.acked[3]))
      fail("die 3 was not restarted twice");
    earlier[3] = rd_applied[3];
    cycles(1000);
    if (rd_applied[3] == earlier[3])
      fail("die 3 got no grant after its second restart");
    read_value(ADDR_DIE_MAP, value);
    $display("restart requests taken %0d, ignored %0d", model.requests_taken, model.requests_ignored);
    if (model.requests_taken != 3 || model.requests_ignored != 6)
      fail("expected 3 restart requests taken and 6 ignored while a clearing sweep ran");

    // die 1 four times, so that its die restart count passes 3
    for (int k = 1; k <= 4; k++) begin
      earlier[1] = rd_applied[1];
      remote_reset(1);
      guard = 0;
      while (!(model.restart_count[1] == k && model.acked[1]) && guard < 3000) begin
        cycles(1);
        guard++;
      end
      if (!(model.restart_count[1] == k && model.acked[1]))
        fail($sformatf("die 1 was not restarted the %0d time", k));
      cycles(400);
      if (rd_applied[1] == earlier[1])
        fail($sformatf("die 1 got no grant after its restart %0d", k));
    end
    $display("die 1 restarted 4 times, die restart count %0d", model.restart_count[1]);

    // Every die restarts while sh_tx_ready is held low, so that each TX queue is full when
    // its restart entry is due. The depths give each die one class of every word of ports 0
    // to 7, so that one pass of those words fills the three queues. The dies report them
    // at once, and the link from the dies is drained, so that the requests arrive within
    // the pass. The grants queued ahead of a restart entry must leave first.
    for (int d = 1; d < 4; d++)
      rd_gen[d] = 0;
    while (rd_queued[1] + rd_queued[2] + rd_queued[3] > 0)
      cycles(1);
    for (int d = 1; d < 4; d++) begin
      for (int q = 0; q < 64; q++)
        deep_remote(d, q, q, 1, 100 + 50 * ((q + d) % 4));
      for (int w = 0; w < 16; w++)
        rx_push(cyc + LINK, data_flit(d, w));
      earlier[d] = rd_discarded[d];
    end
    while (rd_queued[1] + rd_queued[2] + rd_queued[3] > 0)
      cycles(1);
    cycles(50);
    model.south_timeout = 800;
    wait_until(next_visit(0, cyc + 10) - 4);
    tx_stall = 1;
    for (int d = 1; d < 4; d++) begin
      remote_reset(d);
      rd_gen[d] = 1;
    end
    guard = 0;
    while (!(model.down_at[1] != FAR && model.down_at[2] != FAR && model.down_at[3] != FAR) && guard < 200) begin
      cycles(1);
      guard++;
    end
    if (guard >= 200)
      fail("restart requests not taken within 200 cycles with sh_tx held");
    cycles(DIE_RESTART_QUEUED + 40);
    tx_stall = 0;
    guard = 0;
    while (!(model.acked[1] && model.acked[2] && model.acked[3]) && guard < 3000) begin
      cycles(1);
      guard++;
    end
    if (!(model.acked[1] && model.acked[2] && model.acked[3]))
      fail("a die was not restarted after its TX queue was held full");
    $display("grant entries discarded by dies 1 to 3: %0d %0d %0d", rd_discarded[1] - earlier[1], rd_discarded[2] - earlier[2], rd_discarded[3] - earlier[3]);
    for (int d = 1; d < 4; d++)
      earlier[d] = rd_applied[d];
    cycles(1000);
    for (int d = 1; d < 4; d++)
      if (rd_applied[d] == earlier[d])
        fail($sformatf("die %0d got no grant after the restart with its TX queue full", d));

    // the model judges the TX queues once the words of the stall have been checked
    model.south_timeout = 40;
    cycles(100);
    $display("restart entries that found the TX queue full %0d", model.restarts_delayed);
    if (model.restarts_delayed != 3)
      fail("expected the restart entry of every die to find its TX queue full");
    $display("restart requests taken %0d, ignored %0d", model.requests_taken, model.requests_ignored);
    if (model.requests_taken != 10 || model.requests_ignored != 20)
      fail("expected 10 restart requests taken and 20 ignored while a clearing sweep ran");

    // answers to a restart flit that a later request of the die has made stale
    late_answer(2, 0);
    late_answer(3, 1);

    // entries of grants that the reset dies never applied must have been freed
    set_enables(64'h1 << 63);
    cycles(1000);
    read_value(ADDR_STATUS, value);
    $display("STATUS %h with every grant reported", value);
    if (value[15:8] != 0)
      fail($sformatf("window entries %0d with every grant reported", value[15:8]));

    // With no remote grant and the link from the dies idle, the restart flit of die 1 leaves
    // at E + 150. Requests accepted at Q - 3 and at Q - 1 are then ignored and taken.
    for (int d = 1; d < 4; d++)
      rd_gen[d] = 0;
    while (rd_queued[1] + rd_queued[2] + rd_queued[3] > 0)
      cycles(1);
    cycles(100);
    model.exact_restart = 1;
    for (int k = 0; k < 3; k++) begin
      int taken;
      int ignored;
      int e;
      int count;
      taken = model.requests_taken;
      ignored = model.requests_ignored;
      remote_reset(1);
      rd_requests[1] = 1;
      guard = 0;
      while (model.requests_taken == taken && guard < 200) begin
        cycles(1);
        guard++;
      end
      e = model.down_at[1];
      count = model.restart_count[1];
      if (k > 0) begin
        f = '0;
        f[1:0] = 2;
        f[3:2] = 1;
        rx_push(e + DIE_RESTART_QUEUED - (k == 1 ? 5 : 3), f);
      end
      guard = 0;
      while (restart_tx_at[1] <= e && guard < 400) begin
        cycles(1);
        guard++;
      end
      $display("die 1: request accepted at %0d, restart flit transferred at E + %0d", e, restart_tx_at[1] - e);
      if (restart_tx_at[1] != e + DIE_RESTART_QUEUED + 3)
        fail($sformatf("restart flit of die 1 transferred at E + %0d, expected E + %0d with every TX queue empty and sh_tx_ready high",
                       restart_tx_at[1] - e, DIE_RESTART_QUEUED + 3));
      cycles(4);
      if (k == 1 && !(model.requests_ignored == ignored + 1 && model.requests_taken == taken + 1))
        fail("testbench: restart request of die 1 not accepted at Q - 3");
      if (k == 2) begin
        if (!(model.requests_taken == taken + 2 && model.down_at[1] == e + DIE_RESTART_QUEUED - 1))
          fail("testbench: restart request of die 1 not accepted at Q - 1");
        guard = 0;
        while (!rd_acked[1] && guard < 200) begin
          cycles(1);
          guard++;
        end
        rd_restarts[1] = (rd_restarts[1] + 1) & 255;
        count++;
        guard = 0;
        while (restart_tx_count[1] != count && guard < 400) begin
          cycles(1);
          guard++;
        end
        if (restart_tx_count[1] != count)
          fail($sformatf("no restart flit with die restart count %0d after the request of die 1 accepted at Q - 1", count));
      end
      guard = 0;
      while (!(model.acked[1] && ack_rx_count[1] == count) && guard < 1000) begin
        cycles(1);
        guard++;
      end
      if (!model.acked[1])
        fail($sformatf("die 1 not acknowledged with die restart count %0d", count));
      if (k > 0)
        $display("  request at Q - %0d: %s, die 1 acknowledged with die restart count %0d", k == 1 ? 3 : 1,
                 model.requests_taken == taken + 2 ? "taken" : "ignored", ack_rx_count[1]);
      cycles(100);
      if (restart_tx_count[1] != count)
        fail($sformatf("restart flit to die 1 with die restart count %0d after the request at Q - %0d, expected %0d",
                       restart_tx_count[1], k == 2 ? 1 : 3, count));
    end
    model.exact_restart = 0;
    first_map_write();
    for (int d = 1; d < 4; d++)
      rd_gen[d] = 1;
    finish_run();
  endtask

  // The first DIE_MAP write after a core reset performed at a clk_half edge and off it. The
  // node raises its request at the clk_ring edge after the one that takes the packet's last
  // word, and the core side performs the write at the third clk_core edge after that, behind
  // the two-flop synchronizer. The restart flits must then be queued at the next edge without
  // a clk_half edge after the write's restart pulse (W + 2 off a clk_half edge, W + 3 at one),
  // so a request of die 2 accepted at Q - 3 is discarded and one accepted at Q - 1 is taken.
  task automatic first_map_write();
    bit landed[2];
    landed = '{0, 0};
    model.exact_restart = 1;
    for (int k = 0; k < 6 && !(landed[0] && landed[1]); k++) begin
      int perform;
      int half;
      int queued;
      int guard;
      core_reset(16);
      wait_up(40);
      ring_cycles(k);
      for (int d = 1; d < 4; d++)
        restart_tx_at[d] = -1;
      fork
        restart_south(32'h39);
        begin
          realtime rise;
          bit [255:0] f;
          do begin
            @(negedge clk_ring);
            #1;
          end while (!ring_busy);
          rise = $realtime + 4.0;
          perform = cyc + 2;
          while (edge_time + (perform - cyc - 2) * edge_period <= rise)
            perform++;
          half = ((perform - epoch_p) & 1) == 0;
          queued = perform + (half ? 3 : 2);
          model.map_edge = queued;
          f = '0;
          f[1:0] = 2;
          f[3:2] = 2;
          rx_push(queued - 5, f);
          rx_push(queued - 3, f);
        end
      join
      landed[half] = 1;

      // the core restart flits, then die 2 restarted by the request accepted at Q - 1
      guard = 0;
      while (restart_tx_at[1] < 0 && restart_tx_at[2] < 0 && restart_tx_at[3] < 0 && guard < 200) begin
        cycles(1);
        guard++;
      end
      begin
        int first;
        first = FAR;
        for (int d = 1; d < 4; d++)
          if (restart_tx_at[d] >= 0)
            first = min2(first, restart_tx_at[d]);
        $display("first DIE_MAP write performed at edge %0d (%0s a clk_half edge), restart flits queued at %0d, first transferred at Q + %0d",
                 perform, half ? "at" : "off", queued, first - queued);
        if (first != queued + 3)
          fail($sformatf("first restart flit transferred at edge %0d, expected %0d after the write at edge %0d", first, queued + 3, perform));
      end
      wait_until(restart_tx_at[2] + LINK + 2);
      rd_restarts[2] = 1;
      guard = 0;
      while (restart_tx_count[2] != 1 && guard < 400) begin
        cycles(1);
        guard++;
      end
      $display("  die 2 restart flit with die restart count %0d transferred at Q + %0d", restart_tx_count[2], restart_tx_at[2] - queued);
      if (restart_tx_count[2] != 1 || restart_tx_at[2] != queued - 1 + DIE_RESTART_QUEUED + 3)
        fail($sformatf("die 2 restart flit at edge %0d, expected %0d for the request accepted at Q - 1 alone", restart_tx_at[2], queued - 1 + DIE_RESTART_QUEUED + 3));
      guard = 0;
      while (!(model.acked[1] && model.acked[2] && model.acked[3]) && guard < 400) begin
        cycles(1);
        guard++;
      end
      if (!model.acked[2] || ack_rx_count[2] != 1)
        fail("die 2 not acknowledged with die restart count 1 after the request at Q - 1");
    end
    model.exact_restart = 0;
    if (!(landed[0] && landed[1]))
      fail("the first DIE_MAP write never landed both at a clk_half edge and off it");
  endtask
