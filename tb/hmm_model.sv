package hmm_model_pkg;

  localparam int BANKS = 8;
  localparam int ROWS = 32;
  localparam int SEGMENTS = 8;
  localparam int BANK_COLUMNS = 128;
  localparam int LINKS = 16;
  localparam int MAX_CLUSTERS = 263;           // output capacity of one trigger
  localparam int MAX_BANK_WORDS = 120;
  localparam int OUTPUT_DEPTH = 16;

  // LINK RECORDS
  typedef struct {
    bit [4:0] tag;
    bit last;
    bit [3:0] row;
    bit [2:0] segment;
    bit [63:0] tot;
    bit measure;                               // completes a trigger whose latency is measured
    int gap;                                   // idle cycles before the record is offered
  } link_record_t;

  typedef struct {
    bit [63:0] data;
    int close_row;
    int close_read;                            // scan cycle 8 * close_row + 7, the closing row's last read
    int hull_read;                             // scan cycle of the read after the hull's east end
    bit matched;
  } expected_record_t;

  // MODULE GEOMETRY
  function automatic bit [63:0] reverse_pixels(bit [63:0] word);
    bit [63:0] result;
    for (int pixel = 0; pixel < 16; pixel++) begin
      result[4 * pixel +: 4] = word[4 * (15 - pixel) +: 4];
    end
    return result;
  endfunction

  function automatic int link_module_row(int link, int chip_row);
    return (link >= 8) ? 31 - chip_row : chip_row;
  endfunction

  function automatic int link_bank_segment(int link, int segment);
    return (link >= 8) ? 7 - segment : segment;
  endfunction

  // Module coordinates of a pixel to the link that sends it.
  function automatic int pixel_link(int row, int column);
    return (row >= 16) ? 8 + column / BANK_COLUMNS : column / BANK_COLUMNS;
  endfunction

  // TAG ORDER
  // Returns 0 for equal, 1 for newer and -1 for older than the trigger being filled.
  function automatic int tag_order(bit [4:0] tag, bit [4:0] fill_tag);
    bit [4:0] ahead;
    ahead = tag - fill_tag;
    if (ahead == 0) return 0;
    if (ahead <= 15) return 1;
    return -1;
  endfunction

  // RECORD FIELDS
  function automatic bit [63:0] cluster_word(bit [4:0] tag, int west, int north, int east, int south,
                                             int pixels, int charge);
    bit [63:0] word;
    word = '0;
    word[4:0] = tag;
    word[14:5] = west[9:0];
    word[19:15] = north[4:0];
    word[24:20] = (east - west > 31) ? 5'd31 : 5'(east - west);
    word[29:25] = 5'(south - north);
    word[36:30] = (pixels > 127) ? 7'd127 : 7'(pixels);
    word[48:37] = (charge > 4095) ? 12'd4095 : 12'(charge);
    return word;
  endfunction

  function automatic int word_close_row(bit [63:0] word);
    int south;
    south = int'(word[19:15]) + int'(word[29:25]);
    return (south + 1 > 31) ? 31 : south + 1;
  endfunction

  // HIT MAP
  class hmm_hitmap;
    bit [63:0] word [BANKS][ROWS][SEGMENTS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int bank = 0; bank < BANKS; bank++)
        for (int row = 0; row < ROWS; row++)
          for (int segment = 0; segment < SEGMENTS; segment++)
            word[bank][row][segment] = '0;
    endfunction

    function void copy_from(hmm_hitmap other);
      word = other.word;
    endfunction

    function int pixel(int row, int column);
      int bank;
      int bank_column;
      bank = column / BANK_COLUMNS;
      bank_column = column % BANK_COLUMNS;
      return int'(word[bank][row][bank_column / 16][4 * (bank_column % 16) +: 4]);
    endfunction

    function void set_pixel(int row, int column, int tot);
      int bank;
      int bank_column;
      bank = column / BANK_COLUMNS;
      bank_column = column % BANK_COLUMNS;
      word[bank][row][bank_column / 16][4 * (bank_column % 16) +: 4] = tot[3:0];
    endfunction

    // All-zero records never write, and a later record replaces the segment.
    function void write_record(int link, link_record_t record);
      if (record.tot == 0) return;
      word[link % 8][link_module_row(link, record.row)][link_bank_segment(link, record.segment)] =
          (link >= 8) ? reverse_pixels(record.tot) : record.tot;
    endfunction

    function bit [63:0] link_tot(int link, int chip_row, int segment);
      bit [63:0] stored;
      stored = word[link % 8][link_module_row(link, chip_row)][link_bank_segment(link, segment)];
      return (link >= 8) ? reverse_pixels(stored) : stored;
    endfunction

    function int bank_words(int bank);
      int count;
      count = 0;
      for (int row = 0; row < ROWS; row++)
        for (int segment = 0; segment < SEGMENTS; segment++)
          if (word[bank][row][segment] != 0) count++;
      return count;
    endfunction

    function bit [127:0] row_mask(int bank, int row);
      bit [127:0] mask;
      for (int column = 0; column < BANK_COLUMNS; column++)
        mask[column] = (word[bank][row][column / 16][4 * (column % 16) +: 4] != 0);
      return mask;
    endfunction

    function int row_runs(int bank, int row);
      bit [127:0] mask;
      int count;
      mask = row_mask(bank, row);
      count = 0;
      for (int column = 0; column < BANK_COLUMNS; column++)
        if (mask[column] && (column == 0 || !mask[column - 1])) count++;
      return count;
    endfunction
  endclass

  // BANK CLUSTERS
  typedef struct {
    int bank;
    int west;
    int east;
    int north;
    int south;
    int pixels;
    int charge;
    bit [31:0] west_rows;                      // rows with a pixel on bank column 0
    bit [31:0] east_rows;                      // rows with a pixel on bank column 127
    int previous_low;
    int previous_high;
    bit has_previous;
    int current_low;
    int current_high;
    bit has_current;
    int hull_read;
  } partial_t;

  // TRIGGER
  class hmm_trigger;
    bit [4:0] tag;
    bit mismatch;
    bit discarded;
    hmm_hitmap map;
    longint complete_cycle;
    bit measure;

    expected_record_t records[$];
    bit bound_ok;                              // every bank row within TABLE_DEPTH runs
    bit overflow_certain;                      // a run finds every entry in use and none being released
    int table_overflow_runs;                   // runs that find an ideal table full
    bit merger_fold;                           // more boundary clusters open in a bank than the merger keeps
    bit within_conditions;                     // all conditions of the sustained rate
    int total_pixels;
    int total_charge;
    int max_bank_words;
    int max_row_runs;

    function new(bit [4:0] tag_value);
      tag = tag_value;
      mismatch = 0;
      discarded = 0;
      map = new();
      complete_cycle = 0;
      measure = 0;
    endfunction

    // Segment of a previous-row hull's east end widened by one column.
    function int reach_segment(int high);
      return ((high + 1 > BANK_COLUMNS - 1) ? BANK_COLUMNS - 1 : high + 1) / 16;
    endfunction

    // Span rule per bank, then joining across the seven boundaries.
    function void analyse(int table_depth);
      partial_t closed[$];
      int merged_entries;
      int parent[$];
      int group_of[$];
      records.delete();
      bound_ok = 1;
      overflow_certain = 0;
      table_overflow_runs = 0;
      merger_fold = 0;
      total_pixels = 0;
      total_charge = 0;
      max_bank_words = 0;
      max_row_runs = 0;

      for (int bank = 0; bank < BANKS; bank++) begin
        partial_t open[$];
        if (map.bank_words(bank) > max_bank_words) max_bank_words = map.bank_words(bank);

        for (int row = 0; row < ROWS; row++) begin
          bit [127:0] mask;
          int run_low[$];
          int run_high[$];
          mask = map.row_mask(bank, row);

          // RUNS OF THE ROW
          for (int column = 0; column < BANK_COLUMNS; column++) begin
            if (mask[column] && (column == 0 || !mask[column - 1])) run_low.push_back(column);
            if (mask[column] && (column == BANK_COLUMNS - 1 || !mask[column + 1])) run_high.push_back(column);
          end
          if (run_low.size() > table_depth) bound_ok = 0;
          if (run_low.size() > max_row_runs) max_row_runs = run_low.size();
          merged_entries = 0;

          foreach (run_low[run]) begin
            int low;
            int high;
            int joined[$];
            int target;
            low = run_low[run];
            high = run_high[run];

            for (int index = 0; index < open.size(); index++)
              if (open[index].has_previous && low <= open[index].previous_high + 1 &&
                  high >= open[index].previous_low - 1)
                joined.push_back(index);

            if (joined.size() == 0) begin
              partial_t fresh;
              int occupied;
              int position;
              int next_low;

              // TABLE OCCUPANCY
              // A run that finds every entry in use waits for an entry that is being released, and
              // is folded only when none is. Entries merged in this row stay in use until the row
              // ends. A previous-row entry is released once the scan position has passed the
              // segment of its east end plus one column. The position of a run is its own segment
              // while another run of the same word follows, else the segment after it.
              next_low = (run + 1 < run_low.size()) ? run_low[run + 1] : BANK_COLUMNS;
              position = (next_low / 16 < high / 16 + 1) ? next_low / 16 : high / 16 + 1;
              occupied = merged_entries;
              foreach (open[index])
                if (open[index].has_current ||
                    (open[index].has_previous && reach_segment(open[index].previous_high) >= position))
                  occupied++;
              if (occupied >= 2 * table_depth) begin
                overflow_certain = 1;
                table_overflow_runs++;
              end

              fresh.bank = bank;
              fresh.west = low;
              fresh.east = high;
              fresh.north = row;
              fresh.south = row;
              fresh.pixels = 0;
              fresh.charge = 0;
              fresh.west_rows = '0;
              fresh.east_rows = '0;
              fresh.previous_low = 0;
              fresh.previous_high = 0;
              fresh.has_previous = 0;
              fresh.current_low = low;
              fresh.current_high = high;
              fresh.has_current = 1;
              fresh.hull_read = 0;
              open.push_back(fresh);
              target = open.size() - 1;
            end else begin
              target = joined[0];
              for (int index = joined.size() - 1; index >= 1; index--) begin
                partial_t other;
                other = open[joined[index]];
                open[target].west = (other.west < open[target].west) ? other.west : open[target].west;
                open[target].east = (other.east > open[target].east) ? other.east : open[target].east;
                open[target].north = (other.north < open[target].north) ? other.north : open[target].north;
                open[target].south = (other.south > open[target].south) ? other.south : open[target].south;
                open[target].pixels += other.pixels;
                open[target].charge += other.charge;
                open[target].west_rows |= other.west_rows;
                open[target].east_rows |= other.east_rows;
                if (other.previous_low < open[target].previous_low) open[target].previous_low = other.previous_low;
                if (other.previous_high > open[target].previous_high) open[target].previous_high = other.previous_high;
                if (other.has_current) begin
                  if (!open[target].has_current) begin
                    open[target].current_low = other.current_low;
                    open[target].current_high = other.current_high;
                    open[target].has_current = 1;
                  end else begin
                    if (other.current_low < open[target].current_low) open[target].current_low = other.current_low;
                    if (other.current_high > open[target].current_high) open[target].current_high = other.current_high;
                  end
                end
                open.delete(joined[index]);
                merged_entries++;
              end
              if (!open[target].has_current) begin
                open[target].current_low = low;
                open[target].current_high = high;
                open[target].has_current = 1;
              end else begin
                if (low < open[target].current_low) open[target].current_low = low;
                if (high > open[target].current_high) open[target].current_high = high;
              end
            end

            // PIXELS OF THE RUN
            for (int column = low; column <= high; column++) begin
              int tot;
              tot = int'(map.word[bank][row][column / 16][4 * (column % 16) +: 4]);
              open[target].pixels++;
              open[target].charge += tot;
              total_pixels++;
              total_charge += tot;
            end
            if (low < open[target].west) open[target].west = low;
            if (high > open[target].east) open[target].east = high;
            if (row < open[target].north) open[target].north = row;
            if (row > open[target].south) open[target].south = row;
            if (low == 0) open[target].west_rows[row] = 1'b1;
            if (high == BANK_COLUMNS - 1) open[target].east_rows[row] = 1'b1;
          end

          // END OF ROW
          // The merger keeps TABLE_DEPTH boundary records per scanner. Beyond that an owner may be
          // left out of its group and leave as a record of its own.
          begin
            int linked;
            linked = 0;
            foreach (open[index])
              if ((bank > 0 && open[index].west_rows != 0) || (bank < BANKS - 1 && open[index].east_rows != 0)) linked++;
            if (linked > table_depth) merger_fold = 1;
          end
          for (int index = open.size() - 1; index >= 0; index--) begin
            if (open[index].has_current) begin
              open[index].previous_low = open[index].current_low;
              open[index].previous_high = open[index].current_high;
              open[index].has_previous = 1;
              open[index].has_current = 0;
            end else begin
              int segment;
              segment = (open[index].previous_high + 1) / 16;
              if (segment > 7) segment = 7;
              if (bank > 0 && open[index].west_rows[row - 1]) segment = 7;
              open[index].hull_read = 8 * row + segment;
              closed.push_back(open[index]);
              open.delete(index);
            end
          end
        end

        foreach (open[index]) begin
          open[index].hull_read = 8 * 31 + 7;
          closed.push_back(open[index]);
        end
      end

      // JOINS ACROSS BANK BOUNDARIES
      foreach (closed[index]) parent.push_back(index);
      foreach (closed[left]) begin
        if (closed[left].east_rows == 0 || closed[left].bank == BANKS - 1) continue;
        foreach (closed[right]) begin
          bit [31:0] reach;
          if (closed[right].bank != closed[left].bank + 1 || closed[right].west_rows == 0) continue;
          reach = closed[right].west_rows | (closed[right].west_rows << 1) | (closed[right].west_rows >> 1);
          if ((closed[left].east_rows & reach) != 0) begin
            int root_left;
            int root_right;
            root_left = left;
            while (parent[root_left] != root_left) root_left = parent[root_left];
            root_right = right;
            while (parent[root_right] != root_right) root_right = parent[root_right];
            if (root_left < root_right) parent[root_right] = root_left;
            else parent[root_left] = root_right;
          end
        end
      end

      // RECORDS
      foreach (closed[index]) begin
        int root;
        root = index;
        while (parent[root] != root) root = parent[root];
        group_of.push_back(root);
      end
      foreach (closed[root]) begin
        int west;
        int east;
        int north;
        int south;
        int pixels;
        int charge;
        int members;
        expected_record_t record;
        if (group_of[root] != root) continue;
        west = 1 << 20;
        east = -1;
        north = 99;
        south = -1;
        pixels = 0;
        charge = 0;
        members = 0;
        foreach (closed[index]) begin
          if (group_of[index] != root) continue;
          members++;
          if (BANK_COLUMNS * closed[index].bank + closed[index].west < west)
            west = BANK_COLUMNS * closed[index].bank + closed[index].west;
          if (BANK_COLUMNS * closed[index].bank + closed[index].east > east)
            east = BANK_COLUMNS * closed[index].bank + closed[index].east;
          if (closed[index].north < north) north = closed[index].north;
          if (closed[index].south > south) south = closed[index].south;
          pixels += closed[index].pixels;
          charge += closed[index].charge;
        end
        record.data = cluster_word(tag, west, north, east, south, pixels, charge);
        record.close_row = (south + 1 > 31) ? 31 : south + 1;
        record.close_read = 8 * record.close_row + 7;
        record.hull_read = (members > 1) ? record.close_read : closed[root].hull_read;
        record.matched = 0;
        records.push_back(record);
      end

      within_conditions = bound_ok && max_bank_words <= MAX_BANK_WORDS && records.size() <= MAX_CLUSTERS &&
                          window_ok();
    endfunction

    // At most 8k + OUTPUT_DEPTH clusters close in any k consecutive rows.
    function bit window_ok();
      int per_row[ROWS];
      for (int row = 0; row < ROWS; row++) per_row[row] = 0;
      foreach (records[index]) per_row[records[index].close_row]++;
      for (int first = 0; first < ROWS; first++) begin
        int sum;
        sum = 0;
        for (int last = first; last < ROWS; last++) begin
          sum += per_row[last];
          if (sum > 8 * (last - first + 1) + OUTPUT_DEPTH) return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // TRIGGER ASSIGNMENT
  // Records are classified by tag in the order in which the ports take them.
  class hmm_assigner;
    bit fill_valid;
    hmm_trigger fill;
    bit done [LINKS];
    bit discarding [LINKS];
    link_record_t pending [LINKS][$];
    hmm_trigger completed[$];

    function new();
      reset();
    endfunction

    function void reset();
      fill_valid = 0;
      fill = new(5'd0);
      for (int link = 0; link < LINKS; link++) begin
        done[link] = 0;
        discarding[link] = 1;
        pending[link].delete();
      end
      completed.delete();
    endfunction

    function void accept(int link, link_record_t record, longint cycle);
      bit measure;
      bit all_done;
      bit progress;
      pending[link].push_back(record);
      measure = record.measure;
      progress = 1;
      while (progress) begin
        progress = 0;
        for (int index = 0; index < LINKS; index++) begin
          while (pending[index].size() > 0 && !done[index]) begin
            link_record_t head;
            head = pending[index][0];
            if (discarding[index]) begin
              void'(pending[index].pop_front());
              if (head.last) discarding[index] = 0;
              continue;
            end
            if (!fill_valid) begin
              fill_valid = 1;
              fill.tag = head.tag;
            end
            case (tag_order(head.tag, fill.tag))
              0: begin
                fill.map.write_record(index, head);
                void'(pending[index].pop_front());
                if (head.last) done[index] = 1;
              end
              -1: begin
                fill.discarded = 1;
                void'(pending[index].pop_front());
              end
              default: begin
                fill.mismatch = 1;
                done[index] = 1;
              end
            endcase
          end
        end
        all_done = fill_valid;
        for (int index = 0; index < LINKS; index++) all_done &= done[index];
        if (all_done) begin
          hmm_trigger next;
          bit [4:0] next_tag;
          fill.complete_cycle = cycle;
          fill.measure = measure;
          measure = 0;
          completed.push_back(fill);
          next_tag = fill.tag + 5'd1;
          next = new(next_tag);
          fill = next;
          for (int index = 0; index < LINKS; index++) done[index] = 0;
          progress = 1;
        end
      end
    endfunction
  endclass

  // SCOREBOARD
  class hmm_scoreboard;
    int table_depth;
    bit verbose;
    hmm_trigger expected[$];
    bit [63:0] received[$];
    int last_close_row;
    int errors;
    string first_error;
    longint trailer_cycles[$];
    bit [63:0] trailers[$];
    int records_total;
    int latency_worst;
    int over_allowance_worst;                  // latency less allowance, against the bound of 8
    int hull_latency_worst;
    int latency_samples;
    bit [63:0] measured_data[$];               // records launched onto a free output
    int measured_latency[$];
    int measured_allowance[$];                 // edges after the closing read with an earlier word at the output
    int measured_hull_latency[$];              // the same records from the read after the hull's east end
    longint busy_edges[$];                     // recent edges at which tvalid was high
    int mismatch_trailers;
    int discarded_trailers;
    int overflow_runs;

    function new(int depth);
      table_depth = depth;
      verbose = 0;
      errors = 0;
      first_error = "";
      latency_worst = 0;
      over_allowance_worst = 0;
      hull_latency_worst = 0;
      latency_samples = 0;
      reset();
    endfunction

    function void clear_counts();
      trailer_cycles.delete();
      trailers.delete();
      records_total = 0;
      mismatch_trailers = 0;
      discarded_trailers = 0;
      overflow_runs = 0;
    endfunction

    // A core reset loses the trigger being sent and every trigger not yet sent, and clears the
    // counters that the status registers mirror.
    function void reset();
      clear_counts();
      expected.delete();
      received.delete();
      last_close_row = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1) first_error = message;
      if (errors <= 20) $display("check failed: %s", message);
    endfunction

    function void take(hmm_assigner assigner);
      while (assigner.completed.size() > 0) begin
        hmm_trigger trigger;
        trigger = assigner.completed.pop_front();
        trigger.analyse(table_depth);
        expected.push_back(trigger);
      end
    endfunction

    function int find(hmm_trigger trigger, bit [63:0] data, bit unmatched_only);
      foreach (trigger.records[index])
        if (trigger.records[index].data == data && !(unmatched_only && trigger.records[index].matched))
          return index;
      return -1;
    endfunction

    // tvalid is high at this edge, so a record that rises later may count it in its allowance.
    function void output_busy(longint busy_edge);
      busy_edges.push_back(busy_edge);
      while (busy_edges.size() > 0 && busy_edges[0] < busy_edge - 4096) void'(busy_edges.pop_front());
    endfunction

    function int allowance(longint close_edge, longint rise_edge);
      int count;
      count = 0;
      foreach (busy_edges[index]) if (busy_edges[index] > close_edge && busy_edges[index] <= rise_edge) count++;
      return count;
    endfunction

    // tvalid rose while the output was free.
    function void launch(bit [63:0] data, bit last, longint cycle);
      hmm_trigger trigger;
      int index;
      int latency;
      int extra;
      int hull_latency;
      longint close_edge;
      if (last || expected.size() == 0) return;
      trigger = expected[0];
      if (!trigger.measure) return;
      index = find(trigger, data, 0);
      if (index < 0) return;
      close_edge = trigger.complete_cycle + 8 + trigger.records[index].close_read;
      latency = int'(cycle - close_edge);
      extra = allowance(close_edge, cycle);
      hull_latency = int'(cycle - (trigger.complete_cycle + 8 + trigger.records[index].hull_read));
      if (verbose)
        $display("trigger %0d: record %h completed at %0d, closing read %0d, hull read %0d, tvalid at %0d, latency %0d and %0d, allowance %0d",
                 trigger.tag, data, trigger.complete_cycle, trigger.records[index].close_read,
                 trigger.records[index].hull_read, cycle, latency, hull_latency, extra);
      latency_samples++;
      if (latency > latency_worst) latency_worst = latency;
      if (latency - extra > over_allowance_worst) over_allowance_worst = latency - extra;
      if (hull_latency > hull_latency_worst) hull_latency_worst = hull_latency;
      measured_data.push_back(data);
      measured_latency.push_back(latency);
      measured_allowance.push_back(extra);
      measured_hull_latency.push_back(hull_latency);
    endfunction

    function void record(bit [63:0] data, bit last, longint cycle);
      hmm_trigger trigger;
      if (expected.size() == 0) begin
        fail($sformatf("word %h (last %0d) with no complete trigger", data, last));
        return;
      end
      trigger = expected[0];
      if (!last) begin
        int close_row;
        if (data[36:30] == 0) fail($sformatf("record %h has a zero pixel count without tlast", data));
        if (data[4:0] != trigger.tag) fail($sformatf("record %h carries tag %0d, trigger %0d is sent", data, data[4:0], trigger.tag));
        if (data[63:49] != 0) fail($sformatf("record %h has seed bits set", data));
        close_row = word_close_row(data);
        if (close_row < last_close_row)
          fail($sformatf("record %h closes in row %0d after a record of row %0d", data, close_row, last_close_row));
        if (close_row > last_close_row) last_close_row = close_row;
        if (!trigger.overflow_certain && !trigger.merger_fold) begin
          int index;
          index = find(trigger, data, 1);
          if (index < 0) fail($sformatf("trigger %0d: unexpected record %h", trigger.tag, data));
          else trigger.records[index].matched = 1;
        end
        received.push_back(data);
        records_total++;
        return;
      end
      trailer(data, cycle);
    endfunction

    function void trailer(bit [63:0] data, longint cycle);
      hmm_trigger trigger;
      int count;
      int overflow;
      trigger = expected.pop_front();
      count = (received.size() > 1023) ? 1023 : received.size();
      overflow = int'(data[19:15]);
      if (data[4:0] != trigger.tag) fail($sformatf("trailer %h: tag %0d, expected %0d", data, data[4:0], trigger.tag));
      if (data[36:30] != 0 || data[63:37] != 0 || data[29:23] != 0) fail($sformatf("trailer %h: reserved bits set", data));
      if (int'(data[14:5]) != count) fail($sformatf("trailer %h: count %0d, %0d records sent", data, data[14:5], count));
      if (data[20] != trigger.mismatch) fail($sformatf("trailer %h: mismatch flag %0d, expected %0d", data, data[20], trigger.mismatch));
      if (data[21] != trigger.discarded) fail($sformatf("trailer %h: discarded flag %0d, expected %0d", data, data[21], trigger.discarded));
      if (data[22] != (overflow != 0)) fail($sformatf("trailer %h: overflow flag and count disagree", data));

      if (overflow == 0) begin
        if (trigger.overflow_certain) fail($sformatf("trigger %0d: no overflow run counted where the table must overflow", trigger.tag));
        if (trigger.overflow_certain || trigger.merger_fold)
          foreach (received[index]) begin
            int match;
            match = find(trigger, received[index], 1);
            if (match < 0) fail($sformatf("trigger %0d: unexpected record %h", trigger.tag, received[index]));
            else trigger.records[match].matched = 1;
          end
        foreach (trigger.records[index])
          if (!trigger.records[index].matched)
            fail($sformatf("trigger %0d: record %h missing", trigger.tag, trigger.records[index].data));
      end else begin
        int pixels;
        int charge;
        bit saturated;
        if (!trigger.overflow_certain && !trigger.merger_fold)
          fail($sformatf("trigger %0d: %0d overflow runs where neither the table nor the merger has to fold", trigger.tag,
                         overflow));
        pixels = 0;
        charge = 0;
        saturated = 0;
        foreach (received[index]) begin
          pixels += int'(received[index][36:30]);
          charge += int'(received[index][48:37]);
          if (received[index][36:30] == 127 || received[index][48:37] == 4095) saturated = 1;
        end
        if (!saturated && (pixels != trigger.total_pixels || charge != trigger.total_charge))
          fail($sformatf("trigger %0d with overflow: %0d pixels and charge %0d sent, %0d and %0d in the map",
                         trigger.tag, pixels, charge, trigger.total_pixels, trigger.total_charge));
      end

      if (data[20]) mismatch_trailers++;
      if (data[21]) discarded_trailers++;
      overflow_runs += overflow;
      trailer_cycles.push_back(cycle);
      trailers.push_back(data);
      received.delete();
      last_close_row = 0;
    endfunction
  endclass

endpackage
