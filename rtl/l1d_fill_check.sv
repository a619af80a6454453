// Fill beat check and fill credits.

module l1d_fill_check
  import l1d_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n_stage2,

  // fill port
  input  logic                                   fill_valid,
  input  logic [ID_WIDTH-1:0]                    fill_id,
  input  logic                                   fill_beat,
  output logic                                   fill_credit,

  // buffer table
  input  logic [NUM_BUFFERS-1:0][1:0]            buffer_await,
  input  logic [NUM_BUFFERS-1:0]                 buffer_dropped,
  output logic [NUM_BUFFERS-1:0][1:0]            beat_arrived,

  // slices
  output logic                                   fill_write,

  output logic                                   fill_drop
);

  localparam int NUM_IDS = 2 ** ID_WIDTH;

  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n_stage2;
  end

  // BEAT REGISTER
  logic                valid_q;
  logic [ID_WIDTH-1:0] id_q;
  logic                beat_q;

  always_ff @(posedge clk) begin
    valid_q <= fill_valid && !in_reset;
    id_q <= fill_id;
    beat_q <= fill_beat;
  end

  // CHECK
  // IDs above the last buffer read as not awaited.
  logic [NUM_IDS-1:0][1:0] await_all;
  logic [NUM_IDS-1:0]      dropped_all;
  logic                    expected;

  assign await_all = (2 * NUM_IDS)'(buffer_await);
  assign dropped_all = NUM_IDS'(buffer_dropped);
  assign expected = await_all[id_q][beat_q];

  assign fill_write = valid_q && expected && !dropped_all[id_q];
  assign fill_drop = valid_q && !expected;

  for (genvar e = 0; e < NUM_BUFFERS; e++) begin : g_arrived
    assign beat_arrived[e][0] = valid_q && expected && (id_q == ID_WIDTH'(e)) && !beat_q;
    assign beat_arrived[e][1] = valid_q && expected && (id_q == ID_WIDTH'(e)) && beat_q;
  end

  // CREDITS
  // Four credits follow reset, then one per beat. A beat that shows up while
  // the first four are still going out is owed and paid in the next free
  // cycle.
  logic [1:0] startup_left;
  logic       startup_grant;
  logic [1:0] owed;
  logic [2:0] credits_due;

  assign startup_grant = in_reset || (startup_left != 2'd0);
  assign credits_due = {1'b0, owed} + {2'b00, startup_grant} + {2'b00, valid_q};

  always_ff @(posedge clk) begin
    if (in_reset) begin
      startup_left <= 2'd3;
    end else if (startup_left != 2'd0) begin
      startup_left <= startup_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset || (credits_due == 3'd0)) begin
      owed <= 2'd0;
    end else begin
      owed <= 2'(credits_due - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    fill_credit <= rst_n_stage2 && (credits_due != 3'd0);
  end

endmodule
