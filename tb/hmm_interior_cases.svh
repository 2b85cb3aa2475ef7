  // INTERIOR RECORDS BEHIND DENSE AND CARRIED SEGMENTS
  int subject_rows[$];                         // single-pixel records that a case must measure
  int subject_columns[$];
  int interior_misses;
  string interior_missed;

  function automatic void subject_at(hmm_hitmap map, int bank, int row, int column);
    maps.run_at(map, bank, row, column, column);
    subject_rows.push_back(row);
    subject_columns.push_back(BANK_COLUMNS * bank + column);
  endfunction

  // A single pixel at row, closing in row + 1 at the given segment, with four runs of row + 1 in
  // segment - offset. The four runs hang from a bar in row or are joined by a bar in row + 2, and
  // both forms go on to row + 3 so that their record leaves well after the subject.
  function automatic void dense_behind(hmm_hitmap map, int bank, int row, int segment, int offset, bit joined_above);
    int base;
    base = 16 * (segment - offset);
    subject_at(map, bank, row, 16 * segment + 14);
    for (int run = 0; run < 4; run++) maps.run_at(map, bank, row + 1, base + 2 + 3 * run, base + 2 + 3 * run);
    if (joined_above) begin
      maps.run_at(map, bank, row, base + 1, base + 12);
      maps.run_at(map, bank, row + 2, base + 2, base + 2);
    end else begin
      maps.run_at(map, bank, row + 2, base + 2, base + 11);
    end
    maps.run_at(map, bank, row + 3, base + 2, base + 2);
  endfunction

  // A single pixel at row and a run of row + 1 from segment first to segment last. Side 0 puts the
  // pixel behind the run, closing at segment first. Side 1 puts it west of the run, closing at
  // segment first - 1, and side 2 east of it, closing at segment last.
  function automatic void carried_beside(hmm_hitmap map, int bank, int row, int first, int last, int side);
    maps.run_at(map, bank, row + 1, 16 * first + 4, 16 * last + 9);
    case (side)
      0: subject_at(map, bank, row, 16 * first + 2);
      1: subject_at(map, bank, row, 16 * first - 6);
      default: subject_at(map, bank, row, 16 * last + 12);
    endcase
  endfunction

  // Both rows at the table bound. Row keeps the subject in segment 0 and three runs in segment 7
  // hanging from a bar in row - 1, and row + 1 opens four runs in segment 0 that a bar in row + 2
  // joins. With carry set, the fourth run of row + 1 goes on to segment 7 and joins the upper comb.
  function automatic void dense_rows(hmm_hitmap map, int bank, int row, bit carry);
    subject_at(map, bank, row, 1);
    maps.run_at(map, bank, row - 1, 113, 122);
    for (int run = 0; run < 3; run++) maps.run_at(map, bank, row, 114 + 3 * run, 114 + 3 * run);
    for (int run = 0; run < 3; run++) maps.run_at(map, bank, row + 1, 4 + 2 * run, 4 + 2 * run);
    if (carry) maps.run_at(map, bank, row + 1, 10, 126);
    else maps.run_at(map, bank, row + 1, 10, 10);
    maps.run_at(map, bank, row + 2, 4, carry ? 8 : 10);
  endfunction

  // Beyond the table bound: four runs in each of the segments 0 to count - 1 of row + 1, all under
  // one bar of row, and the subject just east of the bar.
  function automatic void dense_segments(hmm_hitmap map, int bank, int row, int count);
    maps.run_at(map, bank, row, 1, 16 * count - 1);
    for (int segment = 0; segment < count; segment++)
      for (int run = 0; run < 4; run++)
        maps.run_at(map, bank, row + 1, 16 * segment + 2 + 3 * run, 16 * segment + 2 + 3 * run);
    maps.run_at(map, bank, row + 2, 2, 2);
    maps.run_at(map, bank, row + 3, 2, 2);
    subject_at(map, bank, row, 16 * count + 3);
  endfunction

  // Beyond the table bound: eight runs in segment first of row + 1 under a bar of row, and the
  // subject closing at segment close.
  function automatic void eight_runs(hmm_hitmap map, int bank, int row, int first, int close);
    maps.run_at(map, bank, row, 16 * first + 1, 16 * first + 15);
    for (int run = 0; run < 8; run++) maps.run_at(map, bank, row + 1, 16 * first + 1 + 2 * run, 16 * first + 1 + 2 * run);
    maps.run_at(map, bank, row + 2, 16 * first + 1, 16 * first + 1);
    maps.run_at(map, bank, row + 3, 16 * first + 1, 16 * first + 1);
    subject_at(map, bank, row, 16 * close + 5);
  endfunction

  // A single pixel at bank column 1 of row, closing in segment 0 of row + 1, and count runs in
  // segment 7 of row in another bank. With hanging set the runs hang from a bar in row - 1.
  function automatic void dense_elsewhere(hmm_hitmap map, int bank, int dense_bank, int row, int count, bit hanging);
    subject_at(map, bank, row, 1);
    if (hanging) maps.run_at(map, dense_bank, row - 1, 113, 115 + 3 * (count - 1));
    for (int run = 0; run < count; run++) maps.run_at(map, dense_bank, row, 114 + 3 * run, 114 + 3 * run);
  endfunction

  // Two pixels joined across the boundary east of bank in row, closing at row + 1 segment 7, and
  // count runs in segment 7 of row + offset in dense_bank. A bar below the runs and a pixel under
  // the bar keep their cluster open until the group has left.
  function automatic void boundary_behind(hmm_hitmap map, int bank, int dense_bank, int row, int offset, int count);
    maps.run_at(map, bank, row, BANK_COLUMNS - 1, BANK_COLUMNS - 1);
    maps.run_at(map, bank + 1, row, 0, 0);
    subject_rows.push_back(row);
    subject_columns.push_back(BANK_COLUMNS * bank + BANK_COLUMNS - 1);
    for (int run = 0; run < count; run++) maps.run_at(map, dense_bank, row + offset, 114 + 3 * run, 114 + 3 * run);
    maps.run_at(map, dense_bank, row + offset + 1, 114, 115 + 3 * (count - 1));
    maps.run_at(map, dense_bank, row + offset + 2, 114, 114);
  endfunction

  // Every record of the case must be interior unless edges are allowed, and every measured record
  // must meet 8 cycles from its closing read plus its allowance. The figure from the read after the
  // hull's east end is printed with no bound. Each subject must be measured. A case that does not
  // expect the scan to be held must be within the table bound.
  // Where the scan may be held (beyond the bound), the held cycles counted in STALLS are taken off
  // every measurement, because the closing read can be up to that much later. A hold after the
  // closing read then lowers the figure, so a miss there is certain but a pass is not.
  task automatic interior_case(string name, hmm_hitmap map, ref bit [4:0] tag, input bit hold_expected = 0,
                               input bit edges_allowed = 0);
    hmm_trigger trigger;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    int held;
    int worst;
    int allowance;
    int binding;
    int hull_worst;
    int missed;
    trigger = analysed(map);
    if (trigger.overflow_certain || trigger.merger_fold) fail($sformatf("bench: interior case %s folds runs", name));
    if (!hold_expected && !trigger.bound_ok) fail($sformatf("bench: interior case %s is beyond the table bound", name));
    if (!edges_allowed) foreach (trigger.records[index]) begin
      int west;
      int east;
      west = int'(trigger.records[index].data[14:5]);
      east = west + int'(trigger.records[index].data[24:20]);
      if (west / BANK_COLUMNS != east / BANK_COLUMNS || west % BANK_COLUMNS == 0 || east % BANK_COLUMNS == BANK_COLUMNS - 1)
        fail($sformatf("bench: interior case %s has a record on a bank edge (columns %0d to %0d)", name, west, east));
    end
    clear_measured();
    apb_value(ADDRESS_STALLS, stalls_before);
    send_isolated(map, tag);
    tag++;
    apb_value(ADDRESS_STALLS, stalls_after);
    held = int'(stalls_after - stalls_before);
    if (held != 0 && !hold_expected)
      fail($sformatf("interior case %s: the scan was held for %0d cycles", name, held));

    // MEASURED RECORDS
    worst = 0;
    allowance = 0;
    hull_worst = 0;
    missed = 0;
    binding = binding_record(held);
    if (binding >= 0) begin
      worst = scoreboard.measured_latency[binding] - held;
      allowance = scoreboard.measured_allowance[binding];
    end
    foreach (scoreboard.measured_data[measured]) begin
      bit [63:0] data;
      int close_read;
      int hull_read;
      int cycles;
      int hull_cycles;
      int bound;
      data = scoreboard.measured_data[measured];
      close_read = -1;
      hull_read = -1;
      foreach (trigger.records[index])
        if (trigger.records[index].data[48:5] == data[48:5]) begin
          close_read = trigger.records[index].close_read;
          hull_read = trigger.records[index].hull_read;
        end
      cycles = scoreboard.measured_latency[measured] - held;
      hull_cycles = scoreboard.measured_hull_latency[measured] - held;
      bound = 8 + scoreboard.measured_allowance[measured];
      if (measured == 0 || hull_cycles > hull_worst) hull_worst = hull_cycles;
      if (verbose || cycles > bound)
        $display("interior case %s: record at row %0d column %0d, %0d cycles from row %0d segment 7 (bound %0d), %0d from row %0d segment %0d",
                 name, data[19:15], data[14:5], cycles, close_read / 8, bound, hull_cycles, hull_read / 8,
                 hull_read % 8);
      if (cycles > bound) begin
        missed++;
        fail($sformatf("interior case %s: record at row %0d column %0d left %0d cycles after its closing read (row %0d segment %0d), bound %0d with allowance %0d",
                       name, data[19:15], data[14:5], cycles, close_read / 8, close_read % 8, bound,
                       scoreboard.measured_allowance[measured]));
      end
    end

    // SUBJECTS
    foreach (subject_rows[subject]) begin
      bit found;
      found = 0;
      foreach (scoreboard.measured_data[measured])
        if (int'(scoreboard.measured_data[measured][19:15]) == subject_rows[subject] &&
            int'(scoreboard.measured_data[measured][14:5]) == subject_columns[subject])
          found = 1;
      if (!found)
        fail($sformatf("interior case %s: the record at row %0d column %0d was not measured on a free output", name,
                       subject_rows[subject], subject_columns[subject]));
    end

    $display("interior case %s: %0d records, %0d measured, %0d subjects, %0d held cycles, worst %0d cycles from the row read (bound %0d with allowance %0d), %0d from the hull's next segment",
             name, trigger.records.size(), scoreboard.measured_data.size(), subject_rows.size(), held, worst,
             8 + allowance, allowance, hull_worst);
    if (missed > 0) begin
      interior_misses++;
      interior_missed = {interior_missed, " ", name};
    end
    subject_rows.delete();
    subject_columns.delete();
  endtask

  task automatic test_interior();
    bit [4:0] tag;
    hmm_hitmap map;
    start_run(30000);
    send_flush(5'd3);
    tag = 5'd4;
    // The end of the configuration load reaches pclk through a two-flop synchronizer.
    repeat (4) @(posedge pclk);
    interior_misses = 0;
    interior_missed = "";
    subject_rows.delete();
    subject_columns.delete();

    // SEGMENT OF FOUR RUNS
    // Within the table bound, with the four runs in the closing segment or one or two ahead of it.
    for (int offset = 0; offset < 3; offset++) begin
      map = new_map();
      for (int place = 0; place < 5; place++)
        dense_behind(map, (3 * place + offset) % BANKS, 1 + 6 * place, offset + (2 * place + offset) % (8 - offset),
                     offset, place % 2 == 0);
      interior_case($sformatf("four runs %0d segments ahead", offset), map, tag);
    end

    // DENSE SEGMENTS IN SUCCESSIVE ROWS
    map = new_map();
    for (int place = 0; place < 3; place++) dense_rows(map, (2 + 3 * place) % BANKS, 1 + 9 * place, 0);
    interior_case("dense segments in successive rows", map, tag);

    map = new_map();
    for (int place = 0; place < 3; place++) dense_rows(map, (1 + 3 * place) % BANKS, 1 + 9 * place, 1);
    interior_case("dense rows and a run carried to segment 7", map, tag);

    // RUN CARRIED ACROSS SEGMENTS
    // Every start segment of a run over span segments, with the subject behind it, and subjects
    // beside it where rows are left.
    for (int span = 2; span <= SEGMENTS; span++) begin
      int place;
      map = new_map();
      place = 0;
      for (int first = 0; first + span <= SEGMENTS; first++) begin
        carried_beside(map, (place + span) % BANKS, 4 * place, first, first + span - 1, 0);
        place++;
      end
      if (place < 8) begin
        carried_beside(map, (place + span) % BANKS, 4 * place, SEGMENTS - span, SEGMENTS - 1, 2);
        place++;
      end
      if (place < 8 && span < SEGMENTS) begin
        carried_beside(map, (place + span) % BANKS, 4 * place, 1, span, 1);
        place++;
      end
      interior_case($sformatf("run carried over %0d segments", span), map, tag);
    end

    // DENSE LAST SEGMENT IN ANOTHER BANK
    // Row end L of every scanner must be decided before closing row L + 1 is released, so a segment-0
    // record waits for the runs of segment 7 in the dense bank. The pairs put the dense bank next to
    // the subject's and far from it, on both sides.
    for (int count = TABLE_DEPTH; count >= 3; count--)
      for (int hanging = 0; hanging < 2; hanging++) begin
        int pairs[8][2] = '{'{3, 4}, '{4, 3}, '{0, 7}, '{7, 0}, '{1, 5}, '{6, 2}, '{2, 3}, '{5, 4}};
        string name;
        map = new_map();
        foreach (pairs[place]) dense_elsewhere(map, pairs[place][0], pairs[place][1], 1 + 4 * place, count, hanging);
        name = $sformatf("%0d runs of segment 7 in another bank", count);
        if (hanging) name = {name, " under a bar"};
        interior_case(name, map, tag);
      end

    // BOUNDARY GROUP BEHIND A DENSE LAST SEGMENT
    // The dense runs lie in the closing row or in the group's own row, in the west or the east bank
    // of the boundary. In its own row a bank already holds a pixel of the group, so three runs fill
    // the table there.
    for (int offset = 1; offset >= 0; offset--)
      for (int count = offset ? TABLE_DEPTH : TABLE_DEPTH - 1; count >= 3; count--)
        for (int variant = 0; variant < 2; variant++) begin
          map = new_map();
          for (int place = 0; place < 6; place++) begin
            int bank;
            bank = (2 * place + variant) % (BANKS - 1);
            boundary_behind(map, bank, bank + (place + variant) % 2, 5 * place, offset, count);
          end
          if (offset) interior_case($sformatf("boundary group behind %0d runs of segment 7 in its closing row, variant %0d",
                                              count, variant), map, tag, 0, 1);
          else interior_case($sformatf("boundary group behind %0d runs of segment 7 in its own row, variant %0d", count,
                                       variant), map, tag, 0, 1);
        end

    // BEYOND THE TABLE BOUND
    // One placement per trigger, so that the held cycles belong to one subject.
    map = new_map();
    dense_segments(map, 3, 6, 5);
    interior_case("four runs in each of five segments", map, tag, 1);

    map = new_map();
    dense_segments(map, 6, 12, 7);
    interior_case("four runs in each of seven segments", map, tag, 1);

    for (int gap = 1; gap <= 5; gap += 2) begin
      map = new_map();
      eight_runs(map, gap, 3 + 4 * gap, (5 - gap) / 2, (5 - gap) / 2 + gap);
      interior_case($sformatf("eight runs %0d segments ahead", gap), map, tag, 1);
    end

    check_counters("interior");
    if (interior_misses > 0) $error("interior latency bound missed in %0d cases:%s", interior_misses, interior_missed);
  endtask
