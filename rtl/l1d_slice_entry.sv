// One buffer entry of a column: eight bytes and their valid bits.

module l1d_slice_entry (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        merge,
  input  logic [7:0]  merge_mask,
  input  logic [63:0] merge_data,
  input  logic        victim,
  input  logic [63:0] victim_data,
  input  logic        fill_match,
  input  logic        fill_write,
  input  logic [63:0] fill_data,
  output logic [63:0] data,
  output logic [7:0]  valid
);

  logic        gclk;
  logic        fill_now;
  logic [7:0]  merge_byte;
  logic [7:0]  fill_byte;
  logic [7:0]  valid_early;
  logic [63:0] data_early;
  logic [63:0] data_next;
  logic [7:0]  valid_next;

  // CLOCK GATE
  // fill_write arrives late, so it is combined with the match once and then
  // drives only the gate enable and the byte selects.
  assign fill_now = fill_match & fill_write;

  l1d_clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | merge | victim | fill_now),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // NEXT STATE
  assign merge_byte = {8{merge}} & merge_mask;
  assign fill_byte = {8{fill_now}} & ~valid & ~merge_byte;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (merge_byte[k]) begin
        data_early[8*k +: 8] = merge_data[8*k +: 8];
      end else if (victim) begin
        data_early[8*k +: 8] = victim_data[8*k +: 8];
      end else begin
        data_early[8*k +: 8] = data[8*k +: 8];
      end
      data_next[8*k +: 8] = fill_byte[k] ? fill_data[8*k +: 8] : data_early[8*k +: 8];
    end
  end

  assign valid_early = clear ? 8'h00 : (valid | merge_byte | {8{victim}});
  assign valid_next = fill_now ? 8'hff : valid_early;

  // STORAGE
  always_ff @(posedge gclk) begin
    data <= data_next;
    valid <= valid_next;
  end

endmodule
