  // BOUNDARY GROUPS WITH A LATE FAR SIDE
  int far_side_failures;
  string far_side_failed;

  // Sends one isolated trigger, holds it to the model record by record and holds every record to its
  // own bound, 8 cycles after its closing read plus its allowance. Every record must be measured.
  task automatic far_side_case(string name, hmm_hitmap map, ref bit [4:0] tag, input int records_expected);
    hmm_trigger trigger;
    int errors_before;
    int first;
    int differ;
    int worst;
    int worst_allowance;
    int binding;
    bit [31:0] stalls_before;
    bit [31:0] stalls_after;
    errors_before = scoreboard.errors;
    trigger = analysed(map);
    if (!trigger.within_conditions || !trigger.bound_ok || trigger.overflow_certain || trigger.merger_fold)
      fail($sformatf("bench: far side case %s is not within the rate conditions and the table bound", name));
    if (trigger.records.size() != records_expected)
      fail($sformatf("bench: far side case %s has %0d records in the model, expected %0d", name,
                     trigger.records.size(), records_expected));
    first = scoreboard.trailers.size();
    output_words.delete();
    clear_measured();
    apb_value(ADDRESS_STALLS, stalls_before);
    send_isolated(map, tag);
    tag++;
    apb_value(ADDRESS_STALLS, stalls_after);

    // RECORDS AND TRAILER
    differ = merger_compare(name, trigger);
    if (differ > 0) fail($sformatf("far side case %s: %0d records differ from the model or break the order", name, differ));
    if (scoreboard.trailers.size() != first + 1)
      fail($sformatf("far side case %s: %0d trailers, expected one", name, scoreboard.trailers.size() - first));
    else if (int'(trailer_of(first)[14:5]) != trigger.records.size() || trailer_of(first)[22:15] != 0)
      fail($sformatf("far side case %s: trailer %h, the model gives %0d records and no overflow", name,
                     trailer_of(first), trigger.records.size()));

    // LATENCY
    worst = 0;
    worst_allowance = 0;
    binding = binding_record();
    if (binding >= 0) begin
      worst = scoreboard.measured_latency[binding];
      worst_allowance = scoreboard.measured_allowance[binding];
    end
    foreach (scoreboard.measured_data[index]) begin
      bit [63:0] data;
      int latency;
      int allowance;
      data = scoreboard.measured_data[index];
      latency = scoreboard.measured_latency[index];
      allowance = scoreboard.measured_allowance[index];
      $display("far side case %s: record at row %0d column %0d rises %0d cycles after its closing read (row %0d segment 7), bound %0d with allowance %0d",
               name, data[19:15], data[14:5], latency, word_close_row(data), 8 + allowance, allowance);
      if (latency > 8 + allowance)
        fail($sformatf("far side case %s: %s left %0d cycles after its closing read, bound %0d with allowance %0d", name,
                       record_text(data), latency, 8 + allowance, allowance));
    end
    if (scoreboard.measured_data.size() != trigger.records.size())
      fail($sformatf("far side case %s: %0d of %0d records measured", name, scoreboard.measured_data.size(),
                     trigger.records.size()));
    if (stalls_after != stalls_before)
      fail($sformatf("far side case %s: the scan was held for %0d cycles", name, stalls_after - stalls_before));

    $display("far side case %s: %0d records in the model, %0d sent, %0d differ, %0d measured, worst %0d cycles (bound %0d with allowance %0d), %0d checks failed",
             name, trigger.records.size(), output_words.size(), differ, scoreboard.measured_data.size(), worst,
             8 + worst_allowance, worst_allowance, scoreboard.errors - errors_before);
    if (scoreboard.errors != errors_before) begin
      far_side_failures++;
      far_side_failed = {far_side_failed, " [", name, "]"};
    end
    if (stuck()) repair_restart(tag);
  endtask

  // A lone pixel at column 127 of bank, a diagonal pair across the boundary of banks bank + 1 and
  // bank + 2, and a pixel at column 127 of extra_bank.
  function automatic void lone_pair_and_edge_pixel(hmm_hitmap map, int bank, int row, int extra_bank);
    lone_beside_pair(map, bank, row);
    map.set_pixel(row, BANK_COLUMNS * extra_bank + BANK_COLUMNS - 1, 4);
  endfunction

  // A lone pixel at column 0 of bank, a diagonal pair across its east boundary, and a pixel at column
  // 118 of the bank to the west in the next row.
  function automatic void west_lone_pair_and_interior(hmm_hitmap map, int bank, int row);
    map.set_pixel(row, BANK_COLUMNS * bank, 13);
    map.set_pixel(row, BANK_COLUMNS * bank + BANK_COLUMNS - 1, 1);
    map.set_pixel(row + 1, BANK_COLUMNS * (bank + 1), 15);
    map.set_pixel(row + 1, BANK_COLUMNS * (bank - 1) + 118, 3);
  endfunction

  // A lone pixel at column 127 of bank, and four single pixels in the next row of bank + 1.
  function automatic void lone_above_four_runs(hmm_hitmap map, int bank, int row);
    int base;
    map.set_pixel(row, BANK_COLUMNS * bank + BANK_COLUMNS - 1, 4);
    base = BANK_COLUMNS * (bank + 1);
    map.set_pixel(row + 1, base + 96, 2);
    map.set_pixel(row + 1, base + 107, 2);
    map.set_pixel(row + 1, base + 112, 2);
    map.set_pixel(row + 1, base + 117, 2);
  endfunction

  task automatic test_far_side_latency();
    bit [4:0] tag;
    hmm_hitmap map;
    int pair_rows[2] = '{2, 9};
    int west_rows[2] = '{2, 10};
    int run_rows[2] = '{3, 28};
    start_run(60000);
    send_flush(5'd4);
    tag = 5'd5;
    // The end of the configuration load reaches pclk through a two-flop synchronizer.
    repeat (4) @(posedge pclk);
    far_side_failures = 0;
    far_side_failed = "";

    // Lone column-127 pixel beside a pair on the next boundary
    // The edge pixel sits on bank (bank + 3) mod 7 and on the west neighbour where there is one.
    // Bank 7 is left out, because its column 127 is the module edge and has no far side.
    foreach (pair_rows[step])
      for (int bank = 0; bank <= 5; bank++) begin
        int extra_banks[$];
        extra_banks.push_back((bank + 3) % 7);
        if (bank > 0) extra_banks.push_back(bank - 1);
        foreach (extra_banks[place]) begin
          map = new_map();
          lone_pair_and_edge_pixel(map, bank, pair_rows[step], extra_banks[place]);
          far_side_case($sformatf("lone pixel on boundary %0d in row %0d, diagonal pair on boundary %0d, pixel at bank %0d column 127",
                                  bank, pair_rows[step], bank + 1, extra_banks[place]), map, tag, 3);
        end
      end

    // Lone column-0 pixel with a pair on its own east boundary
    foreach (west_rows[step])
      for (int bank = 1; bank <= 6; bank++) begin
        map = new_map();
        west_lone_pair_and_interior(map, bank, west_rows[step]);
        far_side_case($sformatf("lone pixel at bank %0d column 0 in row %0d, diagonal pair on boundary %0d, pixel at bank %0d column 118",
                                bank, west_rows[step], bank, bank - 1), map, tag, 3);
      end

    // Lone column-127 pixel above four runs of the far bank
    foreach (run_rows[step])
      for (int bank = 0; bank <= 6; bank++) begin
        map = new_map();
        lone_above_four_runs(map, bank, run_rows[step]);
        far_side_case($sformatf("lone pixel on boundary %0d in row %0d above four pixels of bank %0d", bank, run_rows[step],
                                bank + 1), map, tag, 5);
      end

    // Row-31 pixels at column 127 of neighbouring banks
    for (int bank = 0; bank <= 5; bank++) begin
      map = new_map();
      map.set_pixel(31, BANK_COLUMNS * bank + BANK_COLUMNS - 1, 5);
      map.set_pixel(31, BANK_COLUMNS * (bank + 1) + BANK_COLUMNS - 1, 6);
      far_side_case($sformatf("row 31 pixels at column 127 of banks %0d and %0d", bank, bank + 1), map, tag, 2);
    end
    map = new_map();
    map.set_pixel(31, BANK_COLUMNS + BANK_COLUMNS - 1, 4);
    map.set_pixel(31, 2 * BANK_COLUMNS + BANK_COLUMNS - 1, 5);
    map.set_pixel(31, 3 * BANK_COLUMNS + BANK_COLUMNS - 1, 6);
    far_side_case("row 31 pixels at column 127 of banks 1, 2 and 3", map, tag, 3);

    check_counters("far_side_latency");
    if (far_side_failures > 0) $error("checks failed in %0d cases:%s", far_side_failures, far_side_failed);
  endtask
