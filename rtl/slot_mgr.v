// Slot manager. It keeps the six staging slots, each free or owned for one channel, and grants
// one claim a cycle: the lowest free slot, to a stream whose channel holds fewer than two. When
// both streams could be served in one cycle, the one whose turn it is goes first and the turn
// passes to the other; a stream that must wait keeps its claim up. Slots come back when their
// plane-page drains or is dropped.
`default_nettype none

module slot_mgr (
  input  wire       clk,
  input  wire       rst,
  // Verilator lint_off UNUSEDSIGNAL
  input  wire       cg_test,      // no clock gate in this unit
  // Verilator lint_on UNUSEDSIGNAL
  // claims, stream s in bits [s*W +: W]
  input  wire [1:0] claim_valid,
  input  wire [3:0] claim_channel,
  output wire [1:0] claim_grant,
  output wire [2:0] claim_slot,
  // releases from the intakes (dropped) and the sequencer (drained)
  input  wire [1:0] drop_valid,
  input  wire [5:0] drop_slot,
  input  wire [5:0] drain_mask,
  output wire       none_owned
);

  reg [5:0]  owned;
  reg [11:0] channel;
  reg [3:0]  at_cap;
  reg        turn;

  // lowest free slot
  reg [2:0] free_slot;
  integer   f;

  always @* begin
    free_slot = 3'd0;
    for (f = 5; f >= 0; f = f - 1) begin
      if (~owned[f])
        free_slot = f[2:0];
    end
  end

  wire any_free = ~&owned;

  // one grant a cycle, in turn when both can go
  wire ok0 = claim_valid[0] & ~at_cap[claim_channel[1:0]] & any_free;
  wire ok1 = claim_valid[1] & ~at_cap[claim_channel[3:2]] & any_free;
  wire grant0 = ok0 & (~ok1 | ~turn);
  wire grant1 = ok1 & (~ok0 | turn);
  wire [1:0] grant_channel = grant0 ? claim_channel[1:0] : claim_channel[3:2];

  // slots after this cycle's releases and grant
  reg [5:0]  kept;
  reg [5:0]  owned_next;
  reg [11:0] channel_next;
  reg [2:0]  held;
  reg [3:0]  at_cap_next;
  integer    r;
  integer    k;
  integer    c;

  always @* begin
    kept = owned & ~drain_mask;
    for (r = 0; r < 2; r = r + 1) begin
      if (drop_valid[r])
        kept = kept & ~(6'd1 << drop_slot[3*r +: 3]);
    end
    owned_next = kept;
    channel_next = channel;
    for (k = 0; k < 6; k = k + 1) begin
      if ((grant0 | grant1) && free_slot == k[2:0]) begin
        owned_next[k] = 1'b1;
        channel_next[2*k +: 2] = grant_channel;
      end
    end
    // a channel at its cap of two slots takes no claim in the next cycle
    for (c = 0; c < 4; c = c + 1) begin
      held = 3'd0;
      for (k = 0; k < 6; k = k + 1) begin
        if (kept[k] && channel[2*k +: 2] == c[1:0])
          held = held + 3'd1;
      end
      at_cap_next[c] = (held >= 3'd2) | ((held == 3'd1) & (grant0 | grant1) & (grant_channel == c[1:0]));
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      owned <= 6'd0;
      at_cap <= 4'd0;
      turn <= 1'b0;
    end else begin
      owned <= owned_next;
      at_cap <= at_cap_next;
      if (grant0 & ok1)
        turn <= 1'b1;
      else if (grant1 & ok0)
        turn <= 1'b0;
    end
  end

  always @(posedge clk) begin
    channel <= channel_next;
  end

  assign claim_grant = {grant1, grant0};
  assign claim_slot = free_slot;
  assign none_owned = ~|owned;

endmodule

`default_nettype wire
