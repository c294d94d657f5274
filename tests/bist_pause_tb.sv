// A BIST run started through the TAP while a plane-page's first header waits in the block
//
// The core's synchronized request (u_mbist.req_sync) is probed to tell the runs in which the
// header was taken before the start's idle check, where a refusal is allowed too.
`timescale 1ns / 1ps

module bist_pause_tb;
  `include "pag_harness.svh"

  localparam int OFFSETS[13] = '{-4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8};
  localparam logic [25:0] MASK = 26'h3ff_ffff;  // all banks and both descriptor macros
  localparam logic [15:0] WL = 16'h5a3c;
  localparam logic [31:0] TAG = 32'hc0de_0b15;

  // ---------------------------------------------------------------- the page
  logic [127:0] header;
  logic [127:0] words[256];
  logic [31:0] data_crc;   // CRC of the 256 data words, as the channel sends it
  logic [31:0] sector_crc; // CRC of the header and the data words, for the trailer

  // sector 0, SLC, page type 0, plane 0, die 0
  task automatic make_page(input int run);
    header = sector_header(0, WL, TAG ^ run);
    data_crc = 32'hffff_ffff;
    sector_crc = crc_word(32'hffff_ffff, header);
    foreach (words[i]) begin
      words[i] = {$urandom, $urandom, $urandom, $urandom};
      data_crc = crc_word(data_crc, words[i]);
      sector_crc = crc_word(sector_crc, words[i]);
    end
  endtask

  // -------------------------------------------------------------- monitors
  bit monitor_on = 1'b0;
  int beats = 0;          // channel 0 beats of the run
  int completions = 0;
  int config_answers = 0;
  logic [6:0] unit_seen;
  logic [6:0] reference_unit = 'x;
  longint header_taken_edge = -1;  // clk edge index at which the header was taken
  longint cycle0_edge = -1;        // clk edge that begins cycle 0 of the start (req_sync rises)
  logic req_sync_was = 1'b0;
  longint edge_count = 0;
  longint ready_low_cycles = 0;    // clk edges with hw_ready low after the header is on the port
  bit counting_ready = 1'b0;

  always @(posedge clk) begin
    logic [31:0] expected;
    edge_count++;
    // cycle 0 is probed inside, as the specification allows, since the
    // idle test is made there: u_mbist.req_sync high after being low
    if (dut.u_mbist.req_sync === 1'b1 && req_sync_was !== 1'b1 && cycle0_edge < 0) cycle0_edge = edge_count - 1;
    req_sync_was = dut.u_mbist.req_sync;
    if (counting_ready && hw_ready !== 1'b1) ready_low_cycles++;
    if (monitor_on) begin
      if (hw_valid && hw_ready === 1'b1 && hw_data === header && header_taken_edge < 0) header_taken_edge = edge_count;
      if ({ch1_valid, ch2_valid, ch3_valid} !== 3'b000)
        fail($sformatf("%s: valid on channel 1 to 3: %b%b%b", run_name, ch1_valid, ch2_valid, ch3_valid));
      if (ch0_valid !== 1'b0 && ch0_valid !== 1'b1) fail({run_name, ": ch0_valid unknown"});
      if (ch0_valid === 1'b1 && ch0_ready) begin
        expected = beats < 1024 ? words[beats / 4][127 - 32 * (beats % 4) -: 32] : 'x;
        if (beats >= 1024) fail($sformatf("%s: channel 0 beat %0d beyond the plane-page's 1024", run_name, beats));
        else if (ch0_data !== expected)
          fail($sformatf("%s: channel 0 beat %0d: data %h, sent %h", run_name, beats, ch0_data, expected));
        if (ch0_last !== (beats == 1023)) fail($sformatf("%s: channel 0 beat %0d: last %b", run_name, beats, ch0_last));
        if ({ch0_die, ch0_plane, ch0_page, ch0_mode, ch0_wl} !== {4'd0, 2'd0, 2'd0, 1'b0, WL})
          fail($sformatf("%s: channel 0 beat %0d: die %0d plane %0d page %0d mode %0d wl %h, sent 0 0 0 0 %h", run_name,
                         beats, ch0_die, ch0_plane, ch0_page, ch0_mode, ch0_wl, WL));
        if (beats == 0) unit_seen = ch0_unit;
        else if (ch0_unit !== unit_seen)
          fail($sformatf("%s: channel 0 beat %0d: unit %h changed from %h", run_name, beats, ch0_unit, unit_seen));
        if (beats == 1023 && ch0_crc !== data_crc) fail($sformatf("%s: channel 0 crc %h, expected %h", run_name, ch0_crc, data_crc));
        beats++;
      end
      if (st_valid === 1'b1 && st_ready) begin
        if (st_data[63:60] == 4'd6 && st_data[31:0] == CONFIG && config_answers == 0) config_answers++;
        else if (st_data === completion(0, 0, WL, header[95:64]) && completions == 0) completions++;
        else fail($sformatf("%s: unexpected status word %h (code %0d)", run_name, st_data, st_data[63:60]));
      end else if (st_valid !== 1'b0 && st_valid !== 1'b1) fail({run_name, ": st_valid unknown"});
    end
  end

  // --------------------------------------------------------- host stream
  task automatic send_rest();
    foreach (words[i]) put_beat(0, words[i], 1'b0);
    put_beat(0, {96'b0, sector_crc}, 1'b1);
  endtask

  // ---------------------------------------------------------------- resets
  task automatic reset_run();
    monitor_on = 1'b0;
    reset_both();
    beats = 0;
    completions = 0;
    config_answers = 0;
    header_taken_edge = -1;
    cycle0_edge = -1;
    ready_low_cycles = 0;
    counting_ready = 1'b0;
    monitor_on = 1'b1;
  endtask

  // ------------------------------------------------------------------ runs
  int inside_runs = 0;

  task automatic run(input int number, input bit bist, input int offset);
    longint update_ps, base_ps, accept_edge;
    logic [63:0] result;
    int polls = 0;
    string name = bist ? $sformatf("offset %0d", offset) : "no BIST";

    run_name = name;
    reset_run();
    make_page(number);
    send_config();
    repeat (20) @(negedge clk);
    if (config_answers != 1) fail($sformatf("%s: no configuration answer", name));

    if (!bist) begin
      @(negedge clk);
      counting_ready = 1'b1;
      put_beat(0, header, 1'b0);
      send_rest();
    end else begin
      tap_load_start(MASK, update_ps);
      base_ps = update_ps - ((update_ps - HALF_HIGH_PS) % CLK_PS);  // offset 0: last clk edge at or before it
      fork
        tap_update();
        begin
          // put the header on the port at the falling edge before its clk edge
          while (now_ps() + HALF_HIGH_PS != base_ps + offset * CLK_PS) @(negedge clk);
          accept_edge = edge_count + 1;
          counting_ready = 1'b1;
          put_beat(0, header, 1'b0);
          send_rest();
        end
        poll(result, polls);
      join
    end

    // the plane-page goes out, then its unit completes
    fork
      wait (completions == 1);
      repeat (3000) @(posedge clk);
    join_any
    disable fork;
    repeat (50) @(negedge clk);
    if (beats != 1024) fail($sformatf("%s: %0d channel 0 beats, expected 1024", name, beats));
    if (completions != 1) fail($sformatf("%s: %0d unit completions, expected 1", name, completions));
    if (!bist) reference_unit = unit_seen;
    else if (unit_seen !== reference_unit) fail($sformatf("%s: unit %h, %h without BIST", name, unit_seen, reference_unit));
    if (bist) begin
      // The run must start unless the header was taken before cycle 0, where
      // its plane-page may already have begun and a refusal is allowed too.
      bit early = header_taken_edge >= 0 && header_taken_edge < cycle0_edge;
      bit started = result === 64'h1;
      bit refused = result === 64'h3;
      if (cycle0_edge < 0) fail($sformatf("%s: the core's request never rose", name));
      if (result[0] !== 1'b1 || result[3] !== 1'b0)
        fail($sformatf("%s: BIST not done after %0d polls, result %h", name, polls, result));
      else if (!(started || (refused && early)))
        fail($sformatf("%s: BIST result %h, expected done alone%s (refused %b aborted %b fail %b)", name, result,
                       early ? " or done and refused" : "", result[1], result[2], result[4]));
      if (started && ready_low_cycles < 10000)
        fail($sformatf("%s: hw_ready low for only %0d cycles in a run", name, ready_low_cycles));
      if (refused && ready_low_cycles > 100)
        fail($sformatf("%s: hw_ready low for %0d cycles after a refused start", name, ready_low_cycles));
      if (started && header_taken_edge >= 0 && header_taken_edge <= cycle0_edge + 1) inside_runs++;
      $display("RUN %s: header taken at edge %0d of cycle 0, %s, result %h after %0d polls, hw_ready low %0d cycles, %0d beats out, unit %0d",
               name, header_taken_edge - cycle0_edge, started ? "BIST ran" : refused ? "BIST refused" : "BIST wrong",
               result, polls, ready_low_cycles, beats, unit_seen);
    end else begin
      $display("RUN %s: hw_ready low %0d cycles, %0d beats out, unit %0d", name, ready_low_cycles, beats, unit_seen);
    end
  endtask

  initial begin
    void'($urandom(11));
    run(0, 1'b0, 0);
    foreach (OFFSETS[i]) run(i + 1, 1'b1, OFFSETS[i]);
    if (inside_runs == 0) fail("no run had the header inside the block when BIST started");
    finish_bench();
  end
endmodule
