// Store port, fill buffer match and routing to the slices.

module l1d_store_route
  import l1d_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n_stage2,
  input  logic                                   scan_en,

  // store port
  input  logic                                   st_valid,
  output logic                                   st_ready,
  input  logic [39:5]                            st_addr,
  input  logic                                   st_hit,
  input  logic [3:0]                             st_way,
  input  logic [31:0]                            st_mask,
  input  logic [255:0]                           st_data,

  // forced install pending
  input  logic                                   hold_next,

  // fill buffers
  input  logic [NUM_FILL_BUFFERS-1:0][39:6]      buffer_line,
  input  logic [NUM_FILL_BUFFERS-1:0]            buffer_match,
  input  logic [NUM_FILL_BUFFERS-1:0]            buffer_installed,
  input  logic [NUM_FILL_BUFFERS-1:0][3:0]       buffer_way,

  // slices
  output logic                                   slice_valid,
  output logic                                   slice_half,
  output logic                                   slice_array,
  output logic                                   slice_bank,
  output logic [SET_WIDTH-1:0]                   slice_set,
  output logic [WAY_WIDTH-1:0]                   slice_way,
  output logic                                   slice_buffer,
  output logic [ID_WIDTH-1:0]                    slice_buffer_id,
  output logic [31:0]                            slice_mask,
  output logic [255:0]                           slice_data,

  // install scheduling
  output logic [NUM_FILL_BUFFERS-1:0]            line_match,
  output logic [NUM_FILL_BUFFERS-1:0]            line_match_previous,
  output logic [NUM_MEMORIES-1:0]                hit_memory,

  output logic                                   store_drop
);

  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n_stage2;
  end

  // HANDSHAKE
  logic accept;

  assign accept = st_valid && st_ready;

  always_ff @(posedge clk) begin
    st_ready <= rst_n_stage2 && (in_reset || !hold_next);
  end

  // INPUT REGISTER
  logic        valid_q;
  logic [39:5] addr_q;
  logic        hit_q;
  logic [3:0]  way_q;

  always_ff @(posedge clk) begin
    valid_q <= accept;
    addr_q <= st_addr;
    hit_q <= st_hit;
    way_q <= st_way;
  end

  // STORE DATA
  // One clock gate for each 8-byte lane, so that a lane's registers and gate
  // stay beside the pair of slices that the lane serves.
  for (genvar lane = 0; lane < 4; lane++) begin : g_data_lane
    logic        data_clk;
    logic [7:0]  mask_q;
    logic [63:0] data_q;

    l1d_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      mask_q <= st_mask[8*lane +: 8];
      data_q <= st_data[64*lane +: 64];
    end

    assign slice_mask[8*lane +: 8] = mask_q;
    assign slice_data[64*lane +: 64] = data_q;
  end

  // FILL BUFFER MATCH
  logic                        matched;
  logic [NUM_FILL_BUFFERS-1:0] matched_first;
  logic [ID_WIDTH-1:0]         matched_id;
  logic                        matched_installed;
  logic [3:0]                  matched_way;

  for (genvar e = 0; e < NUM_FILL_BUFFERS; e++) begin : g_match
    assign line_match[e] = valid_q && buffer_match[e] && (buffer_line[e] == addr_q[39:6]);
  end

  l1d_find_first #(
    .WIDTH       (NUM_FILL_BUFFERS),
    .INDEX_WIDTH (ID_WIDTH)
  ) u_first (
    .request (line_match),
    .found   (matched),
    .first   (matched_first),
    .index   (matched_id)
  );

  always_comb begin
    matched_way = 4'd0;
    for (int e = 0; e < NUM_FILL_BUFFERS; e++) begin
      matched_way = matched_way | (buffer_way[e] & {4{matched_first[e]}});
    end
  end

  assign matched_installed = |(matched_first & buffer_installed);

  always_ff @(posedge clk) begin
    if (in_reset) begin
      line_match_previous <= '0;
    end else begin
      line_match_previous <= line_match;
    end
  end

  // ROUTING
  // After the install is issued a store goes to both copies, at the
  // buffer's way.
  logic follow_buffer;

  assign follow_buffer = matched && matched_installed;

  assign slice_valid = valid_q;
  assign slice_half = addr_q[5];
  assign slice_bank = addr_q[6];
  assign slice_set = addr_q[11:7];
  assign slice_array = valid_q && (hit_q || follow_buffer);
  assign slice_way = follow_buffer ? matched_way : way_q;
  assign slice_buffer = matched && (matched_installed || !hit_q);
  assign slice_buffer_id = matched_id;

  assign hit_memory = memory_select(addr_q[6], way_q[3:2]) & {NUM_MEMORIES{valid_q && hit_q}};
  assign store_drop = valid_q && !hit_q && !matched;

endmodule
