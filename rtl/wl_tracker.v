// Word-line tracker. Every entry is one open program unit: its tag (word line and mode), the
// stream that owns it, the planes and page size it was opened under, the next plane-page index
// it expects (those below it are staged) and a bitmap of drained plane-pages. Each die has a
// group of ENTRIES/16 entries with its own copy of the key registers and its own clock gate,
// and lookups, commits and completions are searched and applied inside the die's group in the
// cycle after their keys arrive, so an update in one cycle is seen by every port in the next.
`default_nettype none

module wl_tracker #(
  parameter ENTRIES = 64
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        cg_test,
  input  wire        bist_on,
  input  wire [1:0]  cfg_planes,
  input  wire [1:0]  cfg_size,
  // ports 0 (host) and 1 (read-back), port p in bits [p*W +: W]
  input  wire [1:0]  key_valid,
  input  wire [1:0]  key_commit,
  input  wire [7:0]  key_die,
  input  wire [31:0] key_wl,
  input  wire [1:0]  key_mode,
  input  wire [7:0]  key_index,
  output reg  [1:0]  res_valid,
  output reg  [1:0]  res_pass,
  output reg  [1:0]  res_wait,
  output reg  [1:0]  res_alloc,
  output reg  [13:0] res_entry,
  output reg  [3:0]  res_size,
  // die that each intake holds between a lookup and its commit
  input  wire [1:0]  hold_valid,
  input  wire [7:0]  hold_die,
  // port 2, drained plane-pages from the sequencer
  input  wire        done_valid,
  input  wire [3:0]  done_die,
  // Verilator lint_off UNUSEDSIGNAL
  input  wire [6:0]  done_entry,    // the die picks the group, the low bits the entry in it
  // Verilator lint_on UNUSEDSIGNAL
  input  wire [3:0]  done_index,
  output reg         fin_valid,
  output reg         empty
);

  localparam GROUP = ENTRIES / 16;

  // plane-pages of a unit, less one
  function automatic [3:0] unit_last;
    input [1:0] planes;
    input       mode;
    begin
      case ({mode, planes})
        3'b000:  unit_last = 4'd0;
        3'b001:  unit_last = 4'd1;
        3'b010:  unit_last = 4'd3;
        3'b100:  unit_last = 4'd2;
        3'b101:  unit_last = 4'd5;
        default: unit_last = 4'd11;
      endcase
    end
  endfunction

  // one bit per plane-page of a unit
  function automatic [11:0] unit_mask;
    input [1:0] planes;
    input       mode;
    begin
      case ({mode, planes})
        3'b000:  unit_mask = 12'h001;
        3'b001:  unit_mask = 12'h003;
        3'b010:  unit_mask = 12'h00F;
        3'b100:  unit_mask = 12'h007;
        3'b101:  unit_mask = 12'h03F;
        default: unit_mask = 12'hFFF;
      endcase
    end
  endfunction

  // per-group results, merged below
  wire [31:0]          grp_valid;
  wire [31:0]          grp_pass;
  wire [31:0]          grp_wait;
  wire [31:0]          grp_alloc;
  wire [16*14-1:0]     grp_entry;
  wire [16*4-1:0]      grp_size;
  wire [15:0]          grp_fin_valid;
  wire [ENTRIES-1:0]   all_valid;

  genvar g;

  generate
    for (g = 0; g < 16; g = g + 1) begin : u_group

      localparam integer BASE = g * GROUP;

      // requests for this die
      wire       touch0 = key_valid[0] & (key_die[3:0] == g);
      wire       touch1 = key_valid[1] & (key_die[7:4] == g);
      wire       touch2 = done_valid & (done_die == g);
      wire [2:0] done_local = done_entry[2:0] - BASE[2:0];

      // key registers
      reg [1:0]  kv;
      reg [1:0]  kc;
      reg [31:0] kwl;
      reg [1:0]  kmode;
      reg [7:0]  kindex;
      reg        dv;
      reg [2:0]  dslot;
      reg [3:0]  dindex;

      // entries
      reg [GROUP-1:0]    valid;
      reg [GROUP*16-1:0] wl;
      reg [GROUP-1:0]    mode;
      reg [GROUP-1:0]    owner;
      reg [GROUP*2-1:0]  planes;
      reg [GROUP*2-1:0]  size;
      reg [GROUP*4-1:0]  next;
      reg [GROUP*12-1:0] drained;

      // group clock
      // The result registers are on this clock too. They compute zeros whenever kv and dv are
      // low, so the clock runs one more cycle after a result to clear it.
      reg [1:0] r_valid;
      reg       r_fin_valid;
      wire      group_en = touch0 | touch1 | touch2 | (|kv) | dv | (|r_valid) | r_fin_valid | rst |
                           bist_on;
      wire gclk;

      clock_gate u_cg (
        .clk    (clk),
        .en     (group_en),
        .test_en(cg_test),
        .gclk   (gclk)
      );

      // search
      reg [GROUP-1:0]  match0;
      reg [GROUP-1:0]  match1;
      reg [GROUP-1:0]  due0;
      reg [GROUP-1:0]  due1;
      reg [GROUP-1:0]  is_open;
      reg [GROUP-1:0]  first_free;
      reg [2:0]        hit_slot0;
      reg [2:0]        hit_slot1;
      reg [2:0]        free_slot;
      reg              any_free;
      reg              any_open;
      reg [1:0]        hit_size0;
      reg [1:0]        hit_size1;
      integer          s;

      always @* begin
        any_free = 1'b0;
        any_open = 1'b0;
        first_free = {GROUP{1'b0}};
        hit_slot0 = 3'd0;
        hit_slot1 = 3'd0;
        free_slot = 3'd0;
        hit_size0 = 2'd0;
        hit_size1 = 2'd0;
        for (s = 0; s < GROUP; s = s + 1) begin
          match0[s] = valid[s] & (wl[16*s +: 16] == kwl[15:0]) & (mode[s] == kmode[0]);
          match1[s] = valid[s] & (wl[16*s +: 16] == kwl[31:16]) & (mode[s] == kmode[1]);
          due0[s] = ~owner[s] & (next[4*s +: 4] == kindex[3:0]);
          due1[s] = owner[s] & (next[4*s +: 4] == kindex[7:4]);
          is_open[s] = valid[s] & (next[4*s +: 4] <= unit_last(planes[2*s +: 2], mode[s]));
          if (~valid[s] & ~any_free) begin
            first_free[s] = 1'b1;
            free_slot = s[2:0];
          end
          any_free = any_free | ~valid[s];
          any_open = any_open | is_open[s];
          if (match0[s]) begin
            hit_slot0 = s[2:0];
            hit_size0 = size[2*s +: 2];
          end
          if (match1[s]) begin
            hit_slot1 = s[2:0];
            hit_size1 = size[2*s +: 2];
          end
        end
      end

      // tracker rules for each port
      wire hit0 = |match0;
      wire hit1 = |match1;
      wire first0 = kindex[3:0] == 4'd0;
      wire first1 = kindex[7:4] == 4'd0;
      wire pass0 = hit0 ? |(match0 & due0) : (first0 & ~any_open & any_free);
      wire pass1 = hit1 ? |(match1 & due1) : (first1 & ~any_open & any_free);
      wire wait0 = ~hit0 & first0 & ~any_open & ~any_free;
      wire wait1 = ~hit1 & first1 & ~any_open & ~any_free;
      wire commit0 = kv[0] & kc[0];
      wire commit1 = kv[1] & kc[1];

      // Die hand-over. A lookup waits while the other stream holds a plane-page of this die.
      // The compare is registered, so a lookup sees the other intake's flag of the cycle
      // before. The flag rises with the passing result, so the group's own copy of that pass
      // covers the one cycle in between, and the flag runs to the commit key.
      reg [1:0] held;
      reg [1:0] granted;

      always @(posedge clk) begin
        held[0] <= hold_valid[0] & (hold_die[3:0] == g);
        held[1] <= hold_valid[1] & (hold_die[7:4] == g);
      end

      // Die turn. The first stream whose lookup waits takes it, and the other stream's lookups
      // wait until the holder's lookup passes or fails, so two waiting streams alternate. Of
      // two lookups in one cycle the read-back one waits unless it has the turn.
      reg  turn_valid;
      reg  turn_owner;
      wire look0 = kv[0] & ~kc[0];
      wire look1 = kv[1] & ~kc[1];
      wire block0 = turn_valid & turn_owner;
      wire block1 = turn_valid & ~turn_owner;
      wire stop0 = ~kc[0] & (held[1] | granted[1] | block0);
      wire stop1 = ~kc[1] & (held[0] | granted[0] | block1 | (look0 & ~block0));
      wire waits0 = look0 & (wait0 | stop0);
      wire waits1 = look1 & (wait1 | stop1);
      wire turn_done = turn_owner ? look1 & ~waits1 : look0 & ~waits0;

      always @(posedge gclk) begin
        if (rst) begin
          turn_valid <= 1'b0;
        end else if (turn_valid) begin
          if (turn_done)
            turn_valid <= 1'b0;
        end else if (waits0 | waits1) begin
          turn_valid <= 1'b1;
          turn_owner <= ~waits0;
        end
      end

      // Updates are enabled per entry straight from the compare, and the new fields are picked
      // by which key holds a commit, which is known at the start of the cycle. The hand-over
      // keeps two commits off one die in one cycle, and a commit passes as its lookup did.
      wire [GROUP-1:0] stage_sel = ({GROUP{commit0}} & match0 & due0) | ({GROUP{commit1}} & match1 & due1);
      wire             open_free = ~any_open & any_free;
      wire             alloc0 = commit0 & ~hit0 & first0 & open_free;
      wire             alloc1 = commit1 & ~hit1 & first1 & open_free;
      wire [GROUP-1:0] alloc_sel = {GROUP{alloc0 | alloc1}} & first_free;
      wire [15:0]      new_wl = commit0 ? kwl[15:0] : kwl[31:16];
      wire             new_mode = commit0 ? kmode[0] : kmode[1];

      // completion
      wire [11:0]      drain_bit = 12'd1 << dindex;
      reg  [GROUP-1:0] drain_sel;
      reg  [GROUP-1:0] free_sel;
      reg  [GROUP*12-1:0] drained_next;
      integer          d;

      always @* begin
        for (d = 0; d < GROUP; d = d + 1) begin
          drain_sel[d] = dv & (dslot == d[2:0]);
          drained_next[12*d +: 12] = drained[12*d +: 12] | (drain_sel[d] ? drain_bit : 12'd0);
          free_sel[d] = drain_sel[d] & (drained_next[12*d +: 12] == unit_mask(planes[2*d +: 2], mode[d]));
        end
      end

      // key registers and valid bits
      integer v;

      always @(posedge gclk) begin
        if (rst) begin
          kv <= 2'b00;
          dv <= 1'b0;
          valid <= {GROUP{1'b0}};
        end else begin
          kv <= {touch1, touch0};
          dv <= touch2;
          for (v = 0; v < GROUP; v = v + 1) begin
            if (alloc_sel[v])
              valid[v] <= 1'b1;
            else if (free_sel[v])
              valid[v] <= 1'b0;
          end
        end
      end

      // key and entry fields; an entry's fields mean nothing while it is not valid
      integer e;

      always @(posedge gclk) begin
        kc <= key_commit;
        kwl <= key_wl;
        kmode <= key_mode;
        kindex <= key_index;
        dslot <= done_local;
        dindex <= done_index;
        for (e = 0; e < GROUP; e = e + 1) begin
          if (alloc_sel[e]) begin
            wl[16*e +: 16] <= new_wl;
            mode[e] <= new_mode;
            owner[e] <= ~commit0;
            planes[2*e +: 2] <= cfg_planes;
            size[2*e +: 2] <= cfg_size;
            next[4*e +: 4] <= 4'd1;
            drained[12*e +: 12] <= 12'd0;
          end else begin
            if (stage_sel[e])
              next[4*e +: 4] <= next[4*e +: 4] + 4'd1;
            if (drain_sel[e])
              drained[12*e +: 12] <= drained_next[12*e +: 12];
          end
        end
      end

      // result registers
      reg [1:0]  r_pass;
      reg [1:0]  r_wait;
      reg [1:0]  r_alloc;
      reg [13:0] r_entry;
      reg [3:0]  r_size;

      always @(posedge gclk) begin
        if (rst) begin
          r_valid <= 2'b00;
          r_fin_valid <= 1'b0;
        end else begin
          r_valid <= kv;
          r_fin_valid <= dv;
        end
        r_pass[0] <= kv[0] & pass0 & ~stop0;
        r_pass[1] <= kv[1] & pass1 & ~stop1;
        r_wait[0] <= waits0;
        r_wait[1] <= waits1;
        granted[0] <= look0 & pass0 & ~stop0;
        granted[1] <= look1 & pass1 & ~stop1;
        r_alloc[0] <= alloc0;
        r_alloc[1] <= alloc1;
        r_entry[6:0] <= kv[0] ? BASE[6:0] + {4'd0, hit0 ? hit_slot0 : free_slot} : 7'd0;
        r_entry[13:7] <= kv[1] ? BASE[6:0] + {4'd0, hit1 ? hit_slot1 : free_slot} : 7'd0;
        r_size[1:0] <= ~kv[0] ? 2'd0 : hit0 ? hit_size0 : cfg_size;
        r_size[3:2] <= ~kv[1] ? 2'd0 : hit1 ? hit_size1 : cfg_size;
      end

      assign grp_valid[2*g +: 2] = r_valid;
      assign grp_pass[2*g +: 2] = r_pass;
      assign grp_wait[2*g +: 2] = r_wait;
      assign grp_alloc[2*g +: 2] = r_alloc;
      assign grp_entry[14*g +: 14] = r_entry;
      assign grp_size[4*g +: 4] = r_size;
      assign grp_fin_valid[g] = r_fin_valid;
      assign all_valid[g*GROUP +: GROUP] = valid;

    end
  endgenerate

  // merge the groups; only the addressed group has a result
  integer m;

  always @* begin
    res_valid = 2'b00;
    res_pass = 2'b00;
    res_wait = 2'b00;
    res_alloc = 2'b00;
    res_entry = 14'd0;
    res_size = 4'd0;
    for (m = 0; m < 16; m = m + 1) begin
      res_valid = res_valid | grp_valid[2*m +: 2];
      res_pass = res_pass | grp_pass[2*m +: 2];
      res_wait = res_wait | grp_wait[2*m +: 2];
      res_alloc = res_alloc | grp_alloc[2*m +: 2];
      res_entry = res_entry | grp_entry[14*m +: 14];
      res_size = res_size | grp_size[4*m +: 4];
    end
    fin_valid = |grp_fin_valid;
  end

  // empty one cycle after the last entry frees
  always @(posedge clk) begin
    if (rst)
      empty <= 1'b1;
    else
      empty <= ~|all_valid;
  end

endmodule

`default_nettype wire
