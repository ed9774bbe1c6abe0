// AXI4 memory of the testbench
`timescale 1ns/1ps
module rcu_tb_memory (
  input  logic clk,
  input  logic rst_n,
  input  logic awvalid,
  output logic awready,
  input  logic [5:0] awid,
  input  logic [39:0] awaddr,
  input  logic [7:0] awlen,
  input  logic [2:0] awsize,
  input  logic [1:0] awburst,
  input  logic wvalid,
  output logic wready,
  input  logic [255:0] wdata,
  input  logic [31:0] wstrb,
  input  logic wlast,
  output logic bvalid,
  input  logic bready,
  output logic [5:0] bid,
  output logic [1:0] bresp,
  input  logic arvalid,
  output logic arready,
  input  logic [5:0] arid,
  input  logic [39:0] araddr,
  input  logic [7:0] arlen,
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,
  output logic rvalid,
  input  logic rready,
  output logic [5:0] rid,
  output logic [255:0] rdata,
  output logic [1:0] rresp,
  output logic rlast
);
  import rcu_model_pkg::*;

  localparam real DRIVE_DELAY = 0.2;
  localparam int CHANNEL_AW = 0;
  localparam int CHANNEL_W = 1;
  localparam int CHANNEL_AR = 2;

  typedef struct packed {
    logic [5:0] id;
    logic [39:0] address;
    logic [7:0] length;
    logic log;
    logic partial_allowed;
  } address_t;

  typedef struct packed {
    logic [2:0] count;
    logic [3:0][255:0] beats;
    logic [3:0][31:0] strobes;
  } data_t;

  typedef struct packed {
    address_t request;
    data_t data;
    logic [63:0] ready_edge;
    logic [1:0] response;
  } write_t;

  typedef struct packed {
    logic [5:0] id;
    logic [39:0] address;
    logic [63:0] ready_edge;
    logic [1:0] response;
  } read_t;

  // knobs set by the test
  int ready_percent [3];
  int stall_percent;
  int stall_longest;
  int latency_shortest;
  int latency_longest;
  bit hold_lines;
  bit hold_log;
  bit hold_w;
  bit hold_reads;
  bit offer_pair;
  logic [1:0] pair_response;
  bit quiet;
  bit read_error_armed;
  logic [39:0] read_error_address;
  bit write_error_armed;
  logic [39:0] write_error_address;
  bit log_error_armed;
  logic [1:0] error_code;

  // observations for the test
  int reads;
  int line_writes;
  int log_writes;
  int errors;
  int pairs_aligned;

  // transaction state
  address_t address_queue [$];
  data_t data_queue [$];
  data_t data_current;
  write_t writes [$];
  read_t read_list [$];
  bit slot_busy [64];
  bit line_busy [logic [39:0]];
  bit line_writing [logic [39:0]];
  int stall_remaining [3];
  bit pair_waiting [2];
  longint address_total;
  longint data_started;

  // outputs after the edge
  logic ready_next [3];
  logic bvalid_next;
  write_t b_next;
  logic rvalid_next;
  read_t r_next;
  logic [255:0] r_data_next;
  logic bvalid_register;
  write_t b_entry;
  logic rvalid_register;
  read_t r_entry;
  logic [255:0] r_data;

  // previous cycle
  logic was_reset;
  logic previous_awvalid;
  logic previous_awready;
  address_t previous_aw;
  logic [7:0] previous_awlen_raw;
  logic [2:0] previous_awsize;
  logic [1:0] previous_awburst;
  logic previous_wvalid;
  logic previous_wready;
  logic [255:0] previous_wdata;
  logic [31:0] previous_wstrb;
  logic previous_wlast;
  logic previous_arvalid;
  logic previous_arready;
  logic [5:0] previous_arid;
  logic [39:0] previous_araddr;
  logic [7:0] previous_arlen;

  assign bvalid = bvalid_register & rst_n;
  assign bid = b_entry.request.id;
  assign bresp = b_entry.response;
  assign rvalid = rvalid_register & rst_n;
  assign rid = r_entry.id;
  assign rresp = r_entry.response;
  assign rdata = r_data;
  assign rlast = 1'b1;

  initial begin
    ready_percent[CHANNEL_AW] = 100;
    ready_percent[CHANNEL_W] = 100;
    ready_percent[CHANNEL_AR] = 100;
    stall_percent = 0;
    stall_longest = 1;
    latency_shortest = 4;
    latency_longest = 12;
    hold_lines = 0;
    hold_log = 0;
    hold_w = 0;
    hold_reads = 0;
    offer_pair = 0;
    pair_response = RESPONSE_OKAY;
    quiet = 0;
    read_error_armed = 0;
    read_error_address = 0;
    write_error_armed = 0;
    write_error_address = 0;
    log_error_armed = 0;
    error_code = RESPONSE_SLVERR;
    reads = 0;
    line_writes = 0;
    log_writes = 0;
    errors = 0;
    pairs_aligned = 0;
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid_register = 0;
    rvalid_register = 0;
    b_entry = '0;
    r_entry = '0;
    r_data = '0;
    bvalid_next = 0;
    rvalid_next = 0;
    b_next = '0;
    r_next = '0;
    r_data_next = '0;
    was_reset = 1;
    previous_awvalid = 0;
    previous_awready = 0;
    previous_wvalid = 0;
    previous_wready = 0;
    previous_arvalid = 0;
    previous_arready = 0;
    for (int channel = 0; channel < 3; channel++) begin
      ready_next[channel] = 0;
      stall_remaining[channel] = 0;
    end
    clear_state();
  end

  function automatic void clear_state();
    address_queue.delete();
    data_queue.delete();
    data_current = '0;
    writes.delete();
    read_list.delete();
    line_busy.delete();
    line_writing.delete();
    for (int id = 0; id < 64; id++) begin
      slot_busy[id] = 0;
    end
    address_total = 0;
    data_started = 0;
    pair_waiting[0] = 0;
    pair_waiting[1] = 0;
  endfunction

  // count open transactions
  function automatic int outstanding();
    return address_queue.size() + data_queue.size() + int'(data_current.count != 0) + writes.size()
           + read_list.size() + int'(bvalid_next) + int'(rvalid_next);
  endfunction

  function automatic int line_writes_waiting();
    int count;
    count = 0;
    foreach (writes[index]) begin
      if (!writes[index].request.log) begin
        count++;
      end
    end
    if (bvalid_next && !b_next.request.log) begin
      count++;
    end
    return count;
  endfunction

  function automatic int log_writes_waiting();
    int count;
    count = 0;
    foreach (writes[index]) begin
      if (writes[index].request.log) begin
        count++;
      end
    end
    if (bvalid_next && b_next.request.log) begin
      count++;
    end
    return count;
  endfunction

  function automatic int reads_waiting();
    return read_list.size() + int'(rvalid_next);
  endfunction

  // find a write waiting for its response
  function automatic bit write_waiting(input logic [39:0] address);
    foreach (writes[index]) begin
      if (writes[index].request.address == address) begin
        return 1;
      end
    end
    return bvalid_next && b_next.request.address == address;
  endfunction

  function automatic logic next_ready(input int channel);
    if (stall_remaining[channel] > 0) begin
      stall_remaining[channel]--;
      return 0;
    end
    if (stall_percent > 0 && $urandom_range(99, 0) < stall_percent) begin
      stall_remaining[channel] = $urandom_range(stall_longest, 1) - 1;
      return 0;
    end
    return $urandom_range(99, 0) < ready_percent[channel];
  endfunction

  function automatic longint ready_edge(input longint now);
    return now + longint'($urandom_range(latency_longest, latency_shortest));
  endfunction

  // check a write address
  function automatic void check_write_address(input longint now);
    rcu_model model;
    model = rcu_tb.model;
    if (quiet) begin
      model.fail($sformatf("AXI write to %h while no AXI traffic is expected", awaddr));
    end
    assert (awid <= LOG_ID)
    else model.fail($sformatf("AWID %0d is neither a slot nor the log", awid));
    assert (awsize == 3'd5 && awburst == BURST_INCR)
    else model.fail($sformatf("write at %h with AWSIZE %0d AWBURST %0d", awaddr, awsize, awburst));
    assert (int'(awaddr[6:0]) + 32 * (int'(awlen) + 1) <= 128)
    else model.fail($sformatf("write at %h of %0d beats crosses 128 bytes", awaddr, int'(awlen) + 1));
    assert (awaddr[4:0] == 5'd0)
    else model.fail($sformatf("write at %h is not aligned to 32 bytes", awaddr));
    if (awid == LOG_ID) begin
      assert (model.in_log_ring(awaddr))
      else model.fail($sformatf("log write at %h outside the log ring", awaddr));
      assert (awlen <= 8'd3)
      else model.fail($sformatf("log write with AWLEN %0d", awlen));
    end else begin
      assert (awlen == 8'd0)
      else model.fail($sformatf("line write at %h with AWLEN %0d", awaddr, awlen));
      assert (!model.in_log_ring(awaddr))
      else model.fail($sformatf("line write with ID %0d inside the log ring at %h", awid, awaddr));
      assert (!line_busy.exists(awaddr))
      else model.fail($sformatf("write of line %h while another request of it is outstanding", awaddr));
      line_busy[awaddr] = 1;
      line_writing[awaddr] = 1;
      model.line_write_issued();
      line_writes++;
    end
    if (awid == LOG_ID) begin
      log_writes++;
    end
    assert (!slot_busy[awid])
    else model.fail($sformatf("second request outstanding on ID %0d", awid));
    slot_busy[awid] = 1;
  endfunction

  // check a read address
  function automatic void check_read_address(input longint now);
    rcu_model model;
    read_t entry;
    model = rcu_tb.model;
    if (quiet) begin
      model.fail($sformatf("AXI read of %h while no AXI traffic is expected", araddr));
    end
    assert (arid < LOG_ID)
    else model.fail($sformatf("read with ID %0d, which is no slot", arid));
    assert (arlen == 8'd0 && arsize == 3'd5 && arburst == BURST_INCR)
    else model.fail($sformatf("read of %h with ARLEN %0d ARSIZE %0d ARBURST %0d", araddr, arlen, arsize,
                              arburst));
    assert (araddr[4:0] == 5'd0)
    else model.fail($sformatf("read of %h is not aligned to 32 bytes", araddr));
    assert (!model.in_log_ring(araddr))
    else model.fail($sformatf("read of %h inside the log ring", araddr));
    assert (!line_writing.exists(araddr))
    else model.fail($sformatf("read of line %h while its write is outstanding", araddr));
    assert (!line_busy.exists(araddr))
    else model.fail($sformatf("read of line %h while another request of it is outstanding", araddr));
    assert (!slot_busy[arid])
    else model.fail($sformatf("second request outstanding on ID %0d", arid));
    slot_busy[arid] = 1;
    line_busy[araddr] = 1;
    model.line_read_issued();
    reads++;
    entry.id = arid;
    entry.address = araddr;
    entry.ready_edge = 64'(ready_edge(now));
    entry.response = RESPONSE_OKAY;
    if (read_error_armed && araddr == read_error_address) begin
      entry.response = error_code;
      read_error_armed = 0;
    end
    read_list.push_back(entry);
  endfunction

  // pair write addresses with their data
  function automatic void pair_writes(input longint now);
    write_t entry;
    rcu_model model;
    model = rcu_tb.model;
    while (address_queue.size() > 0 && data_queue.size() > 0) begin
      entry.request = address_queue.pop_front();
      entry.data = data_queue.pop_front();
      assert (int'(entry.data.count) == int'(entry.request.length) + 1)
      else model.fail($sformatf("write at %h has %0d W beats for AWLEN %0d", entry.request.address,
                                entry.data.count, entry.request.length));
      if (!entry.request.log) begin
        assert (entry.data.strobes[0] == 32'hFFFF_FFFF)
        else model.fail($sformatf("line write at %h with WSTRB %h", entry.request.address,
                                  entry.data.strobes[0]));
      end
      entry.ready_edge = 64'(ready_edge(now));
      entry.response = RESPONSE_OKAY;
      if (entry.request.log && log_error_armed) begin
        entry.response = error_code;
        log_error_armed = 0;
      end
      if (!entry.request.log && write_error_armed && entry.request.address == write_error_address) begin
        entry.response = error_code;
        write_error_armed = 0;
      end
      writes.push_back(entry);
    end
  endfunction

  // accept a W beat
  function automatic void take_beat(input longint now);
    rcu_model model;
    int expected;
    model = rcu_tb.model;
    if (data_current.count == 0) begin
      data_started++;
      assert (data_started <= address_total + longint'(awvalid))
      else model.fail("W beat of a write whose AW was neither accepted nor offered");
    end
    assert (data_current.count < 4)
    else model.fail("W burst of more than four beats");
    if (data_current.count < 4) begin
      data_current.beats[data_current.count] = wdata;
      data_current.strobes[data_current.count] = wstrb;
      data_current.count = data_current.count + 1;
    end
    expected = 0;
    if (address_queue.size() > data_queue.size()) begin
      expected = int'(address_queue[data_queue.size()].length) + 1;
    end
    if (wlast) begin
      if (expected != 0) begin
        assert (int'(data_current.count) == expected)
        else model.fail($sformatf("WLAST on beat %0d of a %0d-beat write", data_current.count, expected));
      end
      data_queue.push_back(data_current);
      data_current = '0;
    end else if (expected != 0) begin
      assert (int'(data_current.count) < expected)
      else model.fail($sformatf("no WLAST on beat %0d of a %0d-beat write", data_current.count, expected));
    end
  endfunction

  // complete a write
  function automatic void finish_write(input write_t entry, input longint now);
    rcu_model model;
    logic [255:0] old_line;
    logic [255:0] new_line;
    model = rcu_tb.model;
    slot_busy[entry.request.id] = 0;
    if (entry.response != RESPONSE_OKAY) begin
      model.error_response();
      errors++;
    end
    if (entry.request.log) begin
      model.log_burst_done(entry.request.address, entry.data.beats, entry.data.strobes,
                           int'(entry.data.count), entry.request.partial_allowed);
      return;
    end
    line_busy.delete(entry.request.address);
    line_writing.delete(entry.request.address);
    if (entry.response == RESPONSE_OKAY) begin
      old_line = model.memory.read_line(entry.request.address);
      new_line = entry.data.beats[0];
      model.memory.write_line(entry.request.address, new_line);
      model.line_written(entry.request.address, old_line, new_line, now);
    end
  endfunction

  // check valids held until ready
  function automatic void check_stable();
    rcu_model model;
    model = rcu_tb.model;
    if (was_reset) begin
      return;
    end
    if (previous_awvalid && !previous_awready) begin
      assert (awvalid && awid == previous_aw.id && awaddr == previous_aw.address
              && awlen == previous_awlen_raw && awsize == previous_awsize && awburst == previous_awburst)
      else model.fail("AWVALID dropped or AW changed before AWREADY");
    end
    if (previous_wvalid && !previous_wready) begin
      assert (wvalid && wdata == previous_wdata && wstrb == previous_wstrb && wlast == previous_wlast)
      else model.fail("WVALID dropped or W changed before WREADY");
    end
    if (previous_arvalid && !previous_arready) begin
      assert (arvalid && arid == previous_arid && araddr == previous_araddr && arlen == previous_arlen)
      else model.fail("ARVALID dropped or AR changed before ARREADY");
    end
    if (awvalid && !(previous_awvalid && !previous_awready)) begin
      assert (wvalid)
      else model.fail("AWVALID raised without the first WVALID");
      assert (address_queue.size() == 0)
      else model.fail("write address raised before the last W beat of the previous write");
    end
  endfunction

  // sample the coming edge
  always @(negedge clk) begin
    rcu_model model;
    longint now;
    logic aw_fire;
    logic w_fire;
    logic ar_fire;
    logic b_fire;
    logic r_fire;
    int pick;
    int write_pick;
    int candidates [$];
    address_t request;
    model = rcu_tb.model;
    now = model.edges + 1;
    aw_fire = awvalid & awready;
    w_fire = wvalid & wready;
    ar_fire = arvalid & arready;
    b_fire = bvalid & bready;
    r_fire = rvalid & rready;

    if (!rst_n) begin
      clear_state();
      bvalid_next = 0;
      rvalid_next = 0;
      was_reset = 1;
      for (int channel = 0; channel < 3; channel++) begin
        ready_next[channel] = next_ready(channel);
      end
    end else begin
      check_stable();
      was_reset = 0;

      // take requests
      if (aw_fire) begin
        check_write_address(now);
        request.id = awid;
        request.address = awaddr;
        request.length = awlen;
        request.log = awid == LOG_ID;
        request.partial_allowed = model.flushing;
        address_queue.push_back(request);
        address_total++;
      end
      if (w_fire) begin
        take_beat(now);
      end
      pair_writes(now);
      if (ar_fire) begin
        check_read_address(now);
      end

      // count pairs that complete in one cycle
      if (pair_waiting[0] && pair_waiting[1] && b_fire && r_fire) begin
        pairs_aligned++;
      end
      if (b_fire) begin
        pair_waiting[0] = 0;
      end
      if (r_fire) begin
        pair_waiting[1] = 0;
      end

      // retire responses
      if (b_fire) begin
        finish_write(b_entry, now);
        bvalid_next = 0;
      end
      if (r_fire) begin
        slot_busy[r_entry.id] = 0;
        line_busy.delete(r_entry.address);
        if (r_entry.response != RESPONSE_OKAY) begin
          model.error_response();
          errors++;
        end
        rvalid_next = 0;
      end

      // offer a held write response and a held read response together
      if (offer_pair && !bvalid_next && !rvalid_next) begin
        pick = -1;
        foreach (read_list[index]) begin
          if (pick < 0 && longint'(read_list[index].ready_edge) <= now) begin
            pick = index;
          end
        end
        write_pick = -1;
        foreach (writes[index]) begin
          if (write_pick < 0 && longint'(writes[index].ready_edge) <= now) begin
            write_pick = index;
          end
        end
        if (pick >= 0 && write_pick >= 0) begin
          r_next = read_list[pick];
          read_list.delete(pick);
          r_next.response = pair_response;
          r_data_next = model.memory.read_line(r_next.address);
          rvalid_next = 1;
          b_next = writes[write_pick];
          writes.delete(write_pick);
          b_next.response = pair_response;
          bvalid_next = 1;
          pair_waiting[0] = 1;
          pair_waiting[1] = 1;
          offer_pair = 0;
        end
      end

      // offer a write response
      if (!bvalid_next) begin
        candidates.delete();
        foreach (writes[index]) begin
          if (longint'(writes[index].ready_edge) <= now
              && !(writes[index].request.log ? hold_log : hold_lines)) begin
            candidates.push_back(index);
          end
        end
        if (candidates.size() > 0) begin
          pick = candidates[$urandom_range(candidates.size() - 1, 0)];
          b_next = writes[pick];
          writes.delete(pick);
          bvalid_next = 1;
        end
      end

      // offer a read response
      if (!rvalid_next && !hold_reads) begin
        candidates.delete();
        foreach (read_list[index]) begin
          if (longint'(read_list[index].ready_edge) <= now) begin
            candidates.push_back(index);
          end
        end
        if (candidates.size() > 0) begin
          pick = candidates[$urandom_range(candidates.size() - 1, 0)];
          r_next = read_list[pick];
          read_list.delete(pick);
          r_data_next = model.memory.read_line(r_next.address);
          rvalid_next = 1;
        end
      end

      for (int channel = 0; channel < 3; channel++) begin
        ready_next[channel] = next_ready(channel);
      end
      if (hold_w && address_queue.size() > data_queue.size()) begin
        ready_next[CHANNEL_W] = 0;
      end
    end

    previous_awvalid = awvalid;
    previous_awready = awready;
    previous_aw.id = awid;
    previous_aw.address = awaddr;
    previous_awlen_raw = awlen;
    previous_awsize = awsize;
    previous_awburst = awburst;
    previous_wvalid = wvalid;
    previous_wready = wready;
    previous_wdata = wdata;
    previous_wstrb = wstrb;
    previous_wlast = wlast;
    previous_arvalid = arvalid;
    previous_arready = arready;
    previous_arid = arid;
    previous_araddr = araddr;
    previous_arlen = arlen;
  end

  // drive after the edge
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    awready = ready_next[CHANNEL_AW];
    wready = ready_next[CHANNEL_W];
    arready = ready_next[CHANNEL_AR];
    bvalid_register = bvalid_next;
    b_entry = b_next;
    rvalid_register = rvalid_next;
    r_entry = r_next;
    r_data = r_data_next;
  end

endmodule
