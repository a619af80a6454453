package l1d_tb_pkg;
  import l1d_ref_pkg::*;

  // Own generator, so that every simulator draws the same traffic from one seed.
  class l1d_tb_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  typedef struct {
    int id;
    bit beat;
    line_t line;
    longint ready;
  } fill_beat_t;

  // The L2 side: credits, beats still owed, and the order they go out in.
  class l1d_tb_l2;
    int credits;
    fill_beat_t owed[$];
    bit hold_all;
    bit hold[NUM_BUFFERS][2];
    longint release_at[NUM_BUFFERS][2];
    int idle_percent;
    bit in_order;
    l1d_tb_random rng;

    function new(l1d_tb_random rng);
      this.rng = rng;
      idle_percent = 0;
      in_order = 1;
      reset();
    endfunction

    function void reset();
      credits = 0;
      owed.delete();
      hold_all = 0;
      foreach (hold[i, b]) begin
        hold[i][b] = 0;
        release_at[i][b] = 0;
      end
    endfunction

    function void allocate(int id, line_t line, longint accepted);
      fill_beat_t beat;
      beat.id = id;
      beat.line = line;
      beat.ready = accepted + 4;
      for (int b = 0; b < 2; b++) begin
        beat.beat = b[0];
        owed.push_back(beat);
      end
    endfunction

    function bit owes(int id);
      foreach (owed[i])
        if (owed[i].id == id)
          return 1;
      return 0;
    endfunction

    // Index of the beat to present in cycle c, or -1.
    function int pick(longint c);
      int ready[$];
      if (credits == 0 || hold_all || (idle_percent > 0 && rng.chance(idle_percent)))
        return -1;
      foreach (owed[i])
        if (owed[i].ready <= c && !hold[owed[i].id][owed[i].beat] && release_at[owed[i].id][owed[i].beat] <= c)
          ready.push_back(i);
      if (ready.size() == 0)
        return -1;
      if (in_order)
        return ready[0];
      return ready[rng.below(ready.size())];
    endfunction

    function fill_beat_t take(int index);
      fill_beat_t beat;
      beat = owed[index];
      owed.delete(index);
      credits--;
      return beat;
    endfunction
  endclass

endpackage
