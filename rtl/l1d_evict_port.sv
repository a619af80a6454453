// Eviction port: castout order, line buffer readout and output register.

module l1d_evict_port
  import l1d_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n_stage2,
  input  logic                                   scan_en,

  // victim reads
  input  logic                                   victim_valid,
  input  logic [2:0]                             victim_line,

  // castout lines
  input  logic [NUM_LINE_BUFFERS-1:0][39:6]      line_address,

  // slices
  output logic [ID_WIDTH-1:0]                    evr_id,
  input  logic [7:0][COLUMN_BITS-1:0]            column_data,

  // eviction port
  output logic                                   ev_valid,
  input  logic                                   ev_ready,
  output logic [39:6]                            ev_addr,
  output logic                                   ev_beat,
  output logic [255:0]                           ev_data,

  // buffer table
  output logic [NUM_LINE_BUFFERS-1:0]            evict_done
);

  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n_stage2;
  end

  // CASTOUT ORDER
  // A castout enters the queue two edges after its victim read is issued,
  // which is the first cycle in which a readout of its line buffer finds the
  // victim there.
  logic            push_valid;
  logic [2:0]      push_line;
  logic [7:0][2:0] queue_line;
  logic [7:0]      queue_valid;
  logic [2:0]      queue_tail;

  always_ff @(posedge clk) begin
    push_valid <= victim_valid && !in_reset;
    push_line <= victim_line;
  end

  // READOUT
  // Beats are numbered {queue slot, beat}. next_beat is the next one to be
  // captured. read_beat is on evr_id now and lands one cycle later. A read
  // runs one beat ahead while there is room, and a landing that is not the
  // next beat is dropped and read again.
  logic [3:0] next_beat;
  logic [3:0] read_beat;
  logic       read_valid;
  logic [2:0] read_line;
  logic [3:0] landing_beat;
  logic       landing_valid;
  logic [2:0] landing_line;

  logic landing_ok;
  logic skid_valid;

  assign landing_ok = landing_valid && (landing_beat == next_beat);

  // ev_ready comes late, so the next state is prepared for both of its
  // values and ev_ready only picks one.
  logic [1:0]           take_skid_for;
  logic [1:0]           capture_for;
  logic [1:0]           capture_out_for;
  logic [1:0]           capture_skid_for;
  logic [1:0]           out_valid_for;
  logic [1:0]           skid_valid_for;
  logic [1:0][3:0]      next_beat_for;
  logic [1:0][3:0]      read_beat_for;
  logic [1:0][7:0]      queue_valid_for;
  logic [1:0]           read_valid_for;
  logic [1:0][2:0]      read_line_for;
  logic [7:0][2:0]      queue_line_next;

  always_comb begin
    queue_line_next = queue_line;
    if (push_valid) begin
      queue_line_next[queue_tail] = push_line;
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic out_free;
      logic ahead;

      out_free = !ev_valid || (r == 1);
      take_skid_for[r] = out_free && skid_valid;
      capture_for[r] = landing_ok && (out_free || !skid_valid);
      capture_out_for[r] = capture_for[r] && out_free && !skid_valid;
      capture_skid_for[r] = capture_for[r] && !capture_out_for[r];
      out_valid_for[r] = take_skid_for[r] || capture_out_for[r] || (ev_valid && (r == 0));
      skid_valid_for[r] = capture_skid_for[r] || (skid_valid && !take_skid_for[r]);

      next_beat_for[r] = next_beat + {3'b000, capture_for[r]};
      ahead = read_valid && (read_beat == next_beat_for[r]);
      read_beat_for[r] = (ahead && !(out_valid_for[r] && skid_valid_for[r])) ? next_beat_for[r] + 4'd1 : next_beat_for[r];

      queue_valid_for[r] = queue_valid;
      if (capture_for[r] && next_beat[0]) begin
        queue_valid_for[r][next_beat[3:1]] = 1'b0;
      end
      if (push_valid) begin
        queue_valid_for[r][queue_tail] = 1'b1;
      end
      read_valid_for[r] = queue_valid_for[r][read_beat_for[r][3:1]];
      read_line_for[r] = queue_line_next[read_beat_for[r][3:1]];
    end
  end

  logic take_skid;
  logic capture_out;
  logic capture_skid;

  assign take_skid = take_skid_for[ev_ready];
  assign capture_out = capture_out_for[ev_ready];
  assign capture_skid = capture_skid_for[ev_ready];

  always_ff @(posedge clk) begin
    if (in_reset) begin
      queue_valid <= '0;
      queue_tail <= 3'd0;
      next_beat <= 4'd0;
      read_beat <= 4'd0;
      read_valid <= 1'b0;
      landing_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      queue_valid <= queue_valid_for[ev_ready];
      queue_tail <= queue_tail + {2'b00, push_valid};
      next_beat <= next_beat_for[ev_ready];
      read_beat <= read_beat_for[ev_ready];
      read_valid <= read_valid_for[ev_ready];
      landing_valid <= read_valid;
      skid_valid <= skid_valid_for[ev_ready];
    end
  end

  always_ff @(posedge clk) begin
    queue_line <= queue_line_next;
    read_line <= read_line_for[ev_ready];
    landing_beat <= read_beat;
    landing_line <= read_line;
  end

  assign evr_id = ID_WIDTH'(NUM_FILL_BUFFERS) + ID_WIDTH'(read_line);

  // LANDING BEAT
  // Lane j comes from slice j for beat 0 and from slice j+4 for beat 1.
  logic [255:0] landing_data;
  logic [39:6]  landing_addr;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign landing_data[64*j +: 64] = landing_beat[0] ? column_data[j + 4] : column_data[j];
  end

  assign landing_addr = line_address[landing_line];

  // SKID AND OUTPUT REGISTERS
  // The data registers of each 8-byte lane have clock gates of their own,
  // beside the pair of slices that the lane serves. The address, beat and
  // line registers share one gate of each kind.
  logic         skid_clk;
  logic [39:6]  skid_addr;
  logic         skid_beat;
  logic [2:0]   skid_line;
  logic         out_clk;
  logic [2:0]   out_line;
  logic         take_out;

  assign take_out = take_skid || capture_out;

  l1d_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (capture_skid),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  l1d_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take_out),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr <= landing_addr;
    skid_beat <= landing_beat[0];
    skid_line <= landing_line;
  end

  always_ff @(posedge clk) begin
    ev_valid <= rst_n_stage2 && !in_reset && out_valid_for[ev_ready];
  end

  always_ff @(posedge out_clk) begin
    ev_addr <= take_skid ? skid_addr : landing_addr;
    ev_beat <= take_skid ? skid_beat : landing_beat[0];
    out_line <= take_skid ? skid_line : landing_line;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_data_lane
    logic        skid_data_clk;
    logic        out_data_clk;
    logic [63:0] skid_q;
    logic [63:0] out_q;

    l1d_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (capture_skid),
      .test_enable (scan_en),
      .gclk        (skid_data_clk)
    );

    l1d_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (take_out),
      .test_enable (scan_en),
      .gclk        (out_data_clk)
    );

    always_ff @(posedge skid_data_clk) begin
      skid_q <= landing_data[64*lane +: 64];
    end

    always_ff @(posedge out_data_clk) begin
      out_q <= take_skid ? skid_q : landing_data[64*lane +: 64];
    end

    assign ev_data[64*lane +: 64] = out_q;
  end

  // COMPLETION
  for (genvar j = 0; j < NUM_LINE_BUFFERS; j++) begin : g_done
    assign evict_done[j] = ev_valid && ev_ready && ev_beat && (out_line == 3'(j));
  end

endmodule
