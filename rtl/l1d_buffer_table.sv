// Buffer table: allocation, drops and the state of every buffer.

module l1d_buffer_table
  import l1d_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n_stage2,

  // accepted allocation
  input  logic                                   alloc_valid,
  input  logic [39:6]                            alloc_addr,
  input  logic [3:0]                             alloc_way,
  input  logic                                   alloc_stream,
  input  logic                                   alloc_castout,
  input  logic [39:6]                            alloc_victim_addr,
  input  logic [ID_WIDTH-1:0]                    alloc_fill_id,
  input  logic [ID_WIDTH-1:0]                    alloc_line_id,

  // accepted drop
  input  logic                                   drop_valid,
  input  logic [39:6]                            drop_addr,

  // events
  input  logic [NUM_BUFFERS-1:0][1:0]            beat_arrived,
  input  logic [NUM_FILL_BUFFERS-1:0]            install_issue,
  input  logic [NUM_LINE_BUFFERS-1:0]            victim_issue,
  input  logic [NUM_LINE_BUFFERS-1:0]            evict_done,
  input  logic [NUM_BUFFERS-1:0]                 done_grant,

  // state
  output logic [NUM_BUFFERS-1:0]                 buffer_busy,
  output logic [NUM_BUFFERS-1:0]                 buffer_match,
  output logic [NUM_FILL_BUFFERS-1:0]            store_match,
  output logic [NUM_BUFFERS-1:0][39:6]           buffer_line,
  output logic [NUM_BUFFERS-1:0][5:0]            buffer_index,
  output logic [NUM_BUFFERS-1:0][3:0]            buffer_way,
  output logic [NUM_BUFFERS-1:0][1:0]            buffer_await,
  output logic [NUM_BUFFERS-1:0]                 buffer_dropped,
  output logic [NUM_FILL_BUFFERS-1:0]            buffer_installed,
  output logic [NUM_FILL_BUFFERS-1:0]            install_ready,
  output logic [NUM_LINE_BUFFERS-1:0]            victim_ready,
  output logic [NUM_BUFFERS-1:0]                 done_pending,
  output logic [NUM_BUFFERS-1:0]                 buffer_free,
  output logic [NUM_LINE_BUFFERS-1:0]            line_reusable,

  // status
  output logic                                   alloc_conflict,
  output logic                                   stream_castout
);

  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n_stage2;
  end

  // REQUEST DECODE
  // A stream request that also asks for a castout is taken as a stream.
  logic                   fill_request;
  logic                   line_request;
  logic                   castout_request;
  logic                   same_cycle_drop;
  logic [2:0]             partner;
  logic [NUM_BUFFERS-1:0] alloc;

  assign fill_request = alloc_valid && !alloc_stream;
  assign line_request = alloc_valid && (alloc_stream || alloc_castout);
  assign castout_request = alloc_castout && !alloc_stream;
  assign same_cycle_drop = drop_valid && (drop_addr == alloc_addr);
  assign partner = 3'(alloc_line_id - ID_WIDTH'(NUM_FILL_BUFFERS));

  for (genvar e = 0; e < NUM_BUFFERS; e++) begin : g_alloc
    if (e < NUM_FILL_BUFFERS) begin : g_fill
      assign alloc[e] = fill_request && (alloc_fill_id == ID_WIDTH'(e));
    end else begin : g_line
      assign alloc[e] = line_request && (alloc_line_id == ID_WIDTH'(e));
    end
  end

  assign stream_castout = alloc_valid && alloc_stream && alloc_castout;

  // ADDRESS MATCH
  // Both the allocation and the drop see the table as it was before this
  // cycle's allocation. A buffer written now takes its allocation first.
  logic [NUM_BUFFERS-1:0] fill_role;
  logic [NUM_BUFFERS-1:0] stream_role;
  logic [NUM_BUFFERS-1:0] castout_role;
  logic [NUM_BUFFERS-1:0] alloc_hit;
  logic [NUM_BUFFERS-1:0] drop_hit;
  logic [NUM_BUFFERS-1:0] drop;

  for (genvar e = 0; e < NUM_BUFFERS; e++) begin : g_match
    assign alloc_hit[e] = alloc_valid && buffer_match[e] && (buffer_line[e] == alloc_addr);
    assign drop_hit[e] = drop_valid && buffer_match[e] && (buffer_line[e] == drop_addr);
    assign drop[e] = (drop_hit[e] && (fill_role[e] || stream_role[e])) || (alloc_hit[e] && stream_role[e]);
  end

  assign alloc_conflict = |(alloc_hit & (fill_role | castout_role));

  // ENTRIES
  for (genvar e = 0; e < NUM_BUFFERS; e++) begin : g_entry
    localparam bit LINE_BUFFER = e >= NUM_FILL_BUFFERS;

    logic       entry_install;
    logic       entry_evict_done;
    /* verilator lint_off UNUSEDSIGNAL */
    logic       entry_installed;
    logic       entry_install_ready;
    logic       entry_victim_ready;
    logic       entry_reusable;
    /* verilator lint_on UNUSEDSIGNAL */

    if (LINE_BUFFER) begin : g_line
      assign entry_install = 1'b0;
      assign entry_evict_done = evict_done[e - NUM_FILL_BUFFERS];
    end else begin : g_fill
      assign entry_install = install_issue[e];
      assign entry_evict_done = 1'b0;
    end

    l1d_buffer_entry #(
      .LINE_BUFFER (LINE_BUFFER),
      .LINE_INDEX  (LINE_BUFFER ? e - NUM_FILL_BUFFERS : 0)
    ) u_entry (
      .clk               (clk),
      .in_reset          (in_reset),
      .alloc             (alloc[e]),
      .alloc_stream      (alloc_stream),
      .alloc_line        ((LINE_BUFFER && !alloc_stream) ? alloc_victim_addr : alloc_addr),
      .alloc_index       (alloc_addr[11:6]),
      .alloc_way         (alloc_way),
      .alloc_dropped     (same_cycle_drop && !(LINE_BUFFER && !alloc_stream)),
      .alloc_victim_wait (castout_request),
      .alloc_partner     (partner),
      .drop              (drop[e] && !alloc[e]),
      .beat_arrived      (beat_arrived[e]),
      .install_issue     (entry_install),
      .victim_issue      (victim_issue),
      .evict_done        (entry_evict_done),
      .done_grant        (done_grant[e]),
      .busy              (buffer_busy[e]),
      .fill_role         (fill_role[e]),
      .stream_role       (stream_role[e]),
      .castout_role      (castout_role[e]),
      .matching          (buffer_match[e]),
      .line              (buffer_line[e]),
      .index             (buffer_index[e]),
      .way               (buffer_way[e]),
      .await_beats       (buffer_await[e]),
      .dropped           (buffer_dropped[e]),
      .installed         (entry_installed),
      .install_ready     (entry_install_ready),
      .victim_ready      (entry_victim_ready),
      .done_pending      (done_pending[e]),
      .free              (buffer_free[e]),
      .reusable          (entry_reusable)
    );

    if (LINE_BUFFER) begin : g_line_state
      assign victim_ready[e - NUM_FILL_BUFFERS] = entry_victim_ready;
      assign line_reusable[e - NUM_FILL_BUFFERS] = entry_reusable;
    end else begin : g_fill_state
      assign buffer_installed[e] = entry_installed;
      assign install_ready[e] = entry_install_ready;
      assign store_match[e] = buffer_match[e] && fill_role[e];
    end
  end

endmodule
