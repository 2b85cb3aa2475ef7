  // TABLE, MERGER AND CONFIGURATION CASES
  int repair_failures;
  string repair_failed;

  function automatic void repair_note(string name, int errors_before);
    if (scoreboard.errors == errors_before) return;
    repair_failures++;
    repair_failed = {repair_failed, " [", name, "]"};
  endfunction

  // Places pixels written as row,column,ToT and separated by spaces.
  function automatic void place_pixels(hmm_hitmap map, string text);
    int first;
    first = 0;
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == " ") begin
        if (index > first) begin
          int row;
          int column;
          int tot;
          if ($sscanf(text.substr(first, index - 1), "%d,%d,%d", row, column, tot) == 3) map.set_pixel(row, column, tot);
          else fail($sformatf("bench: pixel %s not understood", text.substr(first, index - 1)));
        end
        first = index + 1;
      end
  endfunction

  function automatic void pixels_in_row(hmm_hitmap map, int row, int first, int last, int tot);
    for (int column = first; column <= last; column++) map.set_pixel(row, column, tot);
  endfunction

  function automatic void pixels_in_column(hmm_hitmap map, int column, int first, int last, int tot);
    for (int row = first; row <= last; row++) map.set_pixel(row, column, tot);
  endfunction

  function automatic bit stuck();
    return !links_idle() || scoreboard.expected.size() != 0 || assigner.completed.size() != 0;
  endfunction

  function automatic int idle_links();
    int count;
    count = 0;
    for (int link = 0; link < LINKS; link++)
      if (link_queue[link].size() == 0 && !link_busy[link]) count++;
    return count;
  endfunction

  // A case that leaves the block stuck is ended by a core reset, so that the cases after it still
  // run. The records still queued on the links are dropped with it.
  task automatic repair_restart(ref bit [4:0] tag);
    for (int link = 0; link < LINKS; link++) begin
      link_queue[link].delete();
      link_busy[link] = 0;
      link_taken[link] = 0;
      link_idle[link] = 0;
    end
    tready_block = 0;
    core_reset(CORE_RESET_CYCLES);
    wait_links_ready(READY_LIMIT, "a core reset between cases");
    // The end of the configuration load reaches pclk through a two-flop synchronizer.
    repeat (4) @(posedge pclk);
    send_flush(tag - 5'd1);
  endtask

  // SCAN HELD BEYOND THE BOUND
  // Sixty single pixels in row 5 of bank 1 fold behind a full table, and two empty triggers follow.
  // Every trigger must still be sent, with the folded runs inside its records.
  task automatic folds_in_one_row(ref bit [4:0] tag);
    string name;
    hmm_hitmap map;
    int errors_before;
    int first;
    int overflow;
    bit [31:0] stalls;
    name = "sixty pixels in row 5 of bank 1, then two empty triggers";
    errors_before = scoreboard.errors;
    wait_drained(3000, {"before ", name});
    first = scoreboard.trailers.size();
    map = new_map();
    for (int column = BANK_COLUMNS + 1; column <= BANK_COLUMNS + 119; column += 2) map.set_pixel(5, column, 3);
    overflow = analysed(map).table_overflow_runs;
    if (overflow > 31) overflow = 31;
    send_map(map, tag);
    tag++;
    for (int index = 0; index < 2; index++) begin
      send_map(new_map(), tag);
      tag++;
    end
    wait_trailers(first + 3, 4000, name);
    if (scoreboard.trailers.size() == first + 3 && int'(trailer_of(first)[19:15]) != overflow)
      fail($sformatf("%s: %0d overflow runs counted, expected %0d", name, trailer_of(first)[19:15], overflow));
    apb_value(ADDRESS_STALLS, stalls);
    $display("repair case %s: %0d of 3 trailers, %0d links with records left, scan held %0d cycles", name,
             scoreboard.trailers.size() - first, LINKS - idle_links(), stalls[23:0]);
    repair_note(name, errors_before);

    // The trailer saturates its overflow count and ERRORS does not, so both are cleared here.
    repair_restart(tag);
  endtask

  // 140 clusters within the table bound close in rows 6 to 19, more than the output takes at the rate,
  // so the scan is held until the queue drains.
  function automatic void crowded_rows(hmm_hitmap map);
    string lines[$];
    lines = '{
      "5,0,15 5,1,15 5,2,3 5,3,15 5,4,15 5,42,2 5,179,15 5,199,13 5,200,10 5,201,6 5,202,1 5,203,3",
      "5,204,2 5,228,1 5,229,1 5,230,1 5,231,14 5,232,3 5,233,14 5,255,15 5,552,15 5,553,15 5,597,1",
      "5,598,6 5,768,15 5,769,10 5,770,8 5,771,15 5,772,13 5,773,4 5,797,15 5,798,15 5,799,1 5,800,15",
      "5,801,2 5,815,2 5,816,15 5,817,1 5,842,15 5,843,4 5,844,10 6,123,15 6,124,3 6,125,2 6,126,15",
      "6,127,15 6,151,11 6,152,1 6,153,1 6,154,15 6,155,15 6,188,15 6,189,5 6,223,13 6,224,1 6,292,15",
      "6,293,7 6,294,2 6,295,1 6,296,3 6,297,2 6,686,2 6,704,13 6,705,5 6,706,2 6,707,1 6,827,1 6,828,8",
      "6,829,1 6,830,3 6,862,9 6,925,3 6,926,1 6,952,3 6,953,15 6,954,14 6,955,14 6,956,3 6,973,15",
      "6,974,15 6,975,3 6,996,1 6,997,8 6,998,2 6,999,6 6,1000,8 7,59,2 7,60,7 7,313,1 7,314,15 7,315,2",
      "7,316,4 7,350,15 7,351,15 7,352,10 7,353,15 7,354,15 7,382,9 7,383,3 7,461,1 7,462,11 7,463,15",
      "7,464,1 7,465,2 7,466,3 7,508,11 7,509,8 7,510,15 7,511,4 7,541,2 7,542,15 7,543,15 7,575,6",
      "7,576,8 7,577,8 7,578,1 7,579,2 7,580,10 7,607,15 7,608,3 7,609,2 7,682,12 7,683,4 7,869,15",
      "7,870,5 7,871,3 7,893,12 7,894,15 7,895,15 8,66,15 8,67,10 8,68,1 8,69,15 8,70,1 8,128,3",
      "8,129,15 8,130,9 8,131,9 8,795,15 8,796,2 8,818,15 8,819,15 8,820,2 8,957,15 8,958,15 8,984,12",
      "8,985,14 8,986,15 8,987,15 8,988,15 8,989,15 8,1018,1 8,1019,1 8,1020,1 8,1021,8 8,1022,15",
      "8,1023,3 9,127,15 9,148,15 9,177,1 9,228,12 9,340,2 9,383,1 9,408,3 9,409,2 9,410,8 9,411,15",
      "9,446,10 9,447,1 9,448,1 9,449,2 9,450,1 9,451,15 9,478,5 9,479,5 9,480,11 9,481,1 9,482,1",
      "9,483,2 9,548,1 9,549,9 9,550,2 9,551,6 9,552,10 9,600,15 9,694,8 9,695,2 9,696,10 9,697,15",
      "9,698,1 9,766,15 9,767,15 9,800,15 9,801,3 9,802,10 9,803,13 9,804,3 9,805,12 9,846,15 9,847,1",
      "9,848,15 9,849,15 9,850,4 9,851,15 9,896,3 9,897,8 9,926,15 9,927,15 9,928,15 9,929,3 9,930,9",
      "9,931,15 10,0,1 10,1,15 10,193,1 10,232,11 10,279,2 10,280,14 10,281,1 10,282,15 10,283,15",
      "10,284,9 10,313,4 10,314,8 10,315,15 10,316,10 10,569,15 10,570,2 10,604,8 10,726,2 10,727,2",
      "10,768,6 10,769,14 10,940,3 10,958,11 10,959,2 10,960,1 10,961,3 10,962,12 10,990,10 10,991,15",
      "10,992,13 10,993,9 11,124,2 11,125,13 11,126,15 11,127,6 11,202,6 11,203,15 11,253,15 11,254,5",
      "11,255,8 11,306,8 11,307,14 11,308,3 11,309,2 11,379,15 11,380,5 11,381,12 11,382,14 11,383,2",
      "11,565,1 11,566,15 11,567,15 11,584,15 11,585,1 11,586,6 11,608,13 11,609,1 11,610,3 11,611,1",
      "11,639,10 11,682,2 11,683,2 11,719,2 11,720,9 11,721,1 11,722,3 11,723,1 11,724,15 11,969,15",
      "11,1018,1 11,1019,15 11,1020,5 11,1021,8 11,1022,6 11,1023,1 13,76,12 13,208,15 13,209,15",
      "13,255,6 13,291,13 13,355,11 13,356,5 13,357,10 13,358,8 13,359,15 13,360,15 13,410,2 13,411,15",
      "13,412,15 13,548,15 13,549,15 13,550,1 13,577,2 13,578,2 13,579,2 13,793,14 13,794,12 13,795,2",
      "13,819,15 13,820,3 13,845,15 13,846,12 13,847,2 13,848,1 13,849,14 13,850,3 13,871,8 13,872,9",
      "13,958,2 13,959,8 13,982,2 13,983,1 13,984,1 13,985,13 13,986,1 13,1022,15 13,1023,1 14,45,10",
      "14,46,9 14,445,10 14,446,14 14,559,13 14,560,15 14,561,15 14,562,9 14,563,13 14,564,11 14,587,3",
      "14,588,15 14,610,15 14,611,15 14,612,15 14,840,15 14,841,1 14,842,15 14,892,1 14,893,1 14,894,4",
      "14,895,3 14,913,3 14,914,15 14,915,14 14,916,15 14,917,15 14,918,8 14,941,15 14,942,1 14,970,2",
      "14,971,2 14,972,12 14,973,3 14,996,7 14,997,2 14,998,15 14,999,1 14,1000,11 15,207,15 15,208,6",
      "15,336,4 15,337,13 15,512,8 15,513,14 15,514,7 15,515,4 15,516,11 15,544,14 15,545,7 15,825,15",
      "15,826,6 15,855,15 15,856,5 16,125,15 16,126,2 16,127,3 16,292,5 16,293,10 16,320,3 16,321,2",
      "16,348,3 16,512,8 16,663,15 16,664,15 16,665,15 16,719,3 16,720,12 16,745,1 16,746,15 16,747,15",
      "16,748,14 16,749,15 17,0,15 17,1,3 17,2,8 17,3,8 17,61,10 17,62,15 17,87,15 17,192,13 17,193,2",
      "17,194,1 17,331,15 17,332,15 17,333,5 17,381,4 17,382,1 17,383,10 17,434,15 17,474,3 17,475,1",
      "17,476,2 17,477,3 17,678,9 17,679,2 17,680,15 17,819,15 17,820,15 17,821,4 17,822,3 17,853,11",
      "17,854,4 17,892,4 17,893,13 17,894,7 17,895,15 17,940,13 17,941,1 17,942,15 17,943,2 17,944,3",
      "17,987,13 17,988,6 17,989,1 17,990,2 17,991,12 17,1023,5 18,767,3 18,768,14 18,769,3 18,770,3",
      "18,771,2 18,772,8 18,805,1 18,806,1 18,807,3 18,808,10 18,809,13"
    };
    foreach (lines[index]) place_pixels(map, lines[index]);
  endfunction

  task automatic crowded_output(ref bit [4:0] tag);
    string name;
    hmm_hitmap map;
    hmm_trigger trigger;
    int errors_before;
    int first;
    bit [31:0] stalls;
    name = "140 clusters closing in rows 6 to 19";
    errors_before = scoreboard.errors;
    wait_drained(3000, {"before ", name});
    first = scoreboard.trailers.size();
    map = new_map();
    crowded_rows(map);
    trigger = analysed(map);
    if (!trigger.bound_ok || trigger.overflow_certain || trigger.merger_fold || trigger.records.size() != 140 ||
        trigger.total_pixels != 458)
      fail($sformatf("bench: %s gives %0d clusters of %0d pixels in the model, or folds", name, trigger.records.size(),
                     trigger.total_pixels));
    send_map(map, tag);
    tag++;
    wait_trailers(first + 1, 3000, name);
    if (scoreboard.trailers.size() == first + 1 &&
        (int'(trailer_of(first)[14:5]) != trigger.records.size() || trailer_of(first)[22:15] != 0))
      fail($sformatf("%s: trailer %h, the model gives %0d records and no overflow", name, trailer_of(first),
                     trigger.records.size()));
    apb_value(ADDRESS_STALLS, stalls);
    $display("repair case %s: %0d of 1 trailer, %0d records of the trigger taken, scan held %0d cycles", name,
             scoreboard.trailers.size() - first, (scoreboard.trailers.size() == first) ? scoreboard.received.size() :
             int'(trailer_of(first)[14:5]), stalls[23:0]);
    repair_note(name, errors_before);
    repair_restart(tag);
  endtask

  // FOLD BESIDE AN EARLY REPORT
  // Eight single pixels of row 10 fill the table of bank 0 and lie east of the run [2, 3] of row 11,
  // which is folded. The lowest entry, the pixel at column 20, is reported in that cycle, so it takes
  // the run as a new cluster (specification, Pixel check), which leaves as a ninth record.
  task automatic fold_beside_report(ref bit [4:0] tag);
    string name;
    hmm_hitmap map;
    hmm_trigger trigger;
    int errors_before;
    int first;
    int holders;
    name = "run of row 11 folded beside eight pixels of row 10";
    errors_before = scoreboard.errors;
    wait_drained(3000, {"before ", name});
    first = scoreboard.trailers.size();
    map = new_map();
    for (int index = 0; index < 8; index++) map.set_pixel(10, 20 + 12 * index, 5);
    map.set_pixel(11, 2, 7);
    map.set_pixel(11, 3, 7);
    trigger = analysed(map);
    if (!trigger.overflow_certain || trigger.table_overflow_runs != 1)
      fail($sformatf("bench: %s folds %0d runs in the model, expected 1", name, trigger.table_overflow_runs));
    output_words.delete();
    send_map(map, tag);
    tag++;
    wait_trailers(first + 1, 2000, name);
    holders = 0;
    foreach (output_words[index]) begin
      bit [63:0] word;
      word = output_words[index];
      if (word[14:5] == 2 && word[24:20] == 1 && word[19:15] == 11 && word[29:25] == 0 && word[36:30] == 2 &&
          word[48:37] == 14)
        holders++;
    end
    if (output_words.size() != 9 || holders != 1)
      fail($sformatf("%s: %0d records, %0d of them the folded run alone, expected 9 and 1", name,
                     output_words.size(), holders));
    if (scoreboard.trailers.size() == first + 1 && trailer_of(first)[19:15] != 1)
      fail($sformatf("%s: %0d overflow runs counted, expected 1", name, trailer_of(first)[19:15]));
    $display("repair case %s: %0d records, %0d hold the folded run", name, output_words.size(), holders);
    foreach (output_words[index]) $display("repair case %s: got %s", name, record_text(output_words[index]));
    repair_note(name, errors_before);
    if (stuck()) repair_restart(tag);
  endtask

  // Holds one isolated trigger to the model as the merger cases do, and notes the case.
  task automatic model_case(string name, hmm_hitmap map, ref bit [4:0] tag, input int records_expected);
    int errors_before;
    errors_before = scoreboard.errors;
    merger_case(name, map, tag, records_expected);
    repair_note(name, errors_before);
    if (stuck()) repair_restart(tag);
  endtask

  task automatic timed_case(string name, hmm_hitmap map, ref bit [4:0] tag);
    int errors_before;
    errors_before = scoreboard.errors;
    latency_case(name, map, tag);
    repair_note(name, errors_before);
    if (stuck()) repair_restart(tag);
  endtask

  // ROW 31 ENTRY REUSE
  // A row-31 root that merged entries is reported ahead of the row end and frees its entry. A later
  // row-31 run placed there must not take over the merged entries.
  function automatic void reuse_beside_merge(hmm_hitmap map, bit east_pixel);
    place_pixels(map, "29,386,1 30,382,10 30,383,2 30,384,1 30,386,3 31,383,15 31,384,15 31,385,15 31,386,8");
    place_pixels(map, "31,510,1 31,511,14");
    if (east_pixel) map.set_pixel(31, 512, 2);
  endfunction

  function automatic void reuse_after_fold(hmm_hitmap map);
    place_pixels(map, "28,134,3 29,129,15 29,130,15 30,127,6 30,128,3 30,129,13 30,131,15 30,133,1 31,132,3 31,255,3");
  endfunction

  // GROUP PORT SHARED BY A FOLD
  // The second accumulate path and a fold of another group must not read the group store in the same
  // cycle.
  function automatic void long_group_beside_fold(hmm_hitmap map);
    pixels_in_row(map, 30, 381, 387, 2);
    pixels_in_row(map, 31, 385, 510, 2);
    pixels_in_row(map, 30, 511, 512, 2);
    pixels_in_row(map, 30, 892, 895, 2);
    pixels_in_row(map, 31, 892, 894, 2);
  endfunction

  // The group store has no reset and keeps the sums of earlier groups, which a wrong read picks up.
  // Boundary-heavy triggers fill it ahead of the fold cases.
  task automatic fill_group_store(ref bit [4:0] tag, input int first_row);
    hmm_hitmap map;
    map = new_map();
    live_groups(map);
    send_map(map, tag);
    tag++;
    map = new_map();
    worst_row_ends(map, first_row);
    send_map(map, tag);
    tag++;
    wait_drained(3000, "triggers ahead of the fold cases");
  endtask

  function automatic void pair_beside_fold(hmm_hitmap map);
    map.set_pixel(29, 255, 6);
    map.set_pixel(30, 256, 1);
    for (int index = 0; index <= 10; index++) map.set_pixel(20 + index, 512 + index, 1 + (7 * index) % 15);
    map.set_pixel(30, 511, 15);
    map.set_pixel(30, 512, 13);
    for (int column = 513; column <= 546; column++) map.set_pixel(31, column, 1 + (5 * column) % 15);
  endfunction

  // LATENCY WITHIN THE BOUND
  // A lone pixel at column 127 of bank, and a diagonal pair across the next boundary from row to
  // row + 1.
  function automatic void lone_beside_pair(hmm_hitmap map, int bank, int row);
    map.set_pixel(row, BANK_COLUMNS * bank + BANK_COLUMNS - 1, 2);
    map.set_pixel(row, BANK_COLUMNS * (bank + 1) + BANK_COLUMNS - 1, 2);
    map.set_pixel(row + 1, BANK_COLUMNS * (bank + 2), 10);
  endfunction

  // Four prongs of bank reach its edges beside pixels of the next banks, two at each edge, and a bar
  // along row 31 joins them, so the row-31 root names four entries that each hold the record of its
  // own group. Without the fourth prong it names three.
  function automatic void four_prongs(hmm_hitmap map, int bank, bit fourth);
    int base;
    base = BANK_COLUMNS * bank;
    map.set_pixel(21, base - 1, 3);
    pixels_in_row(map, 21, base, base + 2, 2);
    pixels_in_column(map, base + 2, 22, 30, 2);

    map.set_pixel(25, base - 1, 4);
    pixels_in_column(map, base, 25, 30, 1);

    map.set_pixel(21, base + BANK_COLUMNS, 5);
    pixels_in_row(map, 21, base + BANK_COLUMNS - 3, base + BANK_COLUMNS - 1, 2);
    pixels_in_column(map, base + BANK_COLUMNS - 3, 22, 30, 2);

    if (fourth) begin
      map.set_pixel(25, base + BANK_COLUMNS, 6);
      pixels_in_column(map, base + BANK_COLUMNS - 1, 25, 30, 1);
    end

    pixels_in_row(map, 31, base, base + BANK_COLUMNS - 1, 1);
  endfunction

  task automatic latency_repairs(ref bit [4:0] tag);
    int lone_banks[3] = '{0, 2, 4};
    int lone_rows[3] = '{1, 5, 17};
    int prong_banks[3] = '{1, 3, 6};
    hmm_hitmap map;

    // Lone boundary pixel beside a diagonal pair
    foreach (lone_banks[place])
      foreach (lone_rows[step]) begin
        int bank;
        int row;
        bank = lone_banks[place];
        row = lone_rows[step];
        map = new_map();
        lone_beside_pair(map, bank, row);
        timed_case($sformatf("lone pixel on boundary %0d in row %0d beside a diagonal pair on boundary %0d", bank, row,
                             bank + 1), map, tag);
      end

    // Row-31 root placing a new edge
    map = new_map();
    pixels_in_row(map, 31, 256, 511, 2);
    map.set_pixel(30, 383, 3);
    timed_case("row 31 run over banks 2 and 3 below a pixel of row 30 at bank 2 column 127", map, tag);

    // Row-31 roots naming two groups in every bank
    map = new_map();
    pixels_in_row(map, 31, 0, BANKS * BANK_COLUMNS - 1, 2);
    for (int bank = 0; bank < BANKS; bank++)
      for (int row = 28; row <= 30; row++) begin
        map.set_pixel(row, BANK_COLUMNS * bank, 3);
        map.set_pixel(row, BANK_COLUMNS * bank + BANK_COLUMNS - 1, 3);
      end
    timed_case("row 31 bar over the module with lines on every bank edge in rows 28 to 30", map, tag);

    // Row-31 root joining three or four groups
    foreach (prong_banks[place])
      for (int prongs = 4; prongs >= 3; prongs--) begin
        int bank;
        bank = prong_banks[place];
        map = new_map();
        four_prongs(map, bank, prongs == 4);
        timed_case($sformatf("row 31 bar of bank %0d joining %0d groups", bank, prongs), map, tag);
      end
    map = new_map();
    four_prongs(map, 2, 1);
    four_prongs(map, 5, 0);
    timed_case("row 31 bars of bank 2 joining four groups and bank 5 joining three", map, tag);
  endtask

  // LINKS_ENABLE AT THE TRIGGER BOUNDARY
  // Forty single pixels, five in each bank, on both chips of every column.
  function automatic void single_pixels(hmm_hitmap map);
    for (int index = 0; index < 40; index++)
      map.set_pixel(2 + 6 * (index / 8), BANK_COLUMNS * (index % 8) + 60, 1 + index % 15);
  endfunction

  function automatic void hits_on_every_link(hmm_hitmap map, int count);
    for (int link = 0; link < LINKS; link++) chip_hits(map, link, count);
  endfunction

  // CTRL is cleared while tready is low and both halves are full, so the fill tag has already moved
  // on to the third trigger. That trigger must fill and be sent, and the links are held behind it.
  task automatic enable_behind_full_halves(ref bit [4:0] tag);
    string name;
    hmm_hitmap map;
    int errors_before;
    int first;
    int waited;
    name = "links_enable 0 written with both halves full";
    errors_before = scoreboard.errors;
    wait_drained(3000, {"before ", name});
    first = scoreboard.trailers.size();
    tready_block = 1;
    for (int index = 0; index < 2; index++) begin
      map = new_map();
      single_pixels(map);
      send_map(map, tag);
      tag++;
    end
    waited = 0;
    while (scoreboard.expected.size() < 2 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (scoreboard.expected.size() < 2) fail($sformatf("%s: the first two triggers did not complete", name));
    apb_store(ADDRESS_CTRL, 32'h0, 0, {name, ", CTRL write"});
    wait_cycles(60);
    tready_block = 0;
    map = new_map();
    hits_on_every_link(map, 4);
    send_map(map, tag);
    tag++;
    map = new_map();
    hits_on_every_link(map, 3);
    send_map(map, tag);
    tag++;

    wait_trailers(first + 3, 3000, name);
    wait_cycles(60);
    #1;
    if (scoreboard.trailers.size() > first + 3)
      fail($sformatf("%s: %0d triggers sent, expected 3", name, scoreboard.trailers.size() - first));
    if (ready_count() != 0) fail($sformatf("%s: %0d links ready behind the third trigger", name, ready_count()));
    if (links_idle()) fail($sformatf("%s: the fourth trigger was taken", name));
    $display("repair case %s: %0d of 3 triggers sent before the release, %0d links with records left", name,
             scoreboard.trailers.size() - first, LINKS - idle_links());
    apb_store(ADDRESS_CTRL, 32'h1, 0, {name, ", CTRL release"});
    wait_drained(4000, name);
    if (scoreboard.trailers.size() != first + 4)
      fail($sformatf("%s: %0d trailers after the release, expected 4", name, scoreboard.trailers.size() - first));
    repair_note(name, errors_before);
    if (stuck()) repair_restart(tag);
  endtask

  // CTRL is cleared while the second trigger fills and the first holds the other half under
  // back-pressure. The links must be held from the completion of the second trigger on.
  task automatic enable_during_fill(ref bit [4:0] tag);
    string name;
    hmm_hitmap map;
    link_record_t held[$];
    link_record_t final_record;
    int errors_before;
    int first;
    int waited;
    int ready_after;
    int ready_links;
    name = "links_enable 0 written while a trigger fills and no half is free";
    errors_before = scoreboard.errors;
    wait_drained(3000, {"before ", name});
    first = scoreboard.trailers.size();
    tready_block = 1;
    map = new_map();
    single_pixels(map);
    send_map(map, tag);
    tag++;

    // The record that completes the second trigger is held back until CTRL has reached the core.
    map = new_map();
    hits_on_every_link(map, 3);
    for (int link = 1; link < LINKS; link++) records.build(map, link, tag, link_queue[link]);
    records.build(map, 0, tag, held);
    final_record = held.pop_back();
    foreach (held[index]) link_queue[0].push_back(held[index]);
    tag++;
    waited = 0;
    while (!links_idle() && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (!links_idle()) fail($sformatf("%s: the second trigger was not taken", name));
    apb_store(ADDRESS_CTRL, 32'h0, 0, {name, ", CTRL write"});
    wait_cycles(60);
    link_queue[0].push_back(final_record);
    waited = 0;
    while (scoreboard.expected.size() < 2 && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    if (scoreboard.expected.size() < 2) fail($sformatf("%s: the second trigger did not complete", name));

    // Ready must be low from at most 8 cycles after the completing edge (interface, APB registers).
    ready_after = -1;
    ready_links = 0;
    wait_cycles(8);
    for (int step = 0; step < 200; step++) begin
      #1;
      if (ready_after < 0 && ready_count() != 0) begin
        ready_after = 8 + step;
        ready_links = ready_count();
      end
      @(negedge clk);
    end
    if (ready_after >= 0)
      fail($sformatf("%s: %0d links ready %0d cycles after the trigger boundary", name, ready_links, ready_after));

    tready_block = 0;
    wait_trailers(first + 2, 3000, name);
    wait_cycles(60);
    #1;
    if (ready_count() != 0) fail($sformatf("%s: %0d links ready after both triggers were sent", name, ready_count()));
    $display("repair case %s: links ready %0d cycles after the boundary (-1 for never)", name, ready_after);
    apb_store(ADDRESS_CTRL, 32'h1, 0, {name, ", CTRL release"});
    wait_drained(4000, name);
    repair_note(name, errors_before);
    if (stuck()) repair_restart(tag);
  endtask

  // WRITES BEHIND AN UNACKNOWLEDGED TRANSFER
  // Each setup phase starts at the edge that ends the write before it. Every write after the first
  // finds the earlier transfer to the core unacknowledged and must wait for it.
  task automatic write_burst(string name, bit [11:0] addresses[$], bit [31:0] values[$]);
    string spacing;
    spacing = "";
    foreach (values[index]) begin
      bit error;
      int waits;
      apb_start_now = (index > 0);
      apb_write(addresses[index], values[index], error, waits);
      spacing = {spacing, $sformatf(" %0d", waits)};
      if (error) fail($sformatf("%s: pslverr on write %0d", name, index));
      if (waits > 4) fail($sformatf("%s: write %0d took %0d wait states, at most 4", name, index, waits));
      if (index > 0 && waits == 0)
        fail($sformatf("%s: write %0d ended with 0 wait states behind an unacknowledged transfer", name, index));
    end
    $display("repair case %s: wait states%s", name, spacing);
  endtask

  task automatic back_to_back_writes(ref bit [4:0] tag);
    bit [11:0] threshold;
    string name;
    int errors_before;
    bit [31:0] value;
    bit [11:0] addresses[$];
    bit [31:0] values[$];
    name = "CTRL written 0, 1, 0, 1 back to back";
    errors_before = scoreboard.errors;
    wait_drained(3000, {"before ", name});
    addresses = '{ADDRESS_CTRL, ADDRESS_CTRL, ADDRESS_CTRL, ADDRESS_CTRL};
    values = '{32'h0, 32'h1, 32'h0, 32'h1};
    write_burst(name, addresses, values);
    apb_expect(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, 0, 0, 0, name);
    check_links_enable(1, tag, name);
    tag++;
    repair_note(name, errors_before);

    name = "CTRL written 1, 0, 1, 0 back to back";
    errors_before = scoreboard.errors;
    wait_drained(3000, {"before ", name});
    values = '{32'h1, 32'h0, 32'h1, 32'h0};
    write_burst(name, addresses, values);
    apb_expect(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, 0, 0, 0, name);
    check_links_enable(0, tag, name);
    tag++;
    apb_store(ADDRESS_CTRL, 32'h1, 0, {name, ", CTRL release"});
    wait_drained(3000, name);
    repair_note(name, errors_before);

    // Thresholds cross with CTRL where the revision keeps them, and read 0 where it does not.
    threshold = ADDRESS_THRESHOLD + 12'h14;
    apb_store(threshold, 32'h5, 0, "THRESHOLD5 probe");
    apb_value(threshold, value);
    wait_cycles(100);
    if (value[3:0] == 4'h5) begin
      name = "THRESHOLD5 written 1, 2, 3, 0 back to back";
      errors_before = scoreboard.errors;
      addresses = '{threshold, threshold, threshold, threshold};
      values = '{32'h1, 32'h2, 32'h3, 32'h0};
      write_burst(name, addresses, values);
      repair_note(name, errors_before);

      name = "CTRL 0, THRESHOLD5 4, CTRL 1 and THRESHOLD5 0 back to back";
      errors_before = scoreboard.errors;
      addresses = '{ADDRESS_CTRL, threshold, ADDRESS_CTRL, threshold};
      values = '{32'h0, 32'h4, 32'h1, 32'h0};
      write_burst(name, addresses, values);
      apb_expect(threshold, 32'h0, 32'hFFFF_FFFF, 0, 0, 0, name);
      check_links_enable(1, tag, name);
      tag++;
      repair_note(name, errors_before);
    end
    wait_cycles(100);
  endtask

  task automatic test_repairs();
    bit [4:0] tag;
    hmm_hitmap map;
    start_run(90000);
    send_flush(5'd4);
    tag = 5'd5;
    // The end of the configuration load reaches pclk through a two-flop synchronizer.
    repeat (4) @(posedge pclk);
    repair_failures = 0;
    repair_failed = "";

    // TABLE
    fold_beside_report(tag);

    // MERGER
    fill_group_store(tag, 2);
    map = new_map();
    long_group_beside_fold(map);
    model_case("group of 135 pixels over boundaries 2 and 3 beside a group of bank 6", map, tag, 2);

    map = new_map();
    pair_beside_fold(map);
    model_case("pair on boundary 1 beside a diagonal group over boundary 3", map, tag, 2);

    fill_group_store(tag, 3);
    map = new_map();
    long_group_beside_fold(map);
    model_case("group of 135 pixels over boundaries 2 and 3 beside a group of bank 6, other groups stored", map, tag, 2);

    // CONFIGURATION
    enable_behind_full_halves(tag);
    enable_during_fill(tag);
    back_to_back_writes(tag);

    // SCAN HOLD
    folds_in_one_row(tag);
    crowded_output(tag);

    check_counters("repairs");
    if (repair_failures > 0) $error("checks failed in %0d cases:%s", repair_failures, repair_failed);
  endtask

  // The bar beside the corner pixel, and a line of bank 4 at column 120 that reached column 127 in row
  // 20 beside a pixel of bank 5. The row-31 run [0, 120] of bank 4 newly owns column 0 beside the bar,
  // so the root is taken after the chain and meets the chain's east edge beyond its own.
  function automatic void bar_beside_corner_and_root(hmm_hitmap map);
    int base;
    base = BANK_COLUMNS * 4;
    bar_beside_corner(map);
    for (int column = base + 120; column < base + BANK_COLUMNS; column++) map.set_pixel(20, column, 2);
    for (int row = 21; row <= 30; row++) map.set_pixel(row, base + 120, 2);
    map.set_pixel(20, base + BANK_COLUMNS, 3);
    for (int column = base; column <= base + 120; column++) map.set_pixel(31, column, 1);
  endfunction

  // Three entries of the bank hold the records of three groups in the order A, B, C: A a line from row
  // 21 at bank column 2, B a line from row 25 at column 0 and C a line from row 27 at column 125. The
  // row-31 run over the whole bank names all three, so B, the owner of column 0 in row 30, is the third
  // group that the root folds. A row-31 pixel of the bank to the west at column 127 then meets B's
  // owner beyond its east edge.
  function automatic void third_group_east_pixel(hmm_hitmap map, int bank);
    int base;
    base = BANK_COLUMNS * bank;
    for (int column = base; column <= base + 2; column++) map.set_pixel(21, column, 2);
    map.set_pixel(21, base - 1, 3);
    for (int row = 22; row <= 30; row++) map.set_pixel(row, base + 2, 2);
    map.set_pixel(25, base - 1, 4);
    for (int row = 25; row <= 30; row++) map.set_pixel(row, base, 1);
    map.set_pixel(27, base + BANK_COLUMNS, 5);
    for (int column = base + 125; column <= base + 127; column++) map.set_pixel(27, column, 2);
    for (int row = 28; row <= 30; row++) map.set_pixel(row, base + 125, 2);
    for (int column = base; column < base + BANK_COLUMNS; column++) map.set_pixel(31, column, 1);
    map.set_pixel(31, base - 1, 6);
  endfunction

  // Cases whose records must also leave within 8 cycles of their closing read.
  task automatic test_repair_latency();
    bit [4:0] tag;
    hmm_hitmap map;
    start_run(90000);
    send_flush(5'd4);
    tag = 5'd5;
    // The end of the configuration load reaches pclk through a two-flop synchronizer.
    repeat (4) @(posedge pclk);
    repair_failures = 0;
    repair_failed = "";

    // ROW 31 ENTRY REUSE
    map = new_map();
    reuse_beside_merge(map, 1);
    model_case("row 31 run [126, 127] of bank 3 and column 0 of bank 4 after a merged root closed", map, tag, 2);

    map = new_map();
    reuse_beside_merge(map, 0);
    model_case("row 31 run [126, 127] of bank 3 after a merged root closed", map, tag, 2);

    map = new_map();
    reuse_after_fold(map);
    model_case("row 31 pixel at bank 1 column 127 after a merged root closed", map, tag, 3);

    // LATENCY FORMS
    latency_repairs(tag);

    map = new_map();
    bar_beside_corner_and_root(map);
    model_case("row 31 bar over banks 2 and 3, then a root of bank 4 at column 0 beyond the chain's east edge", map,
               tag, 1);
    for (int bank = 1; bank <= 6; bank += 5) begin
      map = new_map();
      third_group_east_pixel(map, bank);
      model_case($sformatf("row 31 run over bank %0d folds the group of its column-0 owner, then a pixel of bank %0d at column 127",
                           bank, bank - 1), map, tag, 1);
    end

    check_counters("repair_latency");
    if (repair_failures > 0) $error("checks failed in %0d cases:%s", repair_failures, repair_failed);
  endtask

  // ROW WINDOW AT THE OUTPUT CAPACITY
  // Forty clusters close in rows 8 to 10, exactly 8k + OUTPUT_DEPTH for k = 3, and each bank holds
  // eleven segments and at most three runs in a row.
  function automatic void window_limit(hmm_hitmap map);
    int triple_rows[2] = '{7, 15};
    int double_rows[2] = '{9, 17};
    for (int bank = 0; bank < BANKS; bank++) begin
      int base;
      base = BANK_COLUMNS * bank;
      foreach (triple_rows[step]) begin
        int row;
        row = triple_rows[step];
        map.set_pixel(row, base + 10, 3);
        map.set_pixel(row, base + 50, 3);
        map.set_pixel(row, base + 90, 3);
      end
      foreach (double_rows[step]) begin
        int row;
        row = double_rows[step];
        map.set_pixel(row, base + 13, 3);
        map.set_pixel(row, base + 53, 3);
      end
    end
    map.set_pixel(31, BANK_COLUMNS * 3 + 120, 3);
  endfunction

  task automatic test_window_rate();
    int stream;
    bit [4:0] tag;
    int errors_before;
    int worst_words;
    int worst_runs;
    int clusters;
    int worst_window;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    start_run(30000);
    send_flush(5'd31);
    tag = 5'd0;
    repeat (4) @(posedge pclk);
    stream = 40;
    errors_before = scoreboard.errors;
    worst_words = 0;
    worst_runs = 0;
    clusters = 0;
    worst_window = -1000;
    apb_value(ADDRESS_STALLS, stalls_before);

    for (int index = 0; index < stream; index++) begin
      hmm_hitmap map;
      map = new_map();
      window_limit(map);
      rate_conditions(map, $sformatf("window limit %0d", index), worst_words, worst_runs, clusters, worst_window);
      send_map(map, tag);
      tag++;
    end
    wait_drained(stream * 600, "window limit stream");
    apb_value(ADDRESS_STALLS, stalls_after);

    $display("window rate: at most %0d segments per bank, %0d runs per bank row, %0d clusters, %0d to spare in the worst row window",
             worst_words, worst_runs, clusters, OUTPUT_DEPTH - worst_window);
    if (scoreboard.trailer_cycles.size() != stream) begin
      fail($sformatf("window rate: %0d trailers, expected %0d", scoreboard.trailer_cycles.size(), stream));
    end else begin
      longint span;
      int period;
      span = scoreboard.trailer_cycles[stream - 1] - scoreboard.trailer_cycles[RATE_FIRST];
      period = int'((span + stream - RATE_FIRST - 2) / (stream - RATE_FIRST - 1));
      $display("window rate: %0d cycles per trigger, last trailer spacing %0d cycles, scan held %0d cycles", period,
               scoreboard.trailer_cycles[stream - 1] - scoreboard.trailer_cycles[stream - 2],
               stalls_after - stalls_before);
      if (period > RATE_PERIOD)
        fail($sformatf("window rate: %0d cycles per trigger, bound %0d", period, RATE_PERIOD));
    end
    check_counters("window rate");
    if (scoreboard.errors != errors_before) $error("window rate missed");
  endtask
