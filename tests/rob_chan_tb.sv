`timescale 1ns/1ps

module rob_chan_tb;
  import rob_ref_pkg::*;

  localparam int RING = 256;

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic [1:0]   rclk;
  logic [127:0] lane_rdata;
  logic [1:0]   lane_rvalid;
  logic         tag_valid;
  logic         tag_check;
  logic [55:0]  tag_slot;
  logic [7:0]   tag_mask;
  wire          tag_ready;
  wire          wr_valid;
  wire  [1:0]   wr_beat;
  wire  [6:0]   wr_slot;
  wire  [127:0] wr_data;
  wire          wr_ecc_valid;
  wire  [6:0]   wr_ecc_slot;
  wire  [63:0]  wr_ecc;
  wire  [1:0]   chk_valid;
  wire  [13:0]  chk_slot;
  wire          chk_pending;
  logic         chk_grant;
  wire          chk_dvalid;
  wire  [6:0]   chk_dslot;
  wire  [63:0]  chk_dword;
  logic         lk_valid;
  logic [6:0]   lk_slot;
  wire          lk_hit;
  wire  [63:0]  lk_word;
  logic [5:0]   cfg_offset;
  logic         cfg_phase;
  wire          sts_open;
  wire          sts_drop;
  wire          sts_overflow;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [2:0]   scan_in;
  wire  [2:0]   scan_out;

  rob_chan dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rclk         (rclk),
    .lane_rdata   (lane_rdata),
    .lane_rvalid  (lane_rvalid),
    .tag_valid    (tag_valid),
    .tag_check    (tag_check),
    .tag_slot     (tag_slot),
    .tag_mask     (tag_mask),
    .tag_ready    (tag_ready),
    .wr_valid     (wr_valid),
    .wr_beat      (wr_beat),
    .wr_slot      (wr_slot),
    .wr_data      (wr_data),
    .wr_ecc_valid (wr_ecc_valid),
    .wr_ecc_slot  (wr_ecc_slot),
    .wr_ecc       (wr_ecc),
    .chk_valid    (chk_valid),
    .chk_slot     (chk_slot),
    .chk_pending  (chk_pending),
    .chk_grant    (chk_grant),
    .chk_dvalid   (chk_dvalid),
    .chk_dslot    (chk_dslot),
    .chk_dword    (chk_dword),
    .lk_valid     (lk_valid),
    .lk_slot      (lk_slot),
    .lk_hit       (lk_hit),
    .lk_word      (lk_word),
    .cfg_offset   (cfg_offset),
    .cfg_phase    (cfg_phase),
    .sts_open     (sts_open),
    .sts_drop     (sts_drop),
    .sts_overflow (sts_overflow),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // EXPECTED OUTPUTS
  typedef struct {
    bit [6:0]   slot;
    bit [1:0]   beat;
    bit [127:0] data;
  } beat_t;

  typedef struct {
    bit [6:0]  slot;
    bit [63:0] word;
  } ecc_t;

  typedef struct {
    bit [1:0]  valid;
    bit [13:0] slot;
  } report_t;

  typedef struct {
    bit [6:0]  slot;
    bit [63:0] word;
    longint    free_after;             // last cycle in which lookups find it
  } entry_t;

  beat_t   beats [$];
  ecc_t    eccs [$];
  report_t reports [$];
  word_t   pending_words [$];          // check words not yet reported, in buffer order
  entry_t  entries [$];                // reported, oldest first

  // RUN SETTINGS
  string  test_name;
  int     seed;
  real    period;
  int     errors;
  longint cycle;
  longint watchdog_cycles;

  // LANES
  real    lane_phase [2];
  bit     lane_stopped [2];
  int     lane_offset [2];
  word_t  ring_word [2][RING];
  bit     ring_mark [2][RING];
  bit     occupied [RING];
  longint last_start;
  word_t  lane_word [2];
  bit     lane_mark [2];

  // CORE SIDE
  bit     core_on;
  bit     checks_on;
  int     grant_pct;
  int     lookup_pct;
  int     drops_expected;
  int     drops_seen;
  int     lines_sent;
  int     words_sent;
  int     lookups_hit;
  int     outstanding_words;
  int     next_slot;
  bit     grant_q;
  bit     lookup_q;
  bit [6:0] lookup_slot_q;
  bit [6:0] wr_slot_q;
  bit [63:0] wr_ecc_q;
  longint beat_cycle;
  bit     outputs_known;

  // RESET SWEEP
  bit     reset_edge;                  // core_rst_n was low at the last rising edge
  longint last_mark;                   // latest lane edge with lane_rvalid high
  bit     probe_grant;                 // grants and lookups in every reset cycle
  bit [6:0] stale_slots [$];           // slots whose check words the last reset removed
  string  fault;

  // MESSAGES
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // CLOCKS
  task automatic wait_until(real when);
    real delay;
    delay = when - $realtime;
    if (delay > 0.0)
      #(delay);
  endtask

  task automatic core_clock();
    longint index;
    index = 1;
    forever begin
      wait_until(index * period);
      core_clk = 1'b1;
      wait_until(index * period + period / 2.0);
      core_clk = 1'b0;
      index++;
    end
  endtask

  // Lane edge n falls at n periods plus the lane's phase; the word for the next edge is put on
  // the pins at the falling edge.
  task automatic lane_clock(int lane);
    longint index;
    real rise;
    int slot;
    index = 1;
    forever begin
      rise = index * period + lane_phase[lane];
      wait_until(rise);
      if (!lane_stopped[lane])
        rclk[lane] = 1'b1;
      wait_until(rise + period / 2.0);
      rclk[lane] = 1'b0;
      slot = (index + 1) % RING;
      lane_word[lane] = ring_word[lane][slot];
      lane_mark[lane] = ring_mark[lane][slot];
      ring_word[lane][slot] = {$urandom, $urandom};
      ring_mark[lane][slot] = 1'b0;
      index++;
    end
  endtask

  assign lane_rdata = {lane_word[1], lane_word[0]};
  assign lane_rvalid = {lane_mark[1], lane_mark[0]};

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    reset_edge <= (core_rst_n !== 1'b1);
  end

  // PHY MODEL
  function automatic void put_group(int lane, longint index, word_t group);
    word_t high_mask;
    int first;
    int second;
    int offset;
    offset = lane_offset[lane];
    first = index % RING;
    second = (index + 1) % RING;
    high_mask = '1;
    high_mask = high_mask << (8 * offset);
    ring_word[lane][first] = (ring_word[lane][first] & ~high_mask) | ((group << (8 * offset)) & high_mask);
    if (offset != 0)
      ring_word[lane][second] = (ring_word[lane][second] & high_mask) | ((group >> (8 * (8 - offset))) & ~high_mask);
    ring_mark[lane][first] = 1'b1;
    if (index > last_mark)
      last_mark = index;
  endfunction

  function automatic int group_position(int group);
    return (group < 2) ? group : group + 2;
  endfunction

  function automatic bit burst_fits(longint start);
    for (int g = 0; g < 4; g++)
      if (occupied[(start + group_position(g)) % RING])
        return 0;
    return 1;
  endfunction

  // Both lanes carry the burst from one lane edge on, a few cycles after its tag.
  function automatic void send_burst(word_t words [8], int lead);
    longint start;
    start = cycle + lead;
    if (start < last_start + 2)
      start = last_start + 2;
    while (!burst_fits(start))
      start++;
    for (int g = 0; g < 4; g++)
      occupied[(start + group_position(g)) % RING] = 1'b1;
    last_start = start;
    for (int w = 0; w < 8; w++)
      put_group(w % 2, start + group_position(w / 2), words[w]);
  endfunction

  // TAGS AND BURSTS
  task automatic send_tag(bit check, bit [55:0] slots, bit [7:0] mask);
    @(negedge core_clk);
    while (tag_ready !== 1'b1)
      @(negedge core_clk);
    tag_valid = 1'b1;
    tag_check = check;
    tag_slot = slots;
    tag_mask = mask;
    @(negedge core_clk);
    tag_valid = 1'b0;
    tag_check = $urandom;
    tag_slot = {$urandom, $urandom};
    tag_mask = $urandom;
  endtask

  task automatic data_line(int lead = -1);
    word_t words [8];
    bit [6:0] slot;
    beat_t beat;
    ecc_t ecc;
    slot = $urandom;
    for (int w = 0; w < 8; w++)
      words[w] = {$urandom, $urandom};
    ecc.slot = slot;
    for (int w = 0; w < 8; w++)
      ecc.word[8*w +: 8] = rob_code::check_byte(words[w]);
    for (int k = 0; k < 4; k++) begin
      beat.slot = slot;
      beat.beat = k;
      beat.data = {words[2*k+1], words[2*k]};
      beats.push_back(beat);
    end
    eccs.push_back(ecc);
    send_tag(1'b0, {49'd0, slot}, 8'h00);
    send_burst(words, (lead < 0) ? 12 + $urandom_range(0, 6) : lead);
    lines_sent++;
  endtask

  // The check buffer holds 32 words, so a check tag waits until its words fit beside the
  // undrained ones, as the top's reservation does.
  task automatic check_line(int lead = -1, bit full = 0);
    word_t words [8];
    bit [55:0] slots;
    bit [7:0] mask;
    report_t report;
    mask = $urandom;
    if (full || $urandom_range(0, 3) == 0)
      mask = 8'hFF;
    while (outstanding_words + $countones(mask) > 24)
      @(negedge core_clk);
    for (int w = 0; w < 8; w++) begin
      words[w] = {$urandom, $urandom};
      slots[7*w +: 7] = $urandom;
      if (mask[w]) begin
        slots[7*w +: 7] = next_slot;
        next_slot = (next_slot + 1) % 128;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (mask[2*k +: 2] == 2'b00)
        continue;
      report.valid = mask[2*k +: 2];
      report.slot = slots[14*k +: 14];
      reports.push_back(report);
      for (int j = 0; j < 2; j++)
        if (mask[2*k + j])
          pending_words.push_back(words[2*k + j]);
    end
    outstanding_words += $countones(mask);
    words_sent += $countones(mask);
    send_tag(1'b1, slots, mask);
    send_burst(words, (lead < 0) ? 12 + $urandom_range(0, 6) : lead);
    lines_sent++;
  endtask

  task automatic untagged_burst();
    word_t words [8];
    for (int w = 0; w < 8; w++)
      words[w] = {$urandom, $urandom};
    @(negedge core_clk);
    send_burst(words, 4);
    drops_expected++;
  endtask

  // OUTPUT CHECKS
  // Registered outputs are sampled at the falling edge. wr_slot, wr_ecc_slot and wr_ecc hold
  // between the cycles that load them, and that is checked as well.
  function automatic void check_hold();
    string where;
    where = reset_edge ? " in reset" : "";
    if (outputs_known) begin
      if (wr_valid !== 1'b1 && (wr_slot !== wr_slot_q || wr_ecc_slot !== wr_slot_q))
        fail($sformatf("wr_slot moved from %0d to %0d with no data beat%s", wr_slot_q, wr_slot, where));
      if (wr_ecc_valid !== 1'b1 && wr_ecc !== wr_ecc_q)
        fail($sformatf("wr_ecc moved from %h to %h with wr_ecc_valid low%s", wr_ecc_q, wr_ecc, where));
    end
    wr_slot_q = wr_slot;
    wr_ecc_q = wr_ecc;
    outputs_known = !$isunknown({wr_slot, wr_ecc});
  endfunction

  function automatic void check_outputs();
    beat_t beat;
    ecc_t ecc;
    report_t report;
    entry_t entry;
    bit found;
    bit [63:0] want_word;
    int oldest;

    // data beats
    if (wr_valid === 1'b1) begin
      if (beats.size() == 0)
        fail("wr_valid with no data line expected");
      else begin
        beat = beats.pop_front();
        if (wr_beat !== beat.beat || wr_slot !== beat.slot || wr_data !== beat.data)
          fail($sformatf("beat %0d slot %0d data %h, expected beat %0d slot %0d data %h", wr_beat, wr_slot, wr_data,
                         beat.beat, beat.slot, beat.data));
        if (beat.beat != 0 && beat_cycle != cycle - 1)
          fail($sformatf("beat %0d of slot %0d %0d cycles after the one before", beat.beat, beat.slot, cycle - beat_cycle));
        beat_cycle = cycle;
        if ((wr_ecc_valid === 1'b1) != (beat.beat == 3))
          fail($sformatf("wr_ecc_valid %b with beat %0d", wr_ecc_valid, beat.beat));
      end
    end else if (wr_valid !== 1'b0)
      fail("wr_valid unknown");
    if (wr_ecc_valid === 1'b1) begin
      if (eccs.size() == 0)
        fail("wr_ecc_valid with no check word expected");
      else begin
        ecc = eccs.pop_front();
        if (wr_ecc_slot !== ecc.slot || wr_ecc !== ecc.word)
          fail($sformatf("wr_ecc slot %0d word %h, expected slot %0d word %h", wr_ecc_slot, wr_ecc, ecc.slot, ecc.word));
      end
      if (wr_valid !== 1'b1)
        fail("wr_ecc_valid without a data beat");
    end
    check_hold();

    // lookup in the cycle before, against the entries held then
    if (lookup_q) begin
      found = 0;
      want_word = 0;
      foreach (entries[i])
        if (!found && entries[i].slot == lookup_slot_q && (entries[i].free_after < 0 || entries[i].free_after >= cycle - 1)) begin
          found = 1;
          want_word = entries[i].word;
        end
      if (lk_hit !== found)
        fail($sformatf("lookup of slot %0d: lk_hit %b, expected %b", lookup_slot_q, lk_hit, found));
      else if (found && lk_word !== want_word)
        fail($sformatf("lookup of slot %0d: lk_word %h, expected %h", lookup_slot_q, lk_word, want_word));
      if (found)
        lookups_hit++;
    end else if (lk_hit !== 1'b0)
      fail("lk_hit with no lookup");

    // drain: a grant in the cycle before shows the oldest undrained word
    if (grant_q) begin
      oldest = -1;
      foreach (entries[i])
        if (oldest < 0 && entries[i].free_after < 0)
          oldest = i;
      if (oldest < 0 && probe_grant) begin
        if (chk_dvalid !== 1'b0)
          fail($sformatf("grant with no undrained word showed chk_dvalid %b", chk_dvalid));
      end else if (chk_dvalid !== 1'b1)
        fail("grant with chk_pending high showed no word");
      else begin
        if (oldest < 0)
          fail("chk_dvalid with no word in the buffer");
        else begin
          entry = entries[oldest];
          if (chk_dslot !== entry.slot || chk_dword !== entry.word)
            fail($sformatf("drained slot %0d word %h, expected slot %0d word %h", chk_dslot, chk_dword, entry.slot, entry.word));
          entries[oldest].free_after = cycle + 1;
          outstanding_words--;
        end
      end
    end else if (chk_dvalid !== 1'b0)
      fail("chk_dvalid with no grant");

    // slot reports, each pair's words entering the buffer at the edge before
    if (chk_valid !== 2'b00) begin
      if (reports.size() == 0)
        fail($sformatf("chk_valid %b with no check words expected", chk_valid));
      else begin
        report = reports.pop_front();
        if (chk_valid !== report.valid || ((chk_slot ^ report.slot) & {{7{report.valid[1]}}, {7{report.valid[0]}}}) != 0)
          fail($sformatf("chk_valid %b slots %h, expected %b %h", chk_valid, chk_slot, report.valid, report.slot));
        for (int j = 0; j < 2; j++)
          if (report.valid[j]) begin
            entry.slot = report.slot[7*j +: 7];
            entry.word = pending_words.pop_front();
            entry.free_after = -1;
            entries.push_back(entry);
          end
      end
    end

    // entries leave after their last cycle
    while (entries.size() > 0 && entries[0].free_after >= 0 && entries[0].free_after < cycle)
      void'(entries.pop_front());

    // drops
    if (sts_drop === 1'b1)
      drops_seen++;
    if (sts_overflow !== 1'b0)
      fail("sts_overflow with every burst read in time");
  endfunction

  // Every control output is low from the first rising edge that samples core_rst_n low. The
  // lines and check words in flight are lost, and their slots are looked up again to see that.
  function automatic void check_quiet();
    if ({wr_valid, wr_ecc_valid, chk_valid, chk_pending, chk_dvalid, lk_hit, tag_ready, sts_open, sts_drop, sts_overflow} !== '0)
      fail($sformatf("in reset: wr_valid %b wr_ecc_valid %b chk_valid %b chk_pending %b chk_dvalid %b lk_hit %b tag_ready %b sts_open %b sts_drop %b sts_overflow %b",
                     wr_valid, wr_ecc_valid, chk_valid, chk_pending, chk_dvalid, lk_hit, tag_ready, sts_open, sts_drop, sts_overflow));
    check_hold();
    foreach (entries[i])
      if (entries[i].free_after < 0 || entries[i].free_after >= cycle)
        stale_slots.push_back(entries[i].slot);
    foreach (reports[i])
      for (int j = 0; j < 2; j++)
        if (reports[i].valid[j])
          stale_slots.push_back(reports[i].slot[7*j +: 7]);
    if (fault == "keep_state")
      return;
    beats.delete();
    eccs.delete();
    reports.delete();
    pending_words.delete();
    entries.delete();
    outstanding_words = 0;
  endfunction

  // Inputs for the next cycle, once the buffer model is brought up to date at the falling edge.
  function automatic void drive_inputs();
    grant_q = 1'b0;
    lookup_q = 1'b0;
    chk_grant = 1'b0;
    lk_valid = 1'b0;
    lk_slot = $urandom;
    if (!checks_on)
      return;

    // in reset and in the first cycle after it, a grant and a lookup of a lost word's slot
    if (reset_edge && probe_grant) begin
      chk_grant = 1'b1;
      grant_q = 1'b1;
      lk_valid = 1'b1;
      if (stale_slots.size() > 0)
        lk_slot = stale_slots[$urandom_range(0, stale_slots.size() - 1)];
      lookup_q = 1'b1;
      lookup_slot_q = lk_slot;
      return;
    end
    if (chk_pending === 1'b1 && $urandom_range(0, 99) < grant_pct) begin
      chk_grant = 1'b1;
      grant_q = 1'b1;
    end
    if ($urandom_range(0, 99) < lookup_pct) begin
      lk_valid = 1'b1;
      if (entries.size() > 0 && $urandom_range(0, 3) != 0)
        lk_slot = entries[$urandom_range(0, entries.size() - 1)].slot;
      lookup_q = 1'b1;
      lookup_slot_q = lk_slot;
    end
  endfunction

  always @(negedge core_clk) begin
    cfg_phase = ((cycle + 1) % 4 == 0);
    occupied[(cycle + RING - 4) % RING] = 1'b0;
    if (core_on) begin
      if (reset_edge)
        check_quiet();
      else
        check_outputs();
      drive_inputs();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  end

  // SEQUENCE HELPERS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic core_reset(int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(length);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // The channel opens once both lanes have been quiet for 64 of their cycles after the reset.
  task automatic wait_open(longint quiet_from, string where, output longint opened);
    opened = -1;
    while (sts_open !== 1'b1) begin
      @(negedge core_clk);
      if (tag_ready !== 1'b0)
        fail($sformatf("%s: tag_ready %b while the channel is closed", where, tag_ready));
      if (cycle > quiet_from + 200) begin
        fail($sformatf("%s: channel still closed %0d cycles after its lanes went quiet", where, cycle - quiet_from));
        return;
      end
    end
    opened = cycle;
    if (opened < quiet_from + 64)
      fail($sformatf("%s: channel open %0d cycles after its lanes went quiet", where, opened - quiet_from));
    core_cycles(2);
    @(negedge core_clk);
    if (tag_ready !== 1'b1)
      fail($sformatf("%s: tag_ready low two cycles after the channel opened", where));
  endtask

  task automatic settle(int limit);
    int waited;
    waited = 0;
    while ((beats.size() != 0 || eccs.size() != 0 || reports.size() != 0 || outstanding_words != 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (beats.size() != 0 || eccs.size() != 0 || reports.size() != 0)
      fail($sformatf("%0d beats, %0d check words and %0d slot reports never came", beats.size(), eccs.size(), reports.size()));
    if (outstanding_words != 0)
      fail($sformatf("%0d check words never drained", outstanding_words));
  endtask

  // TESTS
  // Data and check lines in random order and with random masks, bursts paired or alone,
  // random beat offsets, drains and lookups at random times.
  task automatic test_lines();
    longint opened;
    for (int lane = 0; lane < 2; lane++) begin
      lane_phase[lane] = (1 + $urandom_range(0, 6)) * period / 8.0;
      lane_offset[lane] = $urandom_range(0, 7);
    end
    cfg_offset = {lane_offset[1][2:0], lane_offset[0][2:0]};
    core_reset(48);
    core_on = 1'b1;
    checks_on = 1'b1;
    wait_open(cycle, "after reset", opened);
    for (int n = 0; n < 160; n++) begin
      grant_pct = (n < 80) ? 30 : 90;
      if ($urandom_range(0, 2) == 0)
        check_line();
      else
        data_line();
      if ($urandom_range(0, 3) == 0)
        core_cycles($urandom_range(1, 12));
    end
    settle(400);

    // a burst that finds the tag queue empty is read out and dropped
    untagged_burst();
    core_cycles(40);
    data_line();
    settle(200);
    if (drops_seen != drops_expected)
      fail($sformatf("%0d drops seen, %0d expected", drops_seen, drops_expected));
    $display("INFO %0d lines, %0d check words, %0d lookups found their word, %0d drops", lines_sent, words_sent, lookups_hit, drops_seen);
  endtask

  // A lane whose clock stops over a core reset opens the channel once it has run 64 quiet cycles.
  // Lane 0 and lane 1 are stopped in turn with the same phase, and the channel must open the same
  // number of cycles after the restart.
  task automatic test_restart();
    longint opened;
    longint restarted;
    longint delay [2];
    lane_phase[0] = 0.5 * period;
    lane_phase[1] = 0.5 * period;
    cfg_offset = 6'd0;
    core_reset(48);
    core_on = 1'b1;
    wait_open(cycle, "after reset", opened);
    for (int side = 0; side < 2; side++) begin
      for (int round = 0; round < 2; round++) begin
        core_cycles(10);
        lane_stopped[side] = 1'b1;
        core_cycles(10);
        core_reset(48 + 5 * round);
        core_cycles(30 + round);
        @(posedge core_clk);
        lane_stopped[side] = 1'b0;
        restarted = cycle;
        wait_open(restarted, $sformatf("lane %0d restarted", side), opened);
        if (round == 0)
          delay[side] = opened - restarted;
        else if (opened - restarted != delay[side])
          fail($sformatf("lane %0d: channel open %0d cycles after the restart, %0d in the first round", side, opened - restarted, delay[side]));
      end
    end
    $display("INFO channel open %0d cycles after lane 0 restarted, %0d after lane 1", delay[0], delay[1]);
    if (delay[0] != delay[1])
      fail($sformatf("channel opens %0d cycles after lane 0 restarts but %0d after lane 1", delay[0], delay[1]));

    // traffic after the restarts
    checks_on = 1'b1;
    grant_pct = 60;
    for (int n = 0; n < 24; n++)
      if (n % 3 == 0)
        check_line();
      else
        data_line();
    settle(400);
  endtask

  // In test mode every clock is scan_clk and core_rst_n reaches the lanes without their
  // synchronizers, so a reset pulse on the pin reopens the channel after the quiet time counted
  // in scan_clk cycles.
  task automatic test_scan_reset();
    int waited;
    lane_phase[0] = 0.5 * period;
    lane_phase[1] = 0.5 * period;
    cfg_offset = 6'd0;
    core_reset(48);
    core_on = 1'b0;
    core_cycles(120);
    if (sts_open !== 1'b1)
      fail("channel not open before test mode");
    @(negedge core_clk);
    test_mode = 1'b1;
    fork
      forever begin
        #5.0 scan_clk = 1'b1;
        #5.0 scan_clk = 1'b0;
      end
    join_none
    repeat (4) @(negedge scan_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge scan_clk);
    if (sts_open !== 1'b0 || tag_ready !== 1'b0)
      fail($sformatf("test mode reset: sts_open %b tag_ready %b with core_rst_n low", sts_open, tag_ready));
    core_rst_n = 1'b1;
    waited = 0;
    while (sts_open !== 1'b1 && waited < 200) begin
      @(negedge scan_clk);
      waited++;
    end
    if (sts_open !== 1'b1)
      fail("test mode reset: channel still closed 200 scan_clk cycles after the reset");
    else if (waited < 64)
      fail($sformatf("test mode reset: channel open %0d scan_clk cycles after the reset", waited));
    else
      $display("INFO test mode: channel open %0d scan_clk cycles after the reset", waited);
  endtask

  // The partition's reset at its minimum length, with its first edge in each of the 40 cycles
  // after a data tag that follows a check tag, so that it meets the lanes' writes of both bursts,
  // the pointer crossing, the line starts and the outputs. Eight earlier check words wait
  // undrained in the buffer. A grant and a lookup of a lost slot go in with every reset cycle
  // and with the first cycle after it, and an untagged burst on the lane pins spans the release
  // of the lanes' reset.
  task automatic test_reset_sweep();
    longint opened;
    longint released;
    longint quiet_from;
    word_t words [8];
    int steps;
    steps = 40;
    lane_phase[0] = 3.0 * period / 8.0;
    lane_phase[1] = 6.0 * period / 8.0;
    for (int lane = 0; lane < 2; lane++)
      lane_offset[lane] = $urandom_range(1, 7);
    cfg_offset = {lane_offset[1][2:0], lane_offset[0][2:0]};
    core_reset(48);
    core_on = 1'b1;
    checks_on = 1'b1;
    probe_grant = 1'b1;
    wait_open(cycle, "after the first reset", opened);

    for (int step = 0; step < steps; step++) begin
      // eight words left in the buffer
      grant_pct = 0;
      stale_slots.delete();
      check_line(12, 1);
      while (reports.size() != 0)
        @(negedge core_clk);

      // a check burst and a data burst interleaved on the lanes
      check_line(12, 1);
      data_line(12);
      repeat (step) @(negedge core_clk);
      core_rst_n = 1'b0;
      core_cycles(47);
      for (int w = 0; w < 8; w++)
        words[w] = {$urandom, $urandom};
      send_burst(words, 3 + step % 6);
      core_cycles(1);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      released = cycle;
      quiet_from = (last_mark > released) ? last_mark : released;
      wait_open(quiet_from, $sformatf("reset %0d cycles after the data tag", step + 1), opened);
      if (stale_slots.size() == 0)
        fail($sformatf("bench: reset %0d cycles after the data tag found no check word in the buffer", step + 1));

      // traffic after the reset
      grant_pct = 60;
      data_line();
      check_line();
      data_line();
      settle(400);
      if (step % 10 == 0)
        $display("INFO reset %0d cycles after the data tag: released in cycle %0d, lanes quiet from %0d, open in cycle %0d, %0d lost slots looked up",
                 step + 1, released, quiet_from, opened, stale_slots.size());
    end
    if (drops_seen != drops_expected)
      fail($sformatf("%0d drops seen, %0d expected, with untagged bursts only while the channel was closed", drops_seen, drops_expected));
    $display("INFO %0d resets, %0d lines, %0d check words, %0d lookups found their word", steps, lines_sent, words_sent, lookups_hit);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.937;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lines";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      seed = 0;
    rob_code::build();
    errors = 0;
    cycle = 0;
    watchdog_cycles = 20000;
    core_clk = 1'b0;
    core_rst_n = 1'b0;
    rclk = 2'b00;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 3'b000;
    tag_valid = 1'b0;
    tag_check = 1'b0;
    tag_slot = '0;
    tag_mask = '0;
    chk_grant = 1'b0;
    lk_valid = 1'b0;
    lk_slot = '0;
    cfg_offset = '0;
    cfg_phase = 1'b0;
    core_on = 1'b0;
    checks_on = 1'b0;
    grant_pct = 50;
    lookup_pct = 50;
    drops_expected = 0;
    drops_seen = 0;
    lines_sent = 0;
    words_sent = 0;
    lookups_hit = 0;
    outstanding_words = 0;
    next_slot = $urandom_range(0, 127);
    grant_q = 1'b0;
    lookup_q = 1'b0;
    outputs_known = 1'b0;
    beat_cycle = 0;
    reset_edge = 1'b1;
    last_mark = 0;
    probe_grant = 1'b0;
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    last_start = 0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_phase[lane] = 0.5 * period;
      lane_stopped[lane] = 1'b0;
      lane_offset[lane] = 0;
      lane_word[lane] = {$urandom, $urandom};
      lane_mark[lane] = 1'b0;
      for (int i = 0; i < RING; i++) begin
        ring_word[lane][i] = {$urandom, $urandom};
        ring_mark[lane][i] = 1'b0;
      end
    end
    for (int i = 0; i < RING; i++)
      occupied[i] = 1'b0;
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period);
    fork
      core_clock();
      lane_clock(0);
      lane_clock(1);
    join_none

    case (test_name)
      "lines":      test_lines();
      "restart":    test_restart();
      "scan_reset": test_scan_reset();
      "reset_sweep": test_reset_sweep();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
