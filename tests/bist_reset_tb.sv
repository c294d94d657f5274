// A core reset that meets the BIST acknowledge on its way to tck
`timescale 1ns / 1ps

module bist_reset_tb;
  `include "pag_harness.svh"

  localparam logic [25:0] MASK_ALL = 26'h3ff_ffff;
  localparam int FAULT_BANK = 5;
  localparam logic [25:0] MASK_FAULT = 26'(1) << FAULT_BANK;
  localparam int LONG_RESET = 120;        // clk cycles
  localparam int SHORT_RESET = 8;

  // --------------------------------------------------------------- results
  function automatic string outcome(input logic [63:0] result);
    if (result === 64'h1) return "clean pass";
    if (result === 64'h3) return "refused";
    if (result === 64'h5) return "aborted";
    if (result[4] === 1'b1 && result[0] === 1'b1) return "fail result";
    return "other";
  endfunction

  // done, fail, the macro's fail bit, the first failing word and the macro
  function automatic logic [63:0] fail_word(input int macro, input int address);
    logic [63:0] word = '0;
    word[0] = 1'b1;
    word[4] = 1'b1;
    word[5 + macro] = 1'b1;
    word[38:31] = 8'(address);
    word[43:39] = 5'(macro);
    return word;
  endfunction

  // ---------------------------------------------------------------- resets
  // rst_n low from at_ps for the given clk cycles. The edges are moved off
  // the clk edges by 60 ps where they would fall within 30 ps of one.
  task automatic core_reset_at(input longint at_ps, input int cycles, output longint asserted_ps);
    asserted_ps = at_ps;
    while (((asserted_ps - HALF_HIGH_PS) % CLK_PS) < 30 || ((asserted_ps - HALF_HIGH_PS) % CLK_PS) > CLK_PS - 30 ||
           (asserted_ps % CLK_PS) < 30 || (asserted_ps % CLK_PS) > CLK_PS - 30)
      asserted_ps += 60;
    if (asserted_ps < now_ps()) begin
      fail($sformatf("rst_n planned at %0d ps, already past", asserted_ps));
      asserted_ps = now_ps();
    end
    #((asserted_ps - now_ps()) / 1000.0);
    rst_n = 1'b0;
    #(cycles * CLK_PS / 1000.0);
    rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------ runs
  // A clean run of all 26 macros without a reset
  task automatic clean_run();
    longint update_ps;
    logic [63:0] result;
    int polls;
    reset_both();
    tap_load_start(MASK_ALL, update_ps);
    tap_update();
    poll(result, polls);
    if (result !== 64'h1) fail($sformatf("clean run: result %h, expected 0000000000000001", result));
    $display("RUN clean run, no reset: result %h (%s) after %0d polls", result, outcome(result), polls);
  endtask

  // A start refused by a waiting report, and rst_n offset_ns after the
  // Update-DR edge, while the refusal crosses to tck
  task automatic refused_run(input int offset_ns, input int cycles);
    string name = $sformatf("refused start, rst_n %0d ns after Update-DR for %0d cycles", offset_ns, cycles);
    longint update_ps, asserted_ps;
    logic [63:0] result;
    int polls;
    reset_both();
    st_ready = 1'b0;
    @(negedge clk);
    send_bad_frame(0);
    repeat (20) @(negedge clk);
    if (st_valid !== 1'b1) fail({name, ": no report waits in the status queue"});

    tap_load_start(MASK_ALL, update_ps);
    fork
      tap_update();
      core_reset_at(update_ps + 1000 * offset_ns, cycles, asserted_ps);
    join
    st_ready = 1'b1;
    repeat (20) @(negedge clk);
    poll(result, polls);

    if (result !== 64'h3 && result !== 64'h5) fail($sformatf("%s: result %h, expected 3 or 5", name, result));
    $display("RUN %s (at %0d ps): result %h (%s) after %0d polls", name, asserted_ps - update_ps, result,
             outcome(result), polls);
  endtask

  // A full run cut by an 8-cycle rst_n 100 cycles into it, and a second
  // rst_n offset_ns after the first release, while the aborted
  // acknowledge crosses to tck
  task automatic aborted_run(input int offset_ns, input int cycles);
    string name = $sformatf("aborted run, second rst_n %0d ns after the first release for %0d cycles", offset_ns,
                            cycles);
    longint update_ps, release_ps, asserted_ps;
    logic [63:0] result;
    int polls;
    reset_both();

    tap_load_start(MASK_ALL, update_ps);
    fork
      tap_update();
      begin
        while (now_ps() <= update_ps) @(posedge clk);
        repeat (99) @(posedge clk);
        if (hw_ready !== 1'b0) fail({name, ": the run had not started 100 cycles after Update-DR"});
        @(negedge clk);
        rst_n = 1'b0;
        repeat (SHORT_RESET) @(negedge clk);
        rst_n = 1'b1;
        release_ps = now_ps();
        core_reset_at(release_ps + 1000 * offset_ns, cycles, asserted_ps);
      end
    join
    repeat (20) @(negedge clk);
    poll(result, polls);

    if (result !== 64'h5) fail($sformatf("%s: result %h, expected 5", name, result));
    $display("RUN %s (at %0d ps): result %h (%s) after %0d polls", name, asserted_ps - release_ps, result,
             outcome(result), polls);
  endtask

  // A short run on one bank with a stuck bit, and rst_n offset_ns after the
  // base (none for an offset below 0). The end of the run is seen where the
  // readies return, in the cycle of the acknowledge. The base is 20 ns before
  // the tck edge that first samples the acknowledge, so the offsets line up
  // with the refused start's, whose acknowledge is sampled 20 ns after its
  // Update-DR edge.
  task automatic fault_run(input int offset_ns, input int cycles, input logic [63:0] expected);
    string name = offset_ns < 0 ? "fault run, no reset" :
                  $sformatf("fault run, rst_n %0d ns after the base for %0d cycles", offset_ns, cycles);
    longint update_ps, ack_ps, base_ps, asserted_ps;
    logic [63:0] result;
    int polls;
    bit seen_end = 1'b0;
    reset_both();

    tap_load_start(MASK_FAULT, update_ps);
    fork
      tap_update();
      begin
        fork
          begin
            wait (hw_ready === 1'b0);
            @(posedge hw_ready);
            seen_end = 1'b1;
          end
          repeat (20000) @(posedge clk);
        join_any
        disable fork;
        ack_ps = now_ps();
        base_ps = TCK_HALF_PS + TCK_PS * ((ack_ps - TCK_HALF_PS) / TCK_PS + 1) - TCK_PS;
        if (!seen_end) fail({name, ": the run never ended at the ports"});
        else if (offset_ns >= 0) core_reset_at(base_ps + 1000 * offset_ns, cycles, asserted_ps);
      end
    join
    repeat (20) @(negedge clk);
    poll(result, polls);

    if (offset_ns < 0) begin
      if (result !== expected) fail($sformatf("%s: result %h, expected %h", name, result, expected));
      $display("RUN %s: result %h (%s) after %0d polls, end of run %0d clk cycles after Update-DR, %0d ps before the tck edge that samples it",
               name, result, outcome(result), polls, (ack_ps - update_ps + CLK_PS / 2) / CLK_PS,
               base_ps + TCK_PS - ack_ps);
    end else begin
      if (result !== expected && result !== 64'h5)
        fail($sformatf("%s: result %h, expected %h or 5", name, result, expected));
      $display("RUN %s (%0d ps after the end of run): result %h (%s) after %0d polls", name, asserted_ps - ack_ps,
               result, outcome(result), polls);
    end
  endtask

  // -------------------------------------------------------------- sequence
  // Without the plusargs: the clean run, the refused start and the aborted
  // run. With +ram_stuck_addr and +ram_stuck_bit: the run that finds a fault.
  // The model puts the stuck bit in every bank, so the fault runs test one.
  int stuck_address, stuck_bit;

  initial begin
    if ($value$plusargs("ram_stuck_addr=%d", stuck_address) && $value$plusargs("ram_stuck_bit=%d", stuck_bit)) begin
      logic [63:0] expected = fail_word(FAULT_BANK, stuck_address);
      fault_run(-1, 0, expected);
      for (int offset = 19; offset <= 57; offset++) fault_run(offset, LONG_RESET, expected);
      fault_run(53, SHORT_RESET, expected);
      fault_run(57, SHORT_RESET, expected);
    end else begin
      clean_run();
      for (int offset = 19; offset <= 57; offset++) refused_run(offset, LONG_RESET);
      refused_run(53, SHORT_RESET);
      refused_run(57, SHORT_RESET);
      for (int offset = 1; offset <= 38; offset++) aborted_run(offset, LONG_RESET);
      aborted_run(34, SHORT_RESET);
      aborted_run(38, SHORT_RESET);
    end
    finish_bench();
  end
endmodule
