// Install and victim read scheduler.

module l1d_array_sched
  import l1d_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n_stage2,
  input  logic [3:0]                             install_bound,
  input  logic [3:0]                             victim_bound,

  // fill buffers
  input  logic [NUM_FILL_BUFFERS-1:0]            install_ready,
  input  logic [NUM_FILL_BUFFERS-1:0]            installed,
  input  logic [NUM_FILL_BUFFERS-1:0][5:0]       fill_index,
  input  logic [NUM_FILL_BUFFERS-1:0][3:0]       fill_way,

  // store of the slot and of the slot before
  input  logic [NUM_FILL_BUFFERS-1:0]            store_match,
  input  logic [NUM_FILL_BUFFERS-1:0]            store_match_previous,
  input  logic [NUM_MEMORIES-1:0]                store_hit_memory,

  // line buffers
  input  logic [NUM_LINE_BUFFERS-1:0]            victim_ready,
  input  logic [NUM_LINE_BUFFERS-1:0][5:0]       line_index,
  input  logic [NUM_LINE_BUFFERS-1:0][3:0]       line_way,

  // loads of the slot
  input  logic [NUM_MEMORIES-1:0]                load_memories,

  // slices
  output logic                                   inst_valid,
  output logic [ID_WIDTH-1:0]                    inst_id,
  output logic                                   inst_bank,
  output logic [SET_WIDTH-1:0]                   inst_set,
  output logic [WAY_WIDTH-1:0]                   inst_way,
  output logic                                   vic_valid,
  output logic [ID_WIDTH-1:0]                    vic_id,
  output logic                                   vic_bank,
  output logic [SET_WIDTH-1:0]                   vic_set,
  output logic [WAY_WIDTH-1:0]                   vic_way,

  // buffer table and eviction port
  output logic [NUM_FILL_BUFFERS-1:0]            install_issue,
  output logic [NUM_LINE_BUFFERS-1:0]            victim_issue,
  output logic [2:0]                             victim_line,

  // store port and counters
  output logic                                   hold_next,
  output logic                                   forced_install,
  output logic                                   forced_victim
);

  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n_stage2;
  end

  // BOUNDS
  // A bound of 0 is taken as 1, so that a wait of no cycles never forces.
  // CONTROL still reads back the field as written.
  logic [3:0] install_limit;
  logic [3:0] victim_limit;

  assign install_limit = (install_bound == 4'd0) ? 4'd1 : install_bound;
  assign victim_limit = (victim_bound == 4'd0) ? 4'd1 : victim_bound;

  // INSTALL CANDIDATE
  // The candidate is chosen from registered state only. The store of the
  // slot, which comes out of its match late, can only veto it.
  logic [NUM_FILL_BUFFERS-1:0]                    install_request;
  logic                                           install_found;
  logic [NUM_FILL_BUFFERS-1:0]                    install_first;
  logic [ID_WIDTH-1:0]                            install_index;
  logic [NUM_FILL_BUFFERS-1:0][NUM_MEMORIES-1:0]  fill_memory;
  logic [NUM_FILL_BUFFERS-1:0]                    same_memory;
  logic [NUM_MEMORIES-1:0]                        candidate_memory;
  logic [5:0]                                     candidate_index;
  logic [3:0]                                     candidate_way;
  logic                                           install_blocked;

  assign install_request = install_ready & ~store_match_previous;

  l1d_find_first #(
    .WIDTH       (NUM_FILL_BUFFERS),
    .INDEX_WIDTH (ID_WIDTH)
  ) u_install_first (
    .request (install_request),
    .found   (install_found),
    .first   (install_first),
    .index   (install_index)
  );

  always_comb begin
    candidate_memory = '0;
    candidate_index = 6'd0;
    candidate_way = 4'd0;
    for (int e = 0; e < NUM_FILL_BUFFERS; e++) begin
      candidate_memory = candidate_memory | (fill_memory[e] & {NUM_MEMORIES{install_first[e]}});
      candidate_index = candidate_index | (fill_index[e] & {6{install_first[e]}});
      candidate_way = candidate_way | (fill_way[e] & {4{install_first[e]}});
    end
  end

  for (genvar e = 0; e < NUM_FILL_BUFFERS; e++) begin : g_memory
    assign fill_memory[e] = memory_select(fill_index[e][0], fill_way[e][3:2]);
    assign same_memory[e] = |(fill_memory[e] & candidate_memory);
  end

  // A store to an installed buffer writes that buffer's memory, whatever its
  // hit bit says. Any such store in the candidate's memory vetoes it.
  assign install_blocked = (|(store_match & install_first)) || (|(store_hit_memory & candidate_memory)) || (|(store_match & installed & same_memory));

  assign inst_valid = install_found && !install_blocked && !in_reset;
  assign inst_id = install_index;
  assign inst_bank = candidate_index[0];
  assign inst_set = candidate_index[5:1];
  assign inst_way = candidate_way;
  assign install_issue = install_first & {NUM_FILL_BUFFERS{inst_valid}};

  // INSTALL WAIT
  logic [NUM_FILL_BUFFERS-1:0][3:0] install_wait;
  logic [NUM_FILL_BUFFERS-1:0]      install_late;
  logic [NUM_FILL_BUFFERS-1:0]      install_late_next;

  for (genvar e = 0; e < NUM_FILL_BUFFERS; e++) begin : g_install_wait
    logic [3:0] wait_next;

    assign wait_next = (install_wait[e] == 4'd15) ? 4'd15 : install_wait[e] + 4'd1;
    assign install_late[e] = install_ready[e] && (install_wait[e] >= install_limit);
    assign install_late_next[e] = install_ready[e] && (wait_next >= install_limit);

    always_ff @(posedge clk) begin
      if (in_reset || !install_ready[e] || install_issue[e]) begin
        install_wait[e] <= 4'd0;
      end else begin
        install_wait[e] <= wait_next;
      end
    end
  end

  // Written so that only the candidate's own term waits for the veto.
  assign hold_next = (|(install_late_next & ~install_first)) || ((|(install_late_next & install_first)) && !inst_valid);
  assign forced_install = inst_valid && (|(install_late & install_first));

  // VICTIM READ
  logic [NUM_LINE_BUFFERS-1:0] victim_late;
  logic [NUM_LINE_BUFFERS-1:0] victim_request;
  logic                        victim_found;
  logic [NUM_LINE_BUFFERS-1:0] victim_first;
  logic [NUM_LINE_BUFFERS-1:0][3:0] victim_wait;

  for (genvar j = 0; j < NUM_LINE_BUFFERS; j++) begin : g_victim
    logic [NUM_MEMORIES-1:0] memory;

    assign memory = memory_select(line_index[j][0], line_way[j][3:2]);
    assign victim_late[j] = victim_ready[j] && (victim_wait[j] >= victim_limit);
    assign victim_request[j] = victim_ready[j] && (victim_late[j] || !(|(memory & load_memories)));

    always_ff @(posedge clk) begin
      if (in_reset || !victim_ready[j] || victim_issue[j]) begin
        victim_wait[j] <= 4'd0;
      end else if (victim_wait[j] != 4'd15) begin
        victim_wait[j] <= victim_wait[j] + 4'd1;
      end
    end
  end

  l1d_find_first #(
    .WIDTH       (NUM_LINE_BUFFERS),
    .INDEX_WIDTH (3)
  ) u_victim_first (
    .request (victim_request),
    .found   (victim_found),
    .first   (victim_first),
    .index   (victim_line)
  );

  assign vic_valid = victim_found && !in_reset;
  assign vic_id = ID_WIDTH'(NUM_FILL_BUFFERS) + ID_WIDTH'(victim_line);
  assign vic_bank = line_index[victim_line][0];
  assign vic_set = line_index[victim_line][5:1];
  assign vic_way = line_way[victim_line];
  assign victim_issue = victim_first & {NUM_LINE_BUFFERS{vic_valid}};
  assign forced_victim = vic_valid && (|(victim_late & victim_first));

endmodule
