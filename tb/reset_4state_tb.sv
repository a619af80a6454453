`timescale 1ns/1ps

module reset_4state_tb;

  localparam realtime PERIOD = 1.176ns;
  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 70;
  localparam int IN_RESET_AFTER = 3;   // rst_n low in cycle t puts the block in reset in t+3

  // Lines of the traffic (bank addr[6], set addr[11:7])
  localparam logic [39:6] LINE_STORED = 34'(40'h00_1234_5100 >> 6);  // bank 0, set 2
  localparam logic [39:6] LINE_CASTOUT = 34'(40'h00_5678_9100 >> 6); // same set, replaces it
  localparam logic [39:6] LINE_FILLED = 34'(40'h00_2222_2340 >> 6);  // bank 1, set 6
  localparam logic [39:6] LINE_STREAM = 34'(40'h00_3333_3580 >> 6);  // bank 0, set 11
  localparam logic [3:0] WAY_STORED = 4'd5;
  localparam logic [3:0] WAY_FILLED = 4'd9;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // PORTS
  logic         ld_valid [3];
  logic [39:0]  ld_addr [3];
  logic [3:0]   ld_size [3];
  logic         ld_hit [3];
  logic [3:0]   ld_way [3];
  logic         ld_data_valid [3];
  logic [127:0] ld_data [3];

  logic         st_valid;
  logic         st_ready;
  logic [39:5]  st_addr;
  logic         st_hit;
  logic [3:0]   st_way;
  logic [31:0]  st_mask;
  logic [255:0] st_data;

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

  logic         reg_req;
  logic         reg_ack;
  logic         reg_we;
  logic [3:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  logic [75:0]  scan_out;

  gairdner_l1d dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ld0_valid      (ld_valid[0]),
    .ld0_addr       (ld_addr[0]),
    .ld0_size       (ld_size[0]),
    .ld0_hit        (ld_hit[0]),
    .ld0_way        (ld_way[0]),
    .ld0_hit_next   (1'b0),
    .ld0_way_next   (4'd0),
    .ld0_ppn_next   (28'd0),
    .ld0_data_valid (ld_data_valid[0]),
    .ld0_data       (ld_data[0]),
    .ld1_valid      (ld_valid[1]),
    .ld1_addr       (ld_addr[1]),
    .ld1_size       (ld_size[1]),
    .ld1_hit        (ld_hit[1]),
    .ld1_way        (ld_way[1]),
    .ld1_hit_next   (1'b0),
    .ld1_way_next   (4'd0),
    .ld1_ppn_next   (28'd0),
    .ld1_data_valid (ld_data_valid[1]),
    .ld1_data       (ld_data[1]),
    .ld2_valid      (ld_valid[2]),
    .ld2_addr       (ld_addr[2]),
    .ld2_size       (ld_size[2]),
    .ld2_hit        (ld_hit[2]),
    .ld2_way        (ld_way[2]),
    .ld2_hit_next   (1'b0),
    .ld2_way_next   (4'd0),
    .ld2_ppn_next   (28'd0),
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
    .scan_en        (1'b0),
    .scan_in        (76'd0),
    .scan_out       (scan_out)
  );

  // CYCLE COUNT
  int cycle = 0;  // rising edges since time 0

  always @(posedge clk) cycle <= cycle + 1;

  // X CHECK
  // Outputs are sampled at the falling edge, half a cycle after the edge
  // that launched them.
  int errors = 0;
  int served [3] = '{0, 0, 0};
  int acks = 0;
  int credits_seen = 0;
  int dones = 0;
  int evictions = 0;

  function automatic void flag(string name, string value);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s is %s", cycle, name, value);
    end
  endfunction

  // Every ready and valid must be low from the cycle the block is in reset.
  always @(negedge clk) begin
    if (cycle >= IN_RESET_AFTER && cycle < RESET_CYCLES + IN_RESET_AFTER) begin
      if (st_ready !== 1'b0) flag("st_ready in reset", $sformatf("%b", st_ready));
      if (mq_ready !== 1'b0) flag("mq_ready in reset", $sformatf("%b", mq_ready));
      if (mq_drop_ready !== 1'b0) flag("mq_drop_ready in reset", $sformatf("%b", mq_drop_ready));
      if (mq_done_valid !== 1'b0) flag("mq_done_valid in reset", $sformatf("%b", mq_done_valid));
      if (reg_ack !== 1'b0) flag("reg_ack in reset", $sformatf("%b", reg_ack));
      if (ev_valid !== 1'b0) flag("ev_valid in reset", $sformatf("%b", ev_valid));
      if (fill_credit !== 1'b0) flag("fill_credit in reset", $sformatf("%b", fill_credit));
      for (int port = 0; port < 3; port++) begin
        if (ld_data_valid[port] !== 1'b0) begin
          flag($sformatf("ld%0d_data_valid in reset", port), $sformatf("%b", ld_data_valid[port]));
        end
      end
    end
  end

  // Out of reset, every control output must be known in every cycle. The
  // data outputs, the eviction's address and beat among them, have no reset
  // and are checked only with their valid.
  always @(negedge clk) begin
    if (cycle >= RESET_CYCLES + IN_RESET_AFTER) begin
      if ($isunknown(st_ready)) flag("st_ready", $sformatf("%b", st_ready));
      if ($isunknown(mq_ready)) flag("mq_ready", $sformatf("%b", mq_ready));
      if ($isunknown(mq_id)) flag("mq_id", $sformatf("%b", mq_id));
      if ($isunknown(mq_line_id)) flag("mq_line_id", $sformatf("%b", mq_line_id));
      if ($isunknown(mq_done_valid)) flag("mq_done_valid", $sformatf("%b", mq_done_valid));
      if ($isunknown(mq_done_id)) flag("mq_done_id", $sformatf("%b", mq_done_id));
      if ($isunknown(mq_drop_ready)) flag("mq_drop_ready", $sformatf("%b", mq_drop_ready));
      if ($isunknown(fill_credit)) flag("fill_credit", $sformatf("%b", fill_credit));
      if ($isunknown(ev_valid)) flag("ev_valid", $sformatf("%b", ev_valid));
      if ($isunknown(reg_ack)) flag("reg_ack", $sformatf("%b", reg_ack));
      if ($isunknown(scan_out)) flag("scan_out", $sformatf("%h", scan_out));
      for (int port = 0; port < 3; port++) begin
        if ($isunknown(ld_data_valid[port])) begin
          flag($sformatf("ld%0d_data_valid", port), $sformatf("%b", ld_data_valid[port]));
        end else if (ld_data_valid[port]) begin
          served[port]++;
          if ($isunknown(ld_data[port])) begin
            flag($sformatf("ld%0d_data", port), $sformatf("%h", ld_data[port]));
          end
        end
      end
      if (reg_ack === 1'b1) begin
        acks++;
        if ($isunknown(reg_rdata)) flag("reg_rdata", $sformatf("%h", reg_rdata));
      end
      if (ev_valid === 1'b1) begin
        evictions++;
        if ($isunknown(ev_addr)) flag("ev_addr", $sformatf("%h", ev_addr));
        if ($isunknown(ev_beat)) flag("ev_beat", $sformatf("%b", ev_beat));
        if ($isunknown(ev_data)) flag("ev_data", $sformatf("%h", ev_data));
      end
      if (fill_credit === 1'b1) credits_seen++;
      if (mq_done_valid === 1'b1) dones++;
    end
  end

  // TRAFFIC
  typedef struct {
    logic [39:5] addr;
    logic        hit;
    logic [3:0]  way;
  } store_t;

  typedef struct {
    logic [39:6] addr;
    logic [3:0]  way;
    logic        stream;
    logic        castout;
    logic [39:6] victim;
  } request_t;

  typedef struct {
    int         due;
    logic [4:0] id;
    logic       beat;
  } beat_t;

  store_t   stores [$];
  request_t requests [$];
  beat_t    beats [$];
  int       reads [$];
  int       credits = 0;

  function automatic logic [255:0] wide_random();
    for (int word = 0; word < 8; word++) begin
      wide_random[32*word +: 32] = $urandom;
    end
  endfunction

  function automatic void load(int port, logic [39:6] line, int offset, int size,
                               logic hit, logic [3:0] way);
    ld_valid[port] = 1'b1;
    ld_addr[port] = {line, 6'(offset)};
    ld_size[port] = 4'(size - 1);
    ld_hit[port] = hit;
    ld_way[port] = way;
  endfunction

  task automatic idle();
    foreach (ld_valid[port]) begin
      ld_valid[port] = 1'b0;
      ld_addr[port] = '0;
      ld_size[port] = '0;
      ld_hit[port] = 1'b0;
      ld_way[port] = '0;
    end
    st_valid = 1'b0;
    st_addr = '0;
    st_hit = 1'b0;
    st_way = '0;
    st_mask = '0;
    st_data = '0;
    mq_valid = 1'b0;
    mq_addr = '0;
    mq_way = '0;
    mq_stream = 1'b0;
    mq_castout = 1'b0;
    mq_victim_addr = '0;
    mq_drop_valid = 1'b0;
    mq_drop_addr = '0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_beat = 1'b0;
    fill_data = '0;
    ev_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // One cycle of traffic, driven at the falling edge for the next rising edge.
  task automatic drive(int step);
    int credits_before = credits;

    foreach (ld_valid[port]) ld_valid[port] = 1'b0;
    st_valid = 1'b0;
    mq_valid = 1'b0;
    fill_valid = 1'b0;
    if (fill_credit === 1'b1) credits++;

    // stores
    if (stores.size() > 0 && st_ready === 1'b1) begin
      store_t store = stores.pop_front();
      st_valid = 1'b1;
      st_addr = store.addr;
      st_hit = store.hit;
      st_way = store.way;
      st_mask = '1;
      st_data = wide_random();
    end

    // miss queue
    if (requests.size() > 0 && mq_ready === 1'b1) begin
      request_t request = requests.pop_front();
      mq_valid = 1'b1;
      mq_addr = request.addr;
      mq_way = request.way;
      mq_stream = request.stream;
      mq_castout = request.castout;
      mq_victim_addr = request.victim;
      if (request.stream) begin
        beats.push_back('{step + 6, mq_line_id, 1'b0});
        beats.push_back('{step + 7, mq_line_id, 1'b1});
      end else begin
        beats.push_back('{step + 5, mq_id, 1'b0});
        beats.push_back('{step + 6, mq_id, 1'b1});
      end
    end

    // fill beats, one a cycle against a credit seen in an earlier cycle
    if (beats.size() > 0 && beats[0].due <= step && credits_before > 0) begin
      beat_t beat = beats.pop_front();
      fill_valid = 1'b1;
      fill_id = beat.id;
      fill_beat = beat.beat;
      fill_data = wide_random();
      credits--;
    end

    // register reads
    if (reg_req && reg_ack === 1'b1) begin
      reg_req = 1'b0;
    end else if (!reg_req && reads.size() > 0) begin
      reg_req = 1'b1;
      reg_addr = 4'(reads.pop_front());
    end

    // loads
    case (step)
      3, 4, 5, 6: begin
        load(0, LINE_STORED, 0, 16, 1'b1, WAY_STORED);
        load(1, LINE_STORED, 16 + step, 8, 1'b1, WAY_STORED);
        load(2, LINE_STORED, 40, 16, 1'b1, WAY_STORED);
      end
      9, 10, 11, 12: begin
        load(0, LINE_FILLED, 8 * (step - 9), 16, 1'b0, '0);
        load(1, LINE_STREAM, 32, 16, 1'b0, '0);
        load(2, LINE_FILLED, 48, 16, 1'b0, '0);
      end
      40, 41, 42, 43, 44, 45: begin
        load(0, LINE_FILLED, 0, 16, 1'b1, WAY_FILLED);
        load(1, LINE_CASTOUT, 16, 16, 1'b0, '0);
        load(2, LINE_STREAM, 4 * (step - 40), 16, 1'b0, '0);
      end
      default: ;
    endcase
  endtask

  // SEQUENCE
  initial begin
    idle();
    void'($urandom(1));

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // The first access comes in the first cycle out of reset.
    repeat (IN_RESET_AFTER) @(negedge clk);

    stores.push_back('{{LINE_STORED, 1'b0}, 1'b1, WAY_STORED});
    stores.push_back('{{LINE_STORED, 1'b1}, 1'b1, WAY_STORED});
    requests.push_back('{LINE_FILLED, WAY_FILLED, 1'b0, 1'b0, '0});
    requests.push_back('{LINE_STREAM, 4'd0, 1'b1, 1'b0, '0});
    reads.push_back(0);
    reads.push_back(2);

    for (int step = 0; step < RUN_CYCLES; step++) begin
      // The castout waits for the last load of its victim with the hit bit.
      if (step == 16) begin
        requests.push_back('{LINE_CASTOUT, WAY_STORED, 1'b0, 1'b1, LINE_STORED});
      end
      if (step > 0) @(negedge clk);
      drive(step);
    end
    @(negedge clk);
    verdict();
  end

  // VERDICT
  // Every kind of traffic must have come back, so that the check did not pass
  // on outputs that never left reset.
  task automatic verdict();
    $display("served loads %0d %0d %0d, register acks %0d, credits %0d, dones %0d, eviction cycles %0d",
             served[0], served[1], served[2], acks, credits_seen, dones, evictions);
    if (served[0] == 0 || served[1] == 0 || served[2] == 0) begin
      $display("ERROR a load port served nothing");
      errors++;
    end
    if (acks < 2 || credits_seen < 4 || dones < 4 || evictions < 2) begin
      $display("ERROR traffic did not complete");
      errors++;
    end
    if (errors == 0) begin
      $display("RESET 4STATE PASS");
    end else begin
      $error("RESET 4STATE FAIL, %0d errors", errors);
    end
    $finish;
  endtask

endmodule
