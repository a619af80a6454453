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

  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n_stage2;
  end

  // BEAT REGISTER
  // The ID is registered decoded, so that fill_write, which every slice
  // waits for, is one AND-OR of the buffer state. An ID above the last
  // buffer selects none and reads as not awaited.
  logic                   valid_q;
  logic [NUM_BUFFERS-1:0] target_q;  // one-hot buffer of the beat
  logic                   beat_q;

  always_ff @(posedge clk) begin
    valid_q <= fill_valid && !in_reset;
    beat_q <= fill_beat;
  end

  for (genvar e = 0; e < NUM_BUFFERS; e++) begin : g_target
    always_ff @(posedge clk) begin
      target_q[e] <= (fill_id == ID_WIDTH'(e));
    end
  end

  // CHECK
  logic [NUM_BUFFERS-1:0] await_beat;
  logic                   expected;
  logic                   dropped;

  for (genvar e = 0; e < NUM_BUFFERS; e++) begin : g_await
    assign await_beat[e] = beat_q ? buffer_await[e][1] : buffer_await[e][0];
  end

  assign expected = |(target_q & await_beat);
  assign dropped = |(target_q & buffer_dropped);

  assign fill_write = valid_q && expected && !dropped;
  assign fill_drop = valid_q && !expected;

  for (genvar e = 0; e < NUM_BUFFERS; e++) begin : g_arrived
    assign beat_arrived[e][0] = valid_q && expected && target_q[e] && !beat_q;
    assign beat_arrived[e][1] = valid_q && expected && target_q[e] && beat_q;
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
