`timescale 1ns/1ps

module rob_tb;
  import rob_ref_pkg::*;

  localparam int RING = 512;
  localparam int HISTORY = 1024;

  // PORTS
  logic [15:0]   rclk;
  logic [1023:0] lane_rdata;
  logic [15:0]   lane_rvalid;
  logic [1:0]    sched_alloc_valid;
  logic [11:0]   sched_alloc_rid;
  logic [63:0]   sched_alloc_addr;
  wire  [1:0]    sched_alloc_ready;
  wire  [13:0]   sched_alloc_slot;
  logic [7:0]    sched_tag_valid;
  logic [7:0]    sched_tag_check;
  logic [447:0]  sched_tag_slot;
  logic [63:0]   sched_tag_mask;
  wire  [7:0]    sched_tag_dready;
  wire  [7:0]    sched_tag_cready;
  wire           axi0_rvalid;
  logic          axi0_rready;
  wire  [511:0]  axi0_rdata;
  wire  [5:0]    axi0_rid;
  wire  [1:0]    axi0_rresp;
  wire           axi0_rlast;
  wire           axi1_rvalid;
  logic          axi1_rready;
  wire  [511:0]  axi1_rdata;
  wire  [5:0]    axi1_rid;
  wire  [1:0]    axi1_rresp;
  wire           axi1_rlast;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  logic          core_clk;
  logic          core_rst_n;
  logic          apb_clk;
  logic          apb_rst_n;
  logic          scan_clk;
  logic          test_mode;
  logic          scan_en;
  logic [25:0]   scan_in;
  wire  [25:0]   scan_out;

  rob_top dut (
    .rclk              (rclk),
    .lane_rdata        (lane_rdata),
    .lane_rvalid       (lane_rvalid),
    .sched_alloc_valid (sched_alloc_valid),
    .sched_alloc_rid   (sched_alloc_rid),
    .sched_alloc_addr  (sched_alloc_addr),
    .sched_alloc_ready (sched_alloc_ready),
    .sched_alloc_slot  (sched_alloc_slot),
    .sched_tag_valid   (sched_tag_valid),
    .sched_tag_check   (sched_tag_check),
    .sched_tag_slot    (sched_tag_slot),
    .sched_tag_mask    (sched_tag_mask),
    .sched_tag_dready  (sched_tag_dready),
    .sched_tag_cready  (sched_tag_cready),
    .axi0_rvalid       (axi0_rvalid),
    .axi0_rready       (axi0_rready),
    .axi0_rdata        (axi0_rdata),
    .axi0_rid          (axi0_rid),
    .axi0_rresp        (axi0_rresp),
    .axi0_rlast        (axi0_rlast),
    .axi1_rvalid       (axi1_rvalid),
    .axi1_rready       (axi1_rready),
    .axi1_rdata        (axi1_rdata),
    .axi1_rid          (axi1_rid),
    .axi1_rresp        (axi1_rresp),
    .axi1_rlast        (axi1_rlast),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // REGISTER MAP
  localparam bit [11:0] REG_ID       = 12'h000;
  localparam bit [11:0] REG_STATUS   = 12'h004;
  localparam bit [11:0] REG_CHAN_CFG = 12'h010;
  localparam bit [11:0] REG_DROP_CNT = 12'h030;
  localparam bit [11:0] REG_CE_CNT   = 12'h050;
  localparam bit [11:0] REG_UE_CNT   = 12'h058;
  localparam bit [11:0] REG_PROTO    = 12'h060;
  localparam bit [11:0] REG_ERR_LOG0 = 12'h070;
  localparam bit [11:0] REG_ERR_LOG1 = 12'h074;

  // BURSTS COMMANDED ON A CHANNEL
  class rob_cmd;
    bit      check;
    bit      no_tag;
    rob_line line [8];
    bit [7:0] mask;
    longint  fixed_start;
    bit      override [8];
    word_t   word [8];
    int      passed;                      // later data reads commanded ahead of it

    function new();
      fixed_start = -1;
      mask = 0;
      passed = 0;
      for (int j = 0; j < 8; j++) begin
        line[j] = null;
        override[j] = 0;
      end
    endfunction

    function bit ready_to_send();
      for (int j = 0; j < 8; j++)
        if (line[j] != null)
          if (line[j].slot < 0)
            return 0;
      return 1;
    endfunction
  endclass

  // RUN SETTINGS
  string  test_name;
  int     seed;
  real    period;
  int     errors;
  longint cycle;
  longint watchdog_cycles;

  // LANE CLOCKS AND WORDS
  real    lane_base [16];
  real    lane_amp [16];
  real    lane_cycles [16];
  bit     lane_stopped [16];
  longint lane_restart [16];
  word_t  ring_word [16][RING];
  bit     ring_mark [16][RING];
  word_t  lane_word [16];
  bit     lane_mark [16];
  longint last_mark [16];
  int     lane_offset [16];
  real    apb_phase;

  // SCHEDULER AND PHY MODEL
  rob_ref  model [2];
  rob_line alloc_queue [2][$];
  rob_line backlog [8][$];
  rob_cmd  cmd_queue [8][$];
  bit      check_ahead [8];
  rob_line ahead_group [8][$];
  longint  next_cmd [8];
  longint  last_start [8];
  bit      occupied [8][RING];
  int      round_trip [8];
  int      trip_low;
  int      trip_high;
  int      trip_jitter;
  bit      traffic_on;
  bit      channel_on [8];
  bit      half_on [2];
  int      id_low;
  int      id_high;
  int      group_min;
  int      check_before_pct;
  int      check_other_pct;
  int      gap_pct;
  int      pair_pct;
  int      ce_pct;
  int      ue_pct;
  int      check_error_pct;
  longint  ready_low [8];
  longint  check_low [8];
  longint  starved [8];
  longint  bursts [8];
  longint  alloc_stall [2];
  longint  check_accepts [8][$];
  bit      cready_before [8];
  longint  turnaround_worst [8];
  longint  turnaround_sum [8];
  longint  turnaround_count [8];
  int      drop_sent [8];
  int      check_words [8];               // words into each check buffer since the core reset
  bit      tag_probe;
  longint  lines_made;

  // REORDERING SCHEDULER
  int      reorder_window;                // oldest pending reads a pick draws from, 0 when off
  int      read_latency;
  int      slot_phase [8];
  rob_line planned [8][$];                // lines whose data read is not yet pending
  rob_cmd  held_checks [8][$];
  rob_cmd  pending_reads [8][$];
  int      pending_lines [8];             // lines planned for the channel and not yet commanded
  int      most_passed;
  longint  aged_picks;
  longint  check_reads;
  longint  partial_checks;
  longint  idle_slots [8];
  int      check_wait;                    // cycles after a group's first allocation that its check tag may wait
  longint  longest_wait;                  // longest from a check read's first allocation to its tag
  longint  longest_span;                  // longest from a check burst's first allocation to its last
  bit      span_limit;

  // FULL-LOAD SCHEDULER
  int      read_queue;                    // allocated lines a channel may hold before their data reads, 0 when off
  int      queued_reads [8];
  int      queue_peak [8];
  int      waiting_lines [8];             // planned lines of the channel not yet allocated
  int      alloc_channel [2][$];          // channel of each line in alloc_queue
  int      next_channel [2];
  longint  dry_cycles [8];                // read queue with room and no line of the channel waiting
  longint  skipped_picks;                 // allocations of a line other than the oldest waiting

  // R CHANNELS
  int      rready_mode;
  bit      rready_level [2];
  int      rready_span [2];
  bit      stalled [2];
  bit [511:0] prev_data [2];
  bit [5:0] prev_id [2];
  bit [1:0] prev_resp [2];
  bit      prev_last [2];
  longint  port_count [2];
  longint  count_at [2][HISTORY];
  longint  high_since [2];
  bit      order_check;
  int      worst_at [2][129];
  int      lines_at [2][129];
  int      latency_hist [2][65];
  int      worst_excess [2];
  bit      latency_on;

  // RESET TRACKING
  bit      reset_seen;
  bit      core_low;
  longint  core_low_since;
  longint  core_release;
  bit      open_pending [8];
  bit      open_seen [8];

  // APB MASTER STATE
  int      apb_reset_slverr;
  int      apb_low_cycles;
  realtime apb_done_at;                  // edge at which pready was last seen high

  string   fault;                        // expectation deliberately made wrong, for the bad cases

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
  // Lane edges are kept on eight points of the core period, half a step away from the core
  // edges, because every distinct edge time costs a full evaluation of the design.
  function automatic real lane_phase(int lane, longint index);
    real position;
    real wave;
    real phase;
    real step;
    phase = lane_base[lane];
    if (lane_cycles[lane] > 0.0) begin
      position = index / lane_cycles[lane];
      position = position - $floor(position);
      wave = (position < 0.5) ? (4.0 * position - 1.0) : (3.0 - 4.0 * position);
      phase = phase + lane_amp[lane] * wave;
    end
    step = period / 8.0;
    return $floor(phase / step) * step + step / 2.0;
  endfunction

  task automatic wait_until(real when);
    real delay;
    delay = when - $realtime;
    if (delay > 0.0)
      #(delay);
  endtask

  task automatic lane_clock(int lane);
    longint index;
    real rise;
    int slot;
    index = 1;
    forever begin
      rise = index * period + lane_phase(lane, index);
      wait_until(rise);
      if (!lane_stopped[lane])
        rclk[lane] = 1'b1;
      wait_until(rise + period / 2.0);
      rclk[lane] = 1'b0;

      // word for the next edge
      slot = (index + 1) % RING;
      lane_word[lane] = ring_word[lane][slot];
      lane_mark[lane] = ring_mark[lane][slot];
      ring_word[lane][slot] = {$urandom, $urandom};
      ring_mark[lane][slot] = 1'b0;
      index++;
    end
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

  task automatic apb_clock();
    longint index;
    index = 1;
    forever begin
      wait_until(index * 10.0 + apb_phase);
      apb_clk = 1'b1;
      wait_until(index * 10.0 + apb_phase + 5.0);
      apb_clk = 1'b0;
      index++;
    end
  endtask

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign lane_rdata[64*lane +: 64] = lane_word[lane];
    assign lane_rvalid[lane] = lane_mark[lane];
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // PHY MODEL
  function automatic void put_group(int lane, longint index, int offset, word_t group);
    word_t high_mask;
    int first;
    int second;
    first = index % RING;
    second = (index + 1) % RING;
    high_mask = '1;
    high_mask = high_mask << (8 * offset);
    ring_word[lane][first] = (ring_word[lane][first] & ~high_mask) | ((group << (8 * offset)) & high_mask);
    if (offset != 0)
      ring_word[lane][second] = (ring_word[lane][second] & high_mask) | ((group >> (8 * (8 - offset))) & ~high_mask);
    ring_mark[lane][first] = 1'b1;
    if (index > last_mark[lane])
      last_mark[lane] = index;
  endfunction

  function automatic int group_position(int group);
    return (group < 2) ? group : group + 2;
  endfunction

  function automatic bit burst_fits(int channel, longint start);
    for (int g = 0; g < 4; g++)
      if (occupied[channel][(start + group_position(g)) % RING])
        return 0;
    return 1;
  endfunction

  function automatic longint place_burst(int channel, rob_cmd cmd);
    longint start;
    start = cycle + round_trip[channel] + $urandom_range(0, trip_jitter);
    if (start < last_start[channel] + 2)
      start = last_start[channel] + 2;
    if (cmd.fixed_start >= 0) begin
      if (cmd.fixed_start < cycle + 4 || cmd.fixed_start < last_start[channel] + 2 || !burst_fits(channel, cmd.fixed_start))
        fail($sformatf("bench: channel %0d cannot start a burst at %0d", channel, cmd.fixed_start));
      start = cmd.fixed_start;
    end
    while (!burst_fits(channel, start))
      start++;
    for (int g = 0; g < 4; g++)
      occupied[channel][(start + group_position(g)) % RING] = 1'b1;
    last_start[channel] = start;

    return start;
  endfunction

  function automatic void send_burst(int channel, rob_cmd cmd);
    longint start;
    word_t words [8];
    longint pin;
    int lane;
    bit stopped;
    start = place_burst(channel, cmd);

    for (int w = 0; w < 8; w++) begin
      words[w] = {$urandom, $urandom};
      if (!cmd.check && !cmd.no_tag)
        words[w] = cmd.line[0].pin_word(w);
      if (cmd.check && cmd.mask[w])
        words[w] = cmd.override[w] ? cmd.word[w] : cmd.line[w].pin_check();
    end
    for (int w = 0; w < 8; w++) begin
      lane = 2 * channel + w % 2;
      put_group(lane, start + group_position(w / 2), lane_offset[lane], words[w]);
    end

    // pin times
    stopped = lane_stopped[2 * channel] || lane_stopped[2 * channel + 1];
    if (cmd.check) begin
      check_words[channel] += $countones(cmd.mask);
      for (int w = 0; w < 8; w++) begin
        if (!cmd.mask[w])
          continue;
        lane = 2 * channel + w % 2;
        pin = start + group_position(w / 2) + ((lane_offset[lane] != 0) ? 1 : 0);
        if (cmd.line[w] != null && !cmd.line[w].check_sent) begin
          cmd.line[w].check_lanes = channel;
          if (stopped)
            cmd.line[w].stranded = 1;
        end
        model[channel / 4].check_arrives(cmd.line[w], words[w], pin);
      end
    end else if (!cmd.no_tag) begin
      pin = start + 5;
      if (lane_offset[2 * channel] != 0 || lane_offset[2 * channel + 1] != 0)
        pin = start + 6;
      cmd.line[0].data_pin = pin;
      cmd.line[0].data_lanes = channel;
      if (stopped)
        cmd.line[0].stranded = 1;
    end
  endfunction

  // Halves still on their way into a lane when its clock stops are not counted as eligible.
  function automatic void stop_lane(int lane);
    int count;
    lane_stopped[lane] = 1'b1;
    count = 0;
    for (int h = 0; h < 2; h++)
      count += model[h].strand(lane / 2, cycle);
    $display("INFO lane %0d clock stopped in cycle %0d with %0d lines of channel %0d in flight, left out of the order check",
             lane, cycle, count, lane / 2);
  endfunction

  // bursts on one lane of a channel, so the channel never starts them
  function automatic void lane_alone(int channel, int side, int count);
    rob_cmd cmd;
    longint start;
    int lane;
    lane = 2 * channel + side;
    repeat (count) begin
      cmd = new();
      start = place_burst(channel, cmd);
      for (int g = 0; g < 4; g++)
        put_group(lane, start + group_position(g), lane_offset[lane], {$urandom, $urandom});
    end
  endfunction

  // LINE MAKING
  function automatic rob_line make_line(int half, int rid, int channel);
    rob_line line;
    line = new();
    line.randomize_data();
    line.half = half;
    line.rid = rid;
    line.addr = {$urandom} & 32'hFFFFFFC0;
    line.data_channel = channel;
    lines_made++;
    return line;
  endfunction

  // A poisoned line may also carry single errors, in later words only, so that the logged
  // first bad word is the uncorrectable one under either reading of the log.
  function automatic void add_errors(rob_line line);
    int word;
    int bit_a;
    int bit_b;
    int roll;
    roll = $urandom_range(0, 99);
    if (roll < ue_pct) begin
      word = $urandom_range(0, 6);
      bit_a = $urandom_range(0, 63);
      bit_b = (bit_a + $urandom_range(1, 63)) % 64;
      line.data_error[word][bit_a] = 1'b1;
      line.data_error[word][bit_b] = 1'b1;
      if ($urandom_range(0, 1))
        single_error(line, $urandom_range(word + 1, 7));
    end else if (roll < ue_pct + ce_pct) begin
      repeat ($urandom_range(1, 3))
        single_error(line, $urandom_range(0, 7));
    end else if (roll < ue_pct + ce_pct + check_error_pct) begin
      word = $urandom_range(0, 7);
      line.check_error[8 * word + $urandom_range(0, 7)] = 1'b1;
    end
  endfunction

  function automatic void single_error(rob_line line, int word);
    if (line.data_error[word] != 0 || line.check_error[8*word +: 8] != 0)
      return;
    if ($urandom_range(0, 3) == 0)
      line.check_error[8 * word + $urandom_range(0, 7)] = 1'b1;
    else
      line.data_error[word][$urandom_range(0, 63)] = 1'b1;
  endfunction

  function automatic rob_cmd data_cmd(rob_line line);
    rob_cmd cmd;
    cmd = new();
    cmd.line[0] = line;
    return cmd;
  endfunction

  function automatic rob_cmd check_cmd(rob_line lines [$]);
    rob_cmd cmd;
    int order [8];
    int pick;
    int swap;
    cmd = new();
    cmd.check = 1;
    for (int j = 0; j < 8; j++)
      order[j] = j;
    for (int j = 7; j > 0; j--) begin
      pick = $urandom_range(0, j);
      swap = order[j];
      order[j] = order[pick];
      order[pick] = swap;
    end
    foreach (lines[i]) begin
      cmd.line[order[i]] = lines[i];
      cmd.mask[order[i]] = 1'b1;
    end
    return cmd;
  endfunction

  // GENERATOR
  // A group's lines are queued for allocation when the group is planned, a few commands
  // ahead of the channel, because slots come back in order and early allocation fills the queue.
  // A channel that sends check bursts ahead carries the check of the next group at the end of
  // each group, which keeps its check bursts 36 cycles apart like a channel that sends them after.
  typedef rob_line line_list_t [$];

  function automatic line_list_t new_group(int channel, int size);
    rob_line lines [$];
    rob_line line;
    int half;
    half = channel / 4;
    repeat (size) begin
      line = make_line(half, $urandom_range(id_low, id_high), channel);
      add_errors(line);
      line.data_channel = -1;
      lines.push_back(line);
      alloc_queue[half].push_back(line);
    end
    return lines;
  endfunction

  function automatic void build_group(int channel);
    rob_line lines [$];
    rob_line later [$];
    rob_cmd check;
    int half;
    int size;
    int check_at;
    int check_channel;
    half = channel / 4;
    if (!traffic_on || !channel_on[channel] || !half_on[half] || cmd_queue[channel].size() >= 3)
      return;
    if (alloc_queue[half].size() > 24)
      return;

    size = (group_min < 8) ? $urandom_range(group_min, 8) : 8;
    check_channel = channel;
    if ($urandom_range(0, 99) < check_other_pct)
      check_channel = 4 * half + $urandom_range(0, 3);

    // check ahead of its lines, one group early
    if (check_ahead[channel]) begin
      if (ahead_group[channel].size() == 0) begin
        ahead_group[channel] = new_group(channel, size);
        cmd_queue[check_channel].push_back(check_cmd(ahead_group[channel]));
        size = (group_min < 8) ? $urandom_range(group_min, 8) : 8;
      end
      for (int i = 0; i < ahead_group[channel].size(); i++)
        cmd_queue[channel].push_back(data_cmd(ahead_group[channel][i]));
      ahead_group[channel].delete();
      later = new_group(channel, size);
      cmd_queue[check_channel].push_back(check_cmd(later));
      ahead_group[channel] = later;
      return;
    end

    lines = new_group(channel, size);
    check = check_cmd(lines);
    check_at = size;
    if ($urandom_range(0, 99) < check_before_pct)
      check_at = $urandom_range(0, size);
    for (int i = 0; i <= size; i++) begin
      if (i == check_at)
        cmd_queue[check_channel].push_back(check);
      if (i < size)
        cmd_queue[channel].push_back(data_cmd(lines[i]));
    end
  endfunction

  // ALLOCATION PORT
  function automatic void alloc_step(int half);
    rob_line line;
    string message;
    int pick;
    int channel;
    sched_alloc_valid[half] = 1'b0;
    sched_alloc_rid[6*half +: 6] = $urandom;
    sched_alloc_addr[32*half +: 32] = $urandom;
    if (alloc_queue[half].size() == 0)
      return;
    pick = 0;
    if (read_queue > 0)
      pick = ahead_pick(half);
    if (pick < 0)
      return;
    line = alloc_queue[half][pick];
    sched_alloc_valid[half] = 1'b1;
    sched_alloc_rid[6*half +: 6] = line.rid;
    sched_alloc_addr[32*half +: 32] = line.addr;
    if (sched_alloc_ready[half] !== 1'b1) begin
      alloc_stall[half]++;
      return;
    end
    if (core_low)
      return;
    alloc_queue[half].delete(pick);
    if (read_queue > 0) begin
      channel = alloc_channel[half][pick];
      alloc_channel[half].delete(pick);
      waiting_lines[channel]--;
      queued_reads[channel]++;
      if (queued_reads[channel] > queue_peak[channel])
        queue_peak[channel] = queued_reads[channel];
      if (queued_reads[channel] > read_queue)
        fail($sformatf("bench: channel %0d holds %0d allocated lines before their data reads, more than %0d", channel, queued_reads[channel], read_queue));
      if (pick > 0)
        skipped_picks++;
    end
    message = model[half].allocate(line, sched_alloc_slot[7*half +: 7], cycle);
    if (message != "")
      fail(message);
    if (line.data_channel >= 0)
      backlog[line.data_channel].push_back(line);
  endfunction

  // TAG PORTS
  // This scheduler holds a check tag until every line of its group is allocated, so the span of
  // the group's allocations is how long the tag waited.
  function automatic void allocation_span(int channel, rob_cmd cmd);
    longint first;
    longint last;
    first = -1;
    last = -1;
    for (int j = 0; j < 8; j++)
      if (cmd.mask[j] && cmd.line[j] != null) begin
        if (first < 0 || cmd.line[j].alloc_cycle < first)
          first = cmd.line[j].alloc_cycle;
        if (cmd.line[j].alloc_cycle > last)
          last = cmd.line[j].alloc_cycle;
      end
    if (last - first > longest_span)
      longest_span = last - first;
    if (span_limit && last - first > check_wait)
      fail($sformatf("bench: channel %0d check tag waited for allocations %0d cycles from its group's first, more than the check wait of %0d",
                     channel, last - first, check_wait));
  endfunction

  function automatic void tag_step(int channel);
    rob_cmd cmd;
    int pick;
    bit ready;
    sched_tag_valid[channel] = 1'b0;
    sched_tag_check[channel] = $urandom;
    sched_tag_slot[56*channel +: 56] = {$urandom, $urandom};
    sched_tag_mask[8*channel +: 8] = $urandom;
    // check reservation turnaround, seen when cready rises again
    if (sched_tag_cready[channel] === 1'b1 && !cready_before[channel] && check_accepts[channel].size() >= 2) begin
      longint turn;
      turn = cycle - check_accepts[channel][check_accepts[channel].size() - 2];
      if (turn > turnaround_worst[channel])
        turnaround_worst[channel] = turn;
      turnaround_sum[channel] += turn;
      turnaround_count[channel]++;
    end
    cready_before[channel] = (sched_tag_cready[channel] === 1'b1);
    while (check_accepts[channel].size() > 4)
      void'(check_accepts[channel].pop_front());

    if (tag_probe) begin
      sched_tag_valid[channel] = 1'b1;
      if (sched_tag_dready[channel] !== 1'b0 || sched_tag_cready[channel] !== 1'b0)
        fail($sformatf("channel %0d tag ready high in cycle %0d after core reset", channel, cycle - core_release));
      return;
    end
    if (cycle < next_cmd[channel] || !channel_on[channel])
      return;
    if (cmd_queue[channel].size() == 0) begin
      starved[channel]++;
      return;
    end
    pick = 0;
    cmd = cmd_queue[channel][0];

    // untagged burst
    if (cmd.no_tag) begin
      void'(cmd_queue[channel].pop_front());
      send_burst(channel, cmd);
      drop_sent[channel]++;
      next_cmd[channel] = cycle + 4;
      return;
    end

    // a check tag held by its reservation lets the data tags behind it go first
    if (cmd.check && sched_tag_cready[channel] !== 1'b1)
      for (int i = 1; i < cmd_queue[channel].size(); i++)
        if (!cmd_queue[channel][i].check && !cmd_queue[channel][i].no_tag) begin
          if (cmd_queue[channel][i].ready_to_send()) begin
            pick = i;
            cmd = cmd_queue[channel][i];
          end
          break;
        end
    if (!cmd.ready_to_send()) begin
      starved[channel]++;
      return;
    end

    sched_tag_valid[channel] = 1'b1;
    sched_tag_check[channel] = cmd.check;
    if (cmd.check) begin
      sched_tag_mask[8*channel +: 8] = cmd.mask;
      for (int j = 0; j < 8; j++)
        if (cmd.mask[j])
          sched_tag_slot[56*channel + 7*j +: 7] = cmd.line[j].slot[6:0];
    end else begin
      sched_tag_slot[56*channel +: 7] = cmd.line[0].slot[6:0];
    end
    ready = cmd.check ? sched_tag_cready[channel] : sched_tag_dready[channel];
    if (ready !== 1'b1) begin
      ready_low[channel]++;
      if (cmd.check)
        check_low[channel]++;
      return;
    end
    bursts[channel]++;
    if (cmd.check) begin
      check_accepts[channel].push_back(cycle);
      allocation_span(channel, cmd);
    end
    cmd_queue[channel].delete(pick);
    send_burst(channel, cmd);
    next_cmd[channel] = cycle + 4;
    if ($urandom_range(0, 99) < pair_pct)
      next_cmd[channel] = cycle + 2;
    else if ($urandom_range(0, 99) < gap_pct)
      next_cmd[channel] = cycle + 4 + $urandom_range(1, 24);
  endfunction

  // REORDERING SCHEDULER
  // A group of eight lines at consecutive addresses goes to the channel of its half with the
  // fewest lines planned and not yet commanded, and only while the group fits in 16 of them.
  function automatic void plan_group(int half);
    rob_line lines [$];
    rob_line line;
    bit [31:0] base;
    int first;
    int channel;
    if (!traffic_on || alloc_queue[half].size() != 0)
      return;
    first = $urandom_range(0, 3);
    channel = -1;
    for (int i = 0; i < 4; i++) begin
      int c;
      c = 4 * half + (first + i) % 4;
      if (channel < 0 || pending_lines[c] < pending_lines[channel])
        channel = c;
    end
    if (pending_lines[channel] > 8)
      return;

    base = $urandom & 32'hFFFFFE00;
    for (int j = 0; j < 8; j++) begin
      line = make_line(half, $urandom_range(id_low, id_high), channel);
      line.addr = base + 64 * j;
      line.data_channel = -1;
      lines.push_back(line);
      alloc_queue[half].push_back(line);
      planned[channel].push_back(line);
    end
    held_checks[channel].push_back(check_cmd(lines));
    pending_lines[channel] += 8;
  endfunction

  // FULL-LOAD SCHEDULER
  // Groups go to the four channels of the half in turn. A new group is planned while any channel
  // has fewer than two groups waiting for allocation, so that a channel with room in its read
  // queue always has a line to offer. A channel that lags keeps its lines at the front of the list, and
  // 1024 waiting lines stop the planning.
  function automatic int fewest_waiting(int half);
    int fewest;
    fewest = waiting_lines[4 * half];
    for (int c = 4 * half + 1; c < 4 * half + 4; c++)
      if (waiting_lines[c] < fewest)
        fewest = waiting_lines[c];
    return fewest;
  endfunction

  function automatic void plan_ahead(int half);
    rob_line lines [$];
    rob_line line;
    bit [31:0] base;
    int channel;
    while (traffic_on && fewest_waiting(half) < 16 && alloc_queue[half].size() < 1024) begin
      channel = next_channel[half];
      next_channel[half] = 4 * half + (channel + 1) % 4;
      base = $urandom & 32'hFFFFFE00;
      lines.delete();
      for (int j = 0; j < 8; j++) begin
        line = make_line(half, $urandom_range(id_low, id_high), channel);
        line.addr = base + 64 * j;
        line.data_channel = -1;
        lines.push_back(line);
        alloc_queue[half].push_back(line);
        alloc_channel[half].push_back(channel);
        planned[channel].push_back(line);
      end
      held_checks[channel].push_back(check_cmd(lines));
      pending_lines[channel] += 8;
      waiting_lines[channel] += 8;
    end
    for (int c = 4 * half; c < 4 * half + 4; c++)
      if (queued_reads[c] < read_queue && waiting_lines[c] == 0)
        dry_cycles[c]++;
  endfunction

  // The oldest waiting line whose channel has room in its read queue, -1 when there is none
  function automatic int ahead_pick(int half);
    for (int i = 0; i < alloc_channel[half].size(); i++)
      if (queued_reads[alloc_channel[half][i]] < read_queue)
        return i;
    return -1;
  endfunction

  // A tag names a line only from the cycle after its allocation was accepted.
  function automatic bit allocated(rob_line line);
    return line.slot >= 0 && line.alloc_cycle < cycle;
  endfunction

  function automatic void queue_reads(int channel);
    while (planned[channel].size() > 0 && allocated(planned[channel][0]))
      pending_reads[channel].push_back(data_cmd(planned[channel].pop_front()));
  endfunction

  function automatic longint first_allocation(rob_cmd cmd);
    longint first;
    first = -1;
    for (int j = 0; j < 8; j++)
      if (cmd.mask[j] && allocated(cmd.line[j]))
        if (first < 0 || cmd.line[j].alloc_cycle < first)
          first = cmd.line[j].alloc_cycle;
    return first;
  endfunction

  // A check read may wait for the rest of its group while the half's allocations are accepted,
  // and across refused ones until check_wait cycles after the first allocation of its lines,
  // because a full queue may never take the rest.
  function automatic int due_check(int channel);
    rob_cmd cmd;
    int half;
    bit refused;
    bit complete;
    bit partial;
    half = channel / 4;
    refused = sched_alloc_valid[half] && sched_alloc_ready[half] !== 1'b1;
    for (int i = 0; i < held_checks[channel].size(); i++) begin
      cmd = held_checks[channel][i];
      complete = 1;
      partial = 0;
      for (int j = 0; j < 8; j++)
        if (cmd.mask[j]) begin
          if (allocated(cmd.line[j]))
            partial = 1;
          else
            complete = 0;
        end
      if (complete || (refused && partial && cycle - first_allocation(cmd) >= check_wait))
        return i;
    end
    return -1;
  endfunction

  // A channel's bursts start in bank-group pairs two cycles apart, a pair every eight cycles,
  // which keeps both lanes busy in every cycle. Each tag goes out one read latency before its
  // burst. A check read goes as soon as it may. Data reads are drawn from the oldest of the
  // window, and one passed by half the window of later data reads goes next.
  function automatic void reorder_step(int channel);
    rob_cmd cmd;
    rob_line rest [$];
    bit [7:0] mask;
    int pick;
    int limit;
    bit ready;
    sched_tag_valid[channel] = 1'b0;
    sched_tag_check[channel] = $urandom;
    sched_tag_slot[56*channel +: 56] = {$urandom, $urandom};
    sched_tag_mask[8*channel +: 8] = $urandom;
    queue_reads(channel);
    if (!((cycle + read_latency + 8 - slot_phase[channel]) % 8 inside {0, 2}))
      return;

    // pick
    cmd = null;
    pick = -1;
    if (sched_tag_cready[channel] === 1'b1)
      pick = due_check(channel);
    if (pick >= 0)
      cmd = held_checks[channel][pick];
    else if (pending_reads[channel].size() > 0) begin
      if (reorder_window >= 2)
        for (int i = 0; i < pending_reads[channel].size(); i++)
          if (pending_reads[channel][i].passed >= reorder_window / 2) begin
            pick = i;
            break;
          end
      if (pick < 0) begin
        limit = (pending_reads[channel].size() < reorder_window) ? pending_reads[channel].size() : reorder_window;
        pick = $urandom_range(0, limit - 1);
      end
      cmd = pending_reads[channel][pick];
    end
    if (cmd == null) begin
      idle_slots[channel]++;
      return;
    end

    // tag
    mask = 0;
    sched_tag_valid[channel] = 1'b1;
    sched_tag_check[channel] = cmd.check;
    if (cmd.check) begin
      for (int j = 0; j < 8; j++)
        if (cmd.mask[j] && allocated(cmd.line[j])) begin
          mask[j] = 1'b1;
          sched_tag_slot[56*channel + 7*j +: 7] = cmd.line[j].slot[6:0];
        end
      sched_tag_mask[8*channel +: 8] = mask;
    end else begin
      sched_tag_slot[56*channel +: 7] = cmd.line[0].slot[6:0];
    end
    ready = cmd.check ? sched_tag_cready[channel] : sched_tag_dready[channel];
    if (ready !== 1'b1) begin
      ready_low[channel]++;
      idle_slots[channel]++;
      return;
    end

    // command
    if (cmd.check) begin
      if (cycle - first_allocation(cmd) > longest_wait)
        longest_wait = cycle - first_allocation(cmd);
      held_checks[channel].delete(pick);
      check_reads++;
      for (int j = 0; j < 8; j++)
        if (cmd.mask[j] && !mask[j]) begin
          rest.push_back(cmd.line[j]);
          cmd.line[j] = null;
        end
      cmd.mask = mask;
      if (rest.size() > 0) begin
        partial_checks++;
        held_checks[channel].push_back(check_cmd(rest));
      end
    end else begin
      if (pending_reads[channel][pick].passed >= reorder_window / 2 && reorder_window >= 2)
        aged_picks++;
      for (int i = 0; i < pick; i++) begin
        pending_reads[channel][i].passed++;
        if (pending_reads[channel][i].passed > most_passed)
          most_passed = pending_reads[channel][i].passed;
      end
      pending_reads[channel].delete(pick);
      pending_lines[channel]--;
      if (read_queue > 0)
        queued_reads[channel]--;
    end
    bursts[channel]++;
    cmd.fixed_start = cycle + read_latency;
    send_burst(channel, cmd);
  endfunction

  // R CHANNELS
  function automatic void port_step(int half);
    bit valid;
    bit [511:0] data;
    bit [5:0] id;
    bit [1:0] resp;
    bit last;
    bit ready;
    rob_line line;
    string message;
    longint later;
    int ahead;
    int latency;
    valid = (half == 0) ? axi0_rvalid : axi1_rvalid;
    data = (half == 0) ? axi0_rdata : axi1_rdata;
    id = (half == 0) ? axi0_rid : axi1_rid;
    resp = (half == 0) ? axi0_rresp : axi1_rresp;
    last = (half == 0) ? axi0_rlast : axi1_rlast;

    // ready pattern
    if (rready_mode == 0)
      rready_level[half] = 1'b1;
    else if (rready_mode == 1) begin
      if (rready_span[half] <= 0) begin
        rready_level[half] = !rready_level[half];
        rready_span[half] = rready_level[half] ? $urandom_range(10, 150) : $urandom_range(50, 250);
      end
      rready_span[half]--;
    end else if (rready_mode == 3)
      rready_level[half] = $urandom_range(0, 1);
    else
      rready_level[half] = 1'b0;
    ready = rready_level[half];
    if (half == 0)
      axi0_rready = ready;
    else
      axi1_rready = ready;
    if (!ready)
      high_since[half] = -1;
    else if (high_since[half] < 0)
      high_since[half] = cycle;

    if (!reset_seen)
      return;
    if ($isunknown(half == 0 ? axi0_rvalid : axi1_rvalid))
      fail($sformatf("axi%0d_rvalid is unknown", half));
    if (valid && (half == 0 ? $isunknown({axi0_rdata, axi0_rid, axi0_rresp, axi0_rlast})
                            : $isunknown({axi1_rdata, axi1_rid, axi1_rresp, axi1_rlast})))
      fail($sformatf("axi%0d payload has unknown bits while rvalid is high", half));

    // stability under backpressure
    if (stalled[half] && !core_low) begin
      if (valid !== 1'b1)
        fail($sformatf("axi%0d_rvalid dropped before rready", half));
      else if (data !== prev_data[half] || id !== prev_id[half] || resp !== prev_resp[half] || last !== prev_last[half])
        fail($sformatf("axi%0d payload changed while stalled", half));
    end
    stalled[half] = (valid === 1'b1) && !ready && !core_low;
    prev_data[half] = data;
    prev_id[half] = id;
    prev_resp[half] = resp;
    prev_last[half] = last;

    count_at[half][cycle % HISTORY] = port_count[half];
    if (valid !== 1'b1 || !ready)
      return;

    // a beat taken while the reset reaches the output register belongs to no line
    if (core_low) begin
      if (cycle - core_low_since > 3)
        fail($sformatf("axi%0d_rvalid high during core reset", half));
      return;
    end
    message = model[half].release_line(id, data, resp, last, cycle,
                                        order_check && high_since[half] >= 0 && cycle - high_since[half] > 30, line);
    if (message != "")
      fail(message);
    if (line != null && latency_on) begin
      later = line.later_half();
      latency = cycle - later;
      if (latency >= 0 && latency < HISTORY - 8) begin
        ahead = port_count[half] - count_at[half][later % HISTORY];
        line.ahead = ahead;
        if (ahead > 128)
          ahead = 128;
        lines_at[half][ahead]++;
        if (line.head_since <= later && latency - ahead > worst_excess[half])
          worst_excess[half] = latency - ahead;
        if (latency > worst_at[half][ahead])
          worst_at[half][ahead] = latency;
        latency_hist[half][(latency > 64) ? 64 : latency]++;
      end
    end
    port_count[half]++;
    count_at[half][cycle % HISTORY] = port_count[half];
  endfunction

  // RESET MONITOR
  function automatic void reset_step();
    longint base;
    longint earliest;
    bit open;
    if (core_rst_n === 1'b0 && !core_low) begin
      core_low = 1'b1;
      core_low_since = cycle;
      on_core_reset();
    end else if (core_rst_n === 1'b1 && core_low) begin
      core_low = 1'b0;
      core_release = cycle;
      if (cycle - core_low_since >= 4)
        reset_seen = 1'b1;
      for (int c = 0; c < 8; c++) begin
        open_pending[c] = 1'b1;
        open_seen[c] = 1'b0;
      end
    end
    if (!reset_seen && !(core_low && cycle - core_low_since >= 4))
      return;

    // held state during reset
    if (core_low && cycle - core_low_since >= 4) begin
      if (sched_alloc_ready !== 2'b00)
        fail($sformatf("sched_alloc_ready %b during core reset", sched_alloc_ready));
      if (sched_tag_dready !== 8'h00 || sched_tag_cready !== 8'h00)
        fail($sformatf("tag readies %h %h during core reset", sched_tag_dready, sched_tag_cready));
      if (axi0_rvalid !== 1'b0 || axi1_rvalid !== 1'b0)
        fail("rvalid during core reset");
      return;
    end
    if (core_low)
      return;

    // no unknown controls after reset
    if ($isunknown(sched_alloc_ready) || $isunknown(sched_tag_dready) || $isunknown(sched_tag_cready) || $isunknown(sched_alloc_slot))
      fail("scheduler outputs unknown after reset");

    if (cycle <= core_release + ((fault == "alloc_early") ? 5 : 3) && sched_alloc_ready !== 2'b00)
      fail($sformatf("sched_alloc_ready %b %0d cycles after core reset, before its fifth edge", sched_alloc_ready, cycle - core_release));
    if (cycle == core_release + 5 && sched_alloc_ready !== 2'b11)
      fail($sformatf("sched_alloc_ready %b five cycles after core reset", sched_alloc_ready));

    // channels reopen after the quiet time
    for (int c = 0; c < 8; c++) begin
      if (!open_pending[c])
        continue;
      base = core_release;
      for (int lane = 2 * c; lane < 2 * c + 2; lane++) begin
        if (last_mark[lane] > base)
          base = last_mark[lane];
        if (lane_stopped[lane])
          base = cycle + 1000;
        else if (lane_restart[lane] > base)
          base = lane_restart[lane];
      end
      open = (sched_tag_dready[c] === 1'b1);
      earliest = base + 62;
      if (open && cycle < earliest)
        fail($sformatf("channel %0d opened %0d cycles after core reset, before its quiet time", c, cycle - core_release));
      if (open) begin
        open_pending[c] = 1'b0;
        open_seen[c] = 1'b1;
      end else if (cycle > base + 64 + 40) begin
        fail($sformatf("channel %0d still closed %0d cycles after its lanes went quiet", c, cycle - base));
        open_pending[c] = 1'b0;
      end
    end
  endfunction

  function automatic void on_core_reset();
    traffic_on = 1'b0;
    for (int h = 0; h < 2; h++) begin
      alloc_queue[h].delete();
      alloc_channel[h].delete();
      model[h].reset();
      stalled[h] = 1'b0;
    end
    for (int c = 0; c < 8; c++) begin
      backlog[c].delete();
      cmd_queue[c].delete();
      ahead_group[c].delete();
      drop_sent[c] = 0;
      check_words[c] = 0;
    end
    for (int lane = 0; lane < 16; lane++)
      lane_offset[lane] = 0;
  endfunction

  // CORE-SIDE STEP
  always @(negedge core_clk) begin
    reset_step();
    for (int h = 0; h < 2; h++) begin
      port_step(h);
      if (read_queue > 0)
        plan_ahead(h);
      else if (reorder_window > 0)
        plan_group(h);
      alloc_step(h);
    end
    for (int c = 0; c < 8; c++) begin
      occupied[c][(cycle + RING - 4) % RING] = 1'b0;
      if (reorder_window > 0)
        reorder_step(c);
      else begin
        build_group(c);
        tag_step(c);
      end
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  end

  // APB MASTER
  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit slverr, output bit done);
    int waited;
    done = 0;
    rdata = 0;
    slverr = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_rst_n !== 1'b1)
        break;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        done = 1;
        apb_done_at = $realtime;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = $urandom;
    apb_pwrite = $urandom;
  endtask

  // pready held low through an APB reset
  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b0)
      apb_low_cycles <= apb_low_cycles + 1;
    else
      apb_low_cycles <= 0;
    if (apb_rst_n === 1'b0 && apb_low_cycles >= 2 && apb_pready !== 1'b0)
      fail("apb_pready not low during APB reset");
  end

  task automatic apb_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit slverr;
    bit done;
    apb_access(1'b1, addr, data, unused, slverr, done);
    if (done && slverr)
      fail($sformatf("APB write to %h ended with pslverr", addr));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data);
    bit slverr;
    bit done;
    apb_access(1'b0, addr, 0, data, slverr, done);
    if (done && slverr)
      fail($sformatf("APB read of %h ended with pslverr", addr));
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] want, string name);
    bit [31:0] value;
    apb_read(addr, value);
    if (value !== want)
      fail($sformatf("%s (%h) reads %h, expected %h", name, addr, value, want));
  endtask

  // The first access after an APB reset must be served, so a pslverr there is flagged once
  // and the access repeated to go on checking the mailbox.
  task automatic read_after_apb_reset(bit [11:0] addr, output bit [31:0] data);
    bit slverr;
    bit done;
    apb_access(1'b0, addr, 0, data, slverr, done);
    if (done && slverr) begin
      apb_reset_slverr++;
      if (apb_reset_slverr == 1)
        fail($sformatf("first access after an APB reset (read of %h) ended with pslverr", addr));
      apb_read(addr, data);
    end
  endtask

  // SEQUENCE HELPERS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  task automatic core_reset(int length);
    #($urandom_range(0, 900) / 1000.0 * period);
    core_rst_n = 1'b0;
    core_cycles(length);
    #($urandom_range(0, 900) / 1000.0 * period);
    core_rst_n = 1'b1;
  endtask

  // exactly 48 core periods, asserted at a random point of the cycle
  task automatic core_reset_minimum();
    @(posedge core_clk);
    #($urandom_range(50, 900) / 1000.0 * period);
    core_rst_n = 1'b0;
    #(48.0 * period);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_open(int limit);
    int waited;
    waited = 0;
    while (sched_tag_dready !== 8'hFF || sched_tag_cready !== 8'hFF) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("channels not open %0d cycles after reset (dready %h cready %h)", limit, sched_tag_dready, sched_tag_cready));
        return;
      end
    end
  endtask

  task automatic set_offsets(bit random_offsets);
    int offset0;
    int offset1;
    for (int c = 0; c < 8; c++) begin
      offset0 = random_offsets ? $urandom_range(0, 7) : lane_offset[2 * c];
      offset1 = random_offsets ? $urandom_range(0, 7) : lane_offset[2 * c + 1];
      apb_write(REG_CHAN_CFG + 4 * c, {25'd0, offset1[2:0], 1'b0, offset0[2:0]});
      lane_offset[2 * c] = offset0;
      lane_offset[2 * c + 1] = offset1;
    end
    core_cycles(10);
  endtask

  task automatic check_offsets();
    for (int c = 0; c < 8; c++)
      expect_reg(REG_CHAN_CFG + 4 * c, {25'd0, lane_offset[2*c+1][2:0], 1'b0, lane_offset[2*c][2:0]}, $sformatf("CHAN_CFG[%0d]", c));
  endtask

  task automatic start_traffic();
    @(posedge core_clk);
    for (int c = 0; c < 8; c++) begin
      if (last_start[c] < cycle)
        last_start[c] = cycle;
      next_cmd[c] = cycle;
    end
    traffic_on = 1'b1;
  endtask

  function automatic bit all_sent();
    for (int h = 0; h < 2; h++)
      if (alloc_queue[h].size() != 0)
        return 0;
    for (int c = 0; c < 8; c++)
      if (cmd_queue[c].size() != 0 || backlog[c].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic void flush_backlog();
    rob_line lines [$];
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < ahead_group[c].size(); i++)
        cmd_queue[c].push_back(data_cmd(ahead_group[c][i]));
      ahead_group[c].delete();
      while (backlog[c].size() > 0) begin
        lines.delete();
        while (backlog[c].size() > 0 && lines.size() < 8)
          lines.push_back(backlog[c].pop_front());
        foreach (lines[i])
          cmd_queue[c].push_back(data_cmd(lines[i]));
        cmd_queue[c].push_back(check_cmd(lines));
      end
    end
  endfunction

  task automatic drain(int limit);
    int waited;
    int stuck;
    traffic_on = 1'b0;
    stuck = 0;
    waited = 0;
    @(posedge core_clk);
    flush_backlog();
    while (!all_sent() || model[0].outstanding() != 0 || model[1].outstanding() != 0) begin
      @(posedge core_clk);
      flush_backlog();
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain: %0d and %0d lines never released", model[0].outstanding(), model[1].outstanding()));
        $display("  sched_alloc_ready %b sched_alloc_slot %h, allocations made %0d %0d", sched_alloc_ready, sched_alloc_slot, model[0].next_seq, model[1].next_seq);
        for (int c = 0; c < 8; c++)
          $display("  channel %0d: %0d commands waiting, dready %b cready %b, alloc queue %0d", c, cmd_queue[c].size(),
                   sched_tag_dready[c], sched_tag_cready[c], alloc_queue[c / 4].size());
        for (int h = 0; h < 2; h++)
          foreach (model[h].age_queue[i])
            if (!model[h].age_queue[i].released && stuck < 4) begin
              stuck++;
              $display("  half %0d slot %0d rid %0d data pin %0d check pin %0d", h, model[h].age_queue[i].slot,
                       model[h].age_queue[i].rid, model[h].age_queue[i].data_pin, model[h].age_queue[i].check_pin);
            end
        return;
      end
    end
    core_cycles(30);
  endtask

  // fields of a cleared log are not defined, only its valid bit
  task automatic expect_log(int half, string where);
    bit [31:0] value;
    apb_read(REG_ERR_LOG0 + 8 * half, value);
    if (model[half].err_log0[31] ? (value !== model[half].err_log0) : (value[31] !== 1'b0))
      fail($sformatf("%s ERR_LOG0[%0d] reads %h, expected %h", where, half, value, model[half].err_log0));
  endtask

  task automatic compare_registers(string where);
    for (int h = 0; h < 2; h++) begin
      expect_reg(REG_CE_CNT + 4 * h, model[h].ce_count, $sformatf("%s CE_CNT[%0d]", where, h));
      expect_reg(REG_UE_CNT + 4 * h, model[h].ue_count, $sformatf("%s UE_CNT[%0d]", where, h));
      expect_reg(REG_PROTO + 4 * h, {16'd0, model[h].proto_count}, $sformatf("%s PROTO_CNT[%0d]", where, h));
      expect_log(h, where);
      if (model[h].err_log0[31])
        expect_reg(REG_ERR_LOG1 + 8 * h, model[h].err_log1, $sformatf("%s ERR_LOG1[%0d]", where, h));
    end
    for (int c = 0; c < 8; c++)
      expect_reg(REG_DROP_CNT + 4 * c, drop_sent[c], $sformatf("%s DROP_CNT[%0d]", where, c));
    expect_reg(REG_STATUS, 32'h0000_00FF, $sformatf("%s STATUS", where));
  endtask

  task automatic expect_cleared(string where);
    for (int h = 0; h < 2; h++) begin
      expect_reg(REG_CE_CNT + 4 * h, 0, $sformatf("%s CE_CNT[%0d]", where, h));
      expect_reg(REG_UE_CNT + 4 * h, 0, $sformatf("%s UE_CNT[%0d]", where, h));
      expect_reg(REG_PROTO + 4 * h, 0, $sformatf("%s PROTO_CNT[%0d]", where, h));
      expect_log(h, where);
    end
    for (int c = 0; c < 8; c++) begin
      expect_reg(REG_DROP_CNT + 4 * c, 0, $sformatf("%s DROP_CNT[%0d]", where, c));
      expect_reg(REG_CHAN_CFG + 4 * c, 0, $sformatf("%s CHAN_CFG[%0d]", where, c));
    end
  endtask

  // traffic settings
  function automatic void set_round_trip(int low, int high, int jitter);
    void'($value$plusargs("trip_low=%d", low));
    void'($value$plusargs("trip_high=%d", high));
    trip_low = low;
    trip_high = high;
    trip_jitter = jitter;
    for (int c = 0; c < 8; c++)
      round_trip[c] = $urandom_range(low, high);
  endfunction

  // channels get round trips spread evenly over the range, in random order
  function automatic void spread_round_trip();
    int order [8];
    int pick;
    int swap;
    for (int c = 0; c < 8; c++)
      order[c] = c;
    for (int c = 7; c > 0; c--) begin
      pick = $urandom_range(0, c);
      swap = order[c];
      order[c] = order[pick];
      order[pick] = swap;
    end
    for (int c = 0; c < 8; c++)
      round_trip[c] = trip_low + ((trip_high - trip_low) * order[c] + 3) / 7;
  endfunction

  task automatic traffic_defaults();
    id_low = 0;
    id_high = 63;
    group_min = 8;
    check_before_pct = 0;
    check_other_pct = 0;
    gap_pct = 0;
    pair_pct = 0;
    ce_pct = 0;
    ue_pct = 0;
    check_error_pct = 0;
    set_round_trip(30, 42, 3);
    for (int c = 0; c < 8; c++) begin
      channel_on[c] = 1'b1;
      check_ahead[c] = $urandom_range(0, 1);
    end
    half_on[0] = 1'b1;
    half_on[1] = 1'b1;
    rready_mode = 0;
    order_check = 1'b1;
  endtask

  task automatic traffic_random();
    traffic_defaults();
    check_before_pct = 50;
    group_min = 1;
    check_other_pct = 30;
    gap_pct = 20;
    pair_pct = 20;
  endtask

  task automatic lanes_drifting(real amplitude);
    for (int lane = 0; lane < 16; lane++) begin
      lane_base[lane] = $urandom_range(0, 999) / 1000.0 * period;
      lane_amp[lane] = amplitude * period;
      lane_cycles[lane] = $urandom_range(2000, 8000);
    end
  endtask

  // STARTUP
  task automatic power_up();
    #(60.0 * period);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_open(400);
  endtask

  // WORKLOAD
  task automatic report_latency(int half);
    string line;
    int total;
    line = "";
    for (int n = 0; n <= 128; n++)
      if (lines_at[half][n] != 0)
        line = {line, $sformatf(" %0d:%0d/%0d", n, worst_at[half][n], lines_at[half][n])};
    $display("LATENCY axi%0d worst by lines ahead (ahead:worst/lines)%s", half, line);
    line = "";
    total = 0;
    for (int l = 0; l <= 64; l++)
      if (latency_hist[half][l] != 0) begin
        line = {line, $sformatf(" %0d:%0d", l, latency_hist[half][l])};
        total += latency_hist[half][l];
      end
    $display("LATENCY axi%0d histogram (cycles:lines, %0d lines, 64 and more in the last bin)%s", half, total, line);
    $display("LATENCY axi%0d worst latency less lines ahead, lines already oldest of their ID: %0d cycles from the pins", half, worst_excess[half]);
  endtask

  task automatic test_workload();
    int window;
    longint start_cycle;
    longint start_count [2];
    longint low_start [8];
    longint check_start [8];
    longint starve_start [8];
    longint burst_start [8];
    longint stall_start [2];
    longint figure;
    string line;
    lanes_drifting(0.45);
    power_up();
    traffic_defaults();
    spread_round_trip();
    set_offsets(1);
    start_traffic();
    core_cycles(720);

    // steady-state window
    window = 36 * 300;
    start_cycle = cycle;
    for (int h = 0; h < 2; h++)
      start_count[h] = port_count[h];
    for (int c = 0; c < 8; c++) begin
      low_start[c] = ready_low[c];
      check_start[c] = check_low[c];
      starve_start[c] = starved[c];
      burst_start[c] = bursts[c];
    end
    for (int h = 0; h < 2; h++)
      stall_start[h] = alloc_stall[h];
    latency_on = 1'b1;
    core_cycles(window);
    latency_on = 1'b0;
    for (int h = 0; h < 2; h++) begin
      figure = (1000 * (port_count[h] - start_count[h])) / (cycle - start_cycle);
      $display("FIGURE axi%0d_lines_per_kcycle %0d", h, figure);
      $display("WINDOW axi%0d %0d lines in %0d cycles", h, port_count[h] - start_count[h], cycle - start_cycle);
      if (figure < 888)
        fail($sformatf("axi%0d releases %0d lines per 1000 cycles, below 888", h, figure));
    end
    line = "";
    for (int c = 0; c < 8; c++)
      line = {line, $sformatf(" %0d", ready_low[c] - low_start[c])};
    $display("TAGREADY cycles with a tag waiting and its ready low, channels 0 to 7:%s", line);
    line = "";
    for (int c = 0; c < 8; c++)
      line = {line, $sformatf(" %0d/%0d/%0d", bursts[c] - burst_start[c], check_low[c] - check_start[c], starved[c] - starve_start[c])};
    $display("TAGREADY bursts sent / cycles held by the check reservation / cycles with no tag ready in the scheduler:%s", line);
    $display("ALLOC cycles with an allocation refused: %0d %0d", alloc_stall[0] - stall_start[0], alloc_stall[1] - stall_start[1]);
    $display("ALLOC longest from a group's first allocation to its last: %0d cycles, check wait %0d", longest_span, check_wait);
    line = "";
    for (int c = 0; c < 8; c++)
      line = {line, $sformatf(" %0d:%0d/%0d/%0d", round_trip[c], turnaround_worst[c],
                              (turnaround_count[c] > 0) ? turnaround_sum[c] / turnaround_count[c] : 0, turnaround_count[c])};
    $display("CHECKRES round trip : worst/mean check reservation turnaround / times it filled, channels 0 to 7:%s", line);
    report_latency(0);
    report_latency(1);
    drain(3000);
    compare_registers("workload");
  endtask

  // REORDERED RETURNS
  task automatic test_rate_reorder();
    longint start_cycle;
    longint start_count [2];
    longint stall_start [2];
    longint idle_start [8];
    longint dry_start [8];
    longint reads_start;
    longint partial_start;
    longint skipped_start;
    longint figure;
    int min_rate;
    bit filled;
    string line;
    if (!$value$plusargs("window=%d", reorder_window))
      reorder_window = 32;
    if (reorder_window < 1) begin
      fail($sformatf("bench: window %0d, it must be 1 or more", reorder_window));
      reorder_window = 1;
    end
    if ($value$plusargs("ahead=%d", read_queue) && read_queue < 1) begin
      fail($sformatf("bench: read queue of %0d lines, it must be 1 or more", read_queue));
      read_queue = 16;
    end
    next_channel[0] = 0;
    next_channel[1] = 4;
    lanes_drifting(0.45);
    power_up();
    traffic_defaults();
    read_latency = $urandom_range(30, 45);
    for (int c = 0; c < 8; c++)
      slot_phase[c] = $urandom_range(0, 7);
    set_offsets(1);
    start_traffic();
    core_cycles(1200);

    // steady-state window
    start_cycle = cycle;
    for (int h = 0; h < 2; h++) begin
      start_count[h] = port_count[h];
      stall_start[h] = alloc_stall[h];
    end
    for (int c = 0; c < 8; c++) begin
      idle_start[c] = idle_slots[c];
      dry_start[c] = dry_cycles[c];
      queue_peak[c] = queued_reads[c];
    end
    reads_start = check_reads;
    partial_start = partial_checks;
    skipped_start = skipped_picks;
    longest_wait = 0;
    core_cycles(8000);
    for (int h = 0; h < 2; h++) begin
      figure = (1000 * (port_count[h] - start_count[h])) / (cycle - start_cycle);
      $display("FIGURE axi%0d_reorder_lines_per_kcycle %0d", h, figure);
      $display("WINDOW axi%0d %0d lines in %0d cycles", h, port_count[h] - start_count[h], cycle - start_cycle);
      if ($value$plusargs("min_rate=%d", min_rate) && figure < min_rate)
        fail($sformatf("axi%0d releases %0d lines per 1000 cycles with reordering window %0d, below %0d", h, figure, reorder_window, min_rate));
    end
    $display("REORDER window %0d, read latency %0d cycles: allocation refused in %0d and %0d of %0d cycles; most later reads that passed one data read %0d",
             reorder_window, read_latency, alloc_stall[0] - stall_start[0], alloc_stall[1] - stall_start[1], cycle - start_cycle, most_passed);
    line = "";
    for (int c = 0; c < 8; c++)
      line = {line, $sformatf(" %0d", idle_slots[c] - idle_start[c])};
    $display("REORDER lane slots left empty, channels 0 to 7:%s", line);
    $display("REORDER %0d check reads, %0d of them for part of a group; %0d data reads sent next after being passed by %0d",
             check_reads, partial_checks, aged_picks, reorder_window / 2);
    if (reorder_window >= 4 && most_passed < reorder_window / 4)
      fail($sformatf("bench: no read was passed by %0d later reads with window %0d, the returns stayed in order", reorder_window / 4, reorder_window));

    // scheduler summary
    line = "one group planned at a time";
    if (read_queue > 0) begin
      line = $sformatf("read queues of %0d lines (fullest", read_queue);
      for (int c = 0; c < 8; c++)
        line = {line, $sformatf(" %0d", queue_peak[c])};
      line = {line, $sformatf(", %0d lines allocated past an older one)", skipped_picks - skipped_start)};
    end
    $display("SCHEDULER %s, check wait %0d cycles: %0d check reads, %0d of them for part of a group; %0d and %0d refused allocations; longest wait of a check tag %0d cycles from its group's first allocation",
             line, check_wait, check_reads - reads_start, partial_checks - partial_start, alloc_stall[0] - stall_start[0],
             alloc_stall[1] - stall_start[1], longest_wait);
    if (check_reads == reads_start)
      fail("bench: no check read was sent in the measured cycles");

    // full load
    if (read_queue > 0) begin
      filled = (alloc_stall[0] != stall_start[0]) || (alloc_stall[1] != stall_start[1]);
      for (int c = 0; c < 8; c++) begin
        if (dry_cycles[c] != dry_start[c])
          fail($sformatf("bench: channel %0d had room in its read queue and no line waiting in %0d cycles", c, dry_cycles[c] - dry_start[c]));
        if (queue_peak[c] >= read_queue)
          filled = 1;
      end
      if (!filled)
        fail("bench: neither a read queue nor a slot queue filled, the load was not full");
    end
    drain(3000);
    compare_registers("rate_reorder");
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    lanes_drifting(0.45);
    power_up();
    traffic_random();
    ce_pct = 5;
    ue_pct = 2;
    check_error_pct = 3;
    set_round_trip(10, 56, 8);
    if ($value$plusargs("ids=%d", id_high))
      id_high = id_high - 1;
    set_offsets(1);
    check_offsets();
    start_traffic();
    core_cycles(3000);
    drain(4000);
    compare_registers("random");
    $display("INFO random: %0d and %0d lines released, %0d slot wraps on half 0", model[0].release_count, model[1].release_count, model[0].release_count / 128);
  endtask

  // BACKPRESSURE
  // With rready low for up to 250 cycles the slot queues stay full, and this scheduler's check tags
  // wait for their whole group, so the check wait is not held here.
  task automatic test_backpressure();
    span_limit = 0;
    lanes_drifting(0.45);
    power_up();
    traffic_defaults();
    ce_pct = 3;
    set_offsets(1);
    start_traffic();
    rready_mode = 1;
    core_cycles(3000);
    rready_mode = 3;
    core_cycles(500);
    rready_mode = 0;
    $display("INFO backpressure: allocations refused in %0d and %0d cycles", alloc_stall[0], alloc_stall[1]);
    $display("INFO backpressure: longest from a group's first allocation to its last %0d cycles, check wait %0d", longest_span, check_wait);
    if (alloc_stall[0] == 0 || alloc_stall[1] == 0)
      fail("bench: the queues never filled");
    drain(4000);
    compare_registers("backpressure");
  endtask

  // PHASE SWEEP
  task automatic test_phase();
    for (int lane = 0; lane < 16; lane++) begin
      lane_base[lane] = (0.5 + 0.06 * (lane % 4)) * period;
      lane_amp[lane] = 0.95 * period;
      lane_cycles[lane] = 8000 + 400 * lane;
    end
    power_up();
    traffic_defaults();
    set_offsets(1);
    start_traffic();
    core_cycles(4200);
    drain(3000);
    compare_registers("phase sweep");
  endtask

  // DIRECTED CASES
  function automatic void queue_lines(int half, int count, int rid, int channel, ref rob_line lines [$]);
    rob_line line;
    repeat (count) begin
      line = make_line(half, (rid < 0) ? lines.size() % 64 : rid, channel);
      line.data_channel = -1;
      lines.push_back(line);
      alloc_queue[half].push_back(line);
    end
  endfunction

  function automatic rob_line queued_line(int half, int rid);
    rob_line line;
    line = make_line(half, rid, -1);
    line.data_channel = -1;
    alloc_queue[half].push_back(line);
    return line;
  endfunction

  task automatic wait_allocated(rob_line lines [$]);
    int waited;
    waited = 0;
    while (lines[lines.size() - 1].slot < 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 500) begin
        fail("directed lines never allocated");
        return;
      end
    end
  endtask

  task automatic wait_released(rob_line lines [$], int limit);
    int waited;
    bit all;
    waited = 0;
    do begin
      @(posedge core_clk);
      all = 1;
      foreach (lines[i])
        if (!lines[i].released)
          all = 0;
      waited++;
      if (waited > limit) begin
        fail("directed lines not released");
        return;
      end
    end while (!all);
  endtask

  // R1: check bursts trail their lines on two channels with the same last beat
  task automatic case_trailing_checks();
    rob_line lines [$];
    rob_line group0 [$];
    rob_line group1 [$];
    rob_cmd cmd;
    longint start;
    int worst;
    queue_lines(0, 16, -1, -1, lines);
    wait_allocated(lines);
    @(posedge core_clk);
    for (int i = 0; i < 8; i++) begin
      group0.push_back(lines[i]);
      group1.push_back(lines[8 + i]);
      cmd_queue[0].push_back(data_cmd(lines[i]));
      cmd_queue[1].push_back(data_cmd(lines[8 + i]));
    end
    core_cycles(60);
    @(posedge core_clk);
    start = cycle + 40;
    cmd = check_cmd(group0);
    cmd.fixed_start = start;
    cmd_queue[0].push_back(cmd);
    cmd = check_cmd(group1);
    cmd.fixed_start = start;
    cmd_queue[1].push_back(cmd);
    latency_on = 1'b1;
    wait_released(lines, 400);
    latency_on = 1'b0;
    worst = 0;
    foreach (lines[i]) begin
      $display("R1 line slot %0d latency %0d with %0d ahead", lines[i].slot, lines[i].release_cycle - lines[i].later_half(), lines[i].ahead);
      if (lines[i].release_cycle - lines[i].later_half() - lines[i].ahead > worst)
        worst = lines[i].release_cycle - lines[i].later_half() - lines[i].ahead;
    end
    $display("R1 worst pin latency less lines ahead: %0d", worst);
  endtask

  // 64 check words within 8 cycles, all lines of one ID, the oldest word last
  task automatic case_check_flood();
    rob_line lines [$];
    rob_cmd cmd;
    longint start;
    int next;
    queue_lines(1, 64, 21, -1, lines);
    wait_allocated(lines);
    @(posedge core_clk);
    for (int i = 0; i < 64; i++)
      cmd_queue[4 + i % 4].push_back(data_cmd(lines[i]));
    core_cycles(120);
    @(posedge core_clk);
    start = cycle + 40;

    // two interleaved bursts a channel, the oldest line in word 7 of the second burst of channel 4
    next = 1;
    for (int k = 0; k < 8; k++) begin
      cmd = new();
      cmd.check = 1;
      cmd.mask = 8'hFF;
      for (int j = 0; j < 8; j++)
        if (k == 4 && j == 7)
          cmd.line[j] = lines[0];
        else
          cmd.line[j] = lines[next++];
      cmd.fixed_start = start + ((k < 4) ? 0 : 2);
      cmd_queue[4 + k % 4].push_back(cmd);
    end
    latency_on = 1'b1;
    wait_released(lines, 600);
    latency_on = 1'b0;
    $display("FLOOD oldest line: latency %0d from its check word at cycle %0d; last line: latency %0d with %0d lines ahead",
             lines[0].release_cycle - lines[0].later_half(), lines[0].check_pin,
             lines[63].release_cycle - lines[63].later_half(), lines[63].ahead);
    foreach (lines[i])
      if (i > 0 && lines[i].release_cycle <= lines[i - 1].release_cycle)
        fail("flood lines of one ID out of order");
  endtask

  // R2: allocation of an ID in the cycle its only line is picked
  task automatic send_alone(rob_line line, int channel);
    rob_line one [$];
    one.push_back(line);
    @(posedge core_clk);
    cmd_queue[channel].push_back(data_cmd(line));
    cmd_queue[channel].push_back(check_cmd(one));
    while (line.check_pin < 0 || line.data_pin < 0)
      @(posedge core_clk);
  endtask

  // The pick is five cycles ahead of the R beat, so allocations are aimed at R beat offsets
  // from -8 to +1. The delay from the pins depends on the channel's phase slot, so it is learnt
  // for each value of the later half's cycle modulo 4.
  task automatic case_retire_alloc();
    rob_line first [$];
    rob_line second [$];
    int delay [4];
    bit covered [10];
    int aim;
    int offset;
    int phase;
    int tries;
    bit done;
    for (int p = 0; p < 4; p++)
      delay[p] = -1;
    for (int i = 0; i < 10; i++)
      covered[i] = 0;
    tries = 0;
    do begin
      first.delete();
      second.delete();
      core_cycles(20);
      queue_lines(0, 1, 9, -1, first);
      wait_allocated(first);
      send_alone(first[0], 2);
      phase = first[0].later_half() % 4;
      aim = 0;
      while (aim < 9 && covered[aim])
        aim++;
      if (delay[phase] >= 0) begin
        while (cycle + 1 < first[0].later_half() + delay[phase] + aim - 8)
          @(posedge core_clk);
        queue_lines(0, 1, 9, -1, second);
        wait_allocated(second);
        send_alone(second[0], 3);
      end
      wait_released(first, 300);
      delay[phase] = first[0].release_cycle - first[0].later_half();
      if (second.size() > 0) begin
        wait_released(second, 300);
        offset = second[0].alloc_cycle - first[0].release_cycle;
        if (first[0].release_cycle >= second[0].release_cycle)
          fail("retire allocation: lines of one ID out of order");
        if (offset >= -8 && offset <= 1)
          covered[offset + 8] = 1;
        $display("R2 allocation %0d cycles from the R beat of the only other line of its ID: released in order", offset);
      end
      done = 1;
      for (int i = 0; i < 10; i++)
        if (!covered[i])
          done = 0;
      tries++;
    end while (!done && tries < 60);
    if (!done)
      fail("bench: the retire sweep did not reach every allocation offset from -8 to +1");
  endtask

  // Four check bursts on each of channels 0 to 2 at once fill their reservations. With the
  // drain shared round robin, the three readies come back within a few cycles of each other.
  task automatic case_drain_share();
    rob_line lines [$];
    rob_line group [$];
    rob_cmd cmd;
    longint start;
    longint rise [3];
    longint first;
    longint last;
    int waited;
    queue_lines(0, 96, -1, -1, lines);
    wait_allocated(lines);
    @(posedge core_clk);
    foreach (lines[i])
      cmd_queue[i % 4].push_back(data_cmd(lines[i]));
    core_cycles(170);

    @(posedge core_clk);
    start = cycle + 40;
    for (int c = 0; c < 3; c++)
      for (int b = 0; b < 4; b++) begin
        group.delete();
        for (int j = 0; j < 8; j++)
          group.push_back(lines[32 * c + 8 * b + j]);
        cmd = check_cmd(group);
        cmd.fixed_start = start + ((b < 2) ? 2 * b : 2 * b + 4);
        cmd_queue[c].push_back(cmd);
      end
    while (cmd_queue[0].size() + cmd_queue[1].size() + cmd_queue[2].size() != 0)
      @(posedge core_clk);
    core_cycles(3);
    @(negedge core_clk);
    for (int c = 0; c < 3; c++) begin
      rise[c] = -1;
      if (sched_tag_cready[c] !== 1'b0)
        fail($sformatf("bench: check reservation of channel %0d did not fill", c));
    end

    // readies back
    waited = 0;
    while ((rise[0] < 0 || rise[1] < 0 || rise[2] < 0) && waited < 300) begin
      @(negedge core_clk);
      waited++;
      for (int c = 0; c < 3; c++)
        if (rise[c] < 0 && sched_tag_cready[c] === 1'b1)
          rise[c] = cycle;
    end
    first = rise[0];
    last = rise[0];
    for (int c = 1; c < 3; c++) begin
      if (rise[c] < first)
        first = rise[c];
      if (rise[c] > last)
        last = rise[c];
    end
    $display("DRAIN check readies of channels 0 to 2 back %0d %0d %0d cycles after the first word reached the pins",
             rise[0] - start, rise[1] - start, rise[2] - start);
    if (first < 0)
      fail("check ready of a channel in half 0 never came back");
    else if (last - first > 12)
      fail($sformatf("check drain of half 0 not shared: readies of channels 0 to 2 back %0d cycles apart", last - first));
    wait_released(lines, 600);
  endtask

  // A stray second check word of a slot written in the cycle in which the slot's first word is
  // freed must still answer the lookups of the slot's next line. Eight lines at the head of a full
  // queue on half 0 have their words in a row of channel 0's buffer, which drains one word every
  // four cycles behind three busy channels. Each gets a stray word, equal to the check word of the
  // slot's next line, in bursts spaced so that the eight writes fall at eight consecutive offsets
  // from the frees.
  task automatic case_word_at_free(int stray_lead);
    rob_line heads [$];
    rob_line fill [$];
    rob_line next [$];
    rob_line every [$];
    rob_cmd cmd;
    longint start;
    int saved_trip [8];
    int taken;
    int word;

    // Pad channel 0's buffer so that the fifth head's word lands in entry 28, whose flag the
    // partition's draw mutates. With the lane phases of this run, that head's stray word is the
    // one written in the cycle of the free.
    taken = (44 - check_words[0] % 32) % 32;
    if (taken > 0) begin
      queue_lines(0, taken, -1, -1, fill);
      wait_allocated(fill);
      @(posedge core_clk);
      for (int b = 0; b < taken; b += 8) begin
        every = fill[b : (b + 7 < taken) ? b + 7 : taken - 1];
        cmd_queue[0].push_back(check_cmd(every));
      end
      foreach (fill[i])
        cmd_queue[1 + i % 3].push_back(data_cmd(fill[i]));
      wait_released(fill, 600);
      fill.delete();
    end

    for (int i = 0; i < 8; i++)
      heads.push_back(queued_line(0, i));
    for (int i = 0; i < 120; i++)
      fill.push_back(queued_line(0, 8 + i % 56));
    wait_allocated(fill);
    for (int i = 0; i < 8; i++)
      next.push_back(queued_line(0, i));
    @(posedge core_clk);
    foreach (heads[i])
      cmd_queue[1 + i % 3].push_back(data_cmd(heads[i]));
    while (cmd_queue[1].size() + cmd_queue[2].size() + cmd_queue[3].size() != 0)
      @(posedge core_clk);
    core_cycles(40);
    while (cycle % 4 != 0)
      @(posedge core_clk);
    start = cycle + 40;
    for (int c = 0; c < 4; c++)
      while (start < last_start[c] + 8)
        start += 4;

    // channel 0 buffer: twelve fillers, the eight heads, four fillers
    taken = 0;
    for (int b = 0; b < 3; b++) begin
      cmd = new();
      cmd.check = 1;
      cmd.mask = 8'hFF;
      for (int j = 0; j < 8; j++)
        if (8 * b + j >= 12 && 8 * b + j < 20)
          cmd.line[j] = heads[8 * b + j - 12];
        else
          cmd.line[j] = fill[taken++];
      cmd.fixed_start = start + 8 * (b / 2) + 2 * (b % 2);
      cmd_queue[0].push_back(cmd);
    end

    // stray words, one a burst, at beats 0 to 3 of bursts in consecutive phase slots
    for (int i = 0; i < 8; i++) begin
      word = 2 * (i % 4);
      cmd = new();
      cmd.check = 1;
      cmd.mask = 8'h01 << word;
      cmd.line[word] = heads[i];
      cmd.override[word] = 1;
      cmd.word[word] = next[i].pin_check();
      cmd.fixed_start = start + stray_lead + 8 * (i / 2) + 2 * (i % 2) + 4 * (i / 4);
      cmd_queue[0].push_back(cmd);
    end

    // the other channels keep the drain busy
    for (int c = 1; c < 4; c++)
      for (int b = 0; b < 4; b++) begin
        cmd = new();
        cmd.check = 1;
        cmd.mask = 8'hFF;
        for (int j = 0; j < 8; j++)
          cmd.line[j] = fill[taken++];
        cmd.fixed_start = start + 8 * (b / 2) + 2 * (b % 2);
        cmd_queue[c].push_back(cmd);
      end

    // next lines of the head slots
    saved_trip = round_trip;
    for (int c = 0; c < 4; c++)
      round_trip[c] = 4;
    foreach (next[i]) begin
      every.delete();
      every.push_back(next[i]);
      wait_allocated(every);
      $display("INFO word at free: slot %0d given out again in cycle %0d", next[i].slot, next[i].alloc_cycle);
      cmd_queue[0].push_back(check_cmd(every));
      cmd_queue[1 + i % 3].push_back(data_cmd(next[i]));
    end
    wait_released(next, 400);
    round_trip = saved_trip;
    while (taken < fill.size()) begin
      every.delete();
      while (taken < fill.size() && every.size() < 8)
        every.push_back(fill[taken++]);
      cmd_queue[0].push_back(check_cmd(every));
    end
    foreach (fill[i])
      cmd_queue[i % 4].push_back(data_cmd(fill[i]));
    every = {heads, fill, next};
    wait_released(every, 2000);
  endtask

  task automatic test_directed();
    for (int lane = 0; lane < 16; lane++) begin
      lane_base[lane] = $urandom_range(0, 999) / 1000.0 * period;
      lane_amp[lane] = 0.0;
      lane_cycles[lane] = 0.0;
    end
    power_up();
    traffic_defaults();
    traffic_on = 1'b0;

    // offsets 2, 3 and 7 with interleaved bank-group bursts
    for (int c = 0; c < 8; c++) begin
      lane_offset[2 * c] = (c % 3 == 0) ? 2 : (c % 3 == 1) ? 3 : 7;
      lane_offset[2 * c + 1] = (c % 3 == 0) ? 7 : (c % 3 == 1) ? 2 : 3;
    end
    set_offsets(0);
    check_offsets();
    pair_pct = 50;
    start_traffic();
    core_cycles(1000);
    drain(3000);
    pair_pct = 0;
    compare_registers("bank-group offsets");

    traffic_on = 1'b0;
    @(posedge core_clk);
    for (int c = 0; c < 8; c++)
      next_cmd[c] = cycle;
    case_trailing_checks();
    case_check_flood();
    case_retire_alloc();
    case_drain_share();
    case_word_at_free(48);
    drain(2000);
    compare_registers("directed");

    // The pad word moves the later word of the odd slot on by nine entries a round, so 32
    // rounds put it in every entry of every check buffer.
    for (int round = 0; round < 32; round++)
      case_slot_neighbours(10, 1, 1);
    compare_registers("two check words above a freed even slot");
  endtask

  // ERRORS
  task automatic test_errors();
    rob_line lines [$];
    rob_line one [$];
    rob_cmd cmd;
    bit [31:0] value;
    longint count_start;
    longint count_end;
    longint count_final;
    bit [31:0] written;
    lanes_drifting(0.3);
    power_up();
    traffic_defaults();
    expect_reg(REG_ID, 32'h524F4201, "ID");
    expect_reg(12'h008, 0, "unlisted address");
    apb_write(12'h008, 32'hFFFFFFFF);
    expect_reg(12'h008, 0, "unlisted address after a write");
    expect_reg(REG_STATUS, 32'h0000_00FF, "STATUS after power-up");
    set_offsets(1);

    // single errors in data and check bytes, double errors
    ce_pct = 12;
    ue_pct = 6;
    check_error_pct = 8;
    start_traffic();
    core_cycles(1000);
    drain(3000);
    compare_registers("errors");
    $display("INFO errors: CE %0d %0d, UE %0d %0d", model[0].ce_count, model[1].ce_count, model[0].ue_count, model[1].ue_count);
    if (model[0].ue_count == 0 || model[0].ce_count == 0)
      fail("bench: no errors were injected");

    // clear the log and catch the next error
    apb_write(REG_ERR_LOG0, 32'h8000_0000);
    model[0].clear_log();
    expect_log(0, "after clear");
    expect_log(1, "untouched by the clear of half 0");
    apb_write(REG_ERR_LOG0 + 8, 32'h7FFF_FFFF);
    expect_log(1, "after a write of 0 to valid");
    apb_write(REG_ERR_LOG0 + 8, 32'h8000_0000);
    model[1].clear_log();
    start_traffic();
    core_cycles(400);
    drain(3000);
    compare_registers("log after clear");

    // counter written in mid-traffic
    ue_pct = 0;
    ce_pct = 40;
    check_error_pct = 0;
    start_traffic();
    core_cycles(300);
    written = 32'h0001_0000;
    @(posedge core_clk);
    count_start = model[0].ce_count;
    apb_write(REG_CE_CNT, written);
    core_cycles(8);
    count_end = model[0].ce_count;
    core_cycles(300);
    drain(3000);
    count_final = model[0].ce_count;
    apb_read(REG_CE_CNT, value);
    if (value < written + (count_final - count_end) || value > written + (count_final - count_start))
      fail($sformatf("CE_CNT[0] written in mid-traffic reads %0d, expected %0d to %0d", value,
                     written + (count_final - count_end), written + (count_final - count_start)));
    else
      $display("INFO CE_CNT[0] written %0d in mid-traffic, now %0d", written, value);
    model[0].ce_count = value;

    // a poisoned line as the first error after a clear, on both halves
    apb_write(REG_ERR_LOG0, 32'h8000_0000);
    apb_write(REG_ERR_LOG0 + 8, 32'h8000_0000);
    model[0].clear_log();
    model[1].clear_log();
    ue_pct = 100;
    ce_pct = 0;
    start_traffic();
    core_cycles(40);
    drain(3000);
    compare_registers("poisoned line logged after a clear");

    // saturation
    apb_write(REG_UE_CNT + 4, 32'hFFFF_FFFE);
    model[1].ue_count = 32'hFFFF_FFFE;
    ue_pct = 100;
    ce_pct = 0;
    half_on[0] = 1'b0;
    start_traffic();
    core_cycles(200);
    drain(3000);
    half_on[0] = 1'b1;
    compare_registers("saturation");
    ue_pct = 0;

    // a burst with no tag, then normal traffic on the channel
    @(posedge core_clk);
    cmd = new();
    cmd.no_tag = 1;
    cmd_queue[6].push_back(cmd);
    core_cycles(100);
    expect_reg(REG_DROP_CNT + 24, 1, "DROP_CNT[6] after a burst with no tag");
    start_traffic();
    core_cycles(300);
    drain(3000);
    compare_registers("after drop");

    // duplicate check words, sent before the data, counted up to saturation; the copy
    // carries the same words, since the specification leaves free which of two
    // different words a line is checked against
    apb_write(REG_PROTO, 32'h0000_FFFD);
    model[0].proto_count = 16'hFFFD;
    queue_lines(0, 4, -1, -1, lines);
    wait_allocated(lines);
    @(posedge core_clk);
    cmd_queue[1].push_back(check_cmd(lines));
    core_cycles(80);
    @(posedge core_clk);
    cmd = check_cmd(lines);
    for (int j = 0; j < 8; j++)
      if (cmd.mask[j]) begin
        cmd.override[j] = 1;
        cmd.word[j] = cmd.line[j].pin_check();
      end
    cmd_queue[2].push_back(cmd);
    core_cycles(80);
    @(posedge core_clk);
    foreach (lines[i])
      cmd_queue[i % 4].push_back(data_cmd(lines[i]));
    wait_released(lines, 400);
    core_cycles(20);
    compare_registers("duplicate check words");

    // check word and data line for slots that are not allocated
    apb_write(REG_PROTO, 0);
    model[0].proto_count = 0;
    @(posedge core_clk);
    cmd = new();
    cmd.check = 1;
    cmd.mask = 8'h01;
    one.push_back(make_line(0, 0, 0));
    one.push_back(make_line(0, 0, 0));
    one[0].slot = (model[0].expect_slot + 60) % 128;
    one[1].slot = (model[0].expect_slot + 61) % 128;
    one[0].released = 1;
    one[1].released = 1;
    cmd.line[0] = one[0];
    cmd_queue[3].push_back(cmd);
    cmd_queue[2].push_back(data_cmd(one[1]));
    model[0].proto_count++;
    core_cycles(80);
    compare_registers("check and data for free slots");
    start_traffic();
    core_cycles(400);
    drain(3000);
    compare_registers("traffic over the stray slots");

    // two different check words for a slot, the line picked at times around their drains
    traffic_on = 1'b0;
    @(posedge core_clk);
    for (int c = 0; c < 8; c++)
      next_cmd[c] = cycle;
    for (int skew = -24; skew <= 12; skew += 4) begin
      case_two_words(1, skew, 0);
      case_two_words(1, skew, 1);
    end
    case_two_words(5, -8, 0);
    case_two_words(6, 0, 1);
    core_cycles(20);
    $display("INFO two check words for a slot: %0d and %0d lines checked against the later word", model[0].other_count, model[1].other_count);
    compare_registers("two check words for a slot");
    case_buffer_positions();
    compare_registers("two check words in every check buffer position");
    for (int skew = 2; skew <= 22; skew += 4)
      case_slot_neighbours(skew);
    compare_registers("two check words beside a freed odd slot");
  endtask

  // Freeing a word passes its slot's first-word flag on to the slot's next word. Each partition
  // frees a word of an odd slot while the even slot below it has two words in the buffer, and the
  // even slot's line is looked up at times swept over the frees by its data's delay. With
  // freed_even the roles swap: the even slot's word is freed while the odd slot above has two.
  // A pad word of one more line goes ahead of the burst, which moves the pair's later word to
  // another buffer entry in each round.
  task automatic case_slot_neighbours(int data_skew, bit freed_even = 0, bit pad = 0);
    rob_line pairs [8][$];
    rob_line others [8][$];
    rob_line fillers [8][$];
    rob_line lines [$];
    rob_line spare [$];
    rob_cmd cmd;
    longint start;
    int next_slot;
    int freed;
    int looked_up;
    freed = freed_even ? 0 : 1;
    looked_up = freed_even ? 1 : 0;
    for (int c = 0; c < 8; c++) begin
      pairs[c].delete();
      others[c].delete();
      fillers[c].delete();
    end

    // an even slot and the odd one above it for each channel, allocated in a row
    for (int h = 0; h < 2; h++) begin
      next_slot = (model[h].expect_slot < 0) ? 0 : model[h].expect_slot;
      if (next_slot % 2 != 0)
        queue_lines(h, 1, 63, -1, spare);
      for (int c = 4 * h; c < 4 * h + 4; c++)
        for (int n = 0; n < 2; n++)
          pairs[c].push_back(queued_line(h, 7 * (c % 4) + n));
      for (int c = 4 * h; c < 4 * h + 4; c++)
        for (int n = 0; n < 5; n++)
          others[c].push_back(queued_line(h, 7 * (c % 4) + 2 + n));
      if (pad)
        for (int c = 4 * h; c < 4 * h + 4; c++)
          fillers[c].push_back(queued_line(h, 28 + c % 4));
    end
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < pairs[c].size(); i++)
        lines.push_back(pairs[c][i]);
      for (int i = 0; i < others[c].size(); i++)
        lines.push_back(others[c][i]);
      for (int i = 0; i < fillers[c].size(); i++)
        lines.push_back(fillers[c][i]);
    end
    wait_allocated(lines);
    foreach (spare[i])
      send_alone(spare[i], 3);
    for (int c = 0; c < 8; c++)
      if (pairs[c][0].slot % 2 != 0 || pairs[c][1].slot != pairs[c][0].slot + 1)
        fail($sformatf("bench: slots %0d and %0d of channel %0d are not an even slot and the one above", pairs[c][0].slot, pairs[c][1].slot, c));

    // words: two others, the freed slot, three others, then both words of the looked-up slot
    @(posedge core_clk);
    start = cycle + 100;
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < fillers[c].size(); i++)
        cmd_queue[c].push_back(data_cmd(fillers[c][i]));
      if (fillers[c].size() > 0)
        cmd_queue[c].push_back(check_cmd(fillers[c]));
      cmd_queue[c].push_back(data_cmd(pairs[c][freed]));
      for (int i = 0; i < others[c].size(); i++)
        cmd_queue[c].push_back(data_cmd(others[c][i]));
      cmd = new();
      cmd.check = 1;
      cmd.mask = 8'hFF;
      cmd.line[0] = others[c][0];
      cmd.line[1] = others[c][1];
      cmd.line[2] = pairs[c][freed];
      cmd.line[3] = others[c][2];
      cmd.line[4] = others[c][3];
      cmd.line[5] = others[c][4];
      cmd.line[6] = pairs[c][looked_up];
      cmd.line[7] = pairs[c][looked_up];
      cmd.override[7] = 1;
      cmd.word[7] = other_check(pairs[c][looked_up].pin_check());
      cmd.fixed_start = start;
      cmd_queue[c].push_back(cmd);
      cmd = data_cmd(pairs[c][looked_up]);
      cmd.fixed_start = start + data_skew;
      cmd_queue[c].push_back(cmd);
    end
    wait_released(lines, 600);
  endtask

  // A slot's first-word flag is kept for each buffer entry, so the pairs of words for one slot are
  // stepped through all 32 entries of every partition, the later word coming on either write port.
  // Seven words of other lines go ahead of each pair burst, which keeps the older word in the
  // buffer until the line has been looked up.
  task automatic case_buffer_positions();
    rob_line pairs [8][$];
    rob_line others [8][$];
    rob_line lines [$];
    rob_cmd cmd;
    int older [4];
    int newer [4];
    older = '{0, 1, 4, 5};
    newer = '{3, 2, 7, 6};
    for (int round = 0; round < 32; round++) begin
      lines.delete();
      for (int c = 0; c < 8; c++) begin
        pairs[c].delete();
        others[c].delete();
      end

      // the pair lines are allocated first, so that the pick takes them as soon as they are eligible
      for (int c = 0; c < 8; c++)
        for (int n = 0; n < 4; n++)
          pairs[c].push_back(queued_line(c / 4, 11 * (c % 4) + n));
      for (int c = 0; c < 8; c++)
        for (int n = 0; n < 7; n++)
          others[c].push_back(queued_line(c / 4, 11 * (c % 4) + 4 + n));
      for (int c = 0; c < 8; c++) begin
        for (int i = 0; i < pairs[c].size(); i++)
          lines.push_back(pairs[c][i]);
        for (int i = 0; i < others[c].size(); i++)
          lines.push_back(others[c][i]);
      end
      wait_allocated(lines);

      @(posedge core_clk);
      for (int c = 0; c < 8; c++) begin
        for (int i = 0; i < pairs[c].size(); i++)
          cmd_queue[c].push_back(data_cmd(pairs[c][i]));
        for (int i = 0; i < others[c].size(); i++)
          cmd_queue[c].push_back(data_cmd(others[c][i]));
        cmd_queue[c].push_back(check_cmd(others[c]));
        cmd = new();
        cmd.check = 1;
        cmd.mask = 8'hFF;
        for (int n = 0; n < 4; n++) begin
          cmd.line[older[n]] = pairs[c][n];
          cmd.line[newer[n]] = pairs[c][n];
          cmd.override[newer[n]] = 1;
          cmd.word[newer[n]] = other_check(pairs[c][n].pin_check());
        end
        cmd_queue[c].push_back(cmd);
      end
      wait_released(lines, 800);
    end
    $display("INFO pairs of check words in every buffer position: %0d and %0d lines checked against the later word",
             model[0].other_count, model[1].other_count);
  endtask

  // A second check word whose OR with the first flips one data bit: a weight-3 column where
  // the byte of the first word is 0, and one bit where it is 1.
  function automatic word_t other_check(word_t first);
    bit [7:0] byte_value;
    bit [7:0] change;
    for (int w = 0; w < 8; w++) begin
      byte_value = first[8*w +: 8];
      if ($countones(byte_value) == 0 || $countones(byte_value) > 5)
        continue;
      for (int i = 0; i < 56; i++)
        if ((rob_code::column[i] & byte_value) == 8'h00) begin
          change = rob_code::column[i] | (byte_value & (~byte_value + 8'h01));
          first[8*w +: 8] = byte_value ^ change;
          return first;
        end
    end
    return first ^ 64'h3;
  endfunction

  // Four lines, each named twice by one check burst with two different words, the later word on
  // lane 1 for three of them. Their data arrives data_skew cycles from the check burst, and a full
  // burst ahead on the channel keeps the words waiting for the drain when backlog is set.
  task automatic case_two_words(int channel, int data_skew, bit backlog);
    rob_line lines [$];
    rob_line ahead [$];
    rob_cmd cmd;
    longint start;
    int half;
    int first_word [4];
    int second_word [4];
    int data_channel;
    half = channel / 4;
    first_word = '{0, 2, 4, 1};
    second_word = '{3, 5, 7, 6};
    queue_lines(half, 4, -1, -1, lines);
    if (backlog)
      queue_lines(half, 8, -1, -1, ahead);
    wait_allocated(backlog ? ahead : lines);
    @(posedge core_clk);
    start = cycle + 40;
    if (backlog) begin
      cmd = check_cmd(ahead);
      cmd.fixed_start = start - 2;
      cmd_queue[channel].push_back(cmd);
    end
    cmd = new();
    cmd.check = 1;
    cmd.mask = 8'hFF;
    cmd.fixed_start = start;
    for (int n = 0; n < 4; n++) begin
      cmd.line[first_word[n]] = lines[n];
      cmd.line[second_word[n]] = lines[n];
      cmd.override[second_word[n]] = 1;
      cmd.word[second_word[n]] = other_check(lines[n].pin_check());
    end
    cmd_queue[channel].push_back(cmd);

    // data on the other channels of the half
    for (int n = 0; n < 4; n++) begin
      data_channel = 4 * half + (channel + 1 + n % 3) % 4;
      cmd = data_cmd(lines[n]);
      cmd.fixed_start = start + data_skew + ((n == 3) ? 2 : 0);
      cmd_queue[data_channel].push_back(cmd);
    end
    for (int n = 0; n < ahead.size(); n++)
      cmd_queue[4 * half + (channel + 1 + n % 3) % 4].push_back(data_cmd(ahead[n]));
    wait_released(lines, 400);
    if (backlog)
      wait_released(ahead, 400);
  endtask

  // CORE RESET
  task automatic quiet_channel(int channel);
    channel_on[channel] = 1'b0;
    core_cycles(120);
  endtask

  task automatic after_core_reset(string where, bit probe_access, bit full = 1);
    bit [31:0] value;
    bit slverr;
    bit done;
    traffic_on = 1'b0;
    wait (core_rst_n === 1'b1);
    if (probe_access) begin
      @(negedge core_clk);
      tag_probe = 1'b1;
      fork
        begin
          core_cycles(3);
          @(negedge core_clk);
          tag_probe = 1'b0;
        end
        begin
          apb_access(1'b1, REG_DROP_CNT + 28, 32'h55, value, slverr, done);
          apb_access(1'b0, REG_DROP_CNT + 28, 0, value, slverr, done);
          if (done && !slverr && value !== 32'h55 && value !== 0)
            fail($sformatf("%s: APB access right after core reset read %h", where, value));
          apb_write(REG_DROP_CNT + 28, 0);
        end
      join
    end
    wait_open(400);
    flush_backlog();
    if (full) begin
      expect_cleared(where);
      expect_reg(REG_STATUS, 32'h0000_00FF, {where, " STATUS"});
    end else begin
      expect_reg(REG_DROP_CNT + 28, 0, {where, " DROP_CNT[7]"});
      expect_reg(REG_CE_CNT, 0, {where, " CE_CNT[0]"});
      expect_reg(REG_CHAN_CFG, 0, {where, " CHAN_CFG[0]"});
    end
  endtask

  task automatic test_reset_core();
    rob_cmd cmd;
    bit [31:0] value;
    bit slverr;
    bit done;
    lanes_drifting(0.3);
    power_up();
    traffic_random();
    set_round_trip(30, 45, 4);
    set_offsets(1);
    start_traffic();
    core_cycles(400);

    // core reset with lane 11 stopped, restarted 50 cycles after the reset
    quiet_channel(5);
    stop_lane(11);
    core_cycles(150);
    fork
      core_reset(48);
      begin
        core_cycles(10);
        alloc_queue[0].push_back(make_line(0, 1, 0));
      end
    join
    fork
      after_core_reset("reset with a stopped lane clock", 1);
      begin
        core_cycles(50);
        @(posedge core_clk);
        lane_restart[11] = cycle;
        lane_stopped[11] = 1'b0;
      end
    join
    if (!open_seen[5])
      fail("channel 5 did not reopen after its lane clock restarted");
    channel_on[5] = 1'b1;
    set_offsets(1);
    start_traffic();
    core_cycles(400);

    // core reset in mid-traffic with lane 4 stopped under traffic, restarted 200 cycles after the reset
    stop_lane(4);
    core_cycles(40);
    core_reset(48);
    fork
      after_core_reset("mid-traffic reset with an idle lane clock", 0);
      begin
        core_cycles(200);
        @(posedge core_clk);
        lane_restart[4] = cycle;
        lane_stopped[4] = 1'b0;
      end
    join
    set_offsets(1);
    start_traffic();
    core_cycles(300);

    // APB accesses inside a core reset fail and have no effect
    @(posedge core_clk);
    #(0.4 * period);
    core_rst_n = 1'b0;
    core_cycles(10);
    apb_access(1'b1, REG_CHAN_CFG + 12, 32'h77, value, slverr, done);
    if (!done || !slverr)
      fail("APB write of CHAN_CFG[3] during core reset did not end with pslverr");
    apb_access(1'b0, REG_CE_CNT, 0, value, slverr, done);
    if (!done || !slverr)
      fail("APB read of CE_CNT[0] during core reset did not end with pslverr");
    apb_access(1'b0, REG_ID, 0, value, slverr, done);
    if (!done || slverr || value !== 32'h524F4201)
      fail($sformatf("ID during core reset reads %h with pslverr %b", value, slverr));
    core_cycles(10);
    core_rst_n = 1'b1;
    after_core_reset("APB accesses during core reset", 0);
    start_traffic();
    core_cycles(300);

    // minimum core reset, then minimum APB reset, then both
    core_reset(48);
    after_core_reset("minimum core reset", 1);
    set_offsets(1);
    start_traffic();
    core_cycles(400);
    apb_rst_n = 1'b0;
    apb_cycles(4);
    apb_rst_n = 1'b1;
    read_after_apb_reset(REG_ID, value);
    if (value !== 32'h524F4201)
      fail($sformatf("ID after APB reset reads %h", value));
    check_offsets();
    core_cycles(300);
    fork
      core_reset(48);
      begin
        apb_rst_n = 1'b0;
        apb_cycles(4);
        apb_rst_n = 1'b1;
      end
    join
    after_core_reset("both resets together", 1);
    set_offsets(1);
    start_traffic();
    core_cycles(400);
    drain(3000);
    compare_registers("after resets");

    // lane buffer overflow, channel 1 with its lane pointers past the wrap
    core_reset(48);
    after_core_reset("reset ahead of the overflow case", 0, 0);
    @(posedge core_clk);
    repeat (6) begin
      cmd = new();
      cmd.no_tag = 1;
      cmd_queue[1].push_back(cmd);
    end
    core_cycles(120);
    expect_reg(REG_DROP_CNT + 4, 6, "DROP_CNT[1] ahead of the overflow case");
    lane_alone(1, 0, 6);
    lane_alone(6, 1, 6);
    core_cycles(100);
    expect_reg(REG_STATUS, 32'h0000_00FF, "STATUS with six bursts waiting in a lane buffer");
    lane_alone(1, 0, 1);
    lane_alone(6, 1, 1);
    core_cycles(100);
    expect_reg(REG_STATUS, 32'h0000_42FF, "STATUS after lane buffer overflows on channels 1 and 6");
    core_cycles(50);
    expect_reg(REG_STATUS, 32'h0000_42FF, "STATUS overflow bits later");

    // the core reset clears it
    core_reset(48);
    after_core_reset("core reset after a lane buffer overflow", 0);
    set_offsets(1);
    start_traffic();
    core_cycles(200);
    drain(3000);
    compare_registers("after the overflow case");
    case_order_after_reset();
  endtask

  // lines of a half spread over its four channels, eight to a check burst
  function automatic void send_spread(int half, rob_line lines [$]);
    rob_line group [$];
    int channel;
    for (int i = 0; i < lines.size(); i += 8) begin
      channel = 4 * half + (i / 8) % 4;
      group.delete();
      for (int j = i; j < i + 8 && j < lines.size(); j++) begin
        group.push_back(lines[j]);
        cmd_queue[channel].push_back(data_cmd(lines[j]));
      end
      cmd_queue[channel].push_back(check_cmd(group));
    end
  endfunction

  // After a core reset the pick ranks slots from the new queue head, wherever the head was
  // before. Both heads are left at slot 40, then 64 lines of different IDs per half become
  // eligible behind stalled R channels and must leave oldest first once the few lines already
  // in the release pipeline are out.
  task automatic case_order_after_reset();
    rob_line lines [2][$];
    rob_line both [$];
    rob_line order [$];
    longint ready_at;
    core_reset(48);
    after_core_reset("reset ahead of the order case", 0, 0);
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 40; i++)
        lines[h].push_back(queued_line(h, i));
      both = {both, lines[h]};
    end
    wait_allocated(both);
    send_spread(0, lines[0]);
    send_spread(1, lines[1]);
    wait_released(both, 600);

    core_reset(48);
    after_core_reset("reset with the queue heads at slot 40", 0, 0);
    rready_mode = 2;
    both.delete();
    for (int h = 0; h < 2; h++) begin
      lines[h].delete();
      for (int i = 0; i < 64; i++)
        lines[h].push_back(queued_line(h, i));
      both = {both, lines[h]};
    end
    wait_allocated(both);
    send_spread(0, lines[0]);
    send_spread(1, lines[1]);
    ready_at = -1;
    while (ready_at < 0 || cycle < ready_at) begin
      @(posedge core_clk);
      if (ready_at < 0 && all_sent()) begin
        ready_at = cycle + 60;
        foreach (both[i])
          if (both[i].later_half() + 60 > ready_at)
            ready_at = both[i].later_half() + 60;
      end
    end
    rready_mode = 0;
    wait_released(both, 600);

    for (int h = 0; h < 2; h++) begin
      order = lines[h];
      order.sort(line) with (line.release_cycle);
      for (int i = 9; i < order.size(); i++)
        if (order[i].seq < order[i - 1].seq)
          fail($sformatf("half %0d released slot %0d ahead of older slot %0d, both eligible behind a stall, after a core reset",
                         h, order[i - 1].slot, order[i].slot));
    end
  endtask

  // reads still in flight keep the lanes busy while the core is in reset
  function automatic void stray_stream(longint end_cycle);
    rob_cmd cmd;
    longint start;
    for (int c = 0; c < 8; c++) begin
      start = (last_start[c] + 2 > cycle + 4) ? last_start[c] + 2 : cycle + 4;
      while (start < end_cycle) begin
        if (burst_fits(c, start)) begin
          cmd = new();
          cmd.no_tag = 1;
          cmd.fixed_start = start;
          send_burst(c, cmd);
          start = start + 2;
        end else
          start++;
      end
    end
  endfunction

  // R5: core reset released in each beat of a burst
  task automatic test_reset_beat();
    for (int lane = 0; lane < 16; lane++) begin
      lane_base[lane] = $urandom_range(0, 999) / 1000.0 * period;
      lane_amp[lane] = 0.0;
      lane_cycles[lane] = 0.0;
    end
    lane_base[0] = 0.15 * period;
    lane_base[1] = 0.70 * period;
    power_up();
    traffic_defaults();
    set_round_trip(58, 62, 2);
    for (int step = 0; step < 32; step++) begin
      if (step == 0)
        set_offsets(1);
      else begin
        lane_offset[0] = $urandom_range(0, 7);
        lane_offset[1] = $urandom_range(0, 7);
        apb_write(REG_CHAN_CFG, {25'd0, lane_offset[1][2:0], 1'b0, lane_offset[0][2:0]});
      end
      start_traffic();
      core_cycles(80 + $urandom_range(0, 7));
      @(posedge core_clk);
      #(0.3 * period);
      core_rst_n = 1'b0;
      @(posedge core_clk);
      stray_stream(cycle + 48 + 20);
      core_cycles(47);
      #(step * period / 4.0);
      core_rst_n = 1'b1;
      @(negedge core_clk);
      if (step % 8 == 0 || step == 31)
        $display("R5 step %0d: reset %0d to %0d, last marks of lanes 0 to 3 at %0d %0d %0d %0d", step, core_low_since, cycle,
                 last_mark[0], last_mark[1], last_mark[2], last_mark[3]);
      wait_open(400);
    end
    expect_cleared("after beat sweep");
    set_offsets(1);
    start_traffic();
    core_cycles(400);
    drain(3000);
    compare_registers("after beat sweep");
  endtask

  // APB RESET AND THE MAILBOX
  task automatic test_reset_apb();
    bit [31:0] value;
    bit [31:0] old_value;
    bit slverr;
    bit done;
    longint started;
    longint length;
    int sweep;
    lanes_drifting(0.3);
    power_up();
    traffic_random();
    set_offsets(1);
    start_traffic();

    // length of one mailbox write
    @(negedge apb_clk);
    started = cycle;
    apb_write(REG_DROP_CNT + 28, 0);
    length = cycle - started;
    $display("INFO mailbox write takes %0d core cycles", length);

    // APB reset at each APB cycle of a transfer
    sweep = length / 10 + 3;
    for (int k = 0; k < sweep; k++) begin
      old_value = 100 + 2 * k;
      apb_write(REG_DROP_CNT + 28, old_value);
      fork
        apb_access(1'b1, REG_DROP_CNT + 28, old_value + 1, value, slverr, done);
        begin
          apb_cycles(k);
          @(negedge apb_clk);
          apb_rst_n = 1'b0;
          apb_cycles(4);
          @(negedge apb_clk);
          apb_rst_n = 1'b1;
        end
      join
      read_after_apb_reset(REG_DROP_CNT + 28, value);
      if (value !== old_value && value !== old_value + 1)
        fail($sformatf("APB reset in cycle %0d of a write left DROP_CNT[7] at %0d", k, value));
      expect_reg(REG_CHAN_CFG + 8, {25'd0, lane_offset[5][2:0], 1'b0, lane_offset[4][2:0]}, "CHAN_CFG[2] after APB reset");
    end

    // APB reset in the middle of a read, then a read of another register
    for (int k = 0; k < sweep; k++) begin
      fork
        apb_access(1'b0, REG_CHAN_CFG + 12, 0, value, slverr, done);
        begin
          apb_cycles(k);
          @(negedge apb_clk);
          apb_rst_n = 1'b0;
          apb_cycles(4);
          @(negedge apb_clk);
          apb_rst_n = 1'b1;
        end
      join
      read_after_apb_reset(REG_CHAN_CFG + 20, value);
      if (value !== {25'd0, lane_offset[11][2:0], 1'b0, lane_offset[10][2:0]})
        fail($sformatf("CHAN_CFG[5] after a read cut by APB reset reads %h", value));
    end
    apb_write(REG_DROP_CNT + 28, 0);

    // core reset started in each part of a mailbox transfer
    for (int k = 0; k < length + 8; k += 8) begin
      fork
        apb_access(1'b1, REG_DROP_CNT + 28, 32'h1234, value, slverr, done);
        begin
          @(negedge apb_clk);
          core_cycles(k);
          core_reset(48);
        end
      join
      if (!done)
        fail($sformatf("APB write not completed with core reset %0d cycles in", k));
      else
        $display("INFO core reset %0d core cycles into a mailbox write: pslverr %b", k, slverr);
      after_core_reset($sformatf("core reset %0d cycles into a transfer", k), 0, 0);
      start_traffic();
      core_cycles(100);
    end
    drain(3000);
    compare_registers("after APB resets");
    sweep_read_reset();
  endtask

  // Core reset asserted from before the setup phase of a mailbox read to its last cycles. The
  // completion is registered, so pslverr is required once the reset was asserted an APB cycle
  // (plus 1 ns) before the edge at which the read completes.
  task automatic sweep_read_reset();
    bit [31:0] value;
    bit slverr;
    bit done;
    longint started;
    longint length;
    realtime fell_at;
    realtime ahead;
    int late_hits;
    int failed_reads;
    apb_write(REG_DROP_CNT + 28, 32'h2D);
    @(negedge apb_clk);
    started = cycle;
    apb_read(REG_DROP_CNT + 28, value);
    length = cycle - started;
    late_hits = 0;
    failed_reads = 0;
    for (int k = -12; k < length - 6; k += (k < length - 30) ? 5 : 1) begin
      apb_write(REG_DROP_CNT + 28, 32'h2D);
      fork
        begin
          if (k < 0)
            core_cycles(-k);
          apb_access(1'b0, REG_DROP_CNT + 28, 0, value, slverr, done);
        end
        begin
          if (k > 0)
            core_cycles(k);
          #(0.3 * period);
          core_rst_n = 1'b0;
          fell_at = $realtime;
          core_cycles(48);
          core_rst_n = 1'b1;
        end
      join
      ahead = apb_done_at - fell_at;
      if (!done)
        fail($sformatf("mailbox read with core reset %0d cycles in never completed", k));
      else if (ahead > 11.0 && !slverr)
        fail($sformatf("mailbox read completed without pslverr %0.1f ns after core reset was asserted", ahead));
      else if (!slverr && value !== 32'h2D)
        fail($sformatf("mailbox read of DROP_CNT[7] around a core reset returned %h", value));
      if (slverr)
        failed_reads++;
      if (ahead > 11.0 && ahead < 20.0)
        late_hits++;
      apb_cycles(4);
    end
    $display("INFO core reset sweep over a %0d-cycle mailbox read: %0d reads ended with pslverr, %0d resets in the APB cycle before the completing edge",
             length, failed_reads, late_hits);
    if (late_hits == 0)
      fail("bench: no core reset fell in the APB cycle before a read completed");
    after_core_reset("after the read sweep", 0);
  endtask

  // FIRST ACCESS AFTER EACH RESET
  // The APB reset lasts exactly its minimum and ends at a falling edge of apb_clk. The setup
  // phase is driven at that edge or up to three edges later, so that it is sampled in the first
  // cycles after the reset ends, while the slave still leaves reset through its synchronizer.
  // pready must stay low at the first two rising edges after the release, because the slave
  // cannot see the release before then, and the access must then be served once.
  task automatic apb_first_access(int delay, bit write, bit [11:0] addr, bit [31:0] wdata, bit [31:0] want, string where);
    int edges;
    bit [31:0] rdata;
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    apb_cycles(4);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (delay) @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom;
    edges = delay;
    forever begin
      @(posedge apb_clk);
      edges++;
      if (apb_pready === 1'b1 && edges <= 2)
        fail($sformatf("%s: apb_pready high at edge %0d after the APB reset ended", where, edges));
      if (apb_pready === 1'b1 && apb_penable === 1'b1) begin
        rdata = apb_prdata;
        if (apb_pslverr !== 1'b0)
          fail($sformatf("%s: pslverr %b", where, apb_pslverr));
        else if (!write && rdata !== want)
          fail($sformatf("%s: read %h, expected %h", where, rdata, want));
        break;
      end
      if (edges > delay + 30) begin
        fail($sformatf("%s: not served 30 cycles after its setup phase", where));
        break;
      end
      @(negedge apb_clk);
      apb_penable = 1'b1;
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = $urandom;
    apb_pwrite = $urandom;
    if (write)
      expect_reg(addr, want, {where, " read back"});
  endtask

  task automatic test_reset_first();
    bit [31:0] offsets;
    rob_line lines [$];
    lanes_drifting(0.3);
    power_up();
    traffic_random();
    set_offsets(1);
    start_traffic();
    offsets = {25'd0, lane_offset[11][2:0], 1'b0, lane_offset[10][2:0]};
    if (fault == "first_read")
      offsets = offsets ^ 32'h1;

    // APB reset alone, in traffic, with the first access in each of the first four cycles
    for (int delay = 0; delay < 4; delay++) begin
      apb_first_access(delay, 1'b1, REG_DROP_CNT + 28, 32'h300 + delay, 32'h300 + delay,
                       $sformatf("write with its setup phase %0d cycles after the APB reset", delay));
      apb_first_access(delay, 1'b0, REG_CHAN_CFG + 20, 0, offsets,
                       $sformatf("read of CHAN_CFG[5] with its setup phase %0d cycles after the APB reset", delay));
      apb_first_access(delay, 1'b0, REG_ID, 0, 32'h524F4201,
                       $sformatf("read of ID with its setup phase %0d cycles after the APB reset", delay));
    end
    apb_write(REG_DROP_CNT + 28, 0);
    core_cycles(200);

    // core reset alone at its minimum, with an allocation waiting on each half through the release
    fork
      core_reset_minimum();
      begin
        core_cycles(20);
        for (int h = 0; h < 2; h++) begin
          lines.push_back(make_line(h, 9 + h, 4 * h + 1));
          alloc_queue[h].push_back(lines[h]);
        end
      end
    join
    after_core_reset("allocations waiting through a minimum core reset", 1);
    wait_allocated(lines);
    wait_released(lines, 600);
    set_offsets(1);
    start_traffic();
    core_cycles(200);

    // both resets together; the APB reset is the shorter, so an ID read starts in its first
    // cycle while the core is still in reset
    @(negedge apb_clk);
    fork
      begin
        core_rst_n = 1'b0;
        #(48.0 * period);
        core_rst_n = 1'b1;
      end
      begin
        apb_rst_n = 1'b0;
        #40.0;
        apb_rst_n = 1'b1;
      end
    join_any
    apb_first_access_now(REG_ID, 32'h524F4201, "read of ID at the end of both resets together");
    after_core_reset("both resets together at their minimum", 1);
    set_offsets(1);
    start_traffic();
    core_cycles(300);
    drain(3000);
    compare_registers("after the first accesses");
  endtask

  // A read whose setup phase is driven at once, at whatever point of apb_clk
  task automatic apb_first_access_now(bit [11:0] addr, bit [31:0] want, string where);
    int edges;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    edges = 0;
    forever begin
      @(posedge apb_clk);
      edges++;
      if (apb_pready === 1'b1 && edges <= 2)
        fail($sformatf("%s: apb_pready high at edge %0d after the APB reset ended", where, edges));
      if (apb_pready === 1'b1 && apb_penable === 1'b1) begin
        if (apb_pslverr !== 1'b0 || apb_prdata !== want)
          fail($sformatf("%s: read %h with pslverr %b, expected %h", where, apb_prdata, apb_pslverr, want));
        break;
      end
      if (edges > 30) begin
        fail($sformatf("%s: not served 30 cycles after its setup phase", where));
        break;
      end
      @(negedge apb_clk);
      apb_penable = 1'b1;
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // CORE RESET IN EACH CYCLE OF A MAILBOX WRITE
  // The core reset, alone and then together with the APB reset, is asserted in each core cycle
  // from the setup phase of a write to its end, at exactly its minimum length (the APB reset
  // too). After the resets the register must read 0, so a write that the core side had not
  // done before the reset is never done after it.
  task automatic test_reset_mailbox();
    bit [31:0] value;
    bit slverr;
    bit done;
    longint started;
    longint length;
    realtime fell_at;
    realtime ahead;
    int failed_writes;
    int abandoned;
    power_up();

    @(negedge apb_clk);
    started = cycle;
    apb_write(REG_DROP_CNT + 28, 0);
    length = cycle - started;
    $display("INFO mailbox write takes %0d core cycles", length);

    for (int both = 0; both < 2; both++) begin
      failed_writes = 0;
      abandoned = 0;
      for (int k = 0; k < length; k++) begin
        fork
          apb_access(1'b1, REG_DROP_CNT + 28, 32'h400 + k, value, slverr, done);
          begin
            @(negedge apb_clk);
            core_cycles(k);
            #(0.3 * period);
            fell_at = $realtime;
            core_rst_n = 1'b0;
            if (both)
              apb_rst_n = 1'b0;
            fork
              begin
                #(48.0 * period);
                core_rst_n = 1'b1;
              end
              if (both) begin
                #40.0;
                apb_rst_n = 1'b1;
              end
            join
          end
        join
        ahead = apb_done_at - fell_at;
        if (!done && !both)
          fail($sformatf("mailbox write with core reset %0d cycles in never completed", k));
        else if (done && !both && ahead > 11.0 && !slverr)
          fail($sformatf("mailbox write completed without pslverr %0.1f ns after core reset was asserted", ahead));
        if (done && slverr)
          failed_writes++;
        if (!done)
          abandoned++;

        // the register after the resets, read once the APB side has seen the core reset end
        apb_cycles(3);
        if (both)
          read_after_apb_reset(REG_DROP_CNT + 28, value);
        else
          apb_read(REG_DROP_CNT + 28, value);
        if (value !== 0 && fault != "mailbox_kept")
          fail($sformatf("DROP_CNT[7] reads %h after a core reset %0d cycles into a write%s", value, k, both ? ", with the APB reset" : ""));
        else if (value !== 32'h400 + k && fault == "mailbox_kept")
          fail($sformatf("DROP_CNT[7] reads %h after a core reset %0d cycles into a write, expected the write kept", value, k));
      end
      $display("INFO core reset in each of %0d cycles of a mailbox write%s: %0d writes ended with pslverr, %0d abandoned",
               length, both ? " with the APB reset" : "", failed_writes, abandoned);
    end
    after_core_reset("after the mailbox sweep", 0);
  endtask

  // START STATE
  // Every register begins from its start state (random under the simulator's two-state start),
  // and the resets fall 0.05 ns in. Either both resets last exactly their minimum lengths, or
  // the core reset does so alone with the APB side left in its start state, and the APB reset
  // follows alone once the core is up.
  task automatic test_reset_start();
    bit both;
    both = $test$plusargs("both");
    lanes_drifting(0.3);
    fork
      begin
        wait_until(0.05 + 48.0 * period);
        core_rst_n = 1'b1;
      end
    join_none
    if (both) begin
      wait_until(0.05 + 40.0);
      apb_rst_n = 1'b1;
      apb_first_access_now(REG_ID, (fault == "start_id") ? 32'h524F4200 : 32'h524F4201,
                           "read of ID as both resets end from the start state");
      after_core_reset("both resets from the start state", 1);
    end else begin
      wait (core_rst_n === 1'b1);
      @(negedge core_clk);
      tag_probe = 1'b1;
      core_cycles(3);
      @(negedge core_clk);
      tag_probe = 1'b0;
      wait_open(400);
      apb_first_access(0, 1'b0, REG_ID, 0, (fault == "start_id") ? 32'h524F4200 : 32'h524F4201,
                       "read of ID after the APB reset alone from the start state");
      apb_first_access(0, 1'b1, REG_DROP_CNT + 28, 32'h55, 32'h55,
                       "write of DROP_CNT[7] after the APB reset alone");
      apb_write(REG_DROP_CNT + 28, 0);
      expect_cleared("core reset alone from the start state");
      expect_reg(REG_STATUS, 32'h0000_00FF, "STATUS after the core reset alone from the start state");
    end
    traffic_random();
    set_offsets(1);
    start_traffic();
    core_cycles(400);
    drain(3000);
    compare_registers("after the start state");
  endtask

  // SLOT REUSE
  // The old line's check word waits in channel 0 behind 31 words while all four channels of the
  // half drain round robin, and its line is picked from the word's report. The queue is full, so
  // the slot is given out again at once, and the new line's own word arrives on channel 1 before
  // the old word has drained. Lines behind the flood get their data only afterwards, so that the
  // new line is picked as soon as its word is present.
  task automatic test_slot_reuse();
    rob_line lines [$];
    rob_line reused [$];
    rob_line group [$];
    rob_line every [$];
    for (int lane = 0; lane < 16; lane++) begin
      lane_base[lane] = 0.5 * period;
      lane_amp[lane] = 0.0;
      lane_cycles[lane] = 0.0;
    end
    power_up();
    traffic_defaults();
    traffic_on = 1'b0;
    set_round_trip(30, 30, 0);
    @(posedge core_clk);
    for (int c = 0; c < 8; c++)
      next_cmd[c] = cycle;

    // a full queue on half 0; only the oldest line shares its ID with the new one
    for (int i = 0; i < 128; i++)
      lines.push_back(queued_line(0, (i == 0) ? 0 : 1 + (i - 1) % 63));
    wait_allocated(lines);
    reused.push_back(queued_line(0, 0));
    cmd_queue[0].push_back(data_cmd(lines[0]));
    while (cmd_queue[0].size() != 0)
      @(posedge core_clk);
    core_cycles(60);

    // 32 check words on each channel, the old line's last on channel 0
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 4; b++) begin
        group.delete();
        for (int j = 0; j < 8; j++)
          if (c == 0)
            group.push_back((b == 3 && j == 7) ? lines[0] : lines[1 + 8 * b + j]);
          else
            group.push_back(lines[32 * c + 8 * b + j]);
        cmd_queue[c].push_back(check_cmd(group));
      end
    wait_allocated(reused);
    $display("INFO slot %0d released in cycle %0d and given out again in cycle %0d", reused[0].slot, lines[0].release_cycle, reused[0].alloc_cycle);
    cmd_queue[2].push_back(data_cmd(reused[0]));
    group.delete();
    group.push_back(reused[0]);
    cmd_queue[1].push_back(check_cmd(group));
    wait_released(reused, 400);
    for (int i = 1; i < 128; i++)
      cmd_queue[i % 4].push_back(data_cmd(lines[i]));
    every = {lines, reused};
    wait_released(every, 2000);
    compare_registers("slot reuse");
  endtask

  // MAIN
  task automatic init_bench();
    rob_code::build();
    errors = 0;
    cycle = 0;
    core_clk = 1'b0;
    apb_clk = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rclk = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_reset_slverr = 0;
    apb_low_cycles = 0;
    axi0_rready = 1'b0;
    axi1_rready = 1'b0;
    sched_alloc_valid = '0;
    sched_alloc_rid = '0;
    sched_alloc_addr = '0;
    sched_tag_valid = '0;
    sched_tag_check = '0;
    sched_tag_slot = '0;
    sched_tag_mask = '0;
    traffic_on = 1'b0;
    tag_probe = 1'b0;
    latency_on = 1'b0;
    lines_made = 0;
    reorder_window = 0;
    read_latency = 40;
    most_passed = 0;
    aged_picks = 0;
    check_reads = 0;
    partial_checks = 0;
    longest_wait = 0;
    longest_span = 0;
    span_limit = 1;
    read_queue = 0;
    skipped_picks = 0;
    reset_seen = 1'b0;
    core_low = 1'b0;
    core_low_since = 0;
    core_release = -1000;
    rready_mode = 0;
    order_check = 1'b1;
    for (int h = 0; h < 2; h++) begin
      model[h] = new(h);
      rready_level[h] = 1'b1;
      rready_span[h] = 0;
      stalled[h] = 1'b0;
      port_count[h] = 0;
      high_since[h] = -1;
      half_on[h] = 1'b1;
      alloc_stall[h] = 0;
      for (int i = 0; i < HISTORY; i++)
        count_at[h][i] = 0;
      for (int n = 0; n <= 128; n++) begin
        worst_at[h][n] = 0;
        lines_at[h][n] = 0;
      end
      for (int l = 0; l <= 64; l++)
        latency_hist[h][l] = 0;
      worst_excess[h] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      next_cmd[c] = 0;
      last_start[c] = 0;
      round_trip[c] = 40;
      ready_low[c] = 0;
      check_low[c] = 0;
      starved[c] = 0;
      cready_before[c] = 1'b0;
      turnaround_worst[c] = 0;
      turnaround_sum[c] = 0;
      turnaround_count[c] = 0;
      bursts[c] = 0;
      pending_lines[c] = 0;
      idle_slots[c] = 0;
      queued_reads[c] = 0;
      queue_peak[c] = 0;
      waiting_lines[c] = 0;
      dry_cycles[c] = 0;
      slot_phase[c] = 0;
      drop_sent[c] = 0;
      check_words[c] = 0;
      channel_on[c] = 1'b1;
      check_ahead[c] = 1'b0;
      open_pending[c] = 1'b0;
      open_seen[c] = 1'b0;
      for (int i = 0; i < RING; i++)
        occupied[c][i] = 1'b0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      lane_base[lane] = 0.5 * period;
      lane_amp[lane] = 0.0;
      lane_cycles[lane] = 0.0;
      lane_stopped[lane] = 1'b0;
      lane_restart[lane] = 0;
      lane_word[lane] = {$urandom, $urandom};
      lane_mark[lane] = 1'b0;
      last_mark[lane] = 0;
      lane_offset[lane] = 0;
      for (int i = 0; i < RING; i++) begin
        ring_word[lane][i] = {$urandom, $urandom};
        ring_mark[lane][i] = 1'b0;
      end
    end
  endtask

  initial begin
    period = 0.937;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.937;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      seed = 0;
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    init_bench();
    if (!$value$plusargs("check_wait=%d", check_wait))
      check_wait = 50;
    if (check_wait < 0) begin
      fail($sformatf("bench: check wait %0d, it must be 0 or more", check_wait));
      check_wait = 0;
    end
    // Power-up, before the first clock edge: both resets fall, and test_mode
    // bypasses every reset stage for a moment, so that each stage sees its
    // reset fall whatever value its register starts with. The start-state test
    // with the core reset alone leaves the APB side in its start state.
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    test_mode = 1'b1;
    #(0.05);
    core_rst_n = 1'b0;
    if (test_name != "reset_start" || $test$plusargs("both"))
      apb_rst_n = 1'b0;
    #(0.05);
    test_mode = 1'b0;
    apb_phase = $urandom_range(0, 9999) / 1000.0;
    watchdog_cycles = 40000;
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period);
    for (int lane = 0; lane < 16; lane++)
      fork
        automatic int index = lane;
        lane_clock(index);
      join_none
    fork
      core_clock();
      apb_clock();
    join_none

    case (test_name)
      "workload":     test_workload();
      "rate_reorder": test_rate_reorder();
      "random":       test_random();
      "backpressure": test_backpressure();
      "phase":        test_phase();
      "directed":     test_directed();
      "errors":       test_errors();
      "reset_core":   test_reset_core();
      "reset_beat":   test_reset_beat();
      "reset_apb":    test_reset_apb();
      "slot_reuse":   test_slot_reuse();
      "reset_first":  test_reset_first();
      "reset_mailbox": test_reset_mailbox();
      "reset_start":  test_reset_start();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (apb_reset_slverr > 0)
      $display("INFO %0d first accesses after an APB reset ended with pslverr", apb_reset_slverr);
    $display("INFO %0d lines made, %0d and %0d released, %0d cycles", lines_made, model[0].release_count, model[1].release_count, cycle);
    finish_run();
  end

endmodule
