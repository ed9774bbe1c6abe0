// Apply unit
module rcu_apply
  import rcu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic hold,
  input  logic test_mode,
  input  logic evict_valid,
  input  eviction_t evict,
  output logic evict_ready,
  input  logic [39:12] cfg_count_base,
  input  logic [39:7] cfg_log_base,
  input  logic [4:0] cfg_log_size,
  input  logic flush_active,
  output logic idle,
  output logic lines_busy,
  output logic [31:0] log_head,
  output logic ev_line_read,
  output logic ev_line_write,
  output logic ev_free,
  output logic [1:0] ev_axi_error,
  output logic ev_count_error,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [5:0] m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0] m_axi_wstrb,
  output logic m_axi_wlast,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [5:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [5:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [5:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  output logic free_valid,
  input  logic free_ready,
  output logic [35:0] free_id
);

  // lowest set bit of a slot vector
  function automatic logic [LINE_SLOTS-1:0] lowest_slot(input logic [LINE_SLOTS-1:0] candidates);
    lowest_slot = '0;
    for (int slot = LINE_SLOTS - 1; slot >= 0; slot--) begin
      if (candidates[slot]) begin
        lowest_slot = '0;
        lowest_slot[slot] = 1'b1;
      end
    end
  endfunction

  // number of a one-hot slot
  function automatic logic [4:0] slot_number(input logic [LINE_SLOTS-1:0] one_hot);
    slot_number = '0;
    for (int slot = 0; slot < LINE_SLOTS; slot++) begin
      if (one_hot[slot]) begin
        slot_number = slot_number | 5'(slot);
      end
    end
  endfunction

  // one-hot of a slot number
  function automatic logic [LINE_SLOTS-1:0] slot_bit(input logic [4:0] number, input logic enable);
    slot_bit = '0;
    slot_bit[number] = enable;
  endfunction

  // line address of a chunk line, in 32-byte units
  function automatic logic [39:5] line_address(input logic [39:12] base, input logic [LINE_BITS-1:0] line);
    line_address = {base + {2'd0, line[32:7]}, line[6:0]};
  endfunction

  // lookup stage
  logic lookup_valid;
  logic lookup_load;
  logic lookup_clk;
  logic [LINE_BITS-1:0] lookup_line;
  logic [2:0] lookup_index;
  logic [NET_BITS-1:0] lookup_delta;
  logic [LINE_SLOTS-1:0] lookup_match;

  // decision stage
  logic decide_valid;
  logic decide_load;
  logic decide_done;
  logic decide_clk;
  logic [LINE_BITS-1:0] decide_line;
  logic [2:0] decide_index;
  logic [NET_BITS-1:0] decide_delta;
  logic [LINE_SLOTS-1:0] decide_match;
  logic [39:5] decide_address;
  logic [LINE_SLOTS-1:0] hit;
  logic any_hit;
  logic hit_ready;
  logic merge_start;
  logic [LINE_SLOTS-1:0] free_slots;
  logic [LINE_SLOTS-1:0] allocate_pick;
  logic allocate_now;

  // slot table
  logic [LINE_SLOTS-1:0] in_use;
  logic [LINE_SLOTS-1:0] held;
  logic [LINE_SLOTS-1:0] writing;
  logic [LINE_SLOTS-1:0] releasing;
  logic [LINE_SLOTS-1:0] busy;
  logic [LINE_BITS-1:0] slot_line [LINE_SLOTS];
  logic [2:0] slot_index [LINE_SLOTS];
  logic [NET_BITS-1:0] slot_delta [LINE_SLOTS];
  logic [7:0] slot_free_mask [LINE_SLOTS];

  // read channel
  logic read_address_valid;
  logic read_ready;
  logic read_handshake;
  logic read_response_valid;
  logic [4:0] read_response_slot;
  logic read_response_error;
  logic [255:0] read_response_data;
  logic read_data_clk;
  logic read_fail;
  logic fill_start;
  logic fill_waiting;

  // update pipeline
  logic update_read_valid;
  logic [4:0] update_read_slot;
  logic [2:0] update_read_index;
  logic [NET_BITS-1:0] update_read_delta;
  logic update_capture_valid;
  logic [4:0] update_capture_slot;
  logic [2:0] update_capture_index;
  logic [NET_BITS-1:0] update_capture_delta;
  logic update_add_valid;
  logic [4:0] update_add_slot;
  logic [2:0] update_add_index;
  logic [NET_BITS-1:0] update_add_delta;
  logic [255:0] line_capture;
  logic capture_clk;
  logic [31:0] count_old;
  logic [33:0] count_sum;
  logic count_negative;
  logic count_overflow;
  logic [31:0] count_new;
  logic [31:0] write_count;
  logic [2:0] write_count_index;
  logic [255:0] line_update;

  // line RAM port
  logic ram_enable;
  logic ram_write;
  logic [4:0] ram_slot;
  logic [255:0] line_read_data;

  // line writes
  logic [LINE_SLOTS-1:0] write_grant;
  logic write_pick_load;
  logic write_pick_valid;
  logic [4:0] write_pick;
  logic write_pick_busy;
  logic write_waiting;
  logic line_write_possible;
  logic line_write_start;
  logic write_stage_read;
  logic write_stage_load;
  logic write_stage_zero;
  logic [4:0] write_slot;
  logic [39:5] write_address;
  logic [7:0] zero_mask;
  logic channel_free;
  logic writer_busy;
  logic beat_sent;
  logic prefer_log;

  // write responses
  logic response_ready;
  logic response_handshake;
  logic response_valid;
  logic [5:0] response_id;
  logic response_error;
  logic line_response;
  logic log_response;

  // release of finished lines
  logic [LINE_SLOTS-1:0] release_pick;
  logic release_active;
  logic release_start;
  logic [4:0] release_slot;
  logic [LINE_BITS-1:0] release_line;
  logic [4:0] line_select;
  logic [LINE_BITS-1:0] selected_line;
  logic [7:0] release_mask;
  logic [7:0] release_mask_next;
  logic [7:0] release_bit;
  logic [2:0] release_count;
  logic release_emit;
  logic release_last;
  logic release_clk;

  // free stream
  logic free_fifo_empty;
  logic free_fifo_full;
  logic [35:0] free_fifo_head;
  logic free_load;
  logic free_handshake;
  logic free_output_valid;

  // log writer
  logic log_full;
  logic log_request;
  logic log_grant;
  logic log_burst_active;
  logic log_beat_load;
  logic log_beat_first;
  logic log_beat_last;
  logic [31:0] log_beat_strobe;
  logic [255:0] log_beat_data;
  logic [39:0] log_burst_address;
  logic [1:0] log_burst_length;
  logic log_idle;

  // take an eviction into the lookup stage
  assign evict_ready = ~lookup_valid & ~hold;
  assign lookup_load = evict_valid & evict_ready;

  rcu_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_load),
    .test_enable(test_mode),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_line <= evict.id[35:3];
    lookup_index <= evict.id[2:0];
    lookup_delta <= evict.delta;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_load | (lookup_valid & ~decide_load);
    end
  end

  // register the CAM result into the decision stage
  // The lookup moves only into an empty decision stage, so its compare always sees the slot that the previous eviction allocated.
  assign decide_load = lookup_valid & ~decide_valid;

  rcu_clock_gate u_decide_gate (
    .clk(clk),
    .enable(decide_load),
    .test_enable(test_mode),
    .gated_clk(decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_line <= lookup_line;
    decide_index <= lookup_index;
    decide_delta <= lookup_delta;
    decide_match <= lookup_match;
    decide_address <= line_address(cfg_count_base, lookup_line);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= decide_load | (decide_valid & ~decide_done);
    end
  end

  // merge into a line in flight
  // The capture register holds a line until its write cycle, so a merge waits while another merge is one step ahead.
  // A waiting line write or fill holds off new merges until the pipeline has drained for it, so neither can starve.
  assign hit = decide_match & in_use;
  assign any_hit = |hit;
  assign hit_ready = |(hit & (held | writing) & ~busy);
  assign merge_start = decide_valid & hit_ready & ~update_read_valid & ~update_add_valid & ~write_waiting & ~fill_waiting;

  // or allocate a free slot
  assign free_slots = ~in_use & ~busy;
  assign allocate_pick = lowest_slot(free_slots);
  assign allocate_now = decide_valid & ~any_hit & (|free_slots) & ~read_address_valid;

  assign decide_done = merge_start | allocate_now;

  // slot table
  rcu_line_slots u_slots (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .lookup_line(lookup_line),
    .lookup_match(lookup_match),
    .allocate(allocate_pick & {LINE_SLOTS{allocate_now}}),
    .allocate_line(decide_line),
    .allocate_index(decide_index),
    .allocate_delta(decide_delta),
    .fill(slot_bit(read_response_slot, fill_start)),
    .read_error(slot_bit(read_response_slot, read_fail)),
    .merge(hit & {LINE_SLOTS{merge_start}}),
    .merge_index(decide_index),
    .write_issue(slot_bit(write_pick, line_write_start)),
    .zero_record(slot_bit(write_slot, write_stage_zero)),
    .zero_mask(zero_mask),
    .write_response(slot_bit(response_id[4:0], line_response)),
    .write_error(response_error),
    .release_done(slot_bit(release_slot, release_emit & release_last)),
    .in_use(in_use),
    .held(held),
    .writing(writing),
    .releasing(releasing),
    .slot_line(slot_line),
    .slot_index(slot_index),
    .slot_delta(slot_delta),
    .slot_free_mask(slot_free_mask)
  );

  // mark slots with an update in the pipeline
  assign busy = slot_bit(update_read_slot, update_read_valid)
              | slot_bit(update_capture_slot, update_capture_valid)
              | slot_bit(update_add_slot, update_add_valid);

  // issue the line read
  assign m_axi_arvalid = read_address_valid & ~hold;
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address_valid <= 1'b0;
      m_axi_arid <= '0;
      m_axi_araddr <= '0;
    end else begin
      if (allocate_now) begin
        read_address_valid <= 1'b1;
        m_axi_arid <= {1'b0, slot_number(allocate_pick)};
        m_axi_araddr <= {decide_address, 5'd0};
      end else if (m_axi_arvalid & m_axi_arready) begin
        read_address_valid <= 1'b0;
      end
    end
  end

  // capture the read response
  assign m_axi_rready = read_ready & ~hold;
  assign read_handshake = m_axi_rvalid & m_axi_rready;
  assign read_fail = read_response_valid & read_response_error;
  assign fill_start = read_response_valid & ~read_response_error & ~update_read_valid & ~update_capture_valid & ~update_add_valid;
  assign fill_waiting = read_response_valid & ~read_response_error & (update_read_valid | update_capture_valid | update_add_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_response_valid <= 1'b0;
      read_response_slot <= '0;
      read_response_error <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      read_response_valid <= read_handshake | (read_response_valid & ~read_fail & ~fill_start);
      read_ready <= ~(read_handshake | (read_response_valid & ~read_fail & ~fill_start));
      if (read_handshake) begin
        read_response_slot <= m_axi_rid[4:0];
        read_response_error <= (m_axi_rresp != 2'b00);
      end
    end
  end

  rcu_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(read_handshake),
    .test_enable(test_mode),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_response_data <= m_axi_rdata;
  end

  // step the update pipeline: read, capture, add, write
  always_ff @(posedge clk) begin
    if (reset) begin
      update_read_valid <= 1'b0;
      update_capture_valid <= 1'b0;
      update_add_valid <= 1'b0;
    end else begin
      update_read_valid <= merge_start;
      update_capture_valid <= update_read_valid;
      update_add_valid <= update_capture_valid | fill_start;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_read_slot <= '0;
      update_read_index <= '0;
      update_read_delta <= '0;
      update_capture_slot <= '0;
      update_capture_index <= '0;
      update_capture_delta <= '0;
      update_add_slot <= '0;
      update_add_index <= '0;
      update_add_delta <= '0;
    end else begin
      if (merge_start) begin
        update_read_slot <= slot_number(hit);
        update_read_index <= decide_index;
        update_read_delta <= decide_delta;
      end
      update_capture_slot <= update_read_slot;
      update_capture_index <= update_read_index;
      update_capture_delta <= update_read_delta;
      if (update_capture_valid) begin
        update_add_slot <= update_capture_slot;
        update_add_index <= update_capture_index;
        update_add_delta <= update_capture_delta;
      end else if (fill_start) begin
        update_add_slot <= read_response_slot;
        update_add_index <= slot_index[read_response_slot];
        update_add_delta <= slot_delta[read_response_slot];
      end
    end
  end

  // capture the line from the RAM or from the read response
  rcu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(update_capture_valid | fill_start),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (update_capture_valid) begin
      line_capture <= line_read_data;
    end else begin
      line_capture <= read_response_data;
    end
  end

  // add the delta and clamp
  assign count_old = line_capture[32*update_add_index +: 32];
  assign count_sum = {2'b00, count_old} + {{14{update_add_delta[NET_BITS-1]}}, update_add_delta};
  assign count_negative = count_sum[33];
  assign count_overflow = ~count_sum[33] & count_sum[32];

  always_comb begin
    if (count_negative) begin
      count_new = 32'd0;
    end else if (count_overflow) begin
      count_new = 32'hFFFF_FFFF;
    end else begin
      count_new = count_sum[31:0];
    end
  end

  // hold the new count for the write cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      write_count <= '0;
      write_count_index <= '0;
    end else if (update_add_valid) begin
      write_count <= count_new;
      write_count_index <= update_add_index;
    end
  end

  // write the captured line back with the new count
  always_comb begin
    for (int count = 0; count < 8; count++) begin
      if (write_count_index == 3'(count)) begin
        line_update[32*count +: 32] = write_count;
      end else begin
        line_update[32*count +: 32] = line_capture[32*count +: 32];
      end
    end
  end

  // command the line RAM for the next cycle
  // An add in progress owns the next cycle for its write, so merges and line writes wait for it.
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_slot <= '0;
    end else begin
      ram_enable <= update_add_valid | merge_start | line_write_start;
      ram_write <= update_add_valid;
      if (update_add_valid) begin
        ram_slot <= update_add_slot;
      end else if (merge_start) begin
        ram_slot <= slot_number(hit);
      end else begin
        ram_slot <= write_pick;
      end
    end
  end

  rcu_sram_64x256 u_line_ram (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(ram_enable),
    .write_enable(ram_write),
    .address({1'b0, ram_slot}),
    .write_data(line_update),
    .read_data(line_read_data)
  );

  // pick the next held line to write, in round-robin order
  // The pick is registered and kept until its write starts, because a held line stays held until then.
  rcu_round_robin #(
    .REQUESTERS(LINE_SLOTS)
  ) u_write_pick (
    .clk(clk),
    .reset(reset),
    .request(held),
    .advance(write_pick_load),
    .grant(write_grant)
  );

  assign write_pick_load = ~write_pick_valid & (|held);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pick_valid <= 1'b0;
      write_pick <= '0;
    end else begin
      write_pick_valid <= write_pick_load | (write_pick_valid & ~line_write_start);
      if (write_pick_load) begin
        write_pick <= slot_number(write_grant);
      end
    end
  end

  // wait for a merge into the picked line to finish
  // Its add needs no compare here, because an add holds off every line write.
  assign write_pick_busy = (update_read_valid & (update_read_slot == write_pick))
                         | (update_capture_valid & (update_capture_slot == write_pick));

  // share the write channel between lines and log bursts, taking turns while lines are held
  assign channel_free = ~write_stage_read & ~write_stage_load & ~log_burst_active & ~writer_busy;
  assign log_grant = channel_free & log_request & (prefer_log | ~write_pick_valid);
  assign write_waiting = channel_free & write_pick_valid & ~(log_request & prefer_log);
  assign line_write_possible = ~write_pick_busy & ~update_add_valid;
  assign line_write_start = write_waiting & line_write_possible;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_log <= 1'b0;
      write_stage_read <= 1'b0;
      write_stage_load <= 1'b0;
      write_stage_zero <= 1'b0;
      write_slot <= '0;
      write_address <= '0;
    end else begin
      if (line_write_start) begin
        prefer_log <= 1'b1;
      end else if (log_grant) begin
        prefer_log <= 1'b0;
      end
      write_stage_read <= line_write_start;
      write_stage_load <= write_stage_read;
      write_stage_zero <= write_stage_load;
      if (line_write_start) begin
        write_slot <= write_pick;
      end
      if (write_stage_read) begin
        write_address <= line_address(cfg_count_base, selected_line);
      end
    end
  end

  // record which counts the write leaves at zero
  always_comb begin
    for (int count = 0; count < 8; count++) begin
      zero_mask[count] = (m_axi_wdata[32*count +: 32] == 32'd0);
    end
  end

  rcu_axi_writer u_writer (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .test_mode(test_mode),
    .line_load(write_stage_load),
    .line_slot(write_slot),
    .line_address({write_address, 5'd0}),
    .line_data(line_read_data),
    .log_load(log_beat_load),
    .log_first(log_beat_first),
    .log_last(log_beat_last),
    .log_address(log_burst_address),
    .log_length(log_burst_length),
    .log_strobe(log_beat_strobe),
    .log_data(log_beat_data),
    .busy(writer_busy),
    .beat_sent(beat_sent),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast)
  );

  // capture the write response
  // Every response is handled in the cycle after it arrives, so bready stays high.
  assign m_axi_bready = response_ready & ~hold;
  assign response_handshake = m_axi_bvalid & m_axi_bready;
  assign line_response = response_valid & ~response_id[5];
  assign log_response = response_valid & response_id[5];

  always_ff @(posedge clk) begin
    if (reset) begin
      response_ready <= 1'b0;
      response_valid <= 1'b0;
      response_id <= '0;
      response_error <= 1'b0;
    end else begin
      response_ready <= 1'b1;
      response_valid <= response_handshake;
      if (response_handshake) begin
        response_id <= m_axi_bid;
        response_error <= (m_axi_bresp != 2'b00);
      end
    end
  end

  // load the next line to release
  // The release shares the slot line multiplexer with the write address, which has the first claim on it.
  assign release_pick = lowest_slot(releasing);
  assign release_start = ~release_active & (|releasing) & ~write_stage_read;
  assign line_select = write_stage_read ? write_slot : slot_number(release_pick);
  assign selected_line = slot_line[line_select];
  assign release_mask_next = slot_free_mask[line_select];

  rcu_clock_gate u_release_gate (
    .clk(clk),
    .enable(release_start),
    .test_enable(test_mode),
    .gated_clk(release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_line <= selected_line;
  end

  // send one free and one record per zero count, lowest count first
  always_comb begin
    release_bit = '0;
    release_count = '0;
    for (int count = 7; count >= 0; count--) begin
      if (release_mask[count]) begin
        release_bit = '0;
        release_bit[count] = 1'b1;
        release_count = 3'(count);
      end
    end
  end

  assign release_emit = release_active & ~free_fifo_full & ~log_full;
  assign release_last = ((release_mask & ~release_bit) == 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      release_active <= 1'b0;
      release_slot <= '0;
      release_mask <= '0;
    end else if (release_start) begin
      release_active <= 1'b1;
      release_slot <= slot_number(release_pick);
      release_mask <= release_mask_next;
    end else if (release_emit) begin
      release_mask <= release_mask & ~release_bit;
      if (release_last) begin
        release_active <= 1'b0;
      end
    end
  end

  // queue the frees
  rcu_fifo #(
    .WIDTH(36),
    .DEPTH(8)
  ) u_free_fifo (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .push(release_emit),
    .push_data({release_line, release_count}),
    .pop(free_load),
    .head(free_fifo_head),
    .empty(free_fifo_empty),
    .full(free_fifo_full),
    .count()
  );

  // drive the free stream from its own register
  assign free_valid = free_output_valid & ~hold;
  assign free_handshake = free_valid & free_ready;
  assign free_load = ~free_fifo_empty & (~free_output_valid | free_handshake);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_output_valid <= 1'b0;
      free_id <= '0;
    end else begin
      free_output_valid <= free_load | (free_output_valid & ~free_handshake);
      if (free_load) begin
        free_id <= free_fifo_head;
      end
    end
  end

  // log the frees
  rcu_log_writer u_log (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .cfg_log_base(cfg_log_base),
    .cfg_log_size(cfg_log_size),
    .flush_active(flush_active),
    .append(release_emit),
    .append_id({release_line, release_count}),
    .full(log_full),
    .request(log_request),
    .grant(log_grant),
    .burst_active(log_burst_active),
    .beat_load(log_beat_load),
    .beat_first(log_beat_first),
    .beat_last(log_beat_last),
    .beat_strobe(log_beat_strobe),
    .beat_data(log_beat_data),
    .burst_address(log_burst_address),
    .burst_length(log_burst_length),
    .beat_sent(beat_sent),
    .response(log_response),
    .log_head(log_head),
    .idle(log_idle)
  );

  // count events for the statistics
  // Each bit of ev_axi_error flags one channel's error response (0: R, 1: B), and the registers add both.
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_line_read <= 1'b0;
      ev_line_write <= 1'b0;
      ev_free <= 1'b0;
      ev_axi_error <= '0;
      ev_count_error <= 1'b0;
    end else begin
      ev_line_read <= allocate_now;
      ev_line_write <= line_write_start;
      ev_free <= free_handshake;
      ev_axi_error <= {response_valid & response_error, read_fail};
      ev_count_error <= update_add_valid & (count_negative | count_overflow);
    end
  end

  // report activity
  assign lines_busy = |in_use;
  assign idle = ~lines_busy & ~lookup_valid & ~decide_valid & log_idle & free_fifo_empty & ~free_output_valid;

endmodule
