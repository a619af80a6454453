// Column select of one load port, from the request to the column register.

module l1d_slice_load
  import l1d_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset_n,
  input  logic [2:0]                                 column,

  // request, registered at the slice edge
  input  logic                                       valid,
  input  logic [OFFSET_WIDTH-1:0]                    offset,
  input  logic [SIZE_WIDTH-1:0]                      size,
  input  logic                                       bank,
  input  logic [SET_WIDTH-1:0]                       set_a,
  input  logic [WAY_WIDTH-1:0]                       way_a,
  input  logic                                       hit_a,
  input  logic [SET_WIDTH-1:0]                       set_b,
  input  logic [WAY_WIDTH-1:0]                       way_b,
  input  logic                                       hit_b,

  // read port claim and its outcome
  output logic [NUM_MEMORIES-1:0]                    claim,
  output logic [ROW_WIDTH-1:0]                       row,
  input  logic                                       lose,

  // sources of the byte select
  input  logic                                       buffer_hit_a,
  input  logic [ID_WIDTH-1:0]                        buffer_id_a,
  input  logic                                       buffer_hit_b,
  input  logic [ID_WIDTH-1:0]                        buffer_id_b,
  input  logic [NUM_BUFFERS-1:0][COLUMN_BITS-1:0]    entry_data,
  input  logic [NUM_BUFFERS-1:0][COLUMN_BYTES-1:0]   entry_valid,
  input  logic                                       fill_here,
  input  logic [ID_WIDTH-1:0]                        fill_id,
  input  logic [COLUMN_BITS-1:0]                     fill_data,
  input  logic                                       fill_write,
  input  logic [NUM_MEMORIES-1:0][COLUMN_BITS-1:0]   read_data,

  output logic [COLUMN_BITS-1:0]                     col_data,
  output logic                                       col_valid
);

  // BYTES OF THIS COLUMN
  logic [OFFSET_WIDTH:0]   last_byte;
  logic [COLUMN_BYTES-1:0] need_a;
  logic [COLUMN_BYTES-1:0] need_b;
  logic [COLUMN_BYTES-1:0] need;
  logic [OFFSET_WIDTH-1:0] position;

  assign last_byte = {1'b0, offset} + {3'b000, size};

  always_comb begin
    for (int k = 0; k < COLUMN_BYTES; k++) begin
      position = {column, 3'(k)};
      need_a[k] = valid && (offset <= position) && (last_byte >= {1'b0, position});
      need_b[k] = valid && last_byte[OFFSET_WIDTH] && (last_byte[OFFSET_WIDTH-1:0] >= position);
    end
  end

  assign need = need_a | need_b;

  // LINE AND MEMORY
  // Line B lies in the other bank. At most one line touches a column.
  logic                 line_b;
  logic                 line_bank;
  logic [WAY_WIDTH-1:0] line_way;
  logic [SET_WIDTH-1:0] line_set;
  logic                 line_hit;

  assign line_b = |need_b;
  assign line_bank = bank ^ line_b;
  assign line_way = line_b ? way_b : way_a;
  assign line_set = line_b ? set_b : set_a;
  assign line_hit = line_b ? hit_b : hit_a;

  assign claim = memory_select(line_bank, line_way[3:2]) & {NUM_MEMORIES{line_hit && |need}};
  assign row = memory_row(line_set, line_way[1:0]);

  // SELECT REGISTERS
  logic [COLUMN_BYTES-1:0] need_q;
  logic                    line_b_q;
  logic [NUM_MEMORIES-1:0] memory_q;  // memory read for this port, none if lost

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      need_q <= '0;
      memory_q <= '0;
    end else begin
      need_q <= need;
      memory_q <= claim & {NUM_MEMORIES{!lose}};
    end
  end

  always_ff @(posedge clk) begin
    line_b_q <= line_b;
  end

  // BUFFER READ
  logic                    buffer_hit;
  logic [ID_WIDTH-1:0]     buffer_id;
  logic [COLUMN_BITS-1:0]  buffer_data;
  logic [COLUMN_BYTES-1:0] buffer_valid;
  logic                    fill_match;

  assign buffer_hit = line_b_q ? buffer_hit_b : buffer_hit_a;
  assign buffer_id = line_b_q ? buffer_id_b : buffer_id_a;

  always_comb begin
    buffer_data = '0;
    buffer_valid = '0;
    for (int e = 0; e < NUM_BUFFERS; e++) begin
      if (buffer_id == ID_WIDTH'(e)) begin
        buffer_data = buffer_data | entry_data[e];
        buffer_valid = buffer_valid | entry_valid[e];
      end
    end
  end

  assign fill_match = fill_here && (fill_id == buffer_id);

  // BYTE SELECT
  // Only the memory data and fill_write arrive late, and each passes one gate
  // level before the column register. The fill bytes are taken whether or not
  // the beat is accepted, which keeps fill_write off the data. Without it
  // col_valid is low, and the top drops the load's data.
  logic                                      memory_ok;
  logic [COLUMN_BYTES-1:0]                   take_buffer;
  logic [COLUMN_BYTES-1:0]                   take_fill;
  logic [COLUMN_BYTES-1:0][NUM_MEMORIES-1:0] take_memory;
  logic [COLUMN_BYTES-1:0]                   ready_early;
  logic [COLUMN_BYTES-1:0]                   ready_fill;
  logic [COLUMN_BITS-1:0]                    data_early;
  logic [COLUMN_BITS-1:0]                    data_fill;

  assign memory_ok = |memory_q;

  always_comb begin
    for (int k = 0; k < COLUMN_BYTES; k++) begin
      take_buffer[k] = need_q[k] && buffer_hit && buffer_valid[k];
      take_fill[k] = need_q[k] && buffer_hit && !buffer_valid[k] && fill_match;
      take_memory[k] = memory_q & {NUM_MEMORIES{need_q[k] && !buffer_hit}};
      ready_early[k] = !need_q[k] || (buffer_hit ? buffer_valid[k] : memory_ok);
      ready_fill[k] = !need_q[k] || (buffer_hit ? (buffer_valid[k] || fill_match) : memory_ok);
    end
  end

  always_comb begin
    for (int k = 0; k < COLUMN_BYTES; k++) begin
      data_early[8*k +: 8] = {8{take_buffer[k]}} & buffer_data[8*k +: 8];
      for (int m = 0; m < NUM_MEMORIES; m++) begin
        data_early[8*k +: 8] = data_early[8*k +: 8] | ({8{take_memory[k][m]}} & read_data[m][8*k +: 8]);
      end
      data_fill[8*k +: 8] = {8{take_fill[k]}} & fill_data[8*k +: 8];
    end
  end

  // COLUMN REGISTER
  always_ff @(posedge clk) begin
    col_data <= data_early | data_fill;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      col_valid <= 1'b1;
    end else begin
      col_valid <= (&ready_early) || (fill_write && (&ready_fill));
    end
  end

endmodule
