// One 8-byte column of the array, the buffers and the load select.

module l1d_slice
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,

  input  logic [2:0]   req_valid,
  input  logic [17:0]  req_offset,
  input  logic [11:0]  req_size,
  input  logic [2:0]   req_bank,
  input  logic [14:0]  req_set_a,
  input  logic [11:0]  req_way_a,
  input  logic [2:0]   req_hit_a,
  input  logic [14:0]  req_set_b,
  input  logic [11:0]  req_way_b,
  input  logic [2:0]   req_hit_b,
  input  logic [2:0]   hit_valid_a,
  input  logic [14:0]  hit_id_a,
  input  logic [2:0]   hit_valid_b,
  input  logic [14:0]  hit_id_b,

  input  logic         st_valid,
  input  logic         st_half,
  input  logic         st_array,
  input  logic         st_bank,
  input  logic [4:0]   st_set,
  input  logic [3:0]   st_way,
  input  logic         st_buffer,
  input  logic [4:0]   st_buffer_id,
  input  logic [7:0]   st_mask,
  input  logic [63:0]  st_data,

  input  logic         inst_valid,
  input  logic [4:0]   inst_id,
  input  logic         inst_bank,
  input  logic [4:0]   inst_set,
  input  logic [3:0]   inst_way,

  input  logic         vic_valid,
  input  logic [4:0]   vic_id,
  input  logic         vic_bank,
  input  logic [4:0]   vic_set,
  input  logic [3:0]   vic_way,

  input  logic         alloc_valid,
  input  logic [4:0]   alloc_id,
  input  logic         alloc_line_valid,
  input  logic [4:0]   alloc_line_id,

  input  logic [4:0]   evr_id,
  input  logic         fill_write,

  output logic [191:0] col_data,
  output logic [2:0]   col_valid,

  input  logic [4:0]   fill_id,
  input  logic         fill_beat,
  input  logic [63:0]  fill_data,
  output logic [63:0]  ev_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,  // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // BOUNDARY REGISTERS
  logic         rst_n_q;  // third stage of the reset pipeline
  logic [2:0]   slice_id_q;

  logic [2:0]   req_valid_q;
  logic [17:0]  req_offset_q;
  logic [11:0]  req_size_q;
  logic [2:0]   req_bank_q;
  logic [14:0]  req_set_a_q;
  logic [11:0]  req_way_a_q;
  logic [2:0]   req_hit_a_q;
  logic [14:0]  req_set_b_q;
  logic [11:0]  req_way_b_q;
  logic [2:0]   req_hit_b_q;
  logic [2:0]   hit_valid_a_q;
  logic [14:0]  hit_id_a_q;
  logic [2:0]   hit_valid_b_q;
  logic [14:0]  hit_id_b_q;

  logic         st_valid_q;
  logic         st_half_q;
  logic         st_array_q;
  logic         st_bank_q;
  logic [4:0]   st_set_q;
  logic [3:0]   st_way_q;
  logic         st_buffer_q;
  logic [4:0]   st_buffer_id_q;
  logic [7:0]   st_mask_q;
  logic [63:0]  st_data_q;

  logic         inst_valid_q;
  logic [4:0]   inst_id_q;
  logic         inst_bank_q;
  logic [4:0]   inst_set_q;
  logic [3:0]   inst_way_q;

  logic         vic_valid_q;
  logic [4:0]   vic_id_q;
  logic         vic_bank_q;
  logic [4:0]   vic_set_q;
  logic [3:0]   vic_way_q;

  logic         alloc_valid_q;
  logic [4:0]   alloc_id_q;
  logic         alloc_line_valid_q;
  logic [4:0]   alloc_line_id_q;

  logic [4:0]   evr_id_q;

  logic [4:0]   fill_id_q;
  logic         fill_beat_q;
  logic [63:0]  fill_data_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      req_valid_q <= '0;
      hit_valid_a_q <= '0;
      hit_valid_b_q <= '0;
      st_valid_q <= 1'b0;
      inst_valid_q <= 1'b0;
      vic_valid_q <= 1'b0;
      alloc_valid_q <= 1'b0;
      alloc_line_valid_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      hit_valid_a_q <= hit_valid_a;
      hit_valid_b_q <= hit_valid_b;
      st_valid_q <= st_valid;
      inst_valid_q <= inst_valid;
      vic_valid_q <= vic_valid;
      alloc_valid_q <= alloc_valid;
      alloc_line_valid_q <= alloc_line_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
    req_offset_q <= req_offset;
    req_size_q <= req_size;
    req_bank_q <= req_bank;
    req_set_a_q <= req_set_a;
    req_way_a_q <= req_way_a;
    req_hit_a_q <= req_hit_a;
    req_set_b_q <= req_set_b;
    req_way_b_q <= req_way_b;
    req_hit_b_q <= req_hit_b;
    hit_id_a_q <= hit_id_a;
    hit_id_b_q <= hit_id_b;
    st_half_q <= st_half;
    st_array_q <= st_array;
    st_bank_q <= st_bank;
    st_set_q <= st_set;
    st_way_q <= st_way;
    st_buffer_q <= st_buffer;
    st_buffer_id_q <= st_buffer_id;
    st_mask_q <= st_mask;
    st_data_q <= st_data;
    inst_id_q <= inst_id;
    inst_bank_q <= inst_bank;
    inst_set_q <= inst_set;
    inst_way_q <= inst_way;
    vic_id_q <= vic_id;
    vic_bank_q <= vic_bank;
    vic_set_q <= vic_set;
    vic_way_q <= vic_way;
    alloc_id_q <= alloc_id;
    alloc_line_id_q <= alloc_line_id;
    evr_id_q <= evr_id;
    fill_id_q <= fill_id;
    fill_beat_q <= fill_beat;
    fill_data_q <= fill_data;
  end

  // LOAD PORTS
  logic [NUM_PORTS-1:0][NUM_MEMORIES-1:0]   port_claim;
  logic [NUM_PORTS-1:0][ROW_WIDTH-1:0]      port_row;
  logic [NUM_PORTS-1:0]                     port_lose;
  logic [NUM_BUFFERS-1:0][COLUMN_BITS-1:0]  entry_data;
  logic [NUM_BUFFERS-1:0][COLUMN_BYTES-1:0] entry_valid;
  logic [NUM_MEMORIES-1:0][COLUMN_BITS-1:0] read_data;
  logic                                     fill_here;

  assign fill_here = fill_beat_q == slice_id_q[2];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_load
    l1d_slice_load u_load (
      .clk          (clk),
      .reset_n      (rst_n_q),
      .column       (slice_id_q),
      .valid        (req_valid_q[p]),
      .offset       (req_offset_q[OFFSET_WIDTH*p +: OFFSET_WIDTH]),
      .size         (req_size_q[SIZE_WIDTH*p +: SIZE_WIDTH]),
      .bank         (req_bank_q[p]),
      .set_a        (req_set_a_q[SET_WIDTH*p +: SET_WIDTH]),
      .way_a        (req_way_a_q[WAY_WIDTH*p +: WAY_WIDTH]),
      .hit_a        (req_hit_a_q[p]),
      .set_b        (req_set_b_q[SET_WIDTH*p +: SET_WIDTH]),
      .way_b        (req_way_b_q[WAY_WIDTH*p +: WAY_WIDTH]),
      .hit_b        (req_hit_b_q[p]),
      .claim        (port_claim[p]),
      .row          (port_row[p]),
      .lose         (port_lose[p]),
      .buffer_hit_a (hit_valid_a_q[p]),
      .buffer_id_a  (hit_id_a_q[ID_WIDTH*p +: ID_WIDTH]),
      .buffer_hit_b (hit_valid_b_q[p]),
      .buffer_id_b  (hit_id_b_q[ID_WIDTH*p +: ID_WIDTH]),
      .entry_data   (entry_data),
      .entry_valid  (entry_valid),
      .fill_here    (fill_here),
      .fill_id      (fill_id_q),
      .fill_data    (fill_data_q),
      .fill_write   (fill_write),
      .read_data    (read_data),
      .col_data     (col_data[COLUMN_BITS*p +: COLUMN_BITS]),
      .col_valid    (col_valid[p])
    );
  end

  // READ PORT SELECTION
  // A victim read takes the port first, then the lowest port that claims the
  // memory. A port whose row differs from the one read loses.
  logic [NUM_MEMORIES-1:0]                victim_claim;
  logic [ROW_WIDTH-1:0]                   victim_row;
  logic [NUM_MEMORIES-1:0]                read_enable;
  logic [NUM_MEMORIES-1:0][ROW_WIDTH-1:0] read_row;

  assign victim_claim = memory_select(vic_bank_q, vic_way_q[3:2]) & {NUM_MEMORIES{vic_valid_q}};
  assign victim_row = memory_row(vic_set_q, vic_way_q[1:0]);

  always_comb begin
    for (int m = 0; m < NUM_MEMORIES; m++) begin
      read_enable[m] = victim_claim[m];
      read_row[m] = victim_row;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_claim[p][m] && !read_enable[m]) begin
          read_row[m] = port_row[p];
        end
        read_enable[m] = read_enable[m] || port_claim[p][m];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_lose[p] = 1'b0;
      for (int m = 0; m < NUM_MEMORIES; m++) begin
        if (port_claim[p][m] && read_row[m] != port_row[p]) begin
          port_lose[p] = 1'b1;
        end
      end
    end
  end

  // WRITE PORT
  // Installs and stores never meet in one memory, but they can write two
  // different memories in the same slot.
  logic                                     store_here;
  logic [NUM_MEMORIES-1:0]                  store_memory;
  logic [NUM_MEMORIES-1:0]                  install_memory;
  logic [COLUMN_BITS-1:0]                   store_mask;
  logic [COLUMN_BITS-1:0]                   install_data;
  logic [NUM_MEMORIES-1:0]                  write_enable;
  logic [NUM_MEMORIES-1:0][ROW_WIDTH-1:0]   write_row;
  logic [NUM_MEMORIES-1:0][COLUMN_BITS-1:0] write_data;
  logic [NUM_MEMORIES-1:0][COLUMN_BITS-1:0] write_mask;

  assign store_here = st_valid_q && (st_half_q == slice_id_q[2]);
  assign store_memory = memory_select(st_bank_q, st_way_q[3:2]) & {NUM_MEMORIES{store_here && st_array_q}};
  assign install_memory = memory_select(inst_bank_q, inst_way_q[3:2]) & {NUM_MEMORIES{inst_valid_q}};

  always_comb begin
    for (int k = 0; k < COLUMN_BYTES; k++) begin
      store_mask[8*k +: 8] = {8{st_mask_q[k]}};
    end
  end

  always_comb begin
    install_data = '0;
    for (int e = 0; e < NUM_BUFFERS; e++) begin
      if (inst_id_q == ID_WIDTH'(e)) begin
        install_data = install_data | entry_data[e];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < NUM_MEMORIES; m++) begin
      write_enable[m] = install_memory[m] || store_memory[m];
      write_row[m] = install_memory[m] ? memory_row(inst_set_q, inst_way_q[1:0]) : memory_row(st_set_q, st_way_q[1:0]);
      write_data[m] = install_memory[m] ? install_data : st_data_q;
      write_mask[m] = install_memory[m] ? '1 : store_mask;
    end
  end

  // MEMORIES
  // Bank 0 is the west column of macros, bank 1 the east one.
  l1d_sram u_sram_b0_g0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_row     (read_row[0]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_row    (write_row[0]),
    .write_data   (write_data[0]),
    .write_mask   (write_mask[0])
  );

  l1d_sram u_sram_b0_g1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_row     (read_row[1]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_row    (write_row[1]),
    .write_data   (write_data[1]),
    .write_mask   (write_mask[1])
  );

  l1d_sram u_sram_b0_g2 (
    .clk          (clk),
    .read_enable  (read_enable[2]),
    .read_row     (read_row[2]),
    .read_data    (read_data[2]),
    .write_enable (write_enable[2]),
    .write_row    (write_row[2]),
    .write_data   (write_data[2]),
    .write_mask   (write_mask[2])
  );

  l1d_sram u_sram_b1_g0 (
    .clk          (clk),
    .read_enable  (read_enable[3]),
    .read_row     (read_row[3]),
    .read_data    (read_data[3]),
    .write_enable (write_enable[3]),
    .write_row    (write_row[3]),
    .write_data   (write_data[3]),
    .write_mask   (write_mask[3])
  );

  l1d_sram u_sram_b1_g1 (
    .clk          (clk),
    .read_enable  (read_enable[4]),
    .read_row     (read_row[4]),
    .read_data    (read_data[4]),
    .write_enable (write_enable[4]),
    .write_row    (write_row[4]),
    .write_data   (write_data[4]),
    .write_mask   (write_mask[4])
  );

  l1d_sram u_sram_b1_g2 (
    .clk          (clk),
    .read_enable  (read_enable[5]),
    .read_row     (read_row[5]),
    .read_data    (read_data[5]),
    .write_enable (write_enable[5]),
    .write_row    (write_row[5]),
    .write_data   (write_data[5]),
    .write_mask   (write_mask[5])
  );

  // STORE MERGE STAGE
  logic              merge_next;
  logic              merge_clk;
  logic              st_merge_q2;
  logic [4:0]        st_buffer_id_q2;
  logic [7:0]        st_mask_q2;
  logic [63:0]       st_data_q2;

  assign merge_next = store_here && st_buffer_q;

  l1d_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_next),
    .test_enable (scan_en),
    .gclk        (merge_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      st_merge_q2 <= 1'b0;
    end else begin
      st_merge_q2 <= merge_next;
    end
  end

  always_ff @(posedge merge_clk) begin
    st_buffer_id_q2 <= st_buffer_id_q;
    st_mask_q2 <= st_mask_q;
    st_data_q2 <= st_data_q;
  end

  // VICTIM STAGE
  logic                          vic_valid_q2;
  logic [4:0]                    vic_id_q2;
  logic [NUM_MEMORIES-1:0]       vic_memory_q2;
  logic [COLUMN_BITS-1:0]        victim_data;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      vic_valid_q2 <= 1'b0;
    end else begin
      vic_valid_q2 <= vic_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    vic_id_q2 <= vic_id_q;
    vic_memory_q2 <= victim_claim;
  end

  always_comb begin
    victim_data = '0;
    for (int m = 0; m < NUM_MEMORIES; m++) begin
      victim_data = victim_data | ({COLUMN_BITS{vic_memory_q2[m]}} & read_data[m]);
    end
  end

  // BUFFERS
  // Stores merge only into fill buffers, victims go only to line buffers.
  logic [NUM_BUFFERS-1:0] entry_clear;
  logic [NUM_BUFFERS-1:0] entry_merge;
  logic [NUM_BUFFERS-1:0] entry_victim;
  logic [NUM_BUFFERS-1:0] entry_fill;

  always_comb begin
    for (int e = 0; e < NUM_BUFFERS; e++) begin
      entry_fill[e] = fill_here && (fill_id_q == ID_WIDTH'(e));
      if (e < NUM_FILL_BUFFERS) begin
        entry_clear[e] = alloc_valid_q && (alloc_id_q == ID_WIDTH'(e));
        entry_merge[e] = st_merge_q2 && (st_buffer_id_q2 == ID_WIDTH'(e));
        entry_victim[e] = 1'b0;
      end else begin
        entry_clear[e] = alloc_line_valid_q && (alloc_line_id_q == ID_WIDTH'(e));
        entry_merge[e] = 1'b0;
        entry_victim[e] = vic_valid_q2 && (vic_id_q2 == ID_WIDTH'(e));
      end
    end
  end

  for (genvar e = 0; e < NUM_BUFFERS; e++) begin : g_entry
    l1d_slice_entry u_entry (
      .clk         (clk),
      .scan_en     (scan_en),
      .clear       (entry_clear[e]),
      .merge       (entry_merge[e]),
      .merge_mask  (st_mask_q2),
      .merge_data  (st_data_q2),
      .victim      (entry_victim[e]),
      .victim_data (victim_data),
      .fill_match  (entry_fill[e]),
      .fill_write  (fill_write),
      .fill_data   (fill_data_q),
      .data        (entry_data[e]),
      .valid       (entry_valid[e])
    );
  end

  // EVICTION READOUT
  always_comb begin
    ev_data = '0;
    for (int j = 0; j < NUM_LINE_BUFFERS; j++) begin
      if (evr_id_q == ID_WIDTH'(NUM_FILL_BUFFERS + j)) begin
        ev_data = ev_data | entry_data[NUM_FILL_BUFFERS + j];
      end
    end
  end

  // SCAN
  assign scan_out = '0;

endmodule
