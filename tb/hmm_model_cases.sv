package hmm_model_cases_pkg;
  import hmm_model_pkg::*;

  class hmm_model_cases;
    int failures;
    hmm_trigger trigger;

    function new();
      failures = 0;
    endfunction

    function void expect_true(bit condition, string what);
      if (!condition) begin
        failures++;
        $display("model case failed: %s", what);
      end
    endfunction

    function void start(bit [4:0] tag);
      trigger = new(tag);
    endfunction

    // Expects exactly one record with these fields and hull read. The closing read is always the
    // last read of row min(south + 1, 31).
    function void expect_record(string name, int west, int north, int east, int south, int pixels, int charge,
                                int hull_read);
      bit [63:0] word;
      int found;
      int close_read;
      word = cluster_word(trigger.tag, west, north, east, south, pixels, charge);
      close_read = 8 * ((south + 1 > 31) ? 31 : south + 1) + 7;
      found = -1;
      foreach (trigger.records[index])
        if (trigger.records[index].data == word) found = index;
      expect_true(found >= 0, $sformatf("%s: record %h not found", name, word));
      if (found >= 0) begin
        expect_true(trigger.records[found].close_read == close_read,
                    $sformatf("%s: closing read %0d, expected %0d", name, trigger.records[found].close_read, close_read));
        expect_true(trigger.records[found].hull_read == hull_read,
                    $sformatf("%s: hull read %0d, expected %0d", name, trigger.records[found].hull_read, hull_read));
      end
    endfunction

    function void expect_count(string name, int count);
      expect_true(trigger.records.size() == count,
                  $sformatf("%s: %0d records, expected %0d", name, trigger.records.size(), count));
    endfunction

    function int run();
      hmm_hitmap map;
      hmm_assigner assigner;
      link_record_t record;

      // SINGLE PIXEL
      start(5'd3);
      trigger.map.set_pixel(4, 20, 7);
      trigger.analyse(4);
      expect_count("single", 1);
      expect_record("single", 20, 4, 20, 4, 1, 7, 8 * 5 + 1);
      expect_true(trigger.bound_ok && !trigger.overflow_certain && trigger.within_conditions, "single: conditions");

      // DIAGONAL ACROSS A SEGMENT BOUNDARY
      start(5'd4);
      trigger.map.set_pixel(4, 15, 2);
      trigger.map.set_pixel(5, 16, 3);
      trigger.map.set_pixel(9, 32, 1);
      trigger.map.set_pixel(10, 31, 1);
      trigger.analyse(4);
      expect_count("segment diagonal", 2);
      expect_record("segment diagonal down", 15, 4, 16, 5, 2, 5, 8 * 6 + 1);
      expect_record("segment diagonal up", 31, 9, 32, 10, 2, 2, 8 * 11 + 2);

      // DIAGONAL ACROSS A CHIP BOUNDARY
      // The column-0 partial of bank 1 closes in row 11 before the column-127 read of row 11.
      start(5'd5);
      trigger.map.set_pixel(10, 128, 1);
      trigger.map.set_pixel(11, 127, 2);
      trigger.map.set_pixel(20, 383, 4);
      trigger.map.set_pixel(21, 384, 4);
      trigger.analyse(4);
      expect_count("chip diagonal", 2);
      expect_record("chip diagonal up", 127, 10, 128, 11, 2, 3, 8 * 12 + 7);
      expect_record("chip diagonal down", 383, 20, 384, 21, 2, 8, 8 * 22 + 7);

      // MODULE EDGES AND AN UNJOINED BOUNDARY PIXEL
      start(5'd6);
      trigger.map.set_pixel(7, 1023, 1);
      trigger.map.set_pixel(8, 0, 1);
      trigger.map.set_pixel(12, 256, 9);
      trigger.map.set_pixel(12, 0, 2);
      trigger.analyse(4);
      expect_count("edges", 4);
      expect_record("east edge", 1023, 7, 1023, 7, 1, 1, 8 * 8 + 7);
      expect_record("west edge", 0, 8, 0, 8, 1, 1, 8 * 9 + 0);
      expect_record("column 0 of bank 2", 256, 12, 256, 12, 1, 9, 8 * 13 + 7);
      expect_record("column 0 of bank 0", 0, 12, 0, 12, 1, 2, 8 * 13 + 0);

      // GAP RULE
      // Row 5 column 15 lies under the gap of the row-4 hull [10, 20] and joins.
      start(5'd7);
      for (int column = 10; column <= 20; column++) trigger.map.set_pixel(3, column, 1);
      trigger.map.set_pixel(4, 10, 1);
      trigger.map.set_pixel(4, 20, 1);
      trigger.map.set_pixel(5, 15, 1);
      trigger.map.set_pixel(5, 22, 1);
      trigger.analyse(4);
      expect_count("gap", 2);
      expect_record("gap joined", 10, 3, 20, 5, 14, 14, 8 * 6 + 1);
      expect_record("beyond the hull", 22, 5, 22, 5, 1, 1, 8 * 6 + 1);

      // PARTIALS OF ONE SCANNER JOINED THROUGH THE NEIGHBOUR
      start(5'd8);
      for (int row = 2; row <= 8; row++) trigger.map.set_pixel(row, 127, 1);
      trigger.map.set_pixel(2, 128, 2);
      trigger.map.set_pixel(8, 128, 2);
      trigger.map.set_pixel(5, 140, 2);
      trigger.analyse(4);
      expect_count("neighbour join", 2);
      expect_record("neighbour join", 127, 2, 128, 8, 9, 11, 8 * 9 + 7);
      expect_record("inner pixel", 140, 5, 140, 5, 1, 2, 8 * 6 + 0);

      // ROW 31, ROW 15 TO 16 AND SATURATION
      start(5'd9);
      for (int row = 14; row <= 17; row++) trigger.map.set_pixel(row, 600, 15);
      for (int column = 0; column < 128; column++) trigger.map.set_pixel(31, 128 * 3 + column, 15);
      for (int column = 0; column < 40; column++) trigger.map.set_pixel(30, 128 * 3 + column, 15);
      trigger.analyse(4);
      expect_count("long rows", 2);
      expect_record("across the chip rows", 600, 14, 600, 17, 4, 60, 8 * 18 + 5);
      expect_record("row 31", 384, 30, 511, 31, 168, 168 * 15, 8 * 31 + 7);

      // SEGMENTS ACROSS A BANK AND THE TABLE BOUND
      start(5'd10);
      for (int index = 0; index < 4; index++) trigger.map.set_pixel(9, 256 + 100 + 4 * index, 1);
      for (int index = 0; index < 4; index++) trigger.map.set_pixel(10, 256 + 4 + 4 * index, 1);
      trigger.analyse(4);
      expect_count("bound", 8);
      expect_true(trigger.bound_ok && !trigger.overflow_certain, "bound: exactly at the table bound");
      trigger.map.set_pixel(10, 256 + 40, 1);
      trigger.analyse(4);
      expect_true(!trigger.bound_ok && trigger.overflow_certain, "bound: one run beyond a full table");
      start(5'd11);
      for (int index = 0; index < 8; index++) trigger.map.set_pixel(0, 2 * index, 1);
      trigger.analyse(4);
      expect_true(!trigger.bound_ok && !trigger.overflow_certain, "eight runs fill the table");
      trigger.map.set_pixel(0, 20, 1);
      trigger.analyse(4);
      expect_true(trigger.overflow_certain, "nine runs overflow the table");

      // TABLE OCCUPANCY
      // Eight runs in one segment under an empty row, and under a cluster that the scan has passed.
      start(5'd13);
      for (int index = 0; index < 8; index++) trigger.map.set_pixel(6, 256 + 32 + 2 * index, 1);
      trigger.analyse(4);
      expect_true(!trigger.bound_ok && !trigger.overflow_certain && trigger.records.size() == 8, "one segment of eight runs");
      trigger.map.set_pixel(5, 256 + 30, 1);
      trigger.analyse(4);
      expect_true(!trigger.overflow_certain, "eight runs after a passed cluster");
      trigger.map.set_pixel(5, 256 + 30, 0);
      trigger.map.set_pixel(5, 256 + 50, 1);
      trigger.analyse(4);
      expect_true(trigger.overflow_certain && trigger.table_overflow_runs == 1, "eight runs under a cluster further east");

      // The last run of a word passes the clusters of its own segment.
      start(5'd14);
      trigger.map.set_pixel(5, 256 + 34, 1);
      for (int index = 0; index < 8; index++) trigger.map.set_pixel(6, 256 + 37 + 2 * index, 1);
      trigger.analyse(4);
      expect_true(!trigger.overflow_certain && trigger.records.size() == 9, "eight runs pass a cluster of their segment");

      // Entries merged in a row stay in use until its end.
      start(5'd15);
      for (int index = 0; index < 4; index++) trigger.map.set_pixel(7, 256 + 10 + 4 * index, 1);
      for (int column = 9; column <= 23; column++) trigger.map.set_pixel(8, 256 + column, 1);
      for (int index = 0; index < 4; index++) trigger.map.set_pixel(8, 256 + 40 + 10 * index, 1);
      trigger.analyse(4);
      expect_true(!trigger.overflow_certain, "four merged entries and four new runs");
      trigger.map.set_pixel(8, 256 + 80, 1);
      trigger.analyse(4);
      expect_true(trigger.overflow_certain && trigger.table_overflow_runs == 1, "a fifth new run after a merge of four");

      // BOUNDARY RECORDS OF THE MERGER
      // Partials that touch bank column 0 once and stay open, four and then five at a time.
      start(5'd16);
      for (int partial = 0; partial < 5; partial++) begin
        int east;
        east = 60 - 10 * partial;
        if (partial == 4) trigger.analyse(4);
        for (int column = 0; column <= east; column++) trigger.map.set_pixel(2 + 2 * partial, 128 + column, 1);
        for (int row = 3 + 2 * partial; row <= 12; row++) trigger.map.set_pixel(row, 128 + east, 1);
      end
      expect_true(!trigger.merger_fold && trigger.records.size() == 4, "four open boundary partials");
      trigger.analyse(4);
      expect_true(trigger.merger_fold && !trigger.overflow_certain, "five open boundary partials");

      // CLOSING WINDOW
      start(5'd12);
      for (int index = 0; index < 24; index++) trigger.map.set_pixel(20, 3 + 4 * (index / 3) * 32 + 8 * (index % 3), 1);
      trigger.analyse(4);
      expect_true(trigger.window_ok() && trigger.records.size() == 24, "window: 24 in one row");
      trigger.map.set_pixel(20, 100, 1);
      trigger.analyse(4);
      expect_true(!trigger.window_ok(), "window: 25 in one row");

      // LINK MAPPING AND REPLACE RULE
      map = new();
      record.tag = 0;
      record.last = 0;
      record.row = 0;
      record.segment = 0;
      record.tot = 64'h5;
      record.measure = 0;
      record.gap = 0;
      map.write_record(9, record);
      expect_true(map.pixel(31, 255) == 5, "bottom chip 1 row 0 segment 0 pixel 0 is module row 31 column 255");
      record.row = 3;
      record.segment = 2;
      record.tot = 64'h7000_0000_0000_0000;
      map.write_record(2, record);
      expect_true(map.pixel(3, 256 + 47) == 7, "top chip 2 row 3 segment 2 pixel 15 is column 303");
      record.tot = 64'h1;
      map.write_record(2, record);
      expect_true(map.pixel(3, 256 + 47) == 0 && map.pixel(3, 256 + 32) == 1, "a later record replaces the segment");
      record.tot = 64'h0;
      map.write_record(2, record);
      expect_true(map.pixel(3, 256 + 32) == 1, "an all-zero record never writes");
      expect_true(map.link_tot(9, 0, 0) == 64'h5, "link word of a bottom chip");

      // TAG ORDER
      expect_true(tag_order(5'd3, 5'd3) == 0, "tag equal");
      expect_true(tag_order(5'd4, 5'd3) == 1, "tag newer by 1");
      expect_true(tag_order(5'd18, 5'd3) == 1, "tag newer by 15");
      expect_true(tag_order(5'd19, 5'd3) == -1, "tag older by 16");
      expect_true(tag_order(5'd2, 5'd3) == -1, "tag older by 1");
      expect_true(tag_order(5'd0, 5'd31) == 1, "tag newer across the wrap");

      // ASSIGNMENT AFTER RESET
      assigner = new();
      record.row = 0;
      record.segment = 0;
      for (int link = 0; link < LINKS; link++) begin
        record.tag = 5'd20;
        record.last = 1;
        record.tot = 64'h0;
        assigner.accept(link, record, 10);
      end
      expect_true(!assigner.fill_valid, "flush records are discarded");
      for (int link = 0; link < LINKS; link++) begin
        record.tag = 5'd21;
        record.last = (link != 5);
        record.tot = (link == 0) ? 64'h1 : 64'h0;
        assigner.accept(link, record, 20 + link);
      end
      expect_true(assigner.fill_valid && assigner.fill.tag == 21 && assigner.completed.size() == 0,
                  "trigger 21 waits for link 5");
      record.tag = 5'd20;
      record.last = 1;
      assigner.accept(3, record, 40);
      record.tag = 5'd22;
      record.last = 0;
      assigner.accept(3, record, 41);
      record.tag = 5'd22;
      assigner.accept(5, record, 50);
      expect_true(assigner.completed.size() == 1, "a newer tag completes trigger 21");
      if (assigner.completed.size() == 1) begin
        expect_true(assigner.completed[0].mismatch && !assigner.completed[0].discarded && assigner.completed[0].complete_cycle == 50,
                    "trigger 21 has the mismatch flag only");
        expect_true(assigner.completed[0].map.pixel(0, 0) == 1, "trigger 21 holds the record of link 0");
      end
      expect_true(assigner.fill.tag == 22 && assigner.pending[3].size() == 0 && assigner.pending[5].size() == 0,
                  "held records are classified against trigger 22");

      return failures;
    endfunction
  endclass

endpackage
