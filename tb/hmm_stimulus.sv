package hmm_stimulus_pkg;
  import hmm_model_pkg::*;

  // RANDOM NUMBERS
  // Own xorshift generator, so that every simulator draws the same stimulus from one seed.
  class hmm_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [63:0] word();
      bit [63:0] value;
      value[63:32] = next();
      value[31:0] = next();
      return value;
    endfunction
  endclass

  // SHAPES
  // Pixel offsets (row, column) of cluster shapes seen on a pixel module.
  typedef struct {
    int rows[$];
    int columns[$];
  } shape_t;

  function automatic shape_t make_shape(int kind, int length);
    shape_t shape;
    case (kind)
      0: begin shape.rows = '{0}; shape.columns = '{0}; end
      1: begin shape.rows = '{0, 0}; shape.columns = '{0, 1}; end
      2: begin shape.rows = '{0, 1}; shape.columns = '{0, 0}; end
      3: begin shape.rows = '{0, 1}; shape.columns = '{0, 1}; end
      4: begin shape.rows = '{0, 1}; shape.columns = '{1, 0}; end
      5: begin shape.rows = '{0, 0, 1, 1}; shape.columns = '{0, 1, 0, 1}; end
      6: begin shape.rows = '{0, 1, 1}; shape.columns = '{0, 0, 1}; end
      7: for (int index = 0; index < length; index++) begin
        shape.rows.push_back(0);
        shape.columns.push_back(index);
      end
      8: for (int index = 0; index < length; index++) begin
        shape.rows.push_back(index);
        shape.columns.push_back(0);
      end
      default: for (int index = 0; index < length; index++) begin
        shape.rows.push_back(index / 2);
        shape.columns.push_back(index);
      end
    endcase
    return shape;
  endfunction

  // HIT MAP BUILDERS
  class hmm_maps;
    hmm_random random;
    int table_depth;

    function new(hmm_random generator, int depth);
      random = generator;
      table_depth = depth;
    endfunction

    function int tot();
      return random.range(1, 15);
    endfunction

    // Places a shape whose pixels and neighbours are free, keeping every bank row within run_limit
    // runs and every bank within word_limit words.
    function bit place(hmm_hitmap map, int row, int column, shape_t shape, int run_limit, int word_limit);
      foreach (shape.rows[index]) begin
        int pixel_row;
        int pixel_column;
        pixel_row = row + shape.rows[index];
        pixel_column = column + shape.columns[index];
        if (pixel_row < 0 || pixel_row >= ROWS || pixel_column < 0 || pixel_column >= BANKS * BANK_COLUMNS) return 0;
        for (int near_row = pixel_row - 1; near_row <= pixel_row + 1; near_row++)
          for (int near_column = pixel_column - 1; near_column <= pixel_column + 1; near_column++)
            if (near_row >= 0 && near_row < ROWS && near_column >= 0 && near_column < BANKS * BANK_COLUMNS)
              if (map.pixel(near_row, near_column) != 0) return 0;
      end
      foreach (shape.rows[index]) map.set_pixel(row + shape.rows[index], column + shape.columns[index], tot());
      foreach (shape.rows[index]) begin
        int bank;
        bank = (column + shape.columns[index]) / BANK_COLUMNS;
        if (map.row_runs(bank, row + shape.rows[index]) > run_limit || map.bank_words(bank) > word_limit) begin
          foreach (shape.rows[undo]) map.set_pixel(row + shape.rows[undo], column + shape.columns[undo], 0);
          return 0;
        end
      end
      return 1;
    endfunction

    function shape_t random_shape();
      int kind;
      kind = random.range(0, 12);
      if (kind > 9) kind = random.range(0, 3);
      return make_shape(kind, random.range(3, 6));
    endfunction

    // Clusters on the seven chip-column boundaries, one shape astride each.
    function void boundary_clusters(hmm_hitmap map, int run_limit, int word_limit);
      for (int boundary = 1; boundary < BANKS; boundary++) begin
        for (int attempt = 0; attempt < 20; attempt++) begin
          shape_t shape;
          int kind;
          int width;
          int row;
          int column;
          kind = random.range(1, 9);
          if (kind == 2 || kind == 8) kind = 3;
          shape = make_shape(kind, random.range(3, 6));
          width = 0;
          foreach (shape.columns[index]) if (shape.columns[index] + 1 > width) width = shape.columns[index] + 1;
          row = random.range(0, 30);
          column = BANK_COLUMNS * boundary - 1 - random.range(0, width - 2);
          if (place(map, row, column, shape, run_limit, word_limit)) break;
        end
      end
    endfunction

    function void random_clusters(hmm_hitmap map, int count, int boundary_percent, int run_limit, int word_limit);
      int placed;
      placed = 0;
      for (int attempt = 0; attempt < 6 * count && placed < count; attempt++) begin
        int row;
        int column;
        shape_t shape;
        if (random.chance(boundary_percent)) begin
          column = BANK_COLUMNS * random.range(1, BANKS - 1);
          column -= random.range(1, 3);
        end else begin
          column = random.range(0, BANKS * BANK_COLUMNS - 1);
        end
        row = random.range(0, ROWS - 1);
        shape = random_shape();
        if (place(map, row, column, shape, run_limit, word_limit)) placed++;
      end
    endfunction

    // Realistic trigger of the sustained workload.
    function void workload(hmm_hitmap map, int count);
      boundary_clusters(map, table_depth, 60);
      random_clusters(map, count, 10, table_depth, 60);
    endfunction

    // Bank rows exactly at the table bound: runs at the east end of one row and at the west end of
    // the next, so that twice TABLE_DEPTH clusters are open at segment 0. Banks are staggered by two
    // rows to keep the closings within the window.
    function void table_bound(hmm_hitmap map);
      for (int bank = 0; bank < BANKS; bank++)
        for (int pair = 0; pair < 3; pair++) begin
          int row;
          row = 10 * pair + 2 * (bank % 4);
          for (int run = 0; run < table_depth; run++) begin
            map.set_pixel(row, BANK_COLUMNS * bank + 100 + 3 * run, tot());
            map.set_pixel(row + 1, BANK_COLUMNS * bank + 4 + 4 * run, tot());
          end
          map.set_pixel(row + 2, BANK_COLUMNS * bank + 4, tot());
        end
    endfunction

    // Twenty-four clusters close in every third row, the most that the closing window allows.
    function void bunched_within(hmm_hitmap map);
      for (int row = 2; row < ROWS; row += 3)
        for (int bank = 0; bank < BANKS; bank++)
          for (int run = 0; run < 3; run++)
            map.set_pixel(row, BANK_COLUMNS * bank + 10 + 40 * run + (row % 4), tot());
    endfunction

    // Two lines beside each side of every boundary touch it once, early and two rows apart from
    // the other side, and run on to rows 20 to 31, so that the merger holds the most waiting groups.
    function void waiting_groups(hmm_hitmap map);
      for (int bank = 0; bank < BANKS; bank++) begin
        int base;
        int last_row[4];
        base = BANK_COLUMNS * bank;
        for (int line = 0; line < 4; line++) last_row[line] = 20 + (4 * bank + line) % 12;
        for (int row = 0; row < ROWS; row++) begin
          if (bank < BANKS - 1) begin
            if (row <= last_row[0]) map.set_pixel(row, base + ((row < 6) ? 127 - row : 121), tot());
            if (row >= 4 && row <= last_row[1]) map.set_pixel(row, base + ((row < 6) ? 131 - row : 125), tot());
          end
          if (bank > 0) begin
            if (row >= 2 && row <= last_row[2]) map.set_pixel(row, base + ((row < 6) ? row - 2 : 4), tot());
            if (row >= 6 && row <= last_row[3]) map.set_pixel(row, base + ((row < 8) ? row - 6 : 2), tot());
          end
        end
      end
    endfunction

    // 263 single pixels, 8 closing in each of rows 1 to 30 and 23 in row 31.
    function void full_output(hmm_hitmap map);
      for (int row = 0; row < ROWS; row++)
        for (int bank = 0; bank < BANKS; bank++) begin
          map.set_pixel(row, BANK_COLUMNS * bank + 8 + 7 * (row % 2) + 20 * (row % 5), tot());
          if (row == ROWS - 1 && bank < 7) map.set_pixel(row, BANK_COLUMNS * bank + 110, tot());
        end
    endfunction

    // Blocks of four runs, two words each, up to the given number of words in one bank.
    function void heavy_bank(hmm_hitmap map, int bank, int words);
      int placed;
      placed = 0;
      for (int row = 0; row < ROWS; row++) begin
        if (row % 5 == 4) continue;
        for (int run = 0; run < 4; run++) begin
          int width;
          if (placed >= words) return;
          width = (words - placed >= 2) ? 30 : 11;
          for (int column = 0; column < width; column++) map.set_pixel(row, BANK_COLUMNS * bank + 32 * run + column, tot());
          placed += (width == 30) ? 2 : 1;
        end
      end
    endfunction

    // Diagonal pairs across every segment boundary of every bank, in both directions.
    function void segment_diagonals(hmm_hitmap map);
      for (int bank = 0; bank < BANKS; bank++)
        for (int boundary = 1; boundary < SEGMENTS; boundary++) begin
          int column;
          int row;
          column = BANK_COLUMNS * bank + 16 * boundary;
          row = 4 * (boundary - 1);
          map.set_pixel(row, column - 1, tot());
          map.set_pixel(row + 1, column, tot());
          map.set_pixel(row + 2, column, tot());
          map.set_pixel(row + 3, column - 1, tot());
        end
    endfunction

    // Contacts across each chip boundary in both directions, including a column-0 partial that
    // closes before the column-127 read of its closing row.
    function void boundary_contacts(hmm_hitmap map);
      for (int boundary = 1; boundary < BANKS; boundary++) begin
        int column;
        column = BANK_COLUMNS * boundary;
        map.set_pixel(1, column, tot());
        map.set_pixel(2, column - 1, tot());
        map.set_pixel(5, column - 1, tot());
        map.set_pixel(6, column, tot());
        for (int offset = -2; offset <= 1; offset++) map.set_pixel(9, column + offset, tot());
        map.set_pixel(12, column - 1, tot());
        map.set_pixel(12, column, tot());
        map.set_pixel(13, column, tot());
        map.set_pixel(15, column - 1, tot());
        map.set_pixel(16, column - 1, tot());
        map.set_pixel(16, column, tot());
        map.set_pixel(19, column - 1, tot());
        map.set_pixel(19, column + 1, tot());
        map.set_pixel(22, column - 1, tot());
        map.set_pixel(24, column, tot());
        map.set_pixel(27, column + 1, tot());
        map.set_pixel(28, column, tot());
        map.set_pixel(29, column - 1, tot());
      end
    endfunction

    // Partials of one scanner that join only through the neighbouring bank.
    function void neighbour_joins(hmm_hitmap map);
      for (int boundary = 1; boundary < BANKS; boundary++) begin
        int column;
        column = BANK_COLUMNS * boundary;
        if (boundary % 2) begin
          for (int row = 3; row <= 11; row++) map.set_pixel(row, column - 1, tot());
          map.set_pixel(3, column, tot());
          map.set_pixel(7, column, tot());
          map.set_pixel(8, column + 1, tot());
          map.set_pixel(12, column, tot());
        end else begin
          for (int row = 18; row <= 26; row++) map.set_pixel(row, column, tot());
          map.set_pixel(17, column - 1, tot());
          map.set_pixel(21, column - 2, tot());
          map.set_pixel(22, column - 1, tot());
          map.set_pixel(26, column - 1, tot());
        end
      end
    endfunction

    // Runs under the gap of a hull, runs across segment and chip-row boundaries, module edges.
    function void gaps_and_edges(hmm_hitmap map);
      for (int bank = 0; bank < BANKS; bank++) begin
        int base;
        base = BANK_COLUMNS * bank;
        for (int column = 20; column <= 30; column++) map.set_pixel(2, base + column, tot());
        map.set_pixel(3, base + 20, tot());
        map.set_pixel(3, base + 30, tot());
        map.set_pixel(4, base + 25, tot());
        map.set_pixel(4, base + 33, tot());
        for (int column = 44; column <= 52; column++) map.set_pixel(7, base + column, tot());
        map.set_pixel(15, base + 60 + bank, tot());
        map.set_pixel(16, base + 61 + bank, tot());
        map.set_pixel(15, base + 90, tot());
        map.set_pixel(16, base + 90, tot());
        map.set_pixel(17, base + 90, tot());
        for (int column = 60; column <= 100; column++) map.set_pixel(25, base + column, tot());
      end
      map.set_pixel(10, 0, tot());
      map.set_pixel(11, BANKS * BANK_COLUMNS - 1, tot());
      map.set_pixel(31, 0, tot());
      map.set_pixel(31, BANKS * BANK_COLUMNS - 1, tot());
    endfunction

    // Four partials of one scanner, each from bank column 0 east and then down to row 31, joined
    // only through a column-127 line of the western neighbour. All close at the end of the scan.
    function void partials_at_scan_end(hmm_hitmap map, int boundary);
      int base;
      base = BANK_COLUMNS * boundary;
      for (int row = 20; row < ROWS; row++) map.set_pixel(row, base - 1, tot());
      for (int partial = 0; partial < 4; partial++) begin
        int east;
        east = 90 - 20 * partial;
        for (int column = 0; column <= east; column++) map.set_pixel(20 + 2 * partial, base + column, tot());
        for (int row = 21 + 2 * partial; row < ROWS; row++) map.set_pixel(row, base + east, tot());
      end
    endfunction

    // TABLE_DEPTH partials in each of banks 1 to 7, each from bank column 0 east and then down to
    // row 31, joined through the western neighbour. The first partial of every bank goes on along
    // column 127. All of them and the first partial of bank 0 form one group that closes at the end
    // of the scan, with TABLE_DEPTH runs in each of the last rows. More partials per bank would put
    // rows beyond the table bound, where the scan may slow down and the closing read moves.
    function void flush_group(hmm_hitmap map);
      int first_row;
      first_row = ROWS - 2 * table_depth - 4;
      for (int bank = 0; bank < BANKS; bank++) begin
        int base;
        base = BANK_COLUMNS * bank;
        for (int column = 0; column < BANK_COLUMNS; column++) map.set_pixel(first_row, base + column, tot());
        for (int row = first_row + 1; row < ROWS; row++) map.set_pixel(row, base + BANK_COLUMNS - 1, tot());
        if (bank == 0) continue;
        for (int partial = 1; partial < table_depth; partial++) begin
          int east;
          east = BANK_COLUMNS - 1 - (120 * partial) / table_depth;
          for (int column = 0; column <= east; column++) map.set_pixel(first_row + 2 * partial, base + column, tot());
          for (int row = first_row + 2 * partial + 1; row < ROWS; row++) map.set_pixel(row, base + east, tot());
        end
      end
    endfunction

    // Four prongs in rows 27 to 30 of every bank, joined by a bar along row 31 across the module.
    function void row31_bar(hmm_hitmap map);
      for (int column = 0; column < BANKS * BANK_COLUMNS; column++) map.set_pixel(ROWS - 1, column, tot());
      for (int bank = 0; bank < BANKS; bank++)
        for (int prong = 0; prong < table_depth; prong++)
          for (int row = ROWS - 5; row < ROWS - 1; row++)
            map.set_pixel(row, BANK_COLUMNS * bank + 10 + (BANK_COLUMNS / table_depth) * prong, tot());
    endfunction

    // Clusters closing in distinct rows for the latency measurement.
    function void isolated(hmm_hitmap map, int variant);
      if (variant == 3) begin
        partials_at_scan_end(map, 3);
        for (int index = 0; index < 4; index++) map.set_pixel(1 + 4 * index, 64 + 200 * index, tot());
        return;
      end
      for (int index = 0; index < 8; index++) begin
        int row;
        int column;
        row = 1 + 4 * index;
        if (row > 31) row = 31;
        column = BANK_COLUMNS * ((index + variant) % BANKS) + 16 * ((index + 3 * variant) % 8) + 5 + variant;
        case ((index + variant) % 4)
          0: map.set_pixel(row, column, tot());
          1: begin
            map.set_pixel(row, column, tot());
            map.set_pixel(row, column + 1, tot());
          end
          2: begin
            map.set_pixel(row - 1, BANK_COLUMNS * ((index % 7) + 1) - 1, tot());
            map.set_pixel(row, BANK_COLUMNS * ((index % 7) + 1), tot());
          end
          default: map.set_pixel(row, column + 10, tot());
        endcase
      end
      map.set_pixel(30, 500 + variant, tot());
      map.set_pixel(31, 520 + variant, tot());
    endfunction

    // MERGES
    // Combs in every bank: two to four prongs start in different rows and are joined by a bar, so
    // that open clusters of one bank merge and their sums are combined. Outer prongs may lean
    // outwards, so that a join depends on the previous row's hull, and may reach columns 0 and 127.
    function void combs(hmm_hitmap map, int first_row);
      for (int bank = 0; bank < BANKS; bank++)
        for (int band = first_row; band + 8 <= ROWS; band += 8) begin
          int prongs;
          int spacing;
          int base;
          int column [4];
          int width [4];
          int start [4];
          int slope [4];
          int low;
          int high;
          bit two_bars;
          prongs = random.range(2, 4);
          spacing = random.range(3, 10);
          case (random.range(0, 3))
            0: base = 0;
            1: base = BANK_COLUMNS - 2 - spacing * (prongs - 1);
            default: base = random.range(0, BANK_COLUMNS - 8 - spacing * (prongs - 1));
          endcase
          for (int prong = 0; prong < prongs; prong++) begin
            column[prong] = base + spacing * prong;
            width[prong] = (spacing > 4) ? random.range(1, 2) : 1;
            start[prong] = band + random.range(0, 3);
            slope[prong] = 0;
          end
          if (random.chance(60)) slope[0] = -1;
          if (random.chance(60)) slope[prongs - 1] = 1;
          low = BANK_COLUMNS;
          high = 0;
          for (int prong = 0; prong < prongs; prong++)
            for (int row = start[prong]; row <= band + 5; row++) begin
              int left;
              left = column[prong] + slope[prong] * width[prong] * (row - start[prong]);
              if (left < 0) left = 0;
              if (left + width[prong] > BANK_COLUMNS) left = BANK_COLUMNS - width[prong];
              for (int offset = 0; offset < width[prong]; offset++)
                map.set_pixel(row, BANK_COLUMNS * bank + left + offset, tot());
              if (row == band + 5 && left < low) low = left;
              if (row == band + 5 && left + width[prong] - 1 > high) high = left + width[prong] - 1;
            end

          // One bar across all prongs, or pairs joined first and the pairs one row later.
          two_bars = (prongs > 2) && random.chance(50);
          if (two_bars) begin
            int middle;
            middle = column[1] + width[1];
            for (int bank_column = low; bank_column < middle; bank_column++)
              map.set_pixel(band + 6, BANK_COLUMNS * bank + bank_column, tot());
            for (int bank_column = column[2]; bank_column <= high; bank_column++)
              map.set_pixel(band + 6, BANK_COLUMNS * bank + bank_column, tot());
            for (int bank_column = middle - 1; bank_column <= column[2]; bank_column++)
              map.set_pixel(band + 7, BANK_COLUMNS * bank + bank_column, tot());
          end else begin
            int hole;
            hole = random.range(low + 1, high - 1);
            for (int bank_column = low; bank_column <= high; bank_column++)
              if (bank_column != hole || random.chance(50)) map.set_pixel(band + 6, BANK_COLUMNS * bank + bank_column, tot());
          end
        end
    endfunction

    // Staircases that climb east across bank column 64, each step joined only through the
    // previous row's high bound, four in a bank row.
    function void staircases(hmm_hitmap map);
      for (int bank = 0; bank < BANKS; bank++)
        for (int band = 0; band + 7 <= ROWS; band += 7) begin
          int stairs;
          stairs = random.range(2, 4);
          for (int stair = 0; stair < stairs; stair++) begin
            int left;
            int width;
            width = random.range(1, 3);
            left = 20 + 26 * stair + random.range(0, 4) + 2 * bank - 6 * band / 7;
            if (left < 0) left = 0;
            for (int row = band + stair % 2; row < band + 6; row++) begin
              for (int offset = 0; offset < width && left + offset < BANK_COLUMNS; offset++)
                map.set_pixel(row, BANK_COLUMNS * bank + left + offset, tot());
              left += width;
            end
          end
        end
    endfunction

    // Random blobs of about half density, which give merges, runs under gaps of the row above and
    // single pixels. A blob that would put a bank row beyond run_limit runs is taken out again.
    function void blobs(hmm_hitmap map, int count, int run_limit);
      for (int blob = 0; blob < count; blob++) begin
        int row;
        int column;
        int height;
        int width;
        int bank;
        bit [3:0] saved [8][24];
        bit fits;
        height = random.range(2, 8);
        width = random.range(3, 24);
        row = random.range(0, ROWS - height);
        bank = random.range(0, BANKS - 1);
        column = BANK_COLUMNS * bank + random.range(0, BANK_COLUMNS - 1);
        if (random.chance(20)) column = BANK_COLUMNS * bank + BANK_COLUMNS - width / 2;
        if (column + width > BANKS * BANK_COLUMNS) column = BANKS * BANK_COLUMNS - width;
        for (int y = 0; y < height; y++)
          for (int x = 0; x < width; x++) begin
            saved[y][x] = 4'(map.pixel(row + y, column + x));
            if (random.chance(50)) map.set_pixel(row + y, column + x, tot());
          end
        fits = 1;
        for (int y = 0; y < height; y++)
          for (int near = column / BANK_COLUMNS; near <= (column + width - 1) / BANK_COLUMNS; near++)
            if (map.row_runs(near, row + y) > run_limit) fits = 0;
        if (!fits)
          for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++) map.set_pixel(row + y, column + x, saved[y][x]);
      end
    endfunction

    // BEYOND THE CONDITIONS
    // 192 words in one bank, four runs of two segments in 24 rows.
    function void bank_overload(hmm_hitmap map, int bank);
      for (int row = 0; row < 30; row++) begin
        if (row % 5 == 4) continue;
        for (int run = 0; run < 4; run++)
          for (int column = 0; column < 30; column++)
            map.set_pixel(row, BANK_COLUMNS * bank + 32 * run + column, tot());
      end
    endfunction

    // Twice TABLE_DEPTH single pixels at the east end of one row fill the table, which is still full
    // when as many runs arrive at the west end of the next row (one segment of eight runs for a depth
    // of 4). Every run of the second row overflows.
    function void table_overflow(hmm_hitmap map, int bank, int row);
      for (int run = 0; run < 2 * table_depth; run++) begin
        map.set_pixel(row, BANK_COLUMNS * (bank + 1) - 4 * table_depth + 2 * run, tot());
        map.set_pixel(row + 1, BANK_COLUMNS * bank + 2 * run, tot());
      end
    endfunction

    // Bank rows of four runs in segments 0 to 6 and one more in segment 7, which becomes the row's
    // tail run at the row end. In half of the banks the tail continues a cluster of the row above.
    function void row_end_tails(hmm_hitmap map);
      for (int bank = 0; bank < BANKS; bank++)
        for (int row = 1 + bank % 3; row < ROWS; row += 4) begin
          for (int run = 0; run < table_depth; run++) map.set_pixel(row, BANK_COLUMNS * bank + 6 + 24 * run, tot());
          map.set_pixel(row, BANK_COLUMNS * bank + 116 + row % 8, tot());
          if (row % 2 == 1) map.set_pixel(row - 1, BANK_COLUMNS * bank + 117 + row % 8, tot());
        end
    endfunction

    // 320 single pixels, beyond the 263 clusters of one trigger.
    function void many_clusters(hmm_hitmap map);
      for (int row = 0; row < 30; row++)
        for (int bank = 0; bank < BANKS; bank++) begin
          map.set_pixel(row, BANK_COLUMNS * bank + 5 + 30 * (row % 3), tot());
          if (row % 3 == 0) map.set_pixel(row, BANK_COLUMNS * bank + 110, tot());
        end
    endfunction

    function void run_at(hmm_hitmap map, int bank, int row, int low, int high);
      for (int column = low; column <= high; column++) map.set_pixel(row, BANK_COLUMNS * bank + column, tot());
    endfunction

    // Four clusters of one row end late while four new runs open clusters further west, so that all
    // eight table entries are in use at columns 64 and above. The new clusters go on for a row and
    // then merge in twos or threes.
    function void full_tables(hmm_hitmap map, int first_row, int variant);
      for (int bank = 0; bank < BANKS; bank++) begin
        int shift;
        int kind;
        shift = (bank + variant) % 4;
        kind = (bank + variant) % 3;
        for (int row = first_row; row + 3 < ROWS - 2; row += 10) begin
          for (int run = 0; run < 4; run++) run_at(map, bank, row, 96 + 8 * run + shift, 97 + 8 * run + shift);
          for (int run = 0; run < 4; run++) run_at(map, bank, row + 1, 64 + 8 * run, 65 + 8 * run + (run == 1));
          case (kind)
            0: begin
              run_at(map, bank, row + 2, 64, 74);
              run_at(map, bank, row + 2, 79, 90);
              run_at(map, bank, row + 3, 70 + shift, 72 + shift);
            end
            1: begin
              run_at(map, bank, row + 2, 63, 82);
              run_at(map, bank, row + 2, 89, 89);
              run_at(map, bank, row + 3, 80, 90);
              run_at(map, bank, row + 3, 100 + shift, 100 + shift);
            end
            default: begin
              for (int run = 0; run < 4; run++) run_at(map, bank, row + 2, 65 + 8 * run, 66 + 8 * run);
              run_at(map, bank, row + 3, 66, 91);
            end
          endcase
        end

        // Merges in the last row, followed by more runs before the final close.
        for (int run = 0; run < 4; run++) run_at(map, bank, ROWS - 2, 64 + 8 * run + shift, 65 + 8 * run + shift);
        if (kind == 1) begin
          run_at(map, bank, ROWS - 1, 63 + shift, 84 + shift);
        end else begin
          run_at(map, bank, ROWS - 1, 63 + shift, 73 + shift);
          run_at(map, bank, ROWS - 1, 79 + shift, 90 + shift);
        end
        run_at(map, bank, ROWS - 1, 100, 101 + shift);
        run_at(map, bank, ROWS - 1, 110 + shift, 112 + shift);
      end
    endfunction

    // Two arms that both touch a chip-column boundary and merge further down, each met by its own
    // cluster across the boundary. The variant picks the banks, spaced so that no two shapes share a
    // boundary.
    function void linked_arms(hmm_hitmap map, int first_row, int variant);
      for (int bank = 1; bank < BANKS - 1; bank++) begin
        int row;
        bit east;
        if ((bank + variant) % 4 == 0 || (bank + variant) % 4 == 3) continue;
        east = ((bank + variant) % 4 == 2);
        row = first_row + 2 * ((bank + variant) % 3);
        linked_arm_pixels(map, bank, row, east, (bank + variant) % 2);
        for (int near_row = row - 1; near_row <= row; near_row++)
          map.set_pixel(near_row, east ? BANK_COLUMNS * (bank + 1) : BANK_COLUMNS * bank - 1, tot());
        for (int near_row = row + 4; near_row <= row + 5; near_row++)
          map.set_pixel(near_row, east ? BANK_COLUMNS * (bank + 1) : BANK_COLUMNS * bank - 1, tot());
      end
    endfunction

    function void linked_arm_pixels(hmm_hitmap map, int bank, int row, bit east, bit inner_join);
      int base;
      int direction;
      base = east ? BANK_COLUMNS * bank + BANK_COLUMNS - 1 : BANK_COLUMNS * bank;
      direction = east ? -1 : 1;
      map.set_pixel(row, base, tot());
      map.set_pixel(row + 1, base + direction, tot());
      map.set_pixel(row + 2, base + 2 * direction, tot());
      for (int arm_row = row + 3; arm_row <= row + 6; arm_row++) begin
        map.set_pixel(arm_row, base + 3 * direction, tot());
        map.set_pixel(arm_row, base, tot());
      end
      for (int offset = inner_join ? 1 : 0; offset <= 3; offset++) map.set_pixel(row + 7, base + offset * direction, tot());
      map.set_pixel(row + 8, base + 2 * direction, tot());
    endfunction

    // Thirty-two clusters close in each of five rows, beyond 8k + 16.
    function void bunched_beyond(hmm_hitmap map);
      for (int row = 22; row <= 30; row += 2)
        for (int bank = 0; bank < BANKS; bank++)
          for (int run = 0; run < 4; run++)
            map.set_pixel(row, BANK_COLUMNS * bank + 10 + 30 * run + (row % 4), tot());
    endfunction

    // STALLS AT THE TABLE
    // A row of twice TABLE_DEPTH runs under an empty row, in a different row of each bank. In even
    // banks the runs are spread over the bank, in odd banks five of them share the first word, which
    // holds the scan. The next row merges the first two clusters and continues the sixth.
    function void table_rows_spread(hmm_hitmap map);
      for (int bank = 0; bank < BANKS; bank++) begin
        int row;
        int shift;
        int column[$];
        row = 2 + 4 * bank;
        shift = bank % 3;
        for (int run = 0; run < 2 * table_depth; run++) begin
          if (bank % 2 == 0) column.push_back(3 + 15 * run + shift);
          else if (run < 5) column.push_back(2 + 3 * run);
          else column.push_back(40 + 25 * (run - 5) + shift);
          run_at(map, bank, row, column[run], column[run] + ((bank % 2 == 0) ? run % 2 : 0));
        end
        run_at(map, bank, row + 1, column[0] + 1, column[1] - 1);
        run_at(map, bank, row + 1, column[5], column[5]);
      end
    endfunction

    // Twice TABLE_DEPTH single pixels in one segment, a different segment in each bank. Where there
    // is room, a pixel two segments further west in the row above must close first. The next row
    // merges the first four clusters and continues the last two.
    function void table_rows_segment(hmm_hitmap map);
      for (int bank = 0; bank < BANKS; bank++) begin
        int row;
        int base;
        row = 1 + 4 * bank;
        base = 16 * bank;
        if (bank >= 2) map.set_pixel(row - 1, BANK_COLUMNS * bank + base - 29, tot());
        for (int run = 0; run < 2 * table_depth; run++) map.set_pixel(row, BANK_COLUMNS * bank + base + 2 * run, tot());
        run_at(map, bank, row + 1, base + 1, base + 5);
        run_at(map, bank, row + 1, base + 12, base + 12);
        run_at(map, bank, row + 1, base + 14, base + 14);
      end
    endfunction

    // Five clusters in one row, then three new runs in segment 0 and a fourth in segment 2 of the
    // next row, which finds all eight entries in use. Only the scan position releases one, the
    // cluster whose east end lies in segment 1, and the run must wait for it.
    function void position_release(hmm_hitmap map, int row);
      for (int bank = 0; bank < BANKS; bank++) begin
        int base;
        base = BANK_COLUMNS * bank;
        map.set_pixel(row, base + 20, tot());
        map.set_pixel(row, base + 100, tot());
        map.set_pixel(row, base + 104, tot());
        map.set_pixel(row, base + 108, tot());
        map.set_pixel(row, base + 120, tot());
        map.set_pixel(row + 1, base + 1, tot());
        map.set_pixel(row + 1, base + 3, tot());
        map.set_pixel(row + 1, base + 5, tot());
        map.set_pixel(row + 1, base + 40 + bank % 8, tot());
      end
    endfunction

    // A run at the west end merges a cluster with the given number of others, and every later run
    // of its row and of the next row joins one long cluster, one or more runs in every word. The
    // table takes a run in every cycle from the merge until the merged cluster closes early in the
    // next row, so the fold of its highest merged entry is still pending when it closes. Vertical
    // lines that start a row earlier take the lowest entries, and the long cluster starts there too
    // when long_first is set, which moves the merged cluster to higher entries.
    function void late_folds(hmm_hitmap map, int row, int fillers, int merged, bit long_first);
      for (int bank = 0; bank < BANKS; bank++) begin
        int base;
        base = BANK_COLUMNS * bank;
        for (int filler = 0; filler < fillers; filler++)
          for (int filler_row = row - 1; filler_row <= row + 2; filler_row++)
            map.set_pixel(filler_row, base + 104 + 4 * filler, tot());
        if (long_first) run_at(map, bank, row - 1, 18, 100);
        for (int cluster = 0; cluster <= merged; cluster++) map.set_pixel(row, base + 2 + 2 * cluster, tot());
        run_at(map, bank, row, 18, 100);
        run_at(map, bank, row + 1, 1, 3 + 2 * merged);
        for (int run = 0; run < 4; run++) map.set_pixel(row + 1, base + 17 + 2 * run, tot());
        for (int segment = 2; segment < SEGMENTS - 1; segment++) map.set_pixel(row + 1, base + 16 * segment + 2, tot());
        for (int segment = 1; segment < SEGMENTS - 2; segment++) map.set_pixel(row + 2, base + 16 * segment + 4, tot());
      end
    endfunction

    // Rows of twice TABLE_DEPTH plus two runs under an empty row in three banks. The last two runs of
    // each row find the table full of clusters of the same row, which cannot close before the row
    // ends.
    function void table_rows_beyond(hmm_hitmap map);
      for (int index = 0; index < 3; index++) begin
        int bank;
        int row;
        bank = 1 + 3 * index;
        if (bank >= BANKS) bank = BANKS - 1;
        row = 5 + 9 * index;
        for (int run = 0; run < 2 * table_depth + 2; run++)
          run_at(map, bank, row, 4 + 12 * run, 4 + 12 * run + index);
      end
    endfunction

    // One pixel in a segment that moves with the bank and twice TABLE_DEPTH less one at the east
    // end fill the table. The only run of the next row lies in the same segment as the first pixel,
    // east of it, and finds every entry in use. Only the scan position after its own word releases
    // the first cluster, so the run must wait and not fold.
    function void segment_release(hmm_hitmap map, int row, int shift);
      for (int bank = 0; bank < BANKS; bank++) begin
        int base;
        int segment;
        base = BANK_COLUMNS * bank;
        segment = (bank + shift) % (SEGMENTS - 1);
        map.set_pixel(row, base + 16 * segment + 1, tot());
        for (int run = 0; run < 2 * table_depth - 1; run++) map.set_pixel(row, base + 125 - 2 * run, tot());
        map.set_pixel(row + 1, base + 16 * segment + 8, tot());
      end
    endfunction
  endclass

  // LINK RECORDS OF A TRIGGER
  // Options vary the order and add all-zero records and replaced segments.
  class hmm_records;
    hmm_random random;
    int shuffle_percent;
    int zero_percent;
    int replace_percent;
    int gap_percent;
    int gap_max;

    function new(hmm_random generator);
      random = generator;
      plain();
    endfunction

    function void plain();
      shuffle_percent = 0;
      zero_percent = 0;
      replace_percent = 0;
      gap_percent = 0;
      gap_max = 0;
    endfunction

    function link_record_t make(bit [4:0] tag, int row, int segment, bit [63:0] tot);
      link_record_t record;
      record.tag = tag;
      record.last = 0;
      record.row = row[3:0];
      record.segment = segment[2:0];
      record.tot = tot;
      record.measure = 0;
      record.gap = (gap_max > 0 && random.chance(gap_percent)) ? random.range(1, gap_max) : 0;
      return record;
    endfunction

    function void build(hmm_hitmap map, int link, bit [4:0] tag, ref link_record_t records[$]);
      link_record_t list[$];
      for (int row = 0; row < 16; row++)
        for (int segment = 0; segment < SEGMENTS; segment++) begin
          bit [63:0] tot;
          tot = map.link_tot(link, row, segment);
          if (tot != 0) begin
            if (random.chance(replace_percent)) list.push_back(make(tag, row, segment, random.word() | 64'h1));
            list.push_back(make(tag, row, segment, tot));
            if (random.chance(zero_percent)) list.push_back(make(tag, row, segment, 64'h0));
          end else if (random.chance(zero_percent / 4)) begin
            list.push_back(make(tag, row, segment, 64'h0));
          end
        end

      // Swaps keep a replaced segment ahead of its replacement.
      for (int index = 1; index < list.size(); index++)
        if (random.chance(shuffle_percent) &&
            !(list[index].row == list[index - 1].row && list[index].segment == list[index - 1].segment)) begin
          link_record_t swap;
          swap = list[index];
          list[index] = list[index - 1];
          list[index - 1] = swap;
        end

      if (list.size() == 0) begin
        int row;
        int segment;
        row = random.range(0, 15);
        segment = random.range(0, 7);
        list.push_back(make(tag, row, segment, 64'h0));
      end
      list[list.size() - 1].last = 1;
      foreach (list[index]) records.push_back(list[index]);
    endfunction
  endclass

endpackage
