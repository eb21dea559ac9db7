package rib_model_pkg;

  localparam int LIST_DEPTH = 4;
  localparam int ROWS       = 128;

  // Column arithmetic modulo 2048
  function automatic int unsigned column_add(int unsigned column, int offset);
    return (column + offset) & 11'h7ff;
  endfunction

  // True when x is at or before y
  function automatic bit at_or_before(int unsigned x, int unsigned y);
    return ((y - x) & 11'h7ff) < 1024;
  endfunction

  function automatic bit [47:0] return_word(int unsigned row, int unsigned column, int unsigned range_value,
                                            int unsigned reflectivity, int unsigned pulse_width);
    return {1'b0, row[6:0], column[10:0], range_value[15:0], reflectivity[7:0], pulse_width[4:0]};
  endfunction

  function automatic bit [47:0] marker_word(int unsigned column);
    return {1'b1, 7'd0, column[10:0], 29'd0};
  endfunction

  // Transaction-level model of the whole block. Items enter in the order in which the ingress
  // accepted them. Per lane that order is the order inside the block, and the bench keeps every
  // cell whose returns come from more than one lane free of order effects.
  class rib_model;

    // ACTIVE SETTINGS
    bit          sort_key;
    int unsigned range_gate;
    int unsigned start_column;

    // WINDOW AND LANE STATE
    bit          running;
    int unsigned base;
    bit          active         [4];
    int unsigned closed         [4];
    bit          enable_pending [4];

    // CELLS AND FRAMES
    bit [32*LIST_DEPTH-1:0] cells [int unsigned];
    int unsigned            frame_queue [$];

    // COUNTERS
    int unsigned accepted;
    int unsigned behind;
    int unsigned inserted;
    int unsigned duplicate;
    int unsigned below;
    int unsigned pushed;
    int unsigned late;
    int unsigned frames;

    // RETURNS THAT MAY BE LATE
    bit          late_allowed [int unsigned];
    bit [31:0]   late_pending [int unsigned];   // slot word, held until its frame shows it or not

    function new();
      core_reset();
    endfunction

    // Core reset clears counters and every setting
    function void core_reset();
      accepted  = 0;
      behind    = 0;
      inserted  = 0;
      duplicate = 0;
      below     = 0;
      pushed    = 0;
      late      = 0;
      frames    = 0;

      late_allowed.delete();
      late_pending.delete();
      flush(1'b0, 0, 0, 4'b0000);
      running   = 1'b0;
    endfunction

    // Engine enable. The cells of keep_column stay for a frame that is in progress.
    function void flush(bit key, int unsigned gate, int unsigned start, bit [3:0] lane_enable,
                        int keep_column = -1);
      bit [32*LIST_DEPTH-1:0] kept [int unsigned];
      int unsigned            key_base;
      if (keep_column >= 0) begin
        key_base = keep_column * ROWS;
        for (int row = 0; row < ROWS; row++)
          if (cells.exists(key_base + row))
            kept[key_base + row] = cells[key_base + row];
      end
      running      = 1'b1;
      sort_key     = key;
      range_gate   = gate & 16'hffff;
      start_column = start & 11'h7ff;
      base         = start_column;
      for (int lane = 0; lane < 4; lane++) begin
        active[lane]         = lane_enable[lane];
        closed[lane]         = column_add(start_column, -1);
        enable_pending[lane] = 1'b0;
      end
      cells.delete();
      frame_queue.delete();
      foreach (kept[key_index])
        cells[key_index] = kept[key_index];
    endfunction

    function bit [3:0] lane_active();
      for (int lane = 0; lane < 4; lane++)
        lane_active[lane] = active[lane];
    endfunction

    // A lane enable waits for the next base advance
    function void request_lane_enable(int lane);
      if (!active[lane])
        enable_pending[lane] = 1'b1;
    endfunction

    function void lane_disable(int lane);
      active[lane]         = 1'b0;
      enable_pending[lane] = 1'b0;
      advance();
    endfunction

    // Base advance over every column that all active lanes have closed
    function void advance();
      bit any_active;
      bit all_closed;
      forever begin
        any_active = 1'b0;
        all_closed = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          if (active[lane]) begin
            any_active = 1'b1;
            if (!at_or_before(base, closed[lane]))
              all_closed = 1'b0;
          end
        end
        // With no lane active every column counts as closed, and the stream takes one a frame, so
        // those columns are handed out by idle_frame as their frames arrive.
        if (!any_active || !all_closed)
          break;
        frame_queue.push_back(base);
        base = column_add(base, 1);
        for (int lane = 0; lane < 4; lane++) begin
          if (enable_pending[lane]) begin
            enable_pending[lane] = 1'b0;
            active[lane]         = 1'b1;
            closed[lane]         = column_add(base, -1);
          end
        end
      end
    endfunction

    function bit any_lane_active();
      for (int lane = 0; lane < 4; lane++)
        if (active[lane])
          return 1'b1;
      return 1'b0;
    endfunction

    // Frame of a column drained with no lane active
    function bit idle_frame(output int unsigned column);
      if (!running || any_lane_active())
        return 1'b0;
      column = base;
      base   = column_add(base, 1);
      return 1'b1;
    endfunction

    // Lanes enabled while none was active join at the block's base, which the bench reads once the
    // first of them is ready. Every column before it drains as it stood.
    function void lane_join(int unsigned block_base);
      while (base != block_base) begin
        frame_queue.push_back(base);
        base = column_add(base, 1);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (enable_pending[lane]) begin
          enable_pending[lane] = 1'b0;
          active[lane]         = 1'b1;
          closed[lane]         = column_add(base, -1);
        end
      end
    endfunction

    function bit behind_window(int unsigned column);
      return ((column - base) & 11'h7ff) >= 1024;
    endfunction

    // One accepted ingress word
    function void accept(int lane, bit [47:0] word);
      int unsigned column;
      column = word[39:29];

      // An item on a lane still waiting here means that the block's base has already advanced,
      // which the model, being ahead of the block, takes as its own base.
      if (enable_pending[lane]) begin
        enable_pending[lane] = 1'b0;
        active[lane]         = 1'b1;
        closed[lane]         = column_add(base, -1);
      end

      if (word[47]) begin
        if (at_or_before(column, closed[lane]) || behind_window(column))
          return;
        closed[lane] = column;
        advance();
        return;
      end
      accepted++;
      if (at_or_before(column, closed[lane]) || behind_window(column)) begin
        behind++;
        return;
      end
      if (!at_or_before(column_add(column, -1), closed[lane])) begin
        closed[lane] = column_add(column, -1);
        advance();
      end
      if (late_allowed.exists(column * ROWS + word[46:40])) begin
        late_allowed.delete(column * ROWS + word[46:40]);
        late_pending[column * ROWS + word[46:40]] = {1'b1, lane[1:0], word[28:13], word[12:5], word[4:0]};
        return;
      end
      insert(lane, column, word[46:40], word[28:13], word[12:5], word[4:0]);
    endfunction

    // A return to an empty cell that the block may drop as late (the base column of a joining
    // lane). Its frame decides: the return is inserted if slot 0 shows it, and counted late if not.
    function void allow_late(int unsigned column, int unsigned row);
      late_allowed[(column & 11'h7ff) * ROWS + row] = 1'b1;
    endfunction

    function void settle_late(int unsigned column, int beat, bit [63:0] data);
      int unsigned key;
      if (beat >= 64)
        return;
      for (int half = 0; half < 2; half++) begin
        key = column * ROWS + 2 * beat + half;
        if (!late_pending.exists(key))
          continue;
        if (data[32*half +: 32] == late_pending[key]) begin
          cells[key] = {{(32*LIST_DEPTH-32){1'b0}}, late_pending[key]};
          inserted++;
        end else
          late++;
        late_pending.delete(key);
      end
    endfunction

    function bit ranks_above(bit [31:0] candidate, bit [31:0] slot);
      if (sort_key)
        return candidate[28:13] < slot[28:13];
      return candidate[12:5] > slot[12:5];
    endfunction

    // Merge stage of a slice
    function void insert(int lane, int unsigned column, int unsigned row, bit [15:0] range_value,
                         bit [7:0] reflectivity, bit [4:0] pulse_width);
      bit [32*LIST_DEPTH-1:0] list;
      bit [31:0]              slot [LIST_DEPTH];
      bit [31:0]              candidate;
      int unsigned            key;
      int                     count;
      int                     position;
      int                     distance;

      key  = column * ROWS + row;
      list = cells.exists(key) ? cells[key] : '0;
      count = 0;
      for (int k = 0; k < LIST_DEPTH; k++) begin
        slot[k] = list[32*k +: 32];
        if (slot[k][31])
          count++;
      end

      for (int k = 0; k < count; k++) begin
        distance = int'(range_value) - int'(slot[k][28:13]);
        if (distance < 0)
          distance = -distance;
        if (distance <= int'(range_gate)) begin
          duplicate++;
          return;
        end
      end

      candidate = {1'b1, lane[1:0], range_value, reflectivity, pulse_width};
      position  = count;
      for (int k = 0; k < count; k++) begin
        if (ranks_above(candidate, slot[k])) begin
          position = k;
          break;
        end
      end
      if (position >= LIST_DEPTH) begin
        below++;
        return;
      end
      if (count == LIST_DEPTH)
        pushed++;
      for (int k = LIST_DEPTH - 1; k > position; k--)
        slot[k] = slot[k-1];
      slot[position] = candidate;
      inserted++;
      for (int k = 0; k < LIST_DEPTH; k++)
        list[32*k +: 32] = slot[k];
      cells[key] = list;
    endfunction

    function bit [31:0] slot_of(int unsigned column, int unsigned row, int layer);
      int unsigned key;
      key = column * ROWS + row;
      if (!cells.exists(key))
        return 32'd0;
      return cells[key][32*layer +: 32];
    endfunction

    // Stream beat: layer-major, two rows a beat
    function bit [63:0] frame_beat(int unsigned column, int beat);
      int layer;
      int pair;
      layer = beat / 64;
      pair  = beat % 64;
      return {slot_of(column, 2*pair + 1, layer), slot_of(column, 2*pair, layer)};
    endfunction

    function void frame_done(int unsigned column);
      for (int row = 0; row < ROWS; row++)
        cells.delete(column * ROWS + row);
      frames++;
    endfunction

    function int unsigned list_update_pct();
      if (accepted == 0)
        return 0;
      return (64'(inserted) * 100) / accepted;
    endfunction

  endclass

endpackage
