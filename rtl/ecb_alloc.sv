module ecb_alloc (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sweep_start,
  output logic        sweep_running,

  input  logic [15:0] weights,
  input  logic [63:0] port_enable,
  input  logic [63:0] pause,
  input  logic [3:1]  die_ready,

  output logic [6:0]  tbl_rd_addr,
  input  logic [63:0] occ_rd0,
  input  logic [63:0] occ_rd1,
  input  logic [63:0] occ_rd2,
  input  logic [63:0] occ_rd3,
  input  logic [63:0] led_rd1,
  input  logic [63:0] led_rd2,
  input  logic [63:0] led_rd3,

  input  logic        loc_rpt_next,
  input  logic [6:0]  loc_rpt_word,
  input  logic [23:0] loc_rpt_applied,

  output logic        gnt0_valid,
  output logic [31:0] gnt0_data,
  input  logic [2:0]  gnt0_free,

  output logic [3:1]  tx_push,
  output logic [3:1]  window_push,
  output logic [31:0] tx_entry1,
  output logic [31:0] tx_entry2,
  output logic [31:0] tx_entry3,
  input  logic [3:0]  tx_free1,
  input  logic [3:0]  tx_free2,
  input  logic [3:0]  tx_free3,

  output logic [6:0]  gnt_word_next,
  output logic [7:0]  gnt_die,
  output logic [15:0] gnt_count,
  input  logic [23:0] gnt_seq,

  output logic        slot_open,
  output logic [6:0]  slot_word,
  input  logic [3:1]  slot_block,
  input  logic        room_one,
  input  logic        room_two,
  input  logic [3:1]  die_room_one,
  input  logic [3:1]  die_room_two,

  output logic [5:0]  bucket_port,
  input  logic [6:0]  bucket_credits,
  output logic        debit_valid,
  output logic [5:0]  debit_port,
  output logic [5:0]  debit_credits
);

  logic        running;
  logic        read_valid;
  logic [6:0]  read_word;
  logic        read_parity;
  logic [6:0][6:0] stage_word;
  logic [4:0]  stage_valid;
  logic [3:0]  stage_parity;

  logic [23:0] local_count [128];
  logic [127:0] sample_select;
  logic        local_clk [128];
  logic [23:0] local_read;
  logic [23:0] local_sample1;
  logic [23:0] local_sample2;
  logic [23:0] local_sample3;
  logic [23:0] local_live [1:6];
  logic [5:0]  local_hit;
  logic [23:0] local_granted;
  logic [23:0] local_reported;
  logic [15:0] grant_group;
  logic [7:0]  grant_member;
  logic [7:0]  grant_member_write;

  logic [15:0] report_group;
  logic [7:0]  report_member;
  logic [7:0]  report_member_now;
  logic [127:0] report_select;
  logic [23:0] report_read;
  logic        report_granted;
  logic [23:0] report_base;

  logic [63:0] occupancy [4];
  logic [63:0] in_flight [4];
  logic [15:0] deficit [4][4];

  logic [3:0]  weight [4];
  logic [19:0] weighted [4][4];
  logic [3:0]  cap4 [4][4];
  logic        candidate4 [4][4];

  logic [5:0]  ahead [4];
  logic [3:0]  cap5 [4][4];
  logic        candidate5 [4][4];
  logic        port_open;

  logic [1:0]  pending0;
  logic [3:1]  pushed7;
  logic [3:1]  window_room;
  logic [3:1]  tx_room;
  logic [3:0]  tx_free [1:3];
  logic [3:0]  eligible;
  logic [6:0]  available;
  logic [5:0]  allowance;
  logic [3:0]  winner [4];
  logic [1:0]  win_die [4];
  logic [3:0]  win_cap [4];
  logic [5:0]  prefix [1:4];
  logic [4:1]  fits;
  logic [3:0]  below;
  logic [3:0]  count [4];
  logic [5:0]  total;
  logic [3:0]  granted;

  logic [1:0]  grant_die [4];
  logic [3:0]  grant_count [4];
  logic [5:0]  grant_total;
  logic        grant_local;
  logic [3:1]  grant_remote;
  logic [3:1]  room_push;
  logic [3:1]  insert_push;
  logic [7:0]  window_die;
  logic [15:0] window_count;
  logic [15:0] die_count [4];
  logic        north7;

  // sweep counter, word in cycle -1 at the table address registers
  assign read_valid = running | sweep_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      read_word <= '0;
      read_parity <= 1'b0;
    end else begin
      if (sweep_start)
        running <= 1'b1;
      if (read_valid)
        read_word <= read_word + 7'd1;
      if (read_valid && read_word == 7'd127)
        read_parity <= !read_parity;
    end
  end

  assign sweep_running = running;
  assign tbl_rd_addr = read_word;

  // word of each pipeline cycle
  (* keep *)
  always_ff @(posedge clk) begin
    stage_word[0] <= read_word;
    for (int k = 1; k < 7; k++) begin
      stage_word[k] <= stage_word[k-1];
    end
    stage_parity <= {stage_parity[2:0], read_parity};
  end

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:0], read_valid};
  end

  // local in-flight counts
  function automatic logic [23:0] drain(input logic [23:0] value, input logic [23:0] applied);
    for (int c = 0; c < 4; c++) begin
      if (value[6*c +: 6] > applied[6*c +: 6])
        drain[6*c +: 6] = value[6*c +: 6] - applied[6*c +: 6];
      else
        drain[6*c +: 6] = '0;
    end
  endfunction

  // One-hot select of the word in cycle 0, so the sample mux hangs off 128
  // flops instead of the seven bits of the stage word.
  always_ff @(posedge clk) begin
    if (rst)
      sample_select <= 128'd1;
    else if (stage_valid[0])
      sample_select <= {sample_select[126:0], sample_select[127]};
  end

  always_comb begin
    local_read = '0;
    for (int w = 0; w < 128; w++) begin
      local_read = local_read | (sample_select[w] ? local_count[w] : 24'd0);
    end
  end

  // report hits of the words in cycles 0 to 5, registered a cycle ahead
  always_ff @(posedge clk) begin
    local_hit[0] <= loc_rpt_next && loc_rpt_word == read_word;
    for (int k = 1; k < 6; k++) begin
      local_hit[k] <= loc_rpt_next && loc_rpt_word == stage_word[k-1];
    end
  end

  // The sample at the read edge of u_occ0 misses a report written at that
  // edge, like the depth. The live copy takes every report up to cycle 6,
  // the one at the edge that closes cycle 6 a cycle early. Reports are four
  // cycles apart, so that one never meets a hit in cycle 5.
  always_ff @(posedge clk) begin
    local_sample1 <= local_read;
    local_sample2 <= local_sample1;
    local_sample3 <= local_sample2;
    if (local_hit[0])
      local_live[1] <= drain(local_read, loc_rpt_applied);
    else
      local_live[1] <= local_read;
    for (int k = 1; k < 5; k++) begin
      if (local_hit[k])
        local_live[k+1] <= drain(local_live[k], loc_rpt_applied);
      else
        local_live[k+1] <= local_live[k];
    end
    if (local_hit[5] || (loc_rpt_next && loc_rpt_word == stage_word[5]))
      local_live[6] <= drain(local_live[5], loc_rpt_applied);
    else
      local_live[6] <= local_live[5];
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      local_granted[6*c +: 6] = local_live[6][6*c +: 6] + 6'(die_count[0][4*c +: 4]);
    end
  end

  // word in cycle 6, predecoded from cycle 5
  always_ff @(posedge clk) begin
    grant_group <= 16'd1 << stage_word[5][6:3];
    grant_member <= 8'd1 << stage_word[5][2:0];
  end

  assign grant_member_write = grant_member & {8{gnt0_valid}};

  // The report word is held from the cycle before loc_rpt_next, so it is
  // decoded at the edge that opens the pulse and its count is read during the
  // pulse, with a grant to it at the closing edge forwarded.
  always_ff @(posedge clk) begin
    report_group <= 16'd1 << loc_rpt_word[6:3];
    report_member <= 8'd1 << loc_rpt_word[2:0];
    if (loc_rpt_next)
      report_member_now <= 8'd1 << loc_rpt_word[2:0];
    else
      report_member_now <= '0;
  end

  always_comb begin
    report_read = '0;
    for (int w = 0; w < 128; w++) begin
      report_read = report_read | (report_select[w] ? local_count[w] : 24'd0);
    end
  end

  assign report_granted = gnt0_valid && stage_word[6] == loc_rpt_word;

  always_ff @(posedge clk) begin
    if (report_granted)
      report_base <= local_granted;
    else
      report_base <= report_read;
  end

  assign local_reported = drain(report_base, loc_rpt_applied);

  for (genvar w = 0; w < 128; w++) begin : g_local
    logic        grant_here;
    logic        report_here;
    logic [23:0] value;

    assign grant_here = grant_group[w/8] & grant_member_write[w%8];
    assign report_here = report_group[w/8] & report_member_now[w%8];
    assign report_select[w] = report_group[w/8] & report_member[w%8];

    ecb_clock_gate u_gate (
      .clk(clk),
      .enable(rst | grant_here | report_here),
      .scan_en(scan_en),
      .gclk(local_clk[w])
    );

    always_ff @(posedge local_clk[w]) begin
      if (rst)
        value <= '0;
      else if (grant_here)
        value <= local_granted;
      else
        value <= local_reported;
    end

    assign local_count[w] = value;
  end

  // cycle 2: deficit, depth less credits in flight
  assign occupancy[0] = occ_rd0;
  assign occupancy[1] = occ_rd1;
  assign occupancy[2] = occ_rd2;
  assign occupancy[3] = occ_rd3;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      in_flight[0][16*c +: 16] = 16'(local_sample2[6*c +: 6]);
    end
  end

  assign in_flight[1] = led_rd1;
  assign in_flight[2] = led_rd2;
  assign in_flight[3] = led_rd3;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      for (int c = 0; c < 4; c++) begin
        if (occupancy[d][16*c +: 16] > in_flight[d][16*c +: 16])
          deficit[d][c] <= occupancy[d][16*c +: 16] - in_flight[d][16*c +: 16];
        else
          deficit[d][c] <= '0;
      end
    end
  end

  // cycle 3: weighted deficit by shift and add, credit cap
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      weight[d] = weights[4*d +: 4];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      for (int c = 0; c < 4; c++) begin
        logic [15:0] limit;
        weighted[d][c] <= (weight[d][0] ? 20'(deficit[d][c]) : 20'd0)
                        + (weight[d][1] ? 20'(deficit[d][c]) << 1 : 20'd0)
                        + (weight[d][2] ? 20'(deficit[d][c]) << 2 : 20'd0)
                        + (weight[d][3] ? 20'(deficit[d][c]) << 3 : 20'd0);
        limit = deficit[d][c];
        if (d == 0 && 16'(6'd63 - local_sample3[6*c +: 6]) < limit)
          limit = 16'(6'd63 - local_sample3[6*c +: 6]);
        if (limit > 16'd8)
          cap4[d][c] <= 4'd8;
        else
          cap4[d][c] <= limit[3:0];
        candidate4[d][c] <= deficit[d][c] != '0 && weight[d] != '0 && (d != 0 || local_sample3[6*c +: 6] != 6'd63);
      end
    end
  end

  // cycle 4: pairwise order of the weighted deficits, lower die ahead on a tie
  function automatic int pair(input int a, input int b);
    if (a == 0)
      return b - 1;
    else if (a == 1)
      return b + 1;
    else
      return 5;
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int a = 0; a < 3; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          ahead[c][pair(a, b)] <= weighted[a][c] >= weighted[b][c];
        end
      end
      for (int d = 0; d < 4; d++) begin
        cap5[d][c] <= cap4[d][c];
        candidate5[d][c] <= candidate4[d][c];
      end
    end
    port_open <= stage_valid[4] && port_enable[stage_word[4][6:1]] && !pause[stage_word[4][6:1]];
  end

  assign bucket_port = stage_word[4][6:1];

  // cycle 5: eligibility
  assign tx_free[1] = tx_free1;
  assign tx_free[2] = tx_free2;
  assign tx_free[3] = tx_free3;
  assign pending0 = 2'(gnt0_valid) + 2'(north7);

  always_comb begin
    eligible[0] = gnt0_free > 3'(pending0);
    for (int d = 1; d <= 3; d++) begin
      window_room[d] = (|room_push ? room_two : room_one) && (room_push[d] ? die_room_two[d] : die_room_one[d]);
      if (room_push[d])
        tx_room[d] = tx_free[d] > 4'(pushed7[d]) + 4'd1;
      else
        tx_room[d] = tx_free[d] > 4'(pushed7[d]);
      eligible[d] = die_ready[d] && !slot_block[d] && window_room[d] && tx_room[d];
    end
  end

  // cycle 5: winner per class
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [3:0] candidate;
      for (int d = 0; d < 4; d++) begin
        candidate[d] = candidate5[d][c] && eligible[d] && port_open;
      end
      for (int a = 0; a < 4; a++) begin
        winner[c][a] = candidate[a];
        for (int b = 0; b < 4; b++) begin
          if (b < a)
            winner[c][a] = winner[c][a] && (!candidate[b] || !ahead[c][pair(b, a)]);
          else if (b > a)
            winner[c][a] = winner[c][a] && (!candidate[b] || ahead[c][pair(a, b)]);
        end
      end
      win_die[c] = {winner[c][3] | winner[c][2], winner[c][3] | winner[c][1]};
      win_cap[c] = '0;
      for (int d = 0; d < 4; d++) begin
        win_cap[c] = win_cap[c] | (winner[c][d] ? cap5[d][c] : 4'd0);
      end
    end
  end

  // cycle 5: bucket allowance, less the debit of the port's even word in cycle 6
  always_comb begin
    available = bucket_credits;
    if (stage_word[5][0]) begin
      if (bucket_credits > 7'(grant_total))
        available = bucket_credits - 7'(grant_total);
      else
        available = '0;
    end
    if (available > 7'd32)
      allowance = 6'd32;
    else
      allowance = available[5:0];
  end

  // Counts against the allowance without a chain of classes: class c gets
  // its cap when the caps up to c fit, the rest of the allowance when only
  // the caps before c fit, and nothing otherwise.
  always_comb begin
    prefix[1] = 6'(win_cap[0]);
    prefix[2] = 6'(win_cap[0]) + 6'(win_cap[1]);
    prefix[3] = 6'(win_cap[0]) + 6'(win_cap[1]) + 6'(win_cap[2]);
    prefix[4] = 6'(win_cap[0]) + 6'(win_cap[1]) + 6'(win_cap[2]) + 6'(win_cap[3]);
    for (int c = 1; c <= 4; c++) begin
      fits[c] = prefix[c] <= allowance;
    end
    if (fits[1])
      count[0] = win_cap[0];
    else
      count[0] = allowance[3:0];
    for (int c = 1; c < 4; c++) begin
      logic [3:0] rest;
      rest = allowance[3:0] - prefix[c][3:0];
      if (fits[c+1])
        count[c] = win_cap[c];
      else if (fits[c])
        count[c] = rest;
      else
        count[c] = '0;
    end
    if (fits[4])
      total = prefix[4];
    else
      total = allowance;
  end

  // Dies granted in this word, from the same compares as the counts: a
  // winner's cap is at least 1, so its count is nonzero exactly when the caps
  // before it leave some allowance.
  always_comb begin
    below[0] = allowance != '0;
    for (int c = 1; c < 4; c++) begin
      below[c] = prefix[c] < allowance;
    end
    for (int d = 0; d < 4; d++) begin
      granted[d] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        granted[d] = granted[d] | (winner[c][d] & below[c]);
      end
    end
  end

  // Cycle 6: grant word. room_push is a copy of tx_push for the room checks
  // of the next word, and insert_push, window_die and window_count are the
  // window's copies. Each copy is kept apart in synthesis.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        grant_die[c] <= '0;
        grant_count[c] <= '0;
      end
      grant_total <= '0;
      grant_local <= 1'b0;
      grant_remote <= '0;
      room_push <= '0;
      insert_push <= '0;
      north7 <= 1'b0;
      pushed7 <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        grant_die[c] <= win_die[c];
        grant_count[c] <= count[c];
      end
      grant_total <= total;
      grant_local <= granted[0];
      grant_remote <= granted[3:1];
      room_push <= granted[3:1];
      insert_push <= granted[3:1];
      north7 <= gnt0_valid;
      pushed7 <= tx_push;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      window_die[2*c +: 2] <= win_die[c];
      window_count[4*c +: 4] <= count[c];
    end
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int c = 0; c < 4; c++) begin
        die_count[d][4*c +: 4] = grant_die[c] == 2'(d) ? grant_count[c] : 4'd0;
      end
    end
  end

  assign gnt_die = window_die;
  assign gnt_count = window_count;
  assign gnt_word_next = stage_word[5];
  assign gnt0_valid = grant_local;
  assign gnt0_data = {9'd0, die_count[0], stage_word[6]};

  assign tx_push = grant_remote;
  assign window_push = insert_push;
  assign tx_entry1 = {die_count[1], gnt_seq[7:0], stage_word[6], tx_push[1]};
  assign tx_entry2 = {die_count[2], gnt_seq[15:8], stage_word[6], tx_push[2]};
  assign tx_entry3 = {die_count[3], gnt_seq[23:16], stage_word[6], tx_push[3]};

  assign debit_valid = grant_total != '0;
  assign debit_port = stage_word[6][6:1];
  assign debit_credits = grant_total;

  // report slots: the word in cycle 3 in a sweep of its parity
  assign slot_open = stage_valid[3] && stage_word[3][0] == stage_parity[3];
  assign slot_word = stage_word[3];

endmodule
