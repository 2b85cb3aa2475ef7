  // ROW 31 BOUNDARY CASES
  function automatic void span_in_row(hmm_hitmap map, int row, int first, int last);
    for (int column = first; column <= last; column++) map.set_pixel(row, column, random.range(1, 15));
  endfunction

  function automatic void span_in_column(hmm_hitmap map, int column, int first, int last);
    for (int row = first; row <= last; row++) map.set_pixel(row, column, random.range(1, 15));
  endfunction

  // The records are judged by the scoreboard as they leave. The trailer must also count exactly the
  // model's records, because a cluster sent in two parts gives a trailer that agrees with what was sent.
  task automatic single_cluster_case(string name, hmm_hitmap map, ref bit [4:0] tag, input int bound);
    hmm_trigger trigger;
    int first;
    bit [63:0] trailer;
    trigger = analysed(map);
    if (!trigger.bound_ok || trigger.overflow_certain || trigger.merger_fold)
      fail($sformatf("bench: case %s is not within the table bound", name));
    if (trigger.records.size() != 1)
      fail($sformatf("bench: case %s gives %0d clusters in the model", name, trigger.records.size()));
    first = scoreboard.trailers.size();
    latency_case(name, map, tag, bound);

    trailer = trailer_of(first);
    if (scoreboard.trailers.size() != first + 1)
      fail($sformatf("case %s: %0d trailers, expected one", name, scoreboard.trailers.size() - first));
    else if (int'(trailer[14:5]) != trigger.records.size())
      fail($sformatf("case %s: trailer counts %0d records, the model gives %0d", name, trailer[14:5],
                     trigger.records.size()));
  endtask

  task automatic row31_cases(ref bit [4:0] tag);
    hmm_hitmap map;

    // Group sent while another of its boundaries is open
    // P (bank 1 column 127) and Q (bank 5 column 127) are joined through row 25 and close in row 31.
    // Bank 2 joins its two prongs in row 31 next to P. Bank 6 joins the cluster through R, an entry
    // with a boundary record that first owns column 0 in row 31, diagonal to Q. The record must still
    // leave within the 8 cycles that every record is given.
    map = new_map();
    span_in_column(map, BANK_COLUMNS * 2 - 1, 25, 30);
    span_in_row(map, 25, BANK_COLUMNS * 2, BANK_COLUMNS * 6 - 1);
    span_in_column(map, BANK_COLUMNS * 6 - 1, 26, 30);
    span_in_column(map, BANK_COLUMNS * 2 + 5, 28, 30);
    span_in_column(map, BANK_COLUMNS * 2 + 15, 28, 30);
    span_in_row(map, 31, BANK_COLUMNS * 2, BANK_COLUMNS * 2 + 20);
    span_in_column(map, BANK_COLUMNS * 7 - 1, 10, 20);
    span_in_row(map, 20, BANK_COLUMNS * 6 + 60, BANK_COLUMNS * 7 - 1);
    span_in_column(map, BANK_COLUMNS * 6 + 60, 21, 29);
    span_in_row(map, 30, BANK_COLUMNS * 6 + 2, BANK_COLUMNS * 6 + 60);
    span_in_row(map, 31, BANK_COLUMNS * 6, BANK_COLUMNS * 6 + 10);
    span_in_column(map, BANK_COLUMNS * 7, 12, 14);
    single_cluster_case("row 31 group with a boundary still open", map, tag, 8);

    // Chain between two groups
    // Direct partials of banks 1 and 3 take spare groups before bank 2's bar, which merged two prongs,
    // joins them.
    map = new_map();
    span_in_row(map, 31, BANK_COLUMNS * 2 - 2, BANK_COLUMNS * 3 + 1);
    span_in_column(map, BANK_COLUMNS * 2 + 40, 28, 30);
    span_in_column(map, BANK_COLUMNS * 2 + 80, 28, 30);
    latency_case("row 31 chain between two spare groups", map, tag);

    // Single pixels of row 30 on both sides of bank 2 hold records, and bank 2's bar unites them.
    map = new_map();
    map.set_pixel(30, BANK_COLUMNS * 2 - 1, random.range(1, 15));
    map.set_pixel(30, BANK_COLUMNS * 3, random.range(1, 15));
    span_in_row(map, 31, BANK_COLUMNS * 2, BANK_COLUMNS * 3 - 1);
    latency_case("row 31 chain between two placed groups", map, tag);

    // Entry with a record merging one without
    // X holds bank 3 column 0 from row 20 and is allocated first. Z is an interior prong at column 3.
    map = new_map();
    span_in_column(map, BANK_COLUMNS * 3, 20, 30);
    span_in_column(map, BANK_COLUMNS * 3 + 3, 28, 30);
    span_in_row(map, 31, BANK_COLUMNS * 3, BANK_COLUMNS * 3 + 3);
    latency_case("row 31 entry with a record merging one without", map, tag);

    // Lone pixels on a boundary column
    // Neither has a neighbour across the boundary in rows 30 and 31.
    map = new_map();
    map.set_pixel(31, BANK_COLUMNS * 2, random.range(1, 15));
    latency_case("row 31 pixel on bank 2 column 0", map, tag);

    map = new_map();
    map.set_pixel(31, BANK_COLUMNS * 6 - 1, random.range(1, 15));
    latency_case("row 31 pixel on bank 5 column 127", map, tag);

    // New owner reported behind an earlier entry
    // E0, the first entry of bank 5, reached column 127 in row 20 beside a line of bank 6 and ends row
    // 30 at column 20. The row-31 run [0, 1] takes the next entry and first owns column 0, diagonal to
    // a row-30 pixel at bank 4 column 127. Both entries close in the same cycle, E0 is reported first,
    // and the run must still join the pixel across boundary 4.
    map = new_map();
    span_in_column(map, BANK_COLUMNS * 6 - 1, 20, 22);
    span_in_column(map, BANK_COLUMNS * 6, 20, 22);
    span_in_row(map, 22, BANK_COLUMNS * 5 + 20, BANK_COLUMNS * 6 - 1);
    span_in_column(map, BANK_COLUMNS * 5 + 20, 23, 30);
    map.set_pixel(30, BANK_COLUMNS * 5 - 1, random.range(1, 15));
    span_in_row(map, 31, BANK_COLUMNS * 5, BANK_COLUMNS * 5 + 1);
    latency_case("row 31 new owner of bank 5 column 0 reported behind an earlier entry", map, tag);

    // Pair of row 30 sent while a row end is late
    // A pair on the boundary closes in row 31 and its group is complete with the partial of column
    // 127. A row-31 pixel at column 124 of a bank away from the pair keeps that bank's row end a cycle
    // behind, so the group is sent with its last partial, not with the row end.
    for (int boundary = 0; boundary < BANKS - 1; boundary++) begin
      int late;
      late = (boundary < 4) ? 6 : 1;
      map = new_map();
      boundary_pair(map, 30, boundary);
      map.set_pixel(31, BANK_COLUMNS * late + 124, random.range(1, 15));
      merger_case($sformatf("row 30 pair on boundary %0d with the row end of bank %0d late", boundary, late), map, tag, 2);
    end
  endtask
