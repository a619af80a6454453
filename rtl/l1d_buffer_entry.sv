// State of one fill or line buffer.

module l1d_buffer_entry
  import l1d_pkg::*;
#(
  parameter bit LINE_BUFFER = 1'b0,
  parameter int LINE_INDEX = 0
) (
  input  logic                        clk,
  input  logic                        in_reset,

  // allocation
  input  logic                        alloc,
  input  logic [39:6]                 alloc_line,
  input  logic [3:0]                  alloc_way,
  input  logic                        alloc_dropped,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        alloc_stream,       // line buffers only
  input  logic [5:0]                  alloc_index,        // line buffers only
  input  logic                        alloc_victim_wait,  // fill buffers only
  input  logic [2:0]                  alloc_partner,      // fill buffers only
  /* verilator lint_on UNUSEDSIGNAL */

  // events
  input  logic                        drop,
  input  logic [1:0]                  beat_arrived,
  input  logic                        install_issue,
  input  logic [NUM_LINE_BUFFERS-1:0] victim_issue,
  input  logic                        evict_done,
  input  logic                        done_grant,

  // state
  output logic                        busy,
  output logic                        fill_role,
  output logic                        stream_role,
  output logic                        castout_role,
  output logic                        matching,
  output logic [39:6]                 line,
  output logic [5:0]                  index,
  output logic [3:0]                  way,
  output logic [1:0]                  await_beats,
  output logic                        dropped,
  output logic                        installed,
  output logic                        install_ready,
  output logic                        victim_ready,
  output logic                        done_pending,
  output logic                        free,
  output logic                        reusable
);

  localparam logic [1:0] ROLE_FREE = 2'd0;
  localparam logic [1:0] ROLE_FILL = 2'd1;
  localparam logic [1:0] ROLE_STREAM = 2'd2;
  localparam logic [1:0] ROLE_CASTOUT = 2'd3;

  logic [1:0] role;
  logic       victim_wait;   // fill buffer of a castout, victim not yet read
  logic       victim_done;
  logic       victim_issued;
  logic       done_seen;
  logic       closing;
  logic [1:0] close_count;

  // ROLE
  assign busy = role != ROLE_FREE;
  assign fill_role = role == ROLE_FILL;
  assign stream_role = role == ROLE_STREAM;
  assign castout_role = role == ROLE_CASTOUT;

  // COMPLETION
  logic cancel_done;
  logic stream_done;
  logic done_start;
  logic still_matching;
  logic close_start;
  logic close_end;

  assign cancel_done = fill_role && dropped && !installed && (await_beats == 2'b00) && !done_pending && !done_seen;
  assign stream_done = stream_role && (await_beats == 2'b00) && !done_pending && !done_seen;
  assign done_start = (fill_role && install_issue) || cancel_done || stream_done || (castout_role && evict_done);

  assign still_matching = matching && !drop && !(castout_role && evict_done);

  // A stream buffer that is still matching stays as a reusable line.
  assign close_start = !closing && ((done_grant && !(stream_role && still_matching)) || (stream_role && done_seen && drop));
  assign close_end = closing && (close_count == 2'd0);

  // NEXT STATE
  logic [1:0] alloc_role;
  logic [1:0] role_next;
  logic       matching_next;
  logic [1:0] await_next;
  logic       dropped_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       installed_next;     // fill buffers only
  logic       victim_wait_next;   // fill buffers only
  logic       victim_done_next;   // line buffers only
  /* verilator lint_on UNUSEDSIGNAL */
  logic       done_pending_next;
  logic       done_seen_next;
  logic       closing_next;
  logic [1:0] close_count_next;

  always_comb begin
    if (in_reset) begin
      role_next = ROLE_FREE;
      matching_next = 1'b0;
      await_next = 2'b00;
      installed_next = 1'b0;
      dropped_next = 1'b0;
      victim_wait_next = 1'b0;
      victim_done_next = 1'b0;
      done_pending_next = 1'b0;
      done_seen_next = 1'b0;
      closing_next = 1'b0;
      close_count_next = 2'd0;
    end else if (alloc) begin
      role_next = alloc_role;
      matching_next = !alloc_dropped;
      await_next = (alloc_role == ROLE_CASTOUT) ? 2'b00 : 2'b11;
      installed_next = 1'b0;
      dropped_next = alloc_dropped;
      victim_wait_next = alloc_victim_wait && !LINE_BUFFER;
      victim_done_next = 1'b0;
      done_pending_next = 1'b0;
      done_seen_next = 1'b0;
      closing_next = 1'b0;
      close_count_next = 2'd0;
    end else begin
      role_next = close_end ? ROLE_FREE : role;
      matching_next = still_matching && !close_end;
      await_next = await_beats & ~beat_arrived;
      installed_next = installed || install_issue;
      dropped_next = dropped || drop;
      victim_wait_next = victim_wait && !victim_issued;
      victim_done_next = victim_done || victim_issued;
      done_pending_next = (done_pending && !done_grant) || done_start;
      done_seen_next = done_seen || done_grant;
      closing_next = close_start || (closing && !close_end);
      close_count_next = close_start ? 2'd3 : close_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    role <= role_next;
    matching <= matching_next;
    await_beats <= await_next;
    dropped <= dropped_next;
    done_pending <= done_pending_next;
    done_seen <= done_seen_next;
    closing <= closing_next;
    close_count <= close_count_next;
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      line <= alloc_line;
      way <= alloc_way;
    end
  end

  // ROLE SPECIFIC STATE
  // The scheduler's two ready bits are kept as registers to shorten its
  // paths into the slices.
  if (LINE_BUFFER) begin : g_line
    logic [5:0] index_q;

    assign alloc_role = alloc_stream ? ROLE_STREAM : ROLE_CASTOUT;
    assign victim_issued = victim_issue[LINE_INDEX];

    // A castout keeps the request's set next to the victim's line.
    always_ff @(posedge clk) begin
      if (alloc) begin
        index_q <= alloc_index;
      end
    end

    always_ff @(posedge clk) begin
      victim_done <= victim_done_next;
      victim_ready <= (role_next == ROLE_CASTOUT) && !victim_done_next;
    end

    assign index = index_q;
    assign victim_wait = 1'b0;
    assign installed = 1'b0;
    assign install_ready = 1'b0;
  end else begin : g_fill
    logic [2:0] partner;  // line buffer of a castout request

    assign alloc_role = ROLE_FILL;
    assign victim_issued = victim_issue[partner];

    always_ff @(posedge clk) begin
      if (alloc) begin
        partner <= alloc_partner;
      end
    end

    always_ff @(posedge clk) begin
      victim_wait <= victim_wait_next;
      installed <= installed_next;
      install_ready <= (role_next == ROLE_FILL) && !installed_next && !dropped_next && (await_next == 2'b00) && !victim_wait_next;
    end

    assign index = line[11:6];
    assign victim_done = 1'b0;
    assign victim_ready = 1'b0;
  end

  // OFFER
  // The last cycle of the closing window already counts as free, since the
  // buffer shown on the allocation ports is written two cycles later.
  assign free = !busy || close_end;
  assign reusable = stream_role && matching && done_seen && !closing;

endmodule
