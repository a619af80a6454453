// Line buffer to offer: the lowest free one, else the lowest reusable one.

module l1d_line_choice
  import l1d_pkg::*;
(
  input  logic [NUM_LINE_BUFFERS-1:0] free,
  input  logic [NUM_LINE_BUFFERS-1:0] reusable,
  output logic                        found,
  output logic [2:0]                  index
);

  logic       free_found;
  logic [2:0] free_index;
  logic       reusable_found;
  logic [2:0] reusable_index;

  l1d_find_first #(
    .WIDTH       (NUM_LINE_BUFFERS),
    .INDEX_WIDTH (3)
  ) u_free (
    .request (free),
    .found   (free_found),
    /* verilator lint_off PINCONNECTEMPTY */
    .first   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .index   (free_index)
  );

  l1d_find_first #(
    .WIDTH       (NUM_LINE_BUFFERS),
    .INDEX_WIDTH (3)
  ) u_reusable (
    .request (reusable),
    .found   (reusable_found),
    /* verilator lint_off PINCONNECTEMPTY */
    .first   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .index   (reusable_index)
  );

  assign found = free_found || reusable_found;
  assign index = free_found ? free_index : reusable_index;

endmodule
