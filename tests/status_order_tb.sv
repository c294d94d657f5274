// Order of status reports from the sequencer and both intakes, at the ports
`timescale 1ns / 1ps

module status_order_tb;
  localparam int HALF_LOW_PS = 355;       // clk: 0.709 ns, rising at 354 + 709 k ps
  localparam int HALF_HIGH_PS = 354;
  localparam realtime TCK_PERIOD = 20.0;
  localparam logic [31:0] CONFIG = 32'hffff_0401;  // all dies, 4 KB pages, one plane
  localparam int PAGE_BEATS = 1024;
  localparam int QUEUE_DEPTH = 8;
  localparam int HELD_GAP = 1200;         // case B: cycles between completions
  localparam int INTAKE_LEAD = 3000;      // case C: cycles from the held report to unit a
  localparam int TIMEOUT = 20000;
  localparam int NONE = 99;               // case D: no beat to land

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic hw_valid = 1'b0;
  logic hw_last = 1'b0;
  logic [127:0] hw_data = '0;
  wire hw_ready;
  logic rb_valid = 1'b0;
  logic rb_last = 1'b0;
  logic [127:0] rb_data = '0;
  wire rb_ready;
  wire st_valid;
  logic st_ready = 1'b1;
  wire [63:0] st_data;

  logic [3:0] ch_ready = '0;
  wire ch0_ready = ch_ready[0];
  wire ch1_ready = ch_ready[1];
  wire ch2_ready = ch_ready[2];
  wire ch3_ready = ch_ready[3];
  wire ch0_valid, ch1_valid, ch2_valid, ch3_valid;
  wire ch0_last, ch1_last, ch2_last, ch3_last;
  wire [31:0] ch0_data, ch1_data, ch2_data, ch3_data;
  wire [31:0] ch0_crc, ch1_crc, ch2_crc, ch3_crc;
  wire [3:0] ch0_die, ch1_die, ch2_die, ch3_die;
  wire [1:0] ch0_plane, ch1_plane, ch2_plane, ch3_plane;
  wire [1:0] ch0_page, ch1_page, ch2_page, ch3_page;
  wire ch0_mode, ch1_mode, ch2_mode, ch3_mode;
  wire [6:0] ch0_unit, ch1_unit, ch2_unit, ch3_unit;
  wire [15:0] ch0_wl, ch1_wl, ch2_wl, ch3_wl;
  wire [3:0] ch_valid = {ch3_valid, ch2_valid, ch1_valid, ch0_valid};
  wire [3:0] ch_last = {ch3_last, ch2_last, ch1_last, ch0_last};
  wire [3:0] ch_die[4] = '{ch0_die, ch1_die, ch2_die, ch3_die};

  logic tap_sel = 1'b0;
  logic tap_capture_dr = 1'b0;
  logic tap_shift_dr = 1'b0;
  logic tap_update_dr = 1'b0;
  logic tap_tdi = 1'b0;
  wire tap_tdo;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [47:0] scan_in = '0;
  wire [47:0] scan_out;

  pag dut (.*);

  initial forever begin
    #(HALF_HIGH_PS / 1000.0) clk = 1'b1;
    #(HALF_LOW_PS / 1000.0) clk = 1'b0;
  end
  always #(TCK_PERIOD / 2) tck = ~tck;

  // ---------------------------------------------------------------- checks
  int errors = 0;
  string run_name = "";
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [127:0] word);
    for (int i = 127; i >= 0; i--) begin
      logic feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04c1_1db7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [63:0] completion(input int stream, input int die, input logic [15:0] wl,
                                             input logic [31:0] tag);
    return {4'd1, 1'(stream), 4'(die), 2'd0, 2'd0, 1'b0, 2'd0, wl, tag};
  endfunction

  function automatic logic [63:0] format_error(input int stream);
    return {4'd3, 1'(stream), 59'd0};
  endfunction

  function automatic logic [63:0] crc_error(input int stream, input int die, input logic [15:0] wl);
    return {4'd2, 1'(stream), 4'(die), 2'd0, 2'd0, 1'b0, 2'd0, wl, 32'd0};
  endfunction

  function automatic logic [63:0] die_error(input int stream, input int die, input logic [15:0] wl);
    return {4'd5, 1'(stream), 4'(die), 2'd0, 2'd0, 1'b0, 2'd0, wl, 32'd0};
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
  // A beat is put on the port after a falling edge and held until taken.
  task automatic put_beat(input int stream, input logic [127:0] data, input logic last);
    if (stream == 0) {hw_valid, hw_data, hw_last} = {1'b1, data, last};
    else {rb_valid, rb_data, rb_last} = {1'b1, data, last};
    do @(posedge clk); while ((stream == 0 ? hw_ready : rb_ready) !== 1'b1);
    @(negedge clk);
    if (stream == 0) {hw_valid, hw_data, hw_last} = '0;
    else {rb_valid, rb_data, rb_last} = '0;
  endtask

  task automatic send_config(input logic [31:0] setting);
    logic [127:0] header = '0;
    header[127:124] = 4'd2;
    header[31:0] = setting;
    put_beat(0, header, 1'b0);
    put_beat(0, {96'b0, crc_word(32'hffff_ffff, header)}, 1'b1);
  endtask

  // Sector 0 header of a single-plane SLC plane-page
  function automatic logic [127:0] sector_header(input int die, input logic [15:0] wl, input logic [31:0] tag);
    logic [127:0] header = '0;
    header[127:124] = 4'd1;
    header[95:64] = tag;
    header[47:32] = wl;
    header[3:0] = 4'(die);
    return header;
  endfunction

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

  // Unknown kind, ended by last on its second beat: one format error
  task automatic send_bad_frame(input int stream);
    put_beat(stream, {4'd3, 124'd0}, 1'b0);
    put_beat(stream, '0, 1'b1);
  endtask

  // ---------------------------------------------------------------- resets
  task automatic reset_both();
    monitor_on = 1'b0;
    {hw_valid, rb_valid} = '0;
    st_ready = 1'b1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (5) @(negedge tck);
    trst_n = 1'b1;
    @(negedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    for (int c = 0; c < 4; c++) begin
      taken[c] = 0;
      allowed[c] = 0;
      last_edge[c].delete();
    end
    foreach (trailer_edge[s]) trailer_edge[s].delete();
    beat_edge = '{-1, -1};
    reports.delete();
    monitor_on = 1'b1;
  endtask

  task automatic start_run(input string name, input logic [31:0] setting = CONFIG);
    run_name = name;
    reset_both();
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

  function automatic longint last_beat(input int c, input int page);
    return last_edge[c].size() > page ? last_edge[c][page] : -1;
  endfunction

  // --------------------------------------------------------------- reports
  task automatic collect(input int count);
    int cycles = 0;
    while (reports.size() < count && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    // late or doubled reports
    repeat (200) @(posedge clk);
  endtask

  // Report list as labels, with repeats folded: "rb error x8, X, A, B"
  function automatic string describe(input logic [63:0] words[$], input logic [63:0] known[$], input string labels[$]);
    string text = "";
    string previous = "";
    int repeats = 0;
    for (int i = 0; i <= words.size(); i++) begin
      string label = "";
      if (i < words.size()) begin
        label = $sformatf("%h", words[i]);
        foreach (known[k]) if (known[k] === words[i]) label = labels[k];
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

  task automatic check_reports(input logic [63:0] expected[$], input string labels[$], output string seen);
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
    logic [63:0] expected[$];
    string labels[$];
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
      expected.push_back(completion(streams[i], 4 * channels[i] + d % 4, wl[i], tag[i]));
      labels.push_back($sformatf("ch%0d", channels[i]));
    end
    collect(expected.size());
    t_first = last_beat(first, 0);
    t_second = last_beat(second, 0);
    t_third = last_beat(third, 0);
    if (t_first < 0 || t_second < 0 || t_third < 0 || t_third - t_first != 2 || t_second - t_third != d)
      fail($sformatf("%s: last beats at %0d, %0d, %0d, planned T - 2, T + %0d, T", run_name, t_first, t_second, t_third, d));
    check_reports(expected, labels, seen);
    $display("RUN %s: last beats ch%0d T-2, ch%0d T, ch%0d T+%0d (T = edge %0d); reports %s", run_name,
             first, third, second, t_second - t_third, t_third, seen);
  endtask

  // ---------------------------------------------------------------- case B
  // The queue is full of read-back errors. Unit X completes on channel a and
  // is held, then A on a and B on b follow, each about 1,200 cycles later.
  task automatic case_b(input int a, input int b);
    logic [15:0] wl[3];
    logic [31:0] tag[3];
    logic [63:0] expected[$];
    string labels[$];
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

    repeat (QUEUE_DEPTH) begin
      expected.push_back(format_error(1));
      labels.push_back("rb error");
    end
    expected.push_back(completion(0, 4 * a, wl[0], tag[0]));
    expected.push_back(completion(0, 4 * a + 1, wl[1], tag[1]));
    expected.push_back(completion(0, 4 * b, wl[2], tag[2]));
    labels.push_back("X");
    labels.push_back("A");
    labels.push_back("B");
    collect(expected.size());
    t_x = last_beat(a, 0);
    t_a = last_beat(a, 1);
    t_b = last_beat(b, 0);
    if (t_x < 0 || t_a < 0 || t_b < 0 || t_a - t_x != HELD_GAP || t_b - t_a != HELD_GAP)
      fail($sformatf("%s: last beats of X, A and B at %0d, %0d, %0d, planned %0d apart", run_name, t_x, t_a, t_b,
                     HELD_GAP));
    check_reports(expected, labels, seen);
    $display("RUN %s: last beats X at edge %0d, A %0d later, B %0d after A; reports %s", run_name, t_x,
             t_a - t_x, t_b - t_a, seen);
  endtask

  // ---------------------------------------------------------------- case C
  // Nine host errors with st_ready low: eight fill the queue and the ninth
  // waits in the host intake. Units on a and b complete long after it.
  task automatic case_c(input int a, input int b);
    logic [15:0] wl[2];
    logic [31:0] tag[2];
    logic [63:0] expected[$];
    string labels[$];
    string seen;
    int frames_sent = 0;
    longint t_held;

    start_run($sformatf("C a %0d b %0d", a, b));
    foreach (wl[i]) begin
      wl[i] = 16'h3c00 + 16'(16 * a + 4 * b + i);
      tag[i] = {8'hc0, 8'(a), 8'(b), 8'(i)};
    end
    allowed[a] = PAGE_BEATS - 1;
    allowed[b] = PAGE_BEATS - 1;
    send_unit(1, 4 * a + 2, wl[0], tag[0]);
    send_unit(1, 4 * b + 3, wl[1], tag[1]);
    wait_held(a, PAGE_BEATS - 1);
    wait_held(b, PAGE_BEATS - 1);

    st_ready = 1'b0;
    fork
      repeat (QUEUE_DEPTH + 1) begin
        send_bad_frame(0);
        frames_sent++;
      end
      repeat (TIMEOUT) @(posedge clk);
    join_any
    disable fork;
    {hw_valid, hw_data, hw_last} = '0;
    t_held = edge_count;
    if (frames_sent != QUEUE_DEPTH + 1)
      fail($sformatf("%s: host stream took only %0d of %0d frames", run_name, frames_sent, QUEUE_DEPTH + 1));

    repeat (INTAKE_LEAD) @(posedge clk);
    release_beats(a, 1);
    repeat (100) @(posedge clk);
    release_beats(b, 1);
    repeat (100) @(negedge clk);
    st_ready = 1'b1;

    repeat (QUEUE_DEPTH + 1) begin
      expected.push_back(format_error(0));
      labels.push_back("host error");
    end
    expected.push_back(completion(1, 4 * a + 2, wl[0], tag[0]));
    expected.push_back(completion(1, 4 * b + 3, wl[1], tag[1]));
    labels.push_back("unit a");
    labels.push_back("unit b");
    collect(expected.size());
    if (last_beat(a, 0) < 0 || last_beat(b, 0) - last_beat(a, 0) != 100)
      fail($sformatf("%s: last beats of units a and b at %0d and %0d, planned 100 apart", run_name, last_beat(a, 0),
                     last_beat(b, 0)));
    check_reports(expected, labels, seen);
    $display("RUN %s: ninth host frame in by edge %0d, last beats a at %0d, b %0d later; reports %s", run_name,
             t_held, last_beat(a, 0), last_beat(b, 0) - last_beat(a, 0), seen);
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
  task automatic open_port(input longint later);
    while (edge_count < later + 50) @(posedge clk);
    @(negedge clk);
    if (st_valid !== 1'b1) fail({run_name, ": no report waits at the port"});
    st_ready = 1'b1;
  endtask

  // A unit from the other stream leaves channel c with its last beat at edge
  // L, and a plane-page on this stream fails its CRC at its trailer, taken at
  // edge L + delta.
  task automatic case_d(input int stream, input int c, input int delta, input bit held);
    string names[2] = '{"host", "rb"};
    int die_unit = 4 * c + 1;
    int die_bad = 4 * ((c + 1) % 4) + 2;
    logic [15:0] wl[2];
    logic [31:0] tag[2];
    logic [31:0] crc;
    logic [127:0] trailer[2] = '{default: '0};
    int offset[3] = '{0, NONE, NONE};
    logic [63:0] expected[$];
    string labels[$];
    string seen;
    longint t_last, t_fail;

    start_run($sformatf("D %s delta %0d port %s", names[stream], delta, held ? "held" : "open"));
    foreach (wl[i]) begin
      wl[i] = 16'h4d00 + 16'(16 * stream + 2 * (delta + 4) + i);
      tag[i] = {8'hd0, 8'(stream), 8'(delta), 8'(i)};
    end
    allowed[c] = PAGE_BEATS - 1;
    send_unit(1 - stream, die_unit, wl[0], tag[0]);
    wait_held(c, PAGE_BEATS - 1);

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
    t_fail = trailer_edge[stream].size() > 0 ? trailer_edge[stream][$] : -1;
    if (held) open_port(t_last > t_fail ? t_last : t_fail);

    if (delta < 0) begin
      expected.push_back(crc_error(stream, die_bad, wl[1]));
      labels.push_back($sformatf("%s CRC", names[stream]));
    end
    expected.push_back(completion(1 - stream, die_unit, wl[0], tag[0]));
    labels.push_back($sformatf("ch%0d", c));
    if (delta >= 0) begin
      expected.push_back(crc_error(stream, die_bad, wl[1]));
      labels.push_back($sformatf("%s CRC", names[stream]));
    end
    collect(expected.size());
    if (t_last < 0 || t_fail < 0 || t_fail - t_last != delta)
      fail($sformatf("%s: last beat at %0d and %s trailer at %0d, planned %0d apart", run_name, t_last,
                     names[stream], t_fail, delta));
    check_reports(expected, labels, seen);
    $display("RUN %s: ch%0d last beat at edge %0d, %s trailer at edge %0d (delta %0d); reports %s", run_name, c,
             t_last, names[stream], t_fail, t_fail - t_last, seen);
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
    logic [63:0] expected[$];
    string labels[$];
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
    t_host = trailer_edge[0].size() > 0 ? trailer_edge[0][$] : -1;
    t_rb = trailer_edge[1].size() > 0 ? trailer_edge[1][$] : -1;

    for (int k = 0; k < 2; k++) begin
      int stream = lead > 0 ? 1 - k : k;
      expected.push_back(crc_error(stream, die[stream], wl[stream]));
      labels.push_back(stream == 0 ? "host CRC" : "rb CRC");
    end
    collect(expected.size());
    if (t_host < 0 || t_rb < 0 || t_host - t_rb != lead)
      fail($sformatf("%s: host trailer at %0d and rb trailer at %0d, planned %0d apart", run_name, t_host, t_rb,
                     lead));
    check_reports(expected, labels, seen);
    $display("RUN %s: host trailer at edge %0d, rb trailer at edge %0d; reports %s", run_name, t_host, t_rb, seen);
  endtask

  // ---------------------------------------------------------------- case E
  // As case D, but this stream's next plane-page fails at its first header,
  // taken at edge L + delta. The header has an unknown kind or, with
  // die_fault set, a die that the die map leaves out.
  string first_seen[string];   // first report of each sub-run, by delta

  task automatic case_e(input int stream, input int c, input int delta, input bit held, input bit die_fault);
    string names[2] = '{"host", "rb"};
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
    string intake_label, unit_label, first, key;
    logic [63:0] expected[$];
    string labels[$];
    string seen;
    longint t_last, t_fail;

    if (die_fault) setting[16 + die_bad] = 1'b0;
    start_run($sformatf("E %s %s delta %0d port %s", names[stream], fault, delta, held ? "held" : "open"), setting);
    foreach (wl[i]) begin
      wl[i] = 16'h5e00 + 16'(32 * die_fault + 16 * stream + 2 * (delta + 4) + i);
      tag[i] = {8'he0, 8'(2 * die_fault + stream), 8'(delta), 8'(i)};
    end
    allowed[c] = PAGE_BEATS - 1;
    send_unit(1 - stream, die_unit, wl[0], tag[0]);
    wait_held(c, PAGE_BEATS - 1);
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
    if (held) open_port(t_last > t_fail ? t_last : t_fail);

    intake_report = die_fault ? die_error(stream, die_bad, wl[1]) : format_error(stream);
    intake_label = {names[stream], " ", fault};
    unit_report = completion(1 - stream, die_unit, wl[0], tag[0]);
    unit_label = $sformatf("ch%0d", c);
    if (delta < 0) begin
      expected.push_back(intake_report);
      labels.push_back(intake_label);
    end
    expected.push_back(unit_report);
    labels.push_back(unit_label);
    if (delta >= 0) begin
      expected.push_back(intake_report);
      labels.push_back(intake_label);
    end
    collect(expected.size());
    if (t_last < 0 || t_fail < 0 || t_fail - t_last != delta)
      fail($sformatf("%s: last beat at %0d and %s header at %0d, planned %0d apart", run_name, t_last,
                     names[stream], t_fail, delta));
    check_reports(expected, labels, seen);
    $display("RUN %s: ch%0d last beat at edge %0d, %s header at edge %0d (delta %0d); reports %s", run_name, c,
             t_last, names[stream], t_fail, t_fail - t_last, seen);

    first = reports.size() == 0 ? "none" : reports[0] === intake_report ? "intake"
          : reports[0] === unit_report ? "channel" : "other";
    key = $sformatf("%s %s port %s", names[stream], fault, held ? "held" : "open");
    first_seen[key] = {first_seen.exists(key) ? {first_seen[key], ", "} : "", $sformatf("%0d %s", delta, first)};
  endtask

  initial begin
    void'($urandom(5));
    for (int rotation = 0; rotation < 4; rotation++)
      for (int d = 1; d <= 7; d++) case_a(rotation, d);
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++) if (a != b) case_b(a, b);
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++) if (a != b) case_c(a, b);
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
    if (errors > 0) $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    else $display("BENCH PASS");
    $finish;
  end
endmodule
