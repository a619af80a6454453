module l1d_tb_checker
  import l1d_ref_pkg::NUM_BUFFERS;
(
  input logic clk,
  input logic checking,
  input logic in_reset,
  input logic [2:0] ld_data_valid,
  input logic st_valid,
  input logic st_ready,
  input logic mq_valid,
  input logic mq_ready,
  input logic mq_done_valid,
  input logic [4:0] mq_done_id,
  input logic mq_drop_valid,
  input logic mq_drop_ready,
  input logic fill_valid,
  input logic fill_credit,
  input logic ev_valid,
  input logic ev_ready,
  input logic [39:6] ev_addr,
  input logic ev_beat,
  input logic [255:0] ev_data,
  input logic reg_req,
  input logic reg_ack
);

  int credits_held;                      // credits the L2 holds, as the pulses and beats show

  always @(posedge clk) begin
    if (!checking || in_reset)
      credits_held <= 0;
    else
      credits_held <= credits_held + int'(fill_credit) - int'(fill_valid);
  end

  // HANDSHAKE OUTPUTS ARE NEVER UNKNOWN
  assert property (@(posedge clk) disable iff (!checking)
    !$isunknown({ld_data_valid, st_ready, mq_ready, mq_done_valid, mq_drop_ready, fill_credit, ev_valid, reg_ack}))
    else $error("unknown value on a valid, ready, credit or ack output");

  assert property (@(posedge clk) disable iff (!checking)
    mq_done_valid |-> !$isunknown(mq_done_id) && int'(mq_done_id) < NUM_BUFFERS)
    else $error("mq_done_id %0d is no buffer", mq_done_id);

  assert property (@(posedge clk) disable iff (!checking)
    ev_valid |-> !$isunknown({ev_addr, ev_beat}))
    else $error("unknown eviction address or beat");

  // RESET
  assert property (@(posedge clk) disable iff (!checking)
    in_reset |-> !(|ld_data_valid) && !st_ready && !mq_ready && !mq_drop_ready && !mq_done_valid && !reg_ack &&
                 !ev_valid && !fill_credit)
    else $error("an output that reset holds low is high in reset");

  // EVICTION PORT
  assert property (@(posedge clk) disable iff (!checking || in_reset)
    ev_valid && !ev_ready |=> in_reset || (ev_valid && $stable(ev_addr) && $stable(ev_beat) && $stable(ev_data)))
    else $error("eviction beat changed before it was taken");

  assert property (@(posedge clk) disable iff (!checking || in_reset)
    ev_valid && ev_ready && !ev_beat |=> in_reset || !ev_valid || (ev_beat && $stable(ev_addr)))
    else $error("eviction beat 0 not followed by beat 1 of its line");

  // CREDITS
  assert property (@(posedge clk) disable iff (!checking || in_reset)
    credits_held >= 0 && credits_held <= 4)
    else $error("the L2 holds %0d fill credits", credits_held);

  assert property (@(posedge clk) disable iff (!checking || in_reset)
    fill_valid |-> credits_held > 0)
    else $error("fill beat without a credit");

  // REGISTER PORT
  assert property (@(posedge clk) disable iff (!checking || in_reset)
    reg_ack |=> !reg_ack)
    else $error("reg_ack high for two cycles");

endmodule
