// Load data aligner and output register of one port.

module l1d_aligner
  import l1d_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n_stage2,
  input  logic                        scan_en,
  input  logic                        load_valid,
  input  logic [3:0]                  load_offset,
  input  logic [7:0][COLUMN_BITS-1:0] column_data,
  input  logic [7:0]                  column_valid,
  output logic                        data_valid,
  output logic [127:0]                data
);

  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n_stage2;
  end

  // MERGE AND ROTATE
  // Columns of one parity land on the same half of the 16-byte frame, and a
  // load never reads two of them at the same byte, so they are ORed before
  // the single rotate.
  logic [COLUMN_BITS-1:0] even_columns;
  logic [COLUMN_BITS-1:0] odd_columns;
  logic [255:0]           frame_twice;
  logic [127:0]           rotated;

  assign even_columns = (column_data[0] | column_data[4]) | (column_data[2] | column_data[6]);
  assign odd_columns = (column_data[1] | column_data[5]) | (column_data[3] | column_data[7]);
  assign frame_twice = {odd_columns, even_columns, odd_columns, even_columns};
  assign rotated = frame_twice[{1'b0, load_offset, 3'b000} +: 128];

  // OUTPUT REGISTER
  logic served;
  logic data_enable;
  logic data_clk;

  assign served = load_valid && (&column_valid) && rst_n_stage2 && !in_reset;
  assign data_enable = served || data_valid || in_reset;

  always_ff @(posedge clk) begin
    data_valid <= served;
  end

  l1d_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= served ? rotated : '0;
  end

endmodule
