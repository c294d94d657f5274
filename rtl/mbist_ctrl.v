// Memory BIST engine on the core clock. A rising edge of the synchronized request from the
// test data register starts a march C- run (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
// r0) over the macros selected by the mask, one operation a cycle, the staging banks four at
// a time and then both descriptor macros, or answers refused when the block is not idle.
// The bank wrappers compare each read and return bist_err four cycles after we issue the
// read, and we keep a fail bit per macro and the first failing macro and address. The
// acknowledge is then held, with the result stable, until the request falls, through a core
// reset too.
`default_nettype none

module mbist_ctrl (
  input  wire        clk,
  input  wire        rst,
  input  wire        cg_test,
  input  wire        req_in,
  input  wire [25:0] mask,
  output wire        ack,
  output wire [41:0] result,
  input  wire        block_idle,
  output wire        bist_on,
  output wire [25:0] bist_sel,
  output wire        bist_ce,
  output wire        bist_we,
  output wire [7:0]  bist_addr,
  output wire        bist_wbit,
  output wire        bist_cmp,
  output wire        bist_ebit,
  input  wire [25:0] bist_err
);

  localparam [2:0] ST_INIT  = 3'd0;
  localparam [2:0] ST_IDLE  = 3'd1;
  localparam [2:0] ST_GROUP = 3'd2;
  localparam [2:0] ST_MARCH = 3'd3;
  localparam [2:0] ST_DRAIN = 3'd4;
  localparam [2:0] ST_ACK   = 3'd5;

  // last group is the pair of descriptor macros
  localparam [2:0] DESC_GROUP = 3'd6;

  // A read issued in cycle t is compared in the wrapper and registered here in t+5, so the
  // drain waits six cycles before the result is complete.
  localparam [2:0] DRAIN_LAST = 3'd5;

  // request synchronizer and edge register
  wire req_sync;

  sync_2ff u_req_sync (
    .clk(clk),
    .d  (req_in),
    .q  (req_sync)
  );

  // The edge register resets to 1, so a request that is high across a core reset is not a start.
  reg req_prev;

  always @(posedge clk) begin
    if (rst)
      req_prev <= 1'b1;
    else
      req_prev <= req_sync;
  end

  wire req_rise = req_sync & ~req_prev;

  // control state
  reg [2:0] state;
  reg       ack_q;
  reg       bist_on_q;
  reg [2:0] drain_count;
  reg [25:0] err_q;

  // engine and result state, gated outside a run
  reg [25:0] mask_q;
  reg [2:0]  group;
  reg [2:0]  element;
  reg        phase;
  reg [7:0]  addr;
  reg [25:0] op_sel;
  reg        op_ce;
  reg        op_we;
  reg [7:0]  op_addr;
  reg        op_wbit;
  reg        op_cmp;
  reg        op_ebit;
  reg [7:0]  addr_pipe [0:4];
  reg [4:0]  first_macro;
  reg [7:0]  first_addr;
  reg [25:0] fail;
  reg        fail_any;
  reg        aborted;
  reg        refused;

  // The test data register loads the result two tck edges after its first flop takes the
  // acknowledge, so a core reset must not clear an acknowledge that is out or its result. They
  // are kept until the request falls.
  wire ack_hold = ack_q & req_sync;

  wire running = (state == ST_GROUP) | (state == ST_MARCH) | (state == ST_DRAIN);
  wire start = (state == ST_IDLE) & req_rise & block_idle;
  wire refuse = (state == ST_IDLE) & req_rise & ~block_idle;
  wire stop = running & ~req_sync;

  // macros of the current group that the mask selects
  reg [25:0] group_sel;
  integer k;

  always @* begin
    for (k = 0; k < 24; k = k + 1)
      group_sel[k] = mask_q[k] & (group == k[4:2]);
    group_sel[24] = mask_q[24] & (group == DESC_GROUP);
    group_sel[25] = mask_q[25] & (group == DESC_GROUP);
  end

  wire group_used = |group_sel;
  wire [7:0] addr_last = (group == DESC_GROUP) ? 8'd127 : 8'd255;

  // march sequence for the current element and phase
  wire descending = (element == 3'd3) | (element == 3'd4);
  wire single_op = (element == 3'd0) | (element == 3'd5);
  wire is_write = (element == 3'd0) | (~single_op & phase);
  wire write_bit = (element == 3'd1) | (element == 3'd3);
  wire read_bit = (element == 3'd2) | (element == 3'd4);
  wire addr_step = single_op | phase;
  wire addr_end = descending ? (addr == 8'd0) : (addr == addr_last);
  wire element_end = addr_step & addr_end;
  wire march_end = element_end & (element == 3'd5);
  wire [2:0] element_next = element + 3'd1;
  wire next_descending = (element_next == 3'd3) | (element_next == 3'd4);

  // control registers; a request that falls during a run stops it without an acknowledge
  always @(posedge clk) begin
    if (rst) begin
      state <= ack_hold ? ST_ACK : ST_INIT;
      ack_q <= ack_hold;
      bist_on_q <= 1'b0;
      drain_count <= 3'd0;
    end else if (stop) begin
      bist_on_q <= 1'b0;
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_INIT: begin
          if (req_sync) begin
            ack_q <= 1'b1;
            state <= ST_ACK;
          end else begin
            state <= ST_IDLE;
          end
        end
        ST_IDLE: begin
          if (start) begin
            bist_on_q <= 1'b1;
            state <= ST_GROUP;
          end else if (refuse) begin
            ack_q <= 1'b1;
            state <= ST_ACK;
          end
        end
        ST_GROUP: begin
          if (group_used) begin
            state <= ST_MARCH;
          end else if (group == DESC_GROUP) begin
            drain_count <= 3'd0;
            state <= ST_DRAIN;
          end
        end
        ST_MARCH: begin
          if (march_end) begin
            if (group == DESC_GROUP) begin
              drain_count <= 3'd0;
              state <= ST_DRAIN;
            end else begin
              state <= ST_GROUP;
            end
          end
        end
        ST_DRAIN: begin
          if (drain_count == DRAIN_LAST) begin
            bist_on_q <= 1'b0;
            ack_q <= 1'b1;
            state <= ST_ACK;
          end else begin
            drain_count <= drain_count + 3'd1;
          end
        end
        // ST_ACK, and the unused codes, which leave like it
        default: begin
          if (~req_sync) begin
            ack_q <= 1'b0;
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // compare results from the wrappers
  always @(posedge clk) begin
    if (rst)
      err_q <= 26'd0;
    else
      err_q <= bist_err;
  end

  // engine clock runs from a start to the end of the run
  wire engine_clk;

  clock_gate u_cg_engine (
    .clk    (clk),
    .en     (bist_on_q | req_rise | (state == ST_INIT) | rst),
    .test_en(cg_test),
    .gclk   (engine_clk)
  );

  // march counters
  always @(posedge engine_clk) begin
    if (rst) begin
      group <= 3'd0;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= 8'd0;
    end else if (start) begin
      group <= 3'd0;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= 8'd0;
    end else if (state == ST_GROUP) begin
      element <= 3'd0;
      phase <= 1'b0;
      addr <= 8'd0;
      if (~group_used && group != DESC_GROUP)
        group <= group + 3'd1;
    end else if (state == ST_MARCH) begin
      if (march_end) begin
        if (group != DESC_GROUP)
          group <= group + 3'd1;
      end else if (element_end) begin
        element <= element_next;
        phase <= 1'b0;
        addr <= next_descending ? addr_last : 8'd0;
      end else begin
        if (~single_op)
          phase <= ~phase;
        if (addr_step)
          addr <= descending ? addr - 8'd1 : addr + 8'd1;
      end
    end
  end

  // mask, taken once the synchronized request is seen
  always @(posedge engine_clk) begin
    if (rst)
      mask_q <= 26'd0;
    else if (start)
      mask_q <= mask;
  end

  // operation registers toward the wrappers
  wire issue = (state == ST_MARCH) & ~stop;

  always @(posedge engine_clk) begin
    if (rst) begin
      op_sel <= 26'd0;
      op_ce <= 1'b0;
      op_we <= 1'b0;
      op_addr <= 8'd0;
      op_wbit <= 1'b0;
      op_cmp <= 1'b0;
      op_ebit <= 1'b0;
    end else begin
      op_sel <= issue ? group_sel : 26'd0;
      op_ce <= issue;
      op_we <= issue & is_write;
      op_addr <= addr;
      op_wbit <= write_bit;
      op_cmp <= issue & ~is_write;
      op_ebit <= read_bit;
    end
  end

  // read addresses, delayed to meet their compare results
  always @(posedge engine_clk) begin
    addr_pipe[0] <= op_addr;
    addr_pipe[1] <= addr_pipe[0];
    addr_pipe[2] <= addr_pipe[1];
    addr_pipe[3] <= addr_pipe[2];
    addr_pipe[4] <= addr_pipe[3];
  end

  // lowest failing macro in this cycle
  reg [4:0] err_macro;
  integer m;

  always @* begin
    err_macro = 5'd0;
    for (m = 25; m >= 0; m = m - 1) begin
      if (err_q[m])
        err_macro = m[4:0];
    end
  end

  // result word
  always @(posedge engine_clk) begin
    if (rst) begin
      if (~ack_hold) begin
        first_macro <= 5'd0;
        first_addr <= 8'd0;
        fail <= 26'd0;
        fail_any <= 1'b0;
        aborted <= 1'b0;
        refused <= 1'b0;
      end
    end else if (state == ST_INIT) begin
      aborted <= req_sync;
    end else if (start | refuse) begin
      first_macro <= 5'd0;
      first_addr <= 8'd0;
      fail <= 26'd0;
      fail_any <= 1'b0;
      aborted <= 1'b0;
      refused <= refuse;
    end else if (running && err_q != 26'd0) begin
      fail <= fail | err_q;
      fail_any <= 1'b1;
      if (~fail_any) begin
        first_macro <= err_macro;
        first_addr <= addr_pipe[4];
      end
    end
  end

  // outputs
  assign ack = ack_q;
  assign result = {first_macro, first_addr, fail, aborted, refused, fail_any};
  assign bist_on = bist_on_q;
  assign bist_sel = op_sel;
  assign bist_ce = op_ce;
  assign bist_we = op_we;
  assign bist_addr = op_addr;
  assign bist_wbit = op_wbit;
  assign bist_cmp = op_cmp;
  assign bist_ebit = op_ebit;

endmodule

`default_nettype wire
