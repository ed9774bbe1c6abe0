// Bonin-RCU slice testbench
`timescale 1ns/1ps
module rcu_slice_tb;

  localparam int CHAINS = rcu_pkg::SLICE_SCAN_CHAINS;
  localparam int SLICE = 1;
  localparam int BANKS = 4;
  localparam int QUEUE_CREDITS = 8;
  localparam int SINK_DEPTH = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_SLACK = 16;
  localparam int QUIET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 16;
  localparam int WALK_LIMIT = 8000;
  localparam int NEAR_LIMIT_RESET = 18'h3FFFF;
  localparam logic [1:0] KIND_VICTIM = 2'd0;
  localparam logic [1:0] KIND_NEAR = 2'd1;
  localparam logic [1:0] KIND_SEND = 2'd2;
  localparam logic [1:0] KIND_WALK = 2'd3;
  localparam int SINK_FAST = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_SLOW = 2;
  localparam int SINK_HOLD = 3;
  localparam int WALK_NONE = 0;
  localparam int WALK_RUNNING = 1;
  localparam int WALK_FELL = 2;

  typedef struct {
    logic [35:0] id;
    int delta;
    bit send;
  } update_t;

  real period;
  bit failed;
  int seed;
  string test;
  longint cycle_limit;
  longint now;

  // ports of the design
  logic clk;
  logic rst_n;
  logic upd_valid;
  logic [35:0] upd_id;
  logic [15:0] upd_delta;
  logic upd_op;
  logic [1:0] upd_bank;
  logic [7:0] upd_row;
  logic [3:0] upd_credit;
  logic walk_start;
  logic [17:0] cfg_near_limit;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic evict_valid;
  logic [35:0] evict_id;
  logic [19:0] evict_delta;
  logic [1:0] evict_kind;
  logic evict_credit;
  logic stat_idle;
  logic stat_busy;
  logic [2:0] stat_hits;
  logic [2:0] stat_misses;
  logic [CHAINS-1:0] scan_out;

  // stimulus, set by the test sequence
  update_t pending[$];
  bit send_enable;
  int send_percent;
  bit walk_request;
  int sink_mode;
  int near_limit;
  int reset_left;

  // reset and clear
  bit clearing;
  longint reset_cycle;
  longint release_cycle;
  longint clear_end;
  bit rst_previous;

  // walk state
  int walk_phase;
  longint walk_cycle;
  longint fall_cycle;
  int walks_done;
  int walk_evictions;
  bit walked[logic [35:0]];
  bit busy_previous;

  // slice port state
  int credits[BANKS];
  int sink_count;
  longint updates_sent;
  longint lookups;
  int quiet_cycles;
  int evict_quiet;
  int stall_cycles;
  longint first_send;
  longint last_send;
  int kind_count[4];

  // expected outcome by chunk ID
  longint net[logic [35:0]];
  int updates[logic [35:0]];
  int evictions[logic [35:0]];
  int send_updates[logic [35:0]];
  int sends[logic [35:0]];
  int nears[logic [35:0]];
  longint last_update[logic [35:0]];
  longint last_eviction[logic [35:0]];

  // working set
  logic [35:0] working[$];

  rcu_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .upd_valid(upd_valid),
    .upd_id(upd_id),
    .upd_delta(upd_delta),
    .upd_op(upd_op),
    .upd_bank(upd_bank),
    .upd_row(upd_row),
    .upd_credit(upd_credit),
    .walk_start(walk_start),
    .cfg_near_limit(cfg_near_limit),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .evict_valid(evict_valid),
    .evict_id(evict_id),
    .evict_delta(evict_delta),
    .evict_kind(evict_kind),
    .evict_credit(evict_credit),
    .stat_idle(stat_idle),
    .stat_busy(stat_busy),
    .stat_hits(stat_hits),
    .stat_misses(stat_misses),
    .scan_out(scan_out)
  );

  // stop at the first failed check
  function automatic void fail(input string message);
    if (failed) begin
      return;
    end
    failed = 1;
    $display("[%0d] check failed: %s", now, message);
    $display("BENCH FAIL: cycle %0d: %s", now, message);
    $finish;
  endfunction

  // build an ID at a place of this slice
  function automatic logic [35:0] id_at(input int bank, input int row, input logic [23:0] upper);
    logic [11:0] hash;
    logic [35:0] id;
    hash = {8'(row), 2'(bank), 2'(SLICE)};
    id[35:12] = upper;
    id[11:0] = hash ^ upper[11:0] ^ upper[23:12];
    return id;
  endfunction

  function automatic int bank_of(input logic [35:0] id);
    logic [11:0] hash;
    hash = id[11:0] ^ id[23:12] ^ id[35:24];
    return int'(hash[3:2]);
  endfunction

  function automatic int row_of(input logic [35:0] id);
    logic [11:0] hash;
    hash = id[11:0] ^ id[23:12] ^ id[35:24];
    return int'(hash[11:4]);
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  // forget everything that a reset loses
  function automatic void reset_model();
    pending.delete();
    net.delete();
    updates.delete();
    evictions.delete();
    send_updates.delete();
    sends.delete();
    nears.delete();
    last_update.delete();
    last_eviction.delete();
    walked.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      credits[bank] = QUEUE_CREDITS;
    end
    sink_count = 0;
    updates_sent = 0;
    lookups = 0;
    quiet_cycles = 0;
    walk_phase = WALK_NONE;
    walk_request = 0;
  endfunction

  // start the clock with the reset low
  initial begin
    period = 1.25;
    failed = 0;
    seed = 1;
    test = "walk";
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    cycle_limit = 200000;
    now = 0;
    clk = 0;
    rst_n = 0;
    upd_valid = 0;
    upd_id = '0;
    upd_delta = '0;
    upd_op = 0;
    upd_bank = '0;
    upd_row = '0;
    walk_start = 0;
    near_limit = NEAR_LIMIT_RESET;
    cfg_near_limit = 18'(near_limit);
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    evict_credit = 0;
    send_enable = 0;
    send_percent = 100;
    sink_mode = SINK_FAST;
    reset_left = 8;
    clearing = 1;
    reset_cycle = 0;
    release_cycle = -1;
    clear_end = -1;
    rst_previous = 0;
    walks_done = 0;
    walk_evictions = 0;
    walk_cycle = -1;
    fall_cycle = -1;
    busy_previous = 1;
    evict_quiet = 0;
    stall_cycles = 0;
    first_send = -1;
    last_send = -1;
    for (int kind = 0; kind < 4; kind++) begin
      kind_count[kind] = 0;
    end
    reset_model();
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    now++;
  end

  // Check the outputs of this cycle, then drive the inputs of this cycle.
  // Inputs change at the falling edge, so the slice samples them at the
  // next rising edge.
  always @(negedge clk) begin
    bit judged;
    bit sink_pop;
    bit drive_walk;
    update_t next;
    int delta;

    // judge no output before the reset has reached the slice's registers
    judged = !(reset_cycle >= 0 && now < reset_cycle + 2);

    // check the reset and the table clear
    if (judged && clearing) begin
      if (release_cycle < 0 || now <= release_cycle + CLEAR_CYCLES) begin
        if (stat_busy !== 1'b1) begin
          fail($sformatf("stat_busy %b during the reset or the table clear", stat_busy));
        end
        if (evict_valid !== 1'b0 || upd_credit !== 4'b0000 || stat_hits !== 3'd0 || stat_misses !== 3'd0) begin
          fail($sformatf("evict_valid %b upd_credit %b stat_hits %0d stat_misses %0d during the reset or clear",
                         evict_valid, upd_credit, stat_hits, stat_misses));
        end
      end else if (stat_busy === 1'b0) begin
        clearing = 0;
        clear_end = now;
        $display("[%0d] table clear ended %0d cycles after the reset", now, now - release_cycle);
      end else if (now > release_cycle + CLEAR_CYCLES + CLEAR_SLACK) begin
        fail($sformatf("stat_busy still high %0d cycles after the reset", now - release_cycle));
      end
    end

    // follow the walk on stat_busy
    if (judged && !clearing) begin
      if (walk_phase == WALK_RUNNING && now == walk_cycle + 2 && stat_busy !== 1'b1) begin
        fail("stat_busy low in the second cycle after walk_start");
      end
      if (walk_phase == WALK_RUNNING && now >= walk_cycle + 2 && stat_busy === 1'b0) begin
        walk_phase = WALK_FELL;
        fall_cycle = now;
        $display("[%0d] walk %0d: stat_busy fell after %0d cycles, %0d walk evictions", now, walks_done + 1,
                 now - walk_cycle, walk_evictions);
      end
      if (walk_phase == WALK_RUNNING && now > walk_cycle + WALK_LIMIT) begin
        fail($sformatf("stat_busy still high %0d cycles after walk_start", WALK_LIMIT));
      end
      if (stat_busy === 1'b1 && !busy_previous && !(walk_phase == WALK_RUNNING && now == walk_cycle + 2)) begin
        fail("stat_busy rose with no walk_start two cycles before");
      end
      if (stat_busy !== 1'b0 && stat_busy !== 1'b1) begin
        fail("stat_busy unknown");
      end
    end
    busy_previous = (stat_busy === 1'b1);

    // check each eviction as it leaves the slice
    evict_quiet++;
    if (judged && !clearing && evict_valid !== 1'b0) begin
      delta = int'(signed'(evict_delta));
      evict_quiet = 0;
      if (evict_valid !== 1'b1 || $isunknown({evict_id, evict_delta, evict_kind})) begin
        fail("eviction with unknown bits");
      end
      kind_count[evict_kind]++;
      if (evict_kind == KIND_WALK) begin
        if (walk_phase == WALK_FELL) begin
          fail($sformatf("walk eviction %h left %0d cycles after stat_busy fell", evict_id, now - fall_cycle));
        end
        if (walk_phase != WALK_RUNNING) begin
          fail($sformatf("walk eviction %h with no walk", evict_id));
        end
        if (walked.exists(evict_id)) begin
          fail($sformatf("ID %h left twice in one walk", evict_id));
        end
        walked[evict_id] = 1;
        walk_evictions++;
      end
      if ((evict_kind == KIND_WALK || evict_kind == KIND_VICTIM) && magnitude(delta) > near_limit) begin
        fail($sformatf("kind %0d eviction of %h with net delta %0d beyond NEAR_LIMIT %0d", evict_kind, evict_id, delta,
                       near_limit));
      end
      if (evict_kind == KIND_NEAR && magnitude(delta) <= near_limit) begin
        fail($sformatf("near-overflow eviction of %h with net delta %0d within NEAR_LIMIT %0d", evict_id, delta,
                       near_limit));
      end
      if (!updates.exists(evict_id) || evictions[evict_id] >= updates[evict_id]) begin
        fail($sformatf("eviction of %h without an update to carry", evict_id));
      end
      if (evict_kind == KIND_SEND) begin
        if (sends[evict_id] >= send_updates[evict_id]) begin
          fail($sformatf("send eviction of %h without a send update", evict_id));
        end
        sends[evict_id]++;
      end
      if (evict_kind == KIND_NEAR) begin
        nears[evict_id]++;
      end
      evictions[evict_id]++;
      net[evict_id] -= delta;
      last_eviction[evict_id] = now;
      sink_count++;
      if (sink_count > SINK_DEPTH) begin
        fail($sformatf("eviction %0d sent into a FIFO of %0d entries", sink_count, SINK_DEPTH));
      end
    end

    // take the credits and the lookup counts
    if (judged && !clearing) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (upd_credit[bank] === 1'b1) begin
          credits[bank]++;
          if (credits[bank] > QUEUE_CREDITS) begin
            fail($sformatf("bank %0d returned more credits than updates", bank));
          end
        end
      end
      lookups += stat_hits + stat_misses;
    end

    // pop the top's eviction FIFO
    sink_pop = 0;
    if (!clearing && sink_count > 0) begin
      case (sink_mode)
        SINK_FAST: sink_pop = 1;
        SINK_RANDOM: sink_pop = ($urandom_range(1, 0) == 0);
        SINK_SLOW: sink_pop = ($urandom_range(7, 0) == 0);
        default: sink_pop = 0;
      endcase
    end
    if (sink_pop) begin
      sink_count--;
    end

    // start a walk once the slice is drained
    drive_walk = 0;
    quiet_cycles++;
    if (walk_request && walk_phase == WALK_NONE && !clearing && reset_left == 0 && stat_idle === 1'b1 &&
        quiet_cycles > QUIET_CYCLES) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (credits[bank] != QUEUE_CREDITS) begin
          fail($sformatf("bank %0d holds %0d of %0d credits while stat_idle is high", bank, credits[bank],
                         QUEUE_CREDITS));
        end
      end
      if (lookups != updates_sent) begin
        fail($sformatf("%0d lookups counted for %0d updates", lookups, updates_sent));
      end
      drive_walk = 1;
      walk_request = 0;
      walk_phase = WALK_RUNNING;
      walk_cycle = now;
      walk_evictions = 0;
      walked.delete();
    end

    // send the next update when its bank has a credit
    upd_valid = 0;
    if (send_enable && !walk_request && walk_phase == WALK_NONE && !clearing && reset_left == 0 &&
        pending.size() > 0) begin
      next = pending[0];
      if (credits[bank_of(next.id)] == 0) begin
        stall_cycles++;
      end else if (send_percent >= 100 || $urandom_range(99, 0) < send_percent) begin
        void'(pending.pop_front());
        credits[bank_of(next.id)]--;
        upd_valid = 1;
        upd_id = next.id;
        upd_delta = 16'(next.delta);
        upd_op = next.send;
        upd_bank = 2'(bank_of(next.id));
        upd_row = 8'(row_of(next.id));
        if (!updates.exists(next.id)) begin
          net[next.id] = 0;
          updates[next.id] = 0;
          evictions[next.id] = 0;
          send_updates[next.id] = 0;
          sends[next.id] = 0;
          nears[next.id] = 0;
          last_eviction[next.id] = -1;
        end
        net[next.id] += next.delta;
        updates[next.id]++;
        send_updates[next.id] += int'(next.send);
        last_update[next.id] = now;
        updates_sent++;
        quiet_cycles = 0;
        if (first_send < 0) begin
          first_send = now;
        end
        last_send = now;
      end
    end
    // scramble the update fields while upd_valid is low
    if (!upd_valid) begin
      upd_id = {4'($urandom()), 32'($urandom())};
      upd_delta = 16'($urandom());
      upd_op = 1'($urandom());
    end

    // drive the reset, the walk and the credit
    if (reset_left > 0) begin
      if (rst_previous) begin
        reset_cycle = now;
        release_cycle = -1;
        clearing = 1;
        reset_model();
        $display("[%0d] reset for %0d cycles", now, reset_left);
      end
      rst_n = 0;
      reset_left--;
    end else begin
      if (!rst_previous) begin
        release_cycle = now;
      end
      rst_n = 1;
    end
    rst_previous = rst_n;
    walk_start = drive_walk;
    evict_credit = sink_pop && !clearing;
    cfg_near_limit = 18'(near_limit);

    // watchdog
    if (now > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle_limit));
    end
  end

  // wait a number of cycles
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // wait for the end of the table clear
  task automatic wait_clear();
    while (reset_left > 0 || clearing) begin
      @(posedge clk);
    end
  endtask

  // pulse the reset
  task automatic slice_reset(input int length);
    reset_left = length;
    @(posedge clk);
    while (reset_left > 0) begin
      @(posedge clk);
    end
  endtask

  // draw the IDs of the traffic
  task automatic build_working_set(input int crowded_rows, input int single_ids);
    int row;
    working.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < crowded_rows; index++) begin
        row = index == 0 ? 0 : index == 1 ? 255 : index == 2 ? 254 : $urandom_range(255, 0);
        for (int way = 0; way < 3; way++) begin
          working.push_back(id_at(bank, row, 24'($urandom())));
        end
      end
    end
    for (int index = 0; index < single_ids; index++) begin
      working.push_back(id_at($urandom_range(3, 0), $urandom_range(255, 0), 24'($urandom())));
    end
  endtask

  // queue one update, waiting while the queue is long
  task automatic offer(input logic [35:0] id, input int delta, input bit send);
    update_t item;
    while (pending.size() >= 4) begin
      @(posedge clk);
    end
    item.id = id;
    item.delta = delta;
    item.send = send;
    pending.push_back(item);
  endtask

  // wait until every queued update has been sent
  task automatic wait_sent();
    while (pending.size() > 0) begin
      @(posedge clk);
    end
  endtask

  // offer random updates over the working set
  task automatic traffic(input int count, input int range, input int send_permille, input int wide_permille);
    logic [35:0] id;
    int delta;
    id = working[0];
    send_enable = 1;
    for (int index = 0; index < count; index++) begin
      if ($urandom_range(9, 0) != 0) begin
        id = working[$urandom_range(working.size() - 1, 0)];
      end
      delta = $urandom_range(2 * range, 0) - range;
      if ($urandom_range(999, 0) < wide_permille) begin
        delta = $urandom_range(65535, 0) - 32768;
      end
      offer(id, delta, $urandom_range(999, 0) < send_permille);

      // cancel a delta at once now and then, for a net delta of zero
      if ($urandom_range(99, 0) == 0) begin
        offer(id, -delta, 0);
      end
    end
    wait_sent();
  endtask

  // walk the tables and check what left
  task automatic walk(input int hold_from, input int hold_cycles, input int mode);
    longint started;
    if (walk_phase == WALK_NONE) begin
      walk_request = 1;
    end
    while (walk_phase != WALK_RUNNING) begin
      @(posedge clk);
    end
    started = walk_cycle;
    $display("[%0d] walk %0d started", started, walks_done + 1);
    while (walk_phase == WALK_RUNNING) begin
      if (hold_cycles > 0 && now >= started + hold_from && now < started + hold_from + hold_cycles) begin
        sink_mode = SINK_HOLD;
      end else begin
        sink_mode = mode;
      end
      @(posedge clk);
    end

    // let the slice settle, then compare every ID
    sink_mode = mode == SINK_HOLD ? SINK_SLOW : mode;
    while (sink_count > 0 || evict_quiet < SETTLE_CYCLES || walk_phase != WALK_FELL) begin
      @(posedge clk);
    end
    check_outcome();
    walks_done++;
    walk_phase = WALK_NONE;
  endtask

  // compare the evictions with the deltas sent
  task automatic check_outcome();
    int ids;
    ids = 0;
    foreach (updates[id]) begin
      ids++;
      if (net[id] != 0) begin
        fail($sformatf("ID %h: deltas sent and evicted differ by %0d", id, net[id]));
      end
      if (last_eviction[id] <= last_update[id]) begin
        fail($sformatf("ID %h: no eviction after its last update at cycle %0d", id, last_update[id]));
      end
      if (send_updates[id] > sends[id] + nears[id]) begin
        fail($sformatf("ID %h: %0d send updates left as %0d sends and %0d near-overflows", id, send_updates[id],
                       sends[id], nears[id]));
      end
    end
    $display("[%0d] walk %0d: %0d IDs compared; evictions so far: victim %0d, near %0d, send %0d, walk %0d", now,
             walks_done + 1, ids, kind_count[KIND_VICTIM], kind_count[KIND_NEAR], kind_count[KIND_SEND],
             kind_count[KIND_WALK]);
  endtask

  // set NEAR_LIMIT while the tables are empty
  task automatic set_near_limit(input int limit);
    near_limit = limit;
    cycles(4);
    $display("[%0d] NEAR_LIMIT %0d", now, limit);
  endtask

  // random traffic and walks
  task automatic run_walk();
    build_working_set(3, 48);
    sink_mode = SINK_RANDOM;
    send_percent = 90;
    traffic(3000, 3000, 30, 10);
    walk(0, 0, SINK_RANDOM);
    set_near_limit(4000);
    build_working_set(2, 32);
    traffic(3000, 2000, 30, 30);
    walk(0, 0, SINK_RANDOM);
    walk(0, 0, SINK_RANDOM);
    set_near_limit(NEAR_LIMIT_RESET);
    if (kind_count[KIND_NEAR] == 0 || kind_count[KIND_SEND] == 0 || kind_count[KIND_VICTIM] == 0) begin
      fail("the traffic made no eviction of some kind");
    end
  endtask

  // hold the credits for the top's eviction FIFO
  task automatic run_backpressure();
    build_working_set(4, 64);
    sink_mode = SINK_SLOW;
    send_percent = 100;
    traffic(2000, 3000, 50, 10);
    walk(200, 300, SINK_SLOW);
    traffic(1500, 3000, 20, 10);
    walk(0, 600, SINK_RANDOM);

    // start a walk with victims still in the bank FIFOs
    sink_mode = SINK_SLOW;
    traffic(400, 3000, 0, 0);
    walk(0, 200, SINK_SLOW);
    walk(0, 0, SINK_FAST);
  endtask

  // resets in traffic, in a walk and in the clear
  task automatic run_reset();
    build_working_set(3, 32);
    sink_mode = SINK_SLOW;
    send_percent = 100;
    traffic(600, 3000, 30, 10);
    slice_reset(3);

    // send an update in the first cycle after the clear
    offer(working[0], 5, 0);
    wait_clear();
    cycles(2);
    if (!last_update.exists(working[0]) || last_update[working[0]] != clear_end) begin
      fail("no update in the first cycle after the clear");
    end
    $display("[%0d] update sent in cycle %0d, the first after the clear", now, clear_end);
    sink_mode = SINK_RANDOM;
    traffic(600, 3000, 30, 10);
    walk(0, 0, SINK_RANDOM);

    // reset during a walk
    traffic(600, 3000, 30, 10);
    sink_mode = SINK_SLOW;
    walk_request = 1;
    while (walk_phase != WALK_RUNNING) begin
      @(posedge clk);
    end
    cycles(300);
    $display("[%0d] reset during walk %0d", now, walks_done + 1);
    slice_reset(5);

    // reset again during the clear
    cycles(100);
    slice_reset(4);

    // start a walk in the first cycle after the clear
    walk_request = 1;
    wait_clear();
    walk(0, 0, SINK_RANDOM);
    if (walk_cycle != clear_end || walk_evictions != 0) begin
      fail($sformatf("walk after the clear started in cycle %0d with %0d evictions", walk_cycle, walk_evictions));
    end
    traffic(600, 3000, 30, 10);
    walk(0, 0, SINK_RANDOM);
  endtask

  // one ID in every cycle
  task automatic run_single();
    logic [35:0] id;
    int stalls;
    sink_mode = SINK_FAST;
    send_percent = 100;
    send_enable = 1;
    id = id_at(2, 17, 24'h5A5A5A);
    working.delete();
    working.push_back(id);
    stall_cycles = 0;
    first_send = -1;
    for (int index = 0; index < 400; index++) begin
      offer(id, (index % 2 == 0) ? 700 : -650, 0);
    end
    wait_sent();
    stalls = stall_cycles;
    $display("[%0d] single ID: 400 updates in %0d cycles, %0d cycles without a credit", now,
             last_send - first_send + 1, stalls);
    if (stalls != 0 || last_send - first_send + 1 != 400) begin
      fail($sformatf("400 updates of one ID took %0d cycles", last_send - first_send + 1));
    end
    walk(0, 0, SINK_FAST);
    set_near_limit(3000);
    for (int index = 0; index < 400; index++) begin
      offer(id, (index % 4 == 3) ? 1 : 900, index % 97 == 0);
    end
    wait_sent();
    walk(0, 0, SINK_RANDOM);
    set_near_limit(NEAR_LIMIT_RESET);
  endtask

  // run the test
  initial begin
    @(posedge clk);
    wait_clear();
    $display("[%0d] test %s, seed %0d", now, test, seed);
    case (test)
      "walk": run_walk();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "single": run_single();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("[%0d] test %s finished after %0d walks", now, test, walks_done);
    $display("BENCH PASS");
    $finish;
  end

endmodule
