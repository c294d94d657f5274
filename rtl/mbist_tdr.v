// Memory BIST test data register on TCK, 64 bits with bit 0 next to tap_tdo. Capture-DR
// loads the result word and Shift-DR shifts toward bit 0; Update-DR takes the control word
// only when its start bit is set and no run is active, and then raises the request to the
// core with the macro mask. When the synchronized acknowledge arrives we capture the
// core's result, set done and drop the request; the run stays active until the acknowledge falls.
`default_nettype none

module mbist_tdr (
  input  wire        tck,
  input  wire        rst,
  input  wire        tap_sel,
  input  wire        tap_capture_dr,
  input  wire        tap_shift_dr,
  input  wire        tap_update_dr,
  input  wire        tap_tdi,
  output wire        tap_tdo,
  output wire        req,
  output wire [25:0] mask,
  input  wire        ack_in,
  input  wire [41:0] result_in
);

  // acknowledge synchronizer
  wire ack_sync;

  sync_2ff u_ack_sync (
    .clk(tck),
    .d  (ack_in),
    .q  (ack_sync)
  );

  reg [63:0] shift_q;
  reg        req_q;
  reg [25:0] mask_q;
  reg        done_q;
  reg [41:0] result_q;

  wire active = req_q | ack_sync;
  wire capture = tap_sel & tap_capture_dr;
  wire shift = tap_sel & tap_shift_dr;
  wire update = tap_sel & tap_update_dr;
  wire start = update & shift_q[0] & ~active;
  wire ack_seen = req_q & ack_sync;

  // result word, laid out from the core's {macro, address, fail, aborted, refused, fail_any}
  wire [63:0] result_word = {
    20'd0,
    result_q[41:37],
    result_q[36:29],
    result_q[28:3],
    result_q[0],
    active,
    result_q[2],
    result_q[1],
    done_q
  };

  // shift register
  always @(posedge tck) begin
    if (rst)
      shift_q <= 64'd0;
    else if (capture)
      shift_q <= result_word;
    else if (shift)
      shift_q <= {tap_tdi, shift_q[63:1]};
  end

  // control and handshake
  always @(posedge tck) begin
    if (rst) begin
      req_q <= 1'b0;
      mask_q <= 26'd0;
      done_q <= 1'b0;
      result_q <= 42'd0;
    end else if (start) begin
      req_q <= 1'b1;
      mask_q <= shift_q[26:1];
      done_q <= 1'b0;
      result_q <= 42'd0;
    end else if (ack_seen) begin
      req_q <= 1'b0;
      done_q <= 1'b1;
      result_q <= result_in;
    end
  end

  assign tap_tdo = shift_q[0];
  assign req = req_q;
  assign mask = mask_q;

endmodule

`default_nettype wire
