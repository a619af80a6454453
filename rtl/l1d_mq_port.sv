// Miss queue port: allocation, drops and completion.

module l1d_mq_port
  import l1d_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n_stage2,

  // allocation
  input  logic                                   mq_valid,
  output logic                                   mq_ready,
  input  logic [39:6]                            mq_addr,
  input  logic [3:0]                             mq_way,
  input  logic                                   mq_stream,
  input  logic                                   mq_castout,
  input  logic [39:6]                            mq_victim_addr,
  output logic [ID_WIDTH-1:0]                    mq_id,
  output logic [ID_WIDTH-1:0]                    mq_line_id,

  // completion
  output logic                                   mq_done_valid,
  output logic [ID_WIDTH-1:0]                    mq_done_id,

  // drop
  input  logic                                   mq_drop_valid,
  output logic                                   mq_drop_ready,
  input  logic [39:6]                            mq_drop_addr,

  // buffer table
  input  logic [NUM_BUFFERS-1:0]                 buffer_free,
  input  logic [NUM_LINE_BUFFERS-1:0]            line_reusable,
  input  logic [NUM_BUFFERS-1:0]                 done_pending,
  output logic [NUM_BUFFERS-1:0]                 done_grant,

  // accepted requests
  output logic                                   alloc_valid,
  output logic [39:6]                            alloc_addr,
  output logic [3:0]                             alloc_way,
  output logic                                   alloc_stream,
  output logic                                   alloc_castout,
  output logic [39:6]                            alloc_victim_addr,
  output logic [ID_WIDTH-1:0]                    alloc_fill_id,
  output logic [ID_WIDTH-1:0]                    alloc_line_id,
  output logic                                   drop_valid,
  output logic [39:6]                            drop_addr
);

  localparam int F = NUM_FILL_BUFFERS;
  localparam int L = NUM_LINE_BUFFERS;

  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n_stage2;
  end

  // ACCEPTED ALLOCATION
  logic accept;

  assign accept = mq_valid && mq_ready;

  always_ff @(posedge clk) begin
    alloc_valid <= accept;
    alloc_addr <= mq_addr;
    alloc_way <= mq_way;
    alloc_stream <= mq_stream;
    alloc_castout <= mq_castout;
    alloc_victim_addr <= mq_victim_addr;
    alloc_fill_id <= mq_id;
    alloc_line_id <= mq_line_id;
  end

  // BUFFERS ON OFFER
  // The request in the register above is written into the table at the next
  // edge, so its buffers are left out here.
  logic [F-1:0] pending_fill;
  logic [L-1:0] pending_line;
  logic [F-1:0] shown_fill;
  logic [L-1:0] shown_line;
  logic [F-1:0] fill_free;
  logic [L-1:0] line_free;
  logic [L-1:0] line_offer_reusable;

  for (genvar e = 0; e < F; e++) begin : g_fill
    assign pending_fill[e] = alloc_valid && !alloc_stream && (alloc_fill_id == ID_WIDTH'(e));
    assign shown_fill[e] = mq_id == ID_WIDTH'(e);
  end

  for (genvar j = 0; j < L; j++) begin : g_line
    assign pending_line[j] = alloc_valid && (alloc_stream || alloc_castout) && (alloc_line_id == ID_WIDTH'(F + j));
    assign shown_line[j] = mq_line_id == ID_WIDTH'(F + j);
  end

  assign fill_free = in_reset ? '1 : (buffer_free[F-1:0] & ~pending_fill);
  assign line_free = in_reset ? '1 : (buffer_free[F+L-1:F] & ~pending_line);
  assign line_offer_reusable = in_reset ? '0 : (line_reusable & ~pending_line);

  // NEXT IDS
  // Both outcomes of this cycle's handshake are prepared, and the handshake
  // only picks one.
  logic                fill_found;
  logic [ID_WIDTH-1:0] fill_index;
  logic                fill_found_taken;
  logic [ID_WIDTH-1:0] fill_index_taken;
  logic                line_found;
  logic [2:0]          line_index;
  logic                line_found_taken;
  logic [2:0]          line_index_taken;
  logic                fill_taken;
  logic                line_taken;

  l1d_find_first #(
    .WIDTH       (F),
    .INDEX_WIDTH (ID_WIDTH)
  ) u_fill (
    .request (fill_free),
    .found   (fill_found),
    /* verilator lint_off PINCONNECTEMPTY */
    .first   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .index   (fill_index)
  );

  l1d_find_first #(
    .WIDTH       (F),
    .INDEX_WIDTH (ID_WIDTH)
  ) u_fill_taken (
    .request (fill_free & ~shown_fill),
    .found   (fill_found_taken),
    /* verilator lint_off PINCONNECTEMPTY */
    .first   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .index   (fill_index_taken)
  );

  l1d_line_choice u_line (
    .free     (line_free),
    .reusable (line_offer_reusable),
    .found    (line_found),
    .index    (line_index)
  );

  l1d_line_choice u_line_taken (
    .free     (line_free & ~shown_line),
    .reusable (line_offer_reusable & ~shown_line),
    .found    (line_found_taken),
    .index    (line_index_taken)
  );

  assign fill_taken = accept && !mq_stream;
  assign line_taken = accept && (mq_stream || mq_castout);

  always_ff @(posedge clk) begin
    mq_ready <= rst_n_stage2 && (fill_taken ? fill_found_taken : fill_found) && (line_taken ? line_found_taken : line_found);
    mq_id <= fill_taken ? fill_index_taken : fill_index;
    mq_line_id <= ID_WIDTH'(F) + ID_WIDTH'(line_taken ? line_index_taken : line_index);
  end

  // COMPLETION
  logic done_found;
  logic [NUM_BUFFERS-1:0] done_first;
  logic [ID_WIDTH-1:0] done_index;
  logic done_allowed;

  l1d_find_first #(
    .WIDTH       (NUM_BUFFERS),
    .INDEX_WIDTH (ID_WIDTH)
  ) u_done (
    .request (done_pending),
    .found   (done_found),
    .first   (done_first),
    .index   (done_index)
  );

  assign done_allowed = rst_n_stage2 && !in_reset;
  assign done_grant = done_first & {NUM_BUFFERS{done_allowed}};

  always_ff @(posedge clk) begin
    mq_done_valid <= done_allowed && done_found;
    mq_done_id <= done_index;
  end

  // DROP
  always_ff @(posedge clk) begin
    mq_drop_ready <= rst_n_stage2;
    drop_valid <= mq_drop_valid && mq_drop_ready;
    drop_addr <= mq_drop_addr;
  end

endmodule
