`timescale 1ns/1ps

package ecb_model_pkg;

  localparam int FAR = 32'h3fff_ffff;

  // latencies that the specification leaves to the design, as bounds in core cycles
  localparam int REPORT_EARLY = 3;
  localparam int REPORT_LATE = 40;
  localparam int RETURN_EARLY = 2;
  localparam int RETURN_LATE = 40;
  localparam int ACK_EARLY = 2;
  localparam int ACK_LATE = 40;
  localparam int SEARCH_EARLY = 2;
  localparam int RESTART_VISIBLE = 8;
  localparam int REQUEST_LATE = 3;
  localparam int CLEAR_LATE = 16;
  localparam int DIE_RESTART_QUEUED = 147;
  localparam int RESTART_ROOM_LATE = 5;

  // pooled window of 3 * HIST_DEPTH entries at the chosen HIST_DEPTH of 24
  localparam int WINDOW = 72;

  localparam int BUCKET_MAX = 20'hfffff;
  localparam int MAX_CANDIDATES = 256;

  function automatic bit newer(int a, int b);
    int diff;
    diff = (a - b) & 255;
    return diff >= 1 && diff <= 127;
  endfunction

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  class visit_c;
    int t;
    int w;
    bit north_done;
    bit north_has;
    int north_count[4];
    int north_shown;
    int north_taken;
    bit remote_done[4];
    bit remote_has[4];
    int remote_count[4][4];
    int remote_seq[4];
    int remote_load[4];

    function new(int cycle, int word);
      t = cycle;
      w = word;
      north_done = 0;
      north_has = 0;
      north_shown = -1;
      north_taken = FAR;
      for (int d = 0; d < 4; d++) begin
        remote_done[d] = (d == 0);
        remote_has[d] = 0;
        remote_seq[d] = 0;
        remote_load[d] = -1;
        north_count[d] = 0;
        for (int c = 0; c < 4; c++)
          remote_count[d][c] = 0;
      end
    endfunction
  endclass

  class local_report_c;
    int at;
    int depth[4];
    int applied[4];
  endclass

  class remote_report_c;
    int accepted;
    int xlo;
    int xhi;
    int w;
    int depth[4];
    int seen;
    bit used;
  endclass

  class ledger_grant_c;
    int seq;
    int count[4];
  endclass

  class tx_item_c;
    bit restart;
    int t;
    int wedge;
    int sure;
    int ledge;
    int seq;
    int number;
    int count;
    bit judged;
  endclass

  class window_entry_c;
    int inserted;
    bit pending[4];
    int seq[4];
    int dying[4];
  endclass

  class opportunity_c;
    int at;
    bit loaded;
    bit restart;
    int die;
    int entries;
  endclass

  class credit_return_c;
    int accepted;
    int credits;
  endclass

  class enable_change_c;
    bit value;
    int first;
    int last;
  endclass

  class status_check_c;
    int first;
    int last;
    int value;
    int low;
    int high;
  endclass

  class ecb_model;
    int errors;
    int now;
    bit running;
    int start;
    bit south_started;

    bit north_exact;
    int north_timeout;
    int south_timeout;

    // configuration
    int weight_at[$];
    int weight_value[$];
    int die_map;
    int rate_inc[64];
    int rate_burst[64];
    bit enabled[64];
    enable_change_c enable_changes[64][$];
    int pause_at[$];
    bit [63:0] pause_value[$];

    // local die
    int local_depth[128][4];
    int local_count[128][4];
    local_report_c local_reports[128][$];

    // remote dies, by remote index 1 to 3
    bit acked[4];
    int ack_at[4];

    // restart numbers and restarts of one die
    // down_at is the edge that took a die's restart request. Words decided before it still
    // see the acknowledge state from before the request.
    int restart_number;
    int restart_count[4];
    bit restart_sent[4];
    int sent_number[4];
    int sent_count[4];
    int down_at[4];
    bit prior_acked[4];
    int prior_ack_at[4];
    bit clearing[4];
    bit refill[4];
    bit forget_due[4];
    bit renumber[4];
    int requests_taken;
    int requests_ignored;
    bit exact_restart;
    int tx_last;
    int restarts_delayed;
    int remote_depth[4][128][4];
    int remote_seen[4][128];
    remote_report_c reports[4][$];
    int seen_at[4][$];
    int seen_value[4][$];
    ledger_grant_c ledger[4][128][$];
    int seq_next[4];
    int seq_shown[4];
    int issued[4];
    int shown_count[4];

    // port pacer
    longint bucket[64][$];
    int bucket_at[64];
    credit_return_c returns[64][$];
    int debit_at[64][$];
    int debit_value[64][$];
    int previous_debit;
    int previous_port;

    // output tracking
    visit_c visits[$];
    int next_visit;
    visit_c north_items[$];
    visit_c shown[$];
    visit_c marker;
    int last_north_t;
    int last_remote_t[4];
    tx_item_c tx[4][$];
    window_entry_c window[$];
    opportunity_c opportunities[$];
    int last_served;
    status_check_c status_checks[$];

    // figures and counters
    int processed;
    int granted_bytes[64];
    int measure_from;
    int measure_to;
    longint measured_bytes[64];
    int pair_carry[64];
    int undrained_pairs[64];
    int paused_pairs[64];
    int granted_words;
    int remote_words;
    int north_words;
    int word_grants[128];
    int window_used_max;
    int window_blocked;
    int token_uses;
    int slot_ahead;
    int slot_ahead_granted;
    int clean_at[128];
    int clean_sweep[128];
    int sweep_max;
    int north_latency_max;
    int south_latency_max;
    int three_die_latency[$];
    bit latency_probe;
    int first_clean;
    int gap_last[128];
    int gap_max;
    int gap_word;
    int life_seq[4][$];
    int life_t[4][$];
    longint life_sum;
    int life_count;
    bit gap_watch[128];

    function void reset_gaps();
      gap_max = 0;
      for (int w = 0; w < 128; w++) begin
        gap_last[w] = -1;
        gap_watch[w] = (w % 4) == 0 && w < 126;
      end
    endfunction

    function void reset_word_grants();
      for (int w = 0; w < 128; w++)
        word_grants[w] = 0;
    endfunction

    int trace_word;
    bit [7:0] recent_north;

    // a configuration write in flight: its effect lands somewhere before its reply
    int hold_at;

    function new();
      errors = 0;
      trace_word = -1;
      hold_at = FAR;
      void'($value$plusargs("trace_word=%d", trace_word));
      now = 0;
      running = 0;
      north_exact = 1;
      north_timeout = 200;
      south_timeout = 40;
      sweep_max = 0;
      north_latency_max = 0;
      south_latency_max = 0;
      latency_probe = 0;
      first_clean = 0;
      reset_gaps();
      reset_word_grants();
      for (int p = 0; p < 64; p++) begin
        rate_inc[p] = 0;
        rate_burst[p] = 0;
        granted_bytes[p] = 0;
        measured_bytes[p] = 0;
        pair_carry[p] = 0;
        undrained_pairs[p] = 0;
        paused_pairs[p] = 0;
      end
      measure_from = FAR;
      measure_to = FAR;
      for (int w = 0; w < 128; w++) begin
        clean_at[w] = -1;
        clean_sweep[w] = -1;
      end
      clear_epoch();
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function void clear_epoch();
      weight_at.delete();
      weight_value.delete();
      weight_at.push_back(0);
      weight_value.push_back(32'h1111);
      die_map = 32'h39;
      pause_at.delete();
      pause_value.delete();
      pause_at.push_back(0);
      pause_value.push_back('0);
      for (int p = 0; p < 64; p++) begin
        enabled[p] = 0;
        enable_changes[p].delete();
        bucket[p].delete();
        bucket[p].push_back(0);
        bucket_at[p] = 0;
        returns[p].delete();
        debit_at[p].delete();
        debit_value[p].delete();
      end
      for (int w = 0; w < 128; w++) begin
        local_reports[w].delete();
        for (int c = 0; c < 4; c++) begin
          local_depth[w][c] = 0;
          local_count[w][c] = 0;
        end
      end
      restart_number = 0;
      for (int d = 0; d < 4; d++) begin
        acked[d] = 0;
        ack_at[d] = FAR;
        restart_count[d] = 0;
        restart_sent[d] = 0;
        sent_number[d] = 0;
        sent_count[d] = 0;
        down_at[d] = FAR;
        prior_acked[d] = 0;
        prior_ack_at[d] = FAR;
        clearing[d] = 0;
        refill[d] = 0;
        forget_due[d] = 0;
        renumber[d] = 0;
        reports[d].delete();
        seen_at[d].delete();
        seen_value[d].delete();
        seq_next[d] = 1;
        seq_shown[d] = 0;
        issued[d] = 0;
        shown_count[d] = 0;
        last_remote_t[d] = -FAR;
        tx[d].delete();
        life_seq[d].delete();
        life_t[d].delete();
        for (int w = 0; w < 128; w++) begin
          remote_seen[d][w] = 0;
          ledger[d][w].delete();
          for (int c = 0; c < 4; c++)
            remote_depth[d][w][c] = 0;
        end
      end
      visits.delete();
      north_items.delete();
      shown.delete();
      window.delete();
      opportunities.delete();
      status_checks.delete();
      last_north_t = -FAR;
      last_served = 0;
      previous_debit = 0;
      previous_port = -1;
      last_visit_t = -FAR;
      older_visit_t = -FAR;
      last_visit_remote = 0;
      older_visit_remote = 0;
      for (int d = 0; d < 4; d++) begin
        last_visit_grant[d] = 0;
        older_visit_grant[d] = 0;
      end
    endfunction

    function void begin_epoch(int p);
      clear_epoch();
      running = 1;
      start = p + 520;
      next_visit = start;
      // the sweep interval is measured within one running epoch: a visit before the reset
      // that began this epoch is never the previous visit of a word
      first_clean = start;
      map_pending = 0;
      map_edge = FAR;
      for (int p2 = 0; p2 < 64; p2++)
        bucket_at[p2] = start;
      marker = new(start - 1000, 0);
      marker.north_done = 1;
      north_items.push_back(marker);
      south_started = 0;
      tx_last = 3;
    endfunction

    // the first DIE_MAP write after a core reset sets the map and queues the restart flits,
    // somewhere between the start of its ring access and its reply
    bit map_pending;
    int map_before;

    // edge at which the first write's restart flits are queued, when a run knows it
    int map_edge;

    function void die_map_request(int value, int first, int number);
      if (!running || south_started)
        return;
      south_started = 1;
      map_pending = 1;
      map_before = die_map;
      die_map = value;
      restart_number = number;
      for (int d = 1; d < 4; d++) begin
        tx_item_c item = new;
        item.restart = 1;
        item.t = first - 7;
        item.wedge = first;
        item.sure = FAR;
        item.ledge = -1;
        item.seq = 0;
        item.number = number;
        item.count = 0;
        item.judged = 1;
        tx[d].push_back(item);
      end
    endfunction

    function void die_map_reply(bit done, int last);
      if (!map_pending)
        return;
      map_pending = 0;
      for (int d = 1; d < 4; d++)
        foreach (tx[d][i])
          if (tx[d][i].restart && tx[d][i].sure == FAR) begin
            tx[d][i].sure = last + RESTART_VISIBLE;
            if (!done && tx[d][i].ledge >= 0)
              fail($sformatf("restart flit to die %0d sent for a DIE_MAP write answered with an error", d));
          end
      if (!done) begin
        south_started = 0;
        die_map = map_before;
        for (int d = 1; d < 4; d++) begin
          tx_item_c keep[$];
          foreach (tx[d][i])
            if (!(tx[d][i].restart && tx[d][i].ledge < 0))
              keep.push_back(tx[d][i]);
          tx[d] = keep;
        end
      end
    endfunction

    function void end_epoch();
      running = 0;
      visits.delete();
    endfunction

    function int remote_of(int physical);
      for (int r = 1; r < 4; r++)
        if (((die_map >> (2 * r - 2)) & 3) == physical)
          return r;
      return 0;
    endfunction

    function int physical_of(int r);
      return (die_map >> (2 * r - 2)) & 3;
    endfunction

    function int weight_of(int d, int cycle);
      int value;
      value = weight_value[0];
      for (int i = 0; i < weight_at.size(); i++)
        if (weight_at[i] <= cycle)
          value = weight_value[i];
      return (value >> (4 * d)) & 15;
    endfunction

    function bit paused_at(int p, int cycle);
      bit [63:0] value;
      value = pause_value[0];
      for (int i = 0; i < pause_at.size(); i++)
        if (pause_at[i] <= cycle)
          value = pause_value[i];
      return value[p];
    endfunction

    // observations from the ports

    function void observe_pause(int at, bit [63:0] value);
      pause_at.push_back(at);
      pause_value.push_back(value);
    endfunction

    function void observe_local_report(int at, bit [127:0] data);
      local_report_c r = new;
      int w;
      w = data[6:0];
      r.at = at + 4;
      for (int c = 0; c < 4; c++) begin
        r.depth[c] = data[8 + 16 * c +: 16];
        r.applied[c] = data[72 + 6 * c +: 6];
      end
      if (w == trace_word)
        $display("trace %0d: local report taken at edge %0d, written at %0d, depths %0d %0d %0d %0d applied %0d %0d %0d %0d", now, at, at + 4,
                 r.depth[0], r.depth[1], r.depth[2], r.depth[3], r.applied[0], r.applied[1], r.applied[2], r.applied[3]);
      local_reports[w].push_back(r);
    endfunction

    function void observe_rx(int at, bit [255:0] flit);
      int kind;
      int r;
      kind = flit[1:0];
      r = remote_of(flit[3:2]);
      if (r == 0 || kind == 3)
        return;
      if (kind == 2) begin
        remote_request(r, at);
        return;
      end
      if (kind == 1) begin
        if (!acked[r] && restart_sent[r] && !restart_due(r) && flit[123:116] == sent_number[r] && flit[131:124] == sent_count[r]) begin
          acked[r] = 1;
          ack_at[r] = at;
          if (refill[r])
            forget_due[r] = 1;
        end
        return;
      end
      if (!acked[r])
        return;
      if (flit[4] && flit[11:5] == trace_word)
        $display("trace %0d: die %0d report taken at edge %0d, seen %0d, depths %0d %0d %0d %0d", now, r, at, flit[19:12],
                 flit[20 +: 16], flit[36 +: 16], flit[52 +: 16], flit[68 +: 16]);
      if (flit[4]) begin
        remote_report_c rep = new;
        rep.accepted = at;
        rep.w = flit[11:5];
        rep.seen = shown_count[r] - ((shown_count[r] - flit[19:12]) & 255);
        for (int c = 0; c < 4; c++)
          rep.depth[c] = flit[20 + 16 * c +: 16];
        rep.xlo = at + REPORT_EARLY;
        rep.xhi = at + REPORT_LATE;
        if (reports[r].size() > 0)
          rep.xlo = max2(rep.xlo, reports[r][$].xlo + 1);
        rep.used = 0;
        reports[r].push_back(rep);
        while (life_seq[r].size() > 0 && life_seq[r][0] <= rep.seen) begin
          life_sum += at - life_t[r][0];
          life_count++;
          void'(life_seq[r].pop_front());
          void'(life_t[r].pop_front());
        end
        seen_at[r].push_back(at);
        seen_value[r].push_back(rep.seen);
      end
      for (int i = 0; i < 2; i++) begin
        bit [15:0] field;
        field = flit[84 + 16 * i +: 16];
        if (field[15]) begin
          credit_return_c ret = new;
          ret.accepted = at;
          ret.credits = field[3:0];
          returns[field[14:9]].push_back(ret);
        end
      end
    endfunction

    // A request from a remote die that was reset alone. The block drops what it holds for
    // the die and sends a new restart flit once its clearing sweep is done.
    function void remote_request(int r, int at);
      tx_item_c item;
      if (!south_started || (map_pending && at + 1 < map_edge))
        return;
      if (clearing[r] && !(exact_restart && restart_queued_by(r, at + 1))) begin
        requests_ignored++;
        return;
      end
      requests_taken++;
      if (forget_due[r])
        forget_remote(r);
      prior_acked[r] = acked[r];
      prior_ack_at[r] = ack_at[r];
      acked[r] = 0;
      ack_at[r] = FAR;
      down_at[r] = at;
      clearing[r] = 1;
      refill[r] = 1;
      renumber[r] = 1;
      restart_count[r] = (restart_count[r] + 1) & 255;
      foreach (window[i])
        if (window[i].pending[r]) begin
          window[i].pending[r] = 0;
          window[i].dying[r] = at + CLEAR_LATE;
        end
      item = new;
      item.restart = 1;
      item.t = at;
      item.wedge = at + DIE_RESTART_QUEUED;
      item.sure = item.wedge + 1;
      item.ledge = -1;
      item.seq = 0;
      item.number = restart_number;
      item.count = restart_count[r];
      item.judged = 0;
      tx[r].push_back(item);
      if (trace_word >= 0)
        $display("trace %0d: restart request of remote die %0d taken at edge %0d, die restart count %0d", now, r, at, restart_count[r]);
    endfunction

    // A run that keeps every TX queue empty sets exact_restart. A restart flit is then queued
    // at E + 147 exactly, and a request accepted at Q - 1 or later starts a new restart.
    function bit restart_queued_by(int r, int at);
      foreach (tx[r][i])
        if (tx[r][i].restart && tx[r][i].ledge < 0 && tx[r][i].wedge > at)
          return 0;
      return 1;
    endfunction

    // With one physical number twice in DIE_MAP, restart flits of two remote dies go to the
    // same die, and the packer serves them in the order 1, 2, 3 after the die served last.
    function int restart_target(int physical);
      int r;
      r = tx_last;
      for (int i = 0; i < 3; i++) begin
        r = r % 3 + 1;
        if (physical_of(r) == physical && restart_due(r))
          return r;
      end
      return remote_of(physical);
    endfunction

    // a restart flit of the die that is not sent yet makes every acknowledge stale
    function bit restart_due(int r);
      foreach (tx[r][i])
        if (tx[r][i].restart && tx[r][i].ledge < 0)
          return 1;
      return 0;
    endfunction

    // Tables, ledger and reports of a die that restarted alone, from the first word after its
    // new acknowledge. Words visited before its request may still be open when the
    // acknowledge comes, so reports accepted after it are kept.
    function void forget_remote(int r);
      remote_report_c keep[$];
      int keep_at[$];
      int keep_value[$];
      refill[r] = 0;
      forget_due[r] = 0;
      foreach (reports[r][i])
        if (reports[r][i].accepted > ack_at[r])
          keep.push_back(reports[r][i]);
      reports[r] = keep;
      foreach (seen_at[r][i])
        if (seen_at[r][i] > ack_at[r]) begin
          keep_at.push_back(seen_at[r][i]);
          keep_value.push_back(seen_value[r][i]);
        end
      seen_at[r] = keep_at;
      seen_value[r] = keep_value;
      life_seq[r].delete();
      life_t[r].delete();
      for (int w = 0; w < 128; w++) begin
        remote_seen[r][w] = 0;
        ledger[r][w].delete();
        for (int c = 0; c < 4; c++)
          remote_depth[r][w][c] = 0;
      end
    endfunction

    // STATUS bit of die r in a read from first to last (1 set, 0 clear, 2 either)
    function int ack_status(int r, int first, int last);
      bit a;
      int at;
      a = acked[r];
      at = ack_at[r];
      if (down_at[r] != FAR && down_at[r] <= last && down_at[r] + REQUEST_LATE >= first)
        return 2;
      if (down_at[r] != FAR && down_at[r] > last) begin
        a = prior_acked[r];
        at = prior_ack_at[r];
      end
      if (a && at + ACK_LATE < first)
        return 1;
      if (!a || at > last)
        return 0;
      return 2;
    endfunction

    function void set_weights(int value, int at);
      weight_at.push_back(at);
      weight_value.push_back(value);
    endfunction

    function void set_rate(int p, int increment, int burst);
      if (enabled[p] || enable_changes[p].size() > 0)
        fail($sformatf("testbench wrote the rate of port %0d while it may be enabled", p));
      rate_inc[p] = increment;
      rate_burst[p] = burst;
    endfunction

    function void set_enable(int p, bit value, int first, int last);
      enable_change_c change;
      bit current;
      current = enabled[p];
      if (enable_changes[p].size() > 0)
        current = enable_changes[p][$].value;
      if (current == value)
        return;
      change = new;
      change.value = value;
      change.first = first;
      change.last = last;
      enable_changes[p].push_back(change);
    endfunction

    // a STATUS read opens its window when the access starts and closes it with the reply
    function void status_begin(int first);
      status_check_c check = new;
      check.first = first;
      check.last = FAR;
      check.value = -1;
      check.low = FAR;
      check.high = -1;
      status_checks.push_back(check);
    endfunction

    function void status_end(int value, int last);
      foreach (status_checks[i])
        if (status_checks[i].last == FAR) begin
          status_checks[i].value = value;
          status_checks[i].last = last;
          if (value < 0)
            status_checks.delete(i);
          return;
        end
    endfunction

    function visit_c find_visit(int w, int latest, int after, int r = 0);
      for (int i = visits.size() - 1; i >= 0; i--)
        if (visits[i].t <= latest && visits[i].t > after && visits[i].w == w && !(r > 0 && restart_off(r, visits[i].t)))
          return visits[i];
      return null;
    endfunction

    // A die in its own restart is ineligible from its request to its new acknowledge, so a
    // later visit of the word is not the one that an entry held back in its TX queue belongs to.
    function bit restart_off(int r, int t);
      if (down_at[r] == FAR || t + 5 < down_at[r] + REQUEST_LATE)
        return 0;
      return !acked[r] || t + 5 < ack_at[r] + ACK_EARLY;
    endfunction

    function void observe_north_load(int at, bit [31:0] data, bit clean);
      visit_c v;
      int w;
      int sum;
      if (!running) begin
        fail($sformatf("nc_gnt presents %h outside a running sweep", data));
        return;
      end
      if (data[31]) begin
        if (marker.north_shown >= 0)
          fail("second restart marker");
        if (data[30:0] != 0)
          fail($sformatf("restart marker %h has other bits set", data));
        if (at != start && (north_exact || at < start))
          fail($sformatf("restart marker presented in cycle %0d, S is %0d", at, start));
        marker.north_shown = at;
        shown.push_back(marker);
        return;
      end
      if (marker.north_shown < 0)
        fail($sformatf("grant %h presented before the restart marker", data));
      if (data[30:23] != 0)
        fail($sformatf("grant %h has bits 30:23 set", data));
      w = data[6:0];
      sum = 0;
      for (int c = 0; c < 4; c++) begin
        if (data[7 + 4 * c +: 4] > 8)
          fail($sformatf("grant %h has a count above 8", data));
        sum += data[7 + 4 * c +: 4];
      end
      if (sum == 0)
        fail($sformatf("grant %h carries no count", data));
      if (north_exact) begin
        v = null;
        foreach (visits[i])
          if (visits[i].t == at - 9)
            v = visits[i];
        if (v == null || v.w != w) begin
          fail($sformatf("grant for word %0d presented in cycle %0d; the word visited at %0d is %0d", w, at, at - 9, (at - 9 - start) & 127));
          return;
        end
      end else begin
        v = find_visit(w, at - 9, last_north_t);
        if (v == null) begin
          fail($sformatf("grant for word %0d presented in cycle %0d matches no open visit", w, at));
          return;
        end
      end
      if (v.north_done) begin
        fail($sformatf("second north grant for the visit of word %0d at %0d", w, v.t));
        return;
      end
      v.north_done = 1;
      v.north_has = 1;
      v.north_shown = at;
      for (int c = 0; c < 4; c++)
        v.north_count[c] = data[7 + 4 * c +: 4];
      last_north_t = v.t;
      foreach (visits[i])
        if (visits[i].t < v.t)
          visits[i].north_done = 1;
      shown.push_back(v);
      if (clean) begin
        int k;
        k = (v.t - start) / 128;
        if (clean_sweep[w] >= 0 && clean_sweep[w] == k - 1 && clean_at[w] >= first_clean)
          sweep_max = max2(sweep_max, at - clean_at[w]);
        clean_at[w] = at;
        clean_sweep[w] = k;
      end
    endfunction

    function void observe_north_take(int at);
      if (shown.size() == 0) begin
        fail("nc_gnt transfer with nothing presented");
        return;
      end
      shown[0].north_taken = at;
      void'(shown.pop_front());
    endfunction

    function void assign_entry(int at, int r, bit [31:0] entry);
      visit_c v;
      int w;
      int seq;
      int sum;
      w = entry[7:1];
      seq = entry[15:8];
      if (seq != ((seq_shown[r] + 1) & 255))
        fail($sformatf("die %0d grant entry for word %0d has sequence %0d, expected %0d", r, w, seq, (seq_shown[r] + 1) & 255));
      seq_shown[r] = seq;
      shown_count[r]++;
      sum = 0;
      for (int c = 0; c < 4; c++) begin
        if (entry[16 + 4 * c +: 4] > 8)
          fail($sformatf("die %0d grant entry %h has a count above 8", r, entry));
        sum += entry[16 + 4 * c +: 4];
      end
      if (sum == 0)
        fail($sformatf("die %0d grant entry %h carries no count", r, entry));
      v = find_visit(w, at - 8, last_remote_t[r], r);
      if (v == null) begin
        fail($sformatf("die %0d grant entry for word %0d in the flit of cycle %0d matches no open visit", r, w, at));
        return;
      end
      if (v.remote_done[r]) begin
        fail($sformatf("second die %0d entry for the visit of word %0d at %0d", r, w, v.t));
        return;
      end
      v.remote_done[r] = 1;
      v.remote_has[r] = 1;
      v.remote_seq[r] = seq;
      v.remote_load[r] = at;
      for (int c = 0; c < 4; c++)
        v.remote_count[r][c] = entry[16 + 4 * c +: 4];
      last_remote_t[r] = v.t;
      foreach (visits[i])
        if (visits[i].t < v.t)
          visits[i].remote_done[r] = 1;
    endfunction

    function void observe_tx(int at, bit loaded, bit [255:0] flit);
      opportunity_c opp = new;
      opp.at = at;
      opp.loaded = loaded;
      opp.restart = 0;
      opp.die = 0;
      opp.entries = 0;
      if (loaded) begin
        int kind;
        int r;
        if (!running) begin
          fail("sh_tx presents a flit outside a running sweep");
          return;
        end
        kind = flit[1:0];
        r = kind == 1 ? restart_target(flit[3:2]) : remote_of(flit[3:2]);
        if (flit[255:244] != 0 || (kind != 1 && flit[243:228] != 0))
          fail($sformatf("sh_tx flit of type %0d has bits 255:228 set: %h", kind, flit[255:228]));
        if (r == 0) begin
          fail($sformatf("sh_tx flit to physical die %0d, which DIE_MAP %h does not name", flit[3:2], die_map));
          return;
        end
        opp.die = r;
        tx_last = r;
        if (kind == 1) begin
          bit found;
          int ahead;
          found = 0;
          ahead = 0;
          for (int k = 0; k < 7; k++)
            if (flit[4 + 32 * k])
              fail("restart flit carries a valid grant entry");
          foreach (tx[r][i])
            if (!found && tx[r][i].restart && tx[r][i].ledge < 0) begin
              tx[r][i].ledge = at;
              found = 1;
              if (flit[235:228] != tx[r][i].number || flit[243:236] != tx[r][i].count)
                fail($sformatf("restart flit to die %0d carries restart number %0d and die restart count %0d, expected %0d and %0d",
                               r, flit[235:228], flit[243:236], tx[r][i].number, tx[r][i].count));
            end else if (!found && !tx[r][i].restart && tx[r][i].ledge < 0) begin
              ahead++;
            end
          if (!found)
            fail($sformatf("restart flit to die %0d with no restart queued", r));
          if (found && ahead > 0)
            fail($sformatf("restart flit to die %0d sent ahead of %0d grant entries queued before it", r, ahead));
          restart_sent[r] = 1;
          sent_number[r] = flit[235:228];
          sent_count[r] = flit[243:236];
          clearing[r] = restart_due(r);
          seq_shown[r] = 0;
          shown_count[r] = 0;
          opp.restart = 1;
        end else if (kind == 0) begin
          int n;
          n = 0;
          for (int k = 0; k < 7; k++) begin
            bit [31:0] entry;
            entry = flit[4 + 32 * k +: 32];
            if (entry[0]) begin
              if (k != n)
                fail($sformatf("grant flit has entry %0d valid after an invalid one", k));
              n++;
              assign_entry(at, r, entry);
            end
          end
          if (n == 0)
            fail("grant flit without a valid entry");
          opp.entries = n;
        end else begin
          fail($sformatf("sh_tx flit of type %0d", kind));
        end
      end
      opportunities.push_back(opp);
    endfunction

    // pacer

    function longint pack_bucket(int b, bit en, int k, int changes);
      return longint'(b) | (longint'(en) << 21) | (longint'(k) << 24) | (longint'(changes) << 40);
    endfunction

    function void advance_bucket(int p, int upto);
      for (int e = bucket_at[p] + 1; e <= upto; e++) begin
        longint next[$];
        bit rate_pass;
        int debit;
        rate_pass = (e - 1 >= start) && (((e - 1 - start) % 64) == p);
        debit = 0;
        while (debit_at[p].size() > 0 && debit_at[p][0] <= e) begin
          if (debit_at[p][0] == e)
            debit += debit_value[p][0];
          void'(debit_at[p].pop_front());
          void'(debit_value[p].pop_front());
        end
        foreach (bucket[p][i]) begin
          int b;
          bit en;
          int k;
          int changes;
          int change_low;
          int change_high;
          int landable;
          int forced;
          b = bucket[p][i] & 32'h1fffff;
          en = bucket[p][i][21];
          k = (bucket[p][i] >> 24) & 16'hffff;
          changes = (bucket[p][i] >> 40) & 16'hffff;
          change_low = 0;
          change_high = 0;
          if (changes < enable_changes[p].size() && enable_changes[p][changes].first <= e) begin
            change_high = 1;
            if (enable_changes[p][changes].last <= e)
              change_low = 1;
          end
          landable = 0;
          forced = 0;
          while (k + landable < returns[p].size() && returns[p][k + landable].accepted + RETURN_EARLY <= e) begin
            if (returns[p][k + landable].accepted + RETURN_LATE <= e)
              forced = landable + 1;
            landable++;
          end
          for (int change = change_low; change <= change_high; change++) begin
            for (int j = forced; j <= landable; j++) begin
              int nb;
              bit nen;
              int credit;
              nen = change ? enable_changes[p][changes].value : en;
              credit = 0;
              for (int x = 0; x < j; x++)
                credit += 256 * returns[p][k + x].credits;
              if (!nen) begin
                nb = 0;
              end else if (!en) begin
                nb = rate_pass ? min2(rate_burst[p], rate_inc[p]) : 0;
                nb = min2(BUCKET_MAX, nb + credit);
              end else begin
                nb = b - debit;
                if (nb < 0)
                  continue;
                if (rate_pass)
                  nb = max2(nb, min2(rate_burst[p], nb + rate_inc[p]));
                nb = min2(BUCKET_MAX, nb + credit);
              end
              begin
                longint packed_value;
                bit seen;
                packed_value = pack_bucket(nb, nen, k + j, changes + change);
                seen = 0;
                foreach (next[x])
                  if (next[x] == packed_value)
                    seen = 1;
                if (!seen)
                  next.push_back(packed_value);
              end
            end
          end
        end
        if (next.size() == 0) begin
          fail($sformatf("port %0d bucket has no consistent value at edge %0d (debit %0d)", p, e, debit));
          next.push_back(pack_bucket(0, enabled[p], 0, 0));
        end
        if (next.size() > MAX_CANDIDATES) begin
          fail($sformatf("port %0d bucket has more than %0d candidate values", p, MAX_CANDIDATES));
          while (next.size() > MAX_CANDIDATES)
            void'(next.pop_back());
        end
        bucket[p] = next;
        trim_bucket(p);
      end
      if (upto > bucket_at[p])
        bucket_at[p] = upto;
    endfunction

    function void trim_bucket(int p);
      int low_k;
      int low_changes;
      low_k = FAR;
      low_changes = FAR;
      foreach (bucket[p][i]) begin
        low_k = min2(low_k, (bucket[p][i] >> 24) & 16'hffff);
        low_changes = min2(low_changes, (bucket[p][i] >> 40) & 16'hffff);
      end
      if (low_k > 0 || low_changes > 0) begin
        foreach (bucket[p][i]) begin
          int b;
          bit en;
          int k;
          int changes;
          b = bucket[p][i] & 32'h1fffff;
          en = bucket[p][i][21];
          k = ((bucket[p][i] >> 24) & 16'hffff) - low_k;
          changes = ((bucket[p][i] >> 40) & 16'hffff) - low_changes;
          bucket[p][i] = pack_bucket(b, en, k, changes);
        end
        for (int i = 0; i < low_k; i++)
          void'(returns[p].pop_front());
        for (int i = 0; i < low_changes; i++) begin
          enabled[p] = enable_changes[p][0].value;
          void'(enable_changes[p].pop_front());
        end
      end
    endfunction

    // grant decision of one word, as cycles 3 to 5 make it

    function void decide(input int depth[4][4], input int flight[4][4], input int weight[4],
                         input bit eligible[4], input int b, input bit en, input bit paused,
                         input int count_local[4], output int die[4], output int count[4]);
      int allowance;
      for (int c = 0; c < 4; c++) begin
        die[c] = -1;
        count[c] = 0;
      end
      if (!en || paused)
        return;
      allowance = min2(32, b / 256);
      for (int c = 0; c < 4; c++) begin
        int best;
        int best_weighted;
        int n;
        best = -1;
        best_weighted = 0;
        for (int d = 0; d < 4; d++) begin
          int deficit;
          int weighted;
          deficit = max2(0, depth[d][c] - flight[d][c]);
          weighted = deficit * weight[d];
          if (d == 0 && count_local[c] >= 63)
            weighted = 0;
          if (eligible[d] && weighted > best_weighted) begin
            best = d;
            best_weighted = weighted;
          end
        end
        if (best < 0)
          continue;
        n = max2(0, depth[best][c] - flight[best][c]);
        n = min2(n, 8);
        n = min2(n, allowance);
        if (best == 0)
          n = min2(n, 63 - count_local[c]);
        if (n > 0) begin
          die[c] = best;
          count[c] = n;
          allowance -= n;
        end
      end
    endfunction

    function void apply_local(int w, int upto);
      while (local_reports[w].size() > 0 && local_reports[w][0].at <= upto) begin
        local_report_c r;
        r = local_reports[w].pop_front();
        for (int c = 0; c < 4; c++) begin
          local_depth[w][c] = r.depth[c];
          local_count[w][c] = max2(0, local_count[w][c] - r.applied[c]);
        end
      end
    endfunction

    function void commit_reports(int d, int read_edge);
      while (reports[d].size() > 0 && reports[d][0].xhi < read_edge) begin
        remote_report_c r;
        ledger_grant_c keep[$];
        r = reports[d].pop_front();
        remote_seen[d][r.w] = r.seen;
        for (int c = 0; c < 4; c++)
          remote_depth[d][r.w][c] = r.depth[c];
        foreach (ledger[d][r.w][i])
          if (ledger[d][r.w][i].seq > r.seen)
            keep.push_back(ledger[d][r.w][i]);
        ledger[d][r.w] = keep;
      end
    endfunction

    function void ledger_sum(int d, int w, int seen, output int sum[4]);
      for (int c = 0; c < 4; c++)
        sum[c] = 0;
      foreach (ledger[d][w][i])
        if (ledger[d][w][i].seq > seen)
          for (int c = 0; c < 4; c++)
            sum[c] += ledger[d][w][i].count[c];
    endfunction

    function int seen_before(int d, int limit, output bit found);
      found = 0;
      for (int i = seen_at[d].size() - 1; i >= 0; i--)
        if (seen_at[d][i] <= limit) begin
          found = 1;
          return seen_value[d][i];
        end
      return 0;
    endfunction

    function void window_use(int x, output int low, output int high, output int die_low[4], output int die_high[4]);
      int sure_seen[4];
      int poss_seen[4];
      bit sure_has[4];
      bit poss_has[4];
      low = 0;
      high = 0;
      for (int d = 0; d < 4; d++) begin
        die_low[d] = 0;
        die_high[d] = 0;
      end
      for (int d = 1; d < 4; d++) begin
        sure_seen[d] = seen_before(d, x - REPORT_LATE, sure_has[d]);
        poss_seen[d] = seen_before(d, x - SEARCH_EARLY, poss_has[d]);
      end
      foreach (window[i]) begin
        bit in_high;
        bit in_low;
        if (window[i].inserted > x)
          continue;
        in_high = 0;
        in_low = 0;
        for (int d = 1; d < 4; d++)
          if (window[i].dying[d] > x) begin
            in_high = 1;
            die_high[d]++;
          end else if (window[i].pending[d]) begin
            if (!sure_has[d] || window[i].seq[d] > sure_seen[d]) begin
              in_high = 1;
              die_high[d]++;
            end
            if (!poss_has[d] || window[i].seq[d] > poss_seen[d]) begin
              in_low = 1;
              die_low[d]++;
            end
          end
        high += in_high;
        low += in_low;
      end
    endfunction

    function void prune_window(int x);
      window_entry_c keep[$];
      int sure_seen[4];
      bit sure_has[4];
      for (int d = 1; d < 4; d++)
        sure_seen[d] = seen_before(d, x - REPORT_LATE, sure_has[d]);
      foreach (window[i]) begin
        bit live;
        live = 0;
        for (int d = 1; d < 4; d++)
          if ((window[i].pending[d] && (!sure_has[d] || window[i].seq[d] > sure_seen[d])) || window[i].dying[d] > x)
            live = 1;
        if (live || window[i].inserted > x)
          keep.push_back(window[i]);
      end
      window = keep;
      for (int d = 1; d < 4; d++)
        while (seen_at[d].size() > 1 && seen_at[d][1] <= x - REPORT_LATE) begin
          void'(seen_at[d].pop_front());
          void'(seen_value[d].pop_front());
        end
    endfunction

    // entries of words up to cycle 8 still queued after edge x
    function int tx_occupancy(int d, int t, int x);
      int n;
      n = 0;
      foreach (tx[d][i])
        if (tx[d][i].t <= t - 3 && tx[d][i].wedge <= x && (tx[d][i].ledge < 0 || tx[d][i].ledge > x))
          n++;
      return n;
    endfunction

    // die 0 words in cycles 6 and 7 of the word visited at t, and those in the
    // north output buffer in its cycle 5 (from their cycle 8 to the cycle before
    // they are presented)
    function int north_held(int t);
      int n;
      n = 0;
      foreach (north_items[i])
        if (north_items[i] != marker && north_items[i].t <= t - 1 && (north_items[i].north_shown < 0 || north_items[i].north_shown > t + 5))
          n++;
      return n;
    endfunction

    function int slot_report(int d, int x, int w);
      foreach (reports[d][i])
        if (!reports[d][i].used && reports[d][i].w != w && ((reports[d][i].w - 7) & 127) != w && reports[d][i].xlo <= x && reports[d][i].xhi >= x)
          return i;
      return -1;
    endfunction

    function string word_text(int die[4], int count[4]);
      string s;
      s = "";
      for (int c = 0; c < 4; c++)
        if (die[c] < 0)
          s = {s, " -"};
        else
          s = {s, $sformatf(" d%0d:%0d", die[c], count[c])};
      return s;
    endfunction

    function void process(visit_c v);
      int t;
      int w;
      int p;
      int k;
      int x;
      int seen_die[4];
      int seen_count[4];
      int depth_base[4][4];
      int flight_base[4][4];
      int count_local[4];
      int weight[4];
      bit paused;
      int n_cand[4];
      int cand_depth[4][8][4];
      int cand_flight[4][8][4];
      int cand_low[4][8];
      int cand_high[4][8];
      bit can_on[4];
      bit can_off[4];
      bit slot_only[4];
      int slot_index[4];
      int buckets[$];
      bit bucket_en[$];
      bit bucket_ok[$];
      bit cand_ok[4][8];
      bit seen_on[4];
      bit seen_off[4];
      bit found;
      int guess_die[4];
      int guess_count[4];
      int prev_debit;
      int window_low;
      int window_high;
      int die_low[4];
      int die_high[4];
      bit window_maybe[4];
      int prev_remote;
      int sum;
      bit remote_any;

      t = v.t;
      w = v.w;
      p = w >> 1;
      k = (t - start) / 128;
      x = t + 5;

      // a die restarted alone numbers its grants from 1 again after its new acknowledge
      for (int d = 1; d < 4; d++) begin
        if (forget_due[d] && acked[d] && x >= ack_at[d])
          forget_remote(d);
        if (renumber[d] && acked[d] && x >= ack_at[d]) begin
          renumber[d] = 0;
          seq_next[d] = 1;
          issued[d] = 0;
        end
      end

      // observed grant word
      for (int c = 0; c < 4; c++) begin
        seen_die[c] = -1;
        seen_count[c] = 0;
        if (v.north_has && v.north_count[c] > 0) begin
          seen_die[c] = 0;
          seen_count[c] = v.north_count[c];
        end
        for (int d = 1; d < 4; d++)
          if (v.remote_has[d] && v.remote_count[d][c] > 0) begin
            if (seen_die[c] >= 0)
              fail($sformatf("word %0d at %0d: class %0d granted to die %0d and die %0d", w, t, c, seen_die[c], d));
            seen_die[c] = d;
            seen_count[c] = v.remote_count[d][c];
          end
      end

      // local pair, sampled at the edge that closes cycle 0
      apply_local(w, t);
      for (int c = 0; c < 4; c++) begin
        depth_base[0][c] = local_depth[w][c];
        flight_base[0][c] = local_count[w][c];
        count_local[c] = local_count[w][c];
      end

      // remote pairs: the committed one and each report that may have landed
      for (int d = 1; d < 4; d++) begin
        int visible;
        commit_reports(d, t + 1);
        visible = 0;
        while (visible < reports[d].size() && reports[d][visible].xlo < t + 1)
          visible++;
        n_cand[d] = 1;
        cand_low[d][0] = 0;
        for (int c = 0; c < 4; c++)
          cand_depth[d][0][c] = remote_depth[d][w][c];
        begin
          int sum4[4];
          ledger_sum(d, w, remote_seen[d][w], sum4);
          for (int c = 0; c < 4; c++)
            cand_flight[d][0][c] = sum4[c];
        end
        for (int i = 0; i < visible; i++)
          if (reports[d][i].w == w && n_cand[d] < 8) begin
            int sum4[4];
            cand_high[d][n_cand[d] - 1] = i;
            cand_low[d][n_cand[d]] = i + 1;
            ledger_sum(d, w, reports[d][i].seen, sum4);
            for (int c = 0; c < 4; c++) begin
              cand_depth[d][n_cand[d]][c] = reports[d][i].depth[c];
              cand_flight[d][n_cand[d]][c] = sum4[c];
            end
            n_cand[d]++;
          end
        cand_high[d][n_cand[d] - 1] = visible;
        for (int i = 0; i < 8; i++)
          cand_ok[d][i] = 0;
      end

      // bucket in cycle 5, less the debit of the word in cycle 6 of the same port
      advance_bucket(p, x);
      prev_debit = (previous_port == p && (w & 1)) ? previous_debit : 0;
      foreach (bucket[p][i]) begin
        buckets.push_back((bucket[p][i] & 32'h1fffff) - prev_debit);
        bucket_en.push_back(bucket[p][i][21]);
        bucket_ok.push_back(0);
      end

      paused = paused_at(p, t + 4);
      for (int d = 0; d < 4; d++)
        weight[d] = weight_of(d, t + 4);

      // eligibility
      can_on[0] = north_held(t) < 4;
      can_off[0] = !can_on[0];
      slot_only[0] = 0;
      window_use(x, window_low, window_high, die_low, die_high);
      window_used_max = max2(window_used_max, window_low);
      prev_remote = previous_remote(t, 1);
      for (int d = 1; d < 4; d++) begin
        bit ack_off;
        bit other_maybe;
        bit cap_off;
        bit a;
        int at;
        int occupancy;
        int prev_d;
        prev_d = previous_grant_to(t, d, 1);
        a = acked[d];
        at = ack_at[d];
        if (down_at[d] != FAR && x < down_at[d] + REQUEST_LATE) begin
          a = prior_acked[d];
          at = prior_ack_at[d];
        end
        ack_off = !a || x < at + ACK_EARLY;
        other_maybe = a && x < at + ACK_LATE;
        if (down_at[d] != FAR && x >= down_at[d] && x < down_at[d] + REQUEST_LATE)
          other_maybe = 1;
        occupancy = tx_occupancy(d, t, x) + prev_d + previous_grant_to(t, d, 2);
        if (occupancy + 1 > 7)
          other_maybe = 1;
        if (window_high + prev_remote + 1 > WINDOW)
          other_maybe = 1;
        if (die_high[d] + prev_d >= 2 * WINDOW / 3)
          other_maybe = 1;
        cap_off = window_low + prev_remote + 1 > WINDOW || die_low[d] + prev_d >= 2 * WINDOW / 3;
        slot_index[d] = -1;
        if ((w & 1) == (k & 1))
          slot_index[d] = slot_report(d, t + 8, w);
        can_on[d] = !ack_off && !cap_off;
        can_off[d] = ack_off || cap_off || other_maybe || slot_index[d] >= 0;
        slot_only[d] = !ack_off && !cap_off && !other_maybe && slot_index[d] >= 0;
        if (other_maybe && (window_high + prev_remote + 1 > WINDOW || die_high[d] + prev_d >= 2 * WINDOW / 3))
          window_maybe[d] = 1;
        else
          window_maybe[d] = 0;
      end

      // every combination of the open choices
      found = 0;
      for (int d = 0; d < 4; d++) begin
        seen_on[d] = 0;
        seen_off[d] = 0;
      end
      guess_die = '{-1, -1, -1, -1};
      guess_count = '{0, 0, 0, 0};
      foreach (buckets[bi])
        for (int i1 = 0; i1 < n_cand[1]; i1++)
          for (int i2 = 0; i2 < n_cand[2]; i2++)
            for (int i3 = 0; i3 < n_cand[3]; i3++)
              for (int mask = 0; mask < 16; mask++) begin
                bit eligible[4];
                int depth[4][4];
                int flight[4][4];
                int die[4];
                int count[4];
                bit ok;
                bit allowed;
                allowed = 1;
                for (int d = 0; d < 4; d++) begin
                  eligible[d] = mask[d];
                  if (eligible[d] && !can_on[d])
                    allowed = 0;
                  if (!eligible[d] && !can_off[d])
                    allowed = 0;
                end
                if (!allowed)
                  continue;
                for (int c = 0; c < 4; c++) begin
                  depth[0][c] = depth_base[0][c];
                  flight[0][c] = flight_base[0][c];
                  depth[1][c] = cand_depth[1][i1][c];
                  flight[1][c] = cand_flight[1][i1][c];
                  depth[2][c] = cand_depth[2][i2][c];
                  flight[2][c] = cand_flight[2][i2][c];
                  depth[3][c] = cand_depth[3][i3][c];
                  flight[3][c] = cand_flight[3][i3][c];
                end
                decide(depth, flight, weight, eligible, buckets[bi], bucket_en[bi], paused, count_local, die, count);
                if (guess_die[0] == -1 && guess_die[1] == -1 && guess_die[2] == -1 && guess_die[3] == -1 && !found)
                  for (int c = 0; c < 4; c++) begin
                    guess_die[c] = die[c];
                    guess_count[c] = count[c];
                  end
                ok = 1;
                for (int c = 0; c < 4; c++)
                  if (die[c] != seen_die[c] || count[c] != seen_count[c])
                    ok = 0;
                if (ok) begin
                  found = 1;
                  bucket_ok[bi] = 1;
                  cand_ok[1][i1] = 1;
                  cand_ok[2][i2] = 1;
                  cand_ok[3][i3] = 1;
                  for (int d = 0; d < 4; d++)
                    if (eligible[d])
                      seen_on[d] = 1;
                    else
                      seen_off[d] = 1;
                end
              end

      if (!found) begin
        string s;
        s = $sformatf("word %0d (port %0d) visited at %0d: granted%s, expected%s;", w, p, t, word_text(seen_die, seen_count), word_text(guess_die, guess_count));
        s = {s, $sformatf(" bucket %0d", buckets[0])};
        if (buckets.size() > 1)
          s = {s, $sformatf(" (of %0d values)", buckets.size())};
        s = {s, $sformatf(" recent north %b held %0d;", recent_north, north_held(t))};
        s = {s, $sformatf(" en %0d pause %0d weights %0d%0d%0d%0d;", bucket_en[0], paused, weight[0], weight[1], weight[2], weight[3])};
        for (int d = 0; d < 4; d++) begin
          s = {s, $sformatf(" die %0d", d)};
          for (int c = 0; c < 4; c++)
            s = {s, $sformatf(" %0d-%0d", d == 0 ? depth_base[0][c] : cand_depth[d][0][c], d == 0 ? flight_base[0][c] : cand_flight[d][0][c])};
          if (d > 0 && n_cand[d] > 1)
            s = {s, $sformatf(" (+%0d pairs)", n_cand[d] - 1)};
          s = {s, $sformatf(" elig %0d%0d;", can_on[d], can_off[d])};
        end
        fail(s);
      end else begin
        longint keep[$];
        foreach (bucket[p][i])
          if (bucket_ok[i])
            keep.push_back(bucket[p][i]);
        bucket[p] = keep;
        for (int d = 1; d < 4; d++) begin
          int amin;
          int amax;
          amin = FAR;
          amax = -1;
          for (int i = 0; i < n_cand[d]; i++)
            if (cand_ok[d][i]) begin
              amin = min2(amin, cand_low[d][i]);
              amax = max2(amax, cand_high[d][i]);
            end
          tighten_reports(d, amin, amax, t + 1);
          if (slot_only[d] && !seen_on[d]) begin
            reports[d][slot_index[d]].used = 1;
            token_uses++;
          end
          if (!seen_on[d] && can_on[d] && window_maybe[d])
            window_blocked++;

          // a report of the word seven ahead that may be taken now never takes this slot
          if ((w & 1) == (k & 1) && can_on[d] && !can_off[d]) begin
            bit ahead;
            ahead = 0;
            foreach (reports[d][i])
              if (!reports[d][i].used && reports[d][i].w == ((w + 7) & 127) && reports[d][i].xlo <= t + 8 && reports[d][i].xhi >= t + 8)
                ahead = 1;
            if (ahead) begin
              slot_ahead++;
              slot_ahead_granted += v.remote_has[d];
            end
          end
        end
      end

      if (w == trace_word) begin
        string s;
        s = $sformatf("trace %0d: visit at %0d granted%s; window %0d-%0d, die 1 %0d-%0d, tx %0d, elig %b%b slot %0d; local", now, t, word_text(seen_die, seen_count),
                      window_low, window_high, die_low[1], die_high[1], tx_occupancy(1, t, x), can_on[1], can_off[1], slot_index[1]);
        for (int c = 0; c < 4; c++)
          s = {s, $sformatf(" %0d-%0d", depth_base[0][c], flight_base[0][c])};
        s = {s, $sformatf("; north held %0d", north_held(t))};
        foreach (north_items[i])
          if (north_items[i] != marker && north_items[i].t > t - 16)
            s = {s, $sformatf(" %0d/%0d/%0d", north_items[i].t, north_items[i].north_shown, north_items[i].north_taken)};
        for (int d = 1; d < 4; d++) begin
          s = {s, $sformatf("; die %0d", d)};
          for (int i = 0; i < n_cand[d]; i++) begin
            s = {s, " ("};
            for (int c = 0; c < 4; c++)
              s = {s, $sformatf(" %0d-%0d", cand_depth[d][i][c], cand_flight[d][i][c])};
            s = {s, ")"};
          end
        end
        $display("%s", s);
      end

      // state after the grant word
      apply_local(w, t + 7);
      sum = 0;
      remote_any = 0;
      for (int c = 0; c < 4; c++) begin
        if (seen_die[c] == 0)
          local_count[w][c] += seen_count[c];
        if (seen_die[c] >= 0)
          sum += seen_count[c];
      end
      for (int d = 1; d < 4; d++)
        if (v.remote_has[d]) begin
          ledger_grant_c g = new;
          tx_item_c item = new;
          if (v.remote_seq[d] != seq_next[d])
            fail($sformatf("die %0d grant of word %0d at %0d has sequence %0d, expected %0d", d, w, t, v.remote_seq[d], seq_next[d]));
          seq_next[d] = (v.remote_seq[d] + 1) & 255;
          issued[d]++;
          g.seq = issued[d];
          life_seq[d].push_back(issued[d]);
          life_t[d].push_back(t);
          for (int c = 0; c < 4; c++)
            g.count[c] = v.remote_count[d][c];
          if (!renumber[d])
            ledger[d][w].push_back(g);
          item.restart = 0;
          item.t = t;
          item.wedge = t + 7 + (w & 1);
          item.sure = item.wedge + 1;
          item.ledge = v.remote_load[d];
          item.seq = v.remote_seq[d];
          item.number = 0;
          item.count = 0;
          item.judged = 1;
          begin
            int at;
            at = tx[d].size();
            foreach (tx[d][i]) begin
              if (at == tx[d].size() && tx[d][i].restart && tx[d][i].t > t)
                at = i;
              if (tx[d][i].restart && tx[d][i].ledge >= 0 && tx[d][i].t > t && item.ledge > tx[d][i].ledge)
                fail($sformatf("die %0d grant of word %0d at %0d left at edge %0d, after the restart flit of edge %0d that was queued behind it",
                               d, w, t, item.ledge, tx[d][i].ledge));
            end
            tx[d].insert(at, item);
          end
          remote_any = 1;
          if (latency_probe && v.remote_load[d] - t > 0) begin
            int n;
            n = 0;
            for (int d2 = 1; d2 < 4; d2++)
              n += v.remote_has[d2];
            if (n == 1)
              south_latency_max = max2(south_latency_max, v.remote_load[d] - t);
            else
              three_die_latency.push_back(v.remote_load[d] - t);
          end
        end
      if (remote_any) begin
        window_entry_c entry = new;
        entry.inserted = t + 7;
        for (int d = 0; d < 4; d++) begin
          entry.pending[d] = v.remote_has[d] && d > 0;
          entry.seq[d] = issued[d];
          entry.dying[d] = -FAR;
          if (entry.pending[d] && renumber[d]) begin
            entry.pending[d] = 0;
            entry.dying[d] = down_at[d] + CLEAR_LATE;
          end
        end
        window.push_back(entry);
        remote_words++;
      end
      if (v.remote_has[1] && gap_watch[w]) begin
        if (gap_last[w] >= 0 && t - gap_last[w] > gap_max) begin
          gap_max = t - gap_last[w];
          gap_word = w;
        end
        gap_last[w] = t;
      end
      if (sum > 0) begin
        debit_at[p].push_back(t + 7);
        debit_value[p].push_back(256 * sum);
        granted_bytes[p] += 256 * sum;
        if (t >= measure_from && t < measure_to)
          measured_bytes[p] += 256 * sum;
      end

      // what the port's two words left in its bucket
      if ((w & 1) && t >= measure_from && t < measure_to) begin
        int carry;
        carry = 0;
        foreach (buckets[bi])
          if (bucket_ok[bi])
            carry = max2(carry, buckets[bi] - 256 * sum);
        pair_carry[p] = carry;
        if (carry >= 256)
          undrained_pairs[p]++;
        if (paused || paused_at(p, t + 3))
          paused_pairs[p]++;
      end
      if (sum > 0) begin
        granted_words++;
        word_grants[w]++;
      end
      previous_debit = 256 * sum;
      previous_port = p;
      recent_north = {recent_north[6:0], v.north_has};
      if (v.north_has) begin
        north_items.push_back(v);
        north_words++;
        if (latency_probe)
          north_latency_max = max2(north_latency_max, v.north_shown - t);
      end
      older_visit_t = last_visit_t;
      older_visit_remote = last_visit_remote;
      for (int d = 1; d < 4; d++) begin
        older_visit_grant[d] = last_visit_grant[d];
        last_visit_grant[d] = v.remote_has[d];
      end
      last_visit_remote = remote_any;
      last_visit_t = t;

      // status reads that span this cycle
      foreach (status_checks[i])
        if (status_checks[i].first <= x && status_checks[i].last >= x) begin
          status_checks[i].low = min2(status_checks[i].low, window_low);
          status_checks[i].high = max2(status_checks[i].high, window_high);
        end

      processed++;
    endfunction

    bit last_visit_remote;
    int last_visit_t;
    bit last_visit_grant[4];
    bit older_visit_remote;
    int older_visit_t;
    bit older_visit_grant[4];

    // grants of the words now in cycle 6 (back 1) and cycle 7 (back 2)
    function int previous_remote(int t, int back);
      if (back == 1)
        return (last_visit_t == t - 1) ? last_visit_remote : 0;
      return (older_visit_t == t - 2) ? older_visit_remote : 0;
    endfunction

    function int previous_grant_to(int t, int d, int back);
      if (back == 1)
        return (last_visit_t == t - 1) ? last_visit_grant[d] : 0;
      return (older_visit_t == t - 2) ? older_visit_grant[d] : 0;
    endfunction

    function void tighten_reports(int d, int amin, int amax, int read_edge);
      int n;
      n = reports[d].size();
      if (amin == FAR)
        return;
      // reports before amin landed before the read edge, from amax on after it
      if (amin > 0 && amin - 1 < n)
        reports[d][amin - 1].xhi = min2(reports[d][amin - 1].xhi, read_edge - 1);
      if (amax < n)
        reports[d][amax].xlo = max2(reports[d][amax].xlo, read_edge);
      for (int i = n - 2; i >= 0; i--)
        reports[d][i].xhi = min2(reports[d][i].xhi, reports[d][i + 1].xhi - 1);
      for (int i = 1; i < n; i++)
        reports[d][i].xlo = max2(reports[d][i].xlo, reports[d][i - 1].xlo + 1);
      for (int i = 0; i < n; i++)
        if (reports[d][i].xlo > reports[d][i].xhi) begin
          fail($sformatf("die %0d report of word %0d accepted at %0d cannot have landed in any cycle that fits the grants", d, reports[d][i].w, reports[d][i].accepted));
          reports[d][i].xhi = reports[d][i].xlo;
        end
    endfunction

    function void verify_opportunity(opportunity_c opp);
      int poss[4];
      int sure[4];
      int loaded_now[4];
      int e;
      e = opp.at;
      for (int d = 1; d < 4; d++) begin
        bit head;
        int ahead;
        poss[d] = 0;
        sure[d] = 0;
        loaded_now[d] = 0;
        head = 1;
        ahead = 0;
        foreach (tx[d][i]) begin
          tx_item_c item;
          item = tx[d][i];
          if (item.ledge >= 0 && item.ledge < e)
            continue;
          if (item.restart && !item.judged && item.wedge < e)
            restart_room(d, i);
          if (item.restart && ahead > 0)
            head = 0;
          if (item.ledge == e)
            loaded_now[d]++;
          if (item.wedge <= e - 1)
            poss[d]++;
          if (item.sure <= e && head)
            sure[d]++;
          else
            head = 0;
          if (item.restart)
            head = 0;
          ahead++;
        end
      end
      if (!opp.loaded) begin
        for (int d = 1; d < 4; d++)
          if (sure[d] > 0)
            fail($sformatf("sh_tx idle at clk_half edge %0d while die %0d has %0d queued entries", e, d, sure[d]));
        return;
      end
      if (poss[opp.die] == 0)
        fail($sformatf("flit to die %0d at edge %0d carries entries not yet queued", opp.die, e));
      if (last_served != 0) begin
        int d;
        d = last_served % 3 + 1;
        while (d != opp.die) begin
          if (sure[d] > 0)
            fail($sformatf("packer served die %0d at edge %0d, skipping die %0d after die %0d", opp.die, e, d, last_served));
          d = d % 3 + 1;
        end
      end
      if (!opp.restart) begin
        int expected;
        expected = min2(7, sure[opp.die]);
        if (opp.entries < expected)
          fail($sformatf("flit to die %0d at edge %0d holds %0d entries, %0d were queued", opp.die, e, opp.entries, expected));
        if (loaded_now[opp.die] != opp.entries)
          fail($sformatf("flit to die %0d at edge %0d: %0d entries do not match the grant words", opp.die, e, opp.entries));
      end
      last_served = opp.die;
    endfunction

    // A restart entry that finds the TX queue of its die full is queued after the next
    // load of that die. The grant entries ahead of it are all known once it is due.
    function void restart_room(int d, int i);
      tx_item_c item;
      int held;
      int first;
      bit open;
      item = tx[d][i];
      held = 0;
      first = FAR;
      open = 0;
      for (int j = 0; j < i; j++)
        if (!tx[d][j].restart && tx[d][j].wedge < item.wedge && (tx[d][j].ledge < 0 || tx[d][j].ledge > item.wedge)) begin
          held++;
          if (tx[d][j].ledge < 0)
            open = 1;
          else
            first = min2(first, tx[d][j].ledge);
        end
      if (held < 8) begin
        item.judged = 1;
        return;
      end
      if (held > 8)
        fail($sformatf("die %0d has %0d grant entries queued, more than its TX queue holds", d, held));
      if (open) begin
        item.sure = FAR;
        return;
      end
      item.judged = 1;
      item.wedge = first + 1;
      item.sure = first + RESTART_ROOM_LATE + 1;
      restarts_delayed++;
      if (trace_word >= 0)
        $display("trace %0d: restart entry of die %0d found its TX queue full at edge %0d; first load after it %0d", now, d, item.t + DIE_RESTART_QUEUED, first);
    endfunction

    function void prune_tx(int x);
      int limit;
      limit = x;
      if (opportunities.size() > 0)
        limit = min2(limit, opportunities[0].at);
      for (int d = 1; d < 4; d++)
        while (tx[d].size() > 0 && tx[d][0].ledge >= 0 && tx[d][0].ledge < limit - 1)
          void'(tx[d].pop_front());
      while (north_items.size() > 1 && north_items[0].north_taken < x - 20 && north_items[0] != marker)
        void'(north_items.pop_front());
      if (north_items.size() > 0 && north_items[0] == marker && marker.north_taken < x - 20)
        void'(north_items.pop_front());
    endfunction

    // one core cycle: open the visit of this cycle, close what has resolved, check in order
    function void step(int n);
      now = n;
      if (!running)
        return;
      while (next_visit <= n) begin
        visit_c v = new(next_visit, (next_visit - start) & 127);
        visits.push_back(v);
        next_visit++;
      end
      foreach (visits[i]) begin
        if (!visits[i].north_done && (north_exact ? visits[i].t <= n - 9 : visits[i].t <= n - north_timeout))
          visits[i].north_done = 1;
        for (int d = 1; d < 4; d++)
          if (!visits[i].remote_done[d] && visits[i].t <= n - south_timeout)
            visits[i].remote_done[d] = 1;
      end
      while (visits.size() > 0) begin
        visit_c v;
        v = visits[0];
        if (!(v.north_done && v.remote_done[1] && v.remote_done[2] && v.remote_done[3] && v.t <= n - 9))
          break;
        if (v.t + 5 >= hold_at)
          break;
        void'(visits.pop_front());
        process(v);
        prune_window(v.t + 5);
        while (status_checks.size() > 0 && status_checks[0].last < v.t + 5) begin
          status_check_c check;
          int used;
          check = status_checks.pop_front();
          used = (check.value >> 8) & 255;
          if (trace_word >= 0)
            $display("trace %0d: STATUS window %0d, allowed %0d to %0d over %0d to %0d", now, used, check.low, check.high, check.first, check.last);
          if (check.high >= 0 && (used < check.low - 2 || used > check.high + 2))
            fail($sformatf("STATUS window entries %0d, the grants and reports allow %0d to %0d", used, check.low, check.high));
        end
      end
      while (opportunities.size() > 0) begin
        int oldest;
        oldest = visits.size() > 0 ? visits[0].t : next_visit;
        if (oldest <= opportunities[0].at - 8)
          break;
        verify_opportunity(opportunities.pop_front());
      end
      prune_tx(visits.size() > 0 ? visits[0].t + 5 : n);
    endfunction

    function int open_visits(int limit);
      int n;
      n = 0;
      foreach (visits[i])
        if (visits[i].t < limit)
          n++;
      return n;
    endfunction

  endclass

endpackage
