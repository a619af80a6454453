// Top of the L1 data array: port logic around eight column slices.

module gairdner_l1d
  import l1d_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // load pipe 0
  input  logic           ld0_valid,
  input  logic [39:0]    ld0_addr,
  input  logic [3:0]     ld0_size,
  input  logic           ld0_hit,
  input  logic [3:0]     ld0_way,
  input  logic           ld0_hit_next,
  input  logic [3:0]     ld0_way_next,
  input  logic [39:12]   ld0_ppn_next,
  output logic           ld0_data_valid,
  output logic [127:0]   ld0_data,

  // load pipe 1
  input  logic           ld1_valid,
  input  logic [39:0]    ld1_addr,
  input  logic [3:0]     ld1_size,
  input  logic           ld1_hit,
  input  logic [3:0]     ld1_way,
  input  logic           ld1_hit_next,
  input  logic [3:0]     ld1_way_next,
  input  logic [39:12]   ld1_ppn_next,
  output logic           ld1_data_valid,
  output logic [127:0]   ld1_data,

  // load pipe 2
  input  logic           ld2_valid,
  input  logic [39:0]    ld2_addr,
  input  logic [3:0]     ld2_size,
  input  logic           ld2_hit,
  input  logic [3:0]     ld2_way,
  input  logic           ld2_hit_next,
  input  logic [3:0]     ld2_way_next,
  input  logic [39:12]   ld2_ppn_next,
  output logic           ld2_data_valid,
  output logic [127:0]   ld2_data,

  // stores
  input  logic           st_valid,
  output logic           st_ready,
  input  logic [39:5]    st_addr,
  input  logic           st_hit,
  input  logic [3:0]     st_way,
  input  logic [31:0]    st_mask,
  input  logic [255:0]   st_data,

  // miss queue
  input  logic           mq_valid,
  output logic           mq_ready,
  input  logic [39:6]    mq_addr,
  input  logic [3:0]     mq_way,
  input  logic           mq_stream,
  input  logic           mq_castout,
  input  logic [39:6]    mq_victim_addr,
  output logic [4:0]     mq_id,
  output logic [4:0]     mq_line_id,
  output logic           mq_done_valid,
  output logic [4:0]     mq_done_id,
  input  logic           mq_drop_valid,
  output logic           mq_drop_ready,
  input  logic [39:6]    mq_drop_addr,

  // fills
  input  logic           fill_valid,
  input  logic [4:0]     fill_id,
  input  logic           fill_beat,
  input  logic [255:0]   fill_data,
  output logic           fill_credit,

  // evictions
  output logic           ev_valid,
  input  logic           ev_ready,
  output logic [39:6]    ev_addr,
  output logic           ev_beat,
  output logic [255:0]   ev_data,

  // registers
  input  logic           reg_req,
  output logic           reg_ack,
  input  logic           reg_we,
  input  logic [3:0]     reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic [31:0]    reg_rdata,

  // scan
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [75:0]    scan_in,  // chains 64 to 75 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [75:0]    scan_out
);

  localparam int F = NUM_FILL_BUFFERS;
  localparam int L = NUM_LINE_BUFFERS;

  // RESET
  logic rst_n_stage2;

  l1d_reset_pipe u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_stage2 (rst_n_stage2)
  );

  // REGISTERS
  logic [2:0] load_enable;
  logic [3:0] victim_bound;
  logic [3:0] install_bound;
  logic       alloc_conflict;
  logic       store_drop;
  logic       fill_drop;
  logic       stream_castout;
  logic       forced_install;
  logic       forced_victim;

  logic [NUM_BUFFERS-1:0] buffer_busy;

  l1d_reg_port u_reg (
    .clk            (clk),
    .rst_n_stage2   (rst_n_stage2),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .alloc_conflict (alloc_conflict),
    .store_drop     (store_drop),
    .fill_drop      (fill_drop),
    .stream_castout (stream_castout),
    .forced_install (forced_install),
    .forced_victim  (forced_victim),
    .buffer_busy    (buffer_busy),
    .load_enable    (load_enable),
    .victim_bound   (victim_bound),
    .install_bound  (install_bound)
  );

  // BUFFER TABLE
  logic                      alloc_valid;
  logic [39:6]               alloc_addr;
  logic [3:0]                alloc_way;
  logic                      alloc_stream;
  logic                      alloc_castout;
  logic [39:6]               alloc_victim_addr;
  logic [ID_WIDTH-1:0]       alloc_fill_id;
  logic [ID_WIDTH-1:0]       alloc_line_id;
  logic                      drop_valid;
  logic [39:6]               drop_addr;

  logic [NUM_BUFFERS-1:0][1:0]  beat_arrived;
  logic [F-1:0]                 install_issue;
  logic [L-1:0]                 victim_issue;
  logic [L-1:0]                 evict_done;
  logic [NUM_BUFFERS-1:0]       done_grant;

  logic [NUM_BUFFERS-1:0]       buffer_match;
  logic [F-1:0]                 store_match;
  logic [NUM_BUFFERS-1:0][39:6] buffer_line;
  logic [NUM_BUFFERS-1:0][5:0]  buffer_index;
  logic [NUM_BUFFERS-1:0][3:0]  buffer_way;
  logic [NUM_BUFFERS-1:0][1:0]  buffer_await;
  logic [NUM_BUFFERS-1:0]       buffer_dropped;
  logic [F-1:0]                 buffer_installed;
  logic [F-1:0]                 install_ready;
  logic [L-1:0]                 victim_ready;
  logic [NUM_BUFFERS-1:0]       done_pending;
  logic [NUM_BUFFERS-1:0]       buffer_free;
  logic [L-1:0]                 line_reusable;

  l1d_buffer_table u_table (
    .clk               (clk),
    .rst_n_stage2      (rst_n_stage2),
    .alloc_valid       (alloc_valid),
    .alloc_addr        (alloc_addr),
    .alloc_way         (alloc_way),
    .alloc_stream      (alloc_stream),
    .alloc_castout     (alloc_castout),
    .alloc_victim_addr (alloc_victim_addr),
    .alloc_fill_id     (alloc_fill_id),
    .alloc_line_id     (alloc_line_id),
    .drop_valid        (drop_valid),
    .drop_addr         (drop_addr),
    .beat_arrived      (beat_arrived),
    .install_issue     (install_issue),
    .victim_issue      (victim_issue),
    .evict_done        (evict_done),
    .done_grant        (done_grant),
    .buffer_busy       (buffer_busy),
    .buffer_match      (buffer_match),
    .store_match       (store_match),
    .buffer_line       (buffer_line),
    .buffer_index      (buffer_index),
    .buffer_way        (buffer_way),
    .buffer_await      (buffer_await),
    .buffer_dropped    (buffer_dropped),
    .buffer_installed  (buffer_installed),
    .install_ready     (install_ready),
    .victim_ready      (victim_ready),
    .done_pending      (done_pending),
    .buffer_free       (buffer_free),
    .line_reusable     (line_reusable),
    .alloc_conflict    (alloc_conflict),
    .stream_castout    (stream_castout)
  );

  // MISS QUEUE PORT
  l1d_mq_port u_mq (
    .clk               (clk),
    .rst_n_stage2      (rst_n_stage2),
    .mq_valid          (mq_valid),
    .mq_ready          (mq_ready),
    .mq_addr           (mq_addr),
    .mq_way            (mq_way),
    .mq_stream         (mq_stream),
    .mq_castout        (mq_castout),
    .mq_victim_addr    (mq_victim_addr),
    .mq_id             (mq_id),
    .mq_line_id        (mq_line_id),
    .mq_done_valid     (mq_done_valid),
    .mq_done_id        (mq_done_id),
    .mq_drop_valid     (mq_drop_valid),
    .mq_drop_ready     (mq_drop_ready),
    .mq_drop_addr      (mq_drop_addr),
    .buffer_free       (buffer_free),
    .line_reusable     (line_reusable),
    .done_pending      (done_pending),
    .done_grant        (done_grant),
    .alloc_valid       (alloc_valid),
    .alloc_addr        (alloc_addr),
    .alloc_way         (alloc_way),
    .alloc_stream      (alloc_stream),
    .alloc_castout     (alloc_castout),
    .alloc_victim_addr (alloc_victim_addr),
    .alloc_fill_id     (alloc_fill_id),
    .alloc_line_id     (alloc_line_id),
    .drop_valid        (drop_valid),
    .drop_addr         (drop_addr)
  );

  // FILL CHECK
  logic fill_write;

  l1d_fill_check u_fill (
    .clk            (clk),
    .rst_n_stage2   (rst_n_stage2),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_beat      (fill_beat),
    .fill_credit    (fill_credit),
    .buffer_await   (buffer_await),
    .buffer_dropped (buffer_dropped),
    .beat_arrived   (beat_arrived),
    .fill_write     (fill_write),
    .fill_drop      (fill_drop)
  );

  // LOAD REQUESTS
  logic [2:0]                       req_valid;
  logic [2:0][OFFSET_WIDTH-1:0]     req_offset;
  logic [2:0][SIZE_WIDTH-1:0]       req_size;
  logic [2:0]                       req_bank;
  logic [2:0][SET_WIDTH-1:0]        req_set_a;
  logic [2:0][WAY_WIDTH-1:0]        req_way_a;
  logic [2:0]                       req_hit_a;
  logic [2:0][SET_WIDTH-1:0]        req_set_b;
  logic [2:0][WAY_WIDTH-1:0]        req_way_b;
  logic [2:0]                       req_hit_b;
  logic [2:0]                       hit_valid_a;
  logic [2:0][ID_WIDTH-1:0]         hit_id_a;
  logic [2:0]                       hit_valid_b;
  logic [2:0][ID_WIDTH-1:0]         hit_id_b;
  logic [2:0][NUM_MEMORIES-1:0]     load_memories;
  logic [2:0]                       align_valid;
  logic [2:0][3:0]                  align_offset;

  l1d_load_request u_load0 (
    .clk          (clk),
    .rst_n_stage2 (rst_n_stage2),
    .enable       (load_enable[0]),
    .ld_valid     (ld0_valid),
    .ld_addr      (ld0_addr),
    .ld_size      (ld0_size),
    .ld_hit       (ld0_hit),
    .ld_way       (ld0_way),
    .ld_hit_next  (ld0_hit_next),
    .ld_way_next  (ld0_way_next),
    .ld_ppn_next  (ld0_ppn_next),
    .buffer_line  (buffer_line),
    .buffer_match (buffer_match),
    .req_valid    (req_valid[0]),
    .req_offset   (req_offset[0]),
    .req_size     (req_size[0]),
    .req_bank     (req_bank[0]),
    .req_set_a    (req_set_a[0]),
    .req_way_a    (req_way_a[0]),
    .req_hit_a    (req_hit_a[0]),
    .req_set_b    (req_set_b[0]),
    .req_way_b    (req_way_b[0]),
    .req_hit_b    (req_hit_b[0]),
    .hit_valid_a  (hit_valid_a[0]),
    .hit_id_a     (hit_id_a[0]),
    .hit_valid_b  (hit_valid_b[0]),
    .hit_id_b     (hit_id_b[0]),
    .memories     (load_memories[0]),
    .align_valid  (align_valid[0]),
    .align_offset (align_offset[0])
  );

  l1d_load_request u_load1 (
    .clk          (clk),
    .rst_n_stage2 (rst_n_stage2),
    .enable       (load_enable[1]),
    .ld_valid     (ld1_valid),
    .ld_addr      (ld1_addr),
    .ld_size      (ld1_size),
    .ld_hit       (ld1_hit),
    .ld_way       (ld1_way),
    .ld_hit_next  (ld1_hit_next),
    .ld_way_next  (ld1_way_next),
    .ld_ppn_next  (ld1_ppn_next),
    .buffer_line  (buffer_line),
    .buffer_match (buffer_match),
    .req_valid    (req_valid[1]),
    .req_offset   (req_offset[1]),
    .req_size     (req_size[1]),
    .req_bank     (req_bank[1]),
    .req_set_a    (req_set_a[1]),
    .req_way_a    (req_way_a[1]),
    .req_hit_a    (req_hit_a[1]),
    .req_set_b    (req_set_b[1]),
    .req_way_b    (req_way_b[1]),
    .req_hit_b    (req_hit_b[1]),
    .hit_valid_a  (hit_valid_a[1]),
    .hit_id_a     (hit_id_a[1]),
    .hit_valid_b  (hit_valid_b[1]),
    .hit_id_b     (hit_id_b[1]),
    .memories     (load_memories[1]),
    .align_valid  (align_valid[1]),
    .align_offset (align_offset[1])
  );

  l1d_load_request u_load2 (
    .clk          (clk),
    .rst_n_stage2 (rst_n_stage2),
    .enable       (load_enable[2]),
    .ld_valid     (ld2_valid),
    .ld_addr      (ld2_addr),
    .ld_size      (ld2_size),
    .ld_hit       (ld2_hit),
    .ld_way       (ld2_way),
    .ld_hit_next  (ld2_hit_next),
    .ld_way_next  (ld2_way_next),
    .ld_ppn_next  (ld2_ppn_next),
    .buffer_line  (buffer_line),
    .buffer_match (buffer_match),
    .req_valid    (req_valid[2]),
    .req_offset   (req_offset[2]),
    .req_size     (req_size[2]),
    .req_bank     (req_bank[2]),
    .req_set_a    (req_set_a[2]),
    .req_way_a    (req_way_a[2]),
    .req_hit_a    (req_hit_a[2]),
    .req_set_b    (req_set_b[2]),
    .req_way_b    (req_way_b[2]),
    .req_hit_b    (req_hit_b[2]),
    .hit_valid_a  (hit_valid_a[2]),
    .hit_id_a     (hit_id_a[2]),
    .hit_valid_b  (hit_valid_b[2]),
    .hit_id_b     (hit_id_b[2]),
    .memories     (load_memories[2]),
    .align_valid  (align_valid[2]),
    .align_offset (align_offset[2])
  );

  // STORES
  logic                     hold_next;
  logic                     st_slice_valid;
  logic                     st_slice_half;
  logic                     st_slice_array;
  logic                     st_slice_bank;
  logic [SET_WIDTH-1:0]     st_slice_set;
  logic [WAY_WIDTH-1:0]     st_slice_way;
  logic                     st_slice_buffer;
  logic [ID_WIDTH-1:0]      st_slice_buffer_id;
  logic [3:0][7:0]          st_slice_mask;
  logic [3:0][63:0]         st_slice_data;
  logic [F-1:0]             store_line_match;
  logic [F-1:0]             store_line_match_previous;
  logic [NUM_MEMORIES-1:0]  store_hit_memory;

  l1d_store_route u_store (
    .clk                 (clk),
    .rst_n_stage2        (rst_n_stage2),
    .scan_en             (scan_en),
    .st_valid            (st_valid),
    .st_ready            (st_ready),
    .st_addr             (st_addr),
    .st_hit              (st_hit),
    .st_way              (st_way),
    .st_mask             (st_mask),
    .st_data             (st_data),
    .hold_next           (hold_next),
    .buffer_line         (buffer_line[F-1:0]),
    .buffer_match        (store_match),
    .buffer_installed    (buffer_installed),
    .buffer_way          (buffer_way[F-1:0]),
    .slice_valid         (st_slice_valid),
    .slice_half          (st_slice_half),
    .slice_array         (st_slice_array),
    .slice_bank          (st_slice_bank),
    .slice_set           (st_slice_set),
    .slice_way           (st_slice_way),
    .slice_buffer        (st_slice_buffer),
    .slice_buffer_id     (st_slice_buffer_id),
    .slice_mask          (st_slice_mask),
    .slice_data          (st_slice_data),
    .line_match          (store_line_match),
    .line_match_previous (store_line_match_previous),
    .hit_memory          (store_hit_memory),
    .store_drop          (store_drop)
  );

  // INSTALLS AND VICTIM READS
  logic                 inst_valid;
  logic [ID_WIDTH-1:0]  inst_id;
  logic                 inst_bank;
  logic [SET_WIDTH-1:0] inst_set;
  logic [WAY_WIDTH-1:0] inst_way;
  logic                 vic_valid;
  logic [ID_WIDTH-1:0]  vic_id;
  logic                 vic_bank;
  logic [SET_WIDTH-1:0] vic_set;
  logic [WAY_WIDTH-1:0] vic_way;
  logic [2:0]           victim_line;

  l1d_array_sched u_sched (
    .clk                  (clk),
    .rst_n_stage2         (rst_n_stage2),
    .install_bound        (install_bound),
    .victim_bound         (victim_bound),
    .install_ready        (install_ready),
    .installed            (buffer_installed),
    .fill_index           (buffer_index[F-1:0]),
    .fill_way             (buffer_way[F-1:0]),
    .store_match          (store_line_match),
    .store_match_previous (store_line_match_previous),
    .store_hit_memory     (store_hit_memory),
    .victim_ready         (victim_ready),
    .line_index           (buffer_index[F+L-1:F]),
    .line_way             (buffer_way[F+L-1:F]),
    .load_memories        (load_memories[0] | load_memories[1] | load_memories[2]),
    .inst_valid           (inst_valid),
    .inst_id              (inst_id),
    .inst_bank            (inst_bank),
    .inst_set             (inst_set),
    .inst_way             (inst_way),
    .vic_valid            (vic_valid),
    .vic_id               (vic_id),
    .vic_bank             (vic_bank),
    .vic_set              (vic_set),
    .vic_way              (vic_way),
    .install_issue        (install_issue),
    .victim_issue         (victim_issue),
    .victim_line          (victim_line),
    .hold_next            (hold_next),
    .forced_install       (forced_install),
    .forced_victim        (forced_victim)
  );

  // EVICTIONS
  logic [ID_WIDTH-1:0]         evr_id;
  logic [7:0][COLUMN_BITS-1:0] slice_ev_data;

  l1d_evict_port u_evict (
    .clk          (clk),
    .rst_n_stage2 (rst_n_stage2),
    .scan_en      (scan_en),
    .victim_valid (vic_valid),
    .victim_line  (victim_line),
    .line_address (buffer_line[F+L-1:F]),
    .evr_id       (evr_id),
    .column_data  (slice_ev_data),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_addr      (ev_addr),
    .ev_beat      (ev_beat),
    .ev_data      (ev_data),
    .evict_done   (evict_done)
  );

  // SLICES
  // West to east the slices stand in the order 0, 4, 2, 6, 1, 5, 3, 7, so
  // that the two slices of a 32-byte lane are neighbours and the even
  // columns lie west of the aligners, the odd ones east.
  logic [7:0][NUM_PORTS*COLUMN_BITS-1:0] col_data;
  logic [7:0][NUM_PORTS-1:0]             col_valid;

  l1d_slice u_slice0 (
    .clk              (clk),
    .rst_n            (rst_n_stage2),
    .slice_id         (3'd0),
    .req_valid        (req_valid),
    .req_offset       (req_offset),
    .req_size         (req_size),
    .req_bank         (req_bank),
    .req_set_a        (req_set_a),
    .req_way_a        (req_way_a),
    .req_hit_a        (req_hit_a),
    .req_set_b        (req_set_b),
    .req_way_b        (req_way_b),
    .req_hit_b        (req_hit_b),
    .hit_valid_a      (hit_valid_a),
    .hit_id_a         (hit_id_a),
    .hit_valid_b      (hit_valid_b),
    .hit_id_b         (hit_id_b),
    .st_valid         (st_slice_valid),
    .st_half          (st_slice_half),
    .st_array         (st_slice_array),
    .st_bank          (st_slice_bank),
    .st_set           (st_slice_set),
    .st_way           (st_slice_way),
    .st_buffer        (st_slice_buffer),
    .st_buffer_id     (st_slice_buffer_id),
    .st_mask          (st_slice_mask[0]),
    .st_data          (st_slice_data[0]),
    .inst_valid       (inst_valid),
    .inst_id          (inst_id),
    .inst_bank        (inst_bank),
    .inst_set         (inst_set),
    .inst_way         (inst_way),
    .vic_valid        (vic_valid),
    .vic_id           (vic_id),
    .vic_bank         (vic_bank),
    .vic_set          (vic_set),
    .vic_way          (vic_way),
    .alloc_valid      (alloc_valid && !alloc_stream),
    .alloc_id         (alloc_fill_id),
    .alloc_line_valid (alloc_valid && (alloc_stream || alloc_castout)),
    .alloc_line_id    (alloc_line_id),
    .evr_id           (evr_id),
    .fill_write       (fill_write),
    .col_data         (col_data[0]),
    .col_valid        (col_valid[0]),
    .fill_id          (fill_id),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data[63:0]),
    .ev_data          (slice_ev_data[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  l1d_slice u_slice4 (
    .clk              (clk),
    .rst_n            (rst_n_stage2),
    .slice_id         (3'd4),
    .req_valid        (req_valid),
    .req_offset       (req_offset),
    .req_size         (req_size),
    .req_bank         (req_bank),
    .req_set_a        (req_set_a),
    .req_way_a        (req_way_a),
    .req_hit_a        (req_hit_a),
    .req_set_b        (req_set_b),
    .req_way_b        (req_way_b),
    .req_hit_b        (req_hit_b),
    .hit_valid_a      (hit_valid_a),
    .hit_id_a         (hit_id_a),
    .hit_valid_b      (hit_valid_b),
    .hit_id_b         (hit_id_b),
    .st_valid         (st_slice_valid),
    .st_half          (st_slice_half),
    .st_array         (st_slice_array),
    .st_bank          (st_slice_bank),
    .st_set           (st_slice_set),
    .st_way           (st_slice_way),
    .st_buffer        (st_slice_buffer),
    .st_buffer_id     (st_slice_buffer_id),
    .st_mask          (st_slice_mask[0]),
    .st_data          (st_slice_data[0]),
    .inst_valid       (inst_valid),
    .inst_id          (inst_id),
    .inst_bank        (inst_bank),
    .inst_set         (inst_set),
    .inst_way         (inst_way),
    .vic_valid        (vic_valid),
    .vic_id           (vic_id),
    .vic_bank         (vic_bank),
    .vic_set          (vic_set),
    .vic_way          (vic_way),
    .alloc_valid      (alloc_valid && !alloc_stream),
    .alloc_id         (alloc_fill_id),
    .alloc_line_valid (alloc_valid && (alloc_stream || alloc_castout)),
    .alloc_line_id    (alloc_line_id),
    .evr_id           (evr_id),
    .fill_write       (fill_write),
    .col_data         (col_data[4]),
    .col_valid        (col_valid[4]),
    .fill_id          (fill_id),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data[63:0]),
    .ev_data          (slice_ev_data[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32])
  );

  l1d_slice u_slice1 (
    .clk              (clk),
    .rst_n            (rst_n_stage2),
    .slice_id         (3'd1),
    .req_valid        (req_valid),
    .req_offset       (req_offset),
    .req_size         (req_size),
    .req_bank         (req_bank),
    .req_set_a        (req_set_a),
    .req_way_a        (req_way_a),
    .req_hit_a        (req_hit_a),
    .req_set_b        (req_set_b),
    .req_way_b        (req_way_b),
    .req_hit_b        (req_hit_b),
    .hit_valid_a      (hit_valid_a),
    .hit_id_a         (hit_id_a),
    .hit_valid_b      (hit_valid_b),
    .hit_id_b         (hit_id_b),
    .st_valid         (st_slice_valid),
    .st_half          (st_slice_half),
    .st_array         (st_slice_array),
    .st_bank          (st_slice_bank),
    .st_set           (st_slice_set),
    .st_way           (st_slice_way),
    .st_buffer        (st_slice_buffer),
    .st_buffer_id     (st_slice_buffer_id),
    .st_mask          (st_slice_mask[1]),
    .st_data          (st_slice_data[1]),
    .inst_valid       (inst_valid),
    .inst_id          (inst_id),
    .inst_bank        (inst_bank),
    .inst_set         (inst_set),
    .inst_way         (inst_way),
    .vic_valid        (vic_valid),
    .vic_id           (vic_id),
    .vic_bank         (vic_bank),
    .vic_set          (vic_set),
    .vic_way          (vic_way),
    .alloc_valid      (alloc_valid && !alloc_stream),
    .alloc_id         (alloc_fill_id),
    .alloc_line_valid (alloc_valid && (alloc_stream || alloc_castout)),
    .alloc_line_id    (alloc_line_id),
    .evr_id           (evr_id),
    .fill_write       (fill_write),
    .col_data         (col_data[1]),
    .col_valid        (col_valid[1]),
    .fill_id          (fill_id),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data[127:64]),
    .ev_data          (slice_ev_data[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  l1d_slice u_slice5 (
    .clk              (clk),
    .rst_n            (rst_n_stage2),
    .slice_id         (3'd5),
    .req_valid        (req_valid),
    .req_offset       (req_offset),
    .req_size         (req_size),
    .req_bank         (req_bank),
    .req_set_a        (req_set_a),
    .req_way_a        (req_way_a),
    .req_hit_a        (req_hit_a),
    .req_set_b        (req_set_b),
    .req_way_b        (req_way_b),
    .req_hit_b        (req_hit_b),
    .hit_valid_a      (hit_valid_a),
    .hit_id_a         (hit_id_a),
    .hit_valid_b      (hit_valid_b),
    .hit_id_b         (hit_id_b),
    .st_valid         (st_slice_valid),
    .st_half          (st_slice_half),
    .st_array         (st_slice_array),
    .st_bank          (st_slice_bank),
    .st_set           (st_slice_set),
    .st_way           (st_slice_way),
    .st_buffer        (st_slice_buffer),
    .st_buffer_id     (st_slice_buffer_id),
    .st_mask          (st_slice_mask[1]),
    .st_data          (st_slice_data[1]),
    .inst_valid       (inst_valid),
    .inst_id          (inst_id),
    .inst_bank        (inst_bank),
    .inst_set         (inst_set),
    .inst_way         (inst_way),
    .vic_valid        (vic_valid),
    .vic_id           (vic_id),
    .vic_bank         (vic_bank),
    .vic_set          (vic_set),
    .vic_way          (vic_way),
    .alloc_valid      (alloc_valid && !alloc_stream),
    .alloc_id         (alloc_fill_id),
    .alloc_line_valid (alloc_valid && (alloc_stream || alloc_castout)),
    .alloc_line_id    (alloc_line_id),
    .evr_id           (evr_id),
    .fill_write       (fill_write),
    .col_data         (col_data[5]),
    .col_valid        (col_valid[5]),
    .fill_id          (fill_id),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data[127:64]),
    .ev_data          (slice_ev_data[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:40]),
    .scan_out         (scan_out[47:40])
  );

  l1d_slice u_slice2 (
    .clk              (clk),
    .rst_n            (rst_n_stage2),
    .slice_id         (3'd2),
    .req_valid        (req_valid),
    .req_offset       (req_offset),
    .req_size         (req_size),
    .req_bank         (req_bank),
    .req_set_a        (req_set_a),
    .req_way_a        (req_way_a),
    .req_hit_a        (req_hit_a),
    .req_set_b        (req_set_b),
    .req_way_b        (req_way_b),
    .req_hit_b        (req_hit_b),
    .hit_valid_a      (hit_valid_a),
    .hit_id_a         (hit_id_a),
    .hit_valid_b      (hit_valid_b),
    .hit_id_b         (hit_id_b),
    .st_valid         (st_slice_valid),
    .st_half          (st_slice_half),
    .st_array         (st_slice_array),
    .st_bank          (st_slice_bank),
    .st_set           (st_slice_set),
    .st_way           (st_slice_way),
    .st_buffer        (st_slice_buffer),
    .st_buffer_id     (st_slice_buffer_id),
    .st_mask          (st_slice_mask[2]),
    .st_data          (st_slice_data[2]),
    .inst_valid       (inst_valid),
    .inst_id          (inst_id),
    .inst_bank        (inst_bank),
    .inst_set         (inst_set),
    .inst_way         (inst_way),
    .vic_valid        (vic_valid),
    .vic_id           (vic_id),
    .vic_bank         (vic_bank),
    .vic_set          (vic_set),
    .vic_way          (vic_way),
    .alloc_valid      (alloc_valid && !alloc_stream),
    .alloc_id         (alloc_fill_id),
    .alloc_line_valid (alloc_valid && (alloc_stream || alloc_castout)),
    .alloc_line_id    (alloc_line_id),
    .evr_id           (evr_id),
    .fill_write       (fill_write),
    .col_data         (col_data[2]),
    .col_valid        (col_valid[2]),
    .fill_id          (fill_id),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data[191:128]),
    .ev_data          (slice_ev_data[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  l1d_slice u_slice6 (
    .clk              (clk),
    .rst_n            (rst_n_stage2),
    .slice_id         (3'd6),
    .req_valid        (req_valid),
    .req_offset       (req_offset),
    .req_size         (req_size),
    .req_bank         (req_bank),
    .req_set_a        (req_set_a),
    .req_way_a        (req_way_a),
    .req_hit_a        (req_hit_a),
    .req_set_b        (req_set_b),
    .req_way_b        (req_way_b),
    .req_hit_b        (req_hit_b),
    .hit_valid_a      (hit_valid_a),
    .hit_id_a         (hit_id_a),
    .hit_valid_b      (hit_valid_b),
    .hit_id_b         (hit_id_b),
    .st_valid         (st_slice_valid),
    .st_half          (st_slice_half),
    .st_array         (st_slice_array),
    .st_bank          (st_slice_bank),
    .st_set           (st_slice_set),
    .st_way           (st_slice_way),
    .st_buffer        (st_slice_buffer),
    .st_buffer_id     (st_slice_buffer_id),
    .st_mask          (st_slice_mask[2]),
    .st_data          (st_slice_data[2]),
    .inst_valid       (inst_valid),
    .inst_id          (inst_id),
    .inst_bank        (inst_bank),
    .inst_set         (inst_set),
    .inst_way         (inst_way),
    .vic_valid        (vic_valid),
    .vic_id           (vic_id),
    .vic_bank         (vic_bank),
    .vic_set          (vic_set),
    .vic_way          (vic_way),
    .alloc_valid      (alloc_valid && !alloc_stream),
    .alloc_id         (alloc_fill_id),
    .alloc_line_valid (alloc_valid && (alloc_stream || alloc_castout)),
    .alloc_line_id    (alloc_line_id),
    .evr_id           (evr_id),
    .fill_write       (fill_write),
    .col_data         (col_data[6]),
    .col_valid        (col_valid[6]),
    .fill_id          (fill_id),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data[191:128]),
    .ev_data          (slice_ev_data[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[55:48]),
    .scan_out         (scan_out[55:48])
  );

  l1d_slice u_slice3 (
    .clk              (clk),
    .rst_n            (rst_n_stage2),
    .slice_id         (3'd3),
    .req_valid        (req_valid),
    .req_offset       (req_offset),
    .req_size         (req_size),
    .req_bank         (req_bank),
    .req_set_a        (req_set_a),
    .req_way_a        (req_way_a),
    .req_hit_a        (req_hit_a),
    .req_set_b        (req_set_b),
    .req_way_b        (req_way_b),
    .req_hit_b        (req_hit_b),
    .hit_valid_a      (hit_valid_a),
    .hit_id_a         (hit_id_a),
    .hit_valid_b      (hit_valid_b),
    .hit_id_b         (hit_id_b),
    .st_valid         (st_slice_valid),
    .st_half          (st_slice_half),
    .st_array         (st_slice_array),
    .st_bank          (st_slice_bank),
    .st_set           (st_slice_set),
    .st_way           (st_slice_way),
    .st_buffer        (st_slice_buffer),
    .st_buffer_id     (st_slice_buffer_id),
    .st_mask          (st_slice_mask[3]),
    .st_data          (st_slice_data[3]),
    .inst_valid       (inst_valid),
    .inst_id          (inst_id),
    .inst_bank        (inst_bank),
    .inst_set         (inst_set),
    .inst_way         (inst_way),
    .vic_valid        (vic_valid),
    .vic_id           (vic_id),
    .vic_bank         (vic_bank),
    .vic_set          (vic_set),
    .vic_way          (vic_way),
    .alloc_valid      (alloc_valid && !alloc_stream),
    .alloc_id         (alloc_fill_id),
    .alloc_line_valid (alloc_valid && (alloc_stream || alloc_castout)),
    .alloc_line_id    (alloc_line_id),
    .evr_id           (evr_id),
    .fill_write       (fill_write),
    .col_data         (col_data[3]),
    .col_valid        (col_valid[3]),
    .fill_id          (fill_id),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data[255:192]),
    .ev_data          (slice_ev_data[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  l1d_slice u_slice7 (
    .clk              (clk),
    .rst_n            (rst_n_stage2),
    .slice_id         (3'd7),
    .req_valid        (req_valid),
    .req_offset       (req_offset),
    .req_size         (req_size),
    .req_bank         (req_bank),
    .req_set_a        (req_set_a),
    .req_way_a        (req_way_a),
    .req_hit_a        (req_hit_a),
    .req_set_b        (req_set_b),
    .req_way_b        (req_way_b),
    .req_hit_b        (req_hit_b),
    .hit_valid_a      (hit_valid_a),
    .hit_id_a         (hit_id_a),
    .hit_valid_b      (hit_valid_b),
    .hit_id_b         (hit_id_b),
    .st_valid         (st_slice_valid),
    .st_half          (st_slice_half),
    .st_array         (st_slice_array),
    .st_bank          (st_slice_bank),
    .st_set           (st_slice_set),
    .st_way           (st_slice_way),
    .st_buffer        (st_slice_buffer),
    .st_buffer_id     (st_slice_buffer_id),
    .st_mask          (st_slice_mask[3]),
    .st_data          (st_slice_data[3]),
    .inst_valid       (inst_valid),
    .inst_id          (inst_id),
    .inst_bank        (inst_bank),
    .inst_set         (inst_set),
    .inst_way         (inst_way),
    .vic_valid        (vic_valid),
    .vic_id           (vic_id),
    .vic_bank         (vic_bank),
    .vic_set          (vic_set),
    .vic_way          (vic_way),
    .alloc_valid      (alloc_valid && !alloc_stream),
    .alloc_id         (alloc_fill_id),
    .alloc_line_valid (alloc_valid && (alloc_stream || alloc_castout)),
    .alloc_line_id    (alloc_line_id),
    .evr_id           (evr_id),
    .fill_write       (fill_write),
    .col_data         (col_data[7]),
    .col_valid        (col_valid[7]),
    .fill_id          (fill_id),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data[255:192]),
    .ev_data          (slice_ev_data[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[63:56]),
    .scan_out         (scan_out[63:56])
  );

  assign scan_out[75:64] = '0;

  // ALIGNERS
  logic [2:0][7:0][COLUMN_BITS-1:0] port_column_data;
  logic [2:0][7:0]                  port_column_valid;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    for (genvar s = 0; s < 8; s++) begin : g_slice
      assign port_column_data[p][s] = col_data[s][COLUMN_BITS*p +: COLUMN_BITS];
      assign port_column_valid[p][s] = col_valid[s][p];
    end
  end

  l1d_aligner u_align0 (
    .clk          (clk),
    .rst_n_stage2 (rst_n_stage2),
    .scan_en      (scan_en),
    .load_valid   (align_valid[0]),
    .load_offset  (align_offset[0]),
    .column_data  (port_column_data[0]),
    .column_valid (port_column_valid[0]),
    .data_valid   (ld0_data_valid),
    .data         (ld0_data)
  );

  l1d_aligner u_align1 (
    .clk          (clk),
    .rst_n_stage2 (rst_n_stage2),
    .scan_en      (scan_en),
    .load_valid   (align_valid[1]),
    .load_offset  (align_offset[1]),
    .column_data  (port_column_data[1]),
    .column_valid (port_column_valid[1]),
    .data_valid   (ld1_data_valid),
    .data         (ld1_data)
  );

  l1d_aligner u_align2 (
    .clk          (clk),
    .rst_n_stage2 (rst_n_stage2),
    .scan_en      (scan_en),
    .load_valid   (align_valid[2]),
    .load_offset  (align_offset[2]),
    .column_data  (port_column_data[2]),
    .column_valid (port_column_valid[2]),
    .data_valid   (ld2_data_valid),
    .data         (ld2_data)
  );

endmodule
