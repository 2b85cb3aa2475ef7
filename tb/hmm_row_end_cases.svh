  // ROW END CASES
  int row_end_subject_rows[$];                 // north row and module west column of records that must be measured
  int row_end_subject_columns[$];
  int row_end_misses;
  string row_end_missed;
  int row_end_failures;
  string row_end_failed;

  bit [63:0] row_end_appear_data[$];           // each record as it first rises, with its cycle
  longint row_end_appear_cycle[$];
  bit row_end_appear_idle[$];                  // rose from tvalid low, not right behind another word

  // Runs beside step_output, which drives tready at the same point of the cycle.
  task automatic row_end_monitor();
    bit previous_valid;
    bit previous_taken;
    previous_valid = 0;
    previous_taken = 0;
    forever begin
      @(negedge clk);
      #0.6;
      if (m_axis_tvalid === 1'b1 && m_axis_tlast !== 1'b1 && (!previous_valid || previous_taken)) begin
        row_end_appear_data.push_back(m_axis_tdata);
        row_end_appear_cycle.push_back(cycle);
        row_end_appear_idle.push_back(!previous_valid);
      end
      previous_valid = (m_axis_tvalid === 1'b1);
      previous_taken = previous_valid && m_axis_tready === 1'b1;
    end
  endtask

  function automatic void row_end_subject(int row, int column);
    row_end_subject_rows.push_back(row);
    row_end_subject_columns.push_back(column);
  endfunction

  // Compares the records taken since output_words was cleared with the model and checks that their
  // closing rows never decrease.
  function automatic int row_end_compare(string name, hmm_trigger trigger);
    bit matched[$];
    int mismatches;
    int close_row;
    mismatches = 0;
    close_row = 0;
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
        $display("row end case %s: got %s", name, record_text(output_words[sent]));
      end
      if (word_close_row(output_words[sent]) < close_row) begin
        mismatches++;
        $display("row end case %s: %s closes in row %0d after a record of row %0d", name,
                 record_text(output_words[sent]), word_close_row(output_words[sent]), close_row);
      end else begin
        close_row = word_close_row(output_words[sent]);
      end
    end
    foreach (trigger.records[index])
      if (!matched[index]) begin
        mismatches++;
        $display("row end case %s: expected %s", name, record_text(trigger.records[index].data));
      end
    return mismatches;
  endfunction

  // Sends one isolated trigger and checks its records against the model. With hold_length zero the
  // output is free, and every record that rises on it must meet 8 cycles from its closing read plus
  // its allowance. The
  // figure from the read after the hull's east end is printed with no bound. A hold pulls tready
  // low for hold_length cycles from scan cycle hold_start (8 * row + segment). Beyond the table
  // bound the held scan cycles are taken off each figure, as in the interior cases.
  task automatic row_end_case(string name, hmm_hitmap map, ref bit [4:0] tag, input int records_expected,
                              input bit beyond_bound = 0, input int hold_start = 0,
                              input int hold_length = 0);
    hmm_trigger trigger;
    bit [4:0] case_tag;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    int errors_before;
    int mismatches;
    longint complete_cycle;
    int held;
    int worst;
    int worst_allowance;
    int hull_worst;
    int missed;
    int measured;
    trigger = analysed(map);
    if (trigger.overflow_certain || trigger.merger_fold) fail($sformatf("bench: row end case %s folds runs", name));
    if (!beyond_bound && !trigger.bound_ok) fail($sformatf("bench: row end case %s is beyond the table bound", name));
    if (trigger.records.size() != records_expected)
      fail($sformatf("bench: row end case %s has %0d records in the model, expected %0d", name, trigger.records.size(),
                     records_expected));
    errors_before = scoreboard.errors;
    apb_value(ADDRESS_STALLS, stalls_before);
    output_words.delete();
    row_end_appear_data.delete();
    row_end_appear_cycle.delete();
    row_end_appear_idle.delete();
    case_tag = tag;
    complete_cycle = -1;
    fork
      send_isolated(map, case_tag);
      begin
        while (scoreboard.expected.size() == 0 || scoreboard.expected[0].tag != case_tag) @(negedge clk);
        complete_cycle = scoreboard.expected[0].complete_cycle;
        if (hold_length > 0) begin
          while (cycle < complete_cycle + 8 + hold_start) @(negedge clk);
          tready_block = 1;
          if (verbose) $display("row end case %s: tready low from cycle %0d for %0d cycles", name, cycle, hold_length);
          repeat (hold_length) @(negedge clk);
          tready_block = 0;
        end
      end
    join
    tag++;
    apb_value(ADDRESS_STALLS, stalls_after);
    held = int'(stalls_after - stalls_before);
    if (held != 0 && !beyond_bound) fail($sformatf("row end case %s: the scan was held for %0d cycles", name, held));

    mismatches = row_end_compare(name, trigger);
    if (mismatches > 0) fail($sformatf("row end case %s: %0d records differ from the model or break the order", name, mismatches));
    if (scoreboard.trailers.size() == 0 || scoreboard.trailers[$][22:15] != 0)
      fail($sformatf("row end case %s: the trailer counts overflow runs", name));

    // MEASURED RECORDS
    worst = 0;
    worst_allowance = 0;
    hull_worst = 0;
    missed = 0;
    measured = 0;
    if (hold_length == 0) begin
      foreach (row_end_appear_data[appeared]) begin
        bit [63:0] data;
        int close_read;
        int hull_read;
        int cycles;
        int hull_cycles;
        int allowance;
        bit idle;
        string place;
        data = row_end_appear_data[appeared];
        idle = row_end_appear_idle[appeared];
        place = idle ? "" : " behind another word";
        close_read = -1;
        hull_read = -1;
        foreach (trigger.records[index])
          if (trigger.records[index].data[48:5] == data[48:5]) begin
            close_read = trigger.records[index].close_read;
            hull_read = trigger.records[index].hull_read;
          end
        if (close_read < 0) continue;
        cycles = int'(row_end_appear_cycle[appeared] - (complete_cycle + 8 + close_read)) - held;
        hull_cycles = int'(row_end_appear_cycle[appeared] - (complete_cycle + 8 + hull_read)) - held;
        allowance = scoreboard.allowance(complete_cycle + 8 + close_read, row_end_appear_cycle[appeared]);
        $display("row end case %s: record at row %0d column %0d, %0d cycles from row %0d segment 7 (bound %0d with allowance %0d), %0d from row %0d segment %0d%s",
                 name, data[19:15], data[14:5], cycles, close_read / 8, 8 + allowance, allowance, hull_cycles,
                 hull_read / 8, hull_read % 8, place);
        if (measured == 0 || cycles - allowance > worst - worst_allowance ||
            (cycles - allowance == worst - worst_allowance && cycles < worst)) begin
          worst = cycles;
          worst_allowance = allowance;
        end
        if (measured == 0 || hull_cycles > hull_worst) hull_worst = hull_cycles;
        measured++;
        if (cycles > 8 + allowance) begin
          missed++;
          fail($sformatf("row end case %s: record at row %0d column %0d left %0d cycles after its closing read, bound %0d with allowance %0d",
                         name, data[19:15], data[14:5], cycles, 8 + allowance, allowance));
        end
        foreach (row_end_subject_rows[subject])
          if (int'(data[19:15]) == row_end_subject_rows[subject] && int'(data[14:5]) == row_end_subject_columns[subject])
            row_end_subject_rows[subject] = -1;
      end
      foreach (row_end_subject_rows[subject])
        if (row_end_subject_rows[subject] >= 0)
          fail($sformatf("row end case %s: the record at row %0d column %0d was not measured on a free output", name,
                         row_end_subject_rows[subject], row_end_subject_columns[subject]));
    end

    $display("row end case %s: %0d records expected, %0d sent, %0d differ, %0d measured, worst %0d cycles from the row read (bound %0d with allowance %0d), %0d from the hull's next segment, %0d held cycles, %0d checks failed",
             name, trigger.records.size(), output_words.size(), mismatches, measured, worst, 8 + worst_allowance,
             worst_allowance, hull_worst, held, scoreboard.errors - errors_before);
    if (missed > 0) begin
      row_end_misses++;
      row_end_missed = {row_end_missed, " [", name, "]"};
    end
    if (scoreboard.errors - errors_before > missed) begin
      row_end_failures++;
      row_end_failed = {row_end_failed, " [", name, "]"};
    end
    row_end_subject_rows.delete();
    row_end_subject_columns.delete();
  endtask

  // Two clusters of row - 1 (columns 2 to 3 and 6 to 8) merged by a run of row at columns 4 to 6,
  // beside a pixel at column 2, with tail runs in segment 7 of row and one pixel of row + 1.
  function automatic void merge_ahead(hmm_hitmap map, int bank, int row, int south_column, int tail_runs);
    maps.run_at(map, bank, row - 1, 2, 3);
    maps.run_at(map, bank, row - 1, 6, 8);
    maps.run_at(map, bank, row, 2, 2);
    maps.run_at(map, bank, row, 4, 6);
    for (int run = 0; run < tail_runs; run++) maps.run_at(map, bank, row, 113 + 3 * run, 113 + 3 * run);
    maps.run_at(map, bank, row + 1, south_column, south_column);
    row_end_subject(row - 1, BANK_COLUMNS * bank + ((south_column < 2) ? south_column : 2));
  endfunction

  // The subject at row column 1 and three runs of segment 7 hanging from a bar in row - 1.
  function automatic void segment_zero_subject(hmm_hitmap map, int bank, int row);
    maps.run_at(map, bank, row, 1, 1);
    maps.run_at(map, bank, row - 1, 113, 122);
    for (int run = 0; run < 3; run++) maps.run_at(map, bank, row, 114 + 3 * run, 114 + 3 * run);
    row_end_subject(row, BANK_COLUMNS * bank + 1);
  endfunction

  function automatic void boundary_pair(hmm_hitmap map, int row, int boundary);
    maps.run_at(map, boundary, row, BANK_COLUMNS - 1, BANK_COLUMNS - 1);
    maps.run_at(map, boundary + 1, row, 0, 0);
  endfunction

  // A pair on boundary c in row, no neighbour in row + 1, and four runs in segment 7 of row + 1 in
  // bank c that a bar in row + 2 joins.
  function automatic void boundary_behind_dense(hmm_hitmap map, int boundary, int row);
    boundary_pair(map, row, boundary);
    for (int run = 0; run < 4; run++) maps.run_at(map, boundary, row + 1, 113 + 3 * run, 113 + 3 * run);
    maps.run_at(map, boundary, row + 2, 113, 122);
    row_end_subject(row, BANK_COLUMNS * (boundary + 1) - 1);
  endfunction

  // A boundary group of closing row, and interior records of closing rows row to row + 2 in other
  // banks and in the group's own bank.
  function automatic void two_row_ends(hmm_hitmap map, int boundary, int row);
    boundary_pair(map, row - 1, boundary);
    maps.run_at(map, boundary, row, 1, 1);
    maps.run_at(map, (boundary + 3) % BANKS, row - 1, 1, 1);
    maps.run_at(map, (boundary + 3) % BANKS, row, 60, 62);
    maps.run_at(map, (boundary + 5) % BANKS, row + 1, 1, 2);
    maps.run_at(map, (boundary + 6) % BANKS, row, 40, 40);
    maps.run_at(map, (boundary + 6) % BANKS, row + 1, 90, 90);
  endfunction

  task automatic test_row_end();
    bit [4:0] tag;
    hmm_hitmap map;
    int south_columns[4] = '{1, 3, 7, 8};
    int banks[3] = '{0, 3, 7};
    int tails[3] = '{0, 2, 3};
    start_run(90000);
    send_flush(5'd3);
    tag = 5'd4;
    // The end of the configuration load reaches pclk through a two-flop synchronizer.
    repeat (4) @(posedge pclk);
    row_end_misses = 0;
    row_end_missed = "";
    row_end_failures = 0;
    row_end_failed = "";
    row_end_subject_rows.delete();
    row_end_subject_columns.delete();
    fork
      row_end_monitor();
    join_none

    // MERGE BEFORE A ROW END
    // Three tail runs put five runs into the merging row, one beyond the table bound.
    foreach (banks[bank])
      foreach (south_columns[south])
        foreach (tails[tail]) begin
          int row;
          row = 3 + 7 * south + bank;
          map = new_map();
          merge_ahead(map, banks[bank], row, south_columns[south], tails[tail]);
          row_end_case($sformatf("merge in bank %0d row %0d, row %0d pixel at column %0d, %0d tail runs", banks[bank],
                                 row, row + 1, south_columns[south], tails[tail]), map, tag,
                       1 + tails[tail] + (south_columns[south] == 8), tails[tail] == 3);
        end

    // ORDER OVER TWO ROW ENDS UNDER BACK-PRESSURE
    // The group's closing read is scan cycle 8 * row + 7, and tready falls 14, 6 or 1 cycles ahead of it.
    for (int length = 20; length <= 40; length += 10)
      for (int position = 0; position < 3; position++) begin
        int boundary;
        int row;
        int lead;
        boundary = (2 * length / 10 + position) % (BANKS - 1);
        row = 4 + 3 * position + length / 5;
        lead = (position == 0) ? 14 : (position == 1) ? 6 : 1;
        map = new_map();
        two_row_ends(map, boundary, row);
        row_end_case($sformatf("two row ends at boundary %0d row %0d, tready low %0d cycles from %0d ahead", boundary,
                               row, length, lead), map, tag, 7, 0, 8 * row + 7 - lead, length);
      end

    // ROW END THAT CLOSES AN ENTRY
    for (int place = 0; place < 4; place++)
      for (int extra = 0; extra < 2; extra++) begin
        int bank;
        int row;
        string form;
        form = extra ? "" : ", control";
        bank = (place == 3) ? 5 : 0;
        row = 4 + 9 * place - (place == 3);
        map = new_map();
        segment_zero_subject(map, bank, row);
        if (extra) maps.run_at(map, bank, row - 1, 60, 60);
        row_end_case($sformatf("entry closed at row end %0d in bank %0d%s", row, bank, form), map, tag,
                     2 + extra);
      end

    // ACTIVE BOUNDARY IN THE SUBJECT'S ROW
    // Form 1 adds pairs on the other six boundaries, which puts a fifth run into bank 0, and form 2
    // leaves out boundary 0 to stay within the bound.
    for (int place = 0; place < 2; place++)
      for (int form = 0; form < 3; form++) begin
        int row;
        int pairs;
        row = 5 + 15 * place;
        map = new_map();
        segment_zero_subject(map, 0, row);
        for (int line = row - 1; line <= row + 1; line++) boundary_pair(map, line, 3);
        pairs = 0;
        if (form > 0)
          for (int boundary = (form == 1) ? 0 : 1; boundary < BANKS - 1; boundary++)
            if (boundary != 3) begin
              boundary_pair(map, row, boundary);
              pairs++;
            end
        row_end_case($sformatf("line on boundary 3 from row %0d, %0d more pairs in row %0d", row - 1, pairs, row), map,
                     tag, 3 + pairs, form == 1);
      end

    // ROW 31
    for (int bank = 2; bank < BANKS; bank += 5) begin
      map = new_map();
      maps.run_at(map, bank, 30, 112, 112);
      maps.run_at(map, bank, 30, 114, 114);
      maps.run_at(map, bank, 31, 112, 114);
      for (int run = 0; run < 3; run++) maps.run_at(map, bank, 31, 117 + 3 * run, 117 + 3 * run);
      row_end_case($sformatf("row 31 merge and three runs in bank %0d", bank), map, tag, 4);
    end

    // BOUNDARY GROUP BEHIND A DENSE CLOSING ROW
    for (int boundary = 0; boundary < BANKS - 1; boundary += 3) begin
      int row;
      row = 4 + 2 * boundary;
      map = new_map();
      boundary_behind_dense(map, boundary, row);
      row_end_case($sformatf("pair on boundary %0d in row %0d behind four runs of row %0d", boundary, row, row + 1), map,
                   tag, 2);
    end

    check_counters("row end");
    // One line for both lists, because the first $error ends the run.
    if (row_end_misses > 0 || row_end_failures > 0)
      $error("row end latency bound missed in %0d cases:%s, other checks failed in %0d cases:%s", row_end_misses,
             row_end_missed, row_end_failures, row_end_failed);
  endtask
