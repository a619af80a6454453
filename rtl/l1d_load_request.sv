// Load port input register, buffer match and request to the slices.

module l1d_load_request
  import l1d_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n_stage2,
  input  logic                              enable,

  // load port
  input  logic                              ld_valid,
  input  logic [39:0]                       ld_addr,
  input  logic [3:0]                        ld_size,
  input  logic                              ld_hit,
  input  logic [3:0]                        ld_way,
  input  logic                              ld_hit_next,
  input  logic [3:0]                        ld_way_next,
  input  logic [39:12]                      ld_ppn_next,

  // buffer lines
  input  logic [NUM_BUFFERS-1:0][39:6]      buffer_line,
  input  logic [NUM_BUFFERS-1:0]            buffer_match,

  // slices
  output logic                              req_valid,
  output logic [OFFSET_WIDTH-1:0]           req_offset,
  output logic [SIZE_WIDTH-1:0]             req_size,
  output logic                              req_bank,
  output logic [SET_WIDTH-1:0]              req_set_a,
  output logic [WAY_WIDTH-1:0]              req_way_a,
  output logic                              req_hit_a,
  output logic [SET_WIDTH-1:0]              req_set_b,
  output logic [WAY_WIDTH-1:0]              req_way_b,
  output logic                              req_hit_b,
  output logic                              hit_valid_a,
  output logic [ID_WIDTH-1:0]               hit_id_a,
  output logic                              hit_valid_b,
  output logic [ID_WIDTH-1:0]               hit_id_b,

  // victim read scheduling
  output logic [NUM_MEMORIES-1:0]           memories,

  // aligner
  output logic                              align_valid,
  output logic [3:0]                        align_offset
);

  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n_stage2;
  end

  // INPUT REGISTER
  logic         valid_q;
  logic [39:0]  addr_q;
  logic [3:0]   size_q;
  logic         hit_q;
  logic [3:0]   way_q;
  logic         hit_next_q;
  logic [3:0]   way_next_q;
  logic [39:12] ppn_next_q;

  logic valid_next;

  assign valid_next = ld_valid && enable && !in_reset;

  always_ff @(posedge clk) begin
    valid_q <= valid_next;
  end

  always_ff @(posedge clk) begin
    addr_q <= ld_addr;
    size_q <= ld_size;
    hit_q <= ld_hit;
    way_q <= ld_way;
    hit_next_q <= ld_hit_next;
    way_next_q <= ld_way_next;
    ppn_next_q <= ld_ppn_next;
  end

  // LINE B
  logic         crossing;
  logic [5:0]   index_b;
  logic [39:12] page_b;
  logic [39:6]  line_b;

  assign crossing = (7'(addr_q[5:0]) + 7'(size_q)) > 7'd63;
  assign index_b = addr_q[11:6] + 6'd1;
  assign page_b = (&addr_q[11:6]) ? ppn_next_q : addr_q[39:12];
  assign line_b = {page_b, index_b};

  // REQUEST
  assign req_valid = valid_q;
  assign req_offset = addr_q[5:0];
  assign req_size = size_q;
  assign req_bank = addr_q[6];
  assign req_set_a = addr_q[11:7];
  assign req_way_a = way_q;
  assign req_hit_a = hit_q;
  assign req_set_b = index_b[5:1];
  assign req_way_b = way_next_q;
  assign req_hit_b = hit_next_q && crossing;

  // BUFFER MATCH
  logic [NUM_BUFFERS-1:0] match_a;
  logic [NUM_BUFFERS-1:0] match_b;
  logic                   found_a;
  logic                   found_b;
  logic [ID_WIDTH-1:0]    first_a;
  logic [ID_WIDTH-1:0]    first_b;

  for (genvar e = 0; e < NUM_BUFFERS; e++) begin : g_match
    assign match_a[e] = buffer_match[e] && (buffer_line[e] == addr_q[39:6]);
    assign match_b[e] = buffer_match[e] && (buffer_line[e] == line_b);
  end

  l1d_find_first #(
    .WIDTH       (NUM_BUFFERS),
    .INDEX_WIDTH (ID_WIDTH)
  ) u_first_a (
    .request (match_a),
    .found   (found_a),
    /* verilator lint_off PINCONNECTEMPTY */
    .first   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .index   (first_a)
  );

  l1d_find_first #(
    .WIDTH       (NUM_BUFFERS),
    .INDEX_WIDTH (ID_WIDTH)
  ) u_first_b (
    .request (match_b),
    .found   (found_b),
    /* verilator lint_off PINCONNECTEMPTY */
    .first   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .index   (first_b)
  );

  always_ff @(posedge clk) begin
    hit_valid_a <= valid_q && found_a;
    hit_id_a <= first_a;
    hit_valid_b <= valid_q && crossing && found_b;
    hit_id_b <= first_b;
  end

  // MEMORIES READ
  // Decoded from the load port and registered beside the request, because
  // the victim read that is chosen from it goes out to every slice in the
  // same cycle.
  logic                    crossing_next;
  logic [NUM_MEMORIES-1:0] memories_a;
  logic [NUM_MEMORIES-1:0] memories_b;

  assign crossing_next = (7'(ld_addr[5:0]) + 7'(ld_size)) > 7'd63;
  assign memories_a = memory_select(ld_addr[6], ld_way[3:2]) & {NUM_MEMORIES{valid_next && ld_hit}};
  assign memories_b = memory_select(!ld_addr[6], ld_way_next[3:2]) & {NUM_MEMORIES{valid_next && crossing_next && ld_hit_next}};

  always_ff @(posedge clk) begin
    memories <= memories_a | memories_b;
  end

  // PIPELINE TO THE ALIGNER
  logic       valid_q2;
  logic       valid_q3;
  logic       valid_q4;
  logic [3:0] offset_q2;
  logic [3:0] offset_q3;
  logic [3:0] offset_q4;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      valid_q2 <= 1'b0;
      valid_q3 <= 1'b0;
      valid_q4 <= 1'b0;
    end else begin
      valid_q2 <= valid_q;
      valid_q3 <= valid_q2;
      valid_q4 <= valid_q3;
    end
  end

  always_ff @(posedge clk) begin
    offset_q2 <= addr_q[3:0];
    offset_q3 <= offset_q2;
    offset_q4 <= offset_q3;
  end

  assign align_valid = valid_q4;
  assign align_offset = offset_q4;

endmodule
