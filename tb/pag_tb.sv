// Self-checking testbench of pag
`timescale 1ns / 1ps

module pag_tb;
  import pag_tb_pkg::*;

  // The design keeps its default parameters; these mirror them. The 16-entry
  // runs build a copy with this line and the instance's parameter set.
  localparam int TRACKER_ENTRIES = 64;
  localparam int GROUP = TRACKER_ENTRIES / 16;
  localparam int MAX_RECORDS = 65536;
  localparam int FILE_WORDS = 8192;
  localparam int CYCLE_LIMIT = 400000;
  localparam int STALL_LIMIT = 25000;

  // ---------------------------------------------------------------------------
  // Ports

  logic clk;
  logic rst_n;
  logic tck;
  logic trst_n;

  logic in_valid [2];
  logic in_last [2];
  logic [127:0] in_data [2];
  wire in_ready [2];

  wire hw_ready;
  wire rb_ready;
  assign in_ready[0] = hw_ready;
  assign in_ready[1] = rb_ready;

  wire st_valid;
  logic st_ready;
  wire [63:0] st_data;

  logic [3:0] ch_ready;
  wire [3:0] ch_valid;
  wire [3:0] ch_last;
  wire [31:0] ch_data [4];
  wire [31:0] ch_crc [4];
  wire [3:0] ch_die [4];
  wire [1:0] ch_plane [4];
  wire [1:0] ch_page [4];
  wire [3:0] ch_mode;
  wire [6:0] ch_unit [4];
  wire [15:0] ch_wl [4];

  logic tap_sel;
  logic tap_capture_dr;
  logic tap_shift_dr;
  logic tap_update_dr;
  logic tap_tdi;
  wire tap_tdo;

  logic scan_en;
  logic test_mode;
  logic [47:0] scan_in;
  wire [47:0] scan_out;

  pag dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .hw_valid(in_valid[0]),
    .hw_ready(hw_ready),
    .hw_data(in_data[0]),
    .hw_last(in_last[0]),
    .rb_valid(in_valid[1]),
    .rb_ready(rb_ready),
    .rb_data(in_data[1]),
    .rb_last(in_last[1]),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .ch0_valid(ch_valid[0]),
    .ch0_ready(ch_ready[0]),
    .ch0_data(ch_data[0]),
    .ch0_last(ch_last[0]),
    .ch0_crc(ch_crc[0]),
    .ch0_die(ch_die[0]),
    .ch0_plane(ch_plane[0]),
    .ch0_page(ch_page[0]),
    .ch0_mode(ch_mode[0]),
    .ch0_unit(ch_unit[0]),
    .ch0_wl(ch_wl[0]),
    .ch1_valid(ch_valid[1]),
    .ch1_ready(ch_ready[1]),
    .ch1_data(ch_data[1]),
    .ch1_last(ch_last[1]),
    .ch1_crc(ch_crc[1]),
    .ch1_die(ch_die[1]),
    .ch1_plane(ch_plane[1]),
    .ch1_page(ch_page[1]),
    .ch1_mode(ch_mode[1]),
    .ch1_unit(ch_unit[1]),
    .ch1_wl(ch_wl[1]),
    .ch2_valid(ch_valid[2]),
    .ch2_ready(ch_ready[2]),
    .ch2_data(ch_data[2]),
    .ch2_last(ch_last[2]),
    .ch2_crc(ch_crc[2]),
    .ch2_die(ch_die[2]),
    .ch2_plane(ch_plane[2]),
    .ch2_page(ch_page[2]),
    .ch2_mode(ch_mode[2]),
    .ch2_unit(ch_unit[2]),
    .ch2_wl(ch_wl[2]),
    .ch3_valid(ch_valid[3]),
    .ch3_ready(ch_ready[3]),
    .ch3_data(ch_data[3]),
    .ch3_last(ch_last[3]),
    .ch3_crc(ch_crc[3]),
    .ch3_die(ch_die[3]),
    .ch3_plane(ch_plane[3]),
    .ch3_page(ch_page[3]),
    .ch3_mode(ch_mode[3]),
    .ch3_unit(ch_unit[3]),
    .ch3_wl(ch_wl[3]),
    .tap_sel(tap_sel),
    .tap_capture_dr(tap_capture_dr),
    .tap_shift_dr(tap_shift_dr),
    .tap_update_dr(tap_update_dr),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings and bookkeeping

  string test_name;
  int seed;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  int tck_phase_ps;

  int cyc;
  int errors;
  bit trace;
  int last_activity;
  bit finished;

  logic [31:0] rng_stream [2];
  logic [31:0] rng_channel [4];
  logic [31:0] rng_status;
  logic [31:0] rng_test;

  // Records: a stimulus record's first and last accepted beat, and whether it is done
  int rec_first [MAX_RECORDS];
  int rec_last [MAX_RECORDS];
  bit rec_done [MAX_RECORDS];
  logic [63:0] rec_report [MAX_RECORDS];
  int rec_report_cycle [MAX_RECORDS];
  int rec_stream_of [MAX_RECORDS];
  int rec_data [MAX_RECORDS];
  int rec_drained [MAX_RECORDS];
  int next_record;

  int marks [256];

  // Expected plane-pages per die, expected reports per intake and per die
  page_t exp_pages [16][$];
  report_t exp_reports [2][$];
  report_t exp_completions [16][$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cyc, message);
    if (errors == 40) $display("ERROR further errors are counted only");
  endtask

  function automatic int new_record();
    next_record++;
    return next_record;
  endfunction

  function automatic int rand_range(inout logic [31:0] state, input int range);
    state = xorshift(state);
    return int'(state % 32'(range));
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    clk = 1'b0;
    wait (clk_high_ps > 0);
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  // tck runs at 20 ns from a random phase, so its edges drift against clk
  initial begin
    tck = 1'b0;
    wait (tck_phase_ps > 0);
    #(tck_phase_ps * 1ps);
    forever #10ns tck = ~tck;
  end

  // ---------------------------------------------------------------------------
  // Reset tracking
  //
  // rst_n is sampled by the first synchronizer flop at the first rising edge
  // after it changes (edge e). Every ready and valid must be low from edge e+2
  // through the second edge after release, and the streams must be ready at
  // the edge after that.

  int reset_fall_edge;
  int reset_rise_edge;
  bit rst_sampled;
  bit reset_seen;
  bit in_reset_window;
  bit check_enable;

  // ---------------------------------------------------------------------------
  // Channel and status ready

  int ch_ready_mode [4];
  int ch_ready_percent [4];
  int ch_release [4];
  int st_ready_mode;
  int st_ready_percent;
  int st_credits;
  int st_take_cycle;

  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      case (ch_ready_mode[c])
        READY_HIGH: ch_ready[c] = 1'b1;
        READY_LOW: ch_ready[c] = 1'b0;
        READY_HOLD_LAST: ch_ready[c] = !(ch_valid[c] && ch_last[c]) || cyc + 1 >= ch_release[c];
        default: ch_ready[c] = rand_range(rng_channel[c], 100) < ch_ready_percent[c];
      endcase
    end
    case (st_ready_mode)
      READY_HIGH: st_ready = 1'b1;
      READY_LOW: st_ready = 1'b0;
      READY_CREDIT: st_ready = st_credits > 0;
      default: st_ready = rand_range(rng_status, 100) < st_ready_percent;
    endcase
    // Idle stream inputs carry noise that the block must ignore
    for (int s = 0; s < 2; s++) begin
      if (!in_valid[s]) begin
        rng_stream[s] = xorshift(rng_stream[s]);
        in_data[s] = {rng_stream[s], ~rng_stream[s], rng_stream[s] ^ 32'h0F0F0F0F, 32'(cyc)};
        in_last[s] = rng_stream[s][7];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Monitor state

  int accept_count [2];
  int accept_cycle [2];
  int final_beats [2][$];

  bit ch_active [4];
  bit ch_unknown [4];
  page_t ch_page_now [4];
  int ch_beat [4];
  int ch_first_cycle [4];
  bit ch_ready_all [4];
  logic [31:0] ch_crc_run [4];
  logic [127:0] ch_word [4];
  bit ch_stalled [4];
  logic [31:0] ch_held_data [4];
  logic ch_held_last [4];
  logic [31:0] ch_held_crc [4];
  logic [33:0] ch_ident [4];
  logic [33:0] ch_held_ident [4];
  int ch_done_cycle [4];
  int ch_ready_low_cycle [4];
  int ch_beats [4];
  int ch_first_ever [4];
  int ch_last_ever [4];

  bit st_stalled;
  logic [63:0] st_held;
  int st_blocked_cycle;

  // Tracker entries as seen from outside: allocated by the first plane-page of
  // a unit, drained with its last plane-page, free once its completion report
  // has been taken.
  bit ent_used [TRACKER_ENTRIES];
  int ent_drained [TRACKER_ENTRIES];
  int ent_reported [TRACKER_ENTRIES];
  int die_unit [16];
  int complete_cycle [16];
  int die_unit_entry [16][$];
  int die_unit_drained [16][$];

  // Figures
  int drain_max;
  int drain_count;
  int latency_max;
  int latency_count;
  int first_channel_beat;
  int pages_seen;
  int reports_seen;
  int straight_checks;
  int allocation_checks;
  int bist_latency_checks;
  int turn_checks;

  // BIST window: readies and channel valids must be low
  bit bist_owns_banks;

  function automatic logic [33:0] identity(input int c);
    return {ch_die[c], ch_plane[c], ch_page[c], ch_mode[c], ch_unit[c], ch_wl[c], 2'b00};
  endfunction

  function automatic bit other_final_beat_near(input int stream, input int t0);
    for (int i = 0; i < final_beats[1 - stream].size(); i++)
      if (final_beats[1 - stream][i] >= t0 - 16 && final_beats[1 - stream][i] <= t0 + 16)
        return 1;
    for (int i = 0; i < final_beats[stream].size(); i++)
      if (final_beats[stream][i] != t0 && final_beats[stream][i] >= t0 - 16
          && final_beats[stream][i] <= t0 + 16)
        return 1;
    return 0;
  endfunction

  // Tracker entry checks at the first plane-page of a unit
  task automatic check_allocation(input int c, input page_t p, input int unit);
    int commit_cycle;
    int lowest_free;
    bit occupied;
    commit_cycle = (p.record > 0 && rec_done[p.record]) ? rec_last[p.record] + 4 : -1;
    if (unit / GROUP != p.die) begin
      fail($sformatf("ch%0d die %0d: unit %0d is outside the die's entries %0d to %0d", c,
                     p.die, unit, p.die * GROUP, p.die * GROUP + GROUP - 1));
      return;
    end
    if (commit_cycle < 0) return;
    allocation_checks++;
    lowest_free = -1;
    for (int e = p.die * GROUP; e < p.die * GROUP + GROUP; e++) begin
      occupied = ent_used[e] && (ent_drained[e] < 0 || ent_drained[e] > commit_cycle + 24);
      if (e == unit && occupied)
        fail($sformatf("ch%0d die %0d wl %h: unit %0d is still held by an undrained unit", c,
                       p.die, p.wl, unit));
      if (lowest_free < 0 && (!ent_used[e] || (ent_reported[e] >= 0
                                               && ent_reported[e] < commit_cycle - 24)))
        lowest_free = e;
    end
    if (lowest_free >= 0 && unit > lowest_free)
      fail($sformatf("ch%0d die %0d wl %h: unit %0d allocated while entry %0d was free", c,
                     p.die, p.wl, unit, lowest_free));
  endtask

  // First beat of a plane-page offered on channel c
  task automatic start_page(input int c);
    page_t p;
    page_t other;
    int die;
    int unit;
    die = int'(ch_die[c]);
    unit = int'(ch_unit[c]);
    ch_active[c] = 1;
    ch_unknown[c] = 0;
    ch_beat[c] = 0;
    ch_crc_run[c] = 32'hFFFFFFFF;
    ch_ready_all[c] = 1;
    ch_first_cycle[c] = -1;
    ch_ident[c] = identity(c);
    if (die / 4 != c) fail($sformatf("ch%0d sends die %0d", c, die));
    if (trace)
      $display("TRACE %0d ch%0d starts die %0d plane %0d page %0d mode %0d wl %h unit %0d", cyc, c,
               die, ch_plane[c], ch_page[c], ch_mode[c], ch_wl[c], unit);
    if (exp_pages[die].size() == 0) begin
      fail($sformatf("ch%0d: unexpected plane-page die %0d plane %0d page %0d wl %h", c, die,
                     ch_plane[c], ch_page[c], ch_wl[c]));
      ch_unknown[c] = 1;
      return;
    end
    p = exp_pages[die][0];
    ch_page_now[c] = p;

    // A plane-page staged well before the previous one ended follows it
    // straight, unless the status queue was holding the sequencer
    if (p.record > 0 && rec_done[p.record] && ch_done_cycle[c] >= 0
        && rec_last[p.record] + 16 < ch_done_cycle[c] && st_blocked_cycle < rec_last[p.record] - 4096)
      straight_checks++;
    if (p.record > 0 && rec_done[p.record] && ch_done_cycle[c] >= 0
        && rec_last[p.record] + 16 < ch_done_cycle[c] && cyc != ch_done_cycle[c] + 1
        && st_blocked_cycle < rec_last[p.record] - 4096)
      fail($sformatf("ch%0d die %0d wl %h: staged plane-page started %0d cycles after the previous one",
                     c, die, p.wl, cyc - ch_done_cycle[c]));
    if (int'(ch_plane[c]) != p.plane || int'(ch_page[c]) != p.page
        || int'(ch_mode[c]) != p.mode || int'(ch_wl[c]) != p.wl)
      fail($sformatf("ch%0d die %0d: identity plane %0d page %0d mode %0d wl %h, expected %0d %0d %0d %h",
                     c, die, ch_plane[c], ch_page[c], ch_mode[c], ch_wl[c], p.plane, p.page,
                     p.mode, p.wl));
    if (p.after_mark > 0 && (marks[p.after_mark] < 0 || cyc <= marks[p.after_mark]))
      fail($sformatf("ch%0d die %0d wl %h plane %0d left before mark %0d", c, die, p.wl, p.plane,
                     p.after_mark));

    // Commit order between the dies of one channel
    for (int d = 4 * c; d < 4 * c + 4; d++) begin
      if (d == die || exp_pages[d].size() == 0) continue;
      other = exp_pages[d][0];
      if (other.record > 0 && p.record > 0 && rec_done[other.record] && rec_done[p.record]
          && rec_last[other.record] + 8 < rec_last[p.record])
        fail($sformatf("ch%0d: die %0d wl %h sent before die %0d wl %h, committed earlier", c,
                       die, p.wl, d, other.wl));
    end

    // Unit entry
    if (p.unit >= 0 && unit != p.die * GROUP + p.unit)
      fail($sformatf("ch%0d die %0d wl %h: unit %0d, expected entry %0d of the die", c, die, p.wl,
                     unit, p.unit));
    if (p.index == 0) begin
      check_allocation(c, p, unit);
      if (unit < TRACKER_ENTRIES) begin
        ent_used[unit] = 1;
        ent_drained[unit] = -1;
        ent_reported[unit] = -1;
      end
      die_unit[die] = unit;
      die_unit_entry[die].push_back(unit);
      die_unit_drained[die].push_back(-1);
    end else if (unit != die_unit[die]) begin
      fail($sformatf("ch%0d die %0d wl %h index %0d: unit %0d, the unit's first plane-page had %0d",
                     c, die, p.wl, p.index, unit, die_unit[die]));
    end
  endtask

  task automatic finish_page(input int c);
    page_t p;
    int span;
    p = ch_page_now[c];
    ch_active[c] = 0;
    ch_done_cycle[c] = cyc;
    if (ch_unknown[c]) return;
    void'(exp_pages[p.die].pop_front());
    if (p.record > 0) rec_drained[p.record] = cyc;
    pages_seen++;
    if (p.before_mark > 0 && marks[p.before_mark] >= 0 && cyc > marks[p.before_mark])
      fail($sformatf("ch%0d die %0d wl %h plane %0d finished after mark %0d", c, p.die, p.wl,
                     p.plane, p.before_mark));
    if (p.index == p.units - 1 && die_unit[p.die] >= 0 && die_unit[p.die] < TRACKER_ENTRIES) begin
      ent_drained[die_unit[p.die]] = cyc;
      if (die_unit_drained[p.die].size() > 0)
        die_unit_drained[p.die][die_unit_drained[p.die].size() - 1] = cyc;
    end
    if (p.sectors == 4 && ch_ready_all[c]) begin
      span = cyc - ch_first_cycle[c] + 1;
      drain_count++;
      if (span > drain_max) drain_max = span;
      if (span > 4096)
        fail($sformatf("ch%0d die %0d wl %h: 16 KB plane-page took %0d cycles with ready high",
                       c, p.die, p.wl, span));
    end
  endtask

  task automatic channel_beat(input int c);
    page_t p;
    int total;
    int lane;
    int t0;
    logic [31:0] expected;
    bit contention;
    p = ch_page_now[c];
    ch_beats[c]++;
    if (ch_first_ever[c] < 0) ch_first_ever[c] = cyc;
    ch_last_ever[c] = cyc;
    if (first_channel_beat < 0) first_channel_beat = cyc;
    if (ch_beat[c] == 0) begin
      ch_first_cycle[c] = cyc;
      // Latency from the last beat at the intake, when nothing else met the plane-page
      if (!ch_unknown[c] && p.record > 0 && rec_done[p.record]) begin
        t0 = rec_last[p.record];
        contention = ch_done_cycle[c] >= t0 || ch_ready_low_cycle[c] >= t0;
        for (int d = 4 * c; d < 4 * c + 4; d++)
          if (d != p.die && exp_pages[d].size() > 0 && exp_pages[d][0].record > 0
              && rec_done[exp_pages[d][0].record])
            contention = 1;
        if (exp_pages[p.die].size() > 1 && exp_pages[p.die][1].record > 0
            && rec_done[exp_pages[p.die][1].record])
          contention = 1;
        if (other_final_beat_near(rec_stream_of[p.record], t0)) contention = 1;
        if (!contention) begin
          latency_count++;
          if (cyc - t0 > latency_max) latency_max = cyc - t0;
          if (cyc - t0 > 13)
            fail($sformatf("ch%0d die %0d wl %h: first beat %0d cycles after the last intake beat",
                           c, p.die, p.wl, cyc - t0));
        end
      end
    end
    if (ch_unknown[c]) begin
      if (ch_last[c]) finish_page(c);
      return;
    end
    total = p.sectors * 1024;
    lane = ch_beat[c] % 4;
    if (lane == 0)
      ch_word[c] = data_beat(p.tag, ch_beat[c] / 1024, (ch_beat[c] % 1024) / 4, p.variant);
    expected = ch_word[c][127 - 32 * lane -: 32];
    ch_crc_run[c] = crc_update32(ch_crc_run[c], expected);
    if (ch_data[c] !== expected)
      fail($sformatf("ch%0d die %0d wl %h plane %0d page %0d beat %0d: data %h, expected %h", c,
                     p.die, p.wl, p.plane, p.page, ch_beat[c], ch_data[c], expected));
    if (ch_last[c] !== (ch_beat[c] == total - 1))
      fail($sformatf("ch%0d die %0d wl %h beat %0d of %0d: last %b", c, p.die, p.wl, ch_beat[c],
                     total, ch_last[c]));
    if (ch_beat[c] == total - 1 || ch_last[c]) begin
      if (ch_beat[c] == total - 1) begin
        if (ch_crc_run[c] != p.crc)
          fail($sformatf("testbench and model disagree on the CRC of tag %h: %h against %h",
                         p.tag, ch_crc_run[c], p.crc));
        if (ch_crc[c] !== p.crc)
          fail($sformatf("ch%0d die %0d wl %h plane %0d page %0d: crc %h, expected %h", c, p.die,
                         p.wl, p.plane, p.page, ch_crc[c], p.crc));
      end
      finish_page(c);
      return;
    end
    ch_beat[c]++;
  endtask

  task automatic status_accept(input logic [63:0] word);
    report_t r;
    int code;
    int die;
    int source;
    bit match;
    code = int'(word[63:60]);
    die = int'(word[58:55]);
    source = int'(word[59]);
    if (code == ST_UNIT_COMPLETE) begin
      complete_cycle[die] = cyc;
      if (exp_completions[die].size() == 0) begin
        fail($sformatf("unexpected unit completion %h", word));
        return;
      end
      r = exp_completions[die].pop_front();
      if (die_unit_entry[die].size() > 0) begin
        int unit;
        int drained;
        unit = die_unit_entry[die].pop_front();
        drained = die_unit_drained[die].pop_front();
        if (drained < 0 || drained >= cyc)
          fail($sformatf("unit complete %h before the unit's last plane-page left", word));
        if (unit < TRACKER_ENTRIES && ent_drained[unit] == drained) ent_reported[unit] = cyc;
      end
    end else begin
      if (exp_reports[source].size() == 0) begin
        fail($sformatf("unexpected status word %h", word));
        return;
      end
      r = exp_reports[source].pop_front();
    end
    if (trace) $display("TRACE %0d status %h", cyc, word);
    reports_seen++;
    match = (word & r.mask) == (r.word & r.mask);
    if (!match && r.alternate_code != 0) begin
      logic [63:0] other;
      other = r.word;
      other[63:60] = 4'(r.alternate_code);
      match = (word & r.mask) == (other & r.mask);
    end
    if (!match)
      fail($sformatf("status word %h, expected %h (mask %h)", word, r.word, r.mask));
    if (r.record > 0) begin
      rec_report[r.record] = word;
      rec_report_cycle[r.record] = cyc;
    end
  endtask

  task automatic flush_expectations();
    for (int d = 0; d < 16; d++) begin
      complete_cycle[d] = -1;
      exp_pages[d].delete();
      exp_completions[d].delete();
      die_unit_entry[d].delete();
      die_unit_drained[d].delete();
      die_unit[d] = -1;
    end
    exp_reports[0].delete();
    exp_reports[1].delete();
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      ent_used[e] = 0;
      ent_drained[e] = -1;
      ent_reported[e] = -1;
    end
    for (int c = 0; c < 4; c++) begin
      ch_active[c] = 0;
      ch_stalled[c] = 0;
    end
    st_stalled = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Monitor: every rising edge of clk

  always @(posedge clk) begin
    cyc = cyc + 1;

    // Reset window
    if (!rst_n && rst_sampled) begin
      reset_fall_edge = cyc;
      reset_rise_edge = -1;
    end
    if (rst_n && !rst_sampled && reset_fall_edge >= 0) reset_rise_edge = cyc;
    rst_sampled = rst_n;
    in_reset_window = reset_fall_edge >= 0 && cyc >= reset_fall_edge + 2
                      && (reset_rise_edge < 0 || cyc <= reset_rise_edge + 1);
    if (in_reset_window && cyc == reset_fall_edge + 2) begin
      // Everything in flight is lost without a report
      flush_expectations();
      reset_seen = 1;
      check_enable = 1;
    end

    if (check_enable) begin
      if ($isunknown({hw_ready, rb_ready, st_valid, ch_valid}))
        fail($sformatf("unknown control output: hw_ready %b rb_ready %b st_valid %b ch_valid %b",
                       hw_ready, rb_ready, st_valid, ch_valid));
      if (in_reset_window) begin
        if (hw_ready !== 1'b0 || rb_ready !== 1'b0 || st_valid !== 1'b0 || ch_valid !== 4'b0)
          fail($sformatf("port active in reset: hw_ready %b rb_ready %b st_valid %b ch_valid %b",
                         hw_ready, rb_ready, st_valid, ch_valid));
      end else if (reset_rise_edge >= 0 && cyc == reset_rise_edge + 2) begin
        if (hw_ready !== 1'b1 || rb_ready !== 1'b1)
          fail($sformatf("streams not ready in the first cycle after reset: hw %b rb %b",
                         hw_ready, rb_ready));
      end
      if (bist_owns_banks && (hw_ready !== 1'b0 || rb_ready !== 1'b0 || ch_valid !== 4'b0))
        fail($sformatf("port active while BIST owns the banks: hw_ready %b rb_ready %b ch_valid %b",
                       hw_ready, rb_ready, ch_valid));
    end

    // Stream inputs
    for (int s = 0; s < 2; s++) begin
      if (in_valid[s] && in_ready[s] === 1'b1) begin
        accept_count[s]++;
        accept_cycle[s] = cyc;
        last_activity = cyc;
      end
    end

    // Channels
    for (int c = 0; c < 4; c++) begin
      if (!ch_ready[c]) ch_ready_low_cycle[c] = cyc;
      if (!check_enable) continue;
      if (in_reset_window) begin
        ch_active[c] = 0;
        ch_stalled[c] = 0;
        continue;
      end
      if (ch_stalled[c]) begin
        if (ch_valid[c] !== 1'b1)
          fail($sformatf("ch%0d valid fell before its beat was taken", c));
        else if (ch_data[c] !== ch_held_data[c] || ch_last[c] !== ch_held_last[c]
                 || identity(c) !== ch_held_ident[c] || (ch_held_last[c] && ch_crc[c] !== ch_held_crc[c]))
          fail($sformatf("ch%0d beat changed while not taken", c));
      end
      if (ch_valid[c] === 1'b1) begin
        if ($isunknown({ch_data[c], ch_last[c], identity(c)}))
          fail($sformatf("ch%0d unknown data or identity while valid", c));
        if (!ch_active[c]) start_page(c);
        else if (identity(c) !== ch_ident[c])
          fail($sformatf("ch%0d identity changed inside a plane-page", c));
        if (ch_active[c] && ch_first_cycle[c] >= 0 && !ch_ready[c]) ch_ready_all[c] = 0;
        if (ch_ready[c]) begin
          last_activity = cyc;
          channel_beat(c);
        end
        ch_stalled[c] = !ch_ready[c];
        ch_held_data[c] = ch_data[c];
        ch_held_last[c] = ch_last[c];
        ch_held_crc[c] = ch_crc[c];
        ch_held_ident[c] = identity(c);
      end else begin
        if (ch_active[c]) begin
          fail($sformatf("ch%0d valid low inside a plane-page at beat %0d", c, ch_beat[c]));
          ch_active[c] = 0;
        end
        ch_stalled[c] = 0;
      end
    end

    // Status
    if (check_enable && !in_reset_window) begin
      if (st_stalled) begin
        if (st_valid !== 1'b1) fail("st_valid fell before its word was taken");
        else if (st_data !== st_held) fail("st_data changed while not taken");
      end
      if (st_valid === 1'b1) begin
        if ($isunknown(st_data)) fail("unknown st_data while valid");
        if (st_ready) begin
          last_activity = cyc;
          st_take_cycle = cyc;
          if (st_ready_mode == READY_CREDIT && st_credits > 0) st_credits--;
          status_accept(st_data);
        end else begin
          st_blocked_cycle = cyc;
        end
        st_stalled = !st_ready;
        st_held = st_data;
      end else begin
        st_stalled = 0;
      end
    end else begin
      st_stalled = 0;
    end

    if (cyc > CYCLE_LIMIT && !finished) begin
      $display("BENCH FAIL watchdog: cycle limit %0d reached", CYCLE_LIMIT);
      $finish;
    end
    if (check_enable && cyc - last_activity > STALL_LIMIT && !finished) begin
      $display("BENCH FAIL watchdog: no transfer on any port for %0d cycles", STALL_LIMIT);
      report_pending();
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream drivers
  //
  // Every driver task starts and ends on a falling edge of clk. A beat is
  // presented there and taken at a rising edge that the monitor counts.

  bit stream_abort [2];
  int sync_wanted [2];
  int sync_go;
  int sync_last_count [2];

  always @(posedge clk) begin
    if (sync_wanted[0] != 0 && sync_wanted[0] == sync_wanted[1]) sync_go <= sync_wanted[0];
  end

  task automatic sync_point(input int s, input int id);
    sync_wanted[s] = id;
    do @(negedge clk); while (sync_go != id);
    sync_wanted[s] = 0;
  endtask

  // The same, but a stream goes on alone after `limit` cycles. A lookup may
  // hold the other stream while this one's plane-page of the die is in flight.
  task automatic sync_point_limited(input int s, input int id, input int limit);
    int start;
    start = cyc;
    sync_wanted[s] = id;
    do @(negedge clk); while (sync_go != id && cyc < start + limit);
    sync_wanted[s] = 0;
  endtask

  // With short_gaps set, valid stays low for 1 to 3 cycles before every beat
  bit short_gaps [2];

  // A plane-page sent with FLAG_TIMED_LAST raises last_waiting before its
  // final trailer and offers that beat so that it is taken in cycle last_at
  bit last_waiting [2];
  int last_at [2];

  task automatic put_beat(input int s, input logic [127:0] data, input logic last, input int gap);
    int count_before;
    while (gap > 0 && rand_range(rng_stream[s], 100) < gap) @(negedge clk);
    if (short_gaps[s]) repeat (1 + rand_range(rng_stream[s], 3)) @(negedge clk);
    in_valid[s] = 1'b1;
    in_data[s] = data;
    in_last[s] = last;
    count_before = accept_count[s];
    do @(negedge clk); while (accept_count[s] == count_before && !stream_abort[s]);
    in_valid[s] = 1'b0;
  endtask

  task automatic send_page(input int s, input logic [127:0] first, input logic [127:0] control,
                           input bit header_taken);
    int sectors;
    int error;
    int error_sector;
    int error_beat;
    int value;
    int variant;
    int gap;
    int record;
    int flags;
    logic [31:0] tag;
    logic [127:0] header;
    logic [127:0] sent;
    logic [127:0] data;
    logic [31:0] crc;
    bit cut;
    sectors = int'(control[119:112]);
    error = int'(control[111:104]);
    error_sector = int'(control[103:96]);
    error_beat = int'(control[95:80]);
    value = int'(control[79:72]);
    variant = int'(control[71:64]);
    gap = int'(control[63:56]);
    record = int'(control[55:40]);
    flags = int'(control[39:32]);
    tag = first[95:64];
    rec_stream_of[record] = s;
    for (int sector = 0; sector < sectors; sector++) begin
      header = first;
      header[10:9] = 2'(sector);
      if (error == ERR_SECTOR_NUMBER && sector == error_sector) header[10:9] = 2'(value);
      crc = crc_update128(32'hFFFFFFFF, header);
      sent = header;
      if (error == ERR_HEADER_BIT && sector == error_sector) sent[error_beat] = ~sent[error_beat];
      cut = error == ERR_HEADER_LAST && sector == error_sector;
      if (!(header_taken && sector == 0)) put_beat(s, sent, cut, gap);
      if (stream_abort[s]) return;
      if (sector == 0) rec_first[record] = accept_cycle[s];
      if (cut) continue;
      for (int beat = 0; beat < 256; beat++) begin
        data = data_beat(tag, sector, beat, variant);
        crc = crc_update128(crc, data);
        sent = data;
        if (error == ERR_DATA_BIT && sector == error_sector && beat == error_beat)
          sent[value] = ~sent[value];
        if (error == ERR_EARLY_LAST && sector == error_sector && beat == error_beat) begin
          put_beat(s, sent, 1'b1, gap);
          cut = 1;
          break;
        end
        put_beat(s, sent, 1'b0, gap);
        if (stream_abort[s]) return;
        if (sector == 0 && beat == 0) rec_data[record] = accept_cycle[s];
      end
      if (stream_abort[s]) return;
      if (cut) continue;
      if (error == ERR_TRAILER_CRC && sector == error_sector) crc = ~crc;
      if (error == ERR_TRAILER_NO_LAST && sector == error_sector) begin
        // The sector still ends here, on its 258th beat
        put_beat(s, {~data[127:32], crc}, 1'b0, gap);
      end else if (sector == sectors - 1 && (flags & FLAG_SYNC_LAST) != 0) begin
        sync_last_count[s]++;
        sync_point_limited(s, 1000000 + sync_last_count[s], 3000);
        put_beat(s, {~data[127:32], crc}, 1'b1, 0);
      end else if (sector == sectors - 1 && (flags & FLAG_TIMED_LAST) != 0) begin
        bit gaps_were;
        gaps_were = short_gaps[s];
        short_gaps[s] = 0;
        last_at[s] = 0;
        last_waiting[s] = 1;
        while (last_at[s] == 0 || cyc < last_at[s] - 1) @(negedge clk);
        last_waiting[s] = 0;
        put_beat(s, {~data[127:32], crc}, 1'b1, 0);
        short_gaps[s] = gaps_were;
        if (accept_cycle[s] != last_at[s])
          fail($sformatf("stream %0d: timed last beat taken at cycle %0d, planned %0d", s,
                         accept_cycle[s], last_at[s]));
      end else begin
        put_beat(s, {~data[127:32], crc}, 1'b1, gap);
      end
      if (stream_abort[s]) return;
    end
    rec_last[record] = accept_cycle[s];
    rec_done[record] = 1;
    final_beats[s].push_back(accept_cycle[s]);
    if (final_beats[s].size() > 8) void'(final_beats[s].pop_front());
    if ((flags & FLAG_TAKEN_AFTER_MARK) != 0
        && (marks[control[31:0]] < 0 || rec_last[record] <= marks[control[31:0]]))
      fail($sformatf("stream %0d: plane-page %h taken before mark %0d", s, first, control[31:0]));
    if (trace)
      $display("TRACE %0d stream %0d record %0d plane-page %h from %0d", cyc, s, record, first,
               rec_first[record]);
  endtask

  task automatic send_config(input int s, input logic [127:0] header, input bit bad_crc,
                             input int gap, input int record);
    logic [31:0] crc;
    crc = crc_update128(32'hFFFFFFFF, header);
    if (bad_crc) crc[5] = ~crc[5];
    rec_stream_of[record] = s;
    put_beat(s, header, 1'b0, gap);
    if (stream_abort[s]) return;
    rec_first[record] = accept_cycle[s];
    put_beat(s, {96'h0, crc}, 1'b1, gap);
    if (stream_abort[s]) return;
    rec_last[record] = accept_cycle[s];
    rec_done[record] = 1;
    final_beats[s].push_back(accept_cycle[s]);
    if (final_beats[s].size() > 8) void'(final_beats[s].pop_front());
  endtask

  task automatic send_raw(input int s, input logic [127:0] first, input int beats,
                          input int record, input bit trailer_last = 1'b1);
    logic [31:0] crc;
    logic [127:0] data;
    rec_stream_of[record] = s;
    crc = crc_update128(32'hFFFFFFFF, first);
    put_beat(s, first, 1'b0, 0);
    rec_first[record] = accept_cycle[s];
    data = first;
    for (int beat = 0; beat < beats - 2; beat++) begin
      data = data_beat(first[95:64], 0, beat, VARIANT_NORMAL);
      crc = crc_update128(crc, data);
      put_beat(s, data, 1'b0, 0);
    end
    put_beat(s, {~data[127:32], crc}, trailer_last, 0);
    rec_last[record] = accept_cycle[s];
    rec_done[record] = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Expectations from the testbench's own traffic

  function automatic bit pending_due();
    for (int d = 0; d < 16; d++) begin
      for (int i = 0; i < exp_pages[d].size(); i++)
        if (exp_pages[d][i].record <= 0 || rec_done[exp_pages[d][i].record]) return 1;
      for (int i = 0; i < exp_completions[d].size(); i++)
        if (exp_completions[d][i].record <= 0 || rec_done[exp_completions[d][i].record]) return 1;
    end
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < exp_reports[s].size(); i++)
        if (exp_reports[s][i].record <= 0 || rec_done[exp_reports[s][i].record]) return 1;
    for (int c = 0; c < 4; c++)
      if (ch_active[c]) return 1;
    return 0;
  endfunction

  function automatic int pending_count();
    int n;
    n = exp_reports[0].size() + exp_reports[1].size();
    for (int d = 0; d < 16; d++) n += exp_pages[d].size() + exp_completions[d].size();
    return n;
  endfunction

  task automatic report_pending();
    for (int s = 0; s < 2; s++)
      $display("  stream %0d: %0d beats taken, last at cycle %0d, valid %b ready %b", s,
               accept_count[s], accept_cycle[s], in_valid[s], in_ready[s]);
    $display("  st_valid %b st_ready %b ch_valid %b ch_ready %b", st_valid, st_ready, ch_valid,
             ch_ready);
    for (int d = 0; d < 16; d++) begin
      for (int i = 0; i < exp_pages[d].size(); i++)
        $display("  pending plane-page die %0d plane %0d page %0d wl %h record %0d (first beat %0d, done %0d)",
                 d, exp_pages[d][i].plane, exp_pages[d][i].page, exp_pages[d][i].wl,
                 exp_pages[d][i].record, rec_first[exp_pages[d][i].record],
                 rec_done[exp_pages[d][i].record]);
      for (int i = 0; i < exp_completions[d].size(); i++)
        $display("  pending completion %h", exp_completions[d][i].word);
    end
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < exp_reports[s].size(); i++)
        $display("  pending report from stream %0d: %h", s, exp_reports[s][i].word);
  endtask

  task automatic wait_idle(input int extra);
    while (pending_due()) @(negedge clk);
    repeat (extra) @(negedge clk);
  endtask

  task automatic expect_page(input int die, input int plane, input int page, input int mode,
                             input int wl, input logic [31:0] tag, input int sectors,
                             input int variant, input int record, input int index,
                             input int units);
    page_t p;
    p.channel = die / 4;
    p.die = die;
    p.plane = plane;
    p.page = page;
    p.mode = mode;
    p.sectors = sectors;
    p.wl = wl;
    p.tag = tag;
    p.crc = page_crc(tag, sectors, variant);
    p.record = record;
    p.index = index;
    p.units = units;
    p.variant = variant;
    p.after_mark = 0;
    p.before_mark = 0;
    p.unit = -1;
    exp_pages[die].push_back(p);
  endtask

  task automatic expect_report(input int source, input logic [63:0] word, input logic [63:0] mask,
                               input int record, input int alternate);
    report_t r;
    r.word = word;
    r.mask = mask;
    r.record = record;
    r.alternate_code = alternate;
    if (source == 2) exp_completions[int'(word[58:55])].push_back(r);
    else exp_reports[source].push_back(r);
  endtask

  function automatic logic [31:0] bench_tag(input int record, input int s);
    return 32'hB0000000 | 32'(record << 4) | 32'(s);
  endfunction

  // A plane-page from the testbench under a record chosen beforehand, with an
  // optional error from the case file's list
  task automatic bench_page_as(input int s, input int die, input int plane, input int page,
                               input int mode, input int wl, input int sectors, input int index,
                               input int units, input bit expected, input int gap,
                               input int record, input int error, input int error_sector);
    logic [127:0] control;
    logic [31:0] tag;
    tag = bench_tag(record, s);
    if (expected) expect_page(die, plane, page, mode, wl, tag, sectors, VARIANT_NORMAL, record,
                              index, units);
    control = '0;
    control[119:112] = 8'(sectors);
    control[111:104] = 8'(error);
    control[103:96] = 8'(error_sector);
    control[63:56] = 8'(gap);
    control[55:40] = 16'(record);
    send_page(s, sector_header(die, plane, page, mode, wl, tag, 0), control, 0);
  endtask

  task automatic bench_page(input int s, input int die, input int plane, input int page,
                            input int mode, input int wl, input int sectors, input int index,
                            input int units, input bit expected, input int gap,
                            output int record);
    record = new_record();
    bench_page_as(s, die, plane, page, mode, wl, sectors, index, units, expected, gap, record,
                  ERR_NONE, 0);
  endtask

  task automatic expect_completion(input int owner, input int die, input int mode, input int wl,
                                   input logic [31:0] tag);
    expect_report(2, status_word(ST_UNIT_COMPLETE, owner, die, 0, 0, mode, 0, wl, tag), '1, 0, 0);
  endtask

  task automatic expect_refusal(input int s, input int code, input int die, input int plane,
                                input int page, input int mode, input int wl, input int sector,
                                input int record);
    expect_report(s, status_word(code, s, die, plane, page, mode, sector, wl, 0), '1, record, 0);
  endtask

  task automatic bench_config(input int die_map, input int page_kb, input int planes,
                              input int answer);
    int record;
    logic [127:0] header;
    record = new_record();
    header = config_header(die_map, page_kb, planes);
    expect_report(0, status_word(answer, 0, 0, 0, 0, 0, 0, 0, header[31:0]), '1, record, 0);
    send_config(0, header, 0, 0, record);
  endtask

  // ---------------------------------------------------------------------------
  // Case files

  logic [127:0] case_words [FILE_WORDS];

  task automatic run_program(input int s, input int base, input int count);
    logic [127:0] first;
    logic [127:0] control;
    int op;
    int argument;
    int channel;
    for (int i = 0; i < count; i++) begin
      first = case_words[base + 2 * i];
      control = case_words[base + 2 * i + 1];
      op = int'(control[127:120]);
      argument = int'(control[31:0]);
      case (op)
        OP_PAGE: send_page(s, first, control, 0);
        OP_CONFIG: send_config(s, first, control[111:104] != 0, int'(control[63:56]),
                               int'(control[55:40]));
        OP_RAW: send_raw(s, first, argument, int'(control[55:40]),
                         (int'(control[39:32]) & FLAG_NO_LAST) == 0);
        OP_DELAY: repeat (argument) @(negedge clk);
        OP_SYNC: sync_point(s, argument);
        OP_WAIT_IDLE: wait_idle(argument);
        OP_STATUS_READY: begin
          if ((argument >> 8) == 0) begin
            st_ready_mode = (argument & 1) != 0 ? READY_HIGH : READY_LOW;
          end else begin
            fork
              automatic int delay = argument >> 8;
              automatic int level = (argument & 1) != 0 ? READY_HIGH : READY_LOW;
              begin
                repeat (delay) @(negedge clk);
                st_ready_mode = level;
              end
            join_none
          end
        end
        OP_CHANNEL_READY: begin
          channel = argument >> 24;
          ch_ready_mode[channel] = (argument >> 16) & 255;
          ch_ready_percent[channel] = argument & 'hFFFF;
        end
        OP_WAIT_START: begin
          while (!(rec_first[int'(control[55:40])] > 0)) @(negedge clk);
          while (cyc < rec_first[int'(control[55:40])] + argument) @(negedge clk);
        end
        OP_MARK: marks[argument] = cyc;
        OP_END: break;
        default: fail($sformatf("case file: unknown operation %0d", op));
      endcase
    end
  endtask

  task automatic run_case(input string name);
    string path;
    int host_count;
    int readback_count;
    int expect_count;
    int base;
    logic [127:0] first;
    logic [127:0] second;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < FILE_WORDS; i++) case_words[i] = '0;
    $readmemh(path, case_words);
    if (case_words[0][127:96] != 32'h50414731) begin
      fail($sformatf("case file %s missing or not a case file", path));
      return;
    end
    host_count = int'(case_words[0][95:64]);
    readback_count = int'(case_words[0][63:32]);
    expect_count = int'(case_words[0][31:0]);
    base = 2 + 2 * (host_count + readback_count);
    for (int i = 0; i < expect_count; i++) begin
      first = case_words[base + 2 * i];
      second = case_words[base + 2 * i + 1];
      if (first[127:120] == 8'(EXP_PAGE)) begin
        page_t p;
        p.channel = int'(first[119:112]);
        p.die = int'(first[111:108]);
        p.plane = int'(first[107:106]);
        p.page = int'(first[105:104]);
        p.mode = int'(first[103]);
        p.sectors = int'(first[102:96]);
        p.wl = int'(first[95:80]);
        p.tag = first[79:48];
        p.crc = first[47:16];
        p.record = int'(first[15:0]);
        p.index = int'(second[7:0]);
        p.units = int'(second[15:8]);
        p.variant = int'(second[23:16]);
        p.after_mark = int'(second[31:24]);
        p.before_mark = int'(second[39:32]);
        p.unit = int'(second[47:40]) - 1;
        exp_pages[p.die].push_back(p);
      end else begin
        expect_report(int'(first[119:112]), first[63:0], second[63:0], int'(second[79:64]), 0);
      end
    end
    if (next_record < 4096) next_record = 4096;
    fork
      run_program(0, 2, host_count);
      run_program(1, 2 + 2 * host_count, readback_count);
    join
    wait_idle(16);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset(input int cycles);
    @(negedge clk);
    #(rand_range(rng_test, 300) * 1ps);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    #(rand_range(rng_test, 300) * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic test_reset(input int cycles);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (cycles) @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    while (reset_rise_edge < 0 || cyc < reset_rise_edge + 2) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // TAP test data register

  int tap_update_cycle;

  task automatic tap_scan(input logic [63:0] shift_in, input bit do_update,
                          output logic [63:0] shift_out);
    @(negedge tck);
    tap_sel = 1'b1;
    tap_capture_dr = 1'b1;
    @(negedge tck);
    tap_capture_dr = 1'b0;
    tap_shift_dr = 1'b1;
    tap_tdi = shift_in[0];
    for (int i = 0; i < 64; i++) begin
      @(posedge tck);
      shift_out[i] = tap_tdo;
      if (check_enable && $isunknown(tap_tdo)) fail("tap_tdo unknown in Shift-DR");
      @(negedge tck);
      if (i < 63) tap_tdi = shift_in[i + 1];
      else tap_shift_dr = 1'b0;
    end
    @(negedge tck);
    if (do_update) tap_update_dr = 1'b1;
    @(posedge tck);
    if (do_update) tap_update_cycle = cyc;
    @(negedge tck);
    tap_update_dr = 1'b0;
    tap_sel = 1'b0;
    last_activity = cyc;
  endtask

  // Capture, then 128 shifts: the second 64 bits at tap_tdo are the first 64
  // entered at tap_tdi, and the register ends holding zeros
  task automatic tap_scan_through(input logic [63:0] pattern);
    logic [63:0] seen;
    @(negedge tck);
    tap_sel = 1'b1;
    tap_capture_dr = 1'b1;
    @(negedge tck);
    tap_capture_dr = 1'b0;
    tap_shift_dr = 1'b1;
    for (int i = 0; i < 128; i++) begin
      tap_tdi = i < 64 ? pattern[i] : 1'b0;
      @(posedge tck);
      if (i >= 64) seen[i - 64] = tap_tdo;
      @(negedge tck);
    end
    tap_shift_dr = 1'b0;
    @(negedge tck);
    tap_update_dr = 1'b1;
    @(negedge tck);
    tap_update_dr = 1'b0;
    tap_sel = 1'b0;
    last_activity = cyc;
    if (seen !== pattern)
      fail($sformatf("test register shifted %h through to tap_tdo as %h", pattern, seen));
  endtask

  function automatic logic [63:0] bist_control(input logic [25:0] mask);
    return {37'b0, mask, 1'b1};
  endfunction

  task automatic bist_start(input logic [25:0] mask);
    logic [63:0] result;
    tap_scan(bist_control(mask), 1, result);
  endtask

  // A start on an idle block. In zero-delay simulation the readies drop at
  // exactly the third rising edge of clk after the Update-DR edge; an edge at
  // the same instant is not counted.
  task automatic bist_start_timed(input logic [25:0] mask);
    logic [63:0] result;
    fork
      tap_scan(bist_control(mask), 1, result);
      begin
        realtime update;
        int edges;
        @(posedge tck iff (tap_sel && tap_update_dr));
        update = $realtime;
        edges = 0;
        if (hw_ready !== 1'b1 || rb_ready !== 1'b1)
          fail("BIST start: streams not ready before the Update-DR edge");
        while (edges < 6) begin
          @(posedge clk);
          if ($realtime > update) begin
            edges++;
            @(negedge clk);
            if (edges < 3 && (hw_ready !== 1'b1 || rb_ready !== 1'b1))
              fail($sformatf("BIST start: readies low after clk edge %0d from Update-DR, expected edge 3",
                             edges));
            if (edges >= 3 && (hw_ready !== 1'b0 || rb_ready !== 1'b0 || ch_valid !== 4'b0))
              fail($sformatf("BIST start: hw_ready %b rb_ready %b ch_valid %b after clk edge %0d from Update-DR",
                             hw_ready, rb_ready, ch_valid, edges));
          end
        end
        bist_latency_checks++;
      end
    join
  endtask

  task automatic bist_poll(output logic [63:0] result);
    tap_scan(64'h0, 1, result);
    if (result[63:44] != 0) fail($sformatf("BIST result bits [63:44] not zero: %h", result));
  endtask

  task automatic bist_wait_done(input int max_polls, output logic [63:0] result);
    for (int i = 0; i < max_polls; i++) begin
      bist_poll(result);
      if (result[0] && !result[3]) return;
    end
    fail($sformatf("BIST not done after %0d polls: %h", max_polls, result));
  endtask

  task automatic bist_check_pass(input logic [63:0] result, input string what);
    if (result[4:0] !== 5'b00001 || result[30:5] !== 26'b0)
      fail($sformatf("%s: result %h, expected done without fail, refused or aborted", what,
                     result));
    if (hw_ready !== 1'b1 || rb_ready !== 1'b1)
      fail($sformatf("%s: streams not ready after the run", what));
  endtask

  // Readies and channel valids low while the run must still be going
  task automatic bist_window(input int min_cycles);
    int start;
    start = tap_update_cycle;
    while (cyc < start + 12) @(negedge clk);
    bist_owns_banks = 1;
    while (cyc < start + min_cycles - 40) @(negedge clk);
    bist_owns_banks = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Figures

  task automatic print_figures();
    if (drain_count > 0) $display("FIGURE page_drain_cycles %0d", drain_max);
    if (latency_count > 0) $display("FIGURE first_beat_latency_cycles %0d", latency_max);
  endtask

  // Busy share of each channel between its first and last beat
  task automatic print_utilization(input real minimum);
    for (int c = 0; c < 4; c++) begin
      if (ch_beats[c] > 0) begin
        real busy;
        busy = 100.0 * ch_beats[c] / (ch_last_ever[c] - ch_first_ever[c] + 1);
        $display("FIGURE ch%0d_utilization_pct %0.1f", c, busy);
        if (busy < minimum)
          fail($sformatf("ch%0d busy %0.1f%% of the time, below %0.1f%%", c, busy, minimum));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed tests


  // Power virus: case file traffic, then the window of 20,000 saturated cycles
  int offered_cycles [2];
  int window_start;

  always @(posedge clk)
    if (window_start > 0 && cyc >= window_start && cyc < window_start + 20000)
      for (int s = 0; s < 2; s++) if (in_valid[s]) offered_cycles[s]++;

  task automatic test_virus();
    int start;
    window_start = -1;
    offered_cycles[0] = 0;
    offered_cycles[1] = 0;
    fork
      run_case("virus");
      begin
        while (first_channel_beat < 0) @(negedge clk);
        window_start = first_channel_beat;
      end
    join
    start = first_channel_beat;
    for (int s = 0; s < 2; s++)
      if (offered_cycles[s] < 19900)
        fail($sformatf("stream %0d offered beats in only %0d of the 20,000 window cycles", s,
                       offered_cycles[s]));
    $display("FIGURE virus_start_ns %0.1f", start * period_ns);
    $display("FIGURE virus_end_ns %0.1f", (start + 20000) * period_ns);
    print_utilization(95.0);
  endtask

  // A plane-page whose header is offered in the cycle rst_n falls and held
  // until the block takes it after reset. A beat taken before the reset
  // window is lost with the block's state, so the same header is offered again.
  task automatic offer_through_reset(input int s, input logic [127:0] header);
    int count_before;
    int fall;
    fall = reset_fall_edge;
    in_valid[s] = 1'b1;
    in_data[s] = header;
    in_last[s] = 1'b0;
    forever begin
      count_before = accept_count[s];
      do @(negedge clk); while (accept_count[s] == count_before);
      if (reset_fall_edge != fall && reset_rise_edge >= 0 && accept_cycle[s] > reset_rise_edge + 1)
        break;
    end
    in_valid[s] = 1'b0;
    if (accept_cycle[s] != reset_rise_edge + 2)
      fail($sformatf("stream %0d: header offered through reset taken at cycle %0d, release edge %0d",
                     s, accept_cycle[s], reset_rise_edge));
  endtask

  bit driver_busy [2];

  task automatic abort_streams();
    stream_abort[0] = 1;
    stream_abort[1] = 1;
    while (driver_busy[0] || driver_busy[1]) @(negedge clk);
    stream_abort[0] = 0;
    stream_abort[1] = 0;
  endtask

  // SLC units of `units` plane-pages on consecutive word lines; only the
  // first `pages` plane-pages of each are sent, so a short unit stays open
  task automatic traffic(input int s, input int die, input int count, input int sectors,
                         input int pages, input int units, input int wl);
    int record;
    int first;
    driver_busy[s] = 1;
    for (int i = 0; i < count && !stream_abort[s]; i++) begin
      for (int plane = 0; plane < pages && !stream_abort[s]; plane++) begin
        bench_page(s, die, plane, 0, 0, wl + i, sectors, plane, units, 1, 3, record);
        if (plane == 0) first = record;
      end
      if (pages == units && !stream_abort[s])
        expect_report(2, status_word(ST_UNIT_COMPLETE, s, die, 0, 0, 0, 0, wl + i,
                                     32'hB0000000 | 32'(first << 4) | 32'(s)), '1, record, 0);
    end
    driver_busy[s] = 0;
  endtask

  // The host offers a configuration packet through a core reset; it is taken
  // in the first cycle after release and applied.
  task automatic reset_with_config(input int cycles, input int page_kb, input int planes);
    logic [127:0] header;
    int record;
    header = config_header('hFFFF, page_kb, planes);
    record = new_record();
    @(negedge clk);
    fork
      core_reset(cycles);
      offer_through_reset(0, header);
    join
    rec_stream_of[record] = 0;
    expect_report(0, status_word(ST_CONFIG_APPLIED, 0, 0, 0, 0, 0, 0, 0, header[31:0]), '1,
                  record, 0);
    put_beat(0, {96'h0, crc_update128(32'hFFFFFFFF, header)}, 1'b1, 0);
    rec_last[record] = accept_cycle[0];
    rec_done[record] = 1;
  endtask

  // Configuration packets against a read-back header in the surrounding cycles
  task automatic test_config_race();
    logic [127:0] header;
    logic [127:0] control;
    int config_record;
    int page_record;
    int second_record;
    int code;
    int t_config;
    int t_header;
    logic [31:0] tag;
    bench_config('hFFFF, 4, 2, ST_CONFIG_APPLIED);
    wait_idle(8);
    for (int k = -4; k <= 6; k++) begin
      header = config_header('hFFFF, 4, 2);
      config_record = new_record();
      page_record = new_record();
      tag = 32'hC0000000 | 32'(page_record);
      expect_report(0, status_word(ST_CONFIG_APPLIED, 0, 0, 0, 0, 0, 0, 0, header[31:0]), '1,
                    config_record, ST_CONFIG_BUSY);
      expect_page(5, 0, 0, 0, 'h0700 + k + 8, tag, 1, VARIANT_NORMAL, page_record, 0, 2);
      control = '0;
      control[119:112] = 8'd1;
      control[55:40] = 16'(page_record);
      @(negedge clk);
      fork
        begin
          if (k < -1) repeat (-(k + 1)) @(negedge clk);
          send_config(0, header, 0, 0, config_record);
        end
        begin
          if (k > -1) repeat (k + 1) @(negedge clk);
          send_page(1, sector_header(5, 0, 0, 0, 'h0700 + k + 8, tag, 0), control, 0);
        end
      join
      while (rec_report_cycle[config_record] < 0) @(negedge clk);
      code = int'(rec_report[config_record][63:60]);
      t_config = rec_last[config_record];
      t_header = rec_first[page_record];
      $display("pag_tb: configuration %0d cycles from the read-back header: code %0d",
               t_config - t_header, code);
      if (t_header > t_config && code != ST_CONFIG_APPLIED)
        fail($sformatf("header %0d cycles after the configuration's last beat, answer %0d",
                       t_header - t_config, code));
      if (t_header <= t_config - 4 && code != ST_CONFIG_BUSY)
        fail($sformatf("header %0d cycles before the configuration's last beat, answer %0d",
                       t_config - t_header, code));
      if (code == ST_CONFIG_APPLIED && rec_report_cycle[config_record] >= rec_last[page_record])
        fail("configuration applied while a plane-page of a new unit was in flight");
      if (code == ST_CONFIG_BUSY && rec_report_cycle[config_record] <= rec_last[page_record])
        fail("configuration answered busy before the unit was opened");

      // Close the unit
      expect_report(2, status_word(ST_UNIT_COMPLETE, 1, 5, 0, 0, 0, 0, 'h0700 + k + 8, tag),
                    '1, 0, 0);
      bench_page(1, 5, 1, 0, 0, 'h0700 + k + 8, 1, 1, 2, 1, 0, second_record);
      wait_idle(8);
    end
  endtask

  // A core reset with every die's entry valid, plane-pages staged on every
  // channel, the status queue full and both streams inside a packet. After
  // release a configuration is applied at once, which needs an empty tracker
  // and no slot owned, and every die takes a new unit.
  task automatic reset_loaded();
    bench_config('hFFFF, 4, 2, ST_CONFIG_APPLIED);
    wait_idle(8);
    fork
      for (int d = 0; d < 8; d++) begin
        int record;
        bench_page(0, d, 0, 0, 0, 'h0F00 + d, 1, 0, 2, 1, 0, record);
      end
      for (int d = 8; d < 16; d++) begin
        int record;
        bench_page(1, d, 0, 0, 0, 'h0F00 + d, 1, 0, 2, 1, 0, record);
      end
    join
    wait_idle(8);
    st_ready_mode = READY_LOW;
    for (int c = 0; c < 4; c++) ch_ready_mode[c] = READY_LOW;
    for (int s = 0; s < 2; s++) begin
      fork
        automatic int stream = s;
        begin
          int record;
          driver_busy[stream] = 1;
          for (int i = 0; i < 4 && !stream_abort[stream]; i++)
            bench_page(stream, 8 * stream + 4 * (i % 2) + i / 2, 1, 0, 0,
                       'h0F00 + 8 * stream + 4 * (i % 2) + i / 2, 1, 1, 2, 1, 0, record);
          for (int i = 0; i < 5 && !stream_abort[stream]; i++) begin
            record = new_record();
            expect_report(stream, status_word(ST_FORMAT_ERROR, stream, 0, 0, 0, 0, 0, 0, 0), '1,
                          record, 0);
            send_raw(stream, {4'd3, 28'd0, 32'(record), 64'd0}, 2, record);
          end
          if (!stream_abort[stream])
            bench_page(stream, 8 * stream + 2, 1, 0, 0, 'h0F00 + 8 * stream + 2, 1, 1, 2, 1, 0,
                       record);
          driver_busy[stream] = 0;
        end
      join_none
    end
    repeat (3000) @(negedge clk);
    abort_streams();
    core_reset(8);
    wait_core_out_of_reset();
    st_ready_mode = READY_HIGH;
    for (int c = 0; c < 4; c++) ch_ready_mode[c] = READY_HIGH;
    bench_config('hFFFF, 4, 1, ST_CONFIG_APPLIED);
    for (int d = 0; d < 8; d++) begin
      fork
        traffic(0, d, 1, 1, 1, 1, 'h0F40 + d);
        traffic(1, d + 8, 1, 1, 1, 1, 'h0F48 + d);
      join
    end
    wait_idle(8);
  endtask

  // Scan shift on an idle block, then both resets. Nothing is judged until
  // the core reset has acted, since shifting scrambles the state.
  task automatic scan_episode();
    logic [63:0] result;
    wait_idle(8);
    @(negedge clk);
    check_enable = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (300) @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    @(negedge clk);
    fork
      core_reset(8);
      test_reset(4);
    join
    wait_core_out_of_reset();
    bench_config('hFFFF, 4, 2, ST_CONFIG_APPLIED);
    fork
      traffic(0, 4, 1, 1, 2, 2, 'h0F60);
      traffic(1, 13, 1, 1, 2, 2, 'h0F61);
    join
    wait_idle(8);
    bist_start(26'h3000000);
    bist_wait_done(8, result);
    bist_check_pass(result, "BIST after scan shift and both resets");
  endtask

  task automatic test_resets();
    int record;
    logic [127:0] control;
    logic [63:0] result;

    // rst_n alone at its minimum length in mid-traffic, with a header offered
    // on both streams in the cycle it falls and taken after release
    bench_config('hFFFF, 8, 2, ST_CONFIG_APPLIED);
    wait_idle(4);
    fork
      traffic(0, 0, 3, 2, 2, 2, 'h0800);
      traffic(1, 4, 3, 2, 2, 2, 'h0810);
    join_none
    repeat (2500) @(negedge clk);
    abort_streams();
    begin
      logic [127:0] host_header;
      logic [127:0] readback_header;
      int host_record;
      int readback_record;
      host_record = new_record();
      readback_record = new_record();
      host_header = sector_header(2, 0, 0, 0, 'h0820, 32'hA1000000 | 32'(host_record), 0);
      readback_header = sector_header(6, 0, 0, 1, 'h0821, 32'hA1000000 | 32'(readback_record), 0);
      @(negedge clk);
      fork
        core_reset(8);
        offer_through_reset(0, host_header);
        offer_through_reset(1, readback_header);
      join
      // Reset restores 16 KB plane-pages and four planes
      expect_page(2, 0, 0, 0, 'h0820, host_header[95:64], 4, VARIANT_NORMAL, host_record, 0, 4);
      expect_page(6, 0, 0, 1, 'h0821, readback_header[95:64], 4, VARIANT_NORMAL,
                  readback_record, 0, 12);
      control = '0;
      control[119:112] = 8'd4;
      fork
        begin
          control[55:40] = 16'(host_record);
          send_page(0, host_header, control, 1);
        end
        begin
          logic [127:0] c2;
          c2 = control;
          c2[55:40] = 16'(readback_record);
          send_page(1, readback_header, c2, 1);
        end
      join
    end
    wait_idle(8);

    // trst_n alone in mid-traffic: the test register clears, traffic goes on.
    // Units are open, so a start is refused first, which sets done.
    bist_start(26'h3000000);
    bist_wait_done(8, result);
    if (result[4:0] !== 5'b00011)
      fail($sformatf("start with units open: %h, expected done and refused", result));
    fork
      traffic(0, 3, 1, 4, 1, 4, 'h0830);
      traffic(1, 7, 1, 4, 1, 4, 'h0840);
      begin
        repeat (400) @(negedge clk);
        test_reset(4);
        bist_poll(result);
        if (result[4:0] !== 5'b0)
          fail($sformatf("test register after trst_n alone: %h, expected cleared", result));
      end
    join
    wait_idle(8);

    // Both resets together at their minimum lengths in mid-traffic
    bist_start(26'h3000000);
    bist_wait_done(8, result);
    if (result[4:0] !== 5'b00011)
      fail($sformatf("start with units open: %h, expected done and refused", result));
    fork
      traffic(0, 8, 1, 4, 1, 4, 'h0850);
      traffic(1, 12, 1, 4, 1, 4, 'h0860);
    join_none
    repeat (1500) @(negedge clk);
    abort_streams();
    fork
      core_reset(8);
      test_reset(4);
    join
    wait_core_out_of_reset();
    repeat (20) @(negedge tck);
    bist_poll(result);
    if (result[4:0] !== 5'b0)
      fail($sformatf("test register after both resets: %h, expected cleared", result));
    bench_config('hFFFF, 4, 1, ST_CONFIG_APPLIED);
    traffic(0, 9, 1, 1, 1, 1, 'h0870);
    wait_idle(8);
    bist_start(26'h3000000);
    bist_wait_done(8, result);
    bist_check_pass(result, "BIST after both resets");

    // rst_n in each cycle of the start handshake: the core either sees the
    // request edge and is cut, or leaves reset with the request high; both
    // end as an aborted run
    for (int k = 0; k < 8; k++) begin
      wait_idle(8);
      bist_start(26'h0000004);
      while (cyc < tap_update_cycle + k) @(negedge clk);
      reset_with_config(8, 4, 1);
      repeat (10) @(negedge tck);
      fork
        begin
          bist_poll(result);
          if (result[4:0] !== 5'b00101)
            fail($sformatf("rst_n %0d cycles after Update-DR: result %h, expected done and aborted",
                           k, result));
        end
        traffic(0, 10, 1, 1, 1, 1, 'h0880 + k);
      join
    end

    // trst_n in each tck cycle of the handshake: the run stops and the
    // register clears
    for (int k = 0; k < 4; k++) begin
      wait_idle(8);
      bist_start(26'h0000008);
      repeat (k) @(negedge tck);
      test_reset(4);
      repeat (5) @(negedge tck);
      @(negedge clk);
      if (hw_ready !== 1'b1 || rb_ready !== 1'b1)
        fail($sformatf("trst_n %0d tck cycles after Update-DR: streams not ready after the run stopped", k));
      bist_poll(result);
      if (result[4:0] !== 5'b0)
        fail($sformatf("trst_n %0d tck cycles after Update-DR: result %h, expected cleared", k,
                       result));
      traffic(1, 11, 1, 1, 1, 1, 'h0890 + k);
    end
    wait_idle(8);
    bist_start(26'h3000000);
    bist_wait_done(8, result);
    bist_check_pass(result, "BIST after the trst_n sweep");

    reset_loaded();
    scan_episode();
  endtask

  task automatic test_bist();
    logic [63:0] result;
    int record;
    int update;

    bench_config('hFFFF, 4, 1, ST_CONFIG_APPLIED);
    wait_idle(8);

    // Full run. Polls and a second start during it change nothing, and a
    // plane-page offered meanwhile is taken after the run.
    bist_start_timed(26'h3FFFFFF);
    update = tap_update_cycle;
    fork
      bist_window(16000);
      begin
        while (cyc < update + 100) @(negedge clk);
        traffic(0, 0, 1, 1, 1, 1, 'h0900);
        if (rec_first[next_record] >= 0 && rec_first[next_record] < update + 15960)
          fail($sformatf("plane-page taken %0d cycles into a BIST run", rec_first[next_record] - update));
      end
      begin
        bist_poll(result);
        if (result[0] !== 1'b0 || result[3] !== 1'b1)
          fail($sformatf("poll during the run: %h, expected active and not done", result));
        tap_scan(bist_control(26'h0000001), 1, result);
        bist_poll(result);
        if (result[0] !== 1'b0 || result[3] !== 1'b1)
          fail($sformatf("poll during the run: %h, expected active and not done", result));
        bist_wait_done(20, result);
        bist_check_pass(result, "full BIST run");
        if (cyc - update < 15000)
          fail($sformatf("full BIST run done after %0d cycles", cyc - update));
        tap_scan_through({fmix32(32'(seed)), fmix32(32'(seed + 1))});
        bist_poll(result);
        bist_check_pass(result, "poll after a finished run");
      end
    join
    wait_idle(8);

    // A start in mid-traffic is refused and the traffic is intact
    fork
      traffic(0, 1, 6, 1, 1, 1, 'h0910);
      traffic(1, 5, 6, 1, 1, 1, 'h0920);
      begin
        repeat (200) @(negedge clk);
        bist_start(26'h3FFFFFF);
        bist_wait_done(8, result);
        if (result[4:0] !== 5'b00011 || result[30:5] !== 26'b0)
          fail($sformatf("start in mid-traffic: %h, expected done and refused", result));
      end
    join
    wait_idle(8);

    // A core reset during a run: aborted is reported, then a new run passes
    bist_start_timed(26'h0000002);
    update = tap_update_cycle;
    fork
      bist_window(800);
      begin
        while (cyc < update + 800) @(negedge clk);
        core_reset(8);
      end
    join
    wait_core_out_of_reset();
    repeat (10) @(negedge tck);
    bist_poll(result);
    if (result[4:0] !== 5'b00101)
      fail($sformatf("core reset during a run: %h, expected done and aborted", result));
    bench_config('hFFFF, 4, 1, ST_CONFIG_APPLIED);
    wait_idle(8);
    bist_start_timed(26'h3000000);
    fork
      bist_window(1280);
      bist_wait_done(8, result);
    join
    bist_check_pass(result, "run after a core reset");

    // trst_n during a run: the run stops, readies return, a new run passes
    bist_start_timed(26'h0000004);
    update = tap_update_cycle;
    fork
      bist_window(600);
      begin
        while (cyc < update + 600) @(negedge clk);
        test_reset(4);
      end
    join
    repeat (5) @(negedge tck);
    @(negedge clk);
    if (hw_ready !== 1'b1 || rb_ready !== 1'b1) fail("streams not ready after trst_n stopped a run");
    bist_poll(result);
    if (result[4:0] !== 5'b0) fail($sformatf("after trst_n during a run: %h, expected cleared", result));
    traffic(1, 6, 2, 1, 1, 1, 'h0930);
    wait_idle(8);
    bist_start_timed(26'h3000000);
    bist_wait_done(8, result);
    bist_check_pass(result, "run after trst_n");

    // Both resets, then traffic and a run
    fork
      core_reset(8);
      test_reset(4);
    join
    wait_core_out_of_reset();
    bench_config('hFFFF, 4, 1, ST_CONFIG_APPLIED);
    traffic(0, 2, 1, 1, 1, 1, 'h0940);
    wait_idle(8);
    bist_start_timed(26'h0000100);
    bist_wait_done(8, result);
    bist_check_pass(result, "run after both resets");
  endtask

  // Cases from the protocol model's counterexamples
  task automatic test_protocol();
    int a [2];
    int b [6];
    int n_host;
    int t_last;
    int record;
    int offsets [$];

    bench_config('hFFFF, 4, 2, ST_CONFIG_APPLIED);
    wait_idle(8);

    // Die hand-over: the read-back stream starts the die's next unit k
    // cycles after the host's last beat of the previous one. Eight SLC runs,
    // then two with a TLC fold.
    for (int n = 0; n < 10; n++) begin
      int k;
      int die;
      int units;
      int wl_a;
      int wl_b;
      k = n < 8 ? n + 1 : n - 7;
      die = n < 8 ? (n % 4) * 4 + n / 4 : (n == 8 ? 2 : 6);
      units = n < 8 ? 2 : 6;
      wl_a = 'h010 + 2 * n;
      wl_b = 'h011 + 2 * n;
      a[0] = new_record();
      a[1] = new_record();
      for (int i = 0; i < units; i++) b[i] = new_record();
      n_host = accept_count[0];
      fork
        begin
          bench_page_as(0, die, 0, 0, 0, wl_a, 1, 0, 2, 1, 0, a[0], ERR_NONE, 0);
          bench_page_as(0, die, 1, 0, 0, wl_a, 1, 1, 2, 1, 0, a[1], ERR_NONE, 0);
          expect_completion(0, die, 0, wl_a, bench_tag(a[0], 0));
        end
        begin
          while (accept_count[0] < n_host + 516) @(negedge clk);
          t_last = accept_cycle[0];
          while (cyc < t_last + k - 1) @(negedge clk);
          for (int i = 0; i < units; i++)
            bench_page_as(1, die, i % 2, i / 2, units == 6, wl_b, 1, i, units, 1, 0, b[i],
                          ERR_NONE, 0);
          expect_completion(1, die, units == 6, wl_b, bench_tag(b[0], 1));
          if (rec_first[b[0]] != t_last + k)
            fail($sformatf("hand-over: read-back header taken %0d cycles after the host's last beat, wanted %0d",
                           rec_first[b[0]] - t_last, k));
        end
      join
    end
    wait_idle(8);

    // Index past the unit: a third SLC plane-page for a unit waiting to drain
    // has page type 1, a format error, from either stream
    ch_ready_mode[0] = READY_LOW;
    a[0] = new_record();
    a[1] = new_record();
    bench_page_as(0, 1, 0, 0, 0, 'h030, 1, 0, 2, 1, 0, a[0], ERR_NONE, 0);
    bench_page_as(0, 1, 1, 0, 0, 'h030, 1, 1, 2, 1, 0, a[1], ERR_NONE, 0);
    expect_completion(0, 1, 0, 'h030, bench_tag(a[0], 0));
    for (int s = 0; s < 2; s++) begin
      record = new_record();
      expect_refusal(s, ST_FORMAT_ERROR, 1, 0, 1, 0, 'h030, 0, record);
      bench_page_as(s, 1, 0, 1, 0, 'h030, 1, 2, 2, 0, 0, record, ERR_NONE, 0);
      while (rec_report_cycle[record] < 0) @(negedge clk);
    end
    ch_ready_mode[0] = READY_HIGH;
    wait_idle(8);
    bench_config('hFFFF, 4, 2, ST_CONFIG_APPLIED);
    wait_idle(8);

    // Unit overtaken after a drop: the host's first plane-page fails its CRC,
    // its second is refused, and the read-back stream's unit goes first
    a[0] = new_record();
    a[1] = new_record();
    b[0] = new_record();
    b[1] = new_record();
    expect_refusal(0, ST_CRC_ERROR, 0, 0, 0, 0, 'h040, 0, a[0]);
    expect_refusal(0, ST_ORDER_ERROR, 0, 1, 0, 0, 'h040, 0, a[1]);
    n_host = accept_count[0];
    fork
      begin
        bench_page_as(0, 0, 0, 0, 0, 'h040, 1, 0, 2, 0, 0, a[0], ERR_TRAILER_CRC, 0);
        bench_page_as(0, 0, 1, 0, 0, 'h040, 1, 1, 2, 0, 0, a[1], ERR_NONE, 0);
      end
      begin
        while (accept_count[0] < n_host + 516) @(negedge clk);
        bench_page_as(1, 0, 0, 0, 0, 'h050, 1, 0, 2, 1, 0, b[0], ERR_NONE, 0);
        bench_page_as(1, 0, 1, 0, 0, 'h050, 1, 1, 2, 1, 0, b[1], ERR_NONE, 0);
        expect_completion(1, 0, 0, 'h050, bench_tag(b[0], 1));
      end
    join
    wait_idle(8);
    bench_page_as(0, 0, 0, 0, 0, 'h040, 1, 0, 2, 1, 0, a[0], ERR_NONE, 0);
    bench_page_as(0, 0, 1, 0, 0, 'h040, 1, 1, 2, 1, 0, a[1], ERR_NONE, 0);
    expect_completion(0, 0, 0, 'h040, bench_tag(a[0], 0));
    wait_idle(8);

    // Plane 0 then plane 1 at full rate, and a fold sent back to back
    fork
      begin
        traffic(0, 1, 2, 1, 2, 2, 'h0A0);
      end
      begin
        for (int i = 0; i < 6; i++) begin
          b[i] = new_record();
          bench_page_as(1, 5, i % 2, i / 2, 1, 'h0B0, 1, i, 6, 1, 0, b[i], ERR_NONE, 0);
        end
        expect_completion(1, 5, 1, 'h0B0, bench_tag(b[0], 1));
      end
    join
    wait_idle(8);

    // A fold's commit of index i beside the completion of index i - 1: the
    // last beat of i - 1 is held at channel 2 and released a chosen number
    // of cycles after the last intake beat of i
    ch_ready_mode[2] = READY_HOLD_LAST;
    ch_release[2] = 1 << 30;
    for (int u = 0; u < 4; u++) begin
      for (int i = 0; i < 6; i++) begin
        b[i] = new_record();
        if (i > 0) begin
          while (!(ch_active[2] && ch_first_cycle[2] >= 0)) @(negedge clk);
          while (cyc < ch_first_cycle[2] + 1023 - 262) @(negedge clk);
        end
        bench_page_as(1, 8, i % 2, i / 2, 1, 'h0C0 + u, 1, i, 6, 1, 0, b[i], ERR_NONE, 0);
        if (i > 0) begin
          int offset;
          offset = (u + 2 * i) % 7 - 1;
          ch_release[2] = rec_last[b[i]] + offset;
          while (ch_active[2] && ch_beat[2] < 1023) @(negedge clk);
          while (ch_active[2] && ch_page_now[2].index == i - 1) @(negedge clk);
          offsets.push_back(ch_done_cycle[2] - rec_last[b[i]]);
          ch_release[2] = 1 << 30;
        end
      end
      expect_completion(1, 8, 1, 'h0C0 + u, bench_tag(b[0], 1));
      while (!(ch_active[2] && ch_beat[2] >= 1023)) @(negedge clk);
      ch_release[2] = cyc;
      wait_idle(8);
    end
    ch_ready_mode[2] = READY_HIGH;
    $write("pag_tb: fold drain ends against the next commit's last beat:");
    foreach (offsets[i]) $write(" %0d", offsets[i]);
    $write("\n");

    // Both streams open one die in the same cycle: the host's unit goes in,
    // the read-back plane-page is refused and later resent
    a[0] = new_record();
    a[1] = new_record();
    b[0] = new_record();
    b[1] = new_record();
    expect_refusal(1, ST_ORDER_ERROR, 0, 0, 0, 0, 'h070, 0, b[0]);
    @(negedge clk);
    fork
      begin
        bench_page_as(0, 0, 0, 0, 0, 'h060, 1, 0, 2, 1, 0, a[0], ERR_NONE, 0);
        bench_page_as(0, 0, 1, 0, 0, 'h060, 1, 1, 2, 1, 0, a[1], ERR_NONE, 0);
        expect_completion(0, 0, 0, 'h060, bench_tag(a[0], 0));
      end
      bench_page_as(1, 0, 0, 0, 0, 'h070, 1, 0, 2, 0, 0, b[0], ERR_NONE, 0);
    join
    if (rec_first[a[0]] != rec_first[b[0]])
      fail($sformatf("same-cycle headers taken at cycles %0d and %0d", rec_first[a[0]],
                     rec_first[b[0]]));
    wait_idle(8);
    bench_page_as(1, 0, 0, 0, 0, 'h070, 1, 0, 2, 1, 0, b[0], ERR_NONE, 0);
    bench_page_as(1, 0, 1, 0, 0, 'h070, 1, 1, 2, 1, 0, b[1], ERR_NONE, 0);
    expect_completion(1, 0, 0, 'h070, bench_tag(b[0], 1));
    wait_idle(8);

    test_handover_sweep();
    test_completion_sweep(-7, 3);
  endtask

  // Die hand-over in both directions, with the next unit's first header taken
  // from four cycles before to four cycles after the last beat of the die's
  // open unit on the other stream. The lookup must wait until that last
  // plane-page is committed, so both units go through in every case. The
  // host sends with valid gaps of 1 to 3 cycles.
  task automatic test_handover_sweep();
    int seen [2][int];
    bench_config('hFFFF, 4, 2, ST_CONFIG_APPLIED);
    wait_idle(8);
    short_gaps[0] = 1;
    for (int n = 0; n < 18; n++) begin
      int first;
      int second;
      int k;
      int die;
      int wl_a;
      int wl_b;
      int a [2];
      int b [2];
      logic [127:0] header;
      logic [127:0] control;
      first = n % 2 == 0 ? 1 : 0;
      second = 1 - first;
      k = n / 2 - 4;
      die = (5 * n + 3) % 16;
      wl_a = 'h0D00 + 2 * n;
      wl_b = wl_a + 1;
      for (int i = 0; i < 2; i++) begin
        a[i] = new_record();
        b[i] = new_record();
      end
      for (int i = 0; i < 2; i++)
        expect_page(die, i, 0, 0, wl_a, bench_tag(a[i], first), 1, VARIANT_NORMAL, a[i], i, 2);
      for (int i = 0; i < 2; i++)
        expect_page(die, i, 0, 0, wl_b, bench_tag(b[i], second), 1, VARIANT_NORMAL, b[i], i, 2);
      expect_completion(first, die, 0, wl_a, bench_tag(a[0], first));
      expect_completion(second, die, 0, wl_b, bench_tag(b[0], second));
      fork
        begin
          bench_page_as(first, die, 0, 0, 0, wl_a, 1, 0, 2, 0, 0, a[0], ERR_NONE, 0);
          control = '0;
          control[119:112] = 8'd1;
          control[55:40] = 16'(a[1]);
          control[39:32] = 8'(FLAG_TIMED_LAST);
          send_page(first, sector_header(die, 1, 0, 0, wl_a, bench_tag(a[1], first), 0), control,
                    0);
        end
        begin
          logic [127:0] control_b;
          bit gaps_were;
          int target;
          header = sector_header(die, 0, 0, 0, wl_b, bench_tag(b[0], second), 0);
          control_b = '0;
          control_b[119:112] = 8'd1;
          control_b[55:40] = 16'(b[0]);
          while (!last_waiting[first]) @(negedge clk);
          last_at[first] = cyc + 6;
          target = last_at[first] + k;
          while (cyc < target - 1) @(negedge clk);
          gaps_were = short_gaps[second];
          short_gaps[second] = 0;
          put_beat(second, header, 1'b0, 0);
          short_gaps[second] = gaps_were;
          send_page(second, header, control_b, 1);
          bench_page_as(second, die, 1, 0, 0, wl_b, 1, 1, 2, 0, 0, b[1], ERR_NONE, 0);
        end
      join
      if (rec_first[b[0]] - rec_last[a[1]] != k)
        fail($sformatf("hand-over to stream %0d: header taken %0d cycles from the last beat, planned %0d",
                       second, rec_first[b[0]] - rec_last[a[1]], k));
      seen[second][rec_first[b[0]] - rec_last[a[1]]] = 1;
    end
    wait_idle(8);
    short_gaps[0] = 0;
    for (int s = 0; s < 2; s++)
      for (int k = -4; k <= 4; k++)
        if (!seen[s].exists(k))
          fail($sformatf("hand-over to stream %0d never met the last beat at offset %0d", s, k));
  endtask

  // A unit's first commit, which allocates the die's second entry and writes
  // its descriptor, against the completion of the die's previous unit, which
  // reads its own, in every relative cycle. The previous unit's last beat is
  // held at channel 2 and released a chosen number of cycles from the new
  // unit's last intake beat. The new unit's second plane-page then checks the
  // entry's next index, and both completion reports their descriptors.
  task automatic test_completion_sweep(input int from, input int to);
    int die;
    die = 10;
    ch_ready_mode[2] = READY_HOLD_LAST;
    ch_release[2] = 0;
    for (int offset = from; offset <= to; offset++) begin
      int a [2];
      int b [2];
      int wl_a;
      int wl_b;
      wl_a = 'h0E00 + 2 * (offset - from);
      wl_b = wl_a + 1;
      for (int i = 0; i < 2; i++) begin
        a[i] = new_record();
        b[i] = new_record();
      end
      for (int i = 0; i < 2; i++)
        expect_page(die, i, 0, 0, wl_a, bench_tag(a[i], 1), 1, VARIANT_NORMAL, a[i], i, 2);
      for (int i = 0; i < 2; i++)
        expect_page(die, i, 0, 0, wl_b, bench_tag(b[i], 0), 1, VARIANT_NORMAL, b[i], i, 2);
      expect_completion(1, die, 0, wl_a, bench_tag(a[0], 1));
      expect_completion(0, die, 0, wl_b, bench_tag(b[0], 0));
      fork
        begin
          bench_page_as(1, die, 0, 0, 0, wl_a, 1, 0, 2, 0, 0, a[0], ERR_NONE, 0);
          bench_page_as(1, die, 1, 0, 0, wl_a, 1, 1, 2, 0, 0, a[1], ERR_NONE, 0);
        end
        begin
          logic [127:0] control;
          while (!rec_done[a[1]]) @(negedge clk);
          control = '0;
          control[119:112] = 8'd1;
          control[55:40] = 16'(b[0]);
          control[39:32] = 8'(FLAG_TIMED_LAST);
          send_page(0, sector_header(die, 0, 0, 0, wl_b, bench_tag(b[0], 0), 0), control, 0);
          bench_page_as(0, die, 1, 0, 0, wl_b, 1, 1, 2, 0, 0, b[1], ERR_NONE, 0);
        end
        begin
          while (!(ch_active[2] && ch_page_now[2].record == a[1])) @(negedge clk);
          ch_release[2] = 1 << 30;
          while (!(last_waiting[0] && ch_beat[2] == 1023)) @(negedge clk);
          last_at[0] = cyc + 16;
          ch_release[2] = last_at[0] + offset;
          while (ch_active[2] && ch_page_now[2].record == a[1]) @(negedge clk);
          if (ch_done_cycle[2] != last_at[0] + offset)
            fail($sformatf("completion sweep: last beat taken at %0d, planned %0d",
                           ch_done_cycle[2], last_at[0] + offset));
          ch_release[2] = 0;
        end
      join
      wait_idle(4);
    end
    ch_ready_mode[2] = READY_HIGH;
  endtask


  // ---------------------------------------------------------------------------
  // Full dies
  //
  // The status queue is filled with answers and then let through one word at
  // a time, so each credit lets one held unit completion in and frees that
  // unit's entry. At 64 entries a die is full with two drained units waiting
  // for their completions and two staged in its channel's slots.

  // Counts from the event that ends a wait to the waiting intake's next
  // beat (Tracker rules): 14 to 16 from the channel's last beat of the unit
  // that frees, 4 to 6 from its unit-complete word and 8 to 10 from the other
  // stream's last beat, or 7 to 9 from its failing beat. A free released by a
  // credit gives 8 to 10 from the credit's word, and a claim that waits for a
  // slot gives its next beat 5 cycles after the channel's last beat of the
  // plane-page that frees it; these two are this design's own figures.
  localparam int FREE_FROM_LAST = 14;
  localparam int FREE_FROM_WORD = 4;
  localparam int FROM_COMMIT = 8;
  localparam int FROM_DROP = 7;
  localparam int FROM_CREDIT = 8;
  localparam int SLOT_TO_BEAT = 5;
  localparam int RETRY_SPREAD = 2;

  task automatic status_credit(output int taken);
    st_credits++;
    while (st_credits > 0) @(negedge clk);
    taken = st_take_cycle;
  endtask

  task automatic hold_status(input int answers);
    st_credits = 0;
    st_ready_mode = READY_CREDIT;
    repeat (answers) bench_config('hFFFF, 4, 1, ST_CONFIG_APPLIED);
  endtask

  // A one-plane SLC unit whose first header is taken in cycle `at`
  task automatic unit_at(input int s, input int die, input int wl, input logic [31:0] tag,
                         input int record, input int at);
    logic [127:0] header;
    logic [127:0] control;
    header = sector_header(die, 0, 0, 0, wl, tag, 0);
    control = '0;
    control[119:112] = 8'd1;
    control[55:40] = 16'(record);
    while (cyc < at - 1) @(negedge clk);
    put_beat(s, header, 1'b0, 0);
    if (accept_cycle[s] != at)
      fail($sformatf("stream %0d: header taken at cycle %0d, planned %0d", s, accept_cycle[s], at));
    send_page(s, header, control, 1);
  endtask

  // Units of the die that fill it, from the host; returns once the channel
  // holds what it can drain with the completions held
  task automatic park_units(input int die, input int count, input int wl, inout int held[$]);
    int record;
    int drained;
    for (int i = 0; i < count; i++) begin
      bench_page(0, die, 0, 0, 0, wl + i, 1, 0, 1, 1, 0, record);
      expect_completion(0, die, 0, wl + i, bench_tag(record, 0));
      held.push_back(record);
    end
    do begin
      @(negedge clk);
      drained = 0;
      foreach (held[i]) if (rec_drained[held[i]] >= 0) drained++;
    end while (drained < (count < 2 ? count : 2));
    repeat (20) @(negedge clk);
  endtask

  // Port-level bound for the plane-pages that passed a full die. Passer k is
  // held[GROUP + k] and takes the entry of held[k], which frees once credit k
  // is taken and that unit has drained. It may also wait for the other
  // stream's commit, and with both of the channel's slots owned for the next
  // plane-page to leave, which at 64 entries is always the case. The latest
  // of these events gives the window of its next beat.
  task automatic check_passers(input int held[$], input int credit[$], input string what);
    for (int k = 0; k < credit.size() && GROUP + k < held.size(); k++) begin
      int q;
      int early;
      int late;
      int owners;
      int next_leave;
      q = held[GROUP + k];
      early = credit[k] + FROM_CREDIT;
      if (rec_drained[held[k]] + FREE_FROM_LAST > early) early = rec_drained[held[k]] + FREE_FROM_LAST;
      if (rec_last[held[GROUP + k - 1]] + FROM_COMMIT > early)
        early = rec_last[held[GROUP + k - 1]] + FROM_COMMIT;
      late = early + RETRY_SPREAD;
      owners = 0;
      next_leave = -1;
      foreach (held[i]) begin
        if (i == GROUP + k) continue;
        if (rec_last[held[i]] + 4 <= early && (rec_drained[held[i]] < 0 || rec_drained[held[i]] > early)) begin
          owners++;
          if (next_leave < 0 || rec_drained[held[i]] < next_leave) next_leave = rec_drained[held[i]];
        end
      end
      if (owners >= 2 && next_leave + SLOT_TO_BEAT > late) begin
        early = next_leave + SLOT_TO_BEAT;
        late = early;
      end
      turn_checks++;
      if (rec_data[q] < early || rec_data[q] > late)
        fail($sformatf("%s: passer %0d took its next beat at %0d, expected %0d to %0d", what, k,
                       rec_data[q], early, late));
      if (trace)
        $display("TRACE %s passer %0d credit %0d drained %0d other %0d owners %0d window %0d %0d beat %0d",
                 what, k, credit[k], rec_drained[held[k]], rec_last[held[GROUP + k - 1]], owners,
                 early, late, rec_data[q]);
    end
  endtask

  // Both intakes wait on one full die. The one whose lookup waited first has
  // the die's turn and gets the first entry to free, the other the second,
  // and they alternate while both keep waiting. The read-back header comes
  // `lag` cycles after the host's; at 0 both wait first in one cycle and the
  // host takes the turn.
  task automatic turn_case(input int die, input int lag, input int units, input int wl);
    int held [$];
    int credit [$];
    int first;
    int records [2][$];
    int start;
    first = lag < 0 ? 1 : 0;
    hold_status(8);
    park_units(die, GROUP, wl, held);
    for (int i = 0; i < units; i++)
      for (int n = 0; n < 2; n++) begin
        int s;
        int record;
        s = n == 0 ? first : 1 - first;
        record = new_record();
        records[s].push_back(record);
        held.push_back(record);
        expect_page(die, 0, 0, 0, wl + 16 + 2 * i + s, bench_tag(record, s), 1, VARIANT_NORMAL,
                    record, 0, 1);
        expect_completion(s, die, 0, wl + 16 + 2 * i + s, bench_tag(record, s));
      end
    start = cyc + 4;
    fork
      for (int i = 0; i < units; i++)
        if (i == 0)
          unit_at(0, die, wl + 16, bench_tag(records[0][0], 0), records[0][0],
                  start + (lag < 0 ? -lag : 0));
        else
          bench_page_as(0, die, 0, 0, 0, wl + 16 + 2 * i, 1, 0, 1, 0, 0, records[0][i], ERR_NONE, 0);
      for (int i = 0; i < units; i++)
        if (i == 0)
          unit_at(1, die, wl + 17, bench_tag(records[1][0], 1), records[1][0],
                  start + (lag > 0 ? lag : 0));
        else
          bench_page_as(1, die, 0, 0, 0, wl + 17 + 2 * i, 1, 0, 1, 0, 0, records[1][i], ERR_NONE, 0);
      begin
        int taken;
        repeat (40) @(negedge clk);
        if (rec_data[records[0][0]] >= 0 || rec_data[records[1][0]] >= 0)
          fail($sformatf("die %0d full: a plane-page went ahead without a free entry", die));
        for (int k = 0; k < 2 * units; k++) begin
          while (rec_drained[held[k]] < 0) @(negedge clk);
          // every other credit comes while the last passer still holds the die
          if (k % 2 == 1) repeat (30) @(negedge clk);
          else if (k > 0) while (!rec_done[held[GROUP + k - 1]]) @(negedge clk);
          repeat (k % 3) @(negedge clk);
          status_credit(taken);
          credit.push_back(taken);
        end
      end
    join
    st_ready_mode = READY_HIGH;
    wait_idle(8);
    check_passers(held, credit, $sformatf("turn die %0d lag %0d", die, lag));
  endtask

  // The protocol model's counterexample of the earlier wait rule (A, X and B
  // as in the model's trace). A fails its CRC, X takes the die's last entry
  // and stays staged, B waits on the read-back stream and the host's resend
  // of A waits `offset` cycles later. Under that rule the two waits blocked
  // each other for good once an entry freed. B waited first, so B takes the
  // first free and A the second; with `late` the second free comes after B's
  // commit, else while B still holds the die.
  task automatic livelock_case(input int die, input int offset, input bit late);
    int held [$];
    int credit [$];
    int a;
    int resend;
    int x;
    int b;
    int taken;
    int start;
    int channel;
    channel = die / 4;
    st_ready_mode = READY_CREDIT;
    st_credits = 0;
    a = new_record();
    expect_refusal(0, ST_CRC_ERROR, die, 0, 0, 0, 'h010, 0, a);
    bench_page_as(0, die, 0, 0, 0, 'h010, 1, 0, 1, 0, 0, a, ERR_TRAILER_CRC, 0);
    repeat (7) bench_config('hFFFF, 4, 1, ST_CONFIG_APPLIED);
    park_units(die, GROUP - 1, 'h040, held);
    ch_ready_mode[channel] = READY_LOW;
    x = new_record();
    bench_page_as(0, die, 0, 0, 0, 'h020, 1, 0, 1, 1, 0, x, ERR_NONE, 0);
    expect_completion(0, die, 0, 'h020, bench_tag(x, 0));
    held.push_back(x);
    b = new_record();
    resend = new_record();
    held.push_back(b);
    held.push_back(resend);
    expect_page(die, 0, 0, 0, 'h030, bench_tag(b, 1), 1, VARIANT_NORMAL, b, 0, 1);
    expect_completion(1, die, 0, 'h030, bench_tag(b, 1));
    expect_page(die, 0, 0, 0, 'h010, bench_tag(a, 0), 1, VARIANT_NORMAL, resend, 0, 1);
    expect_completion(0, die, 0, 'h010, bench_tag(a, 0));
    repeat (10) @(negedge clk);
    start = cyc + 4;
    fork
      unit_at(1, die, 'h030, bench_tag(b, 1), b, start);
      unit_at(0, die, 'h010, bench_tag(a, 0), resend, start + offset);
      begin
        repeat (offset + 30) @(negedge clk);
        ch_ready_mode[channel] = READY_HIGH;
        while (rec_drained[held[0]] < 0) @(negedge clk);
        repeat (20) @(negedge clk);
        if (rec_data[b] >= 0 || rec_data[resend] >= 0)
          fail("livelock case: a plane-page went ahead without a free entry");
        status_credit(taken);
        credit.push_back(taken);
        while (rec_drained[held[1]] < 0) @(negedge clk);
        if (late) while (!rec_done[b]) @(negedge clk);
        else while (rec_data[b] < 0) @(negedge clk);
        repeat (10 + offset) @(negedge clk);
        status_credit(taken);
        credit.push_back(taken);
      end
    join
    st_ready_mode = READY_HIGH;
    wait_idle(8);
    check_passers(held, credit, $sformatf("livelock die %0d offset %0d", die, offset));
  endtask

  // The counts of the wait's end at the ports, with the status queue empty
  // and the channel idle. Intake `wait_stream` takes its header `lead` cycles
  // before the other stream's last beat of a one-plane unit on the same die,
  // which commits, or fails its CRC, or at 16 entries takes the die's only
  // entry, which frees when the unit's last beat leaves the channel.
  int free_lookup [2];

  localparam int CASE_COMMIT = 0;
  localparam int CASE_DROP = 1;
  localparam int CASE_FREE = 2;

  task automatic wait_count(input int kind, input int die, input int wait_stream, input int lead,
                            input int wl);
    int other;
    int first;
    int waiter;
    int end_at;
    int event_at;
    int word_at;
    int channel;
    logic [127:0] control;
    other = 1 - wait_stream;
    channel = die / 4;
    first = new_record();
    waiter = new_record();
    if (kind == CASE_DROP)
      expect_refusal(other, ST_CRC_ERROR, die, 0, 0, 0, wl, 0, first);
    else begin
      expect_page(die, 0, 0, 0, wl, bench_tag(first, other), 1, VARIANT_NORMAL, first, 0, 1);
      expect_completion(other, die, 0, wl, bench_tag(first, other));
    end
    expect_page(die, 0, 0, 0, wl + 1, bench_tag(waiter, wait_stream), 1, VARIANT_NORMAL, waiter, 0, 1);
    expect_completion(wait_stream, die, 0, wl + 1, bench_tag(waiter, wait_stream));
    if (kind == CASE_FREE) begin
      ch_ready_mode[channel] = READY_HOLD_LAST;
      ch_release[channel] = 1 << 30;
    end
    control = '0;
    control[119:112] = 8'd1;
    control[111:104] = 8'(kind == CASE_DROP ? ERR_TRAILER_CRC : ERR_NONE);
    control[55:40] = 16'(first);
    control[39:32] = 8'(FLAG_TIMED_LAST);
    fork
      send_page(other, sector_header(die, 0, 0, 0, wl, bench_tag(first, other), 0), control, 0);
      begin
        // nothing meets the first plane-page, so its lookup must not wait
        while (rec_data[first] < 0) @(negedge clk);
        if (rec_data[first] - rec_first[first] != free_lookup[other])
          fail($sformatf("die %0d stream %0d: next beat %0d cycles after a first header that nothing met, expected %0d",
                         die, other, rec_data[first] - rec_first[first], free_lookup[other]));
      end
      begin
        while (!last_waiting[other]) @(negedge clk);
        last_at[other] = cyc + 12;
        if (kind == CASE_FREE) begin
          while (!rec_done[first]) @(negedge clk);
          unit_at(wait_stream, die, wl + 1, bench_tag(waiter, wait_stream), waiter, cyc + 8);
        end else begin
          unit_at(wait_stream, die, wl + 1, bench_tag(waiter, wait_stream), waiter,
                  last_at[other] - lead);
        end
      end
      if (kind == CASE_FREE) begin
        while (!(ch_active[channel] && ch_beat[channel] == 1023)) @(negedge clk);
        while (rec_first[waiter] < 0) @(negedge clk);
        repeat (20 + lead) @(negedge clk);
        ch_release[channel] = cyc + 1;
        while (rec_drained[first] < 0) @(negedge clk);
        ch_ready_mode[channel] = READY_HIGH;
        while (complete_cycle[die] < rec_drained[first]) @(negedge clk);
        word_at = complete_cycle[die];
      end
    join
    wait_idle(8);
    end_at = rec_data[waiter];
    case (kind)
      CASE_COMMIT: event_at = rec_last[first] + FROM_COMMIT;
      CASE_DROP: event_at = rec_last[first] + FROM_DROP;
      default: event_at = rec_drained[first] + FREE_FROM_LAST;
    endcase
    turn_checks++;
    if (end_at < event_at || end_at > event_at + RETRY_SPREAD)
      fail($sformatf("wait count %0d, stream %0d lead %0d: next beat at %0d, expected %0d to %0d",
                     kind, wait_stream, lead, end_at, event_at, event_at + RETRY_SPREAD));
    if (kind == CASE_FREE && (end_at < word_at + FREE_FROM_WORD
                              || end_at > word_at + FREE_FROM_WORD + RETRY_SPREAD))
      fail($sformatf("wait count from the unit-complete word, stream %0d: next beat %0d cycles after it",
                     wait_stream, end_at - word_at));
    if (trace)
      $display("TRACE wait count %0d stream %0d lead %0d: next beat %0d, event %0d", kind,
               wait_stream, lead, end_at, event_at);
  endtask

  // At 4 planes the first passer's commit opens a unit, so the turn does not
  // apply. Both streams open a new unit on a die that is full with one
  // staged unit, the host waiting first. The host passes with the free and
  // its unit is staged, and the read-back plane-page is an order error once
  // the host's first plane-page has committed. The host's later lookups
  // pass only if that refusal gave up the turn.
  task automatic open_unit_case(input int die, input int wl);
    int parked [4];
    int opened [4];
    int refused;
    bench_config('hFFFF, 4, 4, ST_CONFIG_APPLIED);
    wait_idle(8);
    st_credits = 0;
    st_ready_mode = READY_CREDIT;
    repeat (8) bench_config('hFFFF, 4, 4, ST_CONFIG_APPLIED);
    for (int plane = 0; plane < 4; plane++) begin
      bench_page(0, die, plane, 0, 0, wl, 1, plane, 4, 1, 0, parked[plane]);
      if (plane == 0) expect_completion(0, die, 0, wl, bench_tag(parked[0], 0));
    end
    while (rec_drained[parked[3]] < 0) @(negedge clk);
    repeat (20) @(negedge clk);

    for (int plane = 0; plane < 4; plane++) opened[plane] = new_record();
    refused = new_record();
    expect_completion(0, die, 0, wl + 1, bench_tag(opened[0], 0));
    expect_refusal(1, ST_ORDER_ERROR, die, 0, 0, 0, wl + 2, 0, refused);
    fork
      for (int plane = 0; plane < 4; plane++)
        bench_page_as(0, die, plane, 0, 0, wl + 1, 1, plane, 4, 1, 0, opened[plane], ERR_NONE, 0);
      begin
        repeat (10) @(negedge clk);
        bench_page_as(1, die, 0, 0, 0, wl + 2, 1, 0, 4, 0, 0, refused, ERR_NONE, 0);
      end
      begin
        int taken;
        repeat (60) @(negedge clk);
        if (rec_first[refused] < 0 || rec_data[opened[0]] >= 0 || rec_data[refused] >= 0)
          fail($sformatf("die %0d full: both first headers must wait", die));
        status_credit(taken);
        st_ready_mode = READY_HIGH;
      end
    join
    wait_idle(8);
    if (rec_report_cycle[refused] <= rec_last[opened[0]])
      fail($sformatf("die %0d: read-back refusal at cycle %0d, before the host's commit at %0d", die,
                     rec_report_cycle[refused], rec_last[opened[0]]));
    bench_config('hFFFF, 4, 1, ST_CONFIG_APPLIED);
    wait_idle(8);
  endtask

  // Every die has its own turn, so every die gets the wait counts and both
  // intakes waiting on it full, and every other die the model's
  // counterexample.
  task automatic test_turn();
    int lags [8] = '{5, -4, 0, 2, -1, 3, -6, 1};
    bench_config('hFFFF, 4, 1, ST_CONFIG_APPLIED);
    wait_idle(8);

    // The gap from a first header to the next beat when nothing meets it
    for (int s = 0; s < 2; s++) begin
      int record;
      record = new_record();
      expect_completion(s, 15, 0, 'h03F0 + s, bench_tag(record, s));
      bench_page_as(s, 15, 0, 0, 0, 'h03F0 + s, 1, 0, 1, 1, 0, record, ERR_NONE, 0);
      free_lookup[s] = rec_data[record] - rec_first[record];
      wait_idle(8);
    end

    for (int die = 0; die < 16; die++) begin
      if (GROUP > 1) wait_count(CASE_COMMIT, die, die % 2, 1 + die % 6, 'h0400 + 4 * die);
      wait_count(CASE_DROP, die, die % 2, 1 + die % 6, 'h0440 + 4 * die);
      if (GROUP == 1) wait_count(CASE_FREE, die, die % 2, die % 6, 'h0480 + 4 * die);
    end
    for (int n = 0; n < 8; n++) livelock_case(2 * n, 1 + n, n % 2 == 1);
    for (int die = 0; die < 16; die++) turn_case(die, lags[die % 8], die < 3 ? 3 : 2, 'h0300 + 'h40 * die);

    // A die at 4 planes fills only with one entry a die. With the completions
    // held a channel drains one unit and part of the next, so at 64 entries
    // the die keeps an open unit and never fills.
    if (GROUP == 1) open_unit_case(6, 'h0900);
  endtask

  // Random traffic that fills dies: one-plane SLC units from both streams to
  // one die on each of channels 0 to 2, since the six slots give three
  // channels their two each, with the status stream held for long spells so
  // that completions stay in the sequencer and entries stay taken. Units of one
  // die commit in the order of their last beats, since the hand-over keeps
  // two plane-pages of a die out of the intakes at once, so each unit is
  // expected when its last beat has gone. While a lookup waits for a full
  // die the other stream may commit on that die at most once.
  int fill_done [2];
  int die_commits [16][$];
  int die_commit_stream [16][$];
  int fill_overtakes_max;
  int fill_commits;
  int fill_commit_cycle;

  task automatic fill_stream(input int s, input int units, input int dies [4]);
    int record;
    int die;
    int wl;
    int overtakes;
    for (int i = 0; i < units; i++) begin
      die = dies[rand_range(rng_stream[s], 3)];
      wl = 'h1000 + 'h800 * s + i;
      record = new_record();
      bench_page_as(s, die, 0, 0, 0, wl, 1, 0, 1, 0, rand_range(rng_stream[s], 2) * 5, record,
                    ERR_NONE, 0);
      expect_page(die, 0, 0, 0, wl, bench_tag(record, s), 1, VARIANT_NORMAL, record, 0, 1);
      expect_completion(s, die, 0, wl, bench_tag(record, s));
      overtakes = 0;
      for (int k = 0; k < die_commits[die].size(); k++)
        if (die_commit_stream[die][k] != s && die_commits[die][k] > rec_first[record])
          overtakes++;
      if (overtakes > fill_overtakes_max) fill_overtakes_max = overtakes;
      if (overtakes > 1)
        fail($sformatf("stream %0d die %0d wl %h: the other stream committed %0d units on the die while this one waited",
                       s, die, wl, overtakes));
      die_commits[die].push_back(rec_last[record]);
      fill_commits++;
      fill_commit_cycle = cyc;
      die_commit_stream[die].push_back(s);
      if (rand_range(rng_stream[s], 100) < 10) repeat (rand_range(rng_stream[s], 400)) @(negedge clk);
    end
    fill_done[s] = 1;
  endtask

  task automatic test_fill();
    int dies [4];
    int units;
    for (int c = 0; c < 4; c++) dies[c] = 4 * c + rand_range(rng_test, 4);
    units = 48;
    fill_overtakes_max = 0;
    fill_commits = 0;
    fill_commit_cycle = cyc;
    bench_config('hFFFF, 4, 1, ST_CONFIG_APPLIED);
    wait_idle(8);
    fill_done[0] = 0;
    fill_done[1] = 0;
    fork
      fill_stream(0, units, dies);
      fill_stream(1, units, dies);
      while (!(fill_done[0] && fill_done[1])) begin
        // Held until the queue is full and the dies' entries are taken
        int from;
        from = fill_commits;
        st_ready_mode = READY_LOW;
        while (fill_commits < from + 8 + 3 * GROUP && cyc < fill_commit_cycle + 1500
               && !(fill_done[0] && fill_done[1]))
          @(negedge clk);
        repeat (300 + rand_range(rng_test, 2500)) @(negedge clk);
        st_ready_mode = READY_RANDOM;
        st_ready_percent = 30 + rand_range(rng_test, 60);
        repeat (300 + rand_range(rng_test, 1200)) @(negedge clk);
      end
      while (!(fill_done[0] && fill_done[1])) begin
        int c;
        c = rand_range(rng_test, 4);
        ch_ready_mode[c] = READY_RANDOM;
        ch_ready_percent[c] = 60 + rand_range(rng_test, 41);
        repeat (200 + rand_range(rng_test, 1500)) @(negedge clk);
      end
    join
    st_ready_mode = READY_HIGH;
    for (int c = 0; c < 4; c++) ch_ready_mode[c] = READY_HIGH;
    wait_idle(8);
    $display("FIGURE fill_overtakes_max %0d", fill_overtakes_max);
  endtask

  // ---------------------------------------------------------------------------
  // Resynchronization after a header with a sector number other than 0

  // One sector of the plane-page that `header` names, with a good CRC. With
  // extra_beat set the trailer is sent twice, without last and then with it,
  // which makes a sector of 259 beats.
  task automatic send_sector(input int s, input logic [127:0] header, input int sector,
                             input bit extra_beat);
    logic [31:0] crc;
    logic [127:0] data;
    header[10:9] = 2'(sector);
    crc = crc_update128(32'hFFFFFFFF, header);
    put_beat(s, header, 1'b0, 0);
    for (int beat = 0; beat < 256; beat++) begin
      data = data_beat(header[95:64], sector, beat, VARIANT_NORMAL);
      crc = crc_update128(crc, data);
      put_beat(s, data, 1'b0, 0);
    end
    if (extra_beat) put_beat(s, {~data[127:32], crc}, 1'b0, 0);
    put_beat(s, {~data[127:32], crc}, 1'b1, 0);
  endtask

  // Two one-plane units after a fault, both staged and sent on the die's channel
  task automatic staged_pair(input int s, input int die, input int sectors, input int wl);
    for (int i = 0; i < 2; i++) begin
      int record;
      record = new_record();
      expect_completion(s, die, 0, wl + i, bench_tag(record, s));
      bench_page_as(s, die, 0, 0, 0, wl + i, sectors, 0, 1, 1, 0, record, ERR_NONE, 0);
    end
  endtask

  task automatic test_resync();
    int record;
    int lost;
    logic [127:0] header;
    logic [127:0] trailer;

    // 8 KB, a stray beat without last between plane-pages. Its frame ends on
    // the 256th data beat of the next plane-page's sector 0, whose trailer is
    // then a frame of its own. The lost plane-page's tag is chosen so that
    // this trailer has neither a sector nor a configuration kind.
    bench_config('hFFFF, 8, 1, ST_CONFIG_APPLIED);
    wait_idle(8);
    record = new_record();
    expect_completion(0, 4, 0, 'h0700, bench_tag(record, 0));
    bench_page_as(0, 4, 0, 0, 0, 'h0700, 2, 0, 1, 1, 0, record, ERR_NONE, 0);
    do begin
      lost = new_record();
      trailer = ~data_beat(bench_tag(lost, 0), 0, 255, VARIANT_NORMAL);
    end while (trailer[127:124] inside {4'd1, 4'd2});
    expect_refusal(0, ST_FORMAT_ERROR, 0, 0, 0, 0, 0, 0, 0);
    expect_refusal(0, ST_FORMAT_ERROR, 0, 0, 0, 0, 0, 0, 0);
    expect_refusal(0, ST_FORMAT_ERROR, 4, 0, 0, 0, 'h0701, 0, 0);
    put_beat(0, {32'h0, 96'h5}, 1'b0, 0);
    bench_page_as(0, 4, 0, 0, 0, 'h0701, 2, 0, 1, 0, 0, lost, ERR_NONE, 0);
    staged_pair(0, 4, 2, 'h0702);
    wait_idle(8);

    // 8 KB, a resend that starts at sector 1
    header = sector_header(4, 0, 0, 0, 'h0710, 32'hC0DE0710, 0);
    expect_refusal(0, ST_FORMAT_ERROR, 4, 0, 0, 0, 'h0710, 0, 0);
    send_sector(0, header, 1, 0);
    staged_pair(0, 4, 2, 'h0711);
    wait_idle(8);

    // 16 KB, a resend that starts at sector 2 on the read-back stream
    bench_config('hFFFF, 16, 1, ST_CONFIG_APPLIED);
    wait_idle(8);
    header = sector_header(5, 0, 0, 0, 'h0720, 32'hC0DE0720, 0);
    expect_refusal(1, ST_FORMAT_ERROR, 5, 0, 0, 0, 'h0720, 0, 0);
    send_sector(1, header, 2, 0);
    send_sector(1, header, 3, 0);
    staged_pair(1, 5, 4, 'h0721);
    wait_idle(8);

    // 16 KB, a sector 0 of 259 beats. Its 258th beat is a trailer without
    // last, the plane-page is counted out from the 259th, and the sender's
    // sector 3 header then comes where a first header is due.
    header = sector_header(4, 0, 0, 0, 'h0730, 32'hC0DE0730, 0);
    expect_refusal(0, ST_FORMAT_ERROR, 4, 0, 0, 0, 'h0730, 0, 0);
    expect_refusal(0, ST_FORMAT_ERROR, 4, 0, 0, 0, 'h0730, 0, 0);
    send_sector(0, header, 0, 1);
    for (int sector = 1; sector < 4; sector++) send_sector(0, header, sector, 0);
    staged_pair(0, 4, 4, 'h0731);
    wait_idle(8);
  endtask

  task automatic test_bist_fault();
    int address;
    int bit_index;
    logic [63:0] result;
    logic [25:0] mask;
    logic [25:0] expected;
    if (!$value$plusargs("ram_stuck_addr=%d", address)) address = -1;
    if (!$value$plusargs("ram_stuck_bit=%d", bit_index)) bit_index = -1;
    // Banks 5, 6, 13 and 22 and the low descriptor macro
    mask = 26'h0;
    mask[5] = 1'b1;
    mask[6] = 1'b1;
    mask[13] = 1'b1;
    mask[22] = 1'b1;
    mask[24] = 1'b1;
    expected = mask;
    expected[24] = 1'b0;
    bist_start_timed(mask);
    bist_wait_done(30, result);
    if (address < 0 || address > 255 || bit_index < 0 || bit_index > 127) begin
      fail("bist_fault needs +ram_stuck_addr=0..255 and +ram_stuck_bit=0..127");
    end else begin
      if (result[4:0] !== 5'b10001)
        fail($sformatf("stuck bit: result %h, expected done and fail", result));
      if (result[30:5] !== expected)
        fail($sformatf("stuck bit: failing macros %h, expected %h", result[30:5], expected));
      if (int'(result[38:31]) != address)
        fail($sformatf("stuck bit: first failing address %0d, expected %0d", result[38:31], address));
      if (int'(result[43:39]) != 5)
        fail($sformatf("stuck bit: first failing macro %0d, expected 5", result[43:39]));
    end
  endtask


  // ---------------------------------------------------------------------------
  // Main

  initial begin
    int t_start;
    rst_n = 1'b0;
    trst_n = 1'b0;
    st_ready = 1'b1;
    ch_ready = 4'hF;
    tap_sel = 1'b0;
    tap_capture_dr = 1'b0;
    tap_shift_dr = 1'b0;
    tap_update_dr = 1'b0;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    for (int s = 0; s < 2; s++) begin
      in_valid[s] = 1'b0;
      in_last[s] = 1'b0;
      in_data[s] = '0;
      accept_count[s] = 0;
      accept_cycle[s] = -1;
      stream_abort[s] = 0;
      sync_wanted[s] = 0;
      sync_last_count[s] = 0;
      short_gaps[s] = 0;
      last_waiting[s] = 0;
      last_at[s] = 0;
    end
    sync_go = 0;
    cyc = 0;
    errors = 0;
    last_activity = 0;
    finished = 0;
    next_record = 0;
    reset_fall_edge = -1;
    reset_rise_edge = -1;
    rst_sampled = 1'b1;
    reset_seen = 0;
    in_reset_window = 0;
    check_enable = 0;
    bist_owns_banks = 0;
    tap_update_cycle = -1;
    drain_max = 0;
    drain_count = 0;
    latency_max = 0;
    latency_count = 0;
    first_channel_beat = -1;
    pages_seen = 0;
    reports_seen = 0;
    straight_checks = 0;
    allocation_checks = 0;
    bist_latency_checks = 0;
    turn_checks = 0;
    st_ready_mode = READY_HIGH;
    st_ready_percent = 100;
    st_credits = 0;
    st_take_cycle = -1;
    st_stalled = 0;
    st_blocked_cycle = -100000;
    for (int c = 0; c < 4; c++) begin
      ch_ready_mode[c] = READY_HIGH;
      ch_ready_percent[c] = 100;
      ch_release[c] = 0;
      ch_active[c] = 0;
      ch_stalled[c] = 0;
      ch_done_cycle[c] = -1;
      ch_ready_low_cycle[c] = -1;
      ch_beats[c] = 0;
      ch_first_ever[c] = -1;
      ch_last_ever[c] = -1;
    end
    for (int i = 0; i < MAX_RECORDS; i++) begin
      rec_first[i] = -1;
      rec_last[i] = -1;
      rec_done[i] = 0;
      rec_report[i] = '0;
      rec_report_cycle[i] = -1;
      rec_stream_of[i] = 0;
      rec_data[i] = -1;
      rec_drained[i] = -1;
    end
    for (int i = 0; i < 256; i++) marks[i] = -1;
    flush_expectations();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    rng_test = fmix32(32'(seed) ^ 32'h1234567);
    for (int s = 0; s < 2; s++) rng_stream[s] = fmix32(32'(seed * 7 + s + 1));
    for (int c = 0; c < 4; c++) rng_channel[c] = fmix32(32'(seed * 13 + c + 11));
    rng_status = fmix32(32'(seed * 17 + 5));
    scan_in = {16'd0, fmix32(32'(seed))};
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    tck_phase_ps = 1 + rand_range(rng_test, 19999);
    $display("pag_tb: test %s seed %0d clk %0d ps tck phase %0d ps", test_name, seed,
             clk_high_ps + clk_low_ps, tck_phase_ps);

    // Both resets at power-up, tck running
    repeat (6) @(negedge tck);
    @(negedge clk);
    #(rand_range(rng_test, 300) * 1ps);
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    wait_core_out_of_reset();
    repeat (4) @(negedge clk);
    t_start = cyc;

    case (test_name)
      "workload": begin
        run_case("workload");
        print_figures();
        print_utilization(98.0);
        $display("FIGURE cycles %0d", cyc - t_start);
      end
      "virus": test_virus();
      "errors": begin
        run_case("errors");
        test_resync();
      end
      "sweep": run_case("sweep");
      "protocol": test_protocol();
      "config": begin
        run_case("config");
        test_config_race();
      end
      "backpressure": run_case("backpressure");
      "resets": test_resets();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "turn": test_turn();
      "fill": test_fill();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(32);
    finished = 1;
    if (test_name != "workload") print_figures();
    if (pending_count() != 0) begin
      fail($sformatf("%0d expected outputs never arrived", pending_count()));
      report_pending();
    end
    if (!reset_seen) fail("reset never acted");
    $display("pag_tb: %0d plane-pages and %0d status words checked, %0d unit allocations, %0d back-to-back starts",
             pages_seen, reports_seen, allocation_checks, straight_checks);
    if (bist_latency_checks + turn_checks > 0)
      $display("pag_tb: %0d BIST start latencies and %0d full-die waits checked", bist_latency_checks,
               turn_checks);
    $display("pag_tb: %0d cycles, %0d errors", cyc, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first above", errors);
    $finish;
  end

endmodule
