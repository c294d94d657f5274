// Configuration packets that meet a read-back plane-page at the edge of the idle check
`timescale 1ns / 1ps

module config_boundary_tb;
  `include "pag_harness.svh"

  localparam int PAGE_BEATS = 1024;
  localparam int QUEUE_DEPTH = 8;
  localparam int TIMEOUT = 20000;
  localparam int CONFIG_LEAD = 8;         // cycles from a configuration header to its last beat
  localparam int C_LEAD = 499;            // case C: cycles from the waiting header to the packet's last beat
  localparam int C_PORT_OPEN = 1000;      // case C: cycles from the waiting header to st_ready high
  localparam logic [31:0] WITHOUT_DIE_15 = 32'h7fff_0401;
  localparam logic [31:0] WITHOUT_DIE_2 = 32'hfffb_0401;

  wire [3:0] ch_valid = {ch3_valid, ch2_valid, ch1_valid, ch0_valid};
  wire [3:0] ch_last = {ch3_last, ch2_last, ch1_last, ch0_last};
  wire [31:0] ch_data[4] = '{ch0_data, ch1_data, ch2_data, ch3_data};
  wire [31:0] ch_crc[4] = '{ch0_crc, ch1_crc, ch2_crc, ch3_crc};
  // die, plane, page type, mode, unit and word line
  wire [31:0] ch_identity[4] = '{{ch0_die, ch0_plane, ch0_page, ch0_mode, ch0_unit, ch0_wl},
                                 {ch1_die, ch1_plane, ch1_page, ch1_mode, ch1_unit, ch1_wl},
                                 {ch2_die, ch2_plane, ch2_page, ch2_mode, ch2_unit, ch2_wl},
                                 {ch3_die, ch3_plane, ch3_page, ch3_mode, ch3_unit, ch3_wl}};

  function automatic string stream_name(input int stream);
    return stream == 0 ? "host" : "rb";
  endfunction

  function automatic logic [63:0] config_answer(input int code, input logic [31:0] setting);
    return {4'(code), 28'd0, setting};
  endfunction

  // ------------------------------------------------------------ plane-pages
  // Single-plane SLC plane-pages of one 4 KB sector, by number
  localparam int PAGES = 3;
  logic [127:0] page_header[PAGES];
  logic [127:0] page_words[PAGES][256];
  logic [31:0] page_sector_crc[PAGES];  // header and data, for the trailer
  logic [31:0] page_data_crc[PAGES];    // data alone, as the channel regenerates it
  int page_die[PAGES];
  logic [15:0] page_wl[PAGES];
  logic [31:0] page_tag[PAGES];
  bit page_staged[PAGES];               // expected to leave on its channel

  task automatic make_page(input int page, input int die, input logic [15:0] wl, input logic [31:0] tag);
    page_die[page] = die;
    page_wl[page] = wl;
    page_tag[page] = tag;
    page_header[page] = sector_header(die, wl, tag);
    page_sector_crc[page] = crc_word(32'hffff_ffff, page_header[page]);
    page_data_crc[page] = 32'hffff_ffff;
    for (int i = 0; i < 256; i++) begin
      page_words[page][i] = {$urandom, $urandom, $urandom, $urandom};
      page_sector_crc[page] = crc_word(page_sector_crc[page], page_words[page][i]);
      page_data_crc[page] = crc_word(page_data_crc[page], page_words[page][i]);
    end
  endtask

  function automatic logic [127:0] trailer(input int page, input bit good);
    return {96'b0, good ? page_sector_crc[page] : page_sector_crc[page] ^ 32'h1};
  endfunction

  // -------------------------------------------------------------- monitors
  bit monitor_on = 1'b0;
  longint edge_count = 0;
  longint beat_edge[2];          // clk edge of the latest beat, per stream
  logic [63:0] reports[$];
  longint report_edges[$];

  // channel state, and the plane-pages seen on each channel
  int beats[4];
  logic [127:0] assembled[4];
  logic [31:0] running_crc[4];
  logic [31:0] first_identity[4];
  logic [31:0] seen_identity[4][$];
  logic [31:0] seen_crc[4][$];   // regenerated from the beats
  logic [31:0] port_crc[4][$];   // chN_crc on the last beat
  longint seen_last_edge[4][$];

  always @(posedge clk) begin
    edge_count++;
    if (monitor_on) begin
      for (int c = 0; c < 4; c++) begin
        if (ch_valid[c] !== 1'b0 && ch_valid[c] !== 1'b1) fail($sformatf("%s: ch%0d_valid unknown", run_name, c));
        if (ch_valid[c] === 1'b1 && ch_ready[c]) begin
          if (beats[c] == 0) begin
            first_identity[c] = ch_identity[c];
            running_crc[c] = 32'hffff_ffff;
          end else if (ch_identity[c] !== first_identity[c]) begin
            fail($sformatf("%s: ch%0d beat %0d: identity %h changed from %h", run_name, c, beats[c], ch_identity[c],
                           first_identity[c]));
          end
          if (ch_last[c] !== (beats[c] == PAGE_BEATS - 1))
            fail($sformatf("%s: ch%0d beat %0d: last %b", run_name, c, beats[c], ch_last[c]));
          assembled[c] = {assembled[c][95:0], ch_data[c]};
          if (beats[c] % 4 == 3) running_crc[c] = crc_word(running_crc[c], assembled[c]);
          beats[c]++;
          if (beats[c] == PAGE_BEATS) begin
            seen_identity[c].push_back(first_identity[c]);
            seen_crc[c].push_back(running_crc[c]);
            port_crc[c].push_back(ch_crc[c]);
            seen_last_edge[c].push_back(edge_count);
            beats[c] = 0;
          end
        end
      end
      if (hw_valid && hw_ready === 1'b1) beat_edge[0] = edge_count;
      if (rb_valid && rb_ready === 1'b1) beat_edge[1] = edge_count;
      if (st_valid === 1'b1 && st_ready) begin
        reports.push_back(st_data);
        report_edges.push_back(edge_count);
      end else if (st_valid !== 1'b0 && st_valid !== 1'b1) begin
        fail({run_name, ": st_valid unknown"});
      end
    end
  end

  // --------------------------------------------------------------- streams
  // Hold a beat on the port until it is taken, and give back the clk edge
  // that took it (-1 if none did in time). Called after a falling edge.
  task automatic hold_beat(input int stream, input logic [127:0] data, input logic last, output longint taken);
    longint start = edge_count;
    int cycles = 0;
    if (stream == 0) {hw_valid, hw_data, hw_last} = {1'b1, data, last};
    else {rb_valid, rb_data, rb_last} = {1'b1, data, last};
    do begin
      @(posedge clk);
      cycles++;
    end while ((stream == 0 ? hw_ready : rb_ready) !== 1'b1 && cycles < TIMEOUT);
    taken = (stream == 0 ? hw_ready : rb_ready) === 1'b1 ? start + cycles : -1;
    @(negedge clk);
    if (stream == 0) {hw_valid, hw_data, hw_last} = '0;
    else {rb_valid, rb_data, rb_last} = '0;
    if (taken < 0) fail($sformatf("%s: %s beat not taken in %0d cycles", run_name, stream_name(stream), TIMEOUT));
  endtask

  // A beat meant to be taken at clk edge `target`. Missing it is a setup
  // error of the bench, not a fault of the block.
  task automatic place_beat(input int stream, input logic [127:0] data, input logic last, input longint target,
                            input string what, output longint taken);
    while (edge_count < target - 1) @(negedge clk);
    hold_beat(stream, data, last, taken);
    if (taken != target)
      fail($sformatf("%s: setup: %s %s taken at edge %0d, planned %0d", run_name, stream_name(stream), what, taken,
                     target));
  endtask

  task automatic send_data(input int stream, input int page);
    longint taken;
    for (int i = 0; i < 256; i++) hold_beat(stream, page_words[page][i], 1'b0, taken);
  endtask

  task automatic send_page(input int stream, input int page);
    longint taken;
    hold_beat(stream, page_header[page], 1'b0, taken);
    send_data(stream, page);
    hold_beat(stream, trailer(page, 1'b1), 1'b1, taken);
  endtask

  function automatic logic [127:0] config_header(input logic [31:0] setting);
    logic [127:0] header = '0;
    header[127:124] = 4'd2;
    header[31:0] = setting;
    return header;
  endfunction

  // Two-beat configuration packet whose last beat is taken at edge
  // `last_target`. The header goes a few cycles ahead, because hw_ready
  // drops for a few cycles after a configuration header.
  task automatic place_config(input logic [31:0] setting, input longint last_target, output longint taken);
    logic [127:0] header = config_header(setting);
    longint header_taken;
    place_beat(0, header, 1'b0, last_target - CONFIG_LEAD, "configuration header", header_taken);
    place_beat(0, {96'b0, crc_word(32'hffff_ffff, header)}, 1'b1, last_target, "configuration last beat", taken);
  endtask

  task automatic send_packet(input logic [31:0] setting);
    logic [127:0] header = config_header(setting);
    longint taken;
    hold_beat(0, header, 1'b0, taken);
    hold_beat(0, {96'b0, crc_word(32'hffff_ffff, header)}, 1'b1, taken);
  endtask

  // Unknown kinds, ended by last on their second beat
  task automatic send_bad_frames(input int stream, input int count);
    longint taken;
    repeat (count) begin
      hold_beat(stream, {4'd3, 124'd0}, 1'b0, taken);
      hold_beat(stream, '0, 1'b1, taken);
    end
  endtask

  // --------------------------------------------------------------- reports
  logic [63:0] expected[$];
  string labels[$];
  longint arise_keys[$];   // twice the clk edge at which a report arises, plus one for the busy answer

  task automatic expect_report(input logic [63:0] word, input string label, input longint key);
    expected.push_back(word);
    labels.push_back(label);
    arise_keys.push_back(key);
  endtask

  function automatic int find_report(input logic [63:0] word);
    foreach (reports[k]) if (reports[k] === word) return k;
    return -1;
  endfunction

  task automatic wait_report(input logic [63:0] word, input string label);
    int cycles = 0;
    while (find_report(word) < 0 && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= TIMEOUT) fail($sformatf("%s: no %s after %0d cycles", run_name, label, TIMEOUT));
  endtask

  function automatic string describe(input logic [63:0] words[$]);
    string text = "";
    string previous = "";
    int repeats = 0;
    for (int i = 0; i <= words.size(); i++) begin
      string label = "";
      if (i < words.size()) begin
        label = $sformatf("%h", words[i]);
        foreach (expected[k]) if (expected[k] === words[i]) label = labels[k];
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

  // Every word exactly, in the order the reports arose, and nothing else
  task automatic check_reports(output string seen);
    logic [63:0] ordered[$];
    int order[$];
    bit order_ok;

    foreach (expected[i]) order.push_back(i);
    order.sort(i) with (arise_keys[i]);
    foreach (order[k]) ordered.push_back(expected[order[k]]);
    seen = describe(reports);

    foreach (reports[k]) begin
      bit known = 1'b0;
      foreach (expected[i]) if (expected[i] === reports[k]) known = 1'b1;
      if (!known)
        fail($sformatf("%s: unexpected status word %h (code %0d) at edge %0d", run_name, reports[k],
                       reports[k][63:60], report_edges[k]));
    end
    order_ok = reports.size() == ordered.size();
    if (order_ok) foreach (ordered[i]) if (reports[i] !== ordered[i]) order_ok = 1'b0;
    if (!order_ok) fail($sformatf("%s: reports %s, expected %s", run_name, seen, describe(ordered)));
  endtask

  // Each staged plane-page leaves on its die's channel, whole and in order
  task automatic check_channels();
    for (int c = 0; c < 4; c++) begin
      int wanted[$];
      for (int p = 0; p < PAGES; p++) if (page_staged[p] && page_die[p] / 4 == c) wanted.push_back(p);
      if (beats[c] != 0) fail($sformatf("%s: ch%0d stopped %0d beats into a plane-page", run_name, c, beats[c]));
      if (seen_identity[c].size() != wanted.size())
        fail($sformatf("%s: ch%0d sent %0d plane-pages, expected %0d", run_name, c, seen_identity[c].size(),
                       wanted.size()));
      for (int k = 0; k < wanted.size() && k < seen_identity[c].size(); k++) begin
        int p = wanted[k];
        logic [31:0] identity = seen_identity[c][k];
        if (identity[31:28] != 4'(page_die[p]) || identity[27:23] != 5'd0 || identity[15:0] != page_wl[p])
          fail($sformatf("%s: ch%0d plane-page %0d: die %0d plane %0d page %0d mode %0d wl %h, sent die %0d wl %h",
                         run_name, c, k, identity[31:28], identity[27:26], identity[25:24], identity[23],
                         identity[15:0], page_die[p], page_wl[p]));
        if (identity[22:16] / 4 != page_die[p])
          fail($sformatf("%s: ch%0d plane-page %0d: unit %0d is not an entry of die %0d", run_name, c, k,
                         identity[22:16], page_die[p]));
        if (seen_crc[c][k] !== page_data_crc[p])
          fail($sformatf("%s: ch%0d plane-page %0d: data CRC %h, sent %h", run_name, c, k, seen_crc[c][k],
                         page_data_crc[p]));
        if (port_crc[c][k] !== page_data_crc[p])
          fail($sformatf("%s: ch%0d plane-page %0d: ch%0d_crc %h, expected %h", run_name, c, k, c, port_crc[c][k],
                         page_data_crc[p]));
      end
    end
  endtask

  // Sort key of a unit completion: its channel's last beat, or the present
  // edge for a plane-page that never left. The key stays positive, since one
  // simulator sorts a negative key as unsigned.
  function automatic longint completion_key(input int page);
    int c = page_die[page] / 4;
    for (int k = 0; k < seen_identity[c].size(); k++)
      if (seen_identity[c][k][15:0] == page_wl[page]) return 2 * seen_last_edge[c][k];
    return 2 * edge_count;
  endfunction

  // ------------------------------------------------------------ cases
  task automatic start_case(input string name);
    run_name = name;
    monitor_on = 1'b0;
    reset_both();
    beat_edge = '{-1, -1};
    reports.delete();
    report_edges.delete();
    expected.delete();
    labels.delete();
    arise_keys.delete();
    for (int c = 0; c < 4; c++) begin
      beats[c] = 0;
      seen_identity[c].delete();
      seen_crc[c].delete();
      port_crc[c].delete();
      seen_last_edge[c].delete();
    end
    page_staged = '{default: 1'b0};
    monitor_on = 1'b1;

    send_config();
    repeat (20) @(negedge clk);
    if (reports.size() != 1 || reports[0] !== config_answer(6, CONFIG))
      fail($sformatf("%s: reset configuration not answered as applied (%0d reports)", name, reports.size()));
    reports.delete();
    report_edges.delete();
  endtask

  // The map stays as it was: a new unit on the left-out die is staged and
  // completes. Then a configuration packet at the reset setting is applied,
  // which the block does only when idle.
  task automatic prove_map(input int page);
    send_page(0, page);
    page_staged[page] = 1'b1;
    wait_report(completion(0, page_die[page], page_wl[page], page_tag[page]), "completion of the map probe");
    send_packet(CONFIG);
    wait_report(config_answer(6, CONFIG), "closing configuration answer");
    repeat (200) @(negedge clk);
    expect_report(completion(0, page_die[page], page_wl[page], page_tag[page]),
                  $sformatf("ch%0d die %0d probe", page_die[page] / 4, page_die[page]), completion_key(page));
    expect_report(config_answer(6, CONFIG), "applied", 2 * edge_count);
  endtask

  // Busy answer after the in-flight plane-page's trailer, and the checks
  task automatic finish_case(input int in_flight, input logic [31:0] setting, input longint in_flight_trailer,
                             output longint answer_edge, output string seen);
    int k;
    expect_report(config_answer(7, setting), "busy",
                  in_flight_trailer < 0 ? 2 * edge_count : 2 * in_flight_trailer + 1);
    k = find_report(config_answer(7, setting));
    answer_edge = k < 0 ? -1 : report_edges[k];
    if (k >= 0 && answer_edge <= in_flight_trailer)
      fail($sformatf("%s: busy answered at edge %0d, before the die %0d trailer at edge %0d", run_name, answer_edge,
                     page_die[in_flight], in_flight_trailer));
    check_reports(seen);
    check_channels();
  endtask

  function automatic string relative(input longint edge_number, input longint base);
    if (edge_number < 0) return "none";
    return edge_number >= base ? $sformatf("L+%0d", edge_number - base) : $sformatf("L-%0d", base - edge_number);
  endfunction

  // Cases A, A2, A3 and B. A read-back plane-page to die 6 ends with its
  // trailer at L + before_offset, failing its CRC unless before_good is set,
  // and the die 15 plane-page's first header follows at L + header_offset.
  task automatic case_fold(input string name, input int number, input bit before_good, input int before_offset,
                           input int header_offset);
    longint base, before_taken, header_taken, config_taken, in_flight_trailer, answer_edge;
    logic [31:0] tag_base = {8'hcb, 8'(number), 16'h0000};
    string seen;

    start_case(name);
    make_page(0, 6, 16'h0686, tag_base + 1);
    make_page(1, 15, 16'h0706, tag_base + 2);
    make_page(2, 15, 16'h0707, tag_base + 3);

    hold_beat(1, page_header[0], 1'b0, header_taken);
    send_data(1, 0);
    repeat (20) @(negedge clk);

    base = edge_count + 2 * CONFIG_LEAD;
    fork
      begin
        place_beat(1, trailer(0, before_good), 1'b1, base + before_offset, "die 6 trailer", before_taken);
        place_beat(1, page_header[1], 1'b0, base + header_offset, "die 15 header", header_taken);
        send_data(1, 1);
        hold_beat(1, trailer(1, 1'b1), 1'b1, in_flight_trailer);
      end
      place_config(WITHOUT_DIE_15, base, config_taken);
    join
    page_staged[0] = before_good;
    page_staged[1] = 1'b1;

    wait_report(completion(1, 15, page_wl[1], page_tag[1]), "die 15 completion");
    if (before_good) wait_report(completion(1, 6, page_wl[0], page_tag[0]), "die 6 completion");
    if (before_good)
      expect_report(completion(1, 6, page_wl[0], page_tag[0]), "ch1 die 6", completion_key(0));
    else
      expect_report(crc_error(1, 6, page_wl[0]), "CRC die 6", 2 * before_taken);
    expect_report(completion(1, 15, page_wl[1], page_tag[1]), "ch3 die 15", completion_key(1));
    prove_map(2);
    finish_case(1, WITHOUT_DIE_15, in_flight_trailer, answer_edge, seen);
    $display("RUN %s: L = edge %0d, die 6 trailer %s (%s CRC), die 15 header %s, die 15 trailer %s, busy %s; reports %s",
             name, config_taken, relative(before_taken, config_taken), before_good ? "good" : "bad",
             relative(header_taken, config_taken), relative(in_flight_trailer, config_taken),
             relative(answer_edge, config_taken), seen);
  endtask

  // Case C. The queue is full of host format errors, the read-back's own
  // waits in its intake, and the die 2 header taken at X waits behind it.
  task automatic case_held();
    longint header_taken, config_taken, in_flight_trailer, answer_edge;
    logic [31:0] tag_base = {8'hcb, 8'h0c, 16'h0000};
    string name = "C";
    string seen;

    start_case(name);
    make_page(1, 2, 16'h07f0, tag_base + 2);
    make_page(2, 2, 16'h07f1, tag_base + 3);

    st_ready = 1'b0;
    send_bad_frames(0, QUEUE_DEPTH);
    send_bad_frames(1, 1);
    repeat (20) @(negedge clk);
    if (st_valid !== 1'b1) fail({name, ": no report waits at the port"});

    hold_beat(1, page_header[1], 1'b0, header_taken);
    if (header_taken < 0) header_taken = edge_count;
    fork
      begin
        send_data(1, 1);
        hold_beat(1, trailer(1, 1'b1), 1'b1, in_flight_trailer);
      end
      place_config(WITHOUT_DIE_2, header_taken + C_LEAD, config_taken);
      begin
        while (edge_count < header_taken + C_PORT_OPEN) @(negedge clk);
        if (reports.size() != 0) fail($sformatf("%s: %0d reports taken with st_ready low", name, reports.size()));
        if (beat_edge[1] != header_taken)
          fail($sformatf("%s: read-back beat taken at edge %0d while its report waited for room", name, beat_edge[1]));
        st_ready = 1'b1;
      end
    join
    page_staged[1] = 1'b1;

    wait_report(completion(1, 2, page_wl[1], page_tag[1]), "die 2 completion");
    repeat (QUEUE_DEPTH) expect_report(format_error(0), "host format", 0);
    expect_report(format_error(1), "rb format", 1);
    expect_report(completion(1, 2, page_wl[1], page_tag[1]), "ch0 die 2", completion_key(1));
    prove_map(2);
    finish_case(1, WITHOUT_DIE_2, in_flight_trailer, answer_edge, seen);
    $display("RUN %s: die 2 header X = edge %0d, L = X+%0d, st_ready high from X+%0d, die 2 trailer %s, busy %s; reports %s",
             name, header_taken, config_taken - header_taken, C_PORT_OPEN + 1, relative(in_flight_trailer, config_taken),
             relative(answer_edge, config_taken), seen);
  endtask

  initial begin
    void'($urandom(31));
    case_fold("A", 1, 1'b0, -1, 0);
    case_fold("A2", 2, 1'b0, -2, -1);
    case_fold("A3", 3, 1'b0, -3, -2);
    case_fold("B", 4, 1'b1, -3, -2);
    case_held();
    finish_bench();
  end
endmodule
