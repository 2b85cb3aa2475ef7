  // BOUNDARY RATE CASES
  localparam int RATE_PERIOD = 264;
  localparam int RATE_STREAM = 10;             // triggers per form, the first two not measured
  localparam int RATE_FIRST = 2;

  int rate_misses;
  string rate_missed;

  // Pairs on all seven boundaries in every other row, starting at row first.
  function automatic void rate_pairs_alternate(hmm_hitmap map, int first);
    for (int row = first; row < ROWS; row += 2)
      for (int boundary = 0; boundary < BANKS - 1; boundary++) boundary_pair(map, row, boundary);
  endfunction

  // A pair sits on the same columns in every row, so a pair of the next row on the same boundary would
  // join it. Successive rows therefore take the even and the odd boundaries in turn.
  function automatic void rate_pairs_every_row(hmm_hitmap map, int shift);
    for (int row = 0; row < ROWS; row++)
      for (int boundary = (row + shift) % 2; boundary < BANKS - 1; boundary += 2) boundary_pair(map, row, boundary);
  endfunction

  function automatic void rate_lines(hmm_hitmap map);
    for (int row = 0; row < ROWS; row++)
      for (int boundary = 0; boundary < BANKS - 1; boundary++) boundary_pair(map, row, boundary);
  endfunction

  // Lines of three rows on all boundaries, one piece every four rows. A bar across banks 1 to 6 in the
  // third row of each piece unites the seven groups of that piece at one row end.
  function automatic void rate_lines_unions(hmm_hitmap map, int shift);
    for (int first = shift; first + 2 < ROWS; first += 4) begin
      for (int row = first; row <= first + 2; row++)
        for (int boundary = 0; boundary < BANKS - 1; boundary++) boundary_pair(map, row, boundary);
      for (int bank = 1; bank < BANKS - 1; bank++) maps.run_at(map, bank, first + 2, 0, BANK_COLUMNS - 1);
    end
  endfunction

  function automatic void rate_map(hmm_hitmap map, int form, int index);
    case (form)
      0: rate_pairs_alternate(map, index % 2);
      1: rate_pairs_every_row(map, index % 2);
      2: rate_lines(map);
      default: rate_lines_unions(map, index % 2);
    endcase
  endfunction

  // Counts the three conditions of the sustained rate per bank and row window, and fails the bench when
  // a map breaks one of them. The model's own verdict must agree.
  function automatic void rate_conditions(hmm_hitmap map, string what, ref int worst_words, ref int worst_runs,
                                          ref int clusters, ref int worst_window);
    hmm_trigger trigger;
    int per_row[ROWS];
    bit broken;
    broken = 0;

    // SEGMENTS AND RUNS PER BANK
    for (int bank = 0; bank < BANKS; bank++) begin
      int words;
      words = map.bank_words(bank);
      if (words > worst_words) worst_words = words;
      if (words > MAX_BANK_WORDS) begin
        fail($sformatf("bench: %s map has %0d segments in bank %0d, limit %0d", what, words, bank, MAX_BANK_WORDS));
        broken = 1;
      end
      for (int row = 0; row < ROWS; row++) begin
        int runs;
        runs = map.row_runs(bank, row);
        if (runs > worst_runs) worst_runs = runs;
        if (runs > TABLE_DEPTH) begin
          fail($sformatf("bench: %s map has %0d runs in row %0d of bank %0d, limit %0d", what, runs, row, bank,
                         TABLE_DEPTH));
          broken = 1;
        end
      end
    end

    // CLUSTERS PER ROW WINDOW
    trigger = analysed(map);
    if (trigger.records.size() > clusters) clusters = trigger.records.size();
    if (trigger.records.size() > MAX_CLUSTERS) begin
      fail($sformatf("bench: %s map has %0d clusters, limit %0d", what, trigger.records.size(), MAX_CLUSTERS));
      broken = 1;
    end
    for (int row = 0; row < ROWS; row++) per_row[row] = 0;
    foreach (trigger.records[index]) per_row[trigger.records[index].close_row]++;
    for (int first = 0; first < ROWS; first++) begin
      int sum;
      sum = 0;
      for (int last = first; last < ROWS; last++) begin
        int excess;
        sum += per_row[last];
        excess = sum - 8 * (last - first + 1);
        if (excess > worst_window) worst_window = excess;
        if (excess > OUTPUT_DEPTH) begin
          fail($sformatf("bench: %s map closes %0d clusters in rows %0d to %0d, limit %0d", what, sum, first, last,
                         8 * (last - first + 1) + OUTPUT_DEPTH));
          broken = 1;
        end
      end
    end

    if (trigger.within_conditions == broken)
      fail($sformatf("bench: %s map, the model finds the conditions %s", what,
                     trigger.within_conditions ? "met" : "broken"));
  endfunction

  // Offers a stream of triggers of one form back to back and measures the trailer period past the
  // first two, as the workload run does.
  task automatic rate_form(string name, int form, ref bit [4:0] tag);
    int base;
    int errors_before;
    int worst_words;
    int worst_runs;
    int clusters;
    int worst_window;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    base = scoreboard.trailer_cycles.size();
    errors_before = scoreboard.errors;
    worst_words = 0;
    worst_runs = 0;
    clusters = 0;
    worst_window = -1000;
    apb_value(ADDRESS_STALLS, stalls_before);

    for (int index = 0; index < RATE_STREAM; index++) begin
      hmm_hitmap map;
      map = new_map();
      rate_map(map, form, index);
      rate_conditions(map, $sformatf("%s %0d", name, index), worst_words, worst_runs, clusters, worst_window);
      send_map(map, tag);
      tag++;
    end
    wait_drained(RATE_STREAM * 600, $sformatf("boundary rate %s", name));
    apb_value(ADDRESS_STALLS, stalls_after);

    $display("boundary rate %s: at most %0d segments per bank, %0d runs per bank row, %0d clusters, %0d to spare in the worst row window",
             name, worst_words, worst_runs, clusters, OUTPUT_DEPTH - worst_window);
    if (scoreboard.trailer_cycles.size() != base + RATE_STREAM) begin
      fail($sformatf("boundary rate %s: %0d trailers, expected %0d", name, scoreboard.trailer_cycles.size() - base,
                     RATE_STREAM));
      rate_misses++;
      rate_missed = {rate_missed, " ", name};
    end else begin
      longint span;
      int period;
      string spacing;
      span = scoreboard.trailer_cycles[base + RATE_STREAM - 1] - scoreboard.trailer_cycles[base + RATE_FIRST];
      period = int'((span + RATE_STREAM - RATE_FIRST - 2) / (RATE_STREAM - RATE_FIRST - 1));
      $display("boundary rate %s: %0d cycles per trigger", name, period);
      spacing = "";
      for (int index = base + RATE_FIRST + 1; index < base + RATE_STREAM; index++)
        spacing = {spacing, $sformatf(" %0d", scoreboard.trailer_cycles[index] - scoreboard.trailer_cycles[index - 1])};
      $display("boundary rate %s: trailer spacing%s cycles", name, spacing);
      if (period > RATE_PERIOD) begin
        fail($sformatf("boundary rate %s: %0d cycles per trigger, bound %0d", name, period, RATE_PERIOD));
        rate_misses++;
        rate_missed = {rate_missed, " ", name};
      end
    end
    $display("boundary rate %s: scan held for %0d cycles, %0d failed checks", name, stalls_after - stalls_before,
             scoreboard.errors - errors_before);
  endtask

  task automatic test_boundary_rate();
    bit [4:0] tag;
    start_run(60000);
    send_flush(5'd31);
    // Waits for the end of the configuration load to reach pclk through its two-flop synchronizer, because
    // a register read before that ends with pslverr.
    repeat (4) @(posedge pclk);
    tag = 5'd0;
    rate_misses = 0;
    rate_missed = "";

    rate_form("pairs every other row", 0, tag);
    rate_form("pairs every row", 1, tag);
    rate_form("lines", 2, tag);
    rate_form("lines with unions", 3, tag);

    check_counters("boundary rate");
    if (rate_misses > 0) $error("boundary rate missed in %0d forms:%s", rate_misses, rate_missed);
  endtask
