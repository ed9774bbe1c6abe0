// Bonin-RCU top-level testbench
`timescale 1ns/1ps
module rcu_tb;
  import rcu_model_pkg::*;

  localparam int CHAINS = rcu_pkg::SCAN_CHAINS;
  localparam real RESET_DELAY = 0.1;
  localparam real DRIVE_DELAY = 0.2;
  localparam int CLEAR_CYCLES = 256;
  localparam int DRAIN_LIMIT = 13;
  localparam int PROMPT_FLUSH_LIMIT = 1000;
  localparam int WRITE_BOUND = 64;
  localparam int FOLLOW_LIMIT = 1000;
  localparam int STATISTIC_DELAY = 32;
  localparam int MODE_IDLE = 0;
  localparam int MODE_WORKING_SET = 1;
  localparam int MODE_SINGLE = 2;
  localparam int MODE_SPACE = 3;

  rcu_model model;
  real period;
  int seed;
  string test;
  longint cycle_limit;
  longint trace_from;
  longint trace_to;

  // ports of the design
  logic clk;
  logic rst_n;
  logic ing0_valid;
  logic ing0_ready;
  logic [63:0] ing0_data;
  logic ing1_valid;
  logic ing1_ready;
  logic [63:0] ing1_data;
  logic ing_drained;
  logic flush_valid;
  logic flush_ready;
  logic flush_done;
  logic s_axil_aresetn;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic lite_phase;
  logic irq;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [5:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [5:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [5:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [5:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic free_valid;
  logic free_ready;
  logic [35:0] free_id;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // monitor state
  logic rst_previous;
  logic rst_before_previous;
  bit reset_applied;
  longint release_edge;
  bit flush_request;
  logic flush_valid_next;
  bit flush_busy;
  longint flush_accept_edge;
  longint flush_done_edge;
  int flushes_done;
  logic previous_flush_done;
  logic lanes_fired_previous;
  bit drain_check;
  longint drain_deadline;

  // line write progress
  bit progress_watch;
  bit progress_every_update;
  string progress_case;
  logic [39:0] progress_slot_line [32];
  longint progress_since [logic [39:0]];
  bit progress_late [logic [39:0]];
  longint progress_write_edges [$];
  longint progress_first;
  longint progress_last;
  int progress_updates;
  longint progress_longest;

  rcu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing0_valid(ing0_valid),
    .ing0_ready(ing0_ready),
    .ing0_data(ing0_data),
    .ing1_valid(ing1_valid),
    .ing1_ready(ing1_ready),
    .ing1_data(ing1_data),
    .ing_drained(ing_drained),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_done(flush_done),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .lite_phase(lite_phase),
    .irq(irq),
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
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_id(free_id),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rcu_tb_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast)
  );

  rcu_tb_free_sink u_free (
    .clk(clk),
    .rst_n(rst_n),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_id(free_id)
  );

  rcu_tb_ingress u_ingress (
    .clk(clk),
    .ing0_valid(ing0_valid),
    .ing0_ready(ing0_ready),
    .ing0_data(ing0_data),
    .ing1_valid(ing1_valid),
    .ing1_ready(ing1_ready),
    .ing1_data(ing1_data)
  );

  rcu_tb_lite_master u_lite (
    .clk(clk),
    .period(period),
    .rst_n(rst_n),
    .aresetn(s_axil_aresetn),
    .lite_phase(lite_phase),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .awaddr(s_axil_awaddr),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .bresp(s_axil_bresp),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .araddr(s_axil_araddr),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp)
  );

  // start the clock with both resets low
  initial begin
    period = 1.25;
    seed = 1;
    test = "workload";
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    trace_from = -1;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    model = new(seed);
    cycle_limit = 400000;
    clk = 0;
    rst_n = 0;
    s_axil_aresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    flush_valid = 0;
    flush_valid_next = 0;
    flush_request = 0;
    rst_previous = 1;
    rst_before_previous = 1;
    reset_applied = 0;
    release_edge = -1;
    flush_busy = 0;
    flush_accept_edge = -1;
    flush_done_edge = -1;
    flushes_done = 0;
    previous_flush_done = 0;
    lanes_fired_previous = 0;
    drain_check = 0;
    drain_deadline = -1;
    progress_watch = 0;
    progress_every_update = 0;
    progress_case = "";
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    model.edges++;
  end

  // drive flush_valid after each edge
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    flush_valid = flush_valid_next;
  end

  // check the core outputs
  always @(negedge clk) begin
    longint now;
    bit window;
    logic lanes_fired;
    now = model.edges + 1;
    window = !rst_previous || !rst_before_previous;

    // check readies and valids in reset
    if (window) begin
      assert (!ing0_ready && !ing1_ready && !flush_ready && !m_axi_bready && !m_axi_rready)
      else model.fail($sformatf("ready high during core reset: ing %0d%0d flush %0d bready %0d rready %0d",
                                ing0_ready, ing1_ready, flush_ready, m_axi_bready, m_axi_rready));
      assert (!free_valid && !m_axi_awvalid && !m_axi_wvalid && !m_axi_arvalid)
      else model.fail($sformatf("valid high during core reset: free %0d aw %0d w %0d ar %0d", free_valid,
                                m_axi_awvalid, m_axi_wvalid, m_axi_arvalid));
    end

    // lose everything not in memory
    if (!rst_n && !rst_previous && !reset_applied) begin
      model.core_reset();
      u_lite.mark_write_uncertain();
      reset_applied = 1;
      flush_busy = 0;
      flush_request = 0;
      drain_deadline = -1;
    end
    if (rst_n && !rst_previous) begin
      release_edge = now;
      reset_applied = 0;
    end

    // check the table clear
    if (release_edge >= 0 && now <= release_edge + CLEAR_CYCLES) begin
      assert (!ing0_ready && !ing1_ready && !flush_ready && !ing_drained)
      else model.fail($sformatf("ing_ready %0d%0d flush_ready %0d ing_drained %0d during the table clear",
                                ing0_ready, ing1_ready, flush_ready, ing_drained));
    end

    // flush protocol
    if (flush_busy && now > flush_accept_edge && !flush_done) begin
      assert (!flush_ready)
      else model.fail("flush_ready high while a flush is in progress");
    end
    if (flush_busy && now > flush_accept_edge) begin
      assert (!ing0_ready && !ing1_ready)
      else model.fail("ingress ready between a flush handshake and flush_done");
    end
    if (flush_done && previous_flush_done) begin
      model.fail("flush_done high for more than one cycle");
    end
    if (flush_done && !previous_flush_done && rst_n && !window) begin
      if (!flush_busy) begin
        model.fail("flush_done without a flush");
      end else begin
        flush_busy = 0;
        flush_done_edge = now;
        flushes_done++;
        assert (ing_drained)
        else model.fail("ing_drained low at flush_done");
        assert (u_memory.outstanding() == 0)
        else model.fail($sformatf("flush_done with %0d AXI transactions open", u_memory.outstanding()));
        model.flush_completed(now);
        $display("[%0d] flush %0d done after %0d cycles", now, flushes_done, now - flush_accept_edge);
      end
    end
    if (flush_valid && flush_ready && !window) begin
      assert (!flush_busy)
      else model.fail("flush accepted while a flush is in progress");
      flush_busy = 1;
      flush_accept_edge = now;
      flush_request = 0;
      model.flush_accepted();
    end
    previous_flush_done = flush_done;
    flush_valid_next = flush_request;

    // check ing_drained
    if (lanes_fired_previous && !window) begin
      assert (!ing_drained)
      else model.fail("ing_drained high in the cycle after an acceptance");
    end
    lanes_fired = (ing0_valid && ing0_ready) || (ing1_valid && ing1_ready);
    if (lanes_fired && drain_check) begin
      drain_deadline = now + DRAIN_LIMIT + 1;
    end
    if (drain_deadline >= 0 && now == drain_deadline) begin
      assert (ing_drained)
      else model.fail($sformatf("ing_drained still low %0d cycles after the last acceptance", DRAIN_LIMIT));
      drain_deadline = -1;
    end
    lanes_fired_previous = lanes_fired;

    // trace the ports on request
    if (now >= trace_from && now <= trace_to) begin
      $write("trace %0d rst %b lite %b%b phase %b ing %b%b/%b%b drained %b flush %b%b%b ", now, rst_n,
             s_axil_aresetn, u_lite.lite_clock, lite_phase, ing0_valid, ing0_ready, ing1_valid, ing1_ready,
             ing_drained, flush_valid, flush_ready, flush_done);
      $write("aw %b%b w %b%b b %b%b ar %b%b r %b%b free %b%b ", m_axi_awvalid, m_axi_awready, m_axi_wvalid,
             m_axi_wready, m_axi_bvalid, m_axi_bready, m_axi_arvalid, m_axi_arready, m_axi_rvalid,
             m_axi_rready, free_valid, free_ready);
      $display("axil aw %b%b w %b%b b %b%b ar %b%b r %b%b", s_axil_awvalid, s_axil_awready, s_axil_wvalid,
               s_axil_wready, s_axil_bvalid, s_axil_bready, s_axil_arvalid, s_axil_arready, s_axil_rvalid,
               s_axil_rready);
    end

    // watchdog
    if (now > cycle_limit) begin
      model.fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle_limit));
      $display("BENCH FAIL: watchdog");
      $finish;
    end

    rst_before_previous = rst_previous;
    rst_previous = rst_n;
  end

  // follow each changed line to its write
  always @(negedge clk) begin
    longint now;
    logic fired [2];
    logic [63:0] word [2];
    logic [39:0] line;
    logic [1:0] op;
    longint waited;
    now = model.edges + 1;
    fired[0] = ing0_valid & ing0_ready;
    fired[1] = ing1_valid & ing1_ready;
    word[0] = ing0_data;
    word[1] = ing1_data;
    if (progress_watch && rst_n) begin

      // mark lines changed by an eviction
      for (int lane = 0; lane < 2; lane++) begin
        op = word[lane][53:52];
        if (fired[lane] && (op == OP_SEND || (progress_every_update && op == OP_ADD))) begin
          line = model.address_of(word[lane][35:0]);
          if (!progress_since.exists(line) || progress_since[line] < 0) begin
            progress_since[line] = now;
            progress_late[line] = 0;
          end
          if (progress_updates == 0) begin
            progress_first = now;
          end
          progress_last = now;
          progress_updates++;
        end
      end

      // mark lines whose read data arrived
      if (m_axi_arvalid && m_axi_arready && m_axi_arid < LOG_ID) begin
        progress_slot_line[m_axi_arid[4:0]] = m_axi_araddr;
      end
      if (m_axi_rvalid && m_axi_rready && m_axi_rid < LOG_ID && m_axi_rresp == RESPONSE_OKAY) begin
        line = progress_slot_line[m_axi_rid[4:0]];
        if (progress_since.exists(line) && progress_since[line] < 0) begin
          progress_since[line] = now;
          progress_late[line] = 0;
        end
      end

      // A write clears every change accepted before it. A change that merges after the write data
      // has gone is written again after the response, which the comparison at the end of each case checks.
      if (m_axi_awvalid && m_axi_awready && m_axi_awid < LOG_ID && progress_since.exists(m_axi_awaddr)) begin
        line = m_axi_awaddr;
        assert (progress_slot_line[m_axi_awid[4:0]] == line)
        else model.fail($sformatf("write progress %s: line write of %h with AWID %0d, whose read was of %h",
                                  progress_case, line, m_axi_awid, progress_slot_line[m_axi_awid[4:0]]));
        if (progress_since[line] >= 0) begin
          waited = now - progress_since[line];
          if (waited > progress_longest) begin
            progress_longest = waited;
          end
          if (progress_late[line]) begin
            $display("[%0d] write progress %s: line %h written %0d cycles after its change at cycle %0d", now,
                     progress_case, line, waited, progress_since[line]);
          end
        end
        progress_since[line] = -1;
        progress_write_edges.push_back(now);
      end

      // check the bound
      foreach (progress_since[key]) begin
        if (progress_since[key] >= 0 && !progress_late[key] && now - progress_since[key] > WRITE_BOUND) begin
          model.fail({$sformatf("write progress %s: line %h changed at cycle %0d and has had no line write for ",
                                progress_case, key, progress_since[key]),
                      $sformatf("%0d cycles; the bound is %0d cycles from the line's read data or from the update ",
                                WRITE_BOUND, WRITE_BOUND),
                      "that changed it"});
          progress_late[key] = 1;
        end
      end
    end
  end

  // wait a number of core cycles
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // wait for the lanes and flush
  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (!(ing0_ready && ing1_ready && flush_ready)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("the lanes and flush were not ready %0d cycles after reset", limit));
        return;
      end
    end
  endtask

  // wait for the queued updates
  task automatic wait_ingress(input int limit);
    int waited;
    waited = 0;
    while (!u_ingress.idle() || ing0_valid || ing1_valid) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("queued updates not accepted within %0d cycles", limit));
        return;
      end
    end
  endtask

  // flush and wait for flush_done
  task automatic flush(output longint duration);
    int earlier;
    int waited;
    earlier = flushes_done;
    flush_request = 1;
    waited = 0;
    while (flushes_done == earlier) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        model.fail("no flush_done within 200000 cycles");
        finish_run();
      end
    end
    duration = flush_done_edge - flush_accept_edge;
  endtask

  task automatic flush_now();
    longint duration;
    flush(duration);
  endtask

  // stop traffic and flush
  task automatic drain_and_flush();
    u_ingress.mode = MODE_IDLE;
    wait_ingress(20000);
    flush_now();
  endtask

  // access a register
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe);
    logic [2:0] response;
    u_lite.write_register(address, data, strobe, $urandom_range(2, 0), response);
    assert (response == {1'b0, model.expected_response(address)})
    else model.fail($sformatf("write of %h answered %b", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [2:0] response;
    u_lite.read_register(address, data, response);
    assert (response == {1'b0, model.expected_response(address)})
    else model.fail($sformatf("read of %h answered %b", address, response));
  endtask

  // compare a register with the model
  task automatic check_register(input logic [11:0] address, input bit quiet);
    logic [31:0] data;
    logic [31:0] expected;
    bit known;
    read_register(address, data);
    expected = model.expected_register(address, quiet, known);
    if (known) begin
      assert (data == expected)
      else model.fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  // check every register when quiet
  task automatic check_quiet_registers();
    logic [31:0] updates;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] status;
    logic [31:0] enable;
    cycles(40);
    for (int address = 0; address <= int'(REGISTER_NEAR_LIMIT); address += 4) begin
      check_register(12'(address), 1);
    end
    for (int index = 0; index < STATISTICS; index++) begin
      check_register(12'(int'(REGISTER_STATISTICS) + 4 * index), 1);
    end
    read_register(REGISTER_STATISTICS + 4 * STAT_UPDATES, updates);
    read_register(REGISTER_STATISTICS + 4 * STAT_HITS, hits);
    read_register(REGISTER_STATISTICS + 4 * STAT_MISSES, misses);
    assert (hits + misses == updates)
    else model.fail($sformatf("STAT_HITS %0d plus STAT_MISSES %0d differ from STAT_UPDATES %0d", hits,
                              misses, updates));
    read_register(REGISTER_IRQ_STATUS, status);
    read_register(REGISTER_IRQ_ENABLE, enable);
    cycles(4);
    assert (irq == |(status & enable & 32'hF))
    else model.fail($sformatf("irq %0d with IRQ_STATUS %h and IRQ_ENABLE %h", irq, status, enable));
  endtask

  // print the verdict
  task automatic finish_run();
    model.check_log();
    $display("[%0d] memory saw %0d line reads, %0d line writes, %0d log writes and %0d error responses; %0d frees",
             model.edges, u_memory.reads, u_memory.line_writes, u_memory.log_writes, u_memory.errors,
             u_free.frees);
    if (model.failures == 0) begin
      $display("[%0d] test %s finished", model.edges, test);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in test %s", model.failures, test);
    end
    $finish;
  endtask

  // release both resets after power-on
  task automatic power_on();
    logic [31:0] data;
    logic [2:0] response;
    repeat (10) @(posedge clk);
    #(RESET_DELAY);
    rst_n = 1;
    s_axil_aresetn = 1;
    u_lite.rephase_request = 1;
    wait (u_lite.running && !u_lite.rephase_request);
    u_lite.read_register(REGISTER_ID, data, response);
    assert (response == 3'b000 && data == BLOCK_ID)
    else model.fail($sformatf("first AXI4-Lite read after power-on answered %b with %h", response, data));
    $display("[%0d] power-on: first AXI4-Lite read returned %h", model.edges, data);
    wait_ready(2000);
    $display("[%0d] power-on: table clear ended", model.edges);
  endtask

  // pulse rst_n alone
  task automatic core_reset(input int length, input bit on_lite_edge);
    @(posedge u_lite.lite_clock);
    if (on_lite_edge) begin
      @(posedge clk);
    end
    #(RESET_DELAY);
    rst_n = 0;
    $display("[%0d] core reset for %0d cycles, %s lite edge", model.edges, length,
             on_lite_edge ? "starting on a" : "starting off a");
    repeat (length) @(posedge clk);
    #(RESET_DELAY);
    rst_n = 1;
  endtask

  // pulse s_axil_aresetn alone
  task automatic lite_reset(input int length);
    @(posedge u_lite.lite_clock);
    #(RESET_DELAY);
    s_axil_aresetn = 0;
    $display("[%0d] AXI4-Lite reset for %0d lite cycles", model.edges, length);
    repeat (length) @(posedge u_lite.lite_clock);
    #(RESET_DELAY);
    s_axil_aresetn = 1;
  endtask

  // pulse both resets and phase again
  task automatic both_reset(input int length);
    @(posedge u_lite.lite_clock);
    #(RESET_DELAY);
    u_lite.phase_check = 0;
    rst_n = 0;
    s_axil_aresetn = 0;
    $display("[%0d] both resets for %0d cycles", model.edges, length);
    repeat (length) @(posedge clk);
    #(RESET_DELAY);
    rst_n = 1;
    s_axil_aresetn = 1;
    u_lite.rephase_request = 1;
    wait (u_lite.running && !u_lite.rephase_request);
    $display("[%0d] AXI4-Lite master phased again", model.edges);
  endtask

  // draw an unused ID at a table place
  function automatic logic [35:0] fresh_id(input int slice, input int bank, input int row);
    logic [23:0] upper;
    logic [35:0] id;
    do begin
      upper = 24'($urandom());
      upper[8] = 1'b1;
      id = id_at(slice, bank, row, upper);
    end while (model.records.exists(id));
    return id;
  endfunction

  function automatic logic [35:0] random_id();
    return fresh_id($urandom_range(3, 0), $urandom_range(3, 0), $urandom_range(255, 0));
  endfunction

  // draw whole lines, two IDs a row at most
  function automatic void build_working_set(input int lines);
    int per_row [logic [11:0]];
    logic [35:0] base;
    bit fits;
    int attempts;
    u_ingress.working_set.delete();
    attempts = 0;
    while (u_ingress.working_set.size() < 8 * lines && attempts < 100000) begin
      attempts++;
      base = {$urandom(), 4'($urandom())};
      base[2:0] = 3'd0;
      base[20] = 1'b1;
      fits = 1;
      for (int index = 0; index < 8; index++) begin
        if (per_row.exists(hash_of(base + 36'(index))) && per_row[hash_of(base + 36'(index))] >= 2) begin
          fits = 0;
        end
      end
      if (!fits) begin
        continue;
      end
      for (int index = 0; index < 8; index++) begin
        if (per_row.exists(hash_of(base + 36'(index)))) begin
          per_row[hash_of(base + 36'(index))]++;
        end else begin
          per_row[hash_of(base + 36'(index))] = 1;
        end
        u_ingress.working_set.push_back(base + 36'(index));
      end
    end
  endfunction

  // queue an update
  function automatic void offer(input int lane, input logic [35:0] id, input int delta,
                                input logic [1:0] op);
    if (lane == 0) begin
      u_ingress.queue0.push_back(ingress_word(id, delta, op));
    end else begin
      u_ingress.queue1.push_back(ingress_word(id, delta, op));
    end
  endfunction

  // set the ordinary pace
  task automatic ordinary_pace();
    u_memory.ready_percent[0] = 90;
    u_memory.ready_percent[1] = 90;
    u_memory.ready_percent[2] = 90;
    u_memory.stall_percent = 0;
    u_memory.latency_shortest = 4;
    u_memory.latency_longest = 20;
    u_free.ready_percent = 90;
    u_free.stall_percent = 0;
  endtask

  // measure updates per cycle
  task automatic measure(input int window, output real rate);
    longint earlier;
    earlier = u_ingress.accepted[0] + u_ingress.accepted[1];
    cycles(window);
    rate = real'(u_ingress.accepted[0] + u_ingress.accepted[1] - earlier) / real'(window);
  endtask

  // run the sustained workload
  task automatic test_workload();
    real rate;
    build_working_set(256);
    ordinary_pace();
    u_ingress.delta_largest = 3;
    u_ingress.mode = MODE_WORKING_SET;
    $display("[%0d] workload: warm-up over %0d IDs", model.edges, u_ingress.working_set.size());
    cycles(2000);
    measure(3000, rate);
    $display("FIGURE updates_per_cycle_uniform %0.4f", rate);
    drain_and_flush();

    u_ingress.single_id = random_id();
    u_ingress.delta_largest = 1000;
    u_ingress.mode = MODE_SINGLE;
    cycles(100);
    measure(3000, rate);
    $display("FIGURE updates_per_cycle_single_id %0.4f", rate);
    drain_and_flush();

    // keep AXI4 and frees busy
    $display("[%0d] workload: evictions, sends and frees", model.edges);
    u_ingress.delta_largest = 3;
    u_ingress.send_percent = 20;
    u_ingress.offer_percent = 30;
    u_ingress.mode = MODE_SPACE;
    u_memory.stall_percent = 2;
    u_memory.stall_longest = 20;
    u_free.stall_percent = 2;
    u_free.stall_longest = 20;
    cycles(3000);
    drain_and_flush();
    u_ingress.send_percent = 0;
    u_ingress.offer_percent = 100;
  endtask

  // count cycles with a lane not ready
  task automatic test_uniform();
    int slice;
    logic [35:0] id;
    build_working_set(768);
    ordinary_pace();
    u_ingress.delta_largest = 3;
    u_ingress.mode = MODE_WORKING_SET;
    cycles(200);
    u_ingress.count_not_ready = 1;
    for (int block = 0; block < 50; block++) begin
      cycles(2000);

      // aim both lanes at one slice
      slice = block % 4;
      for (int step = 0; step < 3; step++) begin
        for (int lane = 0; lane < 2; lane++) begin
          do begin
            id = u_ingress.working_set[$urandom_range(u_ingress.working_set.size() - 1, 0)];
          end while (slice_of(id) != slice);
          offer(lane, id, 1, OP_ADD);
        end
      end
      if (block % 10 == 9) begin
        $display("[%0d] uniform: %0d cycles counted, %0d with a lane not ready", model.edges,
                 u_ingress.offered_cycles, u_ingress.not_ready_cycles);
      end
    end
    u_ingress.count_not_ready = 0;
    $display("FIGURE not_ready_cycles %0d", u_ingress.not_ready_cycles);
    assert (u_ingress.offered_cycles >= 100000 && u_ingress.not_ready_cycles == 0)
    else model.fail($sformatf("%0d of %0d cycles with a lane not ready", u_ingress.not_ready_cycles,
                              u_ingress.offered_cycles));
    drain_and_flush();
  endtask

  // start traffic on every port
  task automatic start_traffic();
    ordinary_pace();
    u_memory.stall_percent = 2;
    u_memory.stall_longest = 12;
    u_free.stall_percent = 3;
    u_free.stall_longest = 12;
    u_ingress.delta_largest = 3;
    u_ingress.send_percent = 30;
    u_ingress.offer_percent = 60;
    u_ingress.mode = MODE_SPACE;
    u_lite.stream = 1;
  endtask

  task automatic stop_traffic();
    u_ingress.mode = MODE_IDLE;
    u_ingress.send_percent = 0;
    u_ingress.offer_percent = 100;
    u_lite.stream = 0;
    wait_ingress(20000);
    while (!u_lite.idle()) begin
      @(negedge clk);
    end
  endtask

  // drop the offers of the lanes
  task automatic drop_offers();
    u_ingress.mode = MODE_IDLE;
    u_ingress.queue0.delete();
    u_ingress.queue1.delete();
    u_ingress.valid_next[0] = 0;
    u_ingress.valid_next[1] = 0;
  endtask

  // core resets in mid-traffic
  task automatic test_core_reset();
    longint duration;
    start_traffic();

    // reset at both lite phases
    for (int phase = 0; phase < 2; phase++) begin
      cycles(1500);
      fork
        core_reset(4, phase[0]);
        begin
          @(posedge rst_n);
          flush_request = 1;
        end
      join
      wait_ready(2000);
      while (flush_busy || flush_request) begin
        @(negedge clk);
      end
      $display("[%0d] core reset %0d: flush after reset compared", model.edges, phase);
    end

    // reset for three cycles
    cycles(1000);
    core_reset(3, 0);
    wait_ready(2000);
    cycles(500);
    $display("[%0d] AXI4-Lite: %0d writes and %0d reads done", model.edges, u_lite.writes_done,
             u_lite.reads_done);

    // reset with WREADY held low
    u_memory.hold_w = 1;
    while (u_memory.address_queue.size() <= u_memory.data_queue.size()) begin
      @(negedge clk);
    end
    $display("[%0d] write address accepted with WREADY held low", model.edges);
    cycles(3);
    core_reset(4, 1);
    u_memory.hold_w = 0;
    wait_ready(2000);
    cycles(1500);
    drain_and_flush();
    $display("[%0d] flush after the held write compared", model.edges);

    // reset, then flush with no AXI traffic
    start_traffic();
    cycles(1500);
    fork
      core_reset(5, 0);
      begin
        @(negedge rst_n);
        drop_offers();
        @(posedge rst_n);
        u_memory.quiet = 1;
        flush_request = 1;
      end
    join
    flush(duration);
    u_memory.quiet = 0;
    $display("[%0d] flush after reset took %0d cycles", model.edges, duration);
    assert (duration <= PROMPT_FLUSH_LIMIT)
    else model.fail($sformatf("flush with nothing pending took %0d cycles", duration));
    stop_traffic();
  endtask

  // reset the lite domain in mid-traffic
  task automatic test_lite_reset();
    longint accepted_before;
    longint duration;
    write_register(REGISTER_NEAR_LIMIT, 32'h0002_5000, 4'hF);
    write_register(REGISTER_IRQ_ENABLE, 32'h0000_0005, 4'hF);
    start_traffic();
    for (int length = 1; length <= 3; length++) begin
      cycles(1000);
      accepted_before = u_ingress.accepted[0] + u_ingress.accepted[1];
      lite_reset(length);
      cycles(200);
      assert (u_ingress.accepted[0] + u_ingress.accepted[1] > accepted_before)
      else model.fail("core traffic stopped during an AXI4-Lite reset");
      $display("[%0d] AXI4-Lite reset %0d: %0d writes and %0d reads aborted", model.edges, length,
               u_lite.writes_aborted, u_lite.reads_aborted);
    end
    stop_traffic();
    check_register(REGISTER_NEAR_LIMIT, 0);
    drain_and_flush();
    check_quiet_registers();

    // reset both in mid-traffic
    start_traffic();
    cycles(1500);
    fork
      both_reset(8);
      begin
        @(negedge rst_n);
        drop_offers();
        @(posedge rst_n);
        u_memory.quiet = 1;
        flush_request = 1;
      end
    join
    flush(duration);
    u_memory.quiet = 0;
    assert (duration <= PROMPT_FLUSH_LIMIT)
    else model.fail($sformatf("flush with nothing pending took %0d cycles", duration));
    check_register(REGISTER_NEAR_LIMIT, 0);
    start_traffic();
    cycles(2000);
    stop_traffic();
    drain_and_flush();

    // reset both with a write response and a read response held back
    $display("[%0d] both resets with AXI4-Lite responses waiting, then a write and a read", model.edges);
    u_lite.response_ready_percent = 0;
    u_lite.stream = 1;
    cycles(60);
    $display("[%0d] AXI4-Lite write in state %0d and read in state %0d, 2 waiting for its response", model.edges,
             u_lite.write_state, u_lite.read_state);
    both_reset(8);
    u_lite.stream = 0;
    u_lite.response_ready_percent = 100;
    while (!u_lite.idle()) begin
      @(negedge clk);
    end
    write_register(REGISTER_NEAR_LIMIT, 32'h0001_2345, 4'hF);
    check_register(REGISTER_NEAR_LIMIT, 0);
    wait_ready(2000);
    write_register(REGISTER_NEAR_LIMIT, NEAR_LIMIT_RESET, 4'hF);
  endtask

  // run flushes against traffic
  task automatic test_flush();
    longint duration;
    int earlier;
    ordinary_pace();
    build_working_set(128);
    u_ingress.delta_largest = 3;
    u_ingress.mode = MODE_WORKING_SET;
    for (int round = 0; round < 3; round++) begin
      cycles(1500);
      $display("[%0d] flush against traffic", model.edges);
      flush_now();
    end

    // request a second flush
    u_ingress.mode = MODE_SPACE;
    u_ingress.send_percent = 10;
    cycles(800);
    earlier = flushes_done;
    flush_request = 1;
    while (!flush_busy) begin
      @(negedge clk);
    end
    cycles(2);
    flush_request = 1;
    while (flushes_done < earlier + 2) begin
      @(negedge clk);
    end
    u_ingress.mode = MODE_IDLE;
    u_ingress.send_percent = 0;
    wait_ingress(20000);
    flush_now();
    flush(duration);
    $display("[%0d] flush with nothing pending took %0d cycles", model.edges, duration);
    assert (duration <= PROMPT_FLUSH_LIMIT)
    else model.fail($sformatf("flush with nothing pending took %0d cycles", duration));
  endtask

  // hold back every output
  task automatic test_backpressure();
    logic [35:0] id;
    write_register(REGISTER_NEAR_LIMIT, 32'd60, 4'hF);
    build_working_set(128);
    u_memory.ready_percent[0] = 60;
    u_memory.ready_percent[1] = 60;
    u_memory.ready_percent[2] = 60;
    u_memory.stall_percent = 4;
    u_memory.stall_longest = 40;
    u_memory.latency_shortest = 2;
    u_memory.latency_longest = 60;
    u_free.ready_percent = 50;
    u_free.stall_percent = 4;
    u_free.stall_longest = 60;
    u_lite.response_ready_percent = 50;
    u_lite.stream = 1;
    u_ingress.delta_largest = 25;
    u_ingress.send_percent = 10;
    for (int round = 0; round < 8; round++) begin
      u_ingress.mode = round[0] ? MODE_SPACE : MODE_WORKING_SET;
      u_ingress.offer_percent = round[0] ? 40 : 100;
      cycles(1200);
      if (round % 3 == 2) begin
        flush_now();
      end
    end
    u_lite.stream = 0;
    u_lite.response_ready_percent = 100;
    u_ingress.send_percent = 0;
    drain_and_flush();
    write_register(REGISTER_NEAR_LIMIT, NEAR_LIMIT_RESET, 4'hF);

    // fill the free FIFO, then the log RAM
    $display("[%0d] backpressure: free FIFO and log RAM full", model.edges);
    ordinary_pace();
    u_free.ready_percent = 0;
    u_memory.hold_log = 1;
    for (int index = 0; index < 160; index++) begin
      id = random_id();
      model.set_count(id, 1);
      offer(index % 2, id, -1, OP_SEND);
    end
    cycles(1500);
    u_free.ready_percent = 100;
    cycles(1500);
    $display("[%0d] backpressure: %0d frees with the log writes held", model.edges, u_free.frees);
    u_memory.hold_log = 0;
    settle();
    flush_now();
  endtask

  // wait for the block to settle
  task automatic settle();
    wait_ingress(20000);
    cycles(30);
    while (u_memory.outstanding() != 0 || !ing_drained) begin
      @(negedge clk);
    end
    cycles(60);
  endtask

  // inject errors
  task automatic test_errors();
    logic [35:0] id;
    logic [31:0] count;
    logic [31:0] status;
    ordinary_pace();
    flush_now();

    // drop ops 2 and 3
    $display("[%0d] errors: ops 2 and 3 dropped", model.edges);
    id = random_id();
    count = model.memory.count_at(model.address_of(id), int'(id[2:0]));
    offer(0, id, 7, 2'd2);
    offer(1, id, 9, 2'd3);
    offer(0, id, -1, 2'd3);
    settle();
    flush_now();
    assert (model.memory.count_at(model.address_of(id), int'(id[2:0])) == count)
    else model.fail("an update with op 2 or 3 changed a count");
    check_quiet_registers();

    // inject read errors
    $display("[%0d] errors: read errors on line reads", model.edges);
    for (int round = 0; round < 2; round++) begin
      id = random_id();
      model.set_count(id, 40);
      u_memory.error_code = round == 0 ? RESPONSE_SLVERR : RESPONSE_DECERR;
      u_memory.read_error_address = model.address_of(id);
      u_memory.read_error_armed = 1;
      offer(0, id, 5, OP_SEND);
      settle();
      assert (!u_memory.read_error_armed)
      else model.fail("the line read for an op 1 update did not happen");
      model.discard(id);
      flush_now();
      assert (model.memory.count_at(model.address_of(id), int'(id[2:0])) == 40)
      else model.fail("a line with a read error was written");
    end
    check_quiet_registers();

    // inject write errors
    $display("[%0d] errors: write errors on line writes", model.edges);
    for (int round = 0; round < 2; round++) begin
      id = random_id();
      model.set_count(id, 1);
      u_memory.error_code = round == 0 ? RESPONSE_DECERR : RESPONSE_SLVERR;
      u_memory.write_error_address = model.address_of(id);
      u_memory.write_error_armed = 1;
      offer(0, id, -1, OP_SEND);
      settle();
      assert (!u_memory.write_error_armed)
      else model.fail("the line write for an op 1 update did not happen");
      assert (model.records[id].frees == 0)
      else model.fail("a free followed a write error");
      model.discard(id);
      flush_now();
    end
    check_quiet_registers();

    // inject a log write error
    $display("[%0d] errors: a log write error", model.edges);
    u_memory.error_code = RESPONSE_SLVERR;
    u_memory.log_error_armed = 1;
    for (int index = 0; index < 24; index++) begin
      id = random_id();
      model.set_count(id, 1);
      offer(index % 2, id, -1, OP_SEND);
    end
    settle();
    flush_now();
    assert (!u_memory.log_error_armed)
    else model.fail("no log burst was written for 24 frees");
    check_quiet_registers();

    // clamp at both ends
    $display("[%0d] errors: counts clamped at both ends", model.edges);
    id = random_id();
    model.set_count(id, 2);
    offer(0, id, -5, OP_SEND);
    id = random_id();
    model.set_count(id, 32'hFFFF_FFF0);
    offer(1, id, 100, OP_SEND);
    settle();
    flush_now();
    check_quiet_registers();

    // follow irq
    $display("[%0d] errors: irq follows IRQ_STATUS and IRQ_ENABLE", model.edges);
    write_register(REGISTER_IRQ_ENABLE, 32'hF, 4'hF);
    cycles(8);
    assert (irq)
    else model.fail("irq low with interrupt bits set and enabled");
    write_register(REGISTER_IRQ_STATUS, 32'hF, 4'hF);
    check_register(REGISTER_IRQ_STATUS, 1);
    cycles(8);
    assert (!irq)
    else model.fail("irq high after IRQ_STATUS was cleared");
    write_register(REGISTER_IRQ_ENABLE, 32'h8, 4'hF);
    flush_now();
    cycles(8);
    assert (irq)
    else model.fail("irq low after flush_done with FLUSH_DONE enabled");
    read_register(REGISTER_IRQ_STATUS, status);
    assert (status == 32'h8)
    else model.fail($sformatf("IRQ_STATUS %h after a flush, expected 8", status));
    write_register(REGISTER_IRQ_STATUS, 32'h8, 4'hF);
    cycles(8);
    assert (!irq)
    else model.fail("irq high after FLUSH_DONE was cleared");
  endtask

  // check every register
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] earlier;
    logic [35:0] id;
    logic [11:0] read_write [7];
    logic [11:0] unmapped [8];
    read_write[0] = REGISTER_IRQ_ENABLE;
    read_write[1] = REGISTER_COUNT_BASE_LO;
    read_write[2] = REGISTER_COUNT_BASE_HI;
    read_write[3] = REGISTER_LOG_BASE_LO;
    read_write[4] = REGISTER_LOG_BASE_HI;
    read_write[5] = REGISTER_LOG_SIZE;
    read_write[6] = REGISTER_NEAR_LIMIT;
    unmapped[0] = 12'h02C;
    unmapped[1] = 12'h030;
    unmapped[2] = 12'h03C;
    unmapped[3] = 12'h078;
    unmapped[4] = 12'h07C;
    unmapped[5] = 12'h100;
    unmapped[6] = 12'h800;
    unmapped[7] = 12'hFFC;
    ordinary_pace();

    // check reset values
    $display("[%0d] registers: reset values", model.edges);
    for (int address = 0; address <= int'(REGISTER_NEAR_LIMIT); address += 4) begin
      check_register(12'(address), 1);
    end
    for (int index = 0; index < STATISTICS; index++) begin
      read_register(12'(int'(REGISTER_STATISTICS) + 4 * index), data);
      assert (data == 0)
      else model.fail($sformatf("statistics counter %0d is %0d after reset", index, data));
    end

    // access outside the map
    for (int index = 0; index < 8; index++) begin
      check_register(unmapped[index], 1);
      write_register(unmapped[index], 32'hFFFF_FFFF, 4'hF);
    end
    for (int address = 0; address <= int'(REGISTER_NEAR_LIMIT); address += 4) begin
      check_register(12'(address), 1);
    end

    // write fields and bytes
    $display("[%0d] registers: read-write fields and strobes", model.edges);
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 7; index++) begin
        if (read_write[index] == REGISTER_COUNT_BASE_LO || read_write[index] == REGISTER_COUNT_BASE_HI) begin
          continue;
        end
        write_register(read_write[index], $urandom(), round == 0 ? 4'hF : 4'($urandom()));
        check_register(read_write[index], 1);
      end
    end
    write_register(REGISTER_COUNT_BASE_LO, $urandom(), 4'hF);
    write_register(REGISTER_COUNT_BASE_HI, $urandom(), 4'b0101);
    check_register(REGISTER_COUNT_BASE_LO, 1);
    check_register(REGISTER_COUNT_BASE_HI, 1);

    // clamp LOG_SIZE
    for (int size = 0; size < 32; size += 3) begin
      write_register(REGISTER_LOG_SIZE, size, 4'h1);
      check_register(REGISTER_LOG_SIZE, 1);
    end

    // write read-only registers
    write_register(REGISTER_ID, 32'h0, 4'hF);
    write_register(REGISTER_STATUS, 32'hFFFF_FFFF, 4'hF);
    write_register(REGISTER_LOG_HEAD, 32'h1234_5678, 4'hF);
    write_register(REGISTER_STATISTICS + 4 * STAT_UPDATES, 32'h55, 4'hF);
    check_register(REGISTER_ID, 1);
    check_register(REGISTER_STATUS, 1);
    check_register(REGISTER_LOG_HEAD, 1);
    check_register(REGISTER_STATISTICS + 4 * STAT_UPDATES, 1);

    // ignore address bits 1:0
    for (int offset = 1; offset < 4; offset++) begin
      check_register(12'(offset), 1);
    end
    write_register(REGISTER_IRQ_ENABLE + 12'd3, 32'h6, 4'hF);
    check_register(REGISTER_IRQ_ENABLE, 1);

    // write beside a read
    earlier = model.irq_enable;
    fork
      write_register(REGISTER_IRQ_ENABLE, 32'h9, 4'hF);
      read_register(REGISTER_IRQ_ENABLE, data);
    join
    assert (data == earlier || data == 32'h9)
    else model.fail($sformatf("IRQ_ENABLE read %h beside a write of 9 over %h", data, earlier));

    // move the count base and log ring
    write_register(REGISTER_COUNT_BASE_LO, 32'h3456_7000, 4'hF);
    write_register(REGISTER_COUNT_BASE_HI, 32'h12, 4'hF);
    write_register(REGISTER_LOG_BASE_LO, 32'h0000_4580, 4'hF);
    write_register(REGISTER_LOG_BASE_HI, 32'hF0, 4'hF);
    write_register(REGISTER_LOG_SIZE, 32'd3, 4'hF);
    write_register(REGISTER_NEAR_LIMIT, NEAR_LIMIT_RESET, 4'hF);
    write_register(REGISTER_IRQ_ENABLE, 32'h0, 4'hF);
    model.rebase();

    // clear IRQ_STATUS bits
    $display("[%0d] registers: IRQ_STATUS and irq", model.edges);
    offer(0, random_id(), 1, 2'd2);
    settle();
    flush_now();
    check_register(REGISTER_IRQ_STATUS, 1);
    write_register(REGISTER_IRQ_STATUS, 32'hF, 4'h0);
    check_register(REGISTER_IRQ_STATUS, 1);
    write_register(REGISTER_IRQ_ENABLE, 32'h1, 4'hF);
    cycles(6);
    assert (irq)
    else model.fail("irq low with OP_ERROR set and enabled");
    write_register(REGISTER_IRQ_STATUS, 32'h1, 4'h1);
    check_register(REGISTER_IRQ_STATUS, 1);
    cycles(6);
    assert (!irq)
    else model.fail("irq high after OP_ERROR was cleared");
    write_register(REGISTER_IRQ_STATUS, 32'h8, 4'h1);
    check_register(REGISTER_IRQ_STATUS, 1);

    // read STATUS while busy
    flush_request = 1;
    while (!flush_busy) begin
      @(negedge clk);
    end
    read_register(REGISTER_STATUS, data);
    assert (data[STATUS_FLUSHING])
    else model.fail($sformatf("STATUS %h during a flush", data));
    while (flush_busy) begin
      @(negedge clk);
    end
    u_memory.hold_lines = 1;
    id = random_id();
    offer(0, id, 3, OP_SEND);
    wait_ingress(100);
    while (u_memory.line_writes_waiting() == 0) begin
      @(negedge clk);
    end
    read_register(REGISTER_STATUS, data);
    assert (data[STATUS_LINE_IN_FLIGHT])
    else model.fail($sformatf("STATUS %h with a line write waiting for its response", data));
    u_memory.hold_lines = 0;
    settle();

    // wrap a ring of 8 records
    $display("[%0d] registers: frees into a ring of 8 records", model.edges);
    for (int index = 0; index < 28; index++) begin
      id = random_id();
      model.set_count(id, 1);
      offer(index % 2, id, -1, OP_SEND);
    end
    settle();
    flush_now();
    check_quiet_registers();

    // read STATUS during the clear
    core_reset(4, 0);
    cycles(6);
    read_register(REGISTER_STATUS, data);
    assert (data[STATUS_CLEARING] && !data[STATUS_DRAINED])
    else model.fail($sformatf("STATUS %h during the table clear", data));
    wait_ready(2000);
    for (int address = 0; address <= int'(REGISTER_NEAR_LIMIT); address += 4) begin
      check_register(12'(address), 1);
    end
  endtask

  // run the design review cases
  task automatic test_review();
    logic [35:0] rows [5];
    logic [35:0] first;
    logic [35:0] second;
    logic [35:0] third;
    logic [35:0] id;
    logic [35:0] zero_ids [8];
    longint start;
    longint taken;
    ordinary_pace();

    // update five rows of one bank
    $display("[%0d] review: five rows of one bank round robin", model.edges);
    for (int index = 0; index < 5; index++) begin
      rows[index] = fresh_id(1, 2, 17 * index + 3);
      model.set_count(rows[index], 5000);
    end
    for (int step = 0; step < 1000; step++) begin
      offer(0, rows[step % 5], $urandom_range(6, 0) - 3, OP_ADD);
    end
    start = model.edges;
    wait_ingress(3000);
    $display("[%0d] review: 1000 updates to five rows took %0d cycles", model.edges, model.edges - start);
    flush_now();

    // update the ID of a victim
    $display("[%0d] review: victim then update of the same ID", model.edges);
    for (int round = 0; round < 4; round++) begin
      first = fresh_id(2, 1, 40 + round);
      second = fresh_id(2, 1, 40 + round);
      third = fresh_id(2, 1, 40 + round);
      offer(0, first, 11, OP_ADD);
      offer(0, second, 22, OP_ADD);
      if (round < 2) begin
        offer(0, third, 33, OP_ADD);
        offer(0, first, 44, OP_ADD);
      end else begin
        offer(0, third, 33, OP_ADD);
        offer(1, first, 55, OP_ADD);
      end
      wait_ingress(100);
      if (round % 2 == 1) begin
        flush_now();
      end
    end
    settle();
    flush_now();

    // fill all 32 slots and the log
    $display("[%0d] review: 32 line writes and a log burst outstanding", model.edges);
    u_memory.hold_log = 1;
    for (int index = 0; index < 8; index++) begin
      zero_ids[index] = random_id();
      model.set_count(zero_ids[index], 1);
      offer(0, zero_ids[index], -1, OP_SEND);
    end
    start = model.edges;
    while (u_memory.log_writes_waiting() == 0 && model.edges - start < 3000) begin
      @(negedge clk);
    end
    u_memory.hold_lines = 1;
    for (int index = 0; index < 40; index++) begin
      id = random_id();
      model.set_count(id, index % 2);
      offer(index % 2, id, index % 2 == 0 ? 1 : -1, OP_SEND);
    end
    start = model.edges;
    while (!(u_memory.line_writes_waiting() == 32 && u_memory.log_writes_waiting() == 1)
           && model.edges - start < 3000) begin
      @(negedge clk);
    end
    assert (u_memory.line_writes_waiting() == 32 && u_memory.log_writes_waiting() == 1)
    else model.fail($sformatf("%0d line writes and %0d log writes outstanding, expected 32 and 1",
                              u_memory.line_writes_waiting(), u_memory.log_writes_waiting()));
    u_memory.latency_shortest = 0;
    u_memory.latency_longest = 30;
    cycles(20);
    u_memory.hold_lines = 0;
    u_memory.hold_log = 0;
    settle();
    ordinary_pace();
    flush_now();

    // update one ID back to back
    $display("[%0d] review: back-to-back updates across NEAR_LIMIT and through zero", model.edges);
    write_register(REGISTER_NEAR_LIMIT, 32'd100, 4'hF);
    id = random_id();
    model.set_count(id, 10000);
    for (int step = 0; step < 200; step++) begin
      offer(0, id, 90 - 20 * (step % 3), OP_ADD);
      offer(1, id, -(90 - 20 * (step % 3)), OP_ADD);
    end
    start = model.edges;
    wait_ingress(1000);
    taken = model.edges - start;
    $display("[%0d] review: 400 updates of one ID through zero took %0d cycles", model.edges, taken);
    assert (taken <= 420)
    else model.fail($sformatf("400 updates of one ID through zero took %0d cycles", taken));
    // Cross the limit once every eight updates, which the apply unit keeps up with.
    for (int step = 0; step < 200; step++) begin
      offer(0, id, step % 8 < 4 ? 13 : -13, OP_ADD);
      offer(1, id, step % 8 < 4 ? 13 : -13, OP_ADD);
    end
    start = model.edges;
    wait_ingress(1000);
    taken = model.edges - start;
    $display("[%0d] review: 400 updates of one ID across NEAR_LIMIT took %0d cycles", model.edges, taken);
    assert (taken <= 420)
    else model.fail($sformatf("400 updates of one ID across NEAR_LIMIT took %0d cycles", taken));
    settle();
    write_register(REGISTER_NEAR_LIMIT, NEAR_LIMIT_RESET, 4'hF);
    flush_now();
  endtask

  // run the extra cases
  task automatic test_extra();
    logic [35:0] id;
    logic [35:0] update;
    logic [39:0] address;
    longint start;
    ordinary_pace();

    // add +1 behind a written -1
    $display("[%0d] extra: +1 behind a -1 whose write data was accepted", model.edges);
    id = random_id();
    address = model.address_of(id);
    model.set_count(id, 1);
    u_memory.hold_lines = 1;
    offer(0, id, -1, OP_SEND);
    start = model.edges;
    while (!u_memory.write_waiting(address) && model.edges - start < 1000) begin
      @(negedge clk);
    end
    assert (u_memory.write_waiting(address))
    else model.fail("the write of the -1 eviction did not arrive");
    offer(0, id, 1, OP_SEND);
    cycles(100);
    u_memory.hold_lines = 0;
    settle();
    flush_now();
    assert (model.memory.count_at(address, int'(id[2:0])) == 1)
    else model.fail($sformatf("count ended at %0d after -1 and +1 on a count of 1",
                              model.memory.count_at(address, int'(id[2:0]))));
    assert (model.records[id].frees == 0)
    else model.fail("a free was sent for a count that ended at 1");

    // queue misses ahead of an update
    $display("[%0d] extra: update behind 15 misses of one bank, flush 10 cycles later", model.edges);
    for (int index = 0; index < 15; index++) begin
      offer(0, fresh_id(0, 1, 10 * index + 5), 2, OP_ADD);
    end
    update = fresh_id(0, 3, 77);
    model.set_count(update, 500);
    offer(0, update, 321, OP_ADD);
    wait_ingress(1000);
    cycles(10);
    assert (!ing_drained)
    else model.fail("ing_drained high with 16 updates queued for one bank, so no update is in flight");
    flush_now();
    assert (model.memory.count_at(model.address_of(update), int'(update[2:0])) == 821)
    else model.fail("the update behind the queued misses was not in memory at flush_done");

    // return a new chunk to zero
    $display("[%0d] extra: +1 then -1 on a count of 0", model.edges);
    id = random_id();
    model.set_count(id, 0);
    offer(0, id, 1, OP_ADD);
    offer(0, id, -1, OP_ADD);
    settle();
    flush_now();
    assert (model.records[id].frees == 1)
    else model.fail($sformatf("%0d frees for a chunk left at zero in the table", model.records[id].frees));

    // time ing_drained
    $display("[%0d] extra: ing_drained after single updates", model.edges);
    drain_check = 1;
    for (int index = 0; index < 8; index++) begin
      offer(index % 2, random_id(), 1, OP_ADD);
      cycles(40);
    end
    drain_check = 0;
    flush_now();
  endtask

  // run the table cases in every bank
  task automatic test_table();
    ordinary_pace();

    // start each case from an empty table
    check_eviction_kinds();
    check_victim_choice();
    check_stale_tags();
    fill_table();
  endtask

  // wait until no eviction is left on its way to memory
  task automatic wait_lines_idle();
    logic [31:0] status;
    int quiet;
    quiet = 0;
    while (quiet < 2) begin
      cycles(50);
      read_register(REGISTER_STATUS, status);
      if (!status[STATUS_LINE_IN_FLIGHT] && status[STATUS_DRAINED] && u_memory.outstanding() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // read a statistics counter
  task automatic read_statistic(input int index, output logic [31:0] value);
    read_register(12'(int'(REGISTER_STATISTICS) + 4 * index), value);
  endtask

  // read the counters that the model cannot predict
  task automatic read_table_statistics(output logic [31:0] values [8]);
    for (int index = 0; index < 8; index++) begin
      read_statistic(STAT_HITS + index, values[index]);
    end
  endtask

  // compare counter steps with the expected ones, skipping a negative step
  function automatic void check_statistic_steps(input logic [31:0] earlier [8], input logic [31:0] later [8],
                                                input int expected [8], input string name);
    string labels [8];
    labels = '{"STAT_HITS", "STAT_MISSES", "STAT_VICTIMS", "STAT_NEAR", "STAT_SENDS", "STAT_WALKS",
               "STAT_LINE_READS", "STAT_LINE_WRITES"};
    for (int index = 0; index < 8; index++) begin
      if (expected[index] >= 0) begin
        assert (later[index] - earlier[index] == 32'(expected[index]))
        else model.fail($sformatf("%s: %s rose by %0d, expected %0d", name, labels[index],
                                  later[index] - earlier[index], expected[index]));
      end
    end
  endfunction

  // run one eviction of each kind in every bank
  task automatic check_eviction_kinds();
    logic [31:0] earlier [8];
    logic [31:0] later [8];
    int expected [8];
    logic [35:0] near_sum;
    $display("[%0d] table: a victim, two near-overflow, a send and two walk evictions in each bank",
             model.edges);
    write_register(REGISTER_NEAR_LIMIT, 32'd100, 4'hF);
    settle();
    read_table_statistics(earlier);
    for (int place = 0; place < 16; place++) begin

      // cross NEAR_LIMIT alone and in a sum
      offer(0, fresh_id(place % 4, place / 4, 30), 101, OP_ADD);
      near_sum = fresh_id(place % 4, place / 4, 31);
      offer(0, near_sum, 60, OP_ADD);
      offer(0, near_sum, 60, OP_ADD);

      // send one update at once
      offer(0, fresh_id(place % 4, place / 4, 32), 5, OP_SEND);

      // put three IDs into one row
      for (int index = 0; index < 3; index++) begin
        offer(0, fresh_id(place % 4, place / 4, 33), 1 + index, OP_ADD);
      end
    end
    settle();
    flush_now();
    cycles(40);
    read_table_statistics(later);

    // The later updates to near_sum and to the shared row find their row in the merge buffer.
    expected = '{48, 64, 16, 32, 16, 32, 96, 96};
    check_statistic_steps(earlier, later, expected, "one eviction of each kind");
    write_register(REGISTER_NEAR_LIMIT, NEAR_LIMIT_RESET, 4'hF);
  endtask

  // Make the way touched least recently the victim, with other merges of the bank in between.
  task automatic check_victim_choice();
    logic [35:0] first [16];
    logic [35:0] second [16];
    logic [35:0] victim;
    logic [35:0] kept;
    logic [31:0] count_first [16];
    logic [31:0] count_second [16];
    int row;
    bit touch_first;
    $display("[%0d] table: victim choice after 0 to 5 other merges of the bank", model.edges);
    for (int round = 0; round < 8; round++) begin
      touch_first = round < 6;
      row = 40 + 10 * round;
      for (int place = 0; place < 16; place++) begin
        first[place] = fresh_id(place % 4, place / 4, row);
        second[place] = fresh_id(place % 4, place / 4, row);
        count_first[place] = model.memory.count_at(model.address_of(first[place]), int'(first[place][2:0]));
        count_second[place] = model.memory.count_at(model.address_of(second[place]), int'(second[place][2:0]));
        offer(0, first[place], 1, OP_ADD);
        offer(0, second[place], 2, OP_ADD);
        for (int other = 0; other < round % 6; other++) begin
          offer(0, fresh_id(place % 4, place / 4, row + 1 + other), 1, OP_ADD);
        end
        offer(0, touch_first ? first[place] : second[place], 1, OP_ADD);
        offer(0, fresh_id(place % 4, place / 4, row), 1, OP_ADD);
      end
      settle();
      wait_lines_idle();

      // check that only the victim reached memory
      for (int place = 0; place < 16; place++) begin
        victim = touch_first ? second[place] : first[place];
        kept = touch_first ? first[place] : second[place];
        assert (model.memory.count_at(model.address_of(victim), int'(victim[2:0]))
                == (touch_first ? count_second[place] + 2 : count_first[place] + 1))
        else model.fail($sformatf("round %0d, slice %0d bank %0d: the way touched least recently stayed",
                                  round, place % 4, place / 4));
        assert (model.memory.count_at(model.address_of(kept), int'(kept[2:0]))
                == (touch_first ? count_first[place] : count_second[place]))
        else model.fail($sformatf("round %0d, slice %0d bank %0d: the way touched last left the table",
                                  round, place % 4, place / 4));
      end
    end
    flush_now();
  endtask

  // Flush with a merge-buffer tag left over from the previous flush. The first flush leaves
  // row 123 in entry 3, and the next period takes entries 0 to 2 for rows 123 to 125.
  task automatic check_stale_tags();
    $display("[%0d] table: flush beside merge-buffer tags of the previous flush", model.edges);
    for (int period = 0; period < 2; period++) begin
      for (int step = 0; step < 4 - period; step++) begin
        for (int place = 0; place < 16; place++) begin
          offer(0, fresh_id(place % 4, place / 4, 120 + step + 3 * period), 1 + step, OP_ADD);
        end
      end
      settle();
      flush_now();
    end
  endtask

  // Give every row of every bank two new IDs, with no AXI traffic allowed until the flush.
  // A row that shares its place with another overflows into victims.
  task automatic fill_table();
    logic [31:0] earlier [8];
    logic [31:0] later [8];
    int expected [8];
    logic [35:0] id;
    int lane;
    $display("[%0d] table: two IDs in each of the 4096 rows, no eviction before the flush", model.edges);
    settle();
    read_table_statistics(earlier);
    u_memory.quiet = 1;
    lane = 0;
    for (int way = 0; way < 2; way++) begin
      for (int row = 0; row < 256; row++) begin
        for (int place = 0; place < 16; place++) begin
          id = fresh_id(place % 4, place / 4, row);
          offer(lane, id, 1 + way, OP_ADD);
          lane = 1 - lane;
        end
      end
    end
    wait_ingress(20000);
    $display("[%0d] table: 8192 updates in the table", model.edges);
    cycles(100);
    u_memory.quiet = 0;
    flush_now();
    cycles(40);
    read_table_statistics(later);
    expected = '{0, 8192, 0, 0, 0, 8192, 8192, 8192};
    check_statistic_steps(earlier, later, expected, "two IDs in every row");
  endtask

  // start watching the line writes of a case
  task automatic begin_progress(input string name, input bit every_update, input logic [35:0] ids [$]);
    settle();
    wait_lines_idle();
    progress_case = name;
    progress_every_update = every_update;
    progress_since.delete();
    progress_late.delete();
    progress_write_edges.delete();
    progress_updates = 0;
    progress_first = -1;
    progress_last = -1;
    progress_longest = 0;
    progress_watch = 1;
    $display("[%0d] write progress %s", model.edges, name);
    foreach (ids[index]) begin
      $display("[%0d] write progress %s: ID %h in line %h", model.edges, name, ids[index],
               model.address_of(ids[index]));
    end
  endtask

  // follow the stream to its end and compare memory
  task automatic end_progress(input logic [35:0] ids [$]);
    logic [31:0] status;
    int quiet;
    int during;
    int expected;
    longint held;
    wait_ingress(20000);

    // wait until no line is in flight
    quiet = 0;
    while (quiet < 2 && model.edges - progress_last < FOLLOW_LIMIT) begin
      cycles(16);
      read_register(REGISTER_STATUS, status);
      if (!status[STATUS_LINE_IN_FLIGHT] && status[STATUS_DRAINED] && u_memory.outstanding() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    $display("[%0d] write progress %s: no line in flight %0d cycles after the last update", model.edges,
             progress_case, model.edges - progress_last);
    assert (quiet == 2)
    else model.fail($sformatf("write progress %s: a line was still in flight %0d cycles after the last update",
                              progress_case, FOLLOW_LIMIT));
    during = 0;
    foreach (progress_write_edges[index]) begin
      if (progress_write_edges[index] <= progress_last) begin
        during++;
      end
    end
    $display("[%0d] write progress %s: %0d updates in %0d cycles, %0d line writes during them, %0d after", model.edges,
             progress_case, progress_updates, progress_last - progress_first + 1, during,
             progress_write_edges.size() - during);
    if (progress_write_edges.size() > 0) begin
      $display("[%0d] write progress %s: first line write %0d cycles after the first update, longest wait %0d cycles",
               model.edges, progress_case, progress_write_edges[0] - progress_first, progress_longest);
    end
    expected = int'((progress_last - progress_first) / WRITE_BOUND);
    assert (during >= expected)
    else model.fail($sformatf("write progress %s: %0d line writes during a stream of %0d cycles, expected %0d or more",
                              progress_case, during, progress_last - progress_first + 1, expected));
    foreach (ids[index]) begin
      held = longint'(model.memory.count_at(model.address_of(ids[index]), int'(ids[index][2:0])));
      assert (held == model.projected(ids[index]))
      else model.fail($sformatf("write progress %s: ID %h holds %0d in memory after its line left, updates sum to %0d",
                                progress_case, ids[index], held, model.projected(ids[index])));
    end
    progress_watch = 0;
  endtask

  // draw an ID in a chosen slice
  function automatic logic [35:0] id_in_slice(input int slice);
    return fresh_id(slice, $urandom_range(3, 0), $urandom_range(255, 0));
  endfunction

  // feed X and Y on both lanes at full rate, with an optional update to Z
  task automatic feed_two_lines(input string name, input int steps, input bit with_third);
    logic [35:0] ids [$];
    logic [35:0] first;
    logic [35:0] second;
    logic [35:0] third;
    int delta;
    first = id_in_slice(0);
    second = id_in_slice(1);
    third = id_in_slice(2);
    ids.push_back(first);
    ids.push_back(second);
    model.set_count(first, 100);
    model.set_count(second, 100);
    if (with_third) begin
      ids.push_back(third);
      model.set_count(third, 100);
    end
    begin_progress(name, 0, ids);
    for (int step = 0; step < steps; step++) begin
      delta = step % 2 == 0 ? 1 : -1;
      if (with_third && step == steps / 2) begin
        offer(0, third, 1, OP_SEND);
      end
      offer(0, step % 2 == 0 ? first : second, delta, OP_SEND);
      offer(1, step % 2 == 0 ? second : first, delta, OP_SEND);
    end
    end_progress(ids);
  endtask

  // Write every held line while evictions keep merging into lines in flight. The memory takes
  // every request at once and answers in 0 to 2 cycles.
  task automatic test_write_progress();
    logic [35:0] ids [$];
    logic [35:0] id;
    logic [35:0] base;
    u_memory.ready_percent[0] = 100;
    u_memory.ready_percent[1] = 100;
    u_memory.ready_percent[2] = 100;
    u_memory.stall_percent = 0;
    u_memory.latency_shortest = 0;
    u_memory.latency_longest = 2;
    u_free.ready_percent = 100;
    u_free.stall_percent = 0;

    // send one ID every 4 cycles
    id = random_id();
    model.set_count(id, 100);
    ids.delete();
    ids.push_back(id);
    begin_progress("(a) op 1 to one ID every 4 cycles", 0, ids);
    for (int step = 0; step < 600; step++) begin
      offer(0, id, step % 2 == 0 ? 1 : -1, OP_SEND);
      cycles(4);
    end
    end_progress(ids);

    // spread the sends over one line
    base = random_id();
    base[2:0] = 3'd0;
    ids.delete();
    for (int index = 0; index < 8; index++) begin
      model.set_count(base + 36'(index), 100);
      ids.push_back(base + 36'(index));
    end
    begin_progress("(b) op 1 to the eight counts of one line every 4 cycles", 0, ids);
    for (int step = 0; step < 600; step++) begin
      offer(0, base + 36'(step % 8), (step / 8) % 2 == 0 ? 1 : -1, OP_SEND);
      cycles(4);
    end
    end_progress(ids);

    // evict near overflow every 4 cycles
    settle();
    wait_lines_idle();
    write_register(REGISTER_NEAR_LIMIT, 32'd0, 4'hF);
    id = random_id();
    model.set_count(id, 100);
    ids.delete();
    ids.push_back(id);
    begin_progress("(c) op 0 with NEAR_LIMIT 0 to one ID every 4 cycles", 1, ids);
    for (int step = 0; step < 600; step++) begin
      offer(0, id, step % 2 == 0 ? 1 : -1, OP_ADD);
      cycles(4);
    end
    end_progress(ids);
    settle();
    wait_lines_idle();
    write_register(REGISTER_NEAR_LIMIT, NEAR_LIMIT_RESET, 4'hF);

    // send one ID every 5 cycles
    id = random_id();
    model.set_count(id, 100);
    ids.delete();
    ids.push_back(id);
    begin_progress("(d) op 1 to one ID every 5 cycles", 0, ids);
    for (int step = 0; step < 300; step++) begin
      offer(0, id, step % 2 == 0 ? 1 : -1, OP_SEND);
      cycles(5);
    end
    end_progress(ids);

    // feed two lines, then a third beside them
    feed_two_lines("(e) op 1 to two lines on both lanes at full rate", 600, 0);
    feed_two_lines("(f) one op 1 to a third line beside two lines at full rate", 600, 1);
    settle();
    flush_now();
  endtask

  // hold a line read back for a pair of responses
  task automatic hold_line_read(output logic [35:0] id);
    longint start;
    id = random_id();
    model.set_count(id, 100);
    u_memory.hold_reads = 1;
    offer(0, id, 1, OP_SEND);
    start = model.edges;
    while (u_memory.reads_waiting() == 0 && model.edges - start < 1000) begin
      @(negedge clk);
    end
    assert (u_memory.reads_waiting() == 1)
    else model.fail($sformatf("%0d line reads held, expected 1", u_memory.reads_waiting()));
  endtask

  // answer the held write and read with SLVERR in one cycle
  task automatic answer_pair(input string name);
    longint start;
    int aligned;
    cycles(8);
    aligned = u_memory.pairs_aligned;
    u_memory.pair_response = RESPONSE_SLVERR;
    u_memory.offer_pair = 1;
    start = model.edges;
    while ((u_memory.offer_pair || u_memory.pair_waiting[0] || u_memory.pair_waiting[1])
           && model.edges - start < 1000) begin
      @(negedge clk);
    end
    assert (u_memory.pairs_aligned == aligned + 1)
    else model.fail($sformatf("error pairs: the %s response and the line read response did not complete in one cycle",
                              name));
    u_memory.hold_reads = 0;
  endtask

  // count two error responses in one cycle as two
  task automatic test_error_pairs();
    logic [35:0] written_id;
    logic [35:0] read_id;
    logic [35:0] id;
    logic [31:0] earlier;
    logic [31:0] later;
    longint start;
    int frees;
    ordinary_pace();
    settle();
    wait_lines_idle();
    cycles(STATISTIC_DELAY);
    read_statistic(STAT_AXI_ERRORS, earlier);

    // pair a line write error with a line read error
    $display("[%0d] error pairs: a line write and a line read answered SLVERR in one cycle, four times", model.edges);
    for (int round = 0; round < 4; round++) begin
      written_id = random_id();
      model.set_count(written_id, 100);
      u_memory.hold_lines = 1;
      offer(0, written_id, 1, OP_SEND);
      start = model.edges;
      while (!u_memory.write_waiting(model.address_of(written_id)) && model.edges - start < 1000) begin
        @(negedge clk);
      end
      assert (u_memory.write_waiting(model.address_of(written_id)))
      else model.fail("error pairs: the line write for an op 1 update did not arrive");
      hold_line_read(read_id);
      answer_pair("line write");
      u_memory.hold_lines = 0;
      model.discard(written_id);
      model.discard(read_id);
    end
    cycles(STATISTIC_DELAY);
    read_statistic(STAT_AXI_ERRORS, later);
    $display("[%0d] error pairs: STAT_AXI_ERRORS rose by %0d", model.edges, later - earlier);
    assert (later - earlier == 32'd8)
    else model.fail($sformatf("error pairs: STAT_AXI_ERRORS rose by %0d for four pairs of line write and line read %s",
                              later - earlier, "errors, expected 8"));
    settle();
    wait_lines_idle();

    // pair a log write error with a line read error
    $display("[%0d] error pairs: a log write and a line read answered SLVERR in one cycle, three times", model.edges);
    earlier = later;
    for (int round = 0; round < 3; round++) begin
      u_memory.hold_log = 1;
      frees = 0;
      while (u_memory.log_writes_waiting() == 0 && frees < 16) begin
        id = random_id();
        model.set_count(id, 1);
        offer(frees % 2, id, -1, OP_SEND);
        frees++;
        start = model.edges;
        while (model.records[id].frees == 0 && model.edges - start < 1000) begin
          @(negedge clk);
        end
        cycles(20);
      end
      assert (u_memory.log_writes_waiting() == 1)
      else model.fail($sformatf("error pairs: no log burst after %0d frees", frees));
      hold_line_read(read_id);
      answer_pair("log write");
      u_memory.hold_log = 0;
      model.discard(read_id);
    end
    cycles(STATISTIC_DELAY);
    read_statistic(STAT_AXI_ERRORS, later);
    $display("[%0d] error pairs: STAT_AXI_ERRORS rose by %0d", model.edges, later - earlier);
    assert (later - earlier == 32'd6)
    else model.fail($sformatf("error pairs: STAT_AXI_ERRORS rose by %0d for three pairs of log write and line read %s",
                              later - earlier, "errors, expected 6"));
    settle();
    flush_now();
  endtask

  // run the chosen test
  initial begin
    @(negedge clk);
    $display("[%0d] test %s, seed %0d, period %0.3f ns", model.edges, test, seed, period);
    power_on();
    case (test)
      "workload": test_workload();
      "uniform": begin
        cycle_limit = 300000;
        test_uniform();
      end
      "core_reset": test_core_reset();
      "lite_reset": test_lite_reset();
      "flush": test_flush();
      "backpressure": test_backpressure();
      "errors": begin
        test_errors();
        test_error_pairs();
      end
      "error_pairs": test_error_pairs();
      "registers": test_registers();
      "review": test_review();
      "extra": begin
        test_extra();
        test_write_progress();
      end
      "write_progress": test_write_progress();
      "table": test_table();
      default: model.fail($sformatf("unknown test %s", test));
    endcase
    drain_and_flush();
    check_quiet_registers();
    finish_run();
  end

endmodule
