// Order of status reports from the sequencer and both intakes, at the ports
`timescale 1ns / 1ps

module status_order_tb;
  `include "pag_harness.svh"

  localparam int PAGE_BEATS = 1024;
  localparam int QUEUE_DEPTH = 8;
  localparam int HELD_GAP = 1200;         // case B: cycles between completions
  localparam int INTAKE_LEAD = 3000;      // case C: cycles from the held report to unit a
  localparam int TIMEOUT = 20000;
  localparam int NONE = 99;               // case D: no beat to land

  wire [3:0] ch_valid = {ch3_valid, ch2_valid, ch1_valid, ch0_valid};
  wire [3:0] ch_last = {ch3_last, ch2_last, ch1_last, ch0_last};
  wire [3:0] ch_die[4] = '{ch0_die, ch1_die, ch2_die, ch3_die};

  function automatic string stream_name(input int stream);
    return stream == 0 ? "host" : "rb";
  endfunction

  // Failing frames on one stream, each taken in turn, within the time-out
  task automatic send_bad_frames(input int stream, input int count);
    int frames_sent = 0;
    fork
      repeat (count) begin
        send_bad_frame(stream);
        frames_sent++;
      end
      repeat (TIMEOUT) @(posedge clk);
    join_any
    disable fork;
    {hw_valid, hw_data, hw_last} = '0;
    {rb_valid, rb_data, rb_last} = '0;
    if (frames_sent != count)
      fail($sformatf("%s: %s stream took only %0d of %0d frames", run_name, stream_name(stream), frames_sent, count));
  endtask

  function automatic string port_state(input bit held);
    return held ? "held" : "open";
  endfunction

  // -------------------------------------------------------------- monitors
  // Channel c takes beats while taken[c] < allowed[c]; ready changes after a
  // falling edge only.
  bit monitor_on = 1'b0;
  longint edge_count = 0;
  int taken[4];
  int allowed[4];
  longint last_edge[4][$];   // clk edge of each plane-page's last beat, per channel
  longint trailer_edge[2][$];  // clk edge of each beat with last, per stream
  longint beat_edge[2];        // clk edge of the latest beat, per stream
  logic [63:0] reports[$];

  always @(posedge clk) begin
    edge_count++;
    if (monitor_on) begin
      for (int c = 0; c < 4; c++) begin
        if (ch_valid[c] !== 1'b0 && ch_valid[c] !== 1'b1) fail($sformatf("%s: ch%0d_valid unknown", run_name, c));
        if (ch_valid[c] === 1'b1 && ch_ready[c]) begin
          if (ch_last[c] !== (taken[c] % PAGE_BEATS == PAGE_BEATS - 1))
            fail($sformatf("%s: ch%0d beat %0d: last %b", run_name, c, taken[c], ch_last[c]));
          if (ch_die[c] / 4 != c) fail($sformatf("%s: ch%0d sends die %0d", run_name, c, ch_die[c]));
          if (ch_last[c] === 1'b1) last_edge[c].push_back(edge_count);
          taken[c]++;
        end
      end
      if (hw_valid && hw_ready === 1'b1) beat_edge[0] = edge_count;
      if (rb_valid && rb_ready === 1'b1) beat_edge[1] = edge_count;
      if (hw_valid && hw_last && hw_ready === 1'b1) trailer_edge[0].push_back(edge_count);
      if (rb_valid && rb_last && rb_ready === 1'b1) trailer_edge[1].push_back(edge_count);
      if (st_valid === 1'b1 && st_ready) reports.push_back(st_data);
      else if (st_valid !== 1'b0 && st_valid !== 1'b1) fail({run_name, ": st_valid unknown"});
    end
  end

  always @(negedge clk)
    for (int c = 0; c < 4; c++) ch_ready[c] = monitor_on && taken[c] < allowed[c];

  // --------------------------------------------------------------- streams
  // Data beats of one sector
  task automatic send_data(input int stream, input logic [15:0] wl, input logic [31:0] tag,
                           inout logic [31:0] crc);
    logic [127:0] word;
    for (int i = 0; i < 256; i++) begin
      word = {tag, wl, 16'(i), {$urandom, $urandom}};
      crc = crc_word(crc, word);
      put_beat(stream, word, 1'b0);
    end
  endtask

  // Header and data of a single-plane SLC plane-page of one sector (4 KB)
  task automatic send_body(input int stream, input int die, input logic [15:0] wl, input logic [31:0] tag,
                           output logic [31:0] crc);
    logic [127:0] header;
    header = sector_header(die, wl, tag);
    crc = crc_word(32'hffff_ffff, header);
    put_beat(stream, header, 1'b0);
    send_data(stream, wl, tag, crc);
  endtask

  // One single-plane SLC unit
  task automatic send_unit(input int stream, input int die, input logic [15:0] wl, input logic [31:0] tag);
    logic [31:0] crc;
    send_body(stream, die, wl, tag, crc);
    put_beat(stream, {96'b0, crc}, 1'b1);
  endtask

  // ------------------------------------------------------------ sub-runs
  logic [63:0] expected[$];
  string labels[$];

  task automatic start_run(input string name, input logic [31:0] setting = CONFIG);
    run_name = name;
    monitor_on = 1'b0;
    reset_both();
    for (int c = 0; c < 4; c++) begin
      taken[c] = 0;
      allowed[c] = 0;
      last_edge[c].delete();
    end
    foreach (trailer_edge[s]) trailer_edge[s].delete();
    beat_edge = '{-1, -1};
    reports.delete();
    expected.delete();
    labels.delete();
    monitor_on = 1'b1;

    send_config(setting);
    repeat (20) @(negedge clk);
    if (reports.size() != 1 || reports[0][63:60] != 4'd6 || reports[0][31:0] != setting)
      fail($sformatf("%s: configuration not answered as applied (%0d reports)", name, reports.size()));
    reports.delete();
  endtask

  // ------------------------------------------------------------ channels
  // Wait for channel c to hold its beat with `count` beats taken.
  task automatic wait_held(input int c, input int count);
    int cycles = 0;
    while (!(taken[c] == count && ch_valid[c] === 1'b1) && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= TIMEOUT) fail($sformatf("%s: ch%0d not holding beat %0d (%0d taken)", run_name, c, count, taken[c]));
  endtask

  // Called just after a rising edge: the held beat goes at the next one.
  task automatic release_beats(input int c, input int count);
    allowed[c] += count;
  endtask

  // A unit whose last beat is held on channel c
  task automatic send_held_unit(input int c, input int stream, input int die, input logic [15:0] wl,
                                input logic [31:0] tag);
    allowed[c] = PAGE_BEATS - 1;
    send_unit(stream, die, wl, tag);
    wait_held(c, PAGE_BEATS - 1);
  endtask

  function automatic longint last_beat(input int c, input int page);
    return last_edge[c].size() > page ? last_edge[c][page] : -1;
  endfunction

  function automatic longint last_trailer(input int stream);
    return trailer_edge[stream].size() > 0 ? trailer_edge[stream][$] : -1;
  endfunction

  // --------------------------------------------------------------- reports
  task automatic expect_report(input logic [63:0] word, input string label);
    expected.push_back(word);
    labels.push_back(label);
  endtask

  // An intake that failed before the channel's last beat (delta below 0)
  // reports ahead of the unit.
  task automatic expect_in_order(input int delta, input logic [63:0] intake_report, input string intake_label,
                                 input logic [63:0] unit_report, input string unit_label);
    if (delta < 0) expect_report(intake_report, intake_label);
    expect_report(unit_report, unit_label);
    if (delta >= 0) expect_report(intake_report, intake_label);
  endtask

  task automatic collect();
    int cycles = 0;
    while (reports.size() < expected.size() && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    // late or doubled reports
    repeat (200) @(posedge clk);
  endtask

  // Report list as labels, with repeats folded: "rb error x8, X, A, B"
  function automatic string describe(input logic [63:0] words[$], input logic [63:0] known[$],
                                     input string known_labels[$]);
    string text = "";
    string previous = "";
    int repeats = 0;
    for (int i = 0; i <= words.size(); i++) begin
      string label = "";
      if (i < words.size()) begin
        label = $sformatf("%h", words[i]);
        foreach (known[k]) if (known[k] === words[i]) label = known_labels[k];
      end
      if (i > 0 && (label != previous || i == words.size())) begin
        text = {text, text == "" ? "" : ", ", previous, repeats > 1 ? $sformatf(" x%0d", repeats) : ""};
        repeats = 0;
      end
      previous = label;
      repeats++;
    end
    return text == "" ? "none" : text;
  endfunction

  task automatic check_reports(output string seen);
    bit order_ok = reports.size() == expected.size();
    seen = describe(reports, expected, labels);
    foreach (expected[i]) begin
      int wanted = 0;
      int got = 0;
      bit counted = 1'b0;
      for (int k = 0; k < i; k++) if (expected[k] === expected[i]) counted = 1'b1;
      if (counted) continue;
      foreach (expected[k]) if (expected[k] === expected[i]) wanted++;
      foreach (reports[k]) if (reports[k] === expected[i]) got++;
      if (got < wanted) fail($sformatf("%s: %s lost (%0d of %0d seen)", run_name, labels[i], got, wanted));
      if (got > wanted) fail($sformatf("%s: %s doubled (%0d seen, %0d sent)", run_name, labels[i], got, wanted));
    end
    foreach (reports[k]) begin
      bit known = 1'b0;
      foreach (expected[i]) if (expected[i] === reports[k]) known = 1'b1;
      if (!known) fail($sformatf("%s: unexpected status word %h", run_name, reports[k]));
    end
    if (order_ok) foreach (expected[i]) if (reports[i] !== expected[i]) order_ok = 1'b0;
    if (!order_ok) fail($sformatf("%s: reports %s, expected %s", run_name, seen, describe(expected, expected, labels)));
  endtask

  // ---------------------------------------------------------------- case A
  // Channels first, second and third follow one another round the four. The
  // last beats go on first at T - 2, third at T and second at T + d, so the
  // completions must leave as first, third, second.
  task automatic case_a(input int rotation, input int d);
    int first = rotation;
    int second = (rotation + 1) % 4;
    int third = (rotation + 2) % 4;
    int channels[3] = '{first, second, third};
    int streams[3] = '{0, 1, 0};
    int order[3] = '{0, 2, 1};
    logic [15:0] wl[3];
    logic [31:0] tag[3];
    string seen;
    longint t_first, t_second, t_third;

    start_run($sformatf("A rotation %0d d %0d", rotation, d));
    foreach (channels[i]) begin
      wl[i] = 16'h1a00 + 16'(16 * rotation + 4 * i + d);
      tag[i] = {8'ha0, 8'(rotation), 8'(d), 8'(channels[i])};
      allowed[channels[i]] = PAGE_BEATS - 1;
    end
    fork
      begin
        send_unit(streams[0], 4 * first + d % 4, wl[0], tag[0]);
        send_unit(streams[2], 4 * third + d % 4, wl[2], tag[2]);
      end
      send_unit(streams[1], 4 * second + d % 4, wl[1], tag[1]);
    join
    foreach (channels[i]) wait_held(channels[i], PAGE_BEATS - 1);

    @(posedge clk);
    release_beats(first, 1);
    repeat (2) @(posedge clk);
    release_beats(third, 1);
    repeat (d) @(posedge clk);
    release_beats(second, 1);

    foreach (order[k]) begin
      int i = order[k];
      expect_report(completion(streams[i], 4 * channels[i] + d % 4, wl[i], tag[i]), $sformatf("ch%0d", channels[i]));
    end
    collect();
    t_first = last_beat(first, 0);
    t_second = last_beat(second, 0);
    t_third = last_beat(third, 0);
    if (t_first < 0 || t_second < 0 || t_third < 0 || t_third - t_first != 2 || t_second - t_third != d)
      fail($sformatf("%s: last beats at %0d, %0d, %0d, planned T - 2, T + %0d, T", run_name, t_first, t_second, t_third, d));
    check_reports(seen);
    $display("RUN %s: last beats ch%0d T-2, ch%0d T, ch%0d T+%0d (T = edge %0d); reports %s", run_name,
             first, third, second, t_second - t_third, t_third, seen);
  endtask

  // ---------------------------------------------------------------- case B
  // The queue is full of read-back errors. Unit X completes on channel a and
  // is held, then A on a and B on b follow, each about 1,200 cycles later.
  task automatic case_b(input int a, input int b);
    logic [15:0] wl[3];
    logic [31:0] tag[3];
    string seen;
    longint t_x, t_a, t_b;

    start_run($sformatf("B a %0d b %0d", a, b));
    foreach (wl[i]) begin
      wl[i] = 16'h2b00 + 16'(16 * a + 4 * b + i);
      tag[i] = {8'hb0, 8'(a), 8'(b), 8'(i)};
    end
    allowed[a] = PAGE_BEATS - 1;
    allowed[b] = PAGE_BEATS - 1;
    send_unit(0, 4 * a, wl[0], tag[0]);
    send_unit(0, 4 * a + 1, wl[1], tag[1]);
    send_unit(0, 4 * b, wl[2], tag[2]);
    wait_held(a, PAGE_BEATS - 1);
    wait_held(b, PAGE_BEATS - 1);
    repeat (50) @(negedge clk);

    st_ready = 1'b0;
    repeat (QUEUE_DEPTH) send_bad_frame(1);
    repeat (50) @(negedge clk);
    if (st_valid !== 1'b1) fail({run_name, ": no report waits in the queue"});

    @(posedge clk);
    release_beats(a, PAGE_BEATS);
    repeat (HELD_GAP) @(posedge clk);
    if (!(taken[a] == 2 * PAGE_BEATS - 1 && ch_valid[a] === 1'b1))
      fail($sformatf("%s: unit A not holding its last beat after %0d cycles (%0d beats taken)", run_name, HELD_GAP,
                     taken[a] - PAGE_BEATS));
    release_beats(a, 1);
    repeat (HELD_GAP) @(posedge clk);
    release_beats(b, 1);
    repeat (100) @(negedge clk);
    st_ready = 1'b1;

    repeat (QUEUE_DEPTH) expect_report(format_error(1), "rb error");
    expect_report(completion(0, 4 * a, wl[0], tag[0]), "X");
    expect_report(completion(0, 4 * a + 1, wl[1], tag[1]), "A");
    expect_report(completion(0, 4 * b, wl[2], tag[2]), "B");
    collect();
    t_x = last_beat(a, 0);
    t_a = last_beat(a, 1);
    t_b = last_beat(b, 0);
    if (t_x < 0 || t_a < 0 || t_b < 0 || t_a - t_x != HELD_GAP || t_b - t_a != HELD_GAP)
      fail($sformatf("%s: last beats of X, A and B at %0d, %0d, %0d, planned %0d apart", run_name, t_x, t_a, t_b,
                     HELD_GAP));
    check_reports(seen);
    $display("RUN %s: last beats X at edge %0d, A %0d later, B %0d after A; reports %s", run_name, t_x,
             t_a - t_x, t_b - t_a, seen);
  endtask

  // ------------------------------------------------------------ cases C, F
  // Nine errors on one stream with st_ready low: eight fill the queue and the
  // ninth waits in its intake. Units from the other stream complete on a and b
  // long after it. Case C has the errors on the host stream, F on the
  // read-back stream.
  task automatic case_c(input int stream, input int a, input int b);
    logic [15:0] wl[2];
    logic [31:0] tag[2];
    string seen;
    longint t_held;

    start_run($sformatf("%s a %0d b %0d", stream == 0 ? "C" : "F", a, b));
    foreach (wl[i]) begin
      wl[i] = (stream == 0 ? 16'h3c00 : 16'h3f00) + 16'(16 * a + 4 * b + i);
      tag[i] = {stream == 0 ? 8'hc0 : 8'hf0, 8'(a), 8'(b), 8'(i)};
    end
    allowed[a] = PAGE_BEATS - 1;
    allowed[b] = PAGE_BEATS - 1;
    send_unit(1 - stream, 4 * a + 2, wl[0], tag[0]);
    send_unit(1 - stream, 4 * b + 3, wl[1], tag[1]);
    wait_held(a, PAGE_BEATS - 1);
    wait_held(b, PAGE_BEATS - 1);

    st_ready = 1'b0;
    send_bad_frames(stream, QUEUE_DEPTH + 1);
    t_held = edge_count;

    repeat (INTAKE_LEAD) @(posedge clk);
    release_beats(a, 1);
    repeat (100) @(posedge clk);
    release_beats(b, 1);
    repeat (100) @(negedge clk);
    st_ready = 1'b1;

    repeat (QUEUE_DEPTH + 1) expect_report(format_error(stream), {stream_name(stream), " error"});
    expect_report(completion(1 - stream, 4 * a + 2, wl[0], tag[0]), "unit a");
    expect_report(completion(1 - stream, 4 * b + 3, wl[1], tag[1]), "unit b");
    collect();
    if (last_beat(a, 0) < 0 || last_beat(b, 0) - last_beat(a, 0) != 100)
      fail($sformatf("%s: last beats of units a and b at %0d and %0d, planned 100 apart", run_name, last_beat(a, 0),
                     last_beat(b, 0)));
    check_reports(seen);
    $display("RUN %s: ninth %s frame in by edge %0d, last beats a at %0d, b %0d later; reports %s", run_name,
             stream_name(stream), t_held, last_beat(a, 0), last_beat(b, 0) - last_beat(a, 0), seen);
  endtask

  // ---------------------------------------------------------------- case D
  // Channel c's last beat and the held failing beats are taken at edges
  // P + 5 + offset, P being the first rising edge after the call. The beats
  // are trailers unless beat_last is low.
  task automatic land(input int c, input int offset[3], input logic [127:0] beat[2],
                      input logic beat_last = 1'b1);
    @(posedge clk);
    fork
      begin
        fork
          if (offset[0] != NONE) begin
            repeat (4 + offset[0]) @(posedge clk);
            release_beats(c, 1);
          end
          if (offset[1] != NONE) begin
            repeat (4 + offset[1]) @(posedge clk);
            @(negedge clk);
            put_beat(0, beat[0], beat_last);
          end
          if (offset[2] != NONE) begin
            repeat (4 + offset[2]) @(posedge clk);
            @(negedge clk);
            put_beat(1, beat[1], beat_last);
          end
        join
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        fail({run_name, ": a held beat was never taken"});
      end
    join_any
    disable fork;
    {hw_valid, hw_data, hw_last} = '0;
    {rb_valid, rb_data, rb_last} = '0;

    // a released channel beat goes one edge later
    repeat (2) @(posedge clk);
  endtask

  // Keep st_ready low until 50 cycles after the later of two edges.
  task automatic open_port(input longint first, input longint second);
    longint later = first > second ? first : second;
    while (edge_count < later + 50) @(posedge clk);
    @(negedge clk);
    if (st_valid !== 1'b1) fail({run_name, ": no report waits at the port"});
    st_ready = 1'b1;
  endtask

  // Collect the reports, then check that the intake's failing beat (a
  // trailer or a header) was taken delta edges after channel c's last beat.
  task automatic check_landing(input int c, input int stream, input string beat, input longint t_last,
                               input longint t_fail, input int delta);
    string seen;
    collect();
    if (t_last < 0 || t_fail < 0 || t_fail - t_last != delta)
      fail($sformatf("%s: last beat at %0d and %s %s at %0d, planned %0d apart", run_name, t_last,
                     stream_name(stream), beat, t_fail, delta));
    check_reports(seen);
    $display("RUN %s: ch%0d last beat at edge %0d, %s %s at edge %0d (delta %0d); reports %s", run_name, c,
             t_last, stream_name(stream), beat, t_fail, t_fail - t_last, seen);
  endtask

  // A unit from the other stream leaves channel c with its last beat at edge
  // L, and a plane-page on this stream fails its CRC at its trailer, taken at
  // edge L + delta.
  task automatic case_d(input int stream, input int c, input int delta, input bit held);
    int die_unit = 4 * c + 1;
    int die_bad = 4 * ((c + 1) % 4) + 2;
    logic [15:0] wl[2];
    logic [31:0] tag[2];
    logic [31:0] crc;
    logic [127:0] trailer[2] = '{default: '0};
    int offset[3] = '{0, NONE, NONE};
    longint t_last, t_fail;

    start_run($sformatf("D %s delta %0d port %s", stream_name(stream), delta, port_state(held)));
    foreach (wl[i]) begin
      wl[i] = 16'h4d00 + 16'(16 * stream + 2 * (delta + 4) + i);
      tag[i] = {8'hd0, 8'(stream), 8'(delta), 8'(i)};
    end
    send_held_unit(c, 1 - stream, die_unit, wl[0], tag[0]);

    // A header raised on the rising edge where wait_held returns goes in
    // twice, so it waits for the falling edge like every other beat.
    @(negedge clk);
    send_body(stream, die_bad, wl[1], tag[1], crc);
    trailer[stream] = {96'b0, crc ^ 32'h1};
    repeat (20) @(negedge clk);

    if (held) st_ready = 1'b0;
    offset[1 + stream] = delta;
    land(c, offset, trailer);
    t_last = last_beat(c, 0);
    t_fail = last_trailer(stream);
    if (held) open_port(t_last, t_fail);

    expect_in_order(delta, crc_error(stream, die_bad, wl[1]), {stream_name(stream), " CRC"},
                    completion(1 - stream, die_unit, wl[0], tag[0]), $sformatf("ch%0d", c));
    check_landing(c, stream, "trailer", t_last, t_fail, delta);
  endtask

  // Both intakes fail a plane-page by its trailer, the read-back's `lead`
  // cycles before the host's.
  task automatic case_d_intakes(input int lead);
    int die[2] = '{6, 11};
    logic [15:0] wl[2];
    logic [31:0] tag[2];
    logic [31:0] crc[2];
    logic [127:0] trailer[2];
    int offset[3] = '{NONE, 0, -lead};
    string seen;
    longint t_host, t_rb;

    start_run(lead == 0 ? "D host and rb in one cycle" : $sformatf("D rb %0d cycle ahead of host", lead));
    foreach (wl[i]) begin
      wl[i] = 16'h4e00 + 16'(4 * lead + i);
      tag[i] = {8'hd1, 8'(lead), 8'd0, 8'(i)};
    end
    fork
      send_body(0, die[0], wl[0], tag[0], crc[0]);
      send_body(1, die[1], wl[1], tag[1], crc[1]);
    join
    foreach (trailer[i]) trailer[i] = {96'b0, crc[i] ^ 32'h1};
    repeat (20) @(negedge clk);

    land(0, offset, trailer);
    t_host = last_trailer(0);
    t_rb = last_trailer(1);

    for (int k = 0; k < 2; k++) begin
      int stream = lead > 0 ? 1 - k : k;
      expect_report(crc_error(stream, die[stream], wl[stream]), {stream_name(stream), " CRC"});
    end
    collect();
    if (t_host < 0 || t_rb < 0 || t_host - t_rb != lead)
      fail($sformatf("%s: host trailer at %0d and rb trailer at %0d, planned %0d apart", run_name, t_host, t_rb,
                     lead));
    check_reports(seen);
    $display("RUN %s: host trailer at edge %0d, rb trailer at edge %0d; reports %s", run_name, t_host, t_rb, seen);
  endtask

  // ---------------------------------------------------------------- case E
  // As case D, but this stream's next plane-page fails at its first header,
  // taken at edge L + delta. The header has an unknown kind or, with
  // die_fault set, a die that the die map leaves out.
  string first_seen[string];   // first report of each sub-run, by delta

  task automatic case_e(input int stream, input int c, input int delta, input bit held, input bit die_fault);
    string fault = die_fault ? "die" : "format";
    int die_unit = 4 * c + 1;
    int die_bad = 4 * ((c + 1) % 4) + 2;
    logic [31:0] setting = CONFIG;
    logic [15:0] wl[2];
    logic [31:0] tag[2];
    logic [31:0] crc;
    logic [127:0] header[2] = '{default: '0};
    int offset[3] = '{0, NONE, NONE};
    logic [63:0] intake_report, unit_report;
    string first, key;
    longint t_last, t_fail;

    if (die_fault) setting[16 + die_bad] = 1'b0;
    start_run($sformatf("E %s %s delta %0d port %s", stream_name(stream), fault, delta, port_state(held)), setting);
    foreach (wl[i]) begin
      wl[i] = 16'h5e00 + 16'(32 * die_fault + 16 * stream + 2 * (delta + 4) + i);
      tag[i] = {8'he0, 8'(2 * die_fault + stream), 8'(delta), 8'(i)};
    end
    send_held_unit(c, 1 - stream, die_unit, wl[0], tag[0]);
    repeat (20) @(negedge clk);

    header[stream] = die_fault ? sector_header(die_bad, wl[1], tag[1]) : {4'd3, 124'd0};
    if (held) st_ready = 1'b0;
    offset[1 + stream] = delta;
    land(c, offset, header, 1'b0);
    t_last = last_beat(c, 0);
    t_fail = beat_edge[stream];

    // The rest of the plane-page follows. land returns on a rising edge, and a
    // beat raised there can be taken twice, so it waits for the falling edge.
    @(negedge clk);
    if (die_fault) begin
      crc = crc_word(32'hffff_ffff, header[stream]);
      send_data(stream, wl[1], tag[1], crc);
      put_beat(stream, {96'b0, crc}, 1'b1);
    end else begin
      put_beat(stream, '0, 1'b1);
    end
    if (held) open_port(t_last, t_fail);

    intake_report = die_fault ? die_error(stream, die_bad, wl[1]) : format_error(stream);
    unit_report = completion(1 - stream, die_unit, wl[0], tag[0]);
    expect_in_order(delta, intake_report, {stream_name(stream), " ", fault}, unit_report, $sformatf("ch%0d", c));
    check_landing(c, stream, "header", t_last, t_fail, delta);

    first = reports.size() == 0 ? "none" : reports[0] === intake_report ? "intake"
          : reports[0] === unit_report ? "channel" : "other";
    key = $sformatf("%s %s port %s", stream_name(stream), fault, port_state(held));
    first_seen[key] = {first_seen.exists(key) ? {first_seen[key], ", "} : "", $sformatf("%0d %s", delta, first)};
  endtask

  // ------------------------------------------------------------ cases G, H
  // Host errors that fill the queue while st_ready is low
  task automatic fill_queue();
    send_bad_frames(0, QUEUE_DEPTH);
  endtask

  // Format error of a sector header with last
  function automatic logic [63:0] header_error(input int stream, input int die, input logic [15:0] wl);
    return {4'd3, 1'(stream), 4'(die), 2'd0, 2'd0, 1'b0, 2'd0, wl, 32'd0};
  endfunction

  // Channel c takes a unit's last beat and each intake takes a failing beat,
  // at edges P + 5 + offset as in land (NONE leaves an event out). A failing
  // beat is a CRC trailer or, with header set, a first header with last,
  // whose fault is found a cycle after the beat. The reports must leave in
  // the order of the edges, the channel's, the host's and the read-back's
  // within one edge. In case G the queue is full, so every report waits for
  // room. In case H st_ready stays high and the queue is empty, so nothing
  // waits for room.
  task automatic case_g(input bit full, input int offset[3], input bit header[2]);
    int c = 0;
    int die[3] = '{1, 6, 11};
    string name[3];
    string label[3];
    logic [63:0] report[3];
    logic [15:0] wl[3];
    logic [31:0] tag[3];
    logic [31:0] crc[2];
    logic [127:0] beat[2] = '{default: '0};
    longint t_event[3];
    longint base, latest;
    int order[$];
    string plan = "";
    string edges = "";
    string seen;

    // Events in the order their reports must leave. The sort key is kept
    // positive, since one simulator sorts a negative key as unsigned.
    for (int e = 0; e < 3; e++) if (offset[e] != NONE) order.push_back(e);
    order.sort(e) with (4 * (offset[e] + NONE) + e);
    name[0] = $sformatf("ch%0d", c);
    for (int s = 0; s < 2; s++) name[1 + s] = {stream_name(s), header[s] ? " header" : " trailer"};
    foreach (order[k]) plan = {plan, k == 0 ? "" : ", ", $sformatf("%s %0d", name[order[k]], offset[order[k]])};

    start_run({full ? "G " : "H ", plan});
    foreach (wl[e]) begin
      wl[e] = (full ? 16'h6700 : 16'h6800) + 16'(e);
      tag[e] = {full ? 8'h70 : 8'h80, 24'(e)};
    end
    report[0] = completion(1, die[0], wl[0], tag[0]);
    label[0] = name[0];
    for (int s = 0; s < 2; s++) begin
      report[1 + s] = header[s] ? header_error(s, die[1 + s], wl[1 + s]) : crc_error(s, die[1 + s], wl[1 + s]);
      label[1 + s] = {stream_name(s), header[s] ? " format" : " CRC"};
    end

    if (offset[0] != NONE) send_held_unit(c, 1, die[0], wl[0], tag[0]);
    @(negedge clk);
    if (full) begin
      st_ready = 1'b0;
      fill_queue();
      repeat (50) @(negedge clk);
      if (st_valid !== 1'b1) fail({run_name, ": no report waits in the queue"});
    end

    // bodies of the plane-pages that fail by their trailers
    fork
      if (offset[1] != NONE && !header[0]) send_body(0, die[1], wl[1], tag[1], crc[0]);
      if (offset[2] != NONE && !header[1]) send_body(1, die[2], wl[2], tag[2], crc[1]);
    join
    for (int s = 0; s < 2; s++)
      beat[s] = header[s] ? sector_header(die[1 + s], wl[1 + s], tag[1 + s]) : {96'b0, crc[s] ^ 32'h1};
    repeat (20) @(negedge clk);
    if (!full && st_valid !== 1'b0) fail({run_name, ": the queue is not empty"});

    land(c, offset, beat);
    t_event = '{last_beat(c, 0), beat_edge[0], beat_edge[1]};
    base = t_event[order[0]] - offset[order[0]];
    latest = 0;
    foreach (order[k]) begin
      int e = order[k];
      if (t_event[e] - base != offset[e])
        fail($sformatf("%s: %s at edge %0d, planned %0d edges after %s", run_name, name[e], t_event[e],
                       offset[e] - offset[order[0]], name[order[0]]));
      if (t_event[e] > latest) latest = t_event[e];
      edges = {edges, k == 0 ? "" : ", ", $sformatf("%s %0d", name[e], t_event[e])};
    end
    if (full) begin
      open_port(latest, latest);
      repeat (QUEUE_DEPTH) expect_report(format_error(0), "host error");
    end
    foreach (order[k]) expect_report(report[order[k]], label[order[k]]);
    collect();
    check_reports(seen);
    $display("RUN %s: edges %s; reports %s", run_name, edges, seen);
  endtask

  // close-range runs of case G or H
  task automatic close_pairings(input bit full);
    // both intakes within two cycles, by trailer or first header
    for (int kinds = 0; kinds < 4; kinds++)
      for (int lead = -2; lead <= 2; lead++) case_g(full, '{NONE, 0, lead}, '{kinds[0], kinds[1]});

    // a completion among them
    for (int kinds = 0; kinds < 4; kinds++)
      for (int unit = -2; unit <= 2; unit++) case_g(full, '{unit, 0, 0}, '{kinds[0], kinds[1]});
  endtask

  initial begin
    void'($urandom(5));
    for (int rotation = 0; rotation < 4; rotation++)
      for (int d = 1; d <= 7; d++) case_a(rotation, d);
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++) if (a != b) case_b(a, b);
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++) if (a != b) case_c(0, a, b);
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++) if (a != b) case_c(1, a, b);
    for (int stream = 0; stream < 2; stream++)
      for (int delta = -4; delta <= 4; delta++)
        for (int held = 0; held < 2; held++) case_d(stream, (delta + 4) % 4, delta, held);
    case_d_intakes(0);
    case_d_intakes(1);
    for (int stream = 0; stream < 2; stream++)
      for (int delta = -4; delta <= 4; delta++)
        for (int held = 0; held < 2; held++) case_e(stream, (delta + 4) % 4, delta, held, 1'b0);
    for (int delta = -2; delta <= 2; delta++)
      for (int held = 0; held < 2; held++) case_e(0, (delta + 4) % 4, delta, held, 1'b1);
    foreach (first_seen[key]) $display("RUN E %s, first report by delta: %s", key, first_seen[key]);

    // intakes and a completion far apart
    case_g(1'b1, '{100, 0, 50}, '{0, 0});
    case_g(1'b1, '{100, 50, 0}, '{0, 0});
    case_g(1'b1, '{0, 50, 100}, '{0, 0});
    case_g(1'b1, '{50, NONE, 0}, '{0, 0});

    close_pairings(1'b1);
    close_pairings(1'b0);
    finish_bench();
  end
endmodule
