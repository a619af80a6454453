`timescale 1ns/1ps

module gairdner_l1d_tb;
  import l1d_ref_pkg::*;
  import l1d_tb_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 1.176;

  // LOAD PIPES
  logic         ld_valid [3];
  logic [39:0]  ld_addr [3];
  logic [3:0]   ld_size [3];
  logic         ld_hit [3];
  logic [3:0]   ld_way [3];
  logic         ld_hit_next [3];
  logic [3:0]   ld_way_next [3];
  logic [39:12] ld_ppn_next [3];
  logic         ld_data_valid [3];
  logic [127:0] ld_data [3];

  // STORES
  logic         st_valid;
  logic         st_ready;
  logic [39:5]  st_addr;
  logic         st_hit;
  logic [3:0]   st_way;
  logic [31:0]  st_mask;
  logic [255:0] st_data;

  // MISS QUEUE
  logic         mq_valid;
  logic         mq_ready;
  logic [39:6]  mq_addr;
  logic [3:0]   mq_way;
  logic         mq_stream;
  logic         mq_castout;
  logic [39:6]  mq_victim_addr;
  logic [4:0]   mq_id;
  logic [4:0]   mq_line_id;
  logic         mq_done_valid;
  logic [4:0]   mq_done_id;
  logic         mq_drop_valid;
  logic         mq_drop_ready;
  logic [39:6]  mq_drop_addr;

  // L2
  logic         fill_valid;
  logic [4:0]   fill_id;
  logic         fill_beat;
  logic [255:0] fill_data;
  logic         fill_credit;
  logic         ev_valid;
  logic         ev_ready;
  logic [39:6]  ev_addr;
  logic         ev_beat;
  logic [255:0] ev_data;

  // REGISTERS AND SCAN
  logic         reg_req;
  logic         reg_ack;
  logic         reg_we;
  logic [3:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [75:0]  scan_in;
  logic [75:0]  scan_out;

  gairdner_l1d dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ld0_valid      (ld_valid[0]),
    .ld0_addr       (ld_addr[0]),
    .ld0_size       (ld_size[0]),
    .ld0_hit        (ld_hit[0]),
    .ld0_way        (ld_way[0]),
    .ld0_hit_next   (ld_hit_next[0]),
    .ld0_way_next   (ld_way_next[0]),
    .ld0_ppn_next   (ld_ppn_next[0]),
    .ld0_data_valid (ld_data_valid[0]),
    .ld0_data       (ld_data[0]),
    .ld1_valid      (ld_valid[1]),
    .ld1_addr       (ld_addr[1]),
    .ld1_size       (ld_size[1]),
    .ld1_hit        (ld_hit[1]),
    .ld1_way        (ld_way[1]),
    .ld1_hit_next   (ld_hit_next[1]),
    .ld1_way_next   (ld_way_next[1]),
    .ld1_ppn_next   (ld_ppn_next[1]),
    .ld1_data_valid (ld_data_valid[1]),
    .ld1_data       (ld_data[1]),
    .ld2_valid      (ld_valid[2]),
    .ld2_addr       (ld_addr[2]),
    .ld2_size       (ld_size[2]),
    .ld2_hit        (ld_hit[2]),
    .ld2_way        (ld_way[2]),
    .ld2_hit_next   (ld_hit_next[2]),
    .ld2_way_next   (ld_way_next[2]),
    .ld2_ppn_next   (ld_ppn_next[2]),
    .ld2_data_valid (ld_data_valid[2]),
    .ld2_data       (ld_data[2]),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_addr        (st_addr),
    .st_hit         (st_hit),
    .st_way         (st_way),
    .st_mask        (st_mask),
    .st_data        (st_data),
    .mq_valid       (mq_valid),
    .mq_ready       (mq_ready),
    .mq_addr        (mq_addr),
    .mq_way         (mq_way),
    .mq_stream      (mq_stream),
    .mq_castout     (mq_castout),
    .mq_victim_addr (mq_victim_addr),
    .mq_id          (mq_id),
    .mq_line_id     (mq_line_id),
    .mq_done_valid  (mq_done_valid),
    .mq_done_id     (mq_done_id),
    .mq_drop_valid  (mq_drop_valid),
    .mq_drop_ready  (mq_drop_ready),
    .mq_drop_addr   (mq_drop_addr),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_addr        (ev_addr),
    .ev_beat        (ev_beat),
    .ev_data        (ev_data),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic checking = 1'b0;
  logic in_reset_flag = 1'b1;

  l1d_tb_checker port_checks (
    .clk           (clk),
    .checking      (checking),
    .in_reset      (in_reset_flag),
    .ld_data_valid ({ld_data_valid[2], ld_data_valid[1], ld_data_valid[0]}),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .mq_valid      (mq_valid),
    .mq_ready      (mq_ready),
    .mq_done_valid (mq_done_valid),
    .mq_done_id    (mq_done_id),
    .mq_drop_valid (mq_drop_valid),
    .mq_drop_ready (mq_drop_ready),
    .fill_valid    (fill_valid),
    .fill_credit   (fill_credit),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_addr       (ev_addr),
    .ev_beat       (ev_beat),
    .ev_data       (ev_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack)
  );

  // ENGINE STATE
  l1d_ref model;
  l1d_tb_l2 l2;
  l1d_tb_random rng;
  string test = "workload";
  int seed = 1;
  longint cycle = 0;
  longint cycle_limit = 20000;
  int errors = 0;
  int error_limit = 10;
  bit trace = 0;
  bit rst_level = 1'b0;
  bit reset_now = 1'b1;
  longint reset_exit = -1;
  bit seen_exit = 1'b0;
  logic [27:0] pages [16];

  // OUTPUTS SAMPLED THIS CYCLE
  bit           s_dv [3];
  logic [127:0] s_data [3];
  bit           s_st_ready;
  bit           s_mq_ready;
  int           s_mq_id;
  int           s_mq_line_id;
  bit           s_done_valid;
  int           s_done_id;
  bit           s_drop_ready;
  bit           s_credit;
  bit           s_ev_valid;
  line_t        s_ev_addr;
  bit           s_ev_beat;
  logic [255:0] s_ev_data;
  bit           s_reg_ack;
  logic [31:0]  s_reg_rdata;

  bit           prev_ev_valid = 0;
  bit           prev_ev_ready = 0;
  line_t        prev_ev_addr;
  bit           prev_ev_beat;
  logic [255:0] prev_ev_data;
  bit           beat_sent [4];

  // LOAD REQUESTS
  bit          want_load [3];
  logic [39:0] want_addr [3];
  logic [3:0]  want_size [3];
  logic [27:0] want_ppn [3];
  bit          want_no_hit [3];
  bit          probe [3];
  logic [39:0] probe_addr [3];
  logic [3:0]  probe_size [3];
  logic [27:0] probe_ppn [3];
  load_t       inflight [$];
  load_t       replays [$];
  bit          replay_on = 0;

  // STORE REQUEST
  bit           store_want = 0;
  line_t        store_line;
  bit           store_half;
  logic [31:0]  store_mask;
  logic [255:0] store_data;
  bit           store_no_hit = 0;     // present st_hit low whatever the tags say
  bit           store_way_given = 0;  // present st_hit high with store_given_way
  logic [3:0]   store_given_way;
  longint       store_not_before = 0;
  longint       store_accepted_at = -1;

  // ALLOCATION REQUEST
  bit     alloc_want = 0;
  line_t  alloc_line;
  int     alloc_way;
  bit     alloc_stream;
  bit     alloc_castout;
  line_t  alloc_victim;
  bit     alloc_raw = 0;
  longint alloc_accepted_at = -1;
  int     alloc_fill_id;
  int     alloc_line_id;

  // DROP REQUEST
  bit     drop_want = 0;
  line_t  drop_line;
  longint drop_accepted_at = -1;

  // ODD FILL BEAT
  bit           odd_beat_want = 0;
  int           odd_beat_id;
  bit           odd_beat_beat;

  // EVICTION PORT
  int     ev_percent = 100;
  longint ev_hold_until = 0;

  // REGISTER PORT
  typedef struct {
    int serial;
    bit we;
    logic [3:0] addr;
    logic [31:0] wdata;
    longint start;
    longint ack;
    logic [31:0] rdata;
  } reg_access_t;
  reg_access_t reg_queue [$];
  reg_access_t reg_last;
  logic [31:0] reg_result [int];
  int          reg_serial = 0;
  bit          reg_keep_high = 0;
  bit          reg_busy = 0;
  longint      reg_started = 0;
  bit          reg_acked_now = 0;
  logic [31:0] forced_seen = '0;

  // RANDOM TRAFFIC
  bit random_on = 0;
  int random_load_percent = 60;
  int random_store_percent = 40;
  int random_alloc_percent = 12;
  int random_drop_percent = 3;
  int random_reg_percent = 3;
  int random_stream_percent = 20;
  int random_pages = 4;
  int random_sets = NUM_SETS;
  int random_fill_store_percent = 25;
  bit mix_on = 0;
  int mix_load_percent = 60;

  // COUNTS
  longint loads_presented = 0;
  longint loads_served = 0;
  longint loads_missed = 0;
  longint stores_accepted = 0;
  longint beats_sent = 0;
  longint ev_beats = 0;
  longint st_low_cycles = 0;
  longint misses_on [3];
  int     done_log [$];                         // IDs in the order their done came
  bit     background_store = 0;                 // a store to background_line in every free cycle
  line_t  background_line;
  longint watch_from = NEVER;                   // first miss and first st_ready low after this cycle
  longint first_miss = NEVER;
  longint first_st_low = NEVER;
  bit     window_on = 0;
  longint window_cycles = 0;
  longint window_load_bytes = 0;
  longint window_store_bytes = 0;
  longint window_fill_bytes = 0;
  longint window_latency = 0;
  longint window_loads = 0;
  longint merges_seen = 0;                      // stores into a fill buffer with a load of their bytes in their cycle
  longint merge_loads = 0;
  longint merge_loads_served = 0;
  bit     merge_load_due [longint];             // such loads by cycle and port, until checked
  bit     strict_load [longint];                // loads that only a buffer can serve, by cycle and port

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("SUMMARY test=%s seed=%0d cycles=%0d loads=%0d served=%0d replayed=%0d stores=%0d beats=%0d evictions=%0d errors=%0d",
             test, seed, cycle, loads_presented, loads_served, loads_missed, stores_accepted, beats_sent, ev_beats, errors);
    $display("REPORT same_cycle_merges %0d loads %0d served %0d", merges_seen, merge_loads, merge_loads_served);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test);
    $finish;
  endtask

  // CYCLE AT THE FALLING EDGE
  // Check what the block shows in the cycle, then present its requests.
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    model.now = cycle;
    rst_n = rst_level;
    model.set_rst_n(cycle, rst_level);
    reset_now = model.in_reset(cycle);
    if (reset_now && !model.in_reset(cycle - 1) && cycle > RESET_LATENCY)
      enter_reset();
    if (!reset_now && model.in_reset(cycle - 1)) begin
      reset_exit = cycle;
      seen_exit = 1;
    end
    checking = cycle >= RESET_LATENCY;
    in_reset_flag = reset_now;
    sample_outputs();
    if (cycle >= RESET_LATENCY)
      check_outputs();
    drive_inputs();
    if (cycle % 16 == 0)
      model.prune(cycle);
    if (errors >= error_limit) begin
      $display("ERROR stopping after %0d errors", errors);
      finish_run();
    end
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
      finish_run();
    end
    ->cycle_done;
  end

  // The test thread waits here and keeps its requests for the next falling
  // edge, so the cycle's work above is compiled once and not at every call.
  task automatic step();
    @(cycle_done);
  endtask

  task automatic tick(int count = 1);
    repeat (count) step();
  endtask

  function automatic void enter_reset();
    model.enter_reset(cycle);
    l2.reset();
    store_want = 0;
    alloc_want = 0;
    drop_want = 0;
    odd_beat_want = 0;
    reg_busy = 0;
    forced_seen = '0;
    replays.delete();
  endfunction

  function automatic void sample_outputs();
    for (int p = 0; p < 3; p++) begin
      s_dv[p] = ld_data_valid[p];
      s_data[p] = ld_data[p];
    end
    s_st_ready = st_ready;
    s_mq_ready = mq_ready;
    s_mq_id = int'(mq_id);
    s_mq_line_id = int'(mq_line_id);
    s_done_valid = mq_done_valid;
    s_done_id = int'(mq_done_id);
    s_drop_ready = mq_drop_ready;
    s_credit = fill_credit;
    s_ev_valid = ev_valid;
    s_ev_addr = ev_addr;
    s_ev_beat = ev_beat;
    s_ev_data = ev_data;
    s_reg_ack = reg_ack;
    s_reg_rdata = reg_rdata;
  endfunction

  // CHECKS OF ONE CYCLE
  function automatic void check_outputs();
    string message;
    int expected;
    bit credit_expected;

    if ($isunknown({ld_data_valid[0], ld_data_valid[1], ld_data_valid[2], st_ready, mq_ready, mq_done_valid,
                    mq_drop_ready, fill_credit, ev_valid, reg_ack}))
      fail("unknown value on a valid, ready, credit or ack output");

    if (reset_now) begin
      for (int p = 0; p < 3; p++)
        if (s_dv[p])
          fail($sformatf("ld%0d_data_valid high in reset", p));
      if (s_st_ready)
        fail("st_ready high in reset");
      if (s_mq_ready)
        fail("mq_ready high in reset");
      if (s_drop_ready)
        fail("mq_drop_ready high in reset");
      if (s_done_valid)
        fail("mq_done_valid high in reset");
      if (s_reg_ack)
        fail("reg_ack high in reset");
      if (s_ev_valid)
        fail("ev_valid high in reset");
      if (s_credit)
        fail("fill_credit high in reset");
    end

    check_loads();

    if (!reset_now && !s_drop_ready)
      fail("mq_drop_ready low out of reset");

    credit_expected = !reset_now && ((seen_exit && cycle >= reset_exit && cycle < reset_exit + FILL_CREDITS) ||
                                     beat_sent[(cycle - 2) % 4]);
    if (s_credit != credit_expected)
      fail($sformatf("fill_credit %0d, expected %0d", s_credit, credit_expected));
    beat_sent[(cycle - 2) % 4] = 0;

    if (!reset_now && !s_st_ready) begin
      st_low_cycles++;
      if (cycle > watch_from && cycle < first_st_low)
        first_st_low = cycle;
      if (!model.install_may_force(cycle))
        fail("st_ready low with no install that could be forced");
    end

    expected = model.mq_ready_expected(cycle);
    if (expected >= 0 && int'(s_mq_ready) != expected)
      fail($sformatf("mq_ready %0d, expected %0d", s_mq_ready, expected));
    if (!reset_now) begin
      message = model.check_ids(cycle, s_mq_id, s_mq_line_id);
      if (message != "")
        fail(message);
    end

    if (s_done_valid && !reset_now) begin
      done_log.push_back(s_done_id);
      if (trace)
        $display("TRACE %0d done %0d", cycle, s_done_id);
      message = model.on_done(cycle, s_done_id);
      if (message != "")
        fail(message);
    end
    if (!reset_now) begin
      int late;
      late = model.overdue(cycle);
      if (late >= 0)
        fail($sformatf("buffer %0d has not reported done", late));
    end

    if (!reset_now && prev_ev_valid && !prev_ev_ready &&
        (!s_ev_valid || s_ev_addr != prev_ev_addr || s_ev_beat != prev_ev_beat || s_ev_data !== prev_ev_data))
      fail("eviction beat changed before ev_ready took it");

    check_register_port();
  endfunction

  // Arrays of queues are avoided: the simulator mishandles them when a loop
  // variable selects the queue.
  function automatic bit replay_pending(int port);
    foreach (replays[i])
      if (replays[i].port == port)
        return 1;
    return 0;
  endfunction

  function automatic void check_loads();
    load_t due [3];
    bit present [3];
    for (int p = 0; p < 3; p++)
      present[p] = 0;
    while (inflight.size() > 0 && inflight[0].cycle <= cycle - LOAD_LATENCY) begin
      load_t load;
      load = inflight.pop_front();
      if (load.cycle == cycle - LOAD_LATENCY) begin
        due[load.port] = load;
        present[load.port] = 1;
      end
    end
    for (int p = 0; p < 3; p++) begin
      load_t load;
      bit have;
      int outcome;
      longint key;
      bit strict;
      have = present[p];
      load = due[p];
      if (!have) begin
        if (s_dv[p])
          fail($sformatf("ld%0d_data_valid with no load five cycles earlier", p));
        if (seen_exit && s_data[p] !== '0)
          fail($sformatf("ld%0d_data %h while ld%0d_data_valid is low", p, s_data[p], p));
        continue;
      end
      outcome = model.load_outcome(load);
      key = load.cycle * 4 + p;
      if (merge_load_due.exists(key)) begin
        if (s_dv[p])
          merge_loads_served++;
        merge_load_due.delete(key);
      end
      strict = strict_load.exists(key);
      if (strict)
        strict_load.delete(key);
      if (s_dv[p]) begin
        loads_served++;
        if ((outcome & CAN_SERVE) == 0)
          fail($sformatf("ld%0d load of cycle %0d (addr %h size %0d hit %0d/%0d) served, which it must not be (%s)",
                         p, load.cycle, load.addr, load.size, load.hit, load.hit_next, explain(load)));
        if (!model.data_allowed(load, s_data[p]))
          fail($sformatf("ld%0d load of cycle %0d (addr %h size %0d): data %h, expected %h", p, load.cycle,
                         load.addr, load.size, s_data[p], model.expected_data(load)));
        else if (strict && s_data[p] !== model.expected_data(load))
          fail($sformatf("ld%0d load of cycle %0d (addr %h size %0d) served from its buffer: data %h, expected %h",
                         p, load.cycle, load.addr, load.size, s_data[p], model.expected_data(load)));
        if (window_on) begin
          window_load_bytes += int'(load.size) + 1;
          window_latency += cycle - load.first;
          window_loads++;
        end
      end else begin
        loads_missed++;
        misses_on[p]++;
        if (load.cycle > watch_from && load.cycle < first_miss)
          first_miss = load.cycle;
        if ((outcome & CAN_MISS) == 0)
          fail($sformatf("ld%0d load of cycle %0d (addr %h size %0d hit %0d/%0d) not served, which it must be (%s)",
                         p, load.cycle, load.addr, load.size, load.hit, load.hit_next, explain(load)));
        if (s_data[p] !== '0)
          fail($sformatf("ld%0d_data %h while ld%0d_data_valid is low", p, s_data[p], p));
        if (replay_on && load.replay && !reset_now)
          replays.push_back(load);
      end
    end
  endfunction

  function automatic string explain(load_t load);
    string text;
    text = $sformatf("enabled %0d, read port lost %0d/%0d, line A %0d", model.port_enabled(load.port, load.cycle),
                     load.conflict_a, load.conflict_b, model.line_outcome(load.addr[39:6], load.hit, load.cycle, int'(load.addr[5:0]),
                                                       last_byte_a(load.addr, load.size)));
    if (crosses_line(load.addr, load.size))
      text = {text, $sformatf(", line B %h %0d", next_line(load.addr, load.ppn_next),
                              model.line_outcome(next_line(load.addr, load.ppn_next), load.hit_next, load.cycle, 0,
                                                 last_byte_b(load.addr, load.size)))};
    if (model.victim_may_kill(load))
      text = {text, ", a victim read may be forced"};
    return text;
  endfunction

  // REGISTER PORT
  function automatic int reg_enqueue(bit we, logic [3:0] addr, logic [31:0] wdata);
    reg_access_t access;
    access.serial = ++reg_serial;
    access.we = we;
    access.addr = addr;
    access.wdata = wdata;
    access.start = -1;
    access.ack = -1;
    access.rdata = '0;
    reg_queue.push_back(access);
    return access.serial;
  endfunction

  function automatic void check_register_port();
    bit expected;
    expected = reg_busy && cycle == reg_started + 2 && !reset_now;
    reg_acked_now = 0;
    if (s_reg_ack != expected)
      fail($sformatf("reg_ack %0d, expected %0d", s_reg_ack, expected));
    if (!expected)
      return;
    reg_last = reg_queue.pop_front();
    reg_last.ack = cycle;
    reg_last.rdata = s_reg_rdata;
    reg_result[reg_last.serial] = s_reg_rdata;
    reg_busy = 0;
    reg_acked_now = 1;
    if (trace)
      $display("TRACE %0d register %0d %s %h", cycle, reg_last.addr, reg_last.we ? "write" : "read",
               reg_last.we ? reg_last.wdata : reg_last.rdata);
    check_register(reg_last);
  endfunction

  function automatic void check_register(reg_access_t access);
    logic [31:0] value;
    logic [NUM_BUFFERS-1:0] must_set;
    logic [NUM_BUFFERS-1:0] must_clear;
    if (access.we) begin
      if (access.addr == REG_CONTROL)
        model.write_control(access.ack, access.wdata);
      if (access.addr == REG_STATUS)
        model.status_write(access.ack, access.wdata);
      return;
    end
    value = access.rdata;
    case (access.addr)
      REG_CONTROL: begin
        logic [31:0] expected;
        expected = model.control_at(access.ack);
        if (value[2:0] !== expected[2:0] || value[11:4] !== expected[11:4])
          fail($sformatf("CONTROL reads %h, expected %h in bits 11:4 and 2:0", value, expected));
        if (value[31:12] !== '0 || value[3] !== 1'b0)
          fail($sformatf("CONTROL reads %h, with bits outside its fields set", value));
      end
      REG_STATUS: begin
        if (value[31:4] !== '0)
          fail($sformatf("STATUS reads %h, with bits outside its fields set", value));
        for (int b = 0; b < 4; b++) begin
          int values;
          values = model.status_values(b, access.start, access.ack);
          if (values == 1 && value[b] !== 1'b0)
            fail($sformatf("STATUS bit %0d set, expected clear (read %h)", b, value));
          if (values == 2 && value[b] !== 1'b1)
            fail($sformatf("STATUS bit %0d clear, expected set (read %h)", b, value));
        end
      end
      REG_BUFFERS: begin
        model.buffers_expected(access.start - 1, access.ack, must_set, must_clear);
        if ((value >> NUM_BUFFERS) !== '0)
          fail($sformatf("BUFFERS reads %h, with bits above %0d set", value, NUM_BUFFERS - 1));
        if ((value[NUM_BUFFERS-1:0] & must_set) !== must_set || (value[NUM_BUFFERS-1:0] & must_clear) !== '0)
          fail($sformatf("BUFFERS reads %h, expected set %h and clear %h", value[NUM_BUFFERS-1:0], must_set,
                         must_clear));
      end
      REG_FORCED: begin
        // nothing can have been forced this soon after reset
        if (seen_exit && access.ack <= reset_exit + 5 && value !== 32'd0)
          fail($sformatf("FORCED reads %h right after reset", value));
        if (value[15:0] < forced_seen[15:0] || value[31:16] < forced_seen[31:16])
          fail($sformatf("FORCED went down from %h to %h", forced_seen, value));
        if (int'(value[31:16]) > model.castouts)
          fail($sformatf("FORCED counts %0d victim reads after %0d castouts", value[31:16], model.castouts));
        if (int'(value[15:0]) > model.fills)
          fail($sformatf("FORCED counts %0d installs after %0d fill buffers", value[15:0], model.fills));
        forced_seen = value;
      end
      default: begin
        if (value !== '0)
          fail($sformatf("register %0d reads %h, expected zero", access.addr, value));
      end
    endcase
  endfunction

  task automatic reg_access(bit we, logic [3:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int serial;
    serial = reg_enqueue(we, addr, wdata);
    while (!reg_result.exists(serial))
      step();
    rdata = reg_result[serial];
  endtask

  task automatic reg_write(logic [3:0] addr, logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1, addr, wdata, ignored);
  endtask

  task automatic reg_read(logic [3:0] addr, output logic [31:0] rdata);
    reg_access(0, addr, '0, rdata);
  endtask

  // DRIVING ONE CYCLE
  function automatic void drive_inputs();
    load_t loads [3];
    bit store_go;
    bit store_taken;
    bit store_hit;
    logic [3:0] store_way;
    bit alloc_taken;
    bit drop_taken;

    // evictions
    begin
      bit take;
      take = ev_percent >= 100 || rng.chance(ev_percent);
      if (cycle < ev_hold_until)
        take = 0;
      if (s_ev_valid && !reset_now) begin
        string message;
        if (trace)
          $display("TRACE %0d eviction %h beat %0d ready %0d", cycle, s_ev_addr, s_ev_beat, take);
        message = model.on_eviction(cycle, s_ev_addr, s_ev_beat, s_ev_data, take);
        if (message != "")
          fail(message);
        if (take)
          ev_beats++;
      end
      prev_ev_valid = s_ev_valid && !reset_now;
      prev_ev_ready = take;
      prev_ev_addr = s_ev_addr;
      prev_ev_beat = s_ev_beat;
      prev_ev_data = s_ev_data;
      ev_ready = take ? 1'b1 : rng.chance(0) ? 1'b1 : 1'b0;
    end

    // fill beats
    fill_valid = 0;
    fill_id = 5'(rng.below(32));
    fill_beat = rng.next() & 1;
    fill_data = rng.wide();
    if (!reset_now) begin
      if (odd_beat_want && l2.credits > 0) begin
        fill_valid = 1;
        fill_id = 5'(odd_beat_id);
        fill_beat = odd_beat_beat;
        l2.credits--;
        void'(model.on_beat(cycle, odd_beat_id, odd_beat_beat));
        odd_beat_want = 0;
      end else begin
        int index;
        index = l2.pick(cycle);
        if (index >= 0) begin
          fill_beat_t beat;
          line_data_t line;
          beat = l2.take(index);
          line = model.l2_line(beat.line);
          fill_valid = 1;
          fill_id = 5'(beat.id);
          fill_beat = beat.beat;
          fill_data = line[256*beat.beat +: 256];
          if (!model.on_beat(cycle, beat.id, beat.beat))
            fail($sformatf("bench: beat %0d for buffer %0d refused by the model", beat.beat, beat.id));
        end
      end
      if (fill_valid) begin
        if (trace)
          $display("TRACE %0d beat %0d of buffer %0d", cycle, fill_beat, fill_id);
        beats_sent++;
        if (window_on)
          window_fill_bytes += 32;
      end
      if (s_credit)
        l2.credits++;
      if (l2.credits > FILL_CREDITS)
        fail($sformatf("the L2 holds %0d credits", l2.credits));
    end
    beat_sent[cycle % 4] = fill_valid;

    // registers
    if (reg_queue.size() > 0) begin
      reg_req = 1;
      reg_we = reg_queue[0].we;
      reg_addr = reg_queue[0].addr;
      reg_wdata = reg_queue[0].wdata;
    end else if (reg_acked_now && reg_keep_high) begin
      reg_req = 1;
      reg_we = reg_last.we;
      reg_addr = reg_last.addr;
      reg_wdata = reg_last.wdata;
    end else begin
      reg_req = 0;
      reg_we = rng.next() & 1;
      reg_addr = 4'(rng.next());
      reg_wdata = rng.next();
    end
    if (reg_req && !reset_now && !reg_busy && !reg_acked_now && reg_queue.size() > 0) begin
      reg_busy = 1;
      reg_started = cycle;
      reg_queue[0].start = cycle;
    end

    if (random_on)
      random_requests();
    if (background_store && !store_want)
      start_store(background_line, rng.next() & 1, rng.next(), rng.wide());

    // allocation
    alloc_taken = 0;
    if (alloc_want) begin
      mq_valid = 1;
      mq_addr = alloc_line;
      mq_way = 4'(alloc_way);
      mq_stream = alloc_stream;
      mq_castout = alloc_castout;
      mq_victim_addr = alloc_castout ? alloc_victim : 34'(rng.wide());
      alloc_taken = s_mq_ready && !reset_now;
    end else begin
      mq_valid = 0;
      mq_addr = 34'(rng.wide());
      mq_way = 4'(rng.next());
      mq_stream = rng.next() & 1;
      mq_castout = rng.next() & 1;
      mq_victim_addr = 34'(rng.wide());
    end

    // drop
    drop_taken = 0;
    if (drop_want) begin
      mq_drop_valid = 1;
      mq_drop_addr = drop_line;
      drop_taken = s_drop_ready && !reset_now;
    end else begin
      mq_drop_valid = 0;
      mq_drop_addr = 34'(rng.wide());
    end

    // store
    store_go = store_want && cycle >= store_not_before;
    store_taken = 0;
    store_hit = 0;
    store_way = 4'(rng.next());
    if (store_go) begin
      logic [3:0] way;
      store_hit = store_no_hit ? 1'b0 : model.lookup(store_line, cycle, way);
      if (store_way_given) begin
        store_hit = 1;
        way = store_given_way;
      end
      if (store_hit)
        store_way = way;
      st_valid = 1;
      st_addr = {store_line, store_half};
      st_hit = store_hit;
      st_way = store_way;
      st_mask = store_mask;
      st_data = store_data;
      store_taken = s_st_ready && !reset_now;
    end else begin
      st_valid = 0;
      st_addr = 35'(rng.wide());
      st_hit = rng.next() & 1;
      st_way = 4'(rng.next());
      st_mask = rng.next();
      st_data = rng.wide();
    end

    if (mix_on && store_taken)
      mix_loads();

    // loads
    for (int p = 0; p < 3; p++) begin
      loads[p] = '{default: 0};
      loads[p].conflict_a = CAN_SERVE;
      loads[p].conflict_b = CAN_SERVE;
      if (want_load[p]) begin
        loads[p] = build_load(p, want_addr[p], want_size[p], want_ppn[p], want_no_hit[p]);
        want_load[p] = 0;
        want_no_hit[p] = 0;
      end else if (replay_on && replay_pending(p)) begin
        load_t again;
        foreach (replays[i])
          if (replays[i].port == p) begin
            again = replays[i];
            replays.delete(i);
            break;
          end
        loads[p] = build_load(p, again.addr, again.size, again.ppn_next, 0);
        loads[p].first = again.first;
        loads[p].replay = 1;
      end else if (probe[p]) begin
        loads[p] = build_load(p, probe_addr[p], probe_size[p], probe_ppn[p], 0);
      end
    end
    // A disabled port may or may not claim its memory.
    for (int p = 0; p < 3; p++) begin
      bit claims_enabled [3];
      bit claims_all [3];
      int lost_a [2];
      int lost_b [2];
      if (!loads[p].valid)
        continue;
      for (int q = 0; q < 3; q++) begin
        claims_all[q] = loads[q].valid;
        claims_enabled[q] = loads[q].valid && model.port_enabled(q, cycle);
      end
      arbitration(loads, claims_enabled, p, lost_a[0], lost_b[0]);
      arbitration(loads, claims_all, p, lost_a[1], lost_b[1]);
      loads[p].conflict_a = lost_a[0] | lost_a[1];
      loads[p].conflict_b = lost_b[0] | lost_b[1];
    end
    for (int p = 0; p < 3; p++) begin
      if (loads[p].valid) begin
        loads[p].data = model.load_data(loads[p].addr, loads[p].size, loads[p].ppn_next);
        inflight.push_back(loads[p]);
        loads_presented++;
        if (trace)
          $display("TRACE %0d load %0d addr %h size %0d hit %0d way %0d hit_next %0d way_next %0d ppn %h lost %0d/%0d",
                   cycle, p, loads[p].addr, loads[p].size, loads[p].hit, loads[p].way, loads[p].hit_next,
                   loads[p].way_next, loads[p].ppn_next, loads[p].conflict_a, loads[p].conflict_b);
        ld_valid[p] = 1;
        ld_addr[p] = loads[p].addr;
        ld_size[p] = loads[p].size;
        ld_hit[p] = loads[p].hit;
        ld_way[p] = loads[p].way;
        ld_hit_next[p] = loads[p].hit_next;
        ld_way_next[p] = loads[p].way_next;
        ld_ppn_next[p] = loads[p].ppn_next;
      end else begin
        ld_valid[p] = 0;
        ld_addr[p] = 40'(rng.wide());
        ld_size[p] = 4'(rng.next());
        ld_hit[p] = rng.next() & 1;
        ld_way[p] = 4'(rng.next());
        ld_hit_next[p] = rng.next() & 1;
        ld_way_next[p] = 4'(rng.next());
        ld_ppn_next[p] = 28'(rng.next());
      end
    end

    if (store_taken)
      count_merge(loads);

    // model updates after the loads have taken their data
    if (store_taken) begin
      if (trace)
        $display("TRACE %0d store %h half %0d hit %0d way %0d mask %h", cycle, store_line, store_half, store_hit,
                 store_way, store_mask);
      model.on_store(cycle, store_line, store_half, store_mask, store_data, store_hit, int'(store_way));
      store_want = 0;
      store_accepted_at = cycle;
      stores_accepted++;
      if (window_on)
        window_store_bytes += $countones(store_mask);
    end
    if (alloc_taken) begin
      int fill;
      int line;
      fill = s_mq_id;
      line = s_mq_line_id;
      if (fill >= NUM_FILL_BUFFERS) begin
        fail($sformatf("allocation accepted with mq_id %0d", fill));
        fill = 0;
      end
      if (line < NUM_FILL_BUFFERS || line >= NUM_BUFFERS) begin
        fail($sformatf("allocation accepted with mq_line_id %0d", line));
        line = NUM_FILL_BUFFERS;
      end
      model.on_alloc(cycle, alloc_line, alloc_way, alloc_stream, alloc_castout, alloc_victim, fill, line, alloc_raw);
      l2.allocate(alloc_stream ? line : fill, alloc_line, cycle);
      if (trace)
        $display("TRACE %0d alloc line %h way %0d stream %0d castout %0d victim %h ids %0d %0d", cycle, alloc_line,
                 alloc_way, alloc_stream, alloc_castout, alloc_victim, fill, line);
      alloc_fill_id = fill;
      alloc_line_id = line;
      alloc_accepted_at = cycle;
      alloc_want = 0;
      alloc_raw = 0;
    end
    if (drop_taken) begin
      if (trace)
        $display("TRACE %0d drop %h", cycle, drop_line);
      model.on_drop(cycle, drop_line);
      drop_want = 0;
      drop_accepted_at = cycle;
    end
  endfunction

  function automatic load_t build_load(int port, logic [39:0] addr, logic [3:0] size, logic [27:0] ppn, bit no_hit);
    load_t load;
    logic [3:0] way;
    load = '{default: 0};
    load.valid = 1;
    load.port = port;
    load.cycle = cycle;
    load.first = cycle;
    load.replay = 1;
    load.addr = addr;
    load.size = size;
    load.conflict_a = CAN_SERVE;
    load.conflict_b = CAN_SERVE;
    load.ppn_next = crosses_page(addr, size) ? ppn : 28'(rng.next());
    load.hit = no_hit ? 1'b0 : model.lookup(addr[39:6], cycle, way);
    load.way = load.hit ? way : 4'(rng.next());
    if (crosses_line(addr, size)) begin
      load.hit_next = no_hit ? 1'b0 : model.lookup(next_line(addr, load.ppn_next), cycle, way);
      load.way_next = load.hit_next ? way : 4'(rng.next());
    end else begin
      load.hit_next = rng.next() & 1;
      load.way_next = 4'(rng.next());
    end
    return load;
  endfunction

  // REQUEST TASKS
  function automatic line_t make_line(int page, int set, int bank);
    return {pages[page], 5'(set), 1'(bank)};
  endfunction

  function automatic logic [39:0] byte_addr(line_t line, int offset);
    return {line, 6'd0} + 40'(offset);
  endfunction

  function automatic void load_at(int port, line_t line, int offset, int size, logic [27:0] ppn = '0);
    want_load[port] = 1;
    want_addr[port] = byte_addr(line, offset);
    want_size[port] = 4'(size);
    want_ppn[port] = ppn;
    want_no_hit[port] = 0;
  endfunction

  function automatic void probe_at(int port, line_t line, int offset, int size, logic [27:0] ppn = '0);
    probe[port] = 1;
    probe_addr[port] = byte_addr(line, offset);
    probe_size[port] = 4'(size);
    probe_ppn[port] = ppn;
  endfunction

  function automatic void probes_off();
    for (int p = 0; p < 3; p++)
      probe[p] = 0;
  endfunction

  // Sets up an allocation as the LSU would: the tag of the line it
  // replaces is cleared first, and a dirty one is cast out.
  function automatic void start_alloc(line_t line, int way, bit stream);
    line_t victim;
    alloc_line = line;
    alloc_way = way;
    alloc_stream = stream;
    alloc_castout = 0;
    alloc_victim = '0;
    alloc_raw = 0;
    if (!stream) begin
      if (model.way_busy[line[0]][line[5:1]][way])
        fail($sformatf("bench: way %0d of set %0d bank %0d is still being filled", way, line[5:1], line[0]));
      if (model.evict_tag(int'(line[0]), int'(line[5:1]), way, victim)) begin
        alloc_castout = 1;
        alloc_victim = victim;
      end
    end
    alloc_want = 1;
  endfunction

  task automatic alloc(line_t line, int way, bit stream, output int fill, output int line_buffer);
    start_alloc(line, way, stream);
    while (alloc_want)
      step();
    fill = alloc_fill_id;
    line_buffer = alloc_line_id;
  endtask

  function automatic buffer_record record_of(int id);
    return model.by_id[id];
  endfunction

  task automatic wait_done(buffer_record record, int limit = 600);
    longint deadline;
    deadline = cycle + limit;
    while (record.done_at == NEVER && cycle < deadline)
      step();
    if (record.done_at == NEVER)
      fail($sformatf("buffer %0d never reported done", record.id));
  endtask

  // Allocates, fills and installs a line, and waits until its tag is usable.
  task automatic install(line_t line, int way);
    int fill;
    int line_buffer;
    buffer_record record;
    alloc(line, way, 0, fill, line_buffer);
    record = record_of(fill);
    wait_done(record);
    while (cycle < record.done_at + model.tag_delay)
      step();
  endtask

  // Installs many lines back to back.
  task automatic install_lines(line_t lines [$], int ways [$]);
    buffer_record records [$];
    foreach (lines[i]) begin
      int fill;
      int line_buffer;
      alloc(lines[i], ways[i], 0, fill, line_buffer);
      records.push_back(record_of(fill));
    end
    foreach (records[i])
      wait_done(records[i]);
    tick(model.tag_delay + 1);
  endtask

  function automatic void start_store(line_t line, bit half, logic [31:0] mask, logic [255:0] data,
                                      longint not_before = 0);
    store_want = 1;
    store_line = line;
    store_half = half;
    store_mask = mask;
    store_data = data;
    store_no_hit = 0;
    store_way_given = 0;
    store_not_before = not_before;
  endfunction

  task automatic store(line_t line, bit half, logic [31:0] mask, logic [255:0] data);
    start_store(line, half, mask, data);
    while (store_want)
      step();
  endtask

  // The LSU clears the tag before it sends the drop.
  function automatic void start_drop(line_t line);
    model.clear_tag(line);
    drop_want = 1;
    drop_line = line;
  endfunction

  task automatic drop(line_t line);
    start_drop(line);
    while (drop_want)
      step();
  endtask

  task automatic wait_idle(int limit = 1500);
    longint deadline;
    bit busy;
    deadline = cycle + limit;
    do begin
      step();
      busy = store_want || alloc_want || drop_want || odd_beat_want || l2.owed.size() > 0 || reg_queue.size() > 0;
      foreach (model.records[i])
        if (model.records[i].done_at == NEVER)
          busy = 1;
    end while (busy && cycle < deadline);
    if (busy)
      fail("traffic did not drain");
  endtask

  // Lets every buffer finish and checks the registers at rest.
  task automatic drain(bit expect_status_clear = 1);
    logic [31:0] value;
    random_on = 0;
    probes_off();
    replay_on = 0;
    ev_percent = 100;
    ev_hold_until = 0;
    l2.hold_all = 0;
    foreach (l2.hold[i, b])
      l2.hold[i][b] = 0;
    wait_idle();
    tick(FILL_FREE_DELAY + 2);
    reg_read(REG_BUFFERS, value);
    reg_read(REG_STATUS, value);
    if (expect_status_clear && value[3:0] != 4'd0)
      fail($sformatf("STATUS reads %h after legal traffic", value));
    reg_read(REG_FORCED, value);
    $display("REPORT forced_installs %0d", value[15:0]);
    $display("REPORT forced_victim_reads %0d", value[31:16]);
    tick(4);
    if (l2.credits != FILL_CREDITS)
      fail($sformatf("the L2 holds %0d credits at rest, expected %0d", l2.credits, FILL_CREDITS));
  endtask

  // RANDOM TRAFFIC
  function automatic line_t random_line();
    int set;
    int bank;
    set = rng.below(random_sets);
    bank = rng.below(2);
    if (rng.chance(8)) begin
      set = 31;
      bank = 1;
    end
    return make_line(rng.below(random_pages), set, bank);
  endfunction

  function automatic bit pick_key(int map [line_t], output line_t line);
    int index;
    int k;
    if (map.size() == 0)
      return 0;
    index = rng.below(map.size());
    k = 0;
    foreach (map[l]) begin
      if (k == index) begin
        line = l;
        return 1;
      end
      k++;
    end
    return 0;
  endfunction

  function automatic bit line_in_use(line_t line);
    return (store_want && store_line == line) || (alloc_want && (alloc_line == line || alloc_victim == line)) ||
           (drop_want && drop_line == line);
  endfunction

  function automatic void random_requests();
    line_t line;
    if (!alloc_want && rng.chance(random_alloc_percent)) begin
      line = random_line();
      if (model.can_allocate(line) && !line_in_use(line)) begin
        if (rng.chance(random_stream_percent)) begin
          start_alloc(line, 0, 1);
        end else begin
          int way;
          way = rng.below(NUM_WAYS);
          if (!model.way_busy[line[0]][line[5:1]][way] &&
              !(model.tag_valid[line[0]][line[5:1]][way] && line_in_use(model.tag_line[line[0]][line[5:1]][way])))
            start_alloc(line, way, 0);
        end
      end
    end

    if (!drop_want && rng.chance(random_drop_percent)) begin
      bit found;
      case (rng.below(4))
        0: found = pick_key(model.resident, line);
        1: found = pick_key(model.filling, line);
        2: found = pick_key(model.streaming, line);
        default: begin
          line = random_line();
          found = 1;
        end
      endcase
      if (found && !line_in_use(line) && !model.casting.exists(line))
        start_drop(line);
    end

    if (!store_want && rng.chance(random_store_percent)) begin
      bit found;
      found = rng.chance(100 - random_fill_store_percent) ? pick_key(model.resident, line) :
                                                            pick_key(model.filling, line);
      if (found && !(alloc_want && (alloc_line == line || alloc_victim == line)) && !(drop_want && drop_line == line)) begin
        logic [31:0] mask;
        case (rng.below(6))
          0: mask = '1;
          1: mask = '0;
          2: mask = 32'(1) << rng.below(32);
          default: mask = rng.next();
        endcase
        start_store(line, rng.next() & 1, mask, rng.wide());
      end
    end

    for (int p = 0; p < 3; p++) begin
      int offset;
      int size;
      if (want_load[p] || probe[p] || !rng.chance(random_load_percent))
        continue;
      case (rng.below(8))
        0, 1, 2, 3: if (!pick_key(model.resident, line)) line = random_line();
        4: if (!pick_key(model.filling, line)) line = random_line();
        5: if (!pick_key(model.streaming, line)) line = random_line();
        6: if (!pick_key(model.casting, line)) line = random_line();
        default: line = random_line();
      endcase
      size = rng.below(16);
      offset = rng.below(64);
      if (rng.chance(25))
        offset = 64 - rng.between(1, size + 1 > 16 ? 16 : size + 1);
      load_at(p, line, offset, size, rng.chance(50) ? pages[rng.below(random_pages)] : 28'(rng.next()));
      if (rng.chance(5))
        want_no_hit[p] = 1;
    end

    if (reg_queue.size() == 0 && rng.chance(random_reg_percent)) begin
      case (rng.below(8))
        0: void'(reg_enqueue(1, REG_CONTROL, random_control()));
        1: void'(reg_enqueue(1, 4'(rng.below(16)), rng.next() & 32'hffff_fff0));
        2: void'(reg_enqueue(1, REG_STATUS, rng.next()));
        default: void'(reg_enqueue(0, 4'(rng.below(16)), '0));
      endcase
      reg_keep_high = rng.chance(30);
    end
  endfunction

  function automatic logic [31:0] random_control();
    logic [31:0] value;
    value = rng.next();
    if (rng.chance(80))
      value[2:0] = 3'b111;
    if (rng.chance(50))
      value[7:4] = 4'(rng.between(4, 15));
    if (rng.chance(50))
      value[11:8] = 4'(rng.between(4, 15));
    return value;
  endfunction

  // RUN: WORKLOAD
  // Lines of the workload sit in three way groups that take turns: one is
  // filled (its dirty lines cast out), one is stored to and one only loaded.
  // Loads also read the stored group, so a cycle's three loads use three of
  // four memories, and victim reads and installs never meet a load or store.
  line_t slot_line [3][32];
  int    slot_generation [3];

  function automatic int slot_set(int group, int slot);
    return (slot / 2 + 8 * group) % NUM_SETS;
  endfunction

  function automatic int slot_way(int group, int slot);
    return 4 * group + (slot / 2) % 4;
  endfunction

  function automatic line_t workload_line(int group, int slot, int generation);
    return {pages[0] + 28'(4 * generation + group), 5'(slot_set(group, slot)), 1'(slot % 2)};
  endfunction

  function automatic bit resident_slot(int group, int bank, int start, output line_t line);
    logic [3:0] way;
    for (int k = 0; k < 16; k++) begin
      int slot;
      slot = 2 * ((start + k) % 16) + bank;
      if (model.lookup(slot_line[group][slot], cycle, way)) begin
        line = slot_line[group][slot];
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic workload_epoch(int fill_group, int store_group, int load_group, bit count);
    int fills;
    int stores;
    fills = 0;
    stores = 0;
    for (int j = 0; j < 64; j++) begin
      window_on = count;
      if (count)
        window_cycles++;

      // castout fill every other cycle
      if (fill_group >= 0 && !alloc_want && fills < 32 && j >= 2 * fills) begin
        line_t victim;
        victim = slot_line[fill_group][fills];
        if (!(store_want && store_line == victim)) begin
          line_t line;
          line = workload_line(fill_group, fills, slot_generation[fill_group] + 1);
          start_alloc(line, slot_way(fill_group, fills), 0);
          slot_line[fill_group][fills] = line;
          fills++;
        end
      end

      // store every cycle
      if (!store_want && stores < 64) begin
        line_t line;
        logic [3:0] way;
        line = slot_line[store_group][stores / 2];
        if (model.lookup(line, cycle, way))
          start_store(line, stores % 2, '1, rng.wide());
        stores++;
      end

      // three loads, three memories
      for (int p = 0; p < 3; p++) begin
        int memory;
        int group;
        line_t line;
        memory = (j + 1 + p) % 4;
        group = memory < 2 ? load_group : store_group;
        if (replay_pending(p))
          continue;
        if (resident_slot(group, memory % 2, j + 5 * p, line))
          load_at(p, line, 16 * ((j + p) % 4), 15);
      end
      step();
    end
    if (fill_group >= 0)
      slot_generation[fill_group]++;
    window_on = 0;
  endtask

  task automatic run_workload();
    line_t lines [$];
    int ways [$];
    logic [31:0] forced;
    replay_on = 1;
    l2.in_order = 1;
    for (int g = 0; g < 3; g++) begin
      slot_generation[g] = 0;
      for (int i = 0; i < 32; i++) begin
        slot_line[g][i] = workload_line(g, i, 0);
        lines.push_back(slot_line[g][i]);
        ways.push_back(slot_way(g, i));
      end
    end
    install_lines(lines, ways);

    // dirty the first filled group
    workload_epoch(-1, 2, 0, 0);
    for (int epoch = 0; epoch < 8; epoch++) begin
      case (epoch % 3)
        0: workload_epoch(2, 1, 0, epoch >= 1 && epoch <= 6);
        1: workload_epoch(1, 0, 2, epoch >= 1 && epoch <= 6);
        default: workload_epoch(0, 2, 1, epoch >= 1 && epoch <= 6);
      endcase
    end
    tick(8);
    reg_read(REG_FORCED, forced);
    $display("FIGURE load_bytes_per_cycle %0.2f", real'(window_load_bytes) / real'(window_cycles));
    $display("FIGURE store_bytes_per_cycle %0.2f", real'(window_store_bytes) / real'(window_cycles));
    $display("FIGURE fill_bytes_per_cycle %0.2f", real'(window_fill_bytes) / real'(window_cycles));
    $display("FIGURE load_latency_cycles %0.2f", window_loads > 0 ? real'(window_latency) / real'(window_loads) : 0.0);
    $display("REPORT window_cycles %0d forced_installs %0d forced_victim_reads %0d", window_cycles, forced[15:0],
             forced[31:16]);
    // no load or store ever waits on a victim read or an install here
    if (forced != 32'd0)
      fail($sformatf("FORCED reads %h in the workload, where nothing waits", forced));
    drain();
  endtask

  // Loads for one cycle, each given as line, offset and size; a negative
  // offset leaves the port idle.
  task automatic loads_once(line_t line0, int offset0, int size0, line_t line1, int offset1, int size1,
                            line_t line2, int offset2, int size2);
    if (offset0 >= 0)
      load_at(0, line0, offset0, size0);
    if (offset1 >= 0)
      load_at(1, line1, offset1, size1);
    if (offset2 >= 0)
      load_at(2, line2, offset2, size2);
    step();
    tick(LOAD_LATENCY);
  endtask

  function automatic void random_load(int port, line_t lines [$], bit crossing, logic [27:0] ppn = '0);
    int offset;
    int size;
    line_t line;
    line = lines[rng.below(lines.size())];
    size = rng.below(16);
    offset = rng.below(64);
    if (crossing || rng.chance(20)) begin
      size = rng.between(1, 15);
      offset = 64 - rng.between(1, size);
    end
    load_at(port, line, offset, size, ppn);
  endfunction

  function automatic void reset_window();
    window_cycles = 0;
    window_load_bytes = 0;
    window_store_bytes = 0;
    window_fill_bytes = 0;
    window_latency = 0;
    window_loads = 0;
  endfunction

  // SAME ROW, SAME EDGE (review finding R9)
  // A store with hit into the array and loads of the same row of the same
  // memory: the store in the loads' cycle, before it and after it, then a
  // store in every cycle with loads in every cycle around them, in each of
  // the six memories. A load sees a store accepted in an earlier cycle and
  // not one accepted in its own or a later cycle; the model gives the data.
  // Every store changes every byte it writes, and writes at least one byte
  // of every column, so each load's data shows whether it saw the store.
  task automatic same_row_cases();
    line_t rows [6];
    line_t lines [$];
    int ways [$];
    int cases;
    int seeing;
    int not_seeing;
    int train_stores;
    int errors_before;
    longint presented_before;
    longint served_before;

    for (int m = 0; m < 6; m++) begin
      rows[m] = make_line(3, 26 + m, m / 3);
      lines.push_back(rows[m]);
      ways.push_back(4 * (m % 3) + m % 4);
    end
    install_lines(lines, ways);
    tick(4);
    cases = 0;
    seeing = 0;
    not_seeing = 0;
    train_stores = 0;
    errors_before = errors;
    presented_before = loads_presented;
    served_before = loads_served;

    // one store, its cycle s against the loads' cycle t
    for (int m = 0; m < 6; m++) begin
      for (int d = -2; d <= 2; d++) begin
        longint t;
        longint s;
        bit half;
        logic [31:0] mask;
        line_data_t old_line;
        logic [127:0] old_data;
        t = cycle + 4;
        s = t + d;
        half = (m + d + 2) % 2;
        mask = (d + 2) % 2 ? '1 : rng.next() | 32'h0101_0101;
        old_line = model.true_line(rows[m]);
        old_data = model.load_data(byte_addr(rows[m], 32 * half), 4'd15, '0);
        start_store(rows[m], half, mask, ~old_line[256*half +: 256], s);
        while (cycle + 1 <= (s > t ? s : t)) begin
          if (cycle + 1 == t) begin
            load_at(0, rows[m], 32 * half, 15);
            load_at(1, rows[m], 32 * half + 16, 15);
            load_at(2, rows[m], 32 * half + 8, 15);
          end
          step();
        end
        if (store_accepted_at != s)
          fail($sformatf("R9 case: store planned for cycle %0d accepted in cycle %0d", s, store_accepted_at));
        if (model.load_data(byte_addr(rows[m], 32 * half), 4'd15, '0) === old_data)
          fail("bench: R9 case store leaves the loaded bytes as they were");
        cases++;
        if (d < 0)
          seeing += 3;
        else
          not_seeing += 3;
      end
    end

    // a store in each of six cycles, loads in every cycle from two before
    // the first store to two after the last
    for (int m = 0; m < 6; m++) begin
      longint first;
      bit half;
      half = m % 2;
      first = cycle + 2;
      while (cycle + 1 <= first + 8) begin
        longint c;
        c = cycle + 1;
        if (c >= first + 1 && c <= first + 6) begin
          line_data_t now_line;
          if (store_want)
            fail($sformatf("R9 case: store for cycle %0d still waiting", c - 1));
          now_line = model.true_line(rows[m]);
          start_store(rows[m], half, rng.next() | 32'h0101_0101, ~now_line[256*half +: 256], c);
          train_stores++;
        end
        load_at(0, rows[m], 32 * half + 8 * (c % 3), 15);
        load_at(1, rows[m], 32 * half + 16, 15);
        load_at(2, rows[m], 32 * half + 4 * (c % 5), 11);
        step();
      end
      if (store_accepted_at != first + 6)
        fail($sformatf("R9 case: last store of the train accepted in cycle %0d, planned %0d", store_accepted_at,
                       first + 6));
    end
    tick(LOAD_LATENCY + 1);
    if (loads_served - served_before != loads_presented - presented_before)
      fail($sformatf("R9 case: %0d of %0d loads served", loads_served - served_before,
                     loads_presented - presented_before));
    if (errors != errors_before)
      fail($sformatf("R9 case: %0d errors above", errors - errors_before));
    $display("REPORT r9_same_row cases %0d loads %0d (%0d after the store, %0d with or before it) train_stores %0d",
             cases, loads_presented - presented_before, seeing, not_seeing, train_stores);
  endtask

  // RUN: CONFLICTS
  task automatic run_conflicts();
    line_t lines [$];
    int ways [$];
    line_t x, y, z, w, v, b1, b2, b3;
    line_t victims [4];
    line_t near [2];
    line_t stored [4];
    logic [31:0] prior;
    logic [31:0] latest;
    longint missed;
    int fill;
    int line_buffer;
    buffer_record castout;

    same_row_cases();

    // PORT CONFLICTS
    x = make_line(1, 3, 0);
    y = make_line(1, 5, 0);
    z = make_line(2, 3, 0);
    w = make_line(1, 9, 0);
    v = make_line(2, 5, 0);
    b1 = make_line(1, 3, 1);
    b2 = make_line(1, 5, 1);
    b3 = make_line(1, 9, 1);
    lines = '{x, y, z, w, v, b1, b2, b3};
    ways = '{0, 1, 2, 3, 4, 1, 2, 0};
    install_lines(lines, ways);

    loads_once(x, 0, 15, y, 0, 15, x, -1, 0);
    loads_once(x, 0, 15, y, 16, 15, x, -1, 0);
    loads_once(x, 0, 15, x, 8, 15, x, -1, 0);
    loads_once(x, -1, 0, x, 0, 15, y, 8, 15);
    loads_once(x, 0, 15, y, 0, 15, x, 0, 7);
    loads_once(x, 0, 15, y, 8, 15, z, 16, 15);
    loads_once(x, 56, 15, b3, 0, 7, x, -1, 0);
    loads_once(z, 60, 15, x, 56, 7, x, -1, 0);
    loads_once(x, 48, 15, x, 56, 15, b1, 0, 15);
    loads_once(x, 0, 15, v, 0, 15, b2, 0, 15);
    loads_once(y, 50, 15, b2, 0, 15, b1, 4, 15);
    loads_once(w, 60, 8, b3, 0, 3, b3, 8, 7);

    repeat (300) begin
      for (int p = 0; p < 3; p++)
        if (rng.chance(90))
          random_load(p, lines, 0);
      step();
    end
    tick(LOAD_LATENCY);

    // FORCED VICTIM READS AND INSTALLS IN EVERY MEMORY
    for (int memory = 0; memory < 6; memory++) begin
      int bank;
      int group;
      line_t neighbours [2];
      line_t victim;
      line_t target;
      buffer_record record;
      int stores;
      bank = memory / 3;
      group = memory % 3;
      neighbours[0] = make_line(8 + group, 1, bank);
      neighbours[1] = make_line(8 + group, 2, bank);
      victim = make_line(8 + group, 3, bank);
      target = make_line(8 + group, 4, bank);
      lines = '{neighbours[0], neighbours[1], victim, target};
      ways = '{4 * group, 4 * group + 1, 4 * group + 2, 4 * group + 3};
      install_lines(lines, ways);
      store(victim, memory % 2, '1, rng.wide());

      // memory kept busy
      reg_read(REG_FORCED, prior);
      probe_at(0, neighbours[0], 0, 15);
      probe_at(1, neighbours[1], 16, 15);
      tick(2);
      missed = misses_on[0] + misses_on[1];
      alloc(make_line(11 + group, 3, bank), 4 * group + 2, 0, fill, line_buffer);
      castout = record_of(line_buffer);
      tick(24);
      probes_off();
      tick(LOAD_LATENCY + 1);
      missed = misses_on[0] + misses_on[1] - missed;
      wait_done(castout);
      reg_read(REG_FORCED, latest);
      if (latest[31:16] != prior[31:16] + 16'd1)
        fail($sformatf("memory %0d: forced victim reads went from %0d to %0d, expected one more", memory,
                       prior[31:16], latest[31:16]));
      if (missed == 0)
        fail($sformatf("memory %0d: the forced victim read made no load of another row miss", memory));

      // stores to the memory every cycle
      prior = latest;
      alloc(make_line(11 + group, 5, bank), 4 * group, 0, fill, line_buffer);
      record = record_of(fill);
      stores = 0;
      while (record.done_at == NEVER || cycle < record.done_at + 3) begin
        if (!store_want) begin
          start_store(stores % 2 ? target : neighbours[0], stores % 2, '1, rng.wide());
          stores++;
        end
        step();
      end
      wait_idle();
      reg_read(REG_FORCED, latest);
      if (latest[15:0] != prior[15:0] + 16'd1)
        fail($sformatf("memory %0d: forced installs went from %0d to %0d, expected one more", memory,
                       prior[15:0], latest[15:0]));

      // memory kept busy only by line B of a crossing load, on one port a
      // memory: line A lies in the other bank, line B is neighbours[0]
      begin
        int port;
        line_t line_a;
        line_t replaced;
        port = memory % 3;
        line_a = bank ? make_line(8 + group, 1, 0) : make_line(8 + group, 0, 1);
        if (!model.resident.exists(line_a))
          install(line_a, 4 * group + 3);
        replaced = make_line(11 + group, 3, bank);
        store(replaced, memory % 2, '1, rng.wide());
        reg_read(REG_FORCED, prior);
        probe_at(port, line_a, 56, 15);
        tick(2);
        missed = misses_on[port];
        alloc(make_line(4 + group, 3, bank), 4 * group + 2, 0, fill, line_buffer);
        castout = record_of(line_buffer);
        tick(24);
        probes_off();
        tick(LOAD_LATENCY + 1);
        missed = misses_on[port] - missed;
        wait_done(castout);
        wait_idle();
        reg_read(REG_FORCED, latest);
        if (latest[31:16] != prior[31:16] + 16'd1)
          fail($sformatf("memory %0d, line B on port %0d: forced victim reads went from %0d to %0d, expected one more",
                         memory, port, prior[31:16], latest[31:16]));
        if (missed == 0)
          fail($sformatf("memory %0d, line B on port %0d: the forced victim read made no load miss", memory, port));
      end
    end

    // two free cycles
    near[0] = make_line(9, 1, 1);
    near[1] = make_line(9, 2, 1);
    victims[0] = make_line(14, 20, 1);
    install(victims[0], 6);
    store(victims[0], 0, '1, rng.wide());
    reg_read(REG_FORCED, prior);
    probe_at(0, near[0], 0, 15);
    probe_at(1, near[1], 16, 15);
    tick(2);
    start_alloc(make_line(15, 20, 1), 6, 0);
    while (alloc_want)
      step();
    castout = record_of(alloc_line_id);
    step();
    probes_off();
    tick(2);
    probe_at(0, near[0], 0, 15);
    probe_at(1, near[1], 16, 15);
    tick(30);
    probes_off();
    wait_done(castout);
    reg_read(REG_FORCED, latest);
    if (latest[31:16] != prior[31:16])
      fail($sformatf("forced victim reads went from %0d to %0d with a free cycle", prior[31:16], latest[31:16]));

    // other memories do not delay a victim read or an install
    begin
      line_t other_bank;
      line_t other_group;
      buffer_record record;
      other_bank = make_line(9, 1, 0);
      other_group = make_line(8, 1, 1);
      victims[0] = make_line(14, 21, 1);
      install(victims[0], 7);
      store(victims[0], 1, '1, rng.wide());
      reg_read(REG_FORCED, prior);
      probe_at(0, other_bank, 0, 15);
      probe_at(1, other_group, 16, 15);
      probe_at(2, other_bank, 40, 15);
      tick(2);
      alloc(make_line(15, 21, 1), 7, 0, fill, line_buffer);
      castout = record_of(line_buffer);
      record = record_of(fill);
      wait_done(castout);
      wait_done(record);
      probes_off();
      background_line = other_group;
      background_store = 1;
      alloc(make_line(15, 22, 1), 6, 0, fill, line_buffer);
      wait_done(record_of(fill));
      background_line = other_bank;
      alloc(make_line(15, 23, 1), 5, 0, fill, line_buffer);
      wait_done(record_of(fill));
      background_store = 0;
      wait_idle();
      reg_read(REG_FORCED, latest);
      if (latest != prior)
        fail($sformatf("FORCED went from %h to %h with loads and stores only in other memories", prior, latest));
    end

    // THE FORCING POINT MOVES WITH THE BOUND
    // A bound of 0 acts as 1.
    begin
      int bounds [7];
      longint offsets [7];
      bounds = '{0, 1, 2, 3, 6, 11, 15};
      for (int k = 0; k < 7; k++) begin
        victims[0] = make_line(14, 8 + k, 1);
        install(victims[0], 5);
        store(victims[0], 1, '1, rng.wide());
      end
      for (int k = 0; k < 7; k++) begin
        reg_write(REG_CONTROL, {20'd0, 4'd8, 4'(bounds[k]), 4'd7});
        probe_at(0, near[0], 0, 15);
        probe_at(1, near[1], 16, 15);
        tick(2);
        start_alloc(make_line(15, 8 + k, 1), 5, 0);
        while (alloc_want)
          step();
        castout = record_of(alloc_line_id);
        watch_from = alloc_accepted_at;
        first_miss = NEVER;
        tick(bounds[k] + 16);
        probes_off();
        tick(LOAD_LATENCY + 1);
        wait_done(castout);
        offsets[k] = first_miss - watch_from - bounds[k];
        if (first_miss == NEVER)
          fail($sformatf("victim bound %0d: no load missed", bounds[k]));
        else if (k > 1 && offsets[k] != offsets[1])
          fail($sformatf("victim bound %0d forced the read %0d cycles after the castout, bound 1 after %0d",
                         bounds[k], first_miss - watch_from, offsets[1] + 1));
      end
      $display("REPORT forced_victim_read_offset bound0 %0d others %0d", offsets[0], offsets[1]);
      if (offsets[0] != offsets[1] + 1)
        fail($sformatf("victim bound 0 forced the read %0d cycles after the castout, bound 1 after %0d",
                       offsets[0], offsets[1] + 1));

      stored[0] = make_line(10, 4, 0);
      stored[1] = make_line(10, 1, 0);
      for (int k = 0; k < 7; k++) begin
        buffer_record record;
        int stores;
        reg_write(REG_CONTROL, {20'd0, 4'(bounds[k]), 4'd8, 4'd7});
        stores = 0;
        start_store(stored[0], 0, '1, rng.wide());
        tick(2);
        start_alloc(make_line(12, 16 + k, 0), 8 + k % 4, 0);
        watch_from = cycle + 1;
        first_st_low = NEVER;
        while (alloc_want) begin
          if (!store_want) begin
            start_store(stored[stores % 2], stores % 2, '1, rng.wide());
            stores++;
          end
          step();
        end
        record = record_of(alloc_fill_id);
        while (record.done_at == NEVER || cycle < record.done_at + 3) begin
          if (!store_want) begin
            start_store(stored[stores % 2], stores % 2, '1, rng.wide());
            stores++;
          end
          step();
        end
        wait_idle();
        offsets[k] = first_st_low - record.last_beat() - bounds[k];
        if (first_st_low == NEVER)
          fail($sformatf("install bound %0d: st_ready never went low", bounds[k]));
        else if (k > 1 && offsets[k] != offsets[1])
          fail($sformatf("install bound %0d forced the install %0d cycles after its last beat, bound 1 after %0d",
                         bounds[k], first_st_low - record.last_beat(), offsets[1] + 1));
      end
      $display("REPORT forced_install_offset bound0 %0d others %0d", offsets[0], offsets[1]);
      if (offsets[0] != offsets[1] + 1)
        fail($sformatf("install bound 0 forced the install %0d cycles after its last beat, bound 1 after %0d",
                       offsets[0], offsets[1] + 1));
      watch_from = NEVER;
    end

    // NOTHING IN THE WAY AT BOUND 0
    // An install and a victim read that nothing holds back are not forced.
    begin
      buffer_record record;
      reg_write(REG_CONTROL, {20'd0, 4'd0, 4'd0, 4'd7});
      victims[1] = make_line(15, 28, 0);
      install(victims[1], 9);
      store(victims[1], 0, '1, rng.wide());
      wait_idle();
      reg_read(REG_FORCED, prior);
      install(make_line(15, 29, 0), 9);
      alloc(make_line(13, 28, 0), 9, 0, fill, line_buffer);
      castout = record_of(line_buffer);
      record = record_of(fill);
      wait_done(castout);
      wait_done(record);
      wait_idle();
      reg_read(REG_FORCED, latest);
      if (latest != prior)
        fail($sformatf("bounds of 0: FORCED went from %h to %h with nothing in the way", prior, latest));
    end
    reg_write(REG_CONTROL, CONTROL_RESET);
    drain();
  endtask

  // RUN: SPLIT
  task automatic sweep_crossing(line_t lines [$], logic [27:0] ppn, int cycles);
    repeat (cycles) begin
      for (int p = 0; p < 3; p++)
        random_load(p, lines, 1, ppn);
      step();
    end
    tick(LOAD_LATENCY);
  endtask

  task automatic run_split();
    line_t lines [$];
    int ways [$];
    line_t low_even, low_odd, next_page, unrelated, carry, filling_even, stream_line;
    int fill;
    int line_buffer;
    buffer_record record;

    pages[5] = pages[4] + 28'd1;
    low_even = make_line(4, 31, 0);
    low_odd = make_line(4, 31, 1);
    next_page = make_line(5, 0, 0);
    unrelated = make_line(6, 0, 0);
    carry = make_line(4, 30, 1);
    filling_even = make_line(4, 30, 0);
    stream_line = make_line(8, 0, 0);
    lines = '{low_even, low_odd, unrelated, carry};
    ways = '{0, 3, 5, 9};
    install_lines(lines, ways);

    // within the page
    lines = '{low_even};
    sweep_crossing(lines, '0, 24);
    lines = '{carry};
    sweep_crossing(lines, '0, 24);

    // across the page
    lines = '{low_odd};
    sweep_crossing(lines, pages[6], 24);
    sweep_crossing(lines, pages[7], 12);

    // linear next line half filled
    alloc(next_page, 1, 0, fill, line_buffer);
    record = record_of(fill);
    l2.hold[fill][1] = 1;
    while (record.beat_at[0] == NEVER)
      step();
    for (int i = 0; i < 16; i++) begin
      random_load(0, lines, 1, pages[6]);
      random_load(1, lines, 1, pages[7]);
      random_load(2, lines, 1, i % 2 ? pages[5] : pages[9]);
      step();
    end
    loads_once(next_page, 0, 15, low_odd, 60, 15, low_odd, 56, 9);
    l2.hold[fill][1] = 0;
    wait_done(record);
    tick(2);
    sweep_crossing(lines, pages[5], 16);
    sweep_crossing(lines, pages[7], 8);

    // next page streamed
    alloc(stream_line, 0, 1, fill, line_buffer);
    wait_done(record_of(line_buffer));
    sweep_crossing(lines, pages[8], 24);

    // line A filling, line B resident
    alloc(filling_even, 2, 0, fill, line_buffer);
    record = record_of(fill);
    l2.hold[fill][0] = 1;
    l2.hold[fill][1] = 1;
    lines = '{filling_even};
    sweep_crossing(lines, '0, 10);
    l2.hold[fill][1] = 0;
    sweep_crossing(lines, '0, 10);
    l2.hold[fill][0] = 0;
    wait_done(record);
    sweep_crossing(lines, '0, 10);

    // everything at once
    lines = '{low_even, low_odd, carry, filling_even, next_page, unrelated};
    repeat (150) begin
      for (int p = 0; p < 3; p++)
        random_load(p, lines, rng.chance(70), pages[5 + rng.below(5)]);
      step();
    end
    drain();
  endtask

  // RUN: FILLBUF
  task automatic run_fillbuf();
    line_t line;
    int fill;
    int line_buffer;
    buffer_record record;

    // partly valid buffer
    line = make_line(9, 2, 0);
    alloc(line, 0, 0, fill, line_buffer);
    record = record_of(fill);
    l2.hold[fill][0] = 1;
    l2.hold[fill][1] = 1;
    probe_at(0, line, 0, 15);
    probe_at(1, line, 40, 15);
    probe_at(2, line, 24, 15);
    tick(8);
    l2.hold[fill][1] = 0;
    tick(8);
    l2.hold[fill][0] = 0;
    wait_done(record);
    tick(6);
    probes_off();

    // stores ahead of the beats
    line = make_line(9, 3, 0);
    alloc(line, 1, 0, fill, line_buffer);
    record = record_of(fill);
    l2.hold[fill][0] = 1;
    l2.hold[fill][1] = 1;
    probe_at(0, line, 0, 15);
    probe_at(1, line, 8, 15);
    probe_at(2, line, 48, 15);
    step();
    store(line, 0, 32'h0000_ffff, rng.wide());
    tick(6);
    store(line, 1, 32'hffff_0000, rng.wide());
    tick(6);
    store(line, 0, 32'h0000_0000, rng.wide());
    store(line, 0, 32'h00f0_0f00, rng.wide());
    tick(4);
    l2.hold[fill][0] = 0;
    tick(3);
    l2.hold[fill][1] = 0;
    wait_done(record);
    tick(6);
    probes_off();

    // store and beat on one byte
    for (int offset = -5; offset <= 5; offset++) begin
      longint store_at;
      line = make_line(10, offset + 5, 0);
      alloc(line, 2, 0, fill, line_buffer);
      record = record_of(fill);
      store_at = cycle + 9;
      l2.release_at[fill][0] = store_at + offset;
      start_store(line, 0, rng.chance(50) ? 32'hffff_ffff : rng.next(), rng.wide(), store_at);
      probe_at(0, line, 0, 15);
      probe_at(1, line, 16, 15);
      probe_at(2, line, 28, 7);
      while (cycle < store_at + 8)
        step();
      wait_done(record);
      tick(4);
      probes_off();
      l2.release_at[fill][0] = 0;
    end

    // store and beat on every fill buffer, five timings each
    for (int round = 0; round < 5; round++) begin
      line_t lines [NUM_FILL_BUFFERS];
      buffer_record records [NUM_FILL_BUFFERS];
      wait_idle();
      tick(FILL_FREE_DELAY + 1);
      for (int i = 0; i < NUM_FILL_BUFFERS; i++) begin
        lines[i] = make_line(11 + round, i, (i + round) % 2);
        alloc(lines[i], 4 + round, 0, fill, line_buffer);
        records[i] = record_of(fill);
        l2.hold[fill][0] = 1;
        l2.hold[fill][1] = 1;
      end
      for (int i = 0; i < NUM_FILL_BUFFERS; i++) begin
        longint store_at;
        int half;
        int id;
        id = records[i].id;
        half = (i + round) % 2;
        store_at = cycle + 2;
        l2.release_at[id][half] = store_at + round - 1;
        l2.release_at[id][1 - half] = store_at + 4;
        l2.hold[id][0] = 0;
        l2.hold[id][1] = 0;
        start_store(lines[i], half, rng.next(), rng.wide(), store_at);
        load_at(rng.below(3), lines[i], rng.below(49), 15);
        while (store_want || cycle < store_at + 3)
          step();
      end
      for (int i = 0; i < NUM_FILL_BUFFERS; i++)
        wait_done(records[i]);
      tick(2);
      for (int i = 0; i < NUM_FILL_BUFFERS; i++) begin
        load_at(0, lines[i], 0, 15);
        load_at(1, lines[i], 20, 15);
        load_at(2, lines[i], 48, 15);
        step();
        l2.release_at[records[i].id][0] = 0;
        l2.release_at[records[i].id][1] = 0;
      end
    end

    // beat 1 ahead of beat 0
    line = make_line(9, 4, 1);
    alloc(line, 3, 0, fill, line_buffer);
    record = record_of(fill);
    l2.hold[fill][0] = 1;
    probe_at(0, line, 32, 15);
    probe_at(1, line, 20, 15);
    tick(10);
    l2.hold[fill][0] = 0;
    wait_done(record);
    tick(4);
    drain();
  endtask

  // RUN: INSTALL
  // A store and the loads after it, swept in time across an install: from
  // well before the install through the end of the buffer's window.
  task automatic run_install();
    line_t line;
    int fill;
    int line_buffer;
    buffer_record record;
    int delay;
    int serial;

    line = make_line(11, 0, 0);
    alloc(line, 0, 0, fill, line_buffer);
    record = record_of(fill);
    wait_done(record);
    delay = int'(record.done_at - record.alloc);
    $display("REPORT install_done_after_allocation %0d", delay);
    serial = 0;
    for (int tag_delay = 1; tag_delay >= 0; tag_delay--) begin
      model.tag_delay = tag_delay;
      for (int offset = -10; offset <= 5; offset++) begin
        longint store_at;
        logic [31:0] mask;
        int first;
        serial++;
        line = make_line(11 + tag_delay, serial % 32, serial / 32 % 2);
        alloc(line, 4 + serial % 8, 0, fill, line_buffer);
        record = record_of(fill);
        store_at = record.alloc + delay + offset;
        if (store_at <= record.alloc)
          store_at = record.alloc + 1;
        first = 4 * rng.below(5);
        mask = 32'h0000_ffff << first;
        start_store(line, serial % 2, mask, rng.wide(), store_at);
        while (cycle < store_at + 4 || record.done_at == NEVER || cycle < record.done_at + 5) begin
          if (cycle + 1 >= store_at - 1 && cycle + 1 <= store_at + 3) begin
            load_at(0, line, 32 * (serial % 2) + first, 15);
            load_at(1, line, 32 * (serial % 2) + first + 4, 11);
            load_at(2, line, 32 * (serial % 2) + first - (first > 0 ? 2 : 0), 7);
          end else if (rng.chance(50)) begin
            load_at(rng.below(3), line, 32 * (serial % 2) + first, 15);
          end
          // without the hit the buffer alone serves the line, up to D+2
          if (record.done_at != NEVER && cycle + 1 > record.done_at && cycle + 1 <= record.done_at + 4 &&
              !want_load[2]) begin
            load_at(2, line, 8 * rng.below(7), 15);
            want_no_hit[2] = 1;
          end
          step();
        end
        if (store_accepted_at != store_at)
          $display("REPORT store planned for cycle %0d taken in cycle %0d", store_at, store_accepted_at);
        if (record.done_at != NEVER && cycle < record.done_at + 1 + model.tag_delay)
          $display("REPORT loop left before the end of the window");
        if (trace)
          $display("TRACE store %0d cycles from done (tag delay %0d)", store_accepted_at - record.done_at, tag_delay);
        load_at(0, line, 32 * (serial % 2) + first, 15);
        tick(LOAD_LATENCY + 1);
      end
    end
    model.tag_delay = 1;
    drain();
  endtask

  // RUN: STREAM
  task automatic run_stream();
    line_t lines [$];
    int ways [$];
    line_t line, old_line, victim, second_victim, near;
    int fill;
    int line_buffer;
    int first_id;
    buffer_record record;
    buffer_record castout;
    buffer_record other;
    logic [31:0] forced;
    logic [31:0] latest;

    // streamed line
    line = make_line(12, 4, 0);
    alloc(line, 0, 1, fill, line_buffer);
    record = record_of(line_buffer);
    probe_at(0, line, 0, 15);
    probe_at(1, line, 50, 13);
    probe_at(2, line, 30, 15);
    wait_done(record);
    tick(4);

    // allocating a streamed line
    alloc(line, 2, 0, fill, line_buffer);
    record = record_of(fill);
    l2.hold[fill][0] = 1;
    l2.hold[fill][1] = 1;
    tick(3);
    store(line, 1, 32'h00ff_ff00, rng.wide());
    tick(3);
    l2.hold[fill][0] = 0;
    l2.hold[fill][1] = 0;
    wait_done(record);
    tick(6);
    probes_off();

    // stream dropped before its last beat
    line = make_line(12, 5, 0);
    alloc(line, 0, 1, fill, line_buffer);
    record = record_of(line_buffer);
    first_id = line_buffer;
    l2.hold[line_buffer][1] = 1;
    probe_at(0, line, 0, 15);
    probe_at(1, line, 40, 15);
    while (record.beat_at[0] == NEVER)
      step();
    tick(3);
    drop(line);
    tick(4);
    l2.hold[first_id][1] = 0;
    wait_done(record);
    probes_off();
    tick(4);
    for (int i = 0; i < 4; i++) begin
      line = make_line(12, 6 + i, 1);
      alloc(line, 0, 1, fill, line_buffer);
      probe_at(i % 3, line, 8 * i, 15);
      wait_done(record_of(line_buffer));
      tick(3);
      if (line_buffer == first_id)
        break;
    end
    if (line_buffer != first_id)
      $display("REPORT line buffer %0d was not shown again after its drop", first_id);
    tick(4);
    probes_off();

    // drop inside the install window
    line = make_line(12, 10, 0);
    alloc(line, 3, 0, fill, line_buffer);
    record = record_of(fill);
    probe_at(0, line, 0, 15);
    probe_at(1, line, 32, 15);
    while (record.done_at == NEVER)
      step();
    start_drop(line);
    step();
    tick(8);
    probes_off();

    // eviction held for 200 cycles
    victim = make_line(12, 11, 0);
    second_victim = make_line(12, 12, 0);
    lines = '{victim, second_victim};
    ways = '{4, 5};
    install_lines(lines, ways);
    store(victim, 0, '1, rng.wide());
    store(second_victim, 1, 32'hf0f0_f0f0, rng.wide());
    ev_hold_until = cycle + 200;
    alloc(make_line(13, 11, 0), 4, 0, fill, line_buffer);
    castout = record_of(line_buffer);
    alloc(make_line(13, 12, 0), 5, 0, fill, line_buffer);
    other = record_of(line_buffer);
    probe_at(0, victim, 0, 15);
    probe_at(1, victim, 40, 15);
    probe_at(2, second_victim, 20, 15);
    tick(200);
    wait_done(castout);
    wait_done(other);
    tick(4);
    probes_off();
    install(victim, 6);
    loads_once(victim, 0, 15, victim, 16, 15, victim, 48, 15);

    // castouts finishing out of order
    reg_read(REG_FORCED, forced);
    reg_write(REG_CONTROL, 32'h0000_08f7);
    victim = make_line(14, 2, 1);
    second_victim = make_line(14, 3, 1);
    near = make_line(14, 4, 1);
    lines = '{victim, second_victim, near};
    ways = '{1, 9, 2};
    install_lines(lines, ways);
    store(victim, 0, '1, rng.wide());
    store(second_victim, 0, '1, rng.wide());
    probe_at(0, near, 0, 15);
    tick(2);
    alloc(make_line(15, 2, 1), 1, 0, fill, line_buffer);
    castout = record_of(line_buffer);
    alloc(make_line(15, 3, 1), 9, 0, fill, line_buffer);
    other = record_of(line_buffer);
    tick(30);
    probes_off();
    wait_done(castout);
    wait_done(other);
    if (!(other.ev_at[0] < castout.ev_at[0] && other.done_at < castout.done_at))
      fail($sformatf("castout %0d (victim read free) did not finish before castout %0d (memory busy)",
                     other.id, castout.id));
    reg_read(REG_FORCED, latest);
    if (latest[31:16] != forced[31:16] + 16'd1)
      fail($sformatf("forced victim reads went from %0d to %0d, expected one more", forced[31:16], latest[31:16]));
    reg_write(REG_CONTROL, CONTROL_RESET);

    // drop of a victim line
    victim = make_line(14, 9, 0);
    install(victim, 7);
    store(victim, 1, '1, rng.wide());
    ev_hold_until = cycle + 40;
    alloc(make_line(15, 9, 0), 7, 0, fill, line_buffer);
    castout = record_of(line_buffer);
    tick(6);
    drop(victim);
    probe_at(0, victim, 0, 15);
    probe_at(1, victim, 32, 15);
    wait_done(castout);
    tick(4);
    probes_off();

    // allocation and drop in one cycle
    for (int stream = 0; stream < 2; stream++) begin
      line = make_line(13, 28 + stream, stream);
      start_alloc(line, 1, stream);
      start_drop(line);
      while (alloc_want || drop_want)
        step();
      if (alloc_accepted_at != drop_accepted_at)
        $display("REPORT allocation in cycle %0d and drop in cycle %0d", alloc_accepted_at, drop_accepted_at);
      record = record_of(stream ? alloc_line_id : alloc_fill_id);
      probe_at(0, line, 0, 15);
      probe_at(1, line, 40, 15);
      wait_done(record);
      tick(4);
      probes_off();
    end

    // castout with a drop of its new line, then of its victim, in its own cycle
    for (int which = 0; which < 2; which++) begin
      line_t fresh;
      victim = make_line(14, 14 + which, 1);
      fresh = make_line(15, 14 + which, 1);
      install(victim, 10);
      store(victim, which, 32'hffff_0000, rng.wide());
      ev_hold_until = cycle + 30;
      start_alloc(fresh, 10, 0);
      start_drop(which == 0 ? fresh : victim);
      while (alloc_want || drop_want)
        step();
      if (alloc_accepted_at != drop_accepted_at)
        $display("REPORT castout in cycle %0d and drop in cycle %0d", alloc_accepted_at, drop_accepted_at);
      castout = record_of(alloc_line_id);
      record = record_of(alloc_fill_id);
      probe_at(0, victim, 16, 15);
      probe_at(1, victim, 40, 15);
      probe_at(2, fresh, 0, 15);
      wait_done(castout);
      wait_done(record);
      tick(4);
      probes_off();
    end

    // store to the victim in the castout's own cycle
    victim = make_line(14, 10, 1);
    install(victim, 8);
    store(victim, 0, '1, rng.wide());
    start_store(victim, 1, 32'h0f0f_0f0f, rng.wide());
    store_way_given = 1;
    store_given_way = 4'd8;
    start_alloc(make_line(15, 10, 1), 8, 0);
    while (store_want || alloc_want)
      step();
    if (store_accepted_at != alloc_accepted_at)
      $display("REPORT store in cycle %0d and castout in cycle %0d", store_accepted_at, alloc_accepted_at);
    wait_done(record_of(alloc_line_id));

    // reuse of complete streams
    for (int i = 0; i < NUM_LINE_BUFFERS; i++) begin
      alloc(make_line(13, 16 + i, i % 2), 0, 1, fill, line_buffer);
      if (i == 0)
        old_line = make_line(13, 16, 0);
    end
    wait_idle();
    tick(4);
    probe_at(0, old_line, 0, 15);
    for (int i = 0; i < 3; i++) begin
      alloc(make_line(13, 24 + i, 0), 0, 1, fill, line_buffer);
      wait_done(record_of(line_buffer));
    end
    tick(6);
    probes_off();

    // a castout takes over a complete stream buffer
    victim = make_line(14, 12, 0);
    install(victim, 9);
    store(victim, 0, 32'h00ff_ff00, rng.wide());
    old_line = make_line(13, 17, 1);
    probe_at(0, old_line, 0, 15);
    probe_at(1, victim, 8, 15);
    tick(2);
    alloc(make_line(15, 12, 0), 9, 0, fill, line_buffer);
    wait_done(record_of(line_buffer));
    wait_done(record_of(fill));
    tick(6);
    probes_off();

    // every line buffer reused in turn: the new streams' beats are held, so
    // that each reuse takes the next ID, and the old line is loaded in all
    // eight columns in the cycles up to the reuse and after it
    wait_idle();
    tick(LINE_FREE_DELAY + 1);
    for (int i = 0; i < NUM_LINE_BUFFERS; i++)
      alloc(make_line(13, i, i % 2), 0, 1, fill, line_buffer);
    wait_idle();
    tick(LINE_FREE_DELAY + 1);
    l2.hold_all = 1;
    for (int k = 0; k < NUM_LINE_BUFFERS; k++) begin
      int id;
      id = NUM_FILL_BUFFERS + k;
      record = record_of(id);
      if (record == null) begin
        fail($sformatf("bench: line buffer %0d holds nothing before its reuse", id));
        break;
      end
      old_line = record.line;
      for (int j = 0; j < 6; j++) begin
        for (int p = 0; p < 3; p++)
          load_at(p, old_line, 16 * ((p + j) % 4), 15);
        if (j == 3)
          start_alloc(make_line(12, 20 + k, k % 2), 0, 1);
        step();
      end
      while (alloc_want)
        step();
      if (alloc_line_id != id)
        fail($sformatf("bench: reuse %0d took line buffer %0d, expected %0d", k, alloc_line_id, id));
    end
    tick(LOAD_LATENCY);
    l2.hold_all = 0;
    drain();
  endtask

  // RUN: RESET
  task automatic run_reset();
    line_t line;
    int lengths [4];
    lengths = '{1, 2, 4, 7};

    // registers away from their reset values: a forced install, an error, new bounds
    begin
      line_t lines [$];
      int ways [$];
      logic [31:0] value;
      int fill;
      int line_buffer;
      int stores;
      buffer_record record;
      lines = '{make_line(1, 1, 0), make_line(1, 2, 0)};
      ways = '{0, 1};
      install_lines(lines, ways);
      reg_write(REG_CONTROL, 32'h0000_03a6);
      alloc(make_line(2, 3, 0), 2, 0, fill, line_buffer);
      record = record_of(fill);
      stores = 0;
      while (record.done_at == NEVER) begin
        if (!store_want) begin
          start_store(lines[stores % 2], 0, '1, rng.wide());
          stores++;
        end
        step();
      end
      start_store(make_line(2, 4, 1), 0, '1, rng.wide());
      store_no_hit = 1;
      while (store_want)
        step();
      tick(8);
      reg_read(REG_FORCED, value);
      if (value[15:0] == 16'd0)
        fail("no forced install before the first reset");
      reg_read(REG_STATUS, value);
      reg_read(REG_CONTROL, value);
      rst_level = 0;
      tick(3);
      rst_level = 1;
      for (int a = 0; a < 4; a++)
        void'(reg_enqueue(0, 4'(a), '0));
      tick(12);
    end

    // reset between the two beats of an eviction, with an install and a victim read waiting
    begin
      line_t lines [$];
      int ways [$];
      int fill;
      int line_buffer;
      buffer_record castout;
      lines = '{make_line(3, 1, 1), make_line(3, 2, 1), make_line(3, 3, 1), make_line(3, 4, 0)};
      ways = '{0, 1, 2, 4};
      install_lines(lines, ways);
      store(lines[2], 0, '1, rng.wide());
      store(lines[3], 1, '1, rng.wide());
      reg_write(REG_CONTROL, 32'h0000_0ff7);
      ev_hold_until = cycle + 1000;
      alloc(make_line(4, 4, 0), 4, 0, fill, line_buffer);
      castout = record_of(line_buffer);
      while (castout.ev_shown == NEVER)
        step();
      ev_hold_until = cycle + 1;
      step();
      ev_hold_until = cycle + 1000;
      probe_at(0, lines[0], 0, 15);
      probe_at(1, lines[1], 16, 15);
      alloc(make_line(4, 3, 1), 2, 0, fill, line_buffer);
      background_line = lines[1];
      background_store = 1;
      alloc(make_line(4, 5, 1), 3, 0, fill, line_buffer);
      tick(8);
      rst_level = 0;
      tick(2);
      rst_level = 1;
      tick(3);
      background_store = 0;
      probes_off();
      ev_hold_until = 0;
      tick(4);

      // the same again from a clean start: nothing waits now
      install_lines(lines, ways);
      store(lines[2], 0, '1, rng.wide());
      store(lines[3], 1, '1, rng.wide());
      alloc(make_line(4, 4, 0), 4, 0, fill, line_buffer);
      alloc(make_line(4, 3, 1), 2, 0, fill, line_buffer);
      alloc(make_line(4, 5, 1), 3, 0, fill, line_buffer);
      wait_idle();
      begin
        logic [31:0] value;
        reg_read(REG_FORCED, value);
        if (value !== 32'd0)
          fail($sformatf("FORCED reads %h after a reset with nothing kept waiting", value));
      end
    end

    random_pages = 16;
    random_sets = 3;
    random_on = 1;
    l2.in_order = 0;
    l2.idle_percent = 20;
    ev_percent = 70;
    tick(250);
    for (int round = 0; round < 4; round++) begin
      longint rise;
      line_t fresh [8];
      int allocated;

      tick(rng.between(40, 120));
      // beats and credits owed
      l2.hold_all = 1;
      if (round == 3)
        ev_percent = 0;
      tick(3);
      rst_level = 0;
      tick(lengths[round]);
      rst_level = 1;
      random_on = 0;
      l2.hold_all = 0;
      ev_percent = 70;
      rise = cycle + 1;

      // requests in the first eight cycles
      for (int i = 0; i < 8; i++)
        fresh[i] = make_line(10 + round, 8 + i, i % 2);
      allocated = 0;
      for (int k = 0; k < 8; k++) begin
        for (int p = 0; p < 3; p++)
          load_at(p, k < 4 ? random_line() : fresh[rng.below(allocated + 1)], rng.below(64), rng.below(16));
        if (!alloc_want && allocated < 8) begin
          start_alloc(fresh[allocated], allocated % NUM_WAYS, allocated == 5);
          allocated++;
        end
        if (model.in_reset(cycle + 1)) begin
          start_store(fresh[0], 0, rng.next(), rng.wide());
        end else if (cycle + 1 == rise + RESET_LATENCY) begin
          store_want = 0;
        end else if (model.filling.exists(fresh[0]) && !store_want) begin
          start_store(fresh[0], rng.next() & 1, rng.next(), rng.wide());
        end
        if (!drop_want)
          start_drop(k == 6 && model.filling.exists(fresh[2]) ? fresh[2] : random_line());
        if (reg_queue.size() < 2)
          void'(reg_enqueue(rng.chance(30), 4'(rng.below(5)), rng.chance(50) ? CONTROL_RESET : 32'h0000_0000));
        reg_keep_high = rng.chance(50);
        step();
      end
      tick(30);
      random_on = 1;
    end
    tick(200);
    drain();
  endtask

  // RUN: REGS
  task automatic run_regs();
    logic [31:0] value;
    line_t lines [$];
    int ways [$];
    line_t line;
    int fill;
    int line_buffer;
    int serial;
    buffer_record record;
    bit seen [11];

    for (int a = 0; a < 16; a++)
      reg_read(4'(a), value);
    reg_write(REG_BUFFERS, '1);
    reg_write(REG_FORCED, '1);
    reg_write(4'd7, '1);
    reg_write(4'd15, '1);
    for (int a = 0; a < 16; a++)
      reg_read(4'(a), value);

    // back to back, request held
    reg_keep_high = 1;
    for (int i = 0; i < 6; i++)
      serial = reg_enqueue(i % 3 == 0, 4'(i % 4), i % 3 == 0 ? 32'h0000_0a53 : '0);
    while (!reg_result.exists(serial))
      step();
    reg_keep_high = 0;
    tick(3);
    reg_write(REG_CONTROL, 32'h0000_0a53);
    reg_read(REG_CONTROL, value);
    reg_write(REG_CONTROL, '1);
    reg_read(REG_CONTROL, value);
    reg_write(REG_STATUS, '1);
    reg_read(REG_STATUS, value);
    reg_write(REG_CONTROL, CONTROL_RESET);

    // port enables under traffic
    lines = '{make_line(1, 1, 0), make_line(1, 2, 1), make_line(1, 3, 0), make_line(1, 4, 1)};
    ways = '{0, 4, 8, 1};
    install_lines(lines, ways);
    probe_at(0, lines[0], 0, 15);
    probe_at(1, lines[1], 8, 15);
    probe_at(2, lines[2], 50, 15);
    for (int i = 0; i < 16; i++) begin
      void'(reg_enqueue(1, REG_CONTROL, {20'd0, 4'(rng.next()), 4'(rng.next()), 1'b0, 3'(i)}));
      tick(rng.between(0, 5));
    end
    reg_write(REG_CONTROL, CONTROL_RESET);
    tick(6);
    probes_off();

    // STICKY ERRORS
    // store_drop, no buffer
    start_store(make_line(2, 20, 0), 0, '1, rng.wide());
    store_no_hit = 1;
    while (store_want)
      step();
    tick(8);
    reg_read(REG_STATUS, value);
    reg_write(REG_STATUS, 32'h0000_0002);
    reg_read(REG_STATUS, value);

    // store_drop, line buffer
    line = make_line(2, 21, 0);
    alloc(line, 0, 1, fill, line_buffer);
    wait_done(record_of(line_buffer));
    start_store(line, 1, '1, rng.wide());
    store_no_hit = 1;
    while (store_want)
      step();
    loads_once(line, 32, 15, line, 0, 15, line, 60, 3);
    reg_read(REG_STATUS, value);
    reg_write(REG_STATUS, 32'h0000_000f);

    // alloc_conflict
    line = make_line(2, 22, 0);
    alloc(line, 0, 0, fill, line_buffer);
    record = record_of(fill);
    l2.hold[fill][0] = 1;
    l2.hold[fill][1] = 1;
    tick(2);
    alloc_line = line;
    alloc_way = 1;
    alloc_stream = 0;
    alloc_castout = 0;
    alloc_victim = '0;
    alloc_raw = 1;
    alloc_want = 1;
    while (alloc_want)
      step();
    // both buffers match; the store and the loads take the lower ID
    store(line, 0, 32'h00ff_00ff, rng.wide());
    probe_at(0, line, 0, 15);
    probe_at(1, line, 16, 7);
    tick(8);
    reg_read(REG_STATUS, value);
    l2.hold[record.id][0] = 0;
    l2.hold[record.id][1] = 0;
    probe_at(0, line, 0, 15);
    wait_idle();
    probes_off();
    reg_write(REG_STATUS, 32'h0000_0001);
    reg_read(REG_STATUS, value);

    // fill_drop, free and repeated
    fill = NUM_FILL_BUFFERS - 1;
    for (int id = 0; id < NUM_FILL_BUFFERS; id++) begin
      bit sure, free_maybe, free_sure, reuse_maybe, reuse_sure;
      model.id_state(id, cycle + 1, sure, free_maybe, free_sure, reuse_maybe, reuse_sure);
      if (free_sure) begin
        fill = id;
        break;
      end
    end
    odd_beat_want = 1;
    odd_beat_id = fill;
    odd_beat_beat = 1;
    while (odd_beat_want)
      step();
    tick(8);
    reg_read(REG_STATUS, value);
    reg_write(REG_STATUS, 32'h0000_0004);
    line = make_line(2, 23, 1);
    alloc(line, 0, 0, fill, line_buffer);
    record = record_of(fill);
    l2.hold[fill][1] = 1;
    probe_at(0, line, 0, 15);
    while (record.beat_at[0] == NEVER)
      step();
    odd_beat_want = 1;
    odd_beat_id = fill;
    odd_beat_beat = 0;
    while (odd_beat_want)
      step();
    tick(4);
    l2.hold[fill][1] = 0;
    wait_done(record);
    tick(6);
    probes_off();
    reg_read(REG_STATUS, value);
    reg_write(REG_STATUS, 32'h0000_0004);
    reg_read(REG_STATUS, value);

    // a beat that no buffer awaits, for every ID and each beat number
    wait_idle();
    tick(FILL_FREE_DELAY + 1);
    for (int id = 0; id < NUM_BUFFERS; id++)
      for (int b = 0; b < 2; b++) begin
        odd_beat_want = 1;
        odd_beat_id = id;
        odd_beat_beat = b[0];
        while (odd_beat_want)
          step();
        tick(6);
        reg_read(REG_STATUS, value);
        reg_write(REG_STATUS, 32'h0000_0004);
      end

    // three buffers of one line, cancelled by one drop
    begin
      line_t twin;
      buffer_record twins [3];
      buffer_record filler;
      int order [$];
      wait_idle();
      tick(FILL_FREE_DELAY + 1);
      reg_write(REG_CONTROL, 32'h0000_0f87);
      background_line = make_line(6, 12, 1);
      install(background_line, 0);
      background_store = 1;
      for (int i = 0; i < 5; i++) begin
        alloc(make_line(6, i, 0), 4 + i % 4, 0, fill, line_buffer);
        if (i == 2)
          filler = record_of(fill);
        else begin
          l2.hold[fill][0] = 1;
          l2.hold[fill][1] = 1;
        end
      end
      twin = make_line(6, 10, 1);
      alloc(twin, 1, 0, fill, line_buffer);
      twins[0] = record_of(fill);
      l2.hold[fill][0] = 1;
      l2.hold[fill][1] = 1;
      wait_done(filler);
      tick(FILL_FREE_DELAY + 1);
      for (int k = 1; k < 3; k++) begin
        alloc_line = twin;
        alloc_way = 1 + k;
        alloc_stream = 0;
        alloc_castout = 0;
        alloc_victim = '0;
        alloc_raw = 1;
        alloc_want = 1;
        while (alloc_want)
          step();
        twins[k] = record_of(alloc_fill_id);
      end
      l2.hold[twins[0].id][0] = 0;
      l2.hold[twins[0].id][1] = 0;
      $display("REPORT twin buffers %0d %0d %0d", twins[0].id, twins[1].id, twins[2].id);
      while (!(twins[0].complete() && twins[1].complete() && twins[2].complete()))
        step();
      tick(2);
      drop(twin);
      done_log.delete();
      wait_done(twins[0]);
      wait_done(twins[1]);
      wait_done(twins[2]);
      background_store = 0;
      foreach (done_log[i])
        if (done_log[i] == twins[0].id || done_log[i] == twins[1].id || done_log[i] == twins[2].id)
          order.push_back(done_log[i]);
      if (order.size() != 3)
        fail($sformatf("%0d of the three cancelled buffers reported done after the drop", order.size()));
      for (int i = 1; i < order.size(); i++)
        if (order[i] < order[i - 1])
          fail($sformatf("buffers %0d and %0d finished together but reported done in the order %0d, %0d",
                         order[i - 1], order[i], order[i - 1], order[i]));
      for (int i = 0; i < NUM_FILL_BUFFERS; i++) begin
        l2.hold[i][0] = 0;
        l2.hold[i][1] = 0;
      end
      wait_idle();
      reg_write(REG_STATUS, 32'h0000_0001);
      reg_write(REG_CONTROL, CONTROL_RESET);
    end

    // alloc_conflict with a castout buffer, fill_drop for it and for no buffer
    begin
      line_t victim;
      buffer_record castout;
      victim = make_line(2, 26, 1);
      install(victim, 2);
      store(victim, 1, '1, rng.wide());
      ev_hold_until = cycle + 60;
      alloc(make_line(3, 26, 1), 2, 0, fill, line_buffer);
      castout = record_of(line_buffer);
      probe_at(0, victim, 0, 15);
      tick(4);
      alloc_line = victim;
      alloc_way = 3;
      alloc_stream = 0;
      alloc_castout = 0;
      alloc_victim = '0;
      alloc_raw = 1;
      alloc_want = 1;
      while (alloc_want)
        step();
      drop(victim);
      tick(8);
      reg_read(REG_STATUS, value);
      reg_write(REG_STATUS, 32'h0000_0001);
      odd_beat_want = 1;
      odd_beat_id = castout.id;
      odd_beat_beat = 0;
      while (odd_beat_want)
        step();
      tick(6);
      reg_read(REG_STATUS, value);
      reg_write(REG_STATUS, 32'h0000_0004);
      // the first ID past the last line buffer, and the last ID of the field
      for (int k = 0; k < 2; k++) begin
        odd_beat_want = 1;
        odd_beat_id = k == 0 ? NUM_BUFFERS : 31;
        odd_beat_beat = 1;
        while (odd_beat_want)
          step();
        tick(6);
        reg_read(REG_STATUS, value);
        reg_write(REG_STATUS, 32'h0000_0004);
      end
      wait_done(castout);
      probes_off();
      wait_idle();
    end

    // stream_castout
    line = make_line(2, 24, 0);
    alloc_line = line;
    alloc_way = 3;
    alloc_stream = 1;
    alloc_castout = 1;
    alloc_victim = make_line(2, 25, 0);
    alloc_raw = 1;
    alloc_want = 1;
    while (alloc_want)
      step();
    record = record_of(alloc_line_id);
    wait_done(record);
    loads_once(line, 0, 15, line, 33, 15, line, 48, 15);
    reg_read(REG_STATUS, value);
    reg_write(REG_STATUS, 32'h0000_0008);
    reg_read(REG_STATUS, value);

    // an error in the cycle of the clearing write leaves the bit set
    for (int offset = -5; offset <= 5; offset++) begin
      longint ack;
      reg_write(REG_STATUS, 32'h0000_000f);
      tick(8);
      ack = cycle + 12;
      start_store(make_line(3, 20 + offset + 5, 1), offset & 1, '1, rng.wide(), ack + offset);
      store_no_hit = 1;
      while (cycle < ack - 3)
        step();
      serial = reg_enqueue(1, REG_STATUS, 32'h0000_0002);
      while (!reg_result.exists(serial))
        step();
      if (reg_last.ack != ack)
        fail($sformatf("STATUS write acknowledged in cycle %0d, planned for %0d", reg_last.ack, ack));
      while (store_want)
        step();
      tick(8);
      reg_read(REG_STATUS, value);
      seen[offset + 5] = value[1];
    end
    for (int i = 1; i < 11; i++)
      if (seen[i - 1] && !seen[i])
        fail("store_drop kept or lost out of order around its clearing write");
    if (seen[0] || !seen[10])
      fail("store_drop events well before and after a clearing write are not told apart");
    $display("REPORT status_sweep %0d%0d%0d%0d%0d%0d%0d%0d%0d%0d%0d", seen[0], seen[1], seen[2], seen[3], seen[4],
             seen[5], seen[6], seen[7], seen[8], seen[9], seen[10]);
    reg_write(REG_STATUS, 32'h0000_000f);

    // BUFFERS with beats held
    l2.hold_all = 1;
    for (int i = 0; i < 3; i++)
      alloc(make_line(3, 1 + i, 0), 2, i == 1, fill, line_buffer);
    tick(6);
    reg_read(REG_BUFFERS, value);
    l2.hold_all = 0;
    wait_idle();
    tick(6);
    reg_read(REG_BUFFERS, value);
    reg_read(REG_FORCED, value);
    drain();
  endtask

  // RUN: ALLBUSY
  // Every buffer ID is taken at once, and each one then merges stores, serves
  // partly valid lines and takes its beats in turn. The last NUM_LINE_BUFFERS
  // fill requests cast out, so that they take every line buffer too.
  task automatic run_allbusy();
    line_t lines [$];
    int ways [$];
    localparam int PLAIN = NUM_FILL_BUFFERS - NUM_LINE_BUFFERS;
    line_t filled [NUM_FILL_BUFFERS];
    line_t victims [NUM_LINE_BUFFERS];
    buffer_record records [NUM_FILL_BUFFERS];
    buffer_record castouts [NUM_LINE_BUFFERS];
    int fill;
    int line_buffer;
    logic [31:0] value;
    longint asked;

    for (int i = 0; i < NUM_LINE_BUFFERS; i++) begin
      victims[i] = make_line(1, i, 0);
      lines.push_back(victims[i]);
      ways.push_back(0);
    end
    install_lines(lines, ways);
    foreach (victims[i])
      store(victims[i], i % 2, '1, rng.wide());

    // every buffer taken
    ev_hold_until = cycle + 100000;
    for (int i = 0; i < NUM_FILL_BUFFERS; i++) begin
      filled[i] = i < PLAIN ? make_line(2, 8 + i, 1) : make_line(3, i - PLAIN, 0);
      alloc(filled[i], 0, 0, fill, line_buffer);
      records[i] = record_of(fill);
      l2.hold[fill][0] = 1;
      l2.hold[fill][1] = 1;
      if (i >= PLAIN)
        castouts[i - PLAIN] = record_of(line_buffer);
    end
    tick(4);
    if (s_mq_ready)
      fail("mq_ready high with every buffer taken");
    reg_read(REG_BUFFERS, value);

    // a store into each fill buffer
    for (int i = 0; i < NUM_FILL_BUFFERS; i++) begin
      store(filled[i], i % 2, 32'h0000_ffff << (i % 4 * 4), rng.wide());
      load_at(0, filled[i], 32 * (i % 2) + i % 4 * 4, 15);
      load_at(1, filled[i], 32 * (i % 2) + i % 4 * 4 + 8, 15);
      load_at(2, victims[i % NUM_LINE_BUFFERS], 8 * (i % 7), 15);
    end
    tick(LOAD_LATENCY);

    // request left waiting
    start_alloc(make_line(4, 20, 0), 0, 0);
    tick(6);
    alloc_want = 0;

    // drops still taken
    for (int i = 0; i < 3; i++) begin
      asked = cycle + 1;
      drop(filled[2 * i]);
      if (drop_accepted_at != asked)
        fail("a drop waited while every buffer was taken");
    end

    // beats buffer by buffer, each beat moved around a store to its half
    for (int i = 0; i < NUM_FILL_BUFFERS; i++) begin
      longint store_at [2];
      int id;
      bit dropped;
      id = records[i].id;
      dropped = records[i].drop_at != NEVER;
      store_at[0] = cycle + 4;
      store_at[1] = cycle + 9;
      for (int h = 0; h < 2; h++) begin
        l2.release_at[id][h] = store_at[h] + (i + 3 * h) % 5 - 1;
        l2.hold[id][h] = 0;
      end
      probe_at(0, filled[i], (5 * i) % 49, 15);
      probe_at(1, filled[i], (11 * i + 20) % 49, 15);
      probe_at(2, filled[i], 48 - i % 8, 15);
      for (int h = 0; h < 2; h++) begin
        if (!dropped)
          start_store(filled[i], h, 32'hff00_00ff << (i % 3 + h), rng.wide(), store_at[h]);
        while (store_want || cycle < store_at[h])
          step();
      end
      while (records[i].beat_at[1] == NEVER || records[i].beat_at[0] == NEVER || cycle < store_at[1] + 4)
        step();
      probes_off();
      l2.release_at[id][0] = 0;
      l2.release_at[id][1] = 0;
    end
    tick(8);

    // castout buffers serve their victims, then the evictions go
    for (int i = 0; i < NUM_LINE_BUFFERS; i++)
      load_at(i % 3, victims[i], 8 * i, 15);
    step();
    ev_hold_until = cycle + 10;
    for (int i = 0; i < NUM_LINE_BUFFERS; i++)
      wait_done(castouts[i]);
    wait_idle();
    for (int i = 0; i < NUM_FILL_BUFFERS; i++)
      if (records[i].drop_at == NEVER)
        loads_once(filled[i], 0, 15, filled[i], 20, 15, filled[i], 50, 13);
    reg_read(REG_BUFFERS, value);

    // every line buffer streaming
    for (int i = 0; i < NUM_LINE_BUFFERS; i++) begin
      line_t line;
      line = make_line(5, i, i % 2);
      alloc(line, 0, 1, fill, line_buffer);
      l2.hold[line_buffer][1] = 1;
      castouts[i] = record_of(line_buffer);
      filled[i] = line;
    end
    for (int i = 0; i < NUM_LINE_BUFFERS; i++) begin
      load_at(0, filled[i], 8, 15);
      load_at(1, filled[i], 40, 15);
      load_at(2, filled[i], 24, 15);
      l2.hold[castouts[i].id][1] = 0;
      tick(2);
    end

    // EVERY ID: EVERY COLUMN ON EVERY PORT, AND DROPS BIT BY BIT
    // Each fill buffer is made fully valid by two stores with its beats held,
    // and each line buffer holds a complete stream. Every ID serves loads of
    // all eight columns on all three ports. Then drops of its line with one
    // address bit inverted leave it matching, and the drop of the line itself
    // stops it. The lines' sets and banks form an even-parity code, so no
    // such drop names another held line.
    begin
      line_t held [NUM_BUFFERS];
      wait_idle();
      tick(FILL_FREE_DELAY + 1);
      for (int e = 0; e < NUM_BUFFERS; e++)
        held[e] = make_line(6, e, $countones(e) % 2);
      // streams first: a request needs a free fill buffer too
      for (int j = 0; j < NUM_LINE_BUFFERS; j++) begin
        alloc(held[NUM_FILL_BUFFERS + j], 0, 1, fill, line_buffer);
        l2.hold[line_buffer][0] = 1;
        l2.hold[line_buffer][1] = 1;
        if (line_buffer != NUM_FILL_BUFFERS + j)
          fail($sformatf("bench: line buffer %0d allocated, expected %0d", line_buffer, NUM_FILL_BUFFERS + j));
      end
      for (int j = NUM_FILL_BUFFERS; j < NUM_BUFFERS; j++) begin
        l2.hold[j][0] = 0;
        l2.hold[j][1] = 0;
      end
      for (int j = 0; j < NUM_LINE_BUFFERS; j++)
        wait_done(record_of(NUM_FILL_BUFFERS + j));
      for (int e = 0; e < NUM_FILL_BUFFERS; e++) begin
        alloc(held[e], 2, 0, fill, line_buffer);
        if (fill != e)
          fail($sformatf("bench: fill buffer %0d allocated, expected %0d", fill, e));
        l2.hold[fill][0] = 1;
        l2.hold[fill][1] = 1;
        store(held[e], 0, '1, rng.wide());
        store(held[e], 1, '1, rng.wide());
      end

      for (int e = 0; e < NUM_BUFFERS; e++)
        for (int q = 0; q < 4; q++) begin
          for (int p = 0; p < 3; p++) begin
            int turn;
            turn = (q + p) % 4;
            load_at(p, held[e], 16 * turn + e % 8, turn == 3 ? 15 - e % 8 : 15);
          end
          step();
        end

      for (int e = 0; e < NUM_BUFFERS; e++) begin
        for (int b = 0; b <= $bits(line_t); b++) begin
          while (drop_want)
            step();
          start_drop(b < $bits(line_t) ? held[e] ^ (line_t'(1) << b) : held[e]);
          load_at(b % 3, held[e], 8 * (b % 7), 15);
          step();
        end
        load_at(0, held[e], 0, 15);
        load_at(1, held[e], 24, 15);
        load_at(2, held[e], 48, 15);
        step();
      end
      for (int e = 0; e < NUM_FILL_BUFFERS; e++) begin
        l2.hold[e][0] = 0;
        l2.hold[e][1] = 0;
      end
    end
    drain();
  endtask

  // RUN: RANDOM
  // Phases of legal traffic, each with its own mix and back-pressure, and
  // one reset somewhere in the middle.
  task automatic run_random();
    int reset_phase;
    random_on = 1;
    l2.in_order = 0;
    model.tag_delay = seed % 2;
    random_pages = 16;
    random_sets = 3;
    reset_phase = rng.between(6, 10);
    for (int phase = 0; phase < 16; phase++) begin
      case (rng.below(6))
        0: begin
          ev_percent = 20;
          l2.idle_percent = 50;
        end
        1: begin
          ev_percent = 100;
          l2.idle_percent = 0;
        end
        2: begin
          ev_percent = 80;
          l2.idle_percent = 10;
          ev_hold_until = cycle + rng.between(20, 80);
        end
        default: begin
          ev_percent = 80;
          l2.idle_percent = 10;
        end
      endcase
      l2.in_order = rng.chance(30);
      random_load_percent = rng.between(30, 100);
      random_alloc_percent = rng.between(5, 25);
      random_store_percent = rng.between(10, 80);
      random_drop_percent = rng.between(0, 8);
      random_stream_percent = rng.between(0, 60);
      random_reg_percent = rng.between(1, 8);
      if (rng.chance(30))
        void'(reg_enqueue(1, REG_CONTROL, {20'd0, 4'(rng.below(4)), 4'(rng.below(4)), 4'd7}));
      if (phase == reset_phase) begin
        tick(rng.between(50, 200));
        rst_level = 0;
        tick(rng.between(1, 4));
        rst_level = 1;
      end
      repeat (rng.between(200, 500)) begin
        if (rng.chance(1)) begin
          l2.hold_all = 1;
          tick(rng.between(5, 30));
          l2.hold_all = 0;
        end
        step();
      end
    end
    drain();
  endtask

  // SAME-CYCLE MERGES
  // load reads a byte of the cycle's store
  function automatic bit reads_store(load_t load);
    for (int i = 0; i <= int'(load.size); i++) begin
      int offset;
      int j;
      offset = int'(load.addr[5:0]) + i;
      if (offset < 64 && load.addr[39:6] == store_line)
        j = offset;
      else if (offset >= 64 && next_line(load.addr, load.ppn_next) == store_line)
        j = offset - 64;
      else
        continue;
      if (j / 32 == int'(store_half) && store_mask[j % 32])
        return 1;
    end
    return 0;
  endfunction

  function automatic void count_merge(load_t loads [3]);
    buffer_record r;
    int how;
    bit any;
    r = model.fill_match(store_line, cycle, how);
    if (r == null)
      return;
    any = 0;
    for (int p = 0; p < 3; p++)
      if (loads[p].valid && reads_store(loads[p])) begin
        merge_loads++;
        merge_load_due[loads[p].cycle * 4 + p] = 1;
        any = 1;
      end
    if (any)
      merges_seen++;
  endfunction

  // Loads of the bytes that the accepted store merges into its fill buffer,
  // in place of the random ones of the cycle.
  function automatic void mix_loads();
    buffer_record r;
    int how;
    int written [$];
    r = model.fill_match(store_line, cycle, how);
    if (r == null)
      return;
    for (int i = 0; i < 32; i++)
      if (store_mask[i])
        written.push_back(32 * int'(store_half) + i);
    if (written.size() == 0)
      return;
    for (int p = 0; p < 3; p++) begin
      int size;
      int offset;
      if (!rng.chance(mix_load_percent))
        continue;
      size = rng.below(16);
      offset = written[rng.below(written.size())];
      offset -= rng.below(size + 1);
      if (offset < 0)
        offset = 0;
      load_at(p, store_line, offset, size, pages[rng.below(random_pages)]);
    end
  endfunction

  // RUN: SAMECYCLE
  // A store that merges into a fill buffer and loads of its bytes in the
  // store's own cycle, in the cases of the changed design's table. Every
  // store changes each byte it writes, so a load's data shows whether it saw
  // the store. The model gives the outcome in either design (+eco). +case=NAME
  // runs one case alone.
  string  case_only = "";
  string  case_name;
  int     case_serial = 0;
  longint case_first;
  int     case_errors;
  longint case_merges;
  longint case_loads;
  longint case_served;

  function automatic bit case_begin(string name);
    if (case_only != "" && case_only != name)
      return 0;
    case_name = name;
    case_first = cycle + 1;
    case_errors = errors;
    case_merges = merges_seen;
    case_loads = merge_loads;
    case_served = merge_loads_served;
    return 1;
  endfunction

  task automatic case_end();
    tick(LOAD_LATENCY + 1);
    $display("REPORT samecycle %s cycles %0d to %0d merges %0d loads %0d served %0d errors %0d", case_name,
             case_first, cycle, merges_seen - case_merges, merge_loads - case_loads,
             merge_loads_served - case_served, errors - case_errors);
  endtask

  // A line of its own set and bank, so that no case replaces another's line.
  function automatic line_t case_line(output int way);
    int n;
    n = case_serial++;
    way = n % NUM_WAYS;
    return make_line(9 + n / 64 % 4, n % 32, n / 32 % 2);
  endfunction

  // A fill buffer with both beats held, or with beat 0 in and beat 1 held.
  task automatic case_buffer(output line_t line, output buffer_record record, input bit first_beat);
    int way;
    int fill;
    int line_buffer;
    line = case_line(way);
    alloc(line, way, 0, fill, line_buffer);
    record = record_of(fill);
    l2.hold[fill][0] = !first_beat;
    l2.hold[fill][1] = 1;
    while (first_beat && record.beat_at[0] == NEVER)
      step();
    tick(2);
  endtask

  // install, then loads from the array
  task automatic case_release(buffer_record record, line_t line);
    l2.hold[record.id][0] = 0;
    l2.hold[record.id][1] = 0;
    wait_done(record);
    tick(model.tag_delay + 3);
    loads_once(line, 0, 15, line, 24, 15, line, 48, 15);
  endtask

  // store of the next cycle, with the loads asked for
  task automatic store_with_loads(line_t line, bit half, logic [31:0] mask);
    line_data_t now_line;
    longint t;
    t = cycle + 1;
    now_line = model.true_line(line);
    start_store(line, half, mask, ~now_line[256*half +: 256], t);
    step();
    if (store_accepted_at != t) begin
      fail($sformatf("bench: %s case: store planned for cycle %0d not accepted", case_name, t));
      store_want = 0;
    end
  endtask

  // bytes valid in the buffer
  task automatic case_valid();
    line_t line;
    buffer_record record;
    logic [31:0] masks [4];
    if (!case_begin("valid"))
      return;
    masks = '{32'hffff_ffff, 32'h0000_ffff, 32'h0010_0000, rng.next() | 32'h0101_0101};
    case_buffer(line, record, 1);
    for (int k = 0; k < 4; k++) begin
      load_at(0, line, 0, 15);
      load_at(1, line, 16, 15);
      load_at(2, line, 8 * k + 8, 15 - 4 * k);
      store_with_loads(line, 0, masks[k]);
      tick(2);
    end

    // a store in each of three cycles on the same bytes
    for (int k = 0; k < 3; k++) begin
      load_at(k, line, 4, 15);
      load_at((k + 1) % 3, line, 12, 7);
      store_with_loads(line, 0, 32'h00ff_fff0);
    end
    tick(LOAD_LATENCY);
    case_release(record, line);
    case_end();
  endtask

  // bytes not yet valid: served only in the changed design, and only where
  // the store writes every byte that the load reads
  task automatic case_invalid();
    line_t line;
    buffer_record record;
    if (!case_begin("invalid"))
      return;
    case_buffer(line, record, 0);
    load_at(0, line, 0, 15);
    load_at(1, line, 4, 7);
    load_at(2, line, 8, 15);
    store_with_loads(line, 0, 32'h0000_ffff);
    tick(2);
    load_at(0, line, 21, 0);
    load_at(1, line, 20, 1);
    load_at(2, line, 0, 15);
    store_with_loads(line, 0, 32'h0020_0000);
    tick(2);
    load_at(0, line, 36, 3);
    load_at(1, line, 48, 15);
    store_with_loads(line, 1, 32'hffff_fff0);
    loads_once(line, 36, 15, line, 0, 15, line, 32, 15);
    case_release(record, line);
    case_end();
  endtask

  // a fill beat of the store's half presented from three cycles before the
  // store to three after it; beat 1 stays held until the loads are done
  task automatic case_beat();
    if (!case_begin("beat"))
      return;
    for (int offset = -3; offset <= 3; offset++) begin
      line_t line;
      buffer_record record;
      longint t;
      logic [31:0] mask;
      case_buffer(line, record, 0);
      t = cycle + 6;
      l2.release_at[record.id][0] = t + offset;
      l2.hold[record.id][0] = 0;
      mask = offset % 2 != 0 ? rng.next() | 32'h0101_0101 : '1;
      while (cycle + 1 < t)
        step();
      load_at(0, line, 0, 15);
      load_at(1, line, 16, 15);
      load_at(2, line, 8, 7);
      store_with_loads(line, 0, mask);
      for (int k = 0; k < 4; k++) begin
        load_at(k % 3, line, 0, 15);
        load_at((k + 1) % 3, line, 16, 15);
        step();
      end
      if (record.beat_at[0] != t + offset)
        fail($sformatf("bench: beat case: beat 0 presented in cycle %0d, planned %0d", record.beat_at[0],
                       t + offset));
      l2.release_at[record.id][0] = 0;
      case_release(record, line);
    end
    case_end();
  endtask

  // stores and loads in the cycles around an install: before its done D
  // (planned from an install without stores), and from D+1 to D+4, where
  // the store has its hit and the buffer stops matching after D+2
  task automatic case_install();
    int delay;
    string offsets;
    if (!case_begin("install"))
      return;
    delay = 0;
    offsets = "";
    for (int k = 1; k <= 4; k++) begin
      line_t line;
      int way;
      int fill;
      int line_buffer;
      buffer_record record;
      bit half;
      line = case_line(way);
      half = k % 2;
      alloc(line, way, 0, fill, line_buffer);
      record = record_of(fill);
      wait_done(record);
      if (k == 1)
        delay = int'(record.done_at - record.alloc);
      while (cycle + 1 < record.done_at + k)
        step();
      load_at(0, line, 32 * half, 15);
      load_at(1, line, 32 * half + 4, 7);
      want_no_hit[1] = 1;
      load_at(2, line, 32 * half + 8, 15);
      store_with_loads(line, half, 32'h0000_ffff);
      offsets = {offsets, $sformatf(" %0d", store_accepted_at - record.done_at)};
      loads_once(line, 32 * half, 15, line, 32 * half + 4, 7, line, 32 * (1 - half), 15);
    end
    for (int planned = -5; planned <= 0; planned++) begin
      line_t line;
      int way;
      int fill;
      int line_buffer;
      buffer_record record;
      longint t;
      bit half;
      line = case_line(way);
      half = planned % 2 != 0;
      alloc(line, way, 0, fill, line_buffer);
      record = record_of(fill);
      t = record.alloc + delay + planned;
      while (cycle + 1 < t)
        step();
      load_at(0, line, 32 * half, 15);
      load_at(1, line, 32 * half + 2, 11);
      load_at(2, line, 32 * (1 - half) + 8, 15);
      store_with_loads(line, half, 32'h0000_ffff);
      tick(2);
      wait_done(record);
      offsets = {offsets, $sformatf(" %0d", store_accepted_at - record.done_at)};
      tick(model.tag_delay + 3);
      loads_once(line, 32 * half, 15, line, 32 * half + 2, 11, line, 0, 15);
    end
    $display("REPORT samecycle install done %0d cycles after the allocation, stores at D%s", delay, offsets);
    case_end();
  endtask

  // a drop accepted in the store's cycle, and one in the cycle after it.
  // The line has no tag, so a load of the drop's cycle that is served comes
  // from the buffer and must return the store's bytes in the changed
  // design; the model allows the array's data there as well, so the bench
  // checks these loads against the data with the store.
  task automatic case_drop();
    if (!case_begin("drop"))
      return;
    for (int later = 0; later < 2; later++) begin
      line_t line;
      buffer_record record;
      case_buffer(line, record, 1);
      if (!later)
        start_drop(line);
      load_at(0, line, 0, 15);
      load_at(1, line, 8, 15);
      load_at(2, line, 32, 15);
      store_with_loads(line, 0, 32'h0000_ffff);
      if (later) begin
        start_drop(line);
        load_at(0, line, 0, 15);
        load_at(1, line, 4, 7);
        step();
      end
      if (drop_accepted_at != cycle)
        fail($sformatf("bench: drop case: drop planned for cycle %0d accepted in cycle %0d", cycle,
                       drop_accepted_at));
      for (int p = 0; p < 2; p++)
        strict_load[cycle * 4 + p] = 1;
      loads_once(line, 0, 15, line, 8, 15, line, 32, 15);
      l2.hold[record.id][1] = 0;
      wait_done(record);
    end
    case_end();
  endtask

  // line-crossing loads: the store's line as line A or as line B, the other
  // line from the array or from another buffer, and a page crossing
  task automatic case_split();
    line_t line_a;
    line_t line_b;
    buffer_record record;
    buffer_record other;
    int fill;
    int line_buffer;
    if (!case_begin("split"))
      return;

    // line A filling, line B resident
    line_a = make_line(13, 1, 0);
    line_b = make_line(13, 1, 1);
    install(line_b, 1);
    alloc(line_a, 2, 0, fill, line_buffer);
    record = record_of(fill);
    l2.hold[fill][0] = 1;
    l2.hold[fill][1] = 1;
    tick(2);
    load_at(0, line_a, 56, 15);
    load_at(1, line_a, 50, 15);
    load_at(2, line_a, 62, 9);
    store_with_loads(line_a, 1, 32'hffff_0000);
    loads_once(line_a, 56, 15, line_a, 48, 15, line_b, 0, 15);
    case_release(record, line_a);

    // line B filling with beat 0 in, line A resident
    line_a = make_line(13, 2, 0);
    line_b = make_line(13, 2, 1);
    install(line_a, 3);
    alloc(line_b, 4, 0, fill, line_buffer);
    record = record_of(fill);
    l2.hold[fill][1] = 1;
    while (record.beat_at[0] == NEVER)
      step();
    tick(2);
    load_at(0, line_a, 56, 15);
    load_at(1, line_a, 60, 11);
    load_at(2, line_a, 52, 15);
    store_with_loads(line_b, 0, 32'h0000_00ff);
    loads_once(line_a, 56, 15, line_a, 60, 11, line_b, 0, 15);
    case_release(record, line_b);

    // both lines in buffers, line A complete in its half
    line_a = make_line(13, 3, 0);
    line_b = make_line(13, 3, 1);
    alloc(line_a, 5, 0, fill, line_buffer);
    other = record_of(fill);
    l2.hold[fill][0] = 1;
    alloc(line_b, 6, 0, fill, line_buffer);
    record = record_of(fill);
    l2.hold[fill][0] = 1;
    l2.hold[fill][1] = 1;
    while (other.beat_at[1] == NEVER)
      step();
    tick(2);
    load_at(0, line_a, 56, 15);
    load_at(1, line_a, 49, 15);
    load_at(2, line_a, 63, 15);
    store_with_loads(line_b, 0, 32'h0000_ffff);
    tick(2);
    load_at(0, line_a, 56, 15);
    load_at(1, line_a, 60, 15);
    store_with_loads(line_a, 1, 32'hff00_0000);
    loads_once(line_a, 56, 15, line_a, 60, 15, line_b, 0, 15);
    l2.hold[other.id][0] = 0;
    case_release(record, line_b);
    wait_done(other);

    // across the page: line A in the last line of its page, line B the
    // first line of the page that ppn_next names
    line_a = make_line(14, 31, 1);
    line_b = make_line(15, 0, 0);
    install(line_a, 7);
    alloc(line_b, 8, 0, fill, line_buffer);
    record = record_of(fill);
    l2.hold[fill][0] = 1;
    l2.hold[fill][1] = 1;
    tick(2);
    load_at(0, line_a, 56, 15, pages[15]);
    load_at(1, line_a, 60, 11, pages[15]);
    load_at(2, line_a, 50, 15, pages[15]);
    store_with_loads(line_b, 0, 32'h0000_0fff);
    loads_once(line_a, 56, 15, line_a, 60, 11, line_b, 0, 15);
    case_release(record, line_b);
    case_end();
  endtask

  // all three ports on the store's bytes, with the buffer's bytes valid and not
  task automatic case_ports();
    line_t line;
    buffer_record record;
    if (!case_begin("ports"))
      return;
    case_buffer(line, record, 1);
    load_at(0, line, 8, 15);
    load_at(1, line, 12, 7);
    load_at(2, line, 16, 7);
    store_with_loads(line, 0, 32'h00ff_ff00);
    tick(2);
    load_at(0, line, 32, 15);
    load_at(1, line, 36, 7);
    load_at(2, line, 40, 7);
    store_with_loads(line, 1, 32'h0000_ffff);
    loads_once(line, 8, 15, line, 32, 15, line, 40, 7);
    case_release(record, line);
    case_end();
  endtask

  // an all-zero mask merges nothing
  task automatic case_zero_mask();
    line_t line;
    buffer_record record;
    if (!case_begin("zeromask"))
      return;
    case_buffer(line, record, 1);
    for (int half = 0; half < 2; half++) begin
      load_at(0, line, 32 * half, 15);
      load_at(1, line, 32 * half + 16, 15);
      load_at(2, line, 32 * half + 4, 3);
      store_with_loads(line, half[0], 32'h0000_0000);
      tick(2);
    end
    tick(LOAD_LATENCY);
    case_release(record, line);
    case_end();
  endtask

  // Stores and loads in each cycle up to a reset, which cuts the loads of
  // its last five cycles before it, then an allocation in the first cycle
  // out of reset with a store and loads in the next.
  task automatic case_reset();
    line_t line;
    buffer_record record;
    longint entry;
    longint restart;
    int way;
    if (!case_begin("reset"))
      return;
    case_buffer(line, record, 1);
    entry = NEVER;
    for (int k = 0; k < 9; k++) begin
      if (k == 4) begin
        rst_level = 0;
        entry = cycle + 1 + RESET_LATENCY;
      end
      load_at(k % 3, line, 4 * k, 15);
      load_at((k + 1) % 3, line, 4 * k + 2, 3);
      if (cycle + 1 < entry)
        store_with_loads(line, 0, 32'hffff_ffff >> k);
      else
        step();
    end
    tick(2);
    rst_level = 1;
    restart = cycle + 1 + RESET_LATENCY;
    while (cycle + 1 < restart)
      step();
    line = case_line(way);
    start_alloc(line, way, 0);
    load_at(0, line, 0, 15);
    step();
    if (alloc_accepted_at != restart) begin
      fail($sformatf("bench: reset case: allocation in cycle %0d, planned for the first cycle %0d out of reset",
                     alloc_accepted_at, restart));
      while (alloc_want)
        step();
    end
    record = record_of(alloc_fill_id);
    l2.hold[record.id][0] = 1;
    l2.hold[record.id][1] = 1;
    load_at(0, line, 0, 15);
    load_at(1, line, 4, 7);
    load_at(2, line, 8, 15);
    store_with_loads(line, 0, 32'h0000_ffff);
    loads_once(line, 0, 15, line, 4, 7, line, 8, 15);
    case_release(record, line);
    case_end();
  endtask

  // a store with hit into the array is not seen by a load of its cycle;
  // the wait takes the line past its buffer's window
  task automatic case_array();
    line_t line;
    int way;
    if (!case_begin("array"))
      return;
    line = case_line(way);
    install(line, way);
    tick(4);
    for (int half = 0; half < 2; half++) begin
      load_at(0, line, 32 * half, 15);
      load_at(1, line, 32 * half + 16, 15);
      load_at(2, line, 32 * half + 8, 7);
      store_with_loads(line, half[0], '1);
      loads_once(line, 32 * half, 15, line, 32 * half + 16, 15, line, 32 * half + 8, 7);
    end
    case_end();
  endtask

  task automatic run_samecycle();
    void'($value$plusargs("case=%s", case_only));
    case_valid();
    case_invalid();
    case_beat();
    case_install();
    case_drop();
    case_split();
    case_ports();
    case_zero_mask();
    case_reset();
    case_array();
    drain();
  endtask

  // RUN: SAMEMIX
  // Random traffic in which most stores go to filling lines, beats come
  // slowly, and each store into a fill buffer draws loads of its bytes in
  // its own cycle, with one reset somewhere in the middle.
  task automatic run_samemix();
    int reset_phase;
    random_on = 1;
    mix_on = 1;
    l2.in_order = 0;
    model.tag_delay = seed % 2;
    random_pages = 16;
    random_sets = 4;
    random_fill_store_percent = 75;
    reset_phase = rng.between(3, 6);
    for (int phase = 0; phase < 10; phase++) begin
      l2.idle_percent = rng.between(20, 70);
      ev_percent = rng.chance(50) ? 100 : 60;
      l2.in_order = rng.chance(30);
      random_load_percent = rng.between(20, 80);
      random_alloc_percent = rng.between(10, 30);
      random_store_percent = rng.between(40, 90);
      random_drop_percent = rng.between(0, 4);
      random_stream_percent = rng.between(0, 20);
      random_reg_percent = rng.between(1, 4);
      mix_load_percent = rng.between(40, 100);
      if (phase == reset_phase) begin
        tick(rng.between(50, 200));
        rst_level = 0;
        tick(rng.between(1, 4));
        rst_level = 1;
      end
      repeat (rng.between(200, 400))
        step();
    end
    mix_on = 0;
    drain();
  endtask

  initial begin
    for (int p = 0; p < 3; p++) begin
      want_load[p] = 0;
      want_no_hit[p] = 0;
      probe[p] = 0;
      misses_on[p] = 0;
      ld_valid[p] = 0;
      ld_addr[p] = '0;
      ld_size[p] = '0;
      ld_hit[p] = 0;
      ld_way[p] = '0;
      ld_hit_next[p] = 0;
      ld_way_next[p] = '0;
      ld_ppn_next[p] = '0;
    end
    foreach (beat_sent[i])
      beat_sent[i] = 0;
    st_valid = 0;
    st_addr = '0;
    st_hit = 0;
    st_way = '0;
    st_mask = '0;
    st_data = '0;
    mq_valid = 0;
    mq_addr = '0;
    mq_way = '0;
    mq_stream = 0;
    mq_castout = 0;
    mq_victim_addr = '0;
    mq_drop_valid = 0;
    mq_drop_addr = '0;
    fill_valid = 0;
    fill_id = '0;
    fill_beat = 0;
    fill_data = '0;
    ev_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    trace = $test$plusargs("trace");
    rng = new(seed * 7919 + test.len());
    model = new();
    l2 = new(rng);
    for (int i = 0; i < 16; i++)
      pages[i] = 28'(rng.next()) & 28'hfff_fff0 | 28'(i);
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
    if (NUM_FILL_BUFFERS != l1d_pkg::NUM_FILL_BUFFERS)
      fail($sformatf("bench: model built for %0d fill buffers, design for %0d", NUM_FILL_BUFFERS,
                     l1d_pkg::NUM_FILL_BUFFERS));

    rst_level = 0;
    tick(8);
    rst_level = 1;
    tick(6);

    case (test)
      "workload": run_workload();
      "conflicts": run_conflicts();
      "split": run_split();
      "fillbuf": run_fillbuf();
      "install": run_install();
      "stream": run_stream();
      "reset": run_reset();
      "regs": run_regs();
      "allbusy": run_allbusy();
      "random": run_random();
      "samecycle": run_samecycle();
      "samemix": run_samemix();
      default: begin
        fail($sformatf("no test named %s", test));
      end
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #1;
    #(period_ns * real'(cycle_limit + 100));
    $display("ERROR watchdog: the bench ran out of time");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
