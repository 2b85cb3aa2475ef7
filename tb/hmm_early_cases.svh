  // EARLY INTERIOR REPORT
  int early_misses;
  string early_missed;
  int early_failures;
  string early_failed;

  function automatic string record_text(bit [63:0] word);
    return $sformatf("%h (rows %0d to %0d, columns %0d to %0d, %0d pixels, charge %0d)", word[48:0], word[19:15],
                     word[19:15] + word[29:25], word[14:5], word[14:5] + word[24:20], word[36:30], word[48:37]);
  endfunction

  // A bar in row bar_row from west to east with prongs at both ends down to row bottom_row.
  function automatic void u_shape(hmm_hitmap map, int bank, int bar_row, int bottom_row, int west, int east);
    maps.run_at(map, bank, bar_row, west, east);
    for (int row = bar_row + 1; row <= bottom_row; row++) begin
      maps.run_at(map, bank, row, west, west);
      maps.run_at(map, bank, row, east, east);
    end
  endfunction

  // Sends one isolated trigger and compares every record taken from the output with the model. The
  // scoreboard checks the same trigger on its own, and this adds the first mismatch to the log.
  // Where the model folds runs, only the totals can be compared, and every pixel must then lie in
  // the box of a record that was sent. Within the table bound the scan must never be held, and every
  // record that rises on a free output must meet 8 cycles from its closing read plus its allowance.
  // Beyond the bound the held cycles are taken off each
  // figure and it is printed with no bound, because a hold after the closing read lowers it. The
  // figure from the hull's next segment is printed with no bound in both.
  task automatic early_case(string name, hmm_hitmap map, ref bit [4:0] tag, input int records_expected);
    hmm_trigger trigger;
    bit matched[$];
    int errors_before;
    int mismatches;
    int worst;
    int allowance;
    int binding;
    int hull_worst;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    int held;
    int missed;
    string rule;
    trigger = analysed(map);
    if (!trigger.overflow_certain && trigger.records.size() != records_expected)
      fail($sformatf("bench: early case %s has %0d records in the model, expected %0d", name, trigger.records.size(),
                     records_expected));
    errors_before = scoreboard.errors;
    mismatches = 0;
    output_words.delete();
    clear_measured();
    apb_value(ADDRESS_STALLS, stalls_before);
    send_isolated(map, tag);
    tag++;
    apb_value(ADDRESS_STALLS, stalls_after);
    held = int'(stalls_after - stalls_before);
    if (held != 0 && trigger.bound_ok)
      fail($sformatf("early case %s: the scan was held for %0d cycles within the table bound", name, held));

    if (!trigger.overflow_certain && !trigger.merger_fold) begin
      foreach (trigger.records[index]) matched.push_back(0);
      foreach (output_words[sent]) begin
        int found;
        found = -1;
        foreach (trigger.records[index])
          if (found < 0 && !matched[index] && trigger.records[index].data[48:5] == output_words[sent][48:5]) found = index;
        if (found >= 0) begin
          matched[found] = 1;
        end else begin
          mismatches++;
          $display("early case %s: got %s", name, record_text(output_words[sent]));
        end
      end
      foreach (trigger.records[index])
        if (!matched[index]) begin
          mismatches++;
          $display("early case %s: expected %s", name, record_text(trigger.records[index].data));
        end
    end else begin
      int pixels;
      int charge;
      pixels = 0;
      charge = 0;
      foreach (output_words[sent]) begin
        pixels += int'(output_words[sent][36:30]);
        charge += int'(output_words[sent][48:37]);
      end
      if (pixels != trigger.total_pixels || charge != trigger.total_charge) begin
        mismatches++;
        $display("early case %s: %0d pixels and charge %0d sent, %0d and %0d in the map", name, pixels, charge,
                 trigger.total_pixels, trigger.total_charge);
      end
      for (int row = 0; row < ROWS; row++)
        for (int column = 0; column < BANKS * BANK_COLUMNS; column++) begin
          bit covered;
          if (map.pixel(row, column) == 0) continue;
          covered = 0;
          foreach (output_words[sent])
            if (row >= int'(output_words[sent][19:15]) && row <= int'(output_words[sent][19:15]) + int'(output_words[sent][29:25]) &&
                column >= int'(output_words[sent][14:5]) && column <= int'(output_words[sent][14:5]) + int'(output_words[sent][24:20]))
              covered = 1;
          if (!covered) begin
            mismatches++;
            $display("early case %s: pixel at row %0d column %0d lies in no record", name, row, column);
          end
        end
    end

    if (mismatches > 0)
      fail($sformatf("early case %s: %0d records differ from the model", name, mismatches));

    // LATENCY
    worst = 0;
    allowance = 0;
    hull_worst = 0;
    missed = 0;
    binding = binding_record(held);
    if (binding >= 0) begin
      worst = scoreboard.measured_latency[binding] - held;
      allowance = scoreboard.measured_allowance[binding];
    end
    foreach (scoreboard.measured_latency[index]) begin
      int cycles;
      cycles = scoreboard.measured_latency[index] - held;
      if (index == 0 || scoreboard.measured_hull_latency[index] - held > hull_worst)
        hull_worst = scoreboard.measured_hull_latency[index] - held;
      if (trigger.bound_ok && cycles > 8 + scoreboard.measured_allowance[index]) begin
        missed++;
        fail($sformatf("early case %s: %s left %0d cycles after its closing read, bound %0d with allowance %0d", name,
                       record_text(scoreboard.measured_data[index]), cycles, 8 + scoreboard.measured_allowance[index],
                       scoreboard.measured_allowance[index]));
      end
    end
    if (trigger.bound_ok && scoreboard.measured_data.size() == 0)
      fail($sformatf("early case %s: no record rose on a free output", name));

    $display("early case %s: %0d records expected, %0d sent, %0d differ, %0d checks failed%s", name, trigger.records.size(),
             output_words.size(), mismatches, scoreboard.errors - errors_before, trigger.overflow_certain ? ", runs folded" : "");
    rule = $sformatf("bound %0d with allowance %0d", 8 + allowance, allowance);
    if (!trigger.bound_ok) rule = "beyond the table bound";
    $display("early case %s: %0d measured, %0d held cycles, worst %0d cycles from the row read (%s), %0d from the hull's next segment",
             name, scoreboard.measured_data.size(), held, worst, rule, hull_worst);
    if (missed > 0) begin
      early_misses++;
      early_missed = {early_missed, " [", name, "]"};
    end
    if (scoreboard.errors - errors_before > missed) begin
      early_failures++;
      early_failed = {early_failed, " [", name, "]"};
    end
  endtask

  // Four single pixels in one segment, which hold the table behind the decode for three cycles.
  function automatic void comb(hmm_hitmap map, int bank, int row, int segment);
    for (int run = 0; run < 4; run++) maps.run_at(map, bank, row, 16 * segment + 2 + 3 * run, 16 * segment + 2 + 3 * run);
  endfunction

  // Entry A at column 20 and entry B merge in row 5. Row 6 holds a pixel under the west run (3),
  // under the gap of the merged hull (8), or none (-1). Hold 1 queues four runs at the row-5 end,
  // and hold 2 carries a run through row 6 east of the cluster.
  function automatic void merge_then_report(hmm_hitmap map, int south_column, int hold);
    maps.run_at(map, 0, 3, 20, 20);
    maps.run_at(map, 0, 4, 20, 20);
    maps.run_at(map, 0, 4, 2, 14);
    maps.run_at(map, 0, 5, 2, 3);
    maps.run_at(map, 0, 5, 13, 19);
    maps.run_at(map, 0, 5, 115, 115);
    maps.run_at(map, 0, 5, 120, 120);
    if (hold == 1) begin
      maps.run_at(map, 0, 5, 113, 113);
      maps.run_at(map, 0, 5, 117, 117);
    end
    if (hold == 2) maps.run_at(map, 0, 6, 30, 100);
    if (south_column >= 0) maps.run_at(map, 0, 6, south_column, south_column);
  endfunction

  // A cluster of rows 9 and 10 and its row-11 pixel at column 14 (south 0), no row-11 pixel
  // (south 1), or a row-11 run carried from column 14 to 60 (south 2). Hold 1 queues four runs at
  // the row-10 end, and hold 2 carries a row-11 run from column 18 to 100.
  function automatic void row_end_check(hmm_hitmap map, int bank, int south, int hold);
    maps.run_at(map, bank, 9, 5, 5);
    maps.run_at(map, bank, 10, 5, 14);
    if (south == 0) maps.run_at(map, bank, 11, 14, 14);
    if (south == 2) maps.run_at(map, bank, 11, 14, 60);
    if (hold == 1) comb(map, bank, 10, 7);
    if (hold == 2) maps.run_at(map, bank, 11, 18, 100);
  endfunction

  // The U is one entry with the row-9 hull [5, 120], closing in row 11. Hold puts three runs
  // east of the widened hull in row 11, so that the table takes the row-11 end late.
  function automatic void u_closing(hmm_hitmap map, int bank, int bar_row, bit south, bit hold);
    u_shape(map, bank, bar_row, 9, 5, 120);
    if (south) maps.run_at(map, bank, 11, 114, 114);
    if (hold) begin
      maps.run_at(map, bank, 11, 123, 123);
      maps.run_at(map, bank, 11, 125, 125);
      maps.run_at(map, bank, 11, 127, 127);
    end
  endfunction

  task automatic test_early();
    bit [4:0] tag;
    hmm_hitmap map;
    start_run(40000);
    send_flush(5'd3);
    tag = 5'd4;
    // The end of the configuration load reaches pclk through a two-flop synchronizer.
    repeat (4) @(posedge pclk);
    early_misses = 0;
    early_missed = "";
    early_failures = 0;
    early_failed = "";

    // MERGE THEN EARLY REPORT
    // The row-5 pixels of segment 7 let the decode run ahead into row 6.
    for (int hold = 0; hold < 3; hold++)
      for (int south = 0; south < 3; south++) begin
        int column;
        string place;
        column = (south == 0) ? 3 : (south == 1) ? 8 : -1;
        place = (column < 0) ? "empty" : $sformatf("at column %0d", column);
        map = new_map();
        merge_then_report(map, column, hold);
        early_case($sformatf("merge then report, row 6 %s, hold %0d", place, hold), map, tag,
                   (hold == 1) ? 5 : (hold == 2) ? 4 : 3);
      end

    // CHECK AT THE ROW END
    for (int bank = 0; bank <= 3; bank += 3)
      for (int hold = 0; hold < 3; hold++)
        for (int south = 0; south < ((hold == 2) ? 2 : 3); south++) begin
          map = new_map();
          row_end_check(map, bank, south, hold);
          early_case($sformatf("row end check in bank %0d, row 11 form %0d, hold %0d", bank, south, hold), map, tag,
                     (hold == 1) ? 5 : (hold == 2) ? 2 : 1);
        end

    map = new_map();
    for (int bank = 0; bank < BANKS; bank++) row_end_check(map, bank, 0, 0);
    early_case("row end check in every bank", map, tag, BANKS);

    // Row 10 holds pixels at columns 5 and 113 under the U, and row 11 segment 0 is empty.
    for (int bank = 0; bank <= 3; bank += 3)
      for (int variant = 0; variant < 4; variant++) begin
        map = new_map();
        u_closing(map, bank, 6, variant / 2, variant % 2);
        maps.run_at(map, bank, 10, 5, 5);
        maps.run_at(map, bank, 10, 113, 113);
        early_case($sformatf("U to row 9 in bank %0d, row 11 %s, hold %0d", bank, (variant / 2) ? "at column 114" : "empty",
                             variant % 2), map, tag, (variant % 2) ? 4 : 1);
      end

    // U JOINED BY QUEUED RUNS
    for (int variant = 0; variant < 4; variant++) begin
      map = new_map();
      u_closing(map, 0, 0, variant / 2, variant % 2);
      maps.run_at(map, 0, 10, 5, 5);
      maps.run_at(map, 0, 10, 113, 113);
      maps.run_at(map, 0, 10, 116, 116);
      maps.run_at(map, 0, 10, 120, 120);
      early_case($sformatf("U joined by queued runs, row 11 %s, hold %0d", (variant / 2) ? "at column 114" : "empty",
                           variant % 2), map, tag, (variant % 2) ? 4 : 1);
    end

    // TABLE FULL AND A NEW RUN
    // Five runs beyond the table bound. The fifth may be folded but no pixel may be lost.
    map = new_map();
    maps.run_at(map, 0, 9, 20, 20);
    maps.run_at(map, 0, 9, 84, 84);
    maps.run_at(map, 0, 9, 100, 100);
    maps.run_at(map, 0, 9, 116, 116);
    for (int run = 0; run < 5; run++) maps.run_at(map, 0, 10, 1 + 2 * run, 1 + 2 * run);
    early_case("full table and a fifth run", map, tag, 9);

    // BOUNDARY ENTRY MERGED INTO AN INTERIOR ROOT
    // The row-5 run joins the interior entry at column 100, taken first in row 4, and the boundary
    // entry of columns 110 to 127. In the older form the boundary entry already holds a table entry
    // from row 3. Hold puts four runs into segment 5 of row 6, west of the words under the merged
    // hull. The interior form ends the second entry at column 126 as a control, and the last form
    // keeps the bank-1 side open to row 8.
    for (int variant = 0; variant < 8; variant++) begin
      bit interior;
      interior = variant == 4 || variant == 5;
      map = new_map();
      if (variant >= 6) for (int row = 5; row <= 8; row++) maps.run_at(map, 1, row, 0, 0);
      if (variant % 2) begin
        maps.run_at(map, 0, 3, interior ? 126 : 127, interior ? 126 : 127);
        if (!interior) maps.run_at(map, 1, 3, 0, 0);
      end
      maps.run_at(map, 0, 4, 100, 100);
      maps.run_at(map, 0, 4, 110, interior ? 126 : 127);
      if (!interior) maps.run_at(map, 1, 4, 0, 0);
      maps.run_at(map, 0, 5, 101, 111);
      if (variant >= 2) comb(map, 0, 6, 5);
      early_case($sformatf("%s entry merged into an interior root, %s, hold %0d%s", interior ? "interior" : "boundary",
                           (variant % 2) ? "older" : "newer", (variant >= 2) ? 1 : 0, (variant >= 6) ? ", bank 1 to row 8" : ""),
                 map, tag, (variant >= 2) ? 5 : 1);
    end

    // ROW 31 AND COLUMN 127
    // Each placement also runs without its joining pixel, as a control.
    for (int hold = 0; hold < 3; hold++)
      for (int joined = 0; joined < 2; joined++) begin
        map = new_map();
        maps.run_at(map, 2, 29, 40, 40);
        maps.run_at(map, 2, 30, 40, 40);
        maps.run_at(map, 5, 29, 100, 100);
        maps.run_at(map, 5, 30, 100, 100);
        if (joined) begin
          maps.run_at(map, 2, 31, 41, 41);
          maps.run_at(map, 5, 31, 99, 99);
        end
        if (hold == 1) begin
          comb(map, 2, 31, 1);
          comb(map, 5, 31, 4);
        end
        if (hold == 2) begin
          maps.run_at(map, 2, 31, 50, 110);
          maps.run_at(map, 5, 31, 104, 126);
        end
        early_case($sformatf("south row 30%s, hold %0d", joined ? " joined diagonally in row 31" : " alone", hold), map,
                   tag, 2 + ((hold == 1) ? 8 : (hold == 2) ? 2 : 0));
      end

    // The entry at column 126 is a single pixel, or the east end of a run carried from column 100.
    // Hold puts four runs into segment 5 of the closing row.
    for (int variant = 0; variant < 8; variant++) begin
      int west;
      bit joined;
      bit hold;
      west = (variant % 2) ? 100 : 126;
      joined = (variant / 2) % 2;
      hold = variant / 4;
      map = new_map();
      maps.run_at(map, 0, 12, west, 126);
      maps.run_at(map, 7, 12, west, 126);
      maps.run_at(map, 4, 30, west, 126);
      if (joined) begin
        maps.run_at(map, 0, 13, 127, 127);
        maps.run_at(map, 7, 13, 127, 127);
        maps.run_at(map, 4, 31, 127, 127);
      end
      if (hold) begin
        comb(map, 0, 13, 5);
        comb(map, 7, 13, 5);
        comb(map, 4, 31, 5);
      end
      early_case($sformatf("column 126 from column %0d%s, hold %0d", west, joined ? " joined at column 127" : " alone",
                           hold), map, tag, hold ? 15 : 3);
    end

    map = new_map();
    maps.run_at(map, 3, 12, 126, 126);
    maps.run_at(map, 3, 13, 100, 127);
    early_case("column 126 joined by a run carried to column 127", map, tag, 1);

    check_counters("early");
    // One line for both lists, because the first $error ends the run.
    if (early_misses > 0 || early_failures > 0)
      $error("early latency bound missed in %0d cases:%s, early interior report wrong in %0d cases:%s", early_misses,
             early_missed, early_failures, early_failed);
  endtask
