  // EDGE MERGER CASES
  int merger_failures;
  string merger_failed;

  function automatic void merger_note(string name, int errors_before);
    if (scoreboard.errors == errors_before) return;
    merger_failures++;
    merger_failed = {merger_failed, " [", name, "]"};
  endfunction

  // A line in one bank column that reaches its bank edge along touch_row and runs down to last_row.
  function automatic void edge_line(hmm_hitmap map, int bank, int column, int touch_row, int last_row);
    if (column < BANK_COLUMNS / 2) maps.run_at(map, bank, touch_row, 0, column);
    else maps.run_at(map, bank, touch_row, column, BANK_COLUMNS - 1);
    span_in_column(map, BANK_COLUMNS * bank + column, touch_row + 1, last_row);
  endfunction

  // Counts the records taken since output_words was cleared that the model does not give, the model's
  // records that were not taken, and every record that closes in an earlier row than the one before it.
  function automatic int merger_compare(string name, hmm_trigger trigger);
    bit matched[$];
    int differ;
    int close_row;
    differ = 0;
    close_row = 0;
    foreach (trigger.records[index]) matched.push_back(0);
    foreach (output_words[sent]) begin
      int found;
      found = -1;
      foreach (trigger.records[index])
        if (found < 0 && !matched[index] && trigger.records[index].data[48:5] == output_words[sent][48:5]) found = index;
      if (found >= 0) matched[found] = 1;
      else begin
        differ++;
        $display("merger case %s: got %s", name, record_text(output_words[sent]));
      end
      if (word_close_row(output_words[sent]) < close_row) begin
        differ++;
        $display("merger case %s: %s closes in row %0d after a record of row %0d", name, record_text(output_words[sent]),
                 word_close_row(output_words[sent]), close_row);
      end else begin
        close_row = word_close_row(output_words[sent]);
      end
    end
    foreach (trigger.records[index])
      if (!matched[index]) begin
        differ++;
        $display("merger case %s: expected %s", name, record_text(trigger.records[index].data));
      end
    return differ;
  endfunction

  // Sends one isolated trigger within the three rate conditions and holds it to the model record by
  // record. A record that rises on a free output must do so within 8 cycles of its closing read plus
  // its allowance.
  task automatic merger_case(string name, hmm_hitmap map, ref bit [4:0] tag, input int records_expected);
    hmm_trigger trigger;
    int errors_before;
    int first;
    int differ;
    int worst;
    int allowance;
    int binding;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    errors_before = scoreboard.errors;
    trigger = analysed(map);
    if (!trigger.within_conditions || trigger.overflow_certain || trigger.merger_fold)
      fail($sformatf("bench: merger case %s is not within the rate conditions or folds", name));
    if (trigger.records.size() != records_expected)
      fail($sformatf("bench: merger case %s has %0d records in the model, expected %0d", name, trigger.records.size(),
                     records_expected));
    first = scoreboard.trailers.size();
    output_words.delete();
    clear_measured();
    apb_value(ADDRESS_STALLS, stalls_before);
    send_isolated(map, tag);
    tag++;
    apb_value(ADDRESS_STALLS, stalls_after);

    // RECORDS AND TRAILER
    differ = merger_compare(name, trigger);
    if (differ > 0) fail($sformatf("merger case %s: %0d records differ from the model or break the order", name, differ));
    if (scoreboard.trailers.size() != first + 1)
      fail($sformatf("merger case %s: %0d trailers, expected one", name, scoreboard.trailers.size() - first));
    else if (int'(trailer_of(first)[14:5]) != trigger.records.size() || trailer_of(first)[22:15] != 0)
      fail($sformatf("merger case %s: trailer %h, the model gives %0d records and no overflow", name, trailer_of(first),
                     trigger.records.size()));

    // LATENCY AND STALLS
    worst = 0;
    allowance = 0;
    binding = binding_record();
    if (binding >= 0) begin
      worst = scoreboard.measured_latency[binding];
      allowance = scoreboard.measured_allowance[binding];
    end
    foreach (scoreboard.measured_latency[index])
      if (scoreboard.measured_latency[index] > 8 + scoreboard.measured_allowance[index])
        fail($sformatf("merger case %s: %s left %0d cycles after its closing read, bound %0d with allowance %0d", name,
                       record_text(scoreboard.measured_data[index]), scoreboard.measured_latency[index],
                       8 + scoreboard.measured_allowance[index], scoreboard.measured_allowance[index]));
    if (scoreboard.measured_data.size() == 0) fail($sformatf("merger case %s: no record rose on a free output", name));
    if (stalls_after != stalls_before)
      fail($sformatf("merger case %s: the scan was held for %0d cycles", name, stalls_after - stalls_before));

    // A held scan moves the closing reads, so the figures then count from their nominal edges.
    $display("merger case %s: %0d records in the model, %0d sent, %0d differ, %0d measured, worst %0d cycles (bound %0d with allowance %0d), scan held %0d cycles, %0d checks failed",
             name, trigger.records.size(), output_words.size(), differ, scoreboard.measured_data.size(), worst,
             8 + allowance, allowance, stalls_after - stalls_before, scoreboard.errors - errors_before);
    merger_note(name, errors_before);
  endtask

  // END OF THE SCAN
  // Bank 3 holds X, a column-0 line from row 20 beside a column-127 line of bank 2 from row 24, and Y, a
  // column-127 line beside a column-0 line of bank 4. A run of row 31 joins them, so the entry that
  // survives merged one that holds a boundary record. With y_first, Y is allocated first and X is the
  // entry merged into it. The run ends at east, so with 126 it reaches Y only through Y's widened hull.
  function automatic void scan_end_merge(hmm_hitmap map, bit y_first, int east);
    int y_row;
    y_row = y_first ? 18 : 22;
    span_in_column(map, BANK_COLUMNS * 3, 20, 31);
    span_in_column(map, BANK_COLUMNS * 3 - 1, 24, 31);
    span_in_column(map, BANK_COLUMNS * 4 - 1, y_row, 30);
    span_in_column(map, BANK_COLUMNS * 4, y_row, 30);
    maps.run_at(map, 3, 31, 0, east);
  endfunction

  // RECORDS IN USE
  // Four lines of bank hold boundary records, two reached column 0 and two column 127. In pair_row the
  // outer line of each side comes back to its edge while a pixel is set across each boundary of the
  // bank, so both boundaries settle against the bank's records in one row end with none to spare.
  function automatic void records_in_use(hmm_hitmap map, int bank, int pair_row);
    edge_line(map, bank, 8, 2, 18);
    edge_line(map, bank, 119, 2, 16);
    edge_line(map, bank, 3, 5, 20);
    edge_line(map, bank, 124, 5, 22);
    maps.run_at(map, bank, pair_row, 0, 3);
    maps.run_at(map, bank, pair_row, 124, BANK_COLUMNS - 1);
    maps.run_at(map, bank - 1, pair_row, BANK_COLUMNS - 1, BANK_COLUMNS - 1);
    maps.run_at(map, bank + 1, pair_row, 0, 0);
  endfunction

  // BOTH EDGES OF ONE BANK
  function automatic void both_edges(hmm_hitmap map, int bank, int first, int last);
    for (int row = first; row <= last; row++) begin
      boundary_pair(map, row, bank - 1);
      boundary_pair(map, row, bank);
      maps.run_at(map, bank, row, 0, BANK_COLUMNS - 1);
    end
  endfunction

  // LIVE GROUPS
  // Every bank holds TABLE_DEPTH lines that each reach a boundary column once, two rows away from the
  // lines across it, so from row 14 on the merger keeps 32 groups of one member each. The lines nearest
  // the edges end in row 17 to leave room for pairs on all seven boundaries in rows 20, 22 and 24.
  function automatic void live_groups(hmm_hitmap map);
    int last_inner;
    int last_outer;
    last_outer = 17;
    last_inner = 26;
    edge_line(map, 0, 104, 0, last_inner);
    edge_line(map, 0, 112, 4, last_inner);
    edge_line(map, 0, 118, 8, last_outer);
    edge_line(map, 0, 124, 12, last_outer);
    for (int bank = 1; bank < BANKS - 1; bank++) begin
      edge_line(map, bank, 119, 0, last_inner);
      edge_line(map, bank, 8, 2, last_inner);
      edge_line(map, bank, 124, 4, last_outer);
      edge_line(map, bank, 3, 6, last_outer);
    end
    edge_line(map, BANKS - 1, 24, 2, last_inner);
    edge_line(map, BANKS - 1, 16, 6, last_inner);
    edge_line(map, BANKS - 1, 10, 10, last_outer);
    edge_line(map, BANKS - 1, 3, 14, last_outer);
    for (int row = 20; row <= 24; row += 2)
      for (int boundary = 0; boundary < BANKS - 1; boundary++) boundary_pair(map, row, boundary);
  endfunction

  // THREE GROUPS UNDER ONE BAR
  // G1 is a column-0 line of bank from row 10 beside a column-127 line of bank - 1, and G2 a
  // column-127 line beside a column-0 line of bank + 1. G3 is a line at column 40 that reached column 0
  // in row 6, beside a piece of bank - 1 that holds column 127 in rows 5 to 7 and then runs down
  // column 100 to member_row, where it closes and is added to G3. A bar along bar_row joins all three.
  function automatic void three_groups(hmm_hitmap map, int bank, int bar_row, int member_row);
    int base;
    base = BANK_COLUMNS * bank;
    span_in_column(map, base - 1, 10, bar_row);
    span_in_column(map, base, 10, bar_row);
    span_in_column(map, base + BANK_COLUMNS - 1, 10, bar_row);
    span_in_column(map, base + BANK_COLUMNS, 10, bar_row);
    span_in_column(map, base - 1, 5, 7);
    maps.run_at(map, bank - 1, 7, 100, BANK_COLUMNS - 1);
    span_in_column(map, base - BANK_COLUMNS + 100, 8, member_row);
    edge_line(map, bank, 40, 6, bar_row);
    maps.run_at(map, bank, bar_row, 0, BANK_COLUMNS - 1);
  endfunction

  // WORST ROW END
  // Each boundary gets a group in row - 2 whose two lines go on to row, and a new pair in row beside
  // them. Banks 0 and 7 take two interior pixels in row, so every bank holds TABLE_DEPTH partials that
  // close in row + 1. Rows repeat every four from first_row.
  function automatic void worst_row_ends(hmm_hitmap map, int first_row);
    for (int row = first_row; row < ROWS; row += 4) begin
      for (int boundary = 0; boundary < BANKS - 1; boundary++) begin
        maps.run_at(map, boundary, row - 2, 118, BANK_COLUMNS - 1);
        maps.run_at(map, boundary, row - 1, 118, 118);
        maps.run_at(map, boundary, row, 118, 118);
        maps.run_at(map, boundary + 1, row - 2, 0, 9);
        maps.run_at(map, boundary + 1, row - 1, 9, 9);
        maps.run_at(map, boundary + 1, row, 9, 9);
        boundary_pair(map, row, boundary);
      end
      maps.run_at(map, 0, row, 40, 40);
      maps.run_at(map, 0, row, 70, 70);
      maps.run_at(map, BANKS - 1, row, 50, 50);
      maps.run_at(map, BANKS - 1, row, 80, 80);
    end
  endfunction

  // ROW END WAIT
  // The worst row end of rows 8 to 10 on five boundaries away from bank idle keeps the group engine
  // busy for a few cycles. Bank idle has no partial closing in row 11, so its row end waits at the
  // head of its input buffer, and two pixels of row 11 that close early in row 12 fill the buffer
  // behind it. The wait stays below the 8 cycles after which a scanner at its row end is held.
  function automatic void row_end_wait(hmm_hitmap map, int idle);
    int first;
    first = (idle == 0) ? 2 : 0;
    for (int boundary = first; boundary < BANKS - 1; boundary++) begin
      if (boundary == idle - 1 || boundary == idle) continue;
      maps.run_at(map, boundary, 8, 118, BANK_COLUMNS - 1);
      maps.run_at(map, boundary, 9, 118, 118);
      maps.run_at(map, boundary, 10, 118, 118);
      maps.run_at(map, boundary + 1, 8, 0, 9);
      maps.run_at(map, boundary + 1, 9, 9, 9);
      maps.run_at(map, boundary + 1, 10, 9, 9);
      boundary_pair(map, 10, boundary);
    end
    maps.run_at(map, idle, 11, 1, 1);
    maps.run_at(map, idle, 11, 5, 5);
  endfunction

  // Offers count triggers of the worst row ends back to back. Without a hold the trailer period past
  // the first two is held to one trigger per 264 cycles, as in the boundary rate run, and the scan must
  // not wait. With a hold, tready falls for stretches, one of them long enough to fill the output queue.
  task automatic merger_stream(string name, int count, bit hold, ref bit [4:0] tag);
    int base;
    int errors_before;
    int worst_words;
    int worst_runs;
    int clusters;
    int worst_window;
    int period;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    base = scoreboard.trailer_cycles.size();
    errors_before = scoreboard.errors;
    worst_words = 0;
    worst_runs = 0;
    clusters = 0;
    worst_window = -1000;
    period = 0;
    wait_drained(3000, $sformatf("before merger stream %s", name));
    apb_value(ADDRESS_STALLS, stalls_before);

    for (int index = 0; index < count; index++) begin
      hmm_hitmap map;
      map = new_map();
      worst_row_ends(map, 2 + index % 2);
      rate_conditions(map, $sformatf("%s %0d", name, index), worst_words, worst_runs, clusters, worst_window);
      send_map(map, tag);
      tag++;
    end

    // TREADY STRETCHES
    if (hold) begin
      wait_cycles(300);
      for (int stretch = 0; stretch < 12; stretch++) begin
        tready_block = 1;
        wait_cycles((stretch == 3) ? 400 : random.range(20, 120));
        tready_block = 0;
        wait_cycles(random.range(10, 40));
      end
    end
    wait_drained(count * 1500, $sformatf("merger stream %s", name));
    apb_value(ADDRESS_STALLS, stalls_after);

    if (scoreboard.trailer_cycles.size() != base + count) begin
      fail($sformatf("merger stream %s: %0d trailers, expected %0d", name, scoreboard.trailer_cycles.size() - base,
                     count));
    end else if (!hold) begin
      longint span;
      span = scoreboard.trailer_cycles[base + count - 1] - scoreboard.trailer_cycles[base + RATE_FIRST];
      period = int'((span + count - RATE_FIRST - 2) / (count - RATE_FIRST - 1));
      if (period > RATE_PERIOD)
        fail($sformatf("merger stream %s: %0d cycles per trigger, bound %0d", name, period, RATE_PERIOD));
    end
    if (!hold && stalls_after != stalls_before)
      fail($sformatf("merger stream %s: the scan was held for %0d cycles", name, stalls_after - stalls_before));
    if (hold && stalls_after == stalls_before)
      fail($sformatf("merger stream %s: the scan was never held although tready was low for 400 cycles", name));

    $display("merger stream %s: %0d triggers of at most %0d clusters, %0d to spare in the worst row window, %s, scan held %0d cycles, %0d checks failed",
             name, count, clusters, OUTPUT_DEPTH - worst_window,
             hold ? "tready low in stretches" : $sformatf("%0d cycles per trigger", period), stalls_after - stalls_before,
             scoreboard.errors - errors_before);
    merger_note(name, errors_before);
  endtask

  // ROW 31 MERGES OF BOUNDARY ENTRIES
  // Bank 4 holds e1, which touched column 0 in rows 2 to 4 beside X, a column-127 line of bank 3, and
  // then runs down column 10, and e0, a lone pixel at column 3 in row 30. W is a pixel of bank 3 at
  // column 127 in row 30. The run [0, 11] of row 31 joins e0 and e1 and newly owns column 0 beside W.
  // With pixel_root, a line at column 60 holds the lowest entry until row 5, so e0 takes it in row 30
  // and becomes the root that names e1.
  function automatic void new_owner_beside_owner(hmm_hitmap map, bit pixel_root);
    int base;
    base = BANK_COLUMNS * 4;
    if (pixel_root) span_in_column(map, base + 60, 0, 5);
    span_in_column(map, base - 1, 2, 4);
    span_in_column(map, base, 2, 4);
    maps.run_at(map, 4, 4, 0, 10);
    span_in_column(map, base + 10, 5, 30);
    maps.run_at(map, 3, 30, BANK_COLUMNS - 1, BANK_COLUMNS - 1);
    maps.run_at(map, 4, 30, 3, 3);
    maps.run_at(map, 4, 31, 0, 11);
  endfunction

  // Three entries of bank 3 end row 30 at [10], [14, 30] and [32]. A reached column 0 in row 20 beside a
  // pixel of bank 2, B and C reached column 127 in rows 22 and 24 beside pixels of bank 4, so each holds
  // the record of its own group. The row-31 runs [9, 13] and [29, 33] chain all three into A.
  function automatic void merge_chain(hmm_hitmap map);
    int base;
    base = BANK_COLUMNS * 3;
    edge_line(map, 3, 10, 20, 30);
    maps.run_at(map, 2, 20, BANK_COLUMNS - 1, BANK_COLUMNS - 1);

    maps.run_at(map, 3, 22, 30, BANK_COLUMNS - 1);
    span_in_column(map, base + 30, 23, 29);
    maps.run_at(map, 3, 30, 14, 30);
    maps.run_at(map, 4, 22, 0, 0);

    maps.run_at(map, 3, 24, 32, BANK_COLUMNS - 1);
    span_in_column(map, base + 32, 25, 30);
    maps.run_at(map, 4, 24, 0, 0);

    maps.run_at(map, 3, 31, 9, 13);
    maps.run_at(map, 3, 31, 29, 33);
  endfunction

  // In bank 3, A (column 120 from row 26) merges B, which owns column 127 in row 30 only, beside Z, a
  // column-0 line of bank 4 from row 10. In bank 4, W reached column 127 in row 20 beside a pixel of
  // bank 5 and runs down column 6, and the row-31 run [0, 6] makes Z its root. Both roots close at the
  // row end, each naming an entry that holds a record.
  function automatic void roots_on_both_sides(hmm_hitmap map);
    span_in_column(map, BANK_COLUMNS * 3 + 120, 26, 30);
    maps.run_at(map, 3, 30, BANK_COLUMNS - 1, BANK_COLUMNS - 1);
    maps.run_at(map, 3, 31, 120, 126);

    span_in_column(map, BANK_COLUMNS * 4, 10, 30);
    maps.run_at(map, 4, 20, 6, BANK_COLUMNS - 1);
    span_in_column(map, BANK_COLUMNS * 4 + 6, 21, 30);
    maps.run_at(map, 5, 20, 0, 0);
    maps.run_at(map, 4, 31, 0, 6);
  endfunction

  // A and B cross boundary 3 in rows 3 and 8 and run down columns 113 and 120 of bank 3 and columns
  // 120 and 113 of bank 4 to row 30, so both roots close in segment 7 and reach the merger together.
  // C, a pair on boundary 4 in rows 1 to 4, holds bank 4's first record when A is placed, so bank 4
  // lists B ahead of A while bank 3 lists A ahead of B. The row-31 runs [113, 120] of banks 3 and 4
  // make roots that name both entries, the second root with the two groups in the other order, and
  // both are summed in the accumulate that folds one group into the other.
  function automatic void crossed_record_order(hmm_hitmap map);
    for (int row = 1; row <= 4; row++) begin
      maps.run_at(map, 4, row, BANK_COLUMNS - 1, BANK_COLUMNS - 1);
      maps.run_at(map, 5, row, 0, 0);
    end
    maps.run_at(map, 3, 3, 113, BANK_COLUMNS - 1);
    span_in_column(map, BANK_COLUMNS * 3 + 113, 4, 30);
    maps.run_at(map, 4, 3, 0, 120);
    span_in_column(map, BANK_COLUMNS * 4 + 120, 4, 30);
    maps.run_at(map, 3, 8, 120, BANK_COLUMNS - 1);
    span_in_column(map, BANK_COLUMNS * 3 + 120, 9, 30);
    maps.run_at(map, 4, 8, 0, 113);
    span_in_column(map, BANK_COLUMNS * 4 + 113, 9, 30);
    maps.run_at(map, 3, 31, 113, 120);
    maps.run_at(map, 4, 31, 113, 120);
  endfunction

  // A and B cross boundary 0 in rows 3 and 8 and run down columns 113 and 120 of bank 0 and columns 120
  // and 113 of bank 1 to row 30. C, a pair on boundary 1 in rows 1 to 4, holds bank 1's first record when
  // A is placed, so bank 1 lists B ahead of A while bank 0 lists A ahead of B. The row-31 run [113, 127]
  // of bank 1 names both entries and places a new east edge, so it is the pick; the row-31 run
  // [113, 120] of bank 0 names both entries in the other order and is summed with it.
  function automatic void crossed_order_placing(hmm_hitmap map);
    for (int row = 1; row <= 4; row++) begin
      maps.run_at(map, 1, row, BANK_COLUMNS - 1, BANK_COLUMNS - 1);
      maps.run_at(map, 2, row, 0, 0);
    end
    maps.run_at(map, 0, 3, 113, BANK_COLUMNS - 1);
    span_in_column(map, 113, 4, 30);
    maps.run_at(map, 1, 3, 0, 120);
    span_in_column(map, BANK_COLUMNS + 120, 4, 30);
    maps.run_at(map, 0, 8, 120, BANK_COLUMNS - 1);
    span_in_column(map, 120, 9, 30);
    maps.run_at(map, 1, 8, 0, 113);
    span_in_column(map, BANK_COLUMNS + 113, 9, 30);
    maps.run_at(map, 0, 31, 113, 120);
    maps.run_at(map, 1, 31, 113, BANK_COLUMNS - 1);
  endfunction

  // Bank 3 holds e0 at [0, 1] from row 28, beside a pixel of bank 2, and e1 at column 4 in row 30. The
  // row-31 run [0, 5] merges them, and lone pixels at 113, 117 and 121 follow in segment 7.
  function automatic void merge_before_pixels(hmm_hitmap map, int pixels);
    for (int row = 28; row <= 30; row++) maps.run_at(map, 3, row, 0, 1);
    maps.run_at(map, 2, 28, BANK_COLUMNS - 1, BANK_COLUMNS - 1);
    maps.run_at(map, 3, 30, 4, 4);
    maps.run_at(map, 3, 31, 0, 5);
    for (int pixel = 0; pixel < pixels; pixel++) maps.run_at(map, 3, 31, 113 + 4 * pixel, 113 + 4 * pixel);
  endfunction

  // Four entries of bank 2 touch its edges beside lines of banks 1 and 3: E1 column 0 in rows 0 to 2,
  // E2 column 0 in rows 5 to 7, E3 column 127 in rows 0 to 2 and E4 column 127 in rows 5 to 7. They
  // turn inward along their last edge row and run down columns 30, 22, 97 and 105, and the row-31 run
  // [22, 105] joins every one. With entries at 3, E4 and its partner are left out.
  function automatic void four_edge_entries(hmm_hitmap map, int entries);
    int base;
    base = BANK_COLUMNS * 2;
    span_in_column(map, base, 0, 2);
    maps.run_at(map, 2, 2, 0, 30);
    span_in_column(map, base + 30, 3, 30);
    span_in_column(map, base - 1, 0, 2);

    span_in_column(map, base + BANK_COLUMNS - 1, 0, 2);
    maps.run_at(map, 2, 2, 97, BANK_COLUMNS - 1);
    span_in_column(map, base + 97, 3, 30);
    span_in_column(map, base + BANK_COLUMNS, 0, 2);

    span_in_column(map, base, 5, 7);
    maps.run_at(map, 2, 7, 0, 22);
    span_in_column(map, base + 22, 8, 30);
    span_in_column(map, base - 1, 5, 7);

    if (entries > 3) begin
      span_in_column(map, base + BANK_COLUMNS - 1, 5, 7);
      maps.run_at(map, 2, 7, 105, BANK_COLUMNS - 1);
      span_in_column(map, base + 105, 8, 30);
      span_in_column(map, base + BANK_COLUMNS, 5, 7);
    end

    maps.run_at(map, 2, 31, 22, 105);
  endfunction

  // The four entries of four_edge_entries in bank, with E4 running down column 120. The row-31 run
  // [30, 97] joins only E1 and E3, so the root names entry 1 while E4, which holds the bank's fourth
  // record in entry 3, stays open to the row end and keeps a group of its own.
  function automatic void root_beside_open_entry(hmm_hitmap map, int bank);
    int base;
    base = BANK_COLUMNS * bank;
    span_in_column(map, base, 0, 2);
    maps.run_at(map, bank, 2, 0, 30);
    span_in_column(map, base + 30, 3, 30);
    span_in_column(map, base - 1, 0, 2);

    span_in_column(map, base + BANK_COLUMNS - 1, 0, 2);
    maps.run_at(map, bank, 2, 97, BANK_COLUMNS - 1);
    span_in_column(map, base + 97, 3, 30);
    span_in_column(map, base + BANK_COLUMNS, 0, 2);

    span_in_column(map, base, 5, 7);
    maps.run_at(map, bank, 7, 0, 22);
    span_in_column(map, base + 22, 8, 30);
    span_in_column(map, base - 1, 5, 7);

    span_in_column(map, base + BANK_COLUMNS - 1, 5, 7);
    maps.run_at(map, bank, 7, 120, BANK_COLUMNS - 1);
    span_in_column(map, base + 120, 8, 30);
    span_in_column(map, base + BANK_COLUMNS, 5, 7);

    maps.run_at(map, bank, 31, 30, 97);
  endfunction

  // Four pixels of row 0 in segments 6 and 7 hold entries 0 to 3 while the four pixels of row 1 take
  // entries 4 to 7, so the line at column 50 is entry 7. It reaches column 127 in row 3 beside a pixel
  // of the next bank and holds a boundary record from then on. The row-31 run [40, 50] merges it into
  // entry 6, the line at column 40.
  function automatic void last_entry_merged(hmm_hitmap map, int bank);
    int base;
    base = BANK_COLUMNS * bank;
    for (int pixel = 0; pixel < 4; pixel++) map.set_pixel(0, base + 100 + 4 * pixel, random.range(1, 15));
    map.set_pixel(1, base + 20, random.range(1, 15));
    map.set_pixel(1, base + 30, random.range(1, 15));
    span_in_column(map, base + 40, 1, 30);
    span_in_column(map, base + 50, 1, 30);
    maps.run_at(map, bank, 3, 50, BANK_COLUMNS - 1);
    map.set_pixel(3, base + BANK_COLUMNS, random.range(1, 15));
    maps.run_at(map, bank, 31, 40, 50);
  endfunction

  // A row-31 bar over banks 2 and 3 joins a row-30 pixel at bank 2 column 127. Bank 3's direct
  // partial meets only that pixel's group and is taken with bank 2's root.
  function automatic void bar_beside_corner(hmm_hitmap map);
    for (int column = 2 * BANK_COLUMNS; column < 4 * BANK_COLUMNS; column++) map.set_pixel(31, column, 2);
    map.set_pixel(30, 3 * BANK_COLUMNS - 1, 3);
  endfunction

  // A row-31 run over the whole bank joins three entries, each holding the boundary record of its own
  // group: lines from row 21 at bank columns 2 and 125 and a line from row 25 at column 0.
  function automatic void three_edge_groups(hmm_hitmap map, int bank);
    int base;
    base = BANK_COLUMNS * bank;
    map.set_pixel(21, base - 1, 3);
    for (int column = base; column <= base + 2; column++) map.set_pixel(21, column, 2);
    for (int row = 22; row <= 30; row++) map.set_pixel(row, base + 2, 2);
    map.set_pixel(25, base - 1, 4);
    for (int row = 25; row <= 30; row++) map.set_pixel(row, base, 1);
    map.set_pixel(21, base + BANK_COLUMNS, 5);
    for (int column = base + 125; column <= base + 127; column++) map.set_pixel(21, column, 2);
    for (int row = 22; row <= 30; row++) map.set_pixel(row, base + 125, 2);
    for (int column = base; column < base + BANK_COLUMNS; column++) map.set_pixel(31, column, 1);
  endfunction

  // Three entries of the bank hold the records of three groups in the order A, C, B: A a line from row
  // 21 at bank column 2, C a line at column 40 that reached column 127 in row 23 beside a column-0 line
  // of the next bank, and B a line from row 25 at column 0. Lines along boundaries from row 10 keep more
  // groups alive, which moves C's group number. The row-31 run [0, 40] names all three and folds C as
  // the third group, and the row-31 pixel at column 127 then meets C's column-0 owner of the next bank.
  function automatic void third_group_west_owner(hmm_hitmap map, int bank, int lines);
    int base;
    base = BANK_COLUMNS * bank;
    for (int line = 0; line < lines; line++)
      for (int row = 10; row <= 22; row++) begin
        map.set_pixel(row, BANK_COLUMNS * (line + 1) - 1, 2);
        map.set_pixel(row, BANK_COLUMNS * (line + 1), 2);
      end
    map.set_pixel(21, base - 1, 3);
    for (int column = base; column <= base + 2; column++) map.set_pixel(21, column, 2);
    for (int row = 22; row <= 30; row++) map.set_pixel(row, base + 2, 2);
    map.set_pixel(25, base - 1, 4);
    for (int row = 25; row <= 30; row++) map.set_pixel(row, base, 1);
    for (int row = 23; row <= 30; row++) map.set_pixel(row, base + BANK_COLUMNS, 5);
    for (int column = base + 40; column <= base + 127; column++) map.set_pixel(23, column, 2);
    for (int row = 24; row <= 30; row++) map.set_pixel(row, base + 40, 2);
    for (int column = base; column <= base + 40; column++) map.set_pixel(31, column, 1);
    map.set_pixel(31, base + 127, 6);
  endfunction

  // Bank 5 ends row 30 with e0 at [0, 1] from row 28, beside a pixel of bank 4, and pixels at 3, 112 and
  // 114. Row 31 merges them in twos with the runs [0, 4] and [111, 115].
  function automatic void two_merges(hmm_hitmap map);
    for (int row = 28; row <= 30; row++) maps.run_at(map, 5, row, 0, 1);
    maps.run_at(map, 4, 28, BANK_COLUMNS - 1, BANK_COLUMNS - 1);
    maps.run_at(map, 5, 30, 3, 3);
    maps.run_at(map, 5, 30, 112, 112);
    maps.run_at(map, 5, 30, 114, 114);
    maps.run_at(map, 5, 31, 0, 4);
    maps.run_at(map, 5, 31, 111, 115);
  endfunction

  // An entry of the bank owns column 0 in row 29 and holds a record, leaves the column in row 30 and
  // owns it again, newly, with the row-31 run [0,2]. That run closes early in the row and places the
  // column, whose far side, column 127 of the bank to the west, is taken by a row-31 pixel only at the
  // row's end, so the group must wait for it.
  function automatic void new_edge_before_pixel(hmm_hitmap map, int bank);
    int base;
    base = BANK_COLUMNS * bank;
    map.set_pixel(29, base, 4);
    map.set_pixel(30, base + 1, 5);
    for (int column = base; column <= base + 2; column++) map.set_pixel(31, column, 3);
    map.set_pixel(31, base - 1, 7);
  endfunction

  task automatic test_merger();
    bit [4:0] tag;
    hmm_hitmap map;
    start_run(60000);
    send_flush(5'd9);
    tag = 5'd10;
    // The end of the configuration load reaches pclk through a two-flop synchronizer.
    repeat (4) @(posedge pclk);
    merger_failures = 0;
    merger_failed = "";

    // END OF THE SCAN
    map = new_map();
    scan_end_merge(map, 0, BANK_COLUMNS - 1);
    merger_case("row 31 entry at column 0 merges a column-127 entry with a record", map, tag, 1);

    map = new_map();
    scan_end_merge(map, 1, BANK_COLUMNS - 1);
    merger_case("row 31 entry at column 127 merges a column-0 entry with a record", map, tag, 1);

    map = new_map();
    scan_end_merge(map, 0, BANK_COLUMNS - 2);
    merger_case("row 31 entry merges a column-127 entry of row 30 through its hull", map, tag, 1);

    // PAIR ROW IN A BANK WITH NO FREE RECORD
    map = new_map();
    records_in_use(map, 3, 12);
    merger_case("pairs on boundaries 2 and 3 with four records of bank 3 in use", map, tag, 4);

    map = new_map();
    records_in_use(map, 6, 9);
    merger_case("pairs on boundaries 5 and 6 with four records of bank 6 in use", map, tag, 4);

    // ONE ENTRY ON BOTH EDGES
    map = new_map();
    both_edges(map, 4, 9, 9);
    merger_case("bar over bank 4 between pairs on boundaries 3 and 4", map, tag, 1);

    map = new_map();
    both_edges(map, 2, 14, 16);
    merger_case("bar over bank 2 in rows 14 to 16 between lines on boundaries 1 and 2", map, tag, 1);

    // LIVE GROUPS
    map = new_map();
    live_groups(map);
    merger_case("32 live groups, then pairs on all boundaries in rows 20, 22 and 24", map, tag, 53);

    // UNIONS
    map = new_map();
    three_groups(map, 3, 20, 7);
    merger_case("bar in row 20 joins three groups", map, tag, 1);

    map = new_map();
    three_groups(map, 3, 20, 18);
    merger_case("bar in row 20 joins three groups one row after an accumulate", map, tag, 1);

    map = new_map();
    three_groups(map, 3, 20, 19);
    merger_case("bar in row 20 joins three groups in the row end of an accumulate", map, tag, 1);

    // DIAGONAL OWNERS
    map = new_map();
    maps.run_at(map, 1, 7, BANK_COLUMNS - 1, BANK_COLUMNS - 1);
    maps.run_at(map, 2, 8, 0, 0);
    merger_case("bank 1 column 127 in row 7, bank 2 column 0 in row 8", map, tag, 1);

    map = new_map();
    maps.run_at(map, 5, 19, BANK_COLUMNS - 1, BANK_COLUMNS - 1);
    maps.run_at(map, 6, 18, 0, 0);
    merger_case("bank 5 column 127 in row 19, bank 6 column 0 in row 18", map, tag, 1);

    // GROUP NUMBER TAKEN AGAIN
    map = new_map();
    boundary_pair(map, 10, 2);
    boundary_pair(map, 12, 2);
    merger_case("pairs on boundary 2 in rows 10 and 12", map, tag, 2);

    map = new_map();
    for (int row = 3; row <= 7; row += 2) boundary_pair(map, row, 5);
    merger_case("pairs on boundary 5 in rows 3, 5 and 7", map, tag, 3);

    // ROW 31 MERGES OF BOUNDARY ENTRIES
    map = new_map();
    new_owner_beside_owner(map, 0);
    merger_case("row 31 run [0,11] of bank 4 joins e0, e1 with a record and W across boundary 3", map, tag, 1);

    map = new_map();
    new_owner_beside_owner(map, 1);
    merger_case("row 31 run [0,11] of bank 4 with e0 as the root that names e1", map, tag, 2);

    map = new_map();
    merge_chain(map);
    merger_case("row 31 runs [9,13] and [29,33] chain three entries of three groups", map, tag, 1);

    map = new_map();
    roots_on_both_sides(map);
    merger_case("row 31 roots in banks 3 and 4 both name entries with records", map, tag, 1);

    map = new_map();
    crossed_record_order(map);
    merger_case("row 31 roots in banks 3 and 4 name two groups in crossed record order", map, tag, 2);

    map = new_map();
    crossed_order_placing(map);
    merger_case("row 31 roots in banks 0 and 1 name two groups in crossed record order, bank 1 placing an edge", map, tag, 2);

    for (int pixels = 1; pixels <= 3; pixels++) begin
      map = new_map();
      merge_before_pixels(map, pixels);
      merger_case($sformatf("row 31 run [0,5] of bank 3 merging a record, then %0d of the pixels at 113, 117 and 121",
                            pixels), map, tag, 1 + pixels);
    end

    for (int entries = 3; entries <= 4; entries++) begin
      map = new_map();
      four_edge_entries(map, entries);
      merger_case($sformatf("row 31 run [22,105] of bank 2 joins %0d entries with records", entries), map, tag, 1);
    end

    map = new_map();
    bar_beside_corner(map);
    merger_case("row 31 bar over banks 2 and 3 joins a row-30 pixel at bank 2 column 127", map, tag, 1);

    for (int bank = 1; bank <= 6; bank += 5) begin
      map = new_map();
      three_edge_groups(map, bank);
      merger_case($sformatf("row 31 run over bank %0d joins three entries with records of three groups", bank), map, tag, 1);
    end

    for (int lines = 0; lines <= 2; lines++) begin
      map = new_map();
      third_group_west_owner(map, 6, lines);
      merger_case($sformatf("row 31 run [0,40] of bank 6 folds a third group owning bank 7 column 0, then a pixel at column 127, %0d lines",
                            lines), map, tag, 1 + lines);
    end

    map = new_map();
    two_merges(map);
    merger_case("row 31 runs [0,4] and [111,115] of bank 5 each merge two entries", map, tag, 2);

    for (int bank = 3; bank <= 6; bank += 3) begin
      map = new_map();
      new_edge_before_pixel(map, bank);
      merger_case($sformatf("row 31 run [0,2] of bank %0d places column 0 ahead of a pixel of bank %0d at column 127",
                            bank, bank - 1), map, tag, 1);
    end

    map = new_map();
    root_beside_open_entry(map, 1);
    merger_case("row 31 run [30,97] of bank 1 joins two of four entries with records", map, tag, 3);

    map = new_map();
    last_entry_merged(map, 1);
    merger_case("row 31 run [40,50] of bank 1 merges entry 7, which holds a record", map, tag, 7);

    // ROW END WAIT
    for (int idle = 0; idle <= 5; idle++) begin
      map = new_map();
      row_end_wait(map, idle);
      merger_case($sformatf("bank %0d waits at its row end behind the worst row end of five boundaries", idle), map, tag,
                  12);
    end

    // WORST ROW END
    merger_stream("worst row ends", RATE_STREAM, 0, tag);
    merger_stream("worst row ends under back-pressure", 4, 1, tag);

    check_counters("merger");
    if (merger_failures > 0) $error("edge merger cases failed in %0d cases:%s", merger_failures, merger_failed);
  endtask
