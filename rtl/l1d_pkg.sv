// Sizes and helpers shared by the top and the slice.

`ifndef L1D_NUM_FILL_BUFFERS
`define L1D_NUM_FILL_BUFFERS 20
`endif

package l1d_pkg;

  // BUFFERS
  localparam int NUM_FILL_BUFFERS = `L1D_NUM_FILL_BUFFERS;  // legal 12 to 20
  localparam int NUM_LINE_BUFFERS = 8;
  localparam int NUM_BUFFERS = NUM_FILL_BUFFERS + NUM_LINE_BUFFERS;
  localparam int ID_WIDTH = 5;

  // PORTS AND LINES
  localparam int NUM_PORTS = 3;
  localparam int COLUMN_BYTES = 8;
  localparam int COLUMN_BITS = 8 * COLUMN_BYTES;
  localparam int OFFSET_WIDTH = 6;
  localparam int SIZE_WIDTH = 4;

  // ARRAY
  localparam int NUM_BANKS = 2;
  localparam int NUM_GROUPS = 3;
  localparam int NUM_MEMORIES = NUM_BANKS * NUM_GROUPS;
  localparam int SET_WIDTH = 5;
  localparam int WAY_WIDTH = 4;
  localparam int ROW_WIDTH = 7;

  // Memory index is bank * NUM_GROUPS + way group. Way group 3 (ways 12 to 15)
  // does not exist and selects no memory.
  function automatic logic [NUM_MEMORIES-1:0] memory_select(input logic bank, input logic [1:0] group);
    memory_select = '0;
    if (group != 2'd3) begin
      memory_select[NUM_GROUPS * int'(bank) + int'(group)] = 1'b1;
    end
  endfunction

  function automatic logic [ROW_WIDTH-1:0] memory_row(input logic [SET_WIDTH-1:0] set, input logic [1:0] way_in_group);
    memory_row = {way_in_group, set};
  endfunction

endpackage
