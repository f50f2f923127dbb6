// Top-level testbench of the parking block

module fmp_tb;

  import fmp_tb_pkg::*;
  import fmp_model_pkg::*;

  // Edges that the two-flop reset synchronizers take to assert or release
  localparam int RESET_SYNC_EDGES = 2;
  localparam int CORE_RESET_EDGES = 3;

  // Overflow CAM entries of the design at its default parameter
  localparam int CAM_ENTRIES = 8;

  // Cycles with nothing moving before the block counts as idle
  localparam int IDLE_CYCLES = 64;

  // Aging poll interval, and the time beyond two ticks in which a parked key must age out: an idle
  // scan pass of 528 cycles, one poll and one APB read
  localparam int AGING_POLL = 128;
  localparam int AGING_MARGIN = 1000;

  // Longest scan pass under traffic: a scan at least every 64 cycles, 256 + CAM_ENTRIES scans and
  // at most one more for each set
  localparam int SCAN_PASS_BOUND = 64 * (512 + CAM_ENTRIES);

  // Cycles from a new key's last beat to its install, the fewest at which the install still reaches
  // the lookup after the key's own lookup has issued
  localparam int UPCALL_INSTALL_DELAY = 3;

  // Held-beat test: free cells before each round, the stream after replay_tready falls, and the
  // latest upcall allowed. Up to eight copies of four beats wait in turn, and each read waits for
  // park writes to its bank and for a held beat of its row.
  localparam int HELD_FREE_CELLS = 280;
  localparam int HELD_STREAM_CYCLES = 300;
  localparam int HELD_UPCALL_LIMIT = 150;

  // Trials of the one-bank test, and the bursts of the kept-cells test
  localparam int ONE_BANK_TRIALS = 18;
  localparam int KEPT_BURSTS = 8;
  localparam int KEPT_NEW_KEYS = 8;
  localparam int KEPT_PACKETS = 40;

  localparam int ERROR_LIMIT = 25;
  localparam int INSTALL_WAIT_LIMIT = 40;

  // Clocks and resets
  logic         clk;
  logic         apb_pclk;
  logic         rst_n;
  logic         apb_presetn;

  // Miss port
  logic         miss_tvalid;
  logic         miss_tready;
  logic [255:0] miss_tdata;
  logic [31:0]  miss_tkeep;
  logic         miss_tlast;
  logic [148:0] miss_tuser;

  // Replay port
  logic         replay_tvalid;
  logic         replay_tready;
  logic [255:0] replay_tdata;
  logic [31:0]  replay_tkeep;
  logic         replay_tlast;
  logic [136:0] replay_tuser;

  // Upcall port
  logic         upcall_tvalid;
  logic         upcall_tready;
  logic [255:0] upcall_tdata;
  logic [31:0]  upcall_tkeep;
  logic         upcall_tlast;
  logic [0:0]   upcall_tuser;

  // Install and drained
  logic         install_valid;
  logic         install_ready;
  key_t         install_key;
  action_t      install_action;
  logic         drained_valid;
  logic         drained_ready;
  key_t         drained_key;
  action_t      drained_action;
  count_t       drained_count;

  // APB
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Test ports
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  fmp dut (.*);

  // Core clock at +period_ns
  real period_ns;

  initial begin
    real high_ns;
    real low_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // APB clock at 5 ns, with a phase unrelated to the core clock
  initial begin
    apb_pclk = 1'b0;
    #1.37;
    forever begin
      #2.5;
      apb_pclk = ~apb_pclk;
    end
  end

  // Bench state
  fmp_model     model;
  flow_rule     rules[$];
  int           rule_of[key_t];
  int           serial;
  longint       cycle;
  bit           checking;
  int           bench_errors;
  longint       watchdog_cycles;
  longint       watchdog_deadline;
  string        test_name;

  // Miss driver
  bench_packet  miss_queue[$];
  bench_packet  miss_packet;
  int           miss_beat;
  bit           miss_taken;
  int           miss_gap_percent;

  typedef struct {
    longint      due;
    bench_packet packet;
  } delayed_t;

  delayed_t     delayed[$];

  // Install driver; an install with a packet in after is held until that packet's last beat is
  // on the miss port (delay 0) or was taken delay cycles ago
  typedef struct {
    key_t        key;
    action_t     action;
    bit          rule;
    bench_packet after;
    int          delay;
  } install_request_t;

  install_request_t install_queue[$];
  bit           install_taken;
  longint       install_offered_cycle;
  longint       install_wait_max;
  int           install_handshakes;

  // Ready patterns, in percent of cycles
  int           replay_ready_percent;
  int           upcall_ready_percent;
  int           drained_ready_percent;

  // Replay monitor
  bit           replay_open;
  key_t         replay_key;
  action_t      replay_action;
  bit           replay_discard;
  int           replay_discarded;
  bit           replay_stalled;
  logic [255:0] replay_stall_data;
  logic [31:0]  replay_stall_keep;
  logic         replay_stall_last;
  logic [136:0] replay_stall_user;

  // Upcall monitor
  bit           upcall_open;
  logic [255:0] upcall_beats[$];
  logic [31:0]  upcall_keeps[$];
  bit           upcall_discard;
  bit           upcall_stalled;
  logic [255:0] upcall_stall_data;
  logic [31:0]  upcall_stall_keep;
  logic         upcall_stall_last;
  logic [0:0]   upcall_stall_user;

  // Drained monitor
  bit           drained_waiting;
  key_t         drained_held_key;
  action_t      drained_held_action;
  count_t       drained_held_count;
  int           drained_ignored_total;
  int           forwarded_total;

  // Reset tracking
  int           core_low_edges;
  int           core_high_edges;
  int           core_reset_length;
  bit           core_window;
  int           apb_low_edges;
  int           apb_high_edges;
  int           apb_reset_length;

  // Traffic generator and host
  bit           traffic_on;
  bit           installs_on;
  bit           new_keys_on;
  bit           unflagged_on;
  int           live_target;
  int           flag_percent;
  int           install_threshold;
  int           max_rounds;
  int           flagged_quota;
  int           forward_count;
  int           length_min;
  int           length_max;
  int           long_percent;
  int           upcall_room;
  int           flag_spacing_max;
  int           flag_latency_max;
  int           new_keys_in_flight;
  longint       last_marker_due;
  bit           hold_markers;
  bench_packet  held_markers[$];

  // Key whose dropped packets are found at replay
  bit           drop_search_on;
  key_t         drop_search_key;
  int           drops_found;

  // Arrivals of one key kept from the model until a test knows which of them were dropped
  flow_rule     deferred_rule;
  bench_packet  deferred_arrivals[$];
  longint       deferred_cycles[$];

  // Longest run of miss beats refused since a test last cleared it
  int           refusal_run;
  int           refusal_longest;

  // Throughput windows
  bit           window_on;
  longint       window_start;
  longint       window_end;
  longint       window_park_beats;
  longint       window_replay_beats;
  longint       window_idle_offers;
  longint       window_refusals;

  // Errors and the verdict

  function automatic void bench_error(string text);
    bench_errors++;
    $display("ERROR [%0d] bench: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void finish_bench();
    $display("[%0d] %0d errors, %0d replay beats discarded after resets, %0d drained messages ignored by the neighbor",
             cycle, total_errors(), replay_discarded, drained_ignored_total);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100) begin
      return 1'b1;
    end
    if (percent <= 0) begin
      return 1'b0;
    end
    return $urandom_range(99) < percent;
  endfunction

  // Neighbor: the pipeline that sends misses, numbers flagged packets and takes replays

  function automatic flow_rule new_rule(key_t key);
    flow_rule rule;
    rule = new(key, rules.size());
    rule_of[key] = rules.size();
    rules.push_back(rule);
    return rule;
  endfunction

  function automatic flow_rule rule_for(key_t key);
    if (!rule_of.exists(key)) begin
      return null;
    end
    return rules[rule_of[key]];
  endfunction

  function automatic flow_rule fresh_rule();
    key_t key;
    key = random_key();
    while (rule_of.exists(key)) begin
      key = random_key();
    end
    return new_rule(key);
  endfunction

  // Build the next packet of a flow as the pipeline sends it
  function automatic bench_packet make_packet(flow_rule rule, int length);
    bench_packet packet;
    serial++;
    packet = new(serial, rule.key, length);
    if (rule.state == RULE_PENDING) begin
      rule.last_number++;
      rule.last_flagged_cycle = cycle;
      packet.flagged = 1'b1;
      packet.action = rule.action;
      packet.count = rule.last_number;
    end
    if (length > 0) begin
      packet.carried = 1'b1;
      rule.in_flight++;
    end
    if (rule.sent == 0 && !packet.flagged && model.phase(rule.key) == PHASE_FREE) begin
      packet.opens_key = 1'b1;
      new_keys_in_flight++;
    end
    rule.sent++;
    return packet;
  endfunction

  function automatic bench_packet make_marker(flow_rule rule);
    bench_packet packet;
    serial++;
    packet = new(serial, rule.key, 0);
    rule.last_number++;
    packet.marker = 1'b1;
    packet.flagged = 1'b1;
    packet.action = rule.action;
    packet.count = rule.last_number;
    return packet;
  endfunction

  function automatic void expect_drop(bench_packet packet, drop_t drop);
    flow_rule rule;
    rule = rule_for(packet.key);
    if (packet.carried && rule != null) begin
      rule.in_flight--;
      packet.carried = 1'b0;
    end
    packet.drop = drop;
  endfunction

  // A packet of a new key that finds both ways and the CAM full: a drop of its own unless the
  // receiver drops it first
  function automatic void expect_table_full(bench_packet packet);
    if (packet.drop == DROP_NONE) begin
      expect_drop(packet, DROP_TABLE_FULL);
    end else begin
      packet.table_full = 1'b1;
    end
  endfunction

  function automatic void send(bench_packet packet);
    flow_rule rule;
    rule = rule_for(packet.key);
    if (packet.marker && rule != null) begin
      rule.marker_sent = 1'b1;
      rule.marker = null;
    end
    miss_queue.push_back(packet);
  endfunction

  function automatic void request_install(flow_rule rule, action_t action, bit with_rule);
    install_request_t request;
    request.key = rule.key;
    request.action = action;
    request.rule = with_rule;
    request.after = null;
    request.delay = 0;
    install_queue.push_back(request);
  endfunction

  // Install timed against the last beat of a packet of the same key
  function automatic void request_install_after(flow_rule rule, bench_packet packet, int delay);
    install_request_t request;
    request.key = rule.key;
    request.action = rule.action;
    request.rule = 1'b1;
    request.after = packet;
    request.delay = delay;
    install_queue.push_back(request);
  endfunction

  // Packet fully accepted by the miss port
  function automatic void packet_arrived(bench_packet packet);
    flow_rule rule;
    rule = rule_for(packet.key);
    if (packet.opens_key) begin
      new_keys_in_flight--;
    end
    if (packet.carried && rule != null) begin
      rule.in_flight--;
    end
    if (packet.lost) begin
      return;
    end
    if (deferred_rule != null && packet.key == deferred_rule.key) begin
      deferred_arrivals.push_back(packet);
      deferred_cycles.push_back(cycle);
    end else begin
      model.arrival(packet);
    end
  endfunction

  // Install accepted: the rule becomes pending and its marker follows
  function automatic void install_accepted(install_request_t request);
    flow_rule rule;
    bench_packet marker;
    model.install(request.key, request.action);
    rule = rule_for(request.key);
    if (!request.rule || rule == null) begin
      return;
    end
    rule.state = RULE_PENDING;
    rule.action = request.action;
    rule.last_number = '0;
    rule.marker_sent = 1'b0;
    rule.install_queued = 1'b0;
    rule.install_cycle = cycle;
    rule.last_flagged_cycle = cycle;
    rule.first_replay_cycle = 0;
    rule.flagged_left = rule.live ? flagged_quota : 0;
    marker = make_marker(rule);

    // Hold markers while the throughput window wants 64-byte packets only
    if (traffic_on && rule.marker_delay == 0 && hold_markers) begin
      held_markers.push_back(marker);
      rule.marker = marker;

    // Space markers in generated traffic, so that lookups stay near one per two cycles
    end else if (traffic_on && rule.marker_delay == 0) begin
      delayed_t entry;
      entry.due = cycle > last_marker_due + 8 ? cycle : last_marker_due + 8;
      last_marker_due = entry.due;
      entry.packet = marker;
      delayed.push_back(entry);
    end else if (rule.marker_delay == 0) begin
      send(marker);
    end else if (rule.marker_delay > 0) begin
      delayed_t entry;
      entry.due = cycle + rule.marker_delay;
      entry.packet = marker;
      delayed.push_back(entry);
      rule.marker = marker;
    end else begin
      rule.marker = marker;
    end
  endfunction

  // A packet of an active rule goes straight down the pipeline
  function automatic void forward(flow_rule rule);
    if (model.pending(rule.key) != 0 || rule.in_flight != 0) begin
      bench_error($sformatf("key %0d forwarded while %0d packets are parked and %0d in flight", rule.index,
                            model.pending(rule.key), rule.in_flight));
    end
    forwarded_total++;
  endfunction

  // Drained taken: activate the rule when the count matches
  function automatic void neighbor_drained(key_t key, count_t count);
    flow_rule rule;
    rule = rule_for(key);
    if (rule == null || rule.state != RULE_PENDING) begin
      return;
    end
    if (count != rule.last_number) begin
      drained_ignored_total++;
      return;
    end
    if (model.pending(key) != 0 || rule.in_flight != 0) begin
      bench_error($sformatf("key %0d activated by count %0d while %0d packets are parked and %0d in flight", rule.index,
                            count, model.pending(key), rule.in_flight));
    end
    rule.state = RULE_ACTIVE;
    repeat (rule.forwards) begin
      forward(rule);
    end
  endfunction

  function automatic int packet_length();
    if (chance(long_percent)) begin
      return 1500;
    end
    return $urandom_range(length_max, length_min);
  endfunction

  // A flagged packet numbered now; it reaches the block after a pipeline delay, in order per key
  function automatic bench_packet flagged_packet(flow_rule rule);
    bench_packet packet;
    delayed_t entry;
    packet = make_packet(rule, packet_length());
    if (flag_latency_max == 0) begin
      return packet;
    end
    entry.due = cycle + $urandom_range(flag_latency_max, 1);
    if (entry.due <= rule.last_due) begin
      entry.due = rule.last_due + 1;
    end
    rule.last_due = entry.due;
    entry.packet = packet;
    delayed.push_back(entry);
    return null;
  endfunction

  // Next packet of the sustained traffic, or null
  function automatic bench_packet generate_packet();
    flow_rule flagged[$];
    flow_rule opened[$];
    flow_rule chosen;
    bench_packet late;
    int live_absent;
    int weight_total;
    int pick;
    bit room;
    live_absent = 0;
    foreach (rules[i]) begin
      if (rules[i].live && rules[i].state == RULE_PENDING && rules[i].marker_sent && rules[i].flagged_left > 0
          && cycle >= rules[i].last_flagged_cycle + rules[i].flag_spacing) begin
        flagged.push_back(rules[i]);
      end
      if (rules[i].live && rules[i].state == RULE_ABSENT && !rules[i].install_queued) begin
        live_absent++;
        opened.push_back(rules[i]);
      end
    end
    room = new_keys_in_flight + model.upcalls.size() < upcall_room;

    // Flagged packets of pending rules, some of them late
    if (flagged.size() > 0 && (!unflagged_on || chance(flag_percent))) begin
      chosen = flagged[$urandom_range(flagged.size() - 1)];
      chosen.flagged_left--;
      late = flagged_packet(chosen);
      if (late != null) begin
        return late;
      end
    end
    if (!unflagged_on) begin
      return null;
    end

    // A new key while the live set is short
    if (new_keys_on && live_absent < live_target && room) begin
      chosen = fresh_rule();
      chosen.live = 1'b1;
      chosen.weight = $urandom_range(8, 1);
      chosen.forwards = forward_count;
      chosen.flag_spacing = $urandom_range(flag_spacing_max);
      return make_packet(chosen, packet_length());
    end

    // A weighted choice among keys without a rule
    weight_total = 0;
    foreach (opened[i]) begin
      if (opened[i].sent > 0 || room) begin
        weight_total += opened[i].weight;
      end
    end
    if (weight_total == 0) begin
      if (flagged.size() > 0) begin
        chosen = flagged[$urandom_range(flagged.size() - 1)];
        chosen.flagged_left--;
        return flagged_packet(chosen);
      end
      return null;
    end
    pick = $urandom_range(weight_total - 1);
    foreach (opened[i]) begin
      if (opened[i].sent > 0 || room) begin
        if (pick < opened[i].weight) begin
          return make_packet(opened[i], packet_length());
        end
        pick -= opened[i].weight;
      end
    end
    return null;
  endfunction

  // Host: keep a few installed keys with packets to replay, taking the longest list next
  function automatic void host_policy();
    int rounds;
    int best;
    rounds = 0;
    foreach (rules[i]) begin
      if (rules[i].live && ((rules[i].state == RULE_PENDING && model.pending(rules[i].key) > 0)
                            || rules[i].install_queued)) begin
        rounds++;
      end
    end
    while (rounds < max_rounds) begin
      best = -1;
      foreach (rules[i]) begin
        if (rules[i].live && rules[i].state == RULE_ABSENT && !rules[i].install_queued && rules[i].upcall_seen
            && model.pending(rules[i].key) >= install_threshold
            && (best < 0 || model.pending(rules[i].key) > model.pending(rules[best].key))) begin
          best = i;
        end
      end
      if (best < 0) begin
        return;
      end
      request_install(rules[best], rules[best].action, 1'b1);
      rules[best].install_queued = 1'b1;
      rounds++;
    end
  endfunction

  function automatic bit host_has_work();
    foreach (rules[i]) begin
      if (rules[i].live && rules[i].state == RULE_ABSENT && model.phase(rules[i].key) == PHASE_PARKED) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Drivers, at the falling edge

  function automatic void release_delayed();
    delayed_t waiting[$];
    foreach (delayed[i]) begin
      if (delayed[i].due <= cycle) begin
        send(delayed[i].packet);
      end else begin
        waiting.push_back(delayed[i]);
      end
    end
    delayed = waiting;
  endfunction

  function automatic bench_packet next_packet();
    if (miss_queue.size() > 0) begin
      return miss_queue.pop_front();
    end
    if (traffic_on) begin
      return generate_packet();
    end
    return null;
  endfunction

  function automatic void drive_miss();
    bench_packet packet;

    // Hold a beat until it is taken
    if (miss_tvalid && !miss_taken) begin
      return;
    end
    miss_taken = 1'b0;
    if (miss_packet == null) begin
      miss_packet = next_packet();
      miss_beat = 0;
    end
    packet = miss_packet;
    if (packet == null || chance(miss_gap_percent)) begin
      miss_tvalid = 1'b0;
      miss_tdata = random_beat();
      miss_tkeep = 32'($urandom);
      miss_tlast = 1'($urandom);
      miss_tuser = {21'($urandom), random_beat()};
      return;
    end

    // Drive the beat; user fields are meaningful on the first beat only
    miss_tvalid = 1'b1;
    miss_tdata = packet.data[miss_beat];
    miss_tkeep = packet.keep(miss_beat);
    miss_tlast = miss_beat == packet.beats() - 1;
    if (miss_beat == 0) begin
      miss_tuser = {packet.count, 1'b1, packet.flagged, packet.action, packet.key};
    end else begin
      miss_tuser = {11'($urandom), 1'b0, 1'($urandom), 16'($urandom), random_key()};
    end
  endfunction

  // An install waiting for a packet's last beat: due with that beat on the port, or delay cycles after it
  function automatic bit install_due(install_request_t request);
    bench_packet packet;
    packet = request.after;
    if (packet == null) begin
      return 1'b1;
    end
    if (packet.arrival_cycle != 0) begin
      return cycle >= packet.arrival_cycle + request.delay - 1;
    end
    return request.delay == 0 && miss_packet == packet && miss_tvalid && miss_beat == packet.beats() - 1;
  endfunction

  function automatic void drive_install();
    if (install_valid && !install_taken) begin
      return;
    end
    install_taken = 1'b0;
    if (install_queue.size() == 0 || !install_due(install_queue[0])) begin
      install_valid = 1'b0;
      install_key = random_key();
      install_action = 16'($urandom);
      return;
    end
    if (!install_valid) begin
      install_offered_cycle = cycle;
    end
    install_valid = 1'b1;
    install_key = install_queue[0].key;
    install_action = install_queue[0].action;
  endfunction

  always @(negedge clk) begin
    release_delayed();
    if (installs_on) begin
      host_policy();
    end
    drive_miss();
    drive_install();
    replay_tready = chance(replay_ready_percent);
    upcall_tready = chance(upcall_ready_percent);
    drained_ready = chance(drained_ready_percent);
  end

  // Monitors, at the rising edge

  // Forget what a core reset cuts off, once the synchronized reset acts
  function automatic void core_reset_acts();
    install_request_t offered[$];
    model.core_reset();
    foreach (rules[i]) begin
      rules[i].state = RULE_RETIRED;
      rules[i].live = 1'b0;
      rules[i].in_flight = 0;
    end
    miss_queue.delete();
    delayed.delete();
    new_keys_in_flight = 0;
    if (miss_packet != null && miss_beat > 0) begin
      miss_packet.lost = 1'b1;
    end
    if (install_valid && install_queue.size() > 0) begin
      offered.push_back(install_queue[0]);
    end
    install_queue = offered;
    replay_open = 1'b0;
    replay_discard = 1'b1;
    replay_stalled = 1'b0;
    upcall_open = 1'b0;
    upcall_discard = 1'b1;
    upcall_stalled = 1'b0;
    drained_waiting = 1'b0;
  endfunction

  function automatic void check_no_transfer();
    if (miss_tvalid && miss_tready) begin
      bench_error("miss beat taken while the core is in reset");
    end
    if (install_valid && install_ready) begin
      bench_error("install taken while the core is in reset");
    end
    if (replay_tvalid && replay_tready) begin
      bench_error("replay beat sent while the core is in reset");
    end
    if (upcall_tvalid && upcall_tready) begin
      bench_error("upcall beat sent while the core is in reset");
    end
    if (drained_valid && drained_ready) begin
      bench_error("drained sent while the core is in reset");
    end
  endfunction

  function automatic void watch_drained();
    if (drained_valid) begin
      if (!drained_waiting) begin
        model.drained(drained_key, drained_action, drained_count);
      end else if (drained_key != drained_held_key || drained_action != drained_held_action
                   || drained_count != drained_held_count) begin
        bench_error("drained message changed while waiting for drained_ready");
      end
      if (drained_ready) begin
        drained_waiting = 1'b0;
        model.drained_taken();
        neighbor_drained(drained_key, drained_count);
      end else begin
        drained_waiting = 1'b1;
        drained_held_key = drained_key;
        drained_held_action = drained_action;
        drained_held_count = drained_count;
      end
    end else if (drained_waiting) begin
      bench_error("drained_valid fell before drained_ready");
      drained_waiting = 1'b0;
    end
  endfunction

  // Take a packet of the searched key out of the model as dropped for want of a cell
  function automatic void count_found_drop(bench_packet packet, string how);
    drops_found++;
    note($sformatf("%s was dropped: %s", packet.describe(), how));
    model.counters[COUNTER_PARKED]--;
    model.count_drop(DROP_NO_CELL);
  endfunction

  // Count the searched key's packets ahead of the replayed one as dropped
  function automatic void find_dropped(logic [255:0] data, logic [31:0] keep);
    model_entry item;
    int next;
    item = model.entry(drop_search_key);
    if (item.replay_beat != 0) begin
      return;
    end
    next = -1;
    foreach (item.pending[i]) begin
      if (next < 0 && item.pending[i].keep(0) == keep
          && (item.pending[i].data[0] & mask_of(keep)) == (data & mask_of(keep))) begin
        next = i;
      end
    end
    for (int i = 0; i < next; i++) begin
      count_found_drop(item.pending.pop_front(), "its replay was passed over");
    end
  endfunction

  function automatic void watch_replay();
    bit first;
    key_t key;
    action_t action;
    flow_rule rule;

    // Hold a stalled beat
    if (replay_stalled && (!replay_tvalid || replay_tdata != replay_stall_data || replay_tkeep != replay_stall_keep
                           || replay_tlast != replay_stall_last || replay_tuser != replay_stall_user)) begin
      bench_error("replay beat changed while replay_tready was low");
    end
    replay_stalled = replay_tvalid && !replay_tready;
    replay_stall_data = replay_tdata;
    replay_stall_keep = replay_tkeep;
    replay_stall_last = replay_tlast;
    replay_stall_user = replay_tuser;
    if (!(replay_tvalid && replay_tready)) begin
      return;
    end
    if (window_on) begin
      window_replay_beats++;
    end
    first = replay_tuser[136];
    key = replay_tuser[119:0];
    action = replay_tuser[135:120];

    // Frame packets, discarding up to a first beat after a reset
    if (!replay_open) begin
      if (!first) begin
        if (replay_discard) begin
          replay_discarded++;
        end else begin
          bench_error("replay beat without the first-beat bit outside a packet");
        end
        return;
      end
      replay_discard = 1'b0;
      replay_open = 1'b1;
      replay_key = key;
      replay_action = action;
      rule = rule_for(key);
      if (rule != null && rule.first_replay_cycle == 0) begin
        rule.first_replay_cycle = cycle;
      end
    end else begin
      if (first) begin
        bench_error("replay first-beat bit inside a packet");
      end
      if (key != replay_key || action != replay_action) begin
        bench_error("replay key or action changed inside a packet");
      end
    end
    if (first && drop_search_on && key == drop_search_key) begin
      find_dropped(replay_tdata, replay_tkeep);
    end
    model.replay_beat(replay_key, replay_action, replay_tdata, replay_tkeep, replay_tlast);
    if (replay_tlast) begin
      replay_open = 1'b0;
    end
  endfunction

  function automatic void watch_upcall();
    flow_rule rule;
    if (upcall_stalled && (!upcall_tvalid || upcall_tdata != upcall_stall_data || upcall_tkeep != upcall_stall_keep
                           || upcall_tlast != upcall_stall_last || upcall_tuser != upcall_stall_user)) begin
      bench_error("upcall beat changed while upcall_tready was low");
    end
    upcall_stalled = upcall_tvalid && !upcall_tready;
    upcall_stall_data = upcall_tdata;
    upcall_stall_keep = upcall_tkeep;
    upcall_stall_last = upcall_tlast;
    upcall_stall_user = upcall_tuser;
    if (!(upcall_tvalid && upcall_tready)) begin
      return;
    end
    if (!upcall_open) begin
      if (!upcall_tuser[0]) begin
        if (!upcall_discard) begin
          bench_error("upcall beat without the first-beat bit outside a message");
        end
        return;
      end
      upcall_discard = 1'b0;
      upcall_open = 1'b1;
      upcall_beats.delete();
      upcall_keeps.delete();
    end else if (upcall_tuser[0]) begin
      bench_error("upcall first-beat bit inside a message");
    end
    upcall_beats.push_back(upcall_tdata);
    upcall_keeps.push_back(upcall_tkeep);
    if (upcall_tlast || upcall_beats.size() > UPCALL_BYTES / BEAT_BYTES + 1) begin
      model.upcall(upcall_beats, upcall_keeps);
      rule = rule_for(upcall_beats[0][119:0]);
      if (rule != null) begin
        rule.upcall_seen = 1'b1;
        rule.upcall_cycle = cycle;
      end
      upcall_open = 1'b0;
    end
  endfunction

  function automatic void watch_miss();
    if (!(miss_tvalid && miss_tready) || miss_packet == null) begin
      return;
    end
    miss_taken = 1'b1;
    if (window_on) begin
      window_park_beats++;
    end
    if (miss_beat == miss_packet.beats() - 1) begin
      packet_arrived(miss_packet);
      miss_packet = null;
      miss_beat = 0;
    end else begin
      miss_beat++;
    end
  endfunction

  function automatic void watch_install();
    install_request_t request;
    if (!(install_valid && install_ready) || install_queue.size() == 0) begin
      return;
    end
    install_taken = 1'b1;
    install_handshakes++;
    if (cycle - install_offered_cycle > install_wait_max) begin
      install_wait_max = cycle - install_offered_cycle;
    end
    install_offered_cycle = cycle;
    request = install_queue.pop_front();
    install_accepted(request);
  endfunction

  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;

    // Track the core reset and its synchronizer
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0) begin
        core_reset_length = core_low_edges;
        core_low_edges = 0;
      end
      core_high_edges++;
    end
    core_window = (!rst_n && core_low_edges > CORE_RESET_EDGES)
                  || (rst_n && core_reset_length > CORE_RESET_EDGES && core_high_edges <= CORE_RESET_EDGES);

    // Judge the ports
    if (core_window) begin
      check_no_transfer();
    end else if (checking) begin
      watch_drained();
      watch_replay();
      watch_upcall();
      model.check_answers();
    end
    watch_miss();
    watch_install();
    if (!rst_n && core_low_edges == CORE_RESET_EDGES && checking) begin
      core_reset_acts();
    end

    // Count the cycles in which the bench offered nothing, or the block refused a beat
    if (window_on && !miss_tvalid) begin
      window_idle_offers++;
    end
    if (window_on && miss_tvalid && !miss_tready) begin
      window_refusals++;
    end

    // Track refused miss beats outside reset and initialization
    if (miss_tvalid && !miss_tready && rst_n && !core_window) begin
      refusal_run++;
    end else begin
      refusal_run = 0;
    end
    if (refusal_run > refusal_longest) begin
      refusal_longest = refusal_run;
    end

    // Close the throughput window when the installed backlog runs short
    if (window_on && model.installed_backlog() < 4) begin
      window_on = 1'b0;
      window_end = cycle;
    end

    if (total_errors() > ERROR_LIMIT) begin
      $display("ERROR [%0d] bench: stopping after %0d errors", cycle, total_errors());
      finish_bench();
    end
    if (cycle > watchdog_deadline) begin
      bench_error($sformatf("watchdog: test %s passed %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  end

  // No APB transfer while the APB slave is in reset
  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      if (apb_low_edges > 0) begin
        apb_reset_length = apb_low_edges;
        apb_low_edges = 0;
      end
      apb_high_edges++;
    end
    if (((!apb_presetn && apb_low_edges > RESET_SYNC_EDGES)
         || (apb_presetn && apb_reset_length > RESET_SYNC_EDGES && apb_high_edges <= RESET_SYNC_EDGES))
        && apb_psel && apb_penable && apb_pready) begin
      bench_error("APB access completed while the APB slave is in reset");
    end
  end

  // APB master

  // Start in the next APB cycle, or in this one when the caller stands at a falling edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, input bit now = 1'b0);
    int waited;
    if (!now) begin
      @(negedge apb_pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        bench_error($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error) begin
      bench_error($sformatf("APB read of %h answered with pslverr", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_access(1'b1, address, data, ignored, error);
    if (error) begin
      bench_error($sformatf("APB write of %h answered with pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      bench_error($sformatf("%s reads %h, expected %h", what, data & mask, expected & mask));
    end
  endtask

  task automatic expect_counter(input counter_t counter, input longint expected);
    apb_expect(REG_COUNTERS + 12'(4 * counter), 32'hFFFF_FFFF, 32'(expected), counter_name(counter));
  endtask

  // Common steps

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Whether the bench has nothing left to send and no port moves
  function automatic bit ports_quiet();
    if (miss_packet != null || miss_queue.size() != 0 || delayed.size() != 0) begin
      return 1'b0;
    end
    if (install_queue.size() != 0 || install_valid) begin
      return 1'b0;
    end
    if (replay_open || upcall_open || drained_valid || replay_tvalid || upcall_tvalid) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit bench_quiet();
    if (!ports_quiet()) begin
      return 1'b0;
    end
    if (installs_on && host_has_work()) begin
      return 1'b0;
    end
    return model.quiet();
  endfunction

  // Wait until the block is idle, or with model_too clear until only the ports are quiet, for a
  // test whose model is out of step
  task automatic wait_idle(input int limit, input bit model_too = 1'b1);
    int quiet_cycles;
    int waited;
    quiet_cycles = 0;
    waited = 0;
    while (quiet_cycles < IDLE_CYCLES) begin
      @(negedge clk);
      waited++;
      if (model_too ? bench_quiet() : ports_quiet()) begin
        quiet_cycles++;
      end else begin
        quiet_cycles = 0;
      end
      if (waited > limit) begin
        if (model_too) begin
          bench_error($sformatf("block not idle after %0d cycles", limit));
          model.report_unquiet();
        end else begin
          bench_error($sformatf("ports still moving after %0d cycles", limit));
        end
        return;
      end
    end
  endtask

  task automatic wait_miss_idle(input int limit);
    int waited;
    waited = 0;
    while (miss_packet != null || miss_queue.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_error("miss traffic did not drain");
        return;
      end
    end
  endtask

  task automatic wait_upcall(input flow_rule rule, input int limit);
    int waited;
    waited = 0;
    while (!rule.upcall_seen) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("no upcall for key %0d", rule.index));
        return;
      end
    end
  endtask

  task automatic wait_upcall_room(input int room);
    int waited;
    waited = 0;
    while (model.upcalls.size() + new_keys_in_flight >= room && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_active(input flow_rule rule, input int limit);
    int waited;
    waited = 0;
    while (rule.state != RULE_ACTIVE) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("rule of key %0d not activated after %0d cycles (last number %0d)", rule.index, limit,
                              rule.last_number));
        model.report_unquiet();
        return;
      end
    end
  endtask

  task automatic wait_install_taken(input int target, input int limit);
    int waited;
    waited = 0;
    while (install_handshakes < target) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_error("install not taken");
        return;
      end
    end
  endtask

  task automatic install_now(input flow_rule rule, input action_t action, input bit with_rule);
    int target;
    target = install_handshakes + install_queue.size() + 1;
    request_install(rule, action, with_rule);
    wait_install_taken(target, 500);
  endtask

  // Wait until a key's list is out and a drained with this count has come
  task automatic wait_drained_count(input flow_rule rule, input count_t count, input int limit);
    model_entry item;
    int waited;
    waited = 0;
    item = model.entry(rule.key);
    while (!(item.pending.size() == 0 && item.drained_after_event && item.last_drained_count == count)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("key %0d: no drained with count %0d", rule.index, count));
        return;
      end
    end
  endtask

  // Install every key still parked, as the host finally does
  task automatic drain_parked();
    foreach (model.entries[i]) begin
      if (model.entries[i].phase == PHASE_PARKED) begin
        flow_rule rule;
        rule = rule_for(model.entries[i].key);
        if (rule != null && rule.state == RULE_ABSENT && !rule.install_queued) begin
          rule.install_queued = 1'b1;
          rule.marker_delay = 0;
          rule.forwards = 1;
          request_install(rule, rule.action, 1'b1);
        end else if (rule == null || rule.state == RULE_RETIRED) begin
          install_request_t request;
          request.key = model.entries[i].key;
          request.action = 16'($urandom);
          request.rule = 1'b0;
          request.after = null;
          request.delay = 0;
          install_queue.push_back(request);
        end
      end
    end
  endtask

  // Every cell back in the free list of an idle block
  task automatic expect_free_cells(input string when);
    int cells;
    read_free_cells(cells);
    if (cells != CELLS) begin
      bench_error($sformatf("FREE_CELLS %0d %s, expected %0d", cells, when, CELLS));
    end
  endtask

  task automatic read_free_cells(output int cells);
    logic [31:0] data;
    apb_read(REG_FREE_CELLS, data);
    cells = int'(data[10:0]);
  endtask

  // Idle, every cell back, counters as the model counted
  task automatic end_checks();
    int cells;
    traffic_on = 1'b0;
    wait_miss_idle(6000);

    // Let the host install what is left, four rounds at a time
    if (installs_on) begin
      int waited;
      max_rounds = 4;
      install_threshold = 1;
      waited = 0;
      while (host_has_work() && waited < 8000) begin
        @(negedge clk);
        waited++;
      end
      installs_on = 1'b0;
    end
    drain_parked();
    wait_idle(12000);
    foreach (rules[i]) begin
      if (rules[i].state == RULE_PENDING) begin
        bench_error($sformatf("rule of key %0d never activated (last number %0d)", i, rules[i].last_number));
      end
    end
    read_free_cells(cells);
    if (cells != CELLS) begin
      bench_error($sformatf("FREE_CELLS reads %0d when idle, expected %0d", cells, CELLS));
    end
    for (int i = 0; i < COUNTER_TOTAL; i++) begin
      expect_counter(counter_t'(i), model.counters[i]);
    end
    apb_expect(REG_STATUS, 32'h2, 32'h2, "STATUS.init_done");
    note($sformatf("idle: %0d free cells, %0d parked, %0d replayed, %0d upcalls, %0d drained, %0d forwarded",
                   cells, model.counters[COUNTER_PARKED], model.counters[COUNTER_REPLAYED],
                   model.counters[COUNTER_UPCALLS], model.counters[COUNTER_DRAINED], forwarded_total));
  endtask

  // Free every entry of an idle block by aging, with the hold-off at zero
  task automatic age_out_all();
    logic [31:0] aged;
    longint expected;
    int waited;
    int cells;

    // Count the entries to free; each must have sent its last drained
    expected = model.counters[COUNTER_AGED_DRAINED];
    foreach (model.entries[i]) begin
      if (model.entries[i].phase == PHASE_INSTALLED) begin
        model.settle(model.entries[i].key);
        expected++;
      end else if (model.entries[i].phase == PHASE_PARKED) begin
        bench_error($sformatf("key %0d still parked before the table is emptied", model.entries[i].index));
      end
    end

    // Wait for AGED_DRAINED with the hold-off at zero, one or two ticks
    apb_write(REG_DRAINED_HOLDOFF, 32'd0);
    waited = 0;
    aged = 0;
    while (aged != 32'(expected) && waited < 20000) begin
      wait_cycles(500);
      waited += 500;
      apb_read(REG_COUNTERS + 12'(4 * COUNTER_AGED_DRAINED), aged);
    end
    if (aged != 32'(expected)) begin
      bench_error($sformatf("AGED_DRAINED reads %0d after %0d cycles, expected %0d", aged, waited, expected));
    end

    // Free them in the model too
    foreach (model.entries[i]) begin
      if (model.entries[i].phase == PHASE_INSTALLED) begin
        model.age_out(model.entries[i].key);
      end
    end
    apb_write(REG_DRAINED_HOLDOFF, 32'd8);
    read_free_cells(cells);
    note($sformatf("%0d entries aged out after about %0d cycles, %0d free cells", aged, waited, cells));
  endtask

  // Free the entries that earlier tests of the run left DRAINED, for a test that counts frees or
  // needs the CAM empty
  task automatic empty_table();
    bit used;
    used = 1'b0;
    foreach (model.entries[i]) begin
      if (model.entries[i].phase != PHASE_FREE) begin
        used = 1'b1;
      end
    end
    if (used) begin
      note("entries of earlier tests freed first");
      age_out_all();
    end
  endtask

  // Defaults that each test starts from
  task automatic start_test(input string name);
    test_name = name;
    watchdog_deadline = cycle + watchdog_cycles;
    traffic_on = 1'b0;
    installs_on = 1'b0;
    new_keys_on = 1'b1;
    unflagged_on = 1'b1;
    live_target = 4;
    flag_percent = 30;
    install_threshold = 3;
    max_rounds = 3;
    flagged_quota = 3;
    forward_count = 1;
    length_min = 32;
    length_max = 256;
    long_percent = 10;
    upcall_room = 4;
    flag_spacing_max = 0;
    flag_latency_max = 0;
    miss_gap_percent = 0;
    replay_ready_percent = 100;
    upcall_ready_percent = 100;
    drained_ready_percent = 100;
    note("start");
  endtask

  // Sustained traffic with replay, installs, upcalls and drained all moving
  task automatic background_traffic();
    traffic_on = 1'b1;
    installs_on = 1'b1;
    new_keys_on = 1'b1;
    unflagged_on = 1'b1;
    live_target = 4;
    flag_percent = 30;
    install_threshold = 3;
    max_rounds = 3;
    flagged_quota = 3;
    flag_spacing_max = 30;
    flag_latency_max = 20;
    length_min = 32;
    length_max = 256;
    long_percent = 15;
    miss_gap_percent = 5;
    replay_ready_percent = 90;
    upcall_ready_percent = 80;
    drained_ready_percent = 90;
  endtask

  function automatic flow_rule directed_rule();
    flow_rule rule;
    rule = fresh_rule();
    rule.forwards = 1;
    return rule;
  endfunction

  // A new key of the given sets
  function automatic flow_rule rule_with_sets(logic [7:0] set0, logic [7:0] set1);
    key_t key;
    flow_rule rule;
    key = key_with_sets(set0, set1);
    while (rule_of.exists(key)) begin
      key = key_with_sets(set0, set1);
    end
    if (set_way0(key) != set0 || set_way1(key) != set1) begin
      bench_error($sformatf("no key has sets %h and %h", set0, set1));
    end
    rule = new_rule(key);
    rule.forwards = 1;
    return rule;
  endfunction

  // A set that some key of the bench hashes to, in either way
  function automatic bit set_in_use(logic [7:0] set);
    foreach (rules[i]) begin
      if (set_way0(rules[i].key) == set || set_way1(rules[i].key) == set) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Power-on reset of both domains, then the registers at their reset values
  task automatic power_on_reset();
    logic [31:0] data;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (24) begin
      @(negedge clk);
    end
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    while (!miss_tready) begin
      @(negedge clk);
      if (cycle > 3000) begin
        bench_error("miss_tready never rose after reset");
        finish_bench();
      end
    end
    note($sformatf("initialized after %0d cycles", cycle));
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_expect(REG_STATUS, 32'h2, 32'h2, "STATUS.init_done");
    apb_write(REG_STATUS, 32'h1);
    apb_expect(REG_STATUS, 32'h1, 32'h0, "STATUS.core_reset after clearing");
    apb_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL");
    apb_expect(REG_MAX_BYTES, 32'h3FFF, 32'd2048, "MAX_BYTES");
    apb_expect(REG_AGE_TICK, 32'hFF_FFFF, 32'd4096, "AGE_TICK");
    apb_expect(REG_PARKED_LIMIT, 32'h3F, 32'd40, "PARKED_LIMIT");
    apb_expect(REG_DRAINED_HOLDOFF, 32'h3F, 32'd8, "DRAINED_HOLDOFF");
    apb_expect(REG_FREE_CELLS, 32'h7FF, 32'(CELLS), "FREE_CELLS");
  endtask

  // Tests

  // Figures of the workload
  // - park_beats_per_cycle and replay_beats_per_cycle share one window in phase B. It opens 16 cycles
  //   after the first replay beat that follows the first install, and closes after 1000 cycles, or
  //   earlier at the first cycle in which fewer than four packets of installed keys are still parked.
  //   Through it the bench offers a miss beat in every cycle, 64-byte packets only (markers, and so
  //   flagged packets, wait until it closes), and holds replay_tready high. Each figure is the beats
  //   taken on its port divided by the window's cycles.
  // - install_to_replay_cycles counts rising edges from the handshake of that first install, made
  //   while no other key replays, to the edge that takes its key's first replay beat.
  task automatic test_workload();
    flow_rule first;
    longint phase_start;
    longint window_cycles;
    start_test("workload");
    traffic_on = 1'b1;
    new_keys_on = 1'b1;
    unflagged_on = 1'b1;
    live_target = 8;
    flag_percent = 0;
    flagged_quota = 6;
    flag_spacing_max = 60;
    flag_latency_max = 80;
    forward_count = 2;
    length_min = 64;
    length_max = 64;
    long_percent = 0;
    upcall_ready_percent = 90;

    // Park with no rule installed
    note("phase A: parking 64-byte packets on 8 keys");
    wait_cycles(600);

    // Install while parking goes on at full rate, with 64-byte packets only
    note("phase B: installs and replay while parking, markers held");
    phase_start = cycle;
    hold_markers = 1'b1;
    installs_on = 1'b1;
    install_threshold = 12;
    max_rounds = 1;
    live_target = 6;
    first = null;
    while (first == null && cycle - phase_start < 200) begin
      @(negedge clk);
      foreach (rules[i]) begin
        if (first == null && rules[i].live && rules[i].state == RULE_PENDING) begin
          first = rules[i];
        end
      end
    end
    if (first == null) begin
      bench_error("no install in phase B");
    end else begin
      while (first.first_replay_cycle == 0 && cycle - phase_start < 300) begin
        @(negedge clk);
      end
      max_rounds = 3;
      wait_cycles(16);
      window_start = cycle;
      window_park_beats = 0;
      window_replay_beats = 0;
      window_idle_offers = 0;
      window_refusals = 0;
      window_on = 1'b1;
    end
    while (window_on && cycle - window_start < 1000) begin
      @(negedge clk);
    end
    if (window_on) begin
      window_on = 1'b0;
      window_end = cycle;
    end

    // Markers go now, and flagged packets follow them while drained messages come back
    note($sformatf("phase C: %0d markers released, flagged packets in flight", held_markers.size()));
    hold_markers = 1'b0;
    flag_percent = 50;
    foreach (held_markers[i]) begin
      delayed_t entry;
      entry.due = cycle + 8 * i;
      entry.packet = held_markers[i];
      last_marker_due = entry.due;
      delayed.push_back(entry);
    end
    held_markers.delete();
    wait_cycles(500);

    // Stop new keys and install the rest
    note("phase D: draining");
    new_keys_on = 1'b0;
    unflagged_on = 1'b0;
    install_threshold = 1;
    replay_ready_percent = 90;
    end_checks();

    // Figures
    window_cycles = window_end - window_start;
    note($sformatf("window %0d to %0d: %0d miss beats, %0d replay beats in %0d cycles", window_start, window_end,
                   window_park_beats, window_replay_beats, window_cycles));
    note($sformatf("window: %0d cycles without a miss beat offered, %0d with miss_tready low", window_idle_offers,
                   window_refusals));
    if (window_idle_offers > 0) begin
      bench_error("the bench left the miss port idle inside the throughput window");
    end
    if (window_cycles < 500) begin
      bench_error($sformatf("throughput window only %0d cycles long", window_cycles));
    end
    if (window_cycles > 0) begin
      $display("FIGURE park_beats_per_cycle %0.3f", real'(window_park_beats) / real'(window_cycles));
      $display("FIGURE replay_beats_per_cycle %0.3f", real'(window_replay_beats) / real'(window_cycles));
    end
    if (first != null && first.first_replay_cycle > first.install_cycle) begin
      $display("FIGURE install_to_replay_cycles %0d", first.first_replay_cycle - first.install_cycle);
    end else begin
      bench_error("no replay after the first install");
    end
  endtask

  // Multi-cell packets on one key, a long packet arriving across its install, and new keys while a
  // long list replays
  task automatic test_multicell();
    flow_rule rule;
    flow_rule first_key;
    bench_packet packet;
    int parked_lengths[13] = '{128, 65, 1, 64, 100, 1500, 33, 200, 64, 96, 127, 129, 2048};
    int flagged_lengths[7] = '{128, 300, 64, 1, 1500, 65, 31};
    start_test("multicell");
    miss_gap_percent = 10;

    // Park packets of many lengths, then append more while they replay
    note("multi-cell packets parked on one key");
    first_key = directed_rule();
    foreach (parked_lengths[i]) begin
      send(make_packet(first_key, parked_lengths[i]));
    end
    wait_upcall(first_key, 3000);
    wait_miss_idle(3000);
    wait_cycles(20);
    install_now(first_key, first_key.action, 1'b1);
    foreach (flagged_lengths[i]) begin
      send(make_packet(first_key, flagged_lengths[i]));
    end
    while (first_key.first_replay_cycle == 0) begin
      @(negedge clk);
    end
    note($sformatf("install to first replay beat with no other traffic: %0d cycles",
                   first_key.first_replay_cycle - first_key.install_cycle));
    wait_active(first_key, 4000);

    // A long packet still arriving when its key's install comes, behind parked packets
    note("install during a 1500-byte packet of a parked key");
    replay_ready_percent = 70;
    rule = directed_rule();
    rule.forwards = 3;
    send(make_packet(rule, 64));
    send(make_packet(rule, 200));
    wait_upcall(rule, 2000);
    packet = make_packet(rule, 1500);
    send(packet);
    while (!(miss_packet == packet && miss_beat >= 10)) begin
      @(negedge clk);
    end
    install_now(rule, rule.action, 1'b1);
    if (model.phase(rule.key) != PHASE_INSTALLED || miss_packet != packet) begin
      bench_error("install did not land inside the long packet");
    end
    send(make_packet(rule, 64));
    send(make_packet(rule, 700));
    wait_active(rule, 3000);

    // The same with the long packet as the key's first
    note("install during the first packet of a new key");
    rule = directed_rule();
    rule.forwards = 2;
    packet = make_packet(rule, 1500);
    send(packet);
    while (!(miss_packet == packet && miss_beat >= 8)) begin
      @(negedge clk);
    end
    install_now(rule, rule.action, 1'b1);
    send(make_packet(rule, 90));
    wait_active(rule, 3000);
    replay_ready_percent = 100;
    end_checks();

    // Open new keys while a long list replays, so that upcall copies meet replay reads in every bank
    note("new keys while a long list replays");
    rule = directed_rule();
    for (int i = 0; i < 16; i++) begin
      send(make_packet(rule, 1500));
    end
    wait_upcall(rule, 3000);
    wait_miss_idle(3000);
    install_now(rule, rule.action, 1'b1);
    for (int i = 0; i < 120; i++) begin
      wait_upcall_room(4);
      send(make_packet(directed_rule(), i % 2 == 0 ? 128 : 100));
    end
    wait_active(rule, 6000);
    end_checks();
  endtask

  // Installs during back-to-back misses on keys that share their sets, a full table, and the table
  // refilled after aging with keys at and next to those sets
  task automatic test_one_way();
    flow_rule colliding[$];
    flow_rule complemented[$];
    flow_rule neighbours[$];
    flow_rule parked[$];
    flow_rule fresh[$];
    flow_rule rule;
    bench_packet packet;
    logic [7:0] set0;
    logic [7:0] set1;
    int target;
    start_test("one_way");

    // Two new keys whose lookups come one cycle apart: 96 bytes, then 32 bytes
    note("two new keys looked up one cycle apart");
    for (int i = 0; i < 2; i++) begin
      parked.push_back(directed_rule());
    end
    send(make_packet(parked[0], 96));
    send(make_packet(parked[1], 32));
    foreach (parked[i]) begin
      wait_upcall(parked[i], 1000);
    end

    // New keys looked up back to back while installs of parked keys land
    note("new keys while installs land");
    for (int offset = 0; offset < 4; offset++) begin
      parked.delete();
      fresh.delete();
      for (int i = 0; i < 3; i++) begin
        rule = directed_rule();
        parked.push_back(rule);
        send(make_packet(rule, 64));
        send(make_packet(rule, 64));
      end
      foreach (parked[i]) begin
        wait_upcall(parked[i], 2000);
      end
      wait_idle(2000);
      for (int i = 0; i < 3; i++) begin
        rule = directed_rule();
        fresh.push_back(rule);
        send(make_packet(rule, 64));
      end
      wait_cycles(offset);
      foreach (parked[i]) begin
        request_install(parked[i], parked[i].action, 1'b1);
      end
      foreach (parked[i]) begin
        wait_active(parked[i], 2000);
      end
      foreach (fresh[i]) begin
        wait_upcall(fresh[i], 2000);
      end
    end

    // Build random keys that hash to one unused set in each way
    set0 = 8'($urandom);
    set1 = 8'($urandom);
    while (set_in_use(set0) || set_in_use(set1) || ^set0 != ^set1) begin
      set0 = 8'($urandom);
      set1 = 8'($urandom);
    end
    for (int i = 0; i < CAM_ENTRIES + 3; i++) begin
      colliding.push_back(rule_with_sets(set0, set1));
    end

    // Fill both ways of the set and the CAM, then one key more
    note($sformatf("filling one set pair and %0d CAM entries", CAM_ENTRIES));
    for (int i = 0; i < CAM_ENTRIES + 2; i++) begin
      wait_upcall_room(4);

      // Follow the lookup that gives the second CAM key its entry with a second lookup of that key
      // in the next cycle, with nothing else in flight
      if (i == 3) begin
        wait_miss_idle(1000);
        wait_cycles(8);
      end
      send(make_packet(colliding[i], 64));
      if (i == 3) begin
        send(make_packet(colliding[i], 32));
      end
    end
    packet = make_packet(colliding[CAM_ENTRIES + 2], 64);
    expect_drop(packet, DROP_TABLE_FULL);
    send(packet);
    wait_miss_idle(2000);
    wait_cycles(40);
    expect_counter(COUNTER_DROP_TABLE_FULL, 1);

    // Back-to-back misses on the two way keys while others install
    note("installs during back-to-back misses on the keys of both ways");
    for (int i = 0; i < 150; i++) begin
      send(make_packet(colliding[i % 3 == 2 ? 1 : 0], 64));
    end
    wait_cycles(20);
    for (int i = 2; i < 10; i++) begin
      request_install(colliding[i], colliding[i].action, 1'b1);
      wait_cycles(6);
    end
    wait_cycles(50);
    request_install(colliding[0], colliding[0].action, 1'b1);
    wait_cycles(30);
    request_install(colliding[1], colliding[1].action, 1'b1);
    for (int i = 0; i < 10; i++) begin
      wait_active(colliding[i], 6000);
    end

    // A second install while the first round runs is ignored
    note("second install for a key in REPLAY");
    rule = directed_rule();
    for (int i = 0; i < 10; i++) begin
      send(make_packet(rule, 128));
    end
    wait_upcall(rule, 2000);
    wait_miss_idle(2000);
    replay_ready_percent = 0;
    install_now(rule, rule.action, 1'b1);
    wait_cycles(30);
    target = install_handshakes + 1;
    request_install(rule, rule.action ^ 16'h5A5A, 1'b0);
    wait_install_taken(target, 500);
    wait_cycles(30);
    replay_ready_percent = 100;
    wait_active(rule, 3000);
    expect_counter(COUNTER_INSTALLS_IGNORED, 1);
    end_checks();

    // Empty the table, then give each CAM entry the complement of the key it held, so that every
    // key bit of every entry is compared at both values
    note("table emptied by aging");
    age_out_all();
    set0 = ~set_way0(colliding[0].key);
    set1 = ~set_way1(colliding[0].key);
    for (int i = 2; i < CAM_ENTRIES + 3; i++) begin
      complemented.push_back(new_rule(~colliding[i].key));
      complemented[complemented.size() - 1].forwards = 1;
    end

    // Fill way 0 at the CAM keys' set and its eight neighbours at one bit. A key's two sets have
    // equal parity, so the neighbours use the way-1 set next to the CAM keys' one. Two pairs of keys
    // fill both way-1 sets first, with way-0 sets far from the others.
    note("way 0 filled at the CAM keys' set and its eight one-bit neighbours");
    neighbours.push_back(rule_with_sets(~set0, set1));
    neighbours.push_back(rule_with_sets(~set0, set1));
    neighbours.push_back(rule_with_sets(~set0 ^ 8'h01, set1 ^ 8'h01));
    neighbours.push_back(rule_with_sets(~set0 ^ 8'h01, set1 ^ 8'h01));
    neighbours.push_back(rule_with_sets(set0, set1));
    for (int j = 0; j < 8; j++) begin
      neighbours.push_back(rule_with_sets(set0 ^ 8'(1 << j), set1 ^ 8'h01));
    end
    foreach (neighbours[i]) begin
      wait_upcall_room(4);
      send(make_packet(neighbours[i], 64));
    end

    // Give the complemented keys the CAM, which is all that is left, and drop one more as table full
    note($sformatf("%0d complemented keys into the CAM, then one more", CAM_ENTRIES));
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      wait_upcall_room(4);
      send(make_packet(complemented[i], 64));
    end
    packet = make_packet(complemented[CAM_ENTRIES], 64);
    expect_drop(packet, DROP_TABLE_FULL);
    send(packet);
    wait_miss_idle(2000);
    wait_cycles(40);
    foreach (complemented[i]) begin
      if (i < CAM_ENTRIES) begin
        wait_upcall(complemented[i], 2000);
      end
    end
    expect_counter(COUNTER_DROP_TABLE_FULL, model.counters[COUNTER_DROP_TABLE_FULL]);

    // A second packet of each key merges into its entry, with no upcall
    note("second packets for the keys in the CAM and in way 0");
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      send(make_packet(complemented[i], 100));
    end
    foreach (neighbours[i]) begin
      send(make_packet(neighbours[i], 40));
    end
    wait_miss_idle(2000);
    wait_cycles(40);
    expect_counter(COUNTER_UPCALLS, model.counters[COUNTER_UPCALLS]);
    end_checks();
  endtask

  // Appends in every cycle around a round end, with flagged packets in flight when drained goes, and
  // appends that race the reads of a list's tail cell
  task automatic test_round_end();
    flow_rule keys[$];
    flow_rule rule;
    start_test("round_end");
    note("parking one packet on each of 20 keys");
    for (int i = 0; i < 20; i++) begin
      rule = directed_rule();
      keys.push_back(rule);
      wait_upcall_room(4);
      send(make_packet(rule, i % 2 == 0 ? 64 : 128));
    end
    foreach (keys[i]) begin
      wait_upcall(keys[i], 2000);
    end
    note("installs with the marker and flagged packets 0 to 19 cycles later");
    foreach (keys[i]) begin
      rule = keys[i];
      rule.marker_delay = i == 0 ? 0 : i;
      install_now(rule, rule.action, 1'b1);
      while (!rule.marker_sent) begin
        @(negedge clk);
      end
      for (int j = 0; j < 3; j++) begin
        send(make_packet(rule, 64));
      end
      wait_active(rule, 2000);
    end
    note($sformatf("%0d drained messages came with a count that the neighbor had passed", drained_ignored_total));
    end_checks();

    // Race appends against the reads of the tail cell on one to four lists
    for (int keys = 1; keys <= 4; keys++) begin
      catch_up_appends(keys, keys == 4 ? 1200 : keys == 2 ? 800 : 500);
    end
    end_checks();
  endtask

  // Keys replayed while their flagged packets keep arriving, with gaps near the time that a list
  // takes to catch up, so that appends land before, in and after the cycle that reads the tail
  // cell, and some rounds end and restart. Each key holds one numbered packet back until the end,
  // so that no drained message can activate its rule early.
  task automatic catch_up_appends(input int key_count, input int packets);
    flow_rule keys[$];
    bench_packet held[$];
    flow_rule rule;
    int pick;
    int length;
    note($sformatf("%0d packets appended to %0d replaying keys around their round ends", packets, key_count));

    // Park one packet per key and install it, holding the key's next numbered packet
    for (int k = 0; k < key_count; k++) begin
      rule = directed_rule();
      keys.push_back(rule);
      send(make_packet(rule, 64));
      wait_upcall(rule, 2000);
      install_now(rule, rule.action, 1'b1);
      held.push_back(make_packet(rule, 64));
    end
    for (int i = 0; i < packets; i++) begin
      // Send a key's held packet and number its next one, of one cell or several
      pick = $urandom_range(key_count - 1);
      length = chance(40) ? $urandom_range(64, 1) : $urandom_range(320, 65);
      send(held[pick]);
      held[pick] = make_packet(keys[pick], length);
      wait_miss_idle(2000);

      // Vary the replay port's ready from one packet to the next
      case ($urandom_range(3))
        0: replay_ready_percent = 40;
        1: replay_ready_percent = 80;
        default: replay_ready_percent = 100;
      endcase

      // Hold drained messages at times, so that lists wait in their drain and rounds move to higher lists
      if (key_count > 2) begin
        drained_ready_percent = (i / 8) % 2 == 1 ? 0 : 100;
      end
      wait_cycles($urandom_range(key_count == 1 ? 14 : 6));
    end

    // Release the held packets, whose counts activate the rules
    replay_ready_percent = 100;
    drained_ready_percent = 100;
    foreach (held[k]) begin
      send(held[k]);
    end
    foreach (keys[k]) begin
      wait_active(keys[k], 6000);
    end
    note($sformatf("%0d drained messages ignored so far", drained_ignored_total));
  endtask

  // Send one packet and count the free cells after it
  task automatic fill_step(input bench_packet packet, input int expected, input string what);
    int cells;
    send(packet);
    wait_miss_idle(1000);
    wait_cycles(60);
    read_free_cells(cells);
    if (cells != expected) begin
      bench_error($sformatf("FREE_CELLS %0d after %s, expected %0d", cells, what, expected));
    end
  endtask

  // Staging and buffer filled while packets arrive
  task automatic test_fill();
    flow_rule staged[$];
    flow_rule rule;
    flow_rule dropped;
    bench_packet packet;
    logic [31:0] data;
    int cells;
    int cells_before;
    start_test("fill");

    // Hold the upcall port until a new key finds no staging slot. The eight slots
    // must take eight messages; how many more the output path holds is the design's.
    note("staging full");
    upcall_ready_percent = 0;
    for (int i = 0; i < STAGING_SLOTS; i++) begin
      rule = directed_rule();
      staged.push_back(rule);
      send(make_packet(rule, 64));
      wait_cycles(4);
    end
    dropped = null;
    while (dropped == null && staged.size() < 2 * STAGING_SLOTS) begin
      rule = directed_rule();
      staged.push_back(rule);
      packet = make_packet(rule, 1500);
      send(packet);
      wait_miss_idle(1000);
      wait_cycles(20);
      apb_read(REG_COUNTERS + 12'(4 * COUNTER_DROP_STAGING_FULL), data);
      if (data != 0) begin
        model.retract_new_key(packet, DROP_STAGING_FULL);
        dropped = rule;
      end
    end
    if (dropped == null) begin
      bench_error($sformatf("no staging-full drop with %0d messages waiting", staged.size()));
    end else begin
      note($sformatf("staging full after %0d messages waiting", staged.size() - 1));
    end
    expect_counter(COUNTER_DROP_STAGING_FULL, dropped == null ? 0 : 1);

    // Drop 64-byte packets of new keys at the line rate while staging stays full, so that their
    // cells come back faster than the allocator can walk them, and every one must come back
    if (dropped != null) begin
      note("new keys at the line rate while staging is full");
      read_free_cells(cells_before);
      for (int i = 0; i < 40; i++) begin
        packet = make_packet(directed_rule(), 64);
        expect_drop(packet, DROP_STAGING_FULL);
        send(packet);
      end
      wait_miss_idle(2000);
      wait_cycles(100);
      read_free_cells(cells);
      if (cells != cells_before) begin
        bench_error($sformatf("FREE_CELLS %0d after 40 packets dropped for staging, expected %0d", cells,
                              cells_before));
      end
      expect_counter(COUNTER_DROP_STAGING_FULL, model.counters[COUNTER_DROP_STAGING_FULL]);
    end
    upcall_ready_percent = 100;
    wait_cycles(100);
    if (dropped != null) begin
      send(make_packet(dropped, 64));
      wait_upcall(dropped, 1000);
    end
    drain_parked();
    wait_idle(6000);

    // Fill the buffer with 1500-byte packets, 24 cells each
    note("buffer full");
    staged.delete();
    for (int i = 0; i < 8; i++) begin
      staged.push_back(directed_rule());
    end
    for (int i = 0; i < 42; i++) begin
      if (i < 8) begin
        wait_upcall_room(4);
      end
      send(make_packet(staged[i % 8], 1500));
    end
    wait_miss_idle(4000);
    wait_cycles(40);
    read_free_cells(cells);
    if (cells != CELLS - 42 * 24) begin
      bench_error($sformatf("FREE_CELLS %0d after parking 42 packets, expected %0d", cells, CELLS - 42 * 24));
    end

    // Run out of cells in the middle of packets, counting free cells after each
    packet = make_packet(staged[0], 1500);
    expect_drop(packet, DROP_NO_CELL);
    fill_step(packet, 16, "a 1500-byte packet dropped at its 17th cell");
    fill_step(make_packet(staged[1], 64), 15, "a 64-byte packet parked");
    packet = make_packet(staged[2], 1000);
    expect_drop(packet, DROP_NO_CELL);
    fill_step(packet, 15, "a 1000-byte packet dropped at its 16th cell");
    fill_step(make_packet(staged[3], 960), 0, "a 960-byte packet parked in the last 15 cells");
    packet = make_packet(staged[4], 64);
    expect_drop(packet, DROP_NO_CELL);
    fill_step(packet, 0, "a 64-byte packet dropped with no cell");
    expect_counter(COUNTER_DROP_NO_CELL, 3);
    end_checks();
  endtask

  // A flagged arrival restarts a round while four lists are busy and replay_tready is low
  task automatic test_restart();
    flow_rule restarted;
    flow_rule busy[$];
    flow_rule rule;
    bench_packet held;
    bench_packet packet;
    start_test("restart");
    apb_write(REG_MAX_BYTES, 32'd1024);

    // Leave a key DRAINED with a flagged packet still in flight
    note("key drained with a flagged packet held back");
    restarted = directed_rule();
    send(make_packet(restarted, 64));
    wait_upcall(restarted, 2000);
    install_now(restarted, restarted.action, 1'b1);
    held = make_packet(restarted, 64);
    wait_drained_count(restarted, 1, 2000);

    // Four lists busy and stalled
    note("four lists stalled by replay_tready");
    for (int i = 0; i < 4; i++) begin
      rule = directed_rule();
      busy.push_back(rule);
      for (int j = 0; j < 8; j++) begin
        send(make_packet(rule, 128));
      end
    end
    foreach (busy[i]) begin
      wait_upcall(busy[i], 3000);
    end
    wait_miss_idle(2000);
    replay_ready_percent = 0;
    foreach (busy[i]) begin
      install_now(busy[i], busy[i].action, 1'b1);
    end
    wait_cycles(40);

    // Restart the drained key; the round must wait, not drop
    note("flagged arrivals at the drained key");
    send(held);
    send(make_packet(restarted, 64));
    packet = make_packet(restarted, 1500);
    expect_drop(packet, DROP_TOO_LONG);
    send(packet);
    wait_miss_idle(1000);
    wait_cycles(100);
    expect_counter(COUNTER_DROP_TOO_LONG, 1);
    expect_counter(COUNTER_DROP_NO_CELL, 0);
    replay_ready_percent = 100;
    foreach (busy[i]) begin
      wait_active(busy[i], 3000);
    end
    wait_active(restarted, 6000);
    apb_write(REG_MAX_BYTES, 32'd2048);
    end_checks();
  endtask

  // The rule removed after the marker, installs on DRAINED and on no entry, malformed packets
  task automatic test_rule_removed();
    flow_rule rule;
    flow_rule other;
    bench_packet packet;
    action_t first_action;
    start_test("rule_removed");

    // Bring a key to DRAINED with its rule active
    note("key activated");
    rule = directed_rule();
    send(make_packet(rule, 64));
    send(make_packet(rule, 130));
    wait_upcall(rule, 2000);
    install_now(rule, rule.action, 1'b1);
    wait_active(rule, 2000);
    wait_idle(3000);
    model.settle(rule.key);

    // A repeated install on DRAINED is answered at once
    note("install on a DRAINED entry");
    install_now(rule, rule.action, 1'b0);
    wait_idle(3000);
    model.settle(rule.key);

    // The pipeline lost the rule: unflagged misses after the marker
    note("unflagged misses after the marker");
    rule.state = RULE_ABSENT;
    rule.upcall_seen = 1'b0;
    send(make_packet(rule, 100));
    send(make_packet(rule, 64));
    wait_upcall(rule, 2000);

    // Install again with another action; the count starts over
    first_action = rule.action;
    rule.action = first_action ^ 16'h0101;
    install_now(rule, rule.action, 1'b1);
    wait_active(rule, 3000);

    // Install for a key without an entry
    note("install for a key with no entry");
    other = directed_rule();
    install_now(other, other.action, 1'b1);
    send(make_packet(other, 64));
    wait_active(other, 2000);

    // Zero-byte unflagged packets, for a new key and for a parked one
    note("malformed packets");
    other = directed_rule();
    packet = make_packet(other, 0);
    expect_drop(packet, DROP_TOO_LONG);
    send(packet);
    other = directed_rule();
    send(make_packet(other, 64));
    wait_upcall(other, 2000);
    packet = make_packet(other, 0);
    expect_drop(packet, DROP_TOO_LONG);
    send(packet);
    send(make_packet(other, 40));
    wait_miss_idle(1000);
    end_checks();
  endtask

  // Park a key that is never installed and wait until aging frees it, with PARKED_LIMIT at 1. The
  // entry is freed at the first scan at which its age is 2, which comes more than one tick and at
  // most two ticks and a scan pass after its last arrival. Polling and the APB read add to the
  // upper bound, so it has AGING_MARGIN cycles on top of two ticks.
  task automatic age_abandoned(input int tick, input flow_rule drained);
    flow_rule abandoned;
    logic [31:0] aged_parked;
    logic [31:0] aged_drained;
    longint parked_before;
    longint drained_before;
    longint arrived;
    longint freed;
    int cells;
    freed = 0;
    parked_before = model.counters[COUNTER_AGED_PARKED];
    drained_before = model.counters[COUNTER_AGED_DRAINED];

    // Park three packets and take the last arrival
    abandoned = directed_rule();
    for (int i = 0; i < 3; i++) begin
      send(make_packet(abandoned, 200));
    end
    wait_upcall(abandoned, 2000);
    wait_miss_idle(1000);
    arrived = model.entry(abandoned.key).pending[2].arrival_cycle;

    // Poll AGED_PARKED, and AGED_DRAINED when a DRAINED key is to go too
    aged_parked = 32'(parked_before);
    aged_drained = 32'(drained_before);
    while ((aged_parked == 32'(parked_before) || (drained != null && aged_drained == 32'(drained_before)))
           && cycle < arrived + 2 * tick + AGING_MARGIN) begin
      wait_cycles(AGING_POLL);
      apb_read(REG_COUNTERS + 12'(4 * COUNTER_AGED_PARKED), aged_parked);
      if (aged_parked != 32'(parked_before) && freed == 0) begin
        freed = cycle;
      end
      if (drained != null) begin
        apb_read(REG_COUNTERS + 12'(4 * COUNTER_AGED_DRAINED), aged_drained);
      end
    end
    note($sformatf("parked key aged out %0d cycles after its last arrival, ticks of %0d cycles", freed - arrived, tick));
    if (aged_parked != 32'(parked_before + 1)) begin
      bench_error($sformatf("AGED_PARKED reads %0d %0d cycles after the last arrival, expected %0d", aged_parked,
                            cycle - arrived, parked_before + 1));
    end else if (freed <= arrived + tick) begin
      bench_error($sformatf("parked key aged out %0d cycles after its last arrival, within one tick of %0d cycles",
                            freed - arrived, tick));
    end
    if (drained != null && aged_drained != 32'(drained_before + 1)) begin
      bench_error($sformatf("AGED_DRAINED reads %0d, expected %0d", aged_drained, drained_before + 1));
    end
    model.age_out(abandoned.key);
    abandoned.state = RULE_RETIRED;
    if (drained != null) begin
      model.age_out(drained.key);
    end
    read_free_cells(cells);
    if (cells != CELLS) begin
      bench_error($sformatf("FREE_CELLS %0d after the parked key aged, expected %0d", cells, CELLS));
    end
  endtask

  // A flagged packet dropped, the entry aged out, and the count still matching; aging timed against
  // AGE_TICK written in range and written below its range
  task automatic test_aging();
    flow_rule rule;
    bench_packet held;
    bench_packet packet;
    start_test("aging");
    empty_table();
    apb_write(REG_MAX_BYTES, 32'd1024);

    // Marker, a parked flagged packet, a dropped one, and one still in flight
    note("flagged packets with one dropped and one held back");
    rule = directed_rule();
    send(make_packet(rule, 64));
    wait_upcall(rule, 2000);
    install_now(rule, rule.action, 1'b1);
    send(make_packet(rule, 200));
    packet = make_packet(rule, 1500);
    expect_drop(packet, DROP_TOO_LONG);
    send(packet);
    held = make_packet(rule, 64);
    wait_drained_count(rule, 3, 3000);
    wait_idle(3000);
    model.settle(rule.key);

    // Age the DRAINED key and a parked key with short limits
    note("aging with short limits and AGE_TICK 5000");
    write_limit(REG_AGE_TICK, 32'd5000, 32'd5000, "AGE_TICK");
    apb_write(REG_DRAINED_HOLDOFF, 32'd0);
    apb_write(REG_PARKED_LIMIT, 32'd1);
    age_abandoned(5000, rule);

    // A write below 4,096 stores 4,096. Wait one tick of the old value, so that every later tick
    // comes at the new one.
    note("AGE_TICK written below its range");
    write_limit(REG_AGE_TICK, 32'd1024, 32'd4096, "AGE_TICK");
    wait_cycles(5000);
    age_abandoned(4096, null);
    apb_write(REG_AGE_TICK, 32'd4096);
    apb_write(REG_DRAINED_HOLDOFF, 32'd8);
    apb_write(REG_PARKED_LIMIT, 32'd40);

    // The late flagged packet opens a new entry with its count
    note("late flagged packet after aging");
    send(held);
    wait_active(rule, 2000);
    apb_write(REG_MAX_BYTES, 32'd2048);
    end_checks();
  endtask

  // replay_tready low with a round's last beats in the output path, and drained_ready low during installs
  task automatic test_drained_hold();
    flow_rule rule;
    flow_rule waiting[$];
    start_test("drained_hold");

    // Drained must wait for the last replayed beat
    note("replay stalled at the end of a round");
    for (int i = 0; i < 6; i++) begin
      rule = directed_rule();
      case (i % 3)
        0: send(make_packet(rule, 64));
        1: begin
          send(make_packet(rule, 32));
          send(make_packet(rule, 20));
        end
        default: send(make_packet(rule, 96));
      endcase
      if (i >= 3) begin
        send(make_packet(rule, 128));
      end
      wait_upcall(rule, 2000);
      wait_miss_idle(1000);
      replay_ready_percent = 0;
      rule.marker_delay = -1;
      install_now(rule, rule.action, 1'b1);
      wait_cycles(60);
      replay_ready_percent = i % 2 == 0 ? 100 : 40;
      wait_drained_count(rule, 0, 1000);
      send(rule.marker);
      wait_active(rule, 1000);
    end
    replay_ready_percent = 100;

    // Installs go on while drained messages wait
    note("installs with drained_ready low");
    for (int i = 0; i < 7; i++) begin
      rule = directed_rule();
      waiting.push_back(rule);
      send(make_packet(rule, 64));
      send(make_packet(rule, 64));
    end
    foreach (waiting[i]) begin
      wait_upcall(waiting[i], 2000);
    end
    wait_miss_idle(1000);
    drained_ready_percent = 0;
    install_wait_max = 0;
    foreach (waiting[i]) begin
      waiting[i].marker_delay = -1;
      install_now(waiting[i], waiting[i].action, 1'b1);
      wait_cycles(20);
    end
    if (install_wait_max > INSTALL_WAIT_LIMIT) begin
      bench_error($sformatf("an install waited %0d cycles while drained_ready was low", install_wait_max));
    end
    wait_cycles(100);
    drained_ready_percent = 100;
    foreach (waiting[i]) begin
      send(waiting[i].marker);
    end
    foreach (waiting[i]) begin
      wait_active(waiting[i], 4000);
    end
    end_checks();
  endtask

  // Line up a core reset with a long replayed packet and a miss packet in flight
  task automatic line_up_mid_packet();
    model_entry item;
    int waited;
    bit ready;
    waited = 0;
    ready = 1'b0;
    while (!ready) begin
      @(negedge clk);
      waited++;
      if (replay_open && model.known(replay_key)) begin
        item = model.entry(replay_key);
        ready = item.pending.size() > 0 && item.pending[0].length >= 512 && item.replay_beat >= 4
                && miss_packet != null && miss_beat > 0 && miss_beat < miss_packet.beats() - 2;
      end
      if (waited > 4000) begin
        bench_error("no replayed and arriving packets to cut with the reset");
        return;
      end
    end
  endtask

  // A core reset with test_mode high acts at once, because test_mode makes the reset synchronizers
  // transparent. test_mode falls again while rst_n is still low, and the block then runs as before.
  task automatic core_reset_in_test_mode();
    flow_rule rule;
    note("core reset with test_mode high");

    // Start from an idle block whose readies are high
    @(negedge clk);
    if (!miss_tready || !install_ready) begin
      bench_error("miss_tready or install_ready low in an idle block");
    end

    // Assert the reset in test mode and expect every ready and valid low from the first edge
    test_mode = 1'b1;
    rst_n = 1'b0;
    for (int edges = 1; edges <= CORE_RESET_EDGES; edges++) begin
      wait_cycles(1);
      if (miss_tready || install_ready || replay_tvalid || upcall_tvalid || drained_valid) begin
        bench_error($sformatf("a ready or valid is high %0d edges into a core reset in test mode", edges));
      end
    end

    // Leave test mode in reset, then release as usual
    wait_cycles(4);
    test_mode = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    while (!miss_tready) begin
      @(negedge clk);
    end
    note("initialized after the reset in test mode");
    apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after the core reset in test mode");
    apb_write(REG_STATUS, 32'h1);

    // Park, install and replay a key again
    rule = directed_rule();
    send(make_packet(rule, 200));
    send(make_packet(rule, 64));
    wait_upcall(rule, 2000);
    install_now(rule, rule.action, 1'b1);
    wait_active(rule, 2000);
    end_checks();
  endtask

  // Core reset alone in mid-traffic, then accesses in the first cycle after it, and a core reset in
  // test mode
  task automatic test_core_reset();
    flow_rule rule;
    flow_rule installed;
    logic [31:0] data;
    bit error;
    bit apb_done;
    start_test("core_reset");
    apb_write(REG_MAX_BYTES, 32'd3000);
    apb_expect(REG_MAX_BYTES, 32'h3FFF, 32'd3000, "MAX_BYTES");

    // Traffic on every port
    note("traffic before the reset");
    background_traffic();
    wait_cycles(500);
    drained_ready_percent = 30;
    upcall_ready_percent = 50;
    line_up_mid_packet();

    // Reset in mid-packet with every port offering a transfer
    note($sformatf("core reset with replay at beat %0d and a miss packet at beat %0d",
                   model.known(replay_key) ? model.entry(replay_key).replay_beat : 0, miss_beat));
    traffic_on = 1'b0;
    installs_on = 1'b0;
    miss_gap_percent = 0;
    replay_ready_percent = 100;
    upcall_ready_percent = 100;
    drained_ready_percent = 100;
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_EDGES + 2);
    installed = directed_rule();
    request_install(installed, installed.action, 1'b1);

    // An APB access while the core is in reset ends with pslverr
    apb_done = 1'b0;
    fork
      begin
        #15;
        apb_access(1'b0, REG_STATUS, 32'h0, data, error);
        if (!error) begin
          bench_error("APB access during the core reset completed without pslverr");
        end
        apb_done = 1'b1;
      end
    join_none
    wait_cycles(100);
    while (!apb_done) begin
      @(negedge clk);
    end

    // Release, with a miss beat, an install and an APB access waiting
    rst_n = 1'b1;
    note("core reset released");
    apb_access(1'b0, REG_STATUS, 32'h0, data, error);
    if (!error && data[0] != 1'b1) begin
      bench_error("STATUS.core_reset not set after the core reset");
    end
    while (!miss_tready) begin
      @(negedge clk);
    end
    note("initialized again");
    apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after the core reset");
    apb_expect(REG_MAX_BYTES, 32'h3FFF, 32'd2048, "MAX_BYTES after the core reset");
    apb_write(REG_STATUS, 32'h1);
    apb_expect(REG_STATUS, 32'h1, 32'h0, "STATUS.core_reset after clearing");
    wait_active(installed, 2000);

    // Traffic again on new keys
    note("traffic after the reset");
    background_traffic();
    wait_cycles(600);

    // Reset between packets; a new packet waits in the first cycle after it
    note("second core reset between packets");
    traffic_on = 1'b0;
    installs_on = 1'b0;
    wait_miss_idle(3000);
    replay_ready_percent = 100;
    upcall_ready_percent = 100;
    drained_ready_percent = 100;
    miss_gap_percent = 0;
    rst_n = 1'b0;
    wait_cycles(20);
    rule = directed_rule();
    installed = directed_rule();
    send(make_packet(rule, 150));
    request_install(installed, installed.action, 1'b1);
    wait_cycles(2);
    rst_n = 1'b1;
    apb_access(1'b0, REG_ID, 32'h0, data, error);
    if (!error && data != ID_VALUE) begin
      bench_error($sformatf("ID reads %h right after the core reset", data));
    end
    wait_upcall(rule, 3000);
    wait_active(installed, 3000);
    end_checks();
    core_reset_in_test_mode();
  endtask

  // Write a register and read back what it stores
  task automatic write_limit(input logic [11:0] address, input logic [31:0] written, input logic [31:0] stored,
                             input string what);
    apb_write(address, written);
    apb_expect(address, 32'hFFFF_FFFF, stored, $sformatf("%s written with %h", what, written));
  endtask

  // Every register clamp and field width, then the reset values again
  task automatic register_limits();
    note("register clamps");

    // Clamp both age limits at 62 and drop the bits above them
    write_limit(REG_DRAINED_HOLDOFF, 32'd63, 32'd62, "DRAINED_HOLDOFF");
    write_limit(REG_DRAINED_HOLDOFF, 32'd62, 32'd62, "DRAINED_HOLDOFF");
    write_limit(REG_DRAINED_HOLDOFF, 32'd0, 32'd0, "DRAINED_HOLDOFF");
    write_limit(REG_DRAINED_HOLDOFF, 32'hFFFF_FFD5, 32'd21, "DRAINED_HOLDOFF");
    write_limit(REG_DRAINED_HOLDOFF, 32'hFFFF_FFFF, 32'd62, "DRAINED_HOLDOFF");
    write_limit(REG_PARKED_LIMIT, 32'd63, 32'd62, "PARKED_LIMIT");
    write_limit(REG_PARKED_LIMIT, 32'd61, 32'd61, "PARKED_LIMIT");
    write_limit(REG_PARKED_LIMIT, 32'hFFFF_FFEA, 32'd42, "PARKED_LIMIT");
    write_limit(REG_PARKED_LIMIT, 32'hFFFF_FFFF, 32'd62, "PARKED_LIMIT");

    // Raise MAX_BYTES to 64 and AGE_TICK to 4096 from below
    write_limit(REG_MAX_BYTES, 32'd63, 32'd64, "MAX_BYTES");
    write_limit(REG_MAX_BYTES, 32'd0, 32'd64, "MAX_BYTES");
    write_limit(REG_MAX_BYTES, 32'd64, 32'd64, "MAX_BYTES");
    write_limit(REG_MAX_BYTES, 32'hFFFF_FFFF, 32'd16383, "MAX_BYTES");
    write_limit(REG_MAX_BYTES, 32'hFFFF_C0AB, 32'd171, "MAX_BYTES");
    write_limit(REG_AGE_TICK, 32'd4095, 32'd4096, "AGE_TICK");
    write_limit(REG_AGE_TICK, 32'd0, 32'd4096, "AGE_TICK");
    write_limit(REG_AGE_TICK, 32'd4097, 32'd4097, "AGE_TICK");
    write_limit(REG_AGE_TICK, 32'hFFFF_FFFF, 32'hFF_FFFF, "AGE_TICK");

    // Keep one bit of CONTROL and ignore writes to read-only registers
    write_limit(REG_CONTROL, 32'hFFFF_FFFE, 32'd0, "CONTROL");
    write_limit(REG_CONTROL, 32'hFFFF_FFFF, 32'd1, "CONTROL");
    write_limit(REG_ID, 32'h0, ID_VALUE, "ID");
    write_limit(REG_FREE_CELLS, 32'h0, 32'(CELLS), "FREE_CELLS");
    write_limit(REG_STATUS, 32'hFFFF_FFFE, 32'd2, "STATUS");

    // Restore the reset values
    apb_write(REG_DRAINED_HOLDOFF, 32'd8);
    apb_write(REG_PARKED_LIMIT, 32'd40);
    apb_write(REG_MAX_BYTES, 32'd2048);
    apb_write(REG_AGE_TICK, 32'd4096);
  endtask

  // Pulse the APB reset with the bus idle, and start the next access in the first cycle after it
  task automatic apb_reset_pulse();
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (6) begin
      @(negedge apb_pclk);
    end
    apb_presetn = 1'b1;
  endtask

  // A counter cleared by the last access before an APB reset keeps counting through the reset, so
  // the core must not take the request left by the reset as a second access. Two passes put the
  // clear at an odd and at an even access after an APB reset.
  task automatic counter_across_apb_reset();
    flow_rule rule;
    bench_packet packet;
    logic [31:0] data;
    bit error;
    note("counter cleared just before an APB reset");
    apb_reset_pulse();
    for (int pass = 0; pass < 2; pass++) begin
      // Clear DROP_TOO_LONG, then count malformed packets in it
      apb_access(1'b1, REG_COUNTERS + 12'(4 * COUNTER_DROP_TOO_LONG), 32'h0, data, error, pass == 0);
      if (error) begin
        bench_error("counter clear answered with pslverr");
      end
      model.counters[COUNTER_DROP_TOO_LONG] = 0;
      for (int i = 0; i <= pass + 1; i++) begin
        rule = directed_rule();
        packet = make_packet(rule, 0);
        expect_drop(packet, DROP_TOO_LONG);
        send(packet);
      end
      wait_miss_idle(1000);
      wait_cycles(40);

      // Reset the APB side and read the counter in the first access after it
      apb_reset_pulse();
      apb_access(1'b0, REG_COUNTERS + 12'(4 * COUNTER_DROP_TOO_LONG), 32'h0, data, error, 1'b1);
      if (error || data != 32'(model.counters[COUNTER_DROP_TOO_LONG])) begin
        bench_error($sformatf("DROP_TOO_LONG reads %0d (pslverr %0d) after an APB reset, expected %0d", data, error,
                              model.counters[COUNTER_DROP_TOO_LONG]));
      end
    end
  endtask

  // APB reset alone in mid-traffic and mid-access, then an access in its first cycle, the register
  // clamps, and a counter cleared just before an APB reset
  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    start_test("apb_reset");
    apb_write(REG_MAX_BYTES, 32'd3000);
    background_traffic();
    wait_cycles(300);
    for (int i = 0; i < 4; i++) begin
      apb_read(REG_COUNTERS + 12'(4 * COUNTER_REPLAYED), data);
    end

    // Reset the APB side in the access phase of a read, holding the access through it
    note("APB reset during an access");
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_FREE_CELLS;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (6) begin
      @(negedge apb_pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge apb_pclk);

    // The first access starts in the first cycle after the reset
    apb_presetn = 1'b1;
    note("APB reset released");
    apb_access(1'b0, REG_ID, 32'h0, data, error, 1'b1);
    if (error || data != ID_VALUE) begin
      bench_error($sformatf("first access after the APB reset: ID %h, pslverr %0d", data, error));
    end
    apb_expect(REG_MAX_BYTES, 32'h3FFF, 32'd3000, "MAX_BYTES after the APB reset");
    apb_access(1'b0, 12'h100, 32'h0, data, error);
    if (!error) begin
      bench_error("unmapped address answered without pslverr");
    end
    apb_write(REG_MAX_BYTES, 32'd2048);
    apb_expect(REG_MAX_BYTES, 32'h3FFF, 32'd2048, "MAX_BYTES written after the APB reset");
    wait_cycles(300);
    end_checks();
    register_limits();
    counter_across_apb_reset();
    end_checks();
  endtask

  // Install of a parked key timed at a packet's last beat: taken delay cycles after that beat, with
  // an unflagged packet of the key right behind it when follow is set
  task automatic install_after_last_beat(input int length, input int delay, input bit follow);
    flow_rule rule;
    bench_packet packet;
    int target;
    int cells;
    rule = directed_rule();
    if (follow) begin
      note($sformatf("install %0d cycles after the last beat of a %0d-byte packet, one more packet behind it", delay,
                     length));
    end else begin
      note($sformatf("install %0d cycles after the last beat of a %0d-byte packet", delay, length));
    end

    // Park two packets and wait for the upcall
    send(make_packet(rule, 64));
    send(make_packet(rule, 100));
    wait_upcall(rule, 2000);
    wait_miss_idle(1000);
    wait_cycles(20);

    // The packet that times the install, sent before the pipeline knows of the rule
    packet = make_packet(rule, length);
    send(packet);
    if (follow) begin
      send(make_packet(rule, 96));
    end
    target = install_handshakes + install_queue.size() + 1;
    request_install_after(rule, packet, delay);
    wait_install_taken(target, 500);
    if (packet.arrival_cycle == 0 || rule.install_cycle - packet.arrival_cycle != delay) begin
      bench_error($sformatf("install taken at cycle %0d, last beat at %0d, expected %0d cycles apart", rule.install_cycle,
                            packet.arrival_cycle, delay));
    end

    // The marker goes at the install; two flagged packets follow it
    send(make_packet(rule, 64));
    send(make_packet(rule, 130));
    wait_active(rule, 3000);
    wait_idle(3000);
    if (model.pending(rule.key) != 0) begin
      bench_error($sformatf("key %0d: %0d packets left after its round", rule.index, model.pending(rule.key)));
    end
    read_free_cells(cells);
    if (cells != CELLS) begin
      bench_error($sformatf("FREE_CELLS %0d after the round, expected %0d", cells, CELLS));
    end
    expect_counter(COUNTER_REPLAYED, model.counters[COUNTER_REPLAYED]);
    expect_counter(COUNTER_DRAINED, model.counters[COUNTER_DRAINED]);
  endtask

  // Installs taken zero, one and two cycles after the last beat of a packet of their key
  task automatic test_install_timing();
    int lengths[3] = '{32, 64, 200};
    start_test("install_timing");
    for (int delay = 0; delay <= 2; delay++) begin
      foreach (lengths[i]) begin
        install_after_last_beat(lengths[i], delay, 1'b0);
        install_after_last_beat(lengths[i], delay, 1'b1);
      end
    end
    end_checks();
  endtask

  // Two unused sets of equal parity, as a key's two sets always are
  task automatic unused_set_pair(output logic [7:0] set0, output logic [7:0] set1);
    set0 = 8'($urandom);
    set1 = 8'($urandom);
    while (set_in_use(set0) || set_in_use(set1) || set0 == set1 || ^set0 != ^set1) begin
      set0 = 8'($urandom);
      set1 = 8'($urandom);
    end
  endtask

  // Park one 64-byte packet on each of count new keys of the given sets, waiting for their upcalls
  task automatic park_keys_at(input logic [7:0] set0, input logic [7:0] set1, input int count,
                              ref flow_rule parked[$]);
    flow_rule rule;
    for (int i = 0; i < count; i++) begin
      rule = rule_with_sets(set0, set1);
      parked.push_back(rule);
      wait_upcall_room(4);
      send(make_packet(rule, 64));
    end
    foreach (parked[i]) begin
      wait_upcall(parked[i], 3000);
    end
  endtask

  // A rule that the pipeline still holds as pending for a key that has no entry, as after an
  // ignored install or an aged entry; its next packets are flagged
  function automatic flow_rule pending_rule_at(logic [7:0] set0, logic [7:0] set1);
    flow_rule rule;
    rule = rule_with_sets(set0, set1);
    rule.state = RULE_PENDING;
    rule.last_number = 11'($urandom_range(200, 1));
    return rule;
  endfunction

  // Send one packet and check every drop counter and FLAGGED_ARRIVALS against the model
  task automatic drop_step(input bench_packet packet, input string what);
    note(what);
    send(packet);
    wait_miss_idle(2000);
    wait_cycles(60);
    expect_counter(COUNTER_DROP_NO_CELL, model.counters[COUNTER_DROP_NO_CELL]);
    expect_counter(COUNTER_DROP_TOO_LONG, model.counters[COUNTER_DROP_TOO_LONG]);
    expect_counter(COUNTER_DROP_TABLE_FULL, model.counters[COUNTER_DROP_TABLE_FULL]);
    expect_counter(COUNTER_DROP_STAGING_FULL, model.counters[COUNTER_DROP_STAGING_FULL]);
    expect_counter(COUNTER_FLAGGED, model.counters[COUNTER_FLAGGED]);
  endtask

  // Packets of new keys at a full set pair: each drop is counted once, under the receiver's reason
  // when the receiver dropped the packet
  task automatic test_drop_once();
    flow_rule table_keys[$];
    flow_rule rule;
    flow_rule filler;
    bench_packet packet;
    logic [7:0] set0;
    logic [7:0] set1;
    int cells;
    start_test("drop_once");
    empty_table();

    // Fill both ways and the CAM at one set pair
    unused_set_pair(set0, set1);
    note($sformatf("filling sets %h and %h and %0d CAM entries", set0, set1, CAM_ENTRIES));
    park_keys_at(set0, set1, CAM_ENTRIES + 2, table_keys);

    // Live unflagged packet and flagged marker of new keys
    packet = make_packet(rule_with_sets(set0, set1), 64);
    expect_table_full(packet);
    drop_step(packet, "unflagged packet of a new key with the table full");
    rule = pending_rule_at(set0, set1);
    packet = make_marker(rule);
    expect_table_full(packet);
    drop_step(packet, "marker of a new key with the table full");
    rule.state = RULE_RETIRED;

    // A flagged packet too long for MAX_BYTES
    apb_write(REG_MAX_BYTES, 32'd64);
    rule = pending_rule_at(set0, set1);
    packet = make_packet(rule, 200);
    expect_drop(packet, DROP_TOO_LONG);
    expect_table_full(packet);
    drop_step(packet, "flagged packet dropped as too long that finds the table full");
    rule.state = RULE_RETIRED;
    apb_write(REG_MAX_BYTES, 32'd2048);

    // Take every free cell with parked 1500-byte packets of one key, then the rest exactly
    note("buffer filled");
    filler = directed_rule();
    for (int i = 0; i < 42; i++) begin
      send(make_packet(filler, 1500));
    end
    wait_miss_idle(4000);
    wait_cycles(40);
    read_free_cells(cells);
    if (cells < 1 || cells > 32) begin
      bench_error($sformatf("FREE_CELLS %0d after parking 42 packets of 24 cells", cells));
    end else begin
      fill_step(make_packet(filler, 64 * cells), 0, "the last free cells parked");
    end

    // A flagged packet that finds no cell and then the table full
    rule = pending_rule_at(set0, set1);
    packet = make_packet(rule, 64);
    expect_drop(packet, DROP_NO_CELL);
    expect_table_full(packet);
    drop_step(packet, "flagged packet dropped for want of a cell that finds the table full");
    rule.state = RULE_RETIRED;

    // Replay what is parked; no drained message may come for the dropped keys
    drain_parked();
    wait_idle(12000);
    end_checks();
  endtask

  // Keep back-to-back packets of the stream keys, in turn, on the miss port while streaming is set
  bit streaming;
  longint stream_beats;
  longint stream_cycles;

  task automatic keep_streaming(input flow_rule keys[$], input int length = 64);
    int next;
    next = 0;
    stream_beats = 0;
    stream_cycles = 0;
    while (streaming) begin
      @(negedge clk);
      while (miss_queue.size() < 3) begin
        send(make_packet(keys[next], length));
        next = (next + 1) % keys.size();
      end
      stream_cycles++;
      if (miss_tvalid && miss_tready) begin
        stream_beats++;
      end
    end
  endtask

  // Park a key that is never installed, then stream packets of other keys until aging frees it.
  // With PARKED_LIMIT 1 the free comes more than one tick after its last arrival, and within two
  // ticks and a pass of the scan under traffic, with one poll and an APB read on top.
  task automatic age_under_stream(input flow_rule keys[$], input int tick);
    flow_rule abandoned;
    logic [31:0] aged;
    longint aged_before;
    longint arrived;
    longint bound;
    longint freed;
    aged_before = model.counters[COUNTER_AGED_PARKED];
    freed = 0;

    abandoned = directed_rule();
    for (int i = 0; i < 3; i++) begin
      send(make_packet(abandoned, 200));
    end
    wait_upcall(abandoned, 2000);
    wait_miss_idle(1000);
    arrived = model.entry(abandoned.key).pending[2].arrival_cycle;
    bound = arrived + 2 * tick + SCAN_PASS_BOUND + AGING_POLL + 100;
    if (watchdog_deadline < bound + 20000) begin
      watchdog_deadline = bound + 20000;
    end

    // Stream until AGED_PARKED moves or the bound passes
    streaming = 1'b1;
    fork
      keep_streaming(keys);
    join_none
    aged = 32'(aged_before);
    while (aged == 32'(aged_before) && cycle < bound) begin
      wait_cycles(AGING_POLL);
      apb_read(REG_COUNTERS + 12'(4 * COUNTER_AGED_PARKED), aged);
    end
    freed = aged != 32'(aged_before) ? cycle : 0;
    streaming = 1'b0;
    wait_miss_idle(2000);
    note($sformatf("stream of %0d keys: %0d miss beats in %0d cycles", keys.size(), stream_beats, stream_cycles));

    if (freed == 0) begin
      bench_error($sformatf("parked key not aged out within %0d cycles of its last arrival while misses streamed",
                            bound - arrived));

      // Let the idle scan free it, so that the model stays in step
      while (aged == 32'(aged_before) && cycle < bound + 2 * tick) begin
        wait_cycles(AGING_POLL);
        apb_read(REG_COUNTERS + 12'(4 * COUNTER_AGED_PARKED), aged);
      end
    end else begin
      note($sformatf("parked key aged out %0d cycles after its last arrival while misses streamed", freed - arrived));
      if (freed <= arrived + tick) begin
        bench_error($sformatf("parked key aged out %0d cycles after its last arrival, within one tick", freed - arrived));
      end
    end
    if (aged == 32'(aged_before + 1)) begin
      model.age_out(abandoned.key);
      abandoned.state = RULE_RETIRED;
    end else begin
      bench_error($sformatf("AGED_PARKED reads %0d, expected %0d", aged, aged_before + 1));
    end
  endtask

  // Install a parked key without a rule in the pipeline, so that its packets stay unflagged and
  // join its rounds
  task automatic install_plain(input flow_rule rule);
    install_now(rule, rule.action, 1'b0);
  endtask

  // The aging scan goes on while misses stream: into one entry, and spread over entries that all
  // sit in way 0
  task automatic test_scan_progress();
    flow_rule keys[$];
    flow_rule blockers[$];
    flow_rule rule;
    logic [7:0] full_set0;
    logic [7:0] full_set1;
    logic [7:0] set0;
    logic [7:0] set1;
    start_test("scan_progress");
    empty_table();
    write_limit(REG_AGE_TICK, 32'd4096, 32'd4096, "AGE_TICK");
    apb_write(REG_DRAINED_HOLDOFF, 32'd62);

    // One key replaying while its packets keep coming
    note("aging while 64-byte packets of one key stream back to back");
    rule = directed_rule();
    send(make_packet(rule, 64));
    wait_upcall(rule, 2000);
    install_plain(rule);
    wait_idle(2000);
    keys.push_back(rule);
    apb_write(REG_PARKED_LIMIT, 32'd1);
    age_under_stream(keys, 4096);
    apb_write(REG_PARKED_LIMIT, 32'd40);
    wait_idle(4000);
    expect_free_cells("after the stream into one entry");

    // Fill way 0 at one set, so that keys at that set go to way 1, and take way 1 at four more
    // sets with them; four stream keys at those way-1 sets then go to way 0
    note("aging while packets of four keys in way 0 stream back to back");
    keys.delete();
    unused_set_pair(full_set0, full_set1);
    park_keys_at(full_set0, full_set1, 2, blockers);
    for (int i = 0; i < 4; i++) begin
      set0 = 8'($urandom);
      set1 = 8'($urandom);
      while (set_in_use(set0) || set_in_use(set1) || set0 == set1 || ^set0 != ^full_set0 || ^set1 != ^full_set0) begin
        set0 = 8'($urandom);
        set1 = 8'($urandom);
      end
      park_keys_at(full_set0, set1, 1, blockers);
      park_keys_at(set0, set1, 1, keys);
    end
    foreach (blockers[i]) begin
      install_plain(blockers[i]);
    end
    foreach (keys[i]) begin
      install_plain(keys[i]);
    end
    wait_idle(4000);
    apb_write(REG_PARKED_LIMIT, 32'd1);
    age_under_stream(keys, 4096);
    apb_write(REG_PARKED_LIMIT, 32'd40);
    wait_idle(4000);
    expect_free_cells("after the stream into four entries");

    // Free the installed keys, which have been DRAINED for longer than the usual hold-off
    wait_idle(4000);
    age_out_all();
    end_checks();
  endtask

  // Keys in the overflow CAM: merges one and two cycles apart, new keys back to back, a queued
  // round, and an entry freed by aging and taken again by its key
  task automatic test_cam();
    flow_rule ways[$];
    flow_rule cam[$];
    flow_rule busy[$];
    flow_rule first;
    flow_rule second;
    flow_rule aged_key;
    bench_packet packet;
    logic [7:0] set0;
    logic [7:0] set1;
    logic [31:0] aged;
    longint aged_before;
    longint deadline;
    int parked_before;
    int cells;
    start_test("cam");
    empty_table();
    unused_set_pair(set0, set1);
    note($sformatf("both ways filled at sets %h and %h", set0, set1));
    park_keys_at(set0, set1, 2, ways);

    // A new key's own second packet two cycles, then one cycle, after its first
    note("new CAM keys with their second packet two cycles and one cycle later");
    for (int i = 0; i < 2; i++) begin
      first = rule_with_sets(set0, set1);
      cam.push_back(first);
      wait_upcall_room(3);
      wait_miss_idle(1000);
      wait_cycles(8);
      send(make_packet(first, 64));
      send(make_packet(first, i == 0 ? 64 : 32));
    end

    // Two new keys two cycles, then one cycle, apart
    note("two new CAM keys two cycles apart, then one cycle apart");
    for (int i = 0; i < 2; i++) begin
      first = rule_with_sets(set0, set1);
      second = rule_with_sets(set0, set1);
      cam.push_back(first);
      cam.push_back(second);
      wait_upcall_room(2);
      wait_miss_idle(1000);
      wait_cycles(8);
      send(make_packet(first, 64));
      send(make_packet(second, i == 0 ? 64 : 32));
    end
    foreach (cam[i]) begin
      wait_upcall(cam[i], 2000);
    end

    // Back-to-back packets of a key in the CAM, then two one cycle apart
    note("back-to-back packets of a key in the CAM");
    for (int i = 0; i < 8; i++) begin
      send(make_packet(cam[0], 64));
    end
    send(make_packet(cam[0], 64));
    send(make_packet(cam[0], 32));
    wait_miss_idle(1000);

    // The last two CAM entries one cycle apart, then a key with no room
    note($sformatf("CAM filled to %0d entries, then one key more", CAM_ENTRIES));
    first = rule_with_sets(set0, set1);
    second = rule_with_sets(set0, set1);
    cam.push_back(first);
    cam.push_back(second);
    wait_upcall_room(2);
    send(make_packet(first, 64));
    send(make_packet(second, 32));
    wait_upcall(first, 2000);
    wait_upcall(second, 2000);
    packet = make_packet(rule_with_sets(set0, set1), 64);
    expect_drop(packet, DROP_TABLE_FULL);
    send(packet);
    wait_miss_idle(1000);
    wait_cycles(40);
    expect_counter(COUNTER_DROP_TABLE_FULL, model.counters[COUNTER_DROP_TABLE_FULL]);
    expect_counter(COUNTER_UPCALLS, model.counters[COUNTER_UPCALLS]);
    expect_counter(COUNTER_PARKED, model.counters[COUNTER_PARKED]);

    // Install one key of a pair that came one cycle apart; its partner stays parked
    note("install of one CAM key of a pair");
    parked_before = model.pending(cam[5].key);
    install_now(cam[4], cam[4].action, 1'b1);
    wait_active(cam[4], 3000);
    wait_idle(3000);
    if (model.phase(cam[5].key) != PHASE_PARKED || model.pending(cam[5].key) != parked_before) begin
      bench_error("the other CAM key of the pair left PARKED");
    end

    // A CAM key installed while four lists are held by replay_tready waits QUEUED
    note("CAM key installed while four lists are stalled");
    for (int i = 0; i < 4; i++) begin
      busy.push_back(directed_rule());
      for (int j = 0; j < 6; j++) begin
        send(make_packet(busy[i], 128));
      end
    end
    foreach (busy[i]) begin
      wait_upcall(busy[i], 3000);
    end
    wait_miss_idle(2000);
    replay_ready_percent = 0;
    foreach (busy[i]) begin
      install_now(busy[i], busy[i].action, 1'b1);
    end
    wait_cycles(40);
    install_now(cam[1], cam[1].action, 1'b1);
    send(make_packet(cam[1], 64));
    wait_cycles(60);
    replay_ready_percent = 100;
    foreach (busy[i]) begin
      wait_active(busy[i], 3000);
    end
    wait_active(cam[1], 3000);

    // Install every parked key but one CAM key, and let aging free that one
    note("CAM entry freed by aging");
    aged_key = cam[3];
    foreach (model.entries[i]) begin
      flow_rule rule;
      rule = rule_for(model.entries[i].key);
      if (model.entries[i].phase == PHASE_PARKED && rule != aged_key) begin
        install_now(rule, rule.action, 1'b1);
        wait_active(rule, 3000);
      end
    end
    wait_idle(3000);
    aged_before = model.counters[COUNTER_AGED_PARKED];
    apb_write(REG_PARKED_LIMIT, 32'd1);
    deadline = cycle + 2 * 4096 + AGING_MARGIN;
    aged = 32'(aged_before);
    while (aged == 32'(aged_before) && cycle < deadline) begin
      wait_cycles(AGING_POLL);
      apb_read(REG_COUNTERS + 12'(4 * COUNTER_AGED_PARKED), aged);
    end
    apb_write(REG_PARKED_LIMIT, 32'd40);
    if (aged != 32'(aged_before + 1)) begin
      bench_error($sformatf("AGED_PARKED reads %0d, expected %0d", aged, aged_before + 1));
    end else begin
      model.age_out(aged_key.key);
    end
    read_free_cells(cells);
    if (cells != CELLS) begin
      bench_error($sformatf("FREE_CELLS %0d after the CAM entry aged, expected %0d", cells, CELLS));
    end

    // The same key at once: a new entry in the freed CAM entry, with an upcall
    note("the aged CAM key comes back");
    aged_key.upcall_seen = 1'b0;
    for (int i = 0; i < 6; i++) begin
      send(make_packet(aged_key, 64));
    end
    wait_upcall(aged_key, 2000);
    wait_miss_idle(1000);
    install_now(aged_key, aged_key.action, 1'b1);
    wait_active(aged_key, 3000);
    end_checks();
  endtask

  // Keys that all sit in one way: a pair of keys fills the other way at a shared set, and each key
  // takes a set of its own in the way left
  task automatic keys_in_way(input bit way, input int count, ref flow_rule keys[$], ref flow_rule blockers[$]);
    logic [7:0] shared0;
    logic [7:0] shared1;
    logic [7:0] own;
    unused_set_pair(shared0, shared1);
    park_keys_at(shared0, shared1, 2, blockers);
    for (int i = 0; i < count; i++) begin
      own = 8'($urandom);
      while (set_in_use(own) || ^own != ^shared0) begin
        own = 8'($urandom);
      end
      if (way) begin
        park_keys_at(shared0, own, 1, keys);
      end else begin
        park_keys_at(own, shared1, 1, keys);
      end
    end
  endtask

  // One-beat packets in turn over keys, one lookup a cycle where the lookup takes them
  task automatic one_beat_stream(input flow_rule keys[$], input int rounds);
    for (int r = 0; r < rounds; r++) begin
      foreach (keys[i]) begin
        send(make_packet(keys[i], $urandom_range(32, 1)));
      end
    end
    wait_miss_idle(4000);
  endtask

  // One-beat packets of many keys in one way, so that the write buffer of that way's state macro
  // fills with words of different sets, and lookups of those sets meet their buffered words
  task automatic test_write_buffer();
    flow_rule way0_keys[$];
    flow_rule way1_keys[$];
    flow_rule mixed[$];
    flow_rule blockers[$];
    start_test("write_buffer");
    note("eight keys in each way, each at a set of its own");
    keys_in_way(1'b0, 8, way0_keys, blockers);
    keys_in_way(1'b1, 8, way1_keys, blockers);
    wait_idle(4000);

    note("one-beat packets of the way-0 keys in turn");
    one_beat_stream(way0_keys, 8);
    note("one-beat packets of the way-1 keys in turn");
    one_beat_stream(way1_keys, 8);
    note("one-beat packets of keys of both ways in turn");
    foreach (way0_keys[i]) begin
      mixed.push_back(way0_keys[i]);
      mixed.push_back(way1_keys[i]);
    end
    one_beat_stream(mixed, 6);
    expect_counter(COUNTER_PARKED, model.counters[COUNTER_PARKED]);
    expect_counter(COUNTER_UPCALLS, model.counters[COUNTER_UPCALLS]);

    // Every packet comes back in order
    drain_parked();
    wait_idle(12000);
    end_checks();
  endtask

  // New keys whose upcall copies queue up behind each other, the last one installed as soon as its
  // lookup has issued, and back-to-back packets of a parked key right behind it, which take the cells
  // that the round frees. Every upcall must still carry its own packet's bytes, also with the upcall
  // port stalled while the round runs.
  task automatic test_upcall_reuse();
    flow_rule stream;
    flow_rule latest;
    bench_packet packet;
    int earlier_keys[3] = '{7, 5, 3};
    int lengths[2] = '{128, 100};
    start_test("upcall_reuse");
    stream = directed_rule();
    send(make_packet(stream, 64));
    wait_upcall(stream, 2000);
    wait_miss_idle(1000);
    foreach (earlier_keys[e]) begin
      foreach (lengths[i]) begin
        for (int stall = 0; stall < 2; stall++) begin
          note($sformatf("%0d new keys, then a %0d-byte packet of a new key installed %0d cycles after its last beat",
                         earlier_keys[e], lengths[i], UPCALL_INSTALL_DELAY));
          if (stall) begin
            note("upcall port stalled until the round ends");
          end
          wait_upcall_room(1);
          upcall_ready_percent = stall ? 0 : 100;
          for (int k = 0; k < earlier_keys[e]; k++) begin
            send(make_packet(directed_rule(), 128));
          end
          latest = directed_rule();
          packet = make_packet(latest, lengths[i]);
          send(packet);
          request_install_after(latest, packet, UPCALL_INSTALL_DELAY);
          for (int k = 0; k < 24; k++) begin
            send(make_packet(stream, 64));
          end
          wait_active(latest, 3000);
          upcall_ready_percent = 100;
          wait_miss_idle(2000);
        end
      end
    end
    end_checks();
  endtask

  // Reset the core of an idle block, so that the allocator starts its bank choice from its reset state
  task automatic restart_core();
    note("core reset");
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    while (!miss_tready) begin
      @(negedge clk);
    end
    apb_write(REG_STATUS, 32'h1);
  endtask

  // Wait until FREE_CELLS reads at least the given count
  task automatic wait_free_cells(input int target, input int limit);
    int cells;
    int waited;
    read_free_cells(cells);
    waited = 0;
    while (cells < target && waited < limit) begin
      wait_cycles(32);
      waited += 32;
      read_free_cells(cells);
    end
    if (cells < target) begin
      bench_error($sformatf("FREE_CELLS %0d after %0d cycles, expected at least %0d", cells, waited, target));
    end
  endtask

  // Park beats that enter one channel in every cycle. After a core reset the allocator takes cells
  // from the four descriptor banks in turn, so back-to-back 64-byte packets of two keys, two of each
  // in turn, fill the banks of one channel with the first key's cells and those of the other channel
  // with the second key's. The first key is replayed, and 256-byte packets of a parked key then
  // stream into the cells that its round frees, all in one channel. New keys open in the stream while
  // the round still reads the channel, so beats meet replay reads and wait at the bank ports, and
  // replay_tready then falls while the stream goes on at full rate and more new keys open in it.
  // Every upcall must come within HELD_UPCALL_LIMIT cycles of its packet's last beat.
  task automatic test_held_beat();
    flow_rule first;
    flow_rule second;
    flow_rule stream;
    flow_rule opened[$];
    bench_packet sent[$];
    flow_rule keys[$];
    longint stopped;
    longint latency;
    longint worst;
    int cells;
    start_test("held_beat");
    restart_core();

    note("two keys filling the banks of one channel each");
    first = directed_rule();
    second = directed_rule();
    for (int i = 0; i < 255; i++) begin
      send(make_packet(first, 64));
      send(make_packet(first, 64));
      send(make_packet(second, 64));
      send(make_packet(second, 64));
    end
    wait_miss_idle(4000);
    wait_cycles(40);
    read_free_cells(cells);
    note($sformatf("%0d free cells after filling", cells));

    install_now(first, first.action, 1'b1);
    wait_free_cells(HELD_FREE_CELLS, 3000);
    stream = directed_rule();
    keys.push_back(stream);
    send(make_packet(stream, 64));
    wait_upcall(stream, 2000);
    worst = 0;
    for (int round = 0; round < 2; round++) begin
      wait_free_cells(HELD_FREE_CELLS, 3000);
      note($sformatf("stream into the freed channel and %0d new keys, then replay_tready low", STAGING_SLOTS));
      wait_upcall_room(1);
      opened.delete();
      sent.delete();

      // Stream at half rate while the round reads at full rate, because every cell and descriptor
      // access then falls in two of the four descriptor banks and full rate would empty the prefetch
      // of free cells. Send the new keys at full rate, with half the replay rate in the first round
      // and the full rate in the second.
      miss_gap_percent = 50;
      streaming = 1'b1;
      fork
        keep_streaming(keys, 256);
      join_none
      wait_cycles(40);
      miss_gap_percent = 0;
      replay_ready_percent = round == 0 ? 50 : 100;
      for (int k = 0; k < STAGING_SLOTS; k++) begin
        opened.push_back(directed_rule());
        sent.push_back(make_packet(opened[k], 128));
        send(sent[k]);
      end
      while (sent[STAGING_SLOTS - 1].arrival_cycle == 0) begin
        @(negedge clk);
      end

      // Stop replay, and open new keys of 64 to 256 bytes while the stream goes on, so that a claim of
      // the channel sends some of their beats to the hold just before their copies read them
      replay_ready_percent = 0;
      stopped = cycle;
      while (cycle < stopped + HELD_STREAM_CYCLES) begin
        @(negedge clk);
        if ((cycle - stopped) % 16 == 0 && cycle + HELD_UPCALL_LIMIT + 10 < stopped + HELD_STREAM_CYCLES
            && model.upcalls.size() + new_keys_in_flight < STAGING_SLOTS) begin
          opened.push_back(directed_rule());
          sent.push_back(make_packet(opened[opened.size() - 1], 64 * (1 + opened.size() % 4)));
          send(sent[sent.size() - 1]);
        end
      end
      foreach (opened[k]) begin
        latency = (opened[k].upcall_seen ? opened[k].upcall_cycle : cycle) - sent[k].arrival_cycle;
        if (latency > worst) begin
          worst = latency;
        end
        if (latency > HELD_UPCALL_LIMIT) begin
          bench_error($sformatf("key %0d: no upcall within %0d cycles of its packet while misses streamed",
                                opened[k].index, latency));
        end
      end
      streaming = 1'b0;
      wait_miss_idle(2000);
      note($sformatf("stream of %0d miss beats in %0d cycles, %0d new keys", stream_beats, stream_cycles,
                     opened.size()));
      replay_ready_percent = 100;
    end
    note($sformatf("latest upcall %0d cycles after its packet", worst));
    end_checks();
  endtask

  // A set of the given parity that none of the marked sets uses, then marked
  function automatic logic [7:0] spare_set(bit parity, ref bit used[256]);
    logic [7:0] set;
    set = 8'($urandom);
    while (used[set] || ^set != parity) begin
      set = 8'($urandom);
    end
    used[set] = 1'b1;
    return set;
  endfunction

  // A new key at two sets of its own
  function automatic flow_rule spare_rule(ref bit used[256]);
    logic [7:0] set0;
    logic [7:0] set1;
    bit parity;
    parity = 1'($urandom);
    set0 = spare_set(parity, used);
    set1 = spare_set(parity, used);
    return rule_with_sets(set0, set1);
  endfunction

  // Flagged one-beat packets of a key on the miss port while streaming is set
  task automatic stream_flagged(input flow_rule rule);
    while (streaming) begin
      @(negedge clk);
      while (miss_queue.size() < 3) begin
        send(make_packet(rule, $urandom_range(32, 1)));
      end
    end
  endtask

  // Wait until a key's drained message has come
  task automatic wait_drained(input flow_rule rule, input int limit);
    int waited;
    waited = 0;
    while (!model.entry(rule.key).drained_after_event && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      bench_error($sformatf("no drained for key %0d after %0d cycles", rule.index, limit));
    end
  endtask

  // One scan finds, in one set, an expired DRAINED entry in way 1 and a QUEUED entry in way 0 that
  // only the scan starts, with one list free. A new key whose only room is the expired entry's way
  // streams flagged packets. If the scan frees first, that key's next lookup takes the last list
  // ahead of the scan's second look at the set, and its round replays first. If the start went
  // first, the queued key would hold the list and replay first.
  task automatic test_scan_order();
    flow_rule blockers[$];
    flow_rule holders[$];
    flow_rule waiting[$];
    flow_rule expired;
    flow_rule queued;
    flow_rule stream;
    bit used[256];
    logic [7:0] way0_full;
    logic [7:0] way1_full;
    logic [7:0] shared;
    logic [31:0] data;
    longint table_full_before;
    longint table_full;
    longint previous;
    longint drained_at;
    longint list_free_at;
    longint opened_at;
    bit exercised;
    int dropped;
    int waited;
    start_test("scan_order");
    empty_table();
    watchdog_deadline = cycle + 80000;
    apb_write(REG_CONTROL, 32'd0);
    write_limit(REG_AGE_TICK, 32'd4096, 32'd4096, "AGE_TICK");
    apb_write(REG_DRAINED_HOLDOFF, 32'd0);

    // Pick three sets of one parity
    foreach (used[i]) begin
      used[i] = 1'b0;
    end
    way0_full = spare_set(1'($urandom), used);
    way1_full = spare_set(^way0_full, used);
    shared = spare_set(^way0_full, used);
    note($sformatf("way 0 of set %h and way 1 of set %h full, the CAM full, set %h shared", way0_full, way1_full,
                   shared));
    park_keys_at(way0_full, way1_full, 2 + CAM_ENTRIES, blockers);

    // Leave a DRAINED entry in way 1 of the shared set
    note("expired entry drained in way 1");
    expired = rule_with_sets(way0_full, shared);
    send(make_packet(expired, 64));
    wait_upcall(expired, 2000);
    install_now(expired, expired.action, 1'b1);
    wait_active(expired, 2000);
    wait_idle(3000);
    model.settle(expired.key);
    drained_at = cycle;

    // Park the key for way 0 of the shared set
    queued = rule_with_sets(shared, way1_full);
    send(make_packet(queued, 64));
    wait_upcall(queued, 2000);

    // Park four keys to hold the lists and four to wait in the queue of four. The first holder
    // and the last waiting key have one beat each, so one list frees with the others still held.
    note("four lists held and four starts queued");
    for (int i = 0; i < 4; i++) begin
      holders.push_back(spare_rule(used));
      waiting.push_back(spare_rule(used));
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < (i == 0 ? 1 : 12); j++) begin
        send(make_packet(holders[i], i == 0 ? 32 : 64));
      end
      wait_upcall(holders[i], 3000);
      for (int j = 0; j < (i == 3 ? 1 : 20); j++) begin
        send(make_packet(waiting[i], i == 3 ? 32 : 64));
      end
      wait_upcall(waiting[i], 3000);
    end
    wait_miss_idle(3000);

    // Install them with replay_tready low, then the shared set's way-0 key, which finds the queue full
    replay_ready_percent = 0;
    foreach (holders[i]) begin
      install_now(holders[i], holders[i].action, 1'b1);
    end
    wait_cycles(40);
    foreach (waiting[i]) begin
      install_now(waiting[i], waiting[i].action, 1'b1);
    end
    wait_cycles(40);
    install_now(queued, queued.action, 1'b1);
    wait_miss_idle(2000);

    // Let a tick pass since the drain, so that the hold-off of zero has passed
    if (cycle < drained_at + 4096 + 100) begin
      wait_cycles(int'(drained_at + 4096 + 100 - cycle));
    end

    // Stream flagged packets of a key whose only room is the expired entry's way
    note("flagged packets of a key with no room stream");
    stream = pending_rule_at(way0_full, shared);
    apb_read(REG_COUNTERS + 12'(4 * COUNTER_DROP_TABLE_FULL), data);
    table_full_before = data;
    deferred_rule = stream;
    deferred_arrivals.delete();
    deferred_cycles.delete();
    streaming = 1'b1;
    fork
      stream_flagged(stream);
    join_none
    wait_cycles(100);

    // Free the first list, enable aging once the first queued start has the list, and hold the
    // other lists again when the last queued round has ended
    note("one list freed with aging enabled");
    replay_ready_percent = 100;
    wait_drained(holders[0], 1000);
    apb_write(REG_CONTROL, 32'd1);
    exercised = !model.entry(waiting[3].key).drained_after_event;
    wait_drained(waiting[3], 2000);
    replay_ready_percent = 0;
    list_free_at = cycle;

    // Wait for the scan to reach the shared set: the stream stops being dropped
    previous = -1;
    table_full = table_full_before;
    waited = 0;
    while (table_full != previous && waited < 8000) begin
      previous = table_full;
      wait_cycles(200);
      waited += 200;
      apb_read(REG_COUNTERS + 12'(4 * COUNTER_DROP_TABLE_FULL), data);
      table_full = data;
    end
    streaming = 1'b0;
    wait_miss_idle(2000);
    wait_cycles(20);
    apb_read(REG_COUNTERS + 12'(4 * COUNTER_DROP_TABLE_FULL), data);
    table_full = data;
    dropped = int'(table_full - table_full_before);
    note($sformatf("%0d of %0d streamed packets dropped for a full table", dropped, deferred_arrivals.size()));
    if (dropped >= deferred_arrivals.size()) begin
      bench_error("the expired entry was never freed while its set's queued start waited");
      exercised = 1'b0;
    end

    // Hand the stream to the model: the packets up to the free found the table full
    opened_at = 0;
    foreach (deferred_arrivals[i]) begin
      if (i < dropped) begin
        deferred_arrivals[i].drop = DROP_TABLE_FULL;
      end else if (i == dropped) begin
        opened_at = deferred_cycles[i];
      end
    end
    deferred_rule = null;
    foreach (deferred_arrivals[i]) begin
      model.arrival(deferred_arrivals[i]);
    end
    deferred_arrivals.delete();
    deferred_cycles.delete();
    note($sformatf("last list free at %0d, the streamed key's entry opened at %0d", list_free_at, opened_at));
    if (opened_at != 0 && opened_at < list_free_at) begin
      bench_error("the scan freed the entry before a list was free, so the order was not exercised");
      exercised = 1'b0;
    end else if (!exercised) begin
      bench_error("aging was enabled after the list was free, so the order was not exercised");
    end

    // Replay everything and compare the first beats of the two keys
    replay_ready_percent = 100;
    wait_active(stream, 6000);
    wait_active(queued, 6000);
    note($sformatf("first replay beat of the streamed key at %0d, of the queued key at %0d",
                   stream.first_replay_cycle, queued.first_replay_cycle));
    if (exercised && queued.first_replay_cycle < stream.first_replay_cycle) begin
      bench_error("the queued start went ahead of the free in the other way of its set");
    end

    // Install what is parked and free every entry
    drain_parked();
    wait_idle(6000);
    age_out_all();
    end_checks();
  endtask

  // Random lengths, gaps and readies on every port with all the rules moving
  task automatic test_stress();
    start_test("stress");
    background_traffic();
    live_target = 6;
    flag_percent = 40;
    flagged_quota = 4;
    length_min = 1;
    length_max = 600;
    long_percent = 8;
    miss_gap_percent = 15;
    replay_ready_percent = 60;
    upcall_ready_percent = 60;
    drained_ready_percent = 70;
    note("random traffic");
    wait_cycles(2500);
    replay_ready_percent = 100;
    end_checks();
  endtask

  // Cells that the model's parked and unreplayed packets take
  function automatic int cells_held();
    int total;
    total = 0;
    foreach (model.entries[i]) begin
      foreach (model.entries[i].pending[j]) begin
        total += model.entries[i].pending[j].cells();
      end
    end
    return total;
  endfunction

  // Park packets of 1 to 300 bytes on the keys in random turn until the free cells, counted from
  // free, come down to target
  task automatic park_until_free(input flow_rule keys[$], input int free, input int target);
    int length;
    while (free > target) begin
      if (free - target > 4) begin
        length = $urandom_range(300, 1);
      end else begin
        length = CELL_BYTES * (free - target) - $urandom_range(CELL_BYTES - 1);
      end
      send(make_packet(keys[$urandom_range(keys.size() - 1)], length));
      free -= (length + CELL_BYTES - 1) / CELL_BYTES;
    end
    wait_miss_idle(6000);
    wait_idle(3000, 1'b0);
  endtask

  // A packet of 3 to 8 cells after a core reset and a fill that leaves 17 to 22 cells free, in
  // each trial. A fill of short packets of a few keys can leave every free cell in the list of one
  // descriptor bank, and a cell start must still find a free cell wherever one lies. Every packet
  // of the fill needs no more cells than are free, so the fill must not drop either.
  task automatic test_one_bank_cells();
    flow_rule keys[$];
    flow_rule rule;
    bench_packet packet;
    logic [31:0] data;
    int target;
    int cells;
    int length;
    int cells_before;
    int cells_after;
    int fill_drops;
    int waited;
    int dropped;
    int lossy_fills;
    start_test("one_bank_cells");
    dropped = 0;
    lossy_fills = 0;
    for (int trial = 0; trial < ONE_BANK_TRIALS; trial++) begin
      watchdog_deadline = cycle + watchdog_cycles;
      restart_core();

      // Fill on six keys that are never installed, and top up for packets that did not park
      target = $urandom_range(22, 17);
      keys.delete();
      for (int k = 0; k < 6; k++) begin
        keys.push_back(directed_rule());
      end
      park_until_free(keys, CELLS, target);
      read_free_cells(cells_before);
      for (int round = 0; round < 4 && cells_before > target; round++) begin
        park_until_free(keys, cells_before, target);
        read_free_cells(cells_before);
      end

      // Check the fill, which keeps the model in step only if nothing dropped
      apb_read(REG_COUNTERS + 12'(4 * COUNTER_DROP_NO_CELL), data);
      fill_drops = int'(data);
      if (fill_drops != 0) begin
        lossy_fills++;
        bench_error($sformatf("trial %0d: %0d packets of the fill dropped for want of a cell, %0d cells free after it",
                              trial, fill_drops, cells_before));
      end else begin
        wait_idle(3000);
        if (cells_before != CELLS - cells_held()) begin
          bench_error($sformatf("trial %0d: FREE_CELLS %0d after the fill, expected %0d", trial, cells_before,
                                CELLS - cells_held()));
        end
      end

      // Send one packet of a parked key, keeping its arrival until the counter shows its outcome
      cells = 3 + (trial + 1) % 6;
      length = trial == 0 ? 236 : CELL_BYTES * cells - $urandom_range(CELL_BYTES - 1);
      rule = keys[$urandom_range(keys.size() - 1)];
      packet = make_packet(rule, length);
      deferred_rule = rule;
      deferred_arrivals.delete();
      deferred_cycles.delete();
      refusal_longest = 0;
      send(packet);
      waited = 0;
      while (deferred_arrivals.size() == 0 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      wait_cycles(60);
      apb_read(REG_COUNTERS + 12'(4 * COUNTER_DROP_NO_CELL), data);
      read_free_cells(cells_after);
      deferred_rule = null;

      // Check that the packet parks, since it needs no more cells than are free
      if (int'(data) != fill_drops) begin
        dropped++;
        packet.drop = DROP_NO_CELL;
        bench_error($sformatf("trial %0d: %0d-byte packet of %0d cells dropped with %0d cells free", trial, length,
                              cells, cells_before));
      end else if (cells_after != cells_before - cells) begin
        bench_error($sformatf("trial %0d: FREE_CELLS %0d after a %0d-byte packet parked, expected %0d", trial,
                              cells_after, length, cells_before - cells));
      end
      note($sformatf("trial %0d: %0d-byte packet of %0d cells with %0d free, %0d free after it, miss_tready low for at most %0d cycles",
                     trial, length, cells, cells_before, cells_after, refusal_longest));
      foreach (deferred_arrivals[i]) begin
        model.arrival(deferred_arrivals[i]);
      end
      deferred_arrivals.delete();
      deferred_cycles.delete();

      // Install the keys and replay every parked packet in order. After a lossy fill the model is out
      // of step, and the next core reset clears it instead.
      if (fill_drops == 0) begin
        end_checks();
      end
    end
    note($sformatf("%0d of %0d packets dropped, %0d fills lost packets", dropped, ONE_BANK_TRIALS, lossy_fills));
  endtask

  // Eight new keys, each installed three cycles after its packet's last beat, so that their replays
  // free cells that the upcall copies still have to read, with 40 packets of a parked key right
  // behind them. The parked key is installed after the first burst, without a rule in the pipeline,
  // so that its later packets are replayed as they come. Nearly the whole buffer is free, so no
  // packet may be dropped.
  task automatic test_kept_cells();
    flow_rule parked;
    flow_rule opened[$];
    model_entry item;
    flow_rule rule;
    bench_packet packet;
    logic [31:0] data;
    int drops_before;
    int found_before;
    int first_serial;
    int cells_before;
    int cells;
    start_test("kept_cells");
    restart_core();

    // Park one packet of the key and take its upcall
    parked = directed_rule();
    send(make_packet(parked, 64));
    wait_upcall(parked, 2000);
    wait_idle(2000);
    drop_search_key = parked.key;
    drop_search_on = 1'b1;
    drops_found = 0;

    for (int burst = 1; burst <= KEPT_BURSTS; burst++) begin
      watchdog_deadline = cycle + watchdog_cycles;
      apb_read(REG_COUNTERS + 12'(4 * COUNTER_DROP_NO_CELL), data);
      drops_before = int'(data);
      found_before = drops_found;
      read_free_cells(cells_before);
      refusal_longest = 0;

      // Send the new keys and the parked key's packets back to back
      opened.delete();
      for (int k = 0; k < KEPT_NEW_KEYS; k++) begin
        rule = directed_rule();
        opened.push_back(rule);
        packet = make_packet(rule, 128);
        send(packet);
        request_install_after(rule, packet, UPCALL_INSTALL_DELAY);
      end
      first_serial = serial + 1;
      for (int i = 0; i < KEPT_PACKETS; i++) begin
        send(make_packet(parked, 64));
      end
      note($sformatf("burst %0d: %0d new keys installed as they arrive, then packets %0d to %0d of key %0d, %0d cells free",
                     burst, KEPT_NEW_KEYS, first_serial, serial, parked.index, cells_before));
      foreach (opened[k]) begin
        wait_active(opened[k], 4000);
      end
      wait_miss_idle(2000);

      // Count the parked cells, then install the parked key
      if (burst == 1) begin
        wait_idle(3000, 1'b0);
        read_free_cells(cells);
        if (cells != CELLS - cells_held()) begin
          bench_error($sformatf("burst 1: FREE_CELLS %0d with %0d packets of key %0d parked, expected %0d", cells,
                                model.pending(parked.key), parked.index, CELLS - cells_held()));
        end
        install_plain(parked);
      end
      wait_idle(4000, 1'b0);

      // Take packets that never came out as dropped, then compare with the counter
      item = model.entry(parked.key);
      while (item.phase == PHASE_INSTALLED && item.pending.size() > 0) begin
        count_found_drop(item.pending.pop_front(), "it was never replayed");
      end
      apb_read(REG_COUNTERS + 12'(4 * COUNTER_DROP_NO_CELL), data);
      if (int'(data) != drops_before) begin
        bench_error($sformatf("burst %0d: DROP_NO_CELL rose by %0d with %0d cells free before the burst", burst,
                              int'(data) - drops_before, cells_before));
      end
      if (drops_found - found_before != int'(data) - drops_before) begin
        bench_error($sformatf("burst %0d: %0d packets missing at replay, DROP_NO_CELL rose by %0d", burst,
                              drops_found - found_before, int'(data) - drops_before));
      end
      wait_idle(3000);
      read_free_cells(cells);
      note($sformatf("burst %0d: %0d packets dropped, %0d free cells after it, miss_tready low for at most %0d cycles",
                     burst, drops_found - found_before, cells, refusal_longest));
      if (cells != CELLS) begin
        bench_error($sformatf("burst %0d: FREE_CELLS %0d when idle, expected %0d", burst, cells, CELLS));
      end
    end
    drop_search_on = 1'b0;
    end_checks();
  endtask

  // Run the tests named in +test

  task automatic run_test(input string name);
    case (name)
      "workload":     test_workload();
      "multicell":    test_multicell();
      "one_way":      test_one_way();
      "round_end":    test_round_end();
      "fill":         test_fill();
      "restart":      test_restart();
      "rule_removed": test_rule_removed();
      "aging":        test_aging();
      "drained_hold": test_drained_hold();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "stress":       test_stress();
      "install_timing": test_install_timing();
      "drop_once":    test_drop_once();
      "scan_progress": test_scan_progress();
      "write_buffer": test_write_buffer();
      "cam":          test_cam();
      "upcall_reuse": test_upcall_reuse();
      "held_beat":    test_held_beat();
      "scan_order":   test_scan_order();
      "one_bank_cells": test_one_bank_cells();
      "kept_cells":   test_kept_cells();
      default: begin
        bench_error($sformatf("unknown test %s", name));
      end
    endcase
  endtask

  initial begin
    string list;
    string name;
    int seed;

    // Quiet inputs before anything moves
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    miss_tvalid = 1'b0;
    miss_tdata = '0;
    miss_tkeep = '0;
    miss_tlast = 1'b0;
    miss_tuser = '0;
    install_valid = 1'b0;
    install_key = '0;
    install_action = '0;
    replay_tready = 1'b1;
    upcall_tready = 1'b1;
    drained_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Bench state
    model = new();
    cycle = 0;
    checking = 1'b0;
    bench_errors = 0;
    serial = 0;
    miss_packet = null;
    miss_beat = 0;
    miss_taken = 1'b0;
    install_taken = 1'b0;
    install_offered_cycle = 0;
    install_wait_max = 0;
    install_handshakes = 0;
    replay_open = 1'b0;
    replay_discard = 1'b0;
    replay_discarded = 0;
    replay_stalled = 1'b0;
    upcall_open = 1'b0;
    upcall_discard = 1'b0;
    upcall_stalled = 1'b0;
    drained_waiting = 1'b0;
    drained_ignored_total = 0;
    forwarded_total = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_length = 0;
    core_window = 1'b0;
    apb_low_edges = 0;
    apb_high_edges = 0;
    apb_reset_length = 0;
    new_keys_in_flight = 0;
    last_marker_due = 0;
    hold_markers = 1'b0;
    deferred_rule = null;
    drop_search_on = 1'b0;
    drop_search_key = '0;
    drops_found = 0;
    refusal_run = 0;
    refusal_longest = 0;
    window_on = 1'b0;
    window_start = 0;
    window_end = 0;
    test_name = "reset";
    start_test("reset");

    // Run options
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 40000;
    end
    watchdog_deadline = watchdog_cycles;
    void'($urandom(seed));
    $display("fmp_tb: tests %s, seed %0d, core clock %0.3f ns", list, seed, period_ns);

    power_on_reset();

    // Each name in the comma-separated list, in order
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0) begin
          run_test(name);
          note($sformatf("done, %0d errors so far", total_errors()));
        end
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    finish_bench();
  end

endmodule
