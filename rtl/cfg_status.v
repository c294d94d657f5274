// Configuration and status. A configuration packet from the host intake holds every first header
// that either intake takes after its last beat. Once both intakes have finished the plane-pages
// whose headers came earlier and the status queue has room, the packet is refused, answered busy
// or applied, and the answer queued in the same cycle. Reports enter an eight-entry queue in the
// order they arose, the sequencer's first, then the host's, then the read-back's within a cycle.
// A source whose report finds no room holds it, and the report keeps its place.
`default_nettype none

module cfg_status (
  input  wire        clk,
  input  wire        rst,
  input  wire        cg_test,
  input  wire        bist_on,
  // configuration packet from the host intake
  input  wire        cfg_valid,
  input  wire [31:0] cfg_value,
  output reg         cfg_hold,
  input  wire        host_idle,
  input  wire        rb_idle,
  input  wire        seq_idle,
  input  wire        tracker_empty,
  input  wire        slots_empty,
  output reg  [1:0]  cfg_planes,
  output reg  [1:0]  cfg_size,
  output reg  [15:0] cfg_die_map,
  // reports: identity is {die, plane, page, mode, sector, word line}
  input  wire        seq_valid,
  input  wire        seq_owner,
  input  wire [26:0] seq_ident,
  input  wire [31:0] seq_tag,
  input  wire [2:0]  seq_arise,
  output wire        seq_ack,
  input  wire        host_valid,
  input  wire [3:0]  host_code,
  input  wire [26:0] host_ident,
  input  wire        host_early,
  output wire        host_ack,
  input  wire        rb_valid,
  input  wire [3:0]  rb_code,
  input  wire [26:0] rb_ident,
  input  wire        rb_early,
  output wire        rb_ack,
  // status stream
  output wire        st_valid,
  input  wire        st_ready,
  output wire [63:0] st_data,
  output wire        queue_empty
);

  localparam [3:0] CODE_COMPLETE = 4'd1;
  localparam [3:0] CODE_APPLIED  = 4'd6;
  localparam [3:0] CODE_BUSY     = 4'd7;
  localparam [3:0] CODE_REFUSED  = 4'd8;

  // requested configuration
  reg [31:0] request;

  wire [2:0] req_planes = request[2:0];
  wire [7:0] req_kb = request[15:8];
  wire       planes_ok = (req_planes == 3'd1) | (req_planes == 3'd2) | (req_planes == 3'd4);
  wire       kb_ok = (req_kb == 8'd4) | (req_kb == 8'd8) | (req_kb == 8'd16);
  wire       busy = ~tracker_empty | ~slots_empty;
  wire [3:0] answer = ~(planes_ok & kb_ok) ? CODE_REFUSED : busy ? CODE_BUSY : CODE_APPLIED;

  // Queue: eight entries in all, counting the entry registers and the two output registers.
  // Reports taken in a cycle wait one cycle in the entry registers, one for each source, and
  // the output registers take turns at the port, so st_ready reaches only their valid bits.
  reg [2:0]   entry_valid;
  reg [191:0] entry_word;
  reg [23:0]  entry_slot;
  wire [511:0] store;
  reg [2:0]   wr_ptr;
  reg [2:0]   rd_ptr;
  reg [3:0]   stored;
  reg [3:0]   room;
  reg [1:0]   out_valid;
  reg [1:0]   out_stale;
  wire [127:0] out_data;
  reg         out_turn;
  reg         fill_turn;

  // Report order. A report's place is the cycle it arose in: for a unit completion the
  // channel's last beat, which the sequencer counts in seq_arise two cycles later, and for an
  // intake report the failing beat, two cycles before the report is offered, or three for an
  // early one (a first header's fault). The sequencer hands over its completions in the order
  // they arose, and each intake offers one report at a time. seq_wait counts the completions
  // that have arisen and are not yet queued. An intake report records how many of them arose
  // before it or in its cycle and goes in only once they have. Of two intake reports the older
  // goes first, the host's where both arose in one cycle.
  reg [3:0] seq_wait;
  reg       host_seen;
  reg [3:0] host_after;
  reg       rb_seen;
  reg       rb_fresh;
  reg [3:0] rb_after;
  reg       host_first;

  wire [3:0] seq_before_host = seq_wait + (host_early ? 4'd0 : {1'd0, seq_arise});
  wire [3:0] seq_before_rb = seq_wait + (rb_early ? 4'd0 : {1'd0, seq_arise});
  wire       host_clear = host_seen ? (host_after == 4'd0) : (seq_before_host == 4'd0);
  wire       rb_clear = rb_seen ? (rb_after == 4'd0) : rb_early & (seq_before_rb == 4'd0);
  wire       seq_none = (seq_wait == 4'd0) & (seq_arise == 3'd0);

  // A new host report is older than a waiting read-back one only when it is early and that
  // one was offered a cycle ago and is not, since both then arose in one cycle. A new
  // read-back report is never older than a waiting host one. So that such a host report can
  // still go first, a read-back report that is not early waits at least one cycle.
  reg host_older;

  always @* begin
    case ({host_seen, rb_seen})
      2'b11: host_older = host_first;
      2'b01: host_older = host_early & rb_fresh;
      2'b10: host_older = 1'b1;
      default: host_older = ~rb_early | host_early;
    endcase
  end

  wire       host_ok = host_valid & host_clear;
  wire       rb_ok = rb_valid & rb_clear;

  // admission, oldest first: intake reports clear of the sequencer, then the sequencer
  wire [3:0] ahead_host = {3'd0, rb_ok & ~host_older};
  wire [3:0] ahead_rb = {3'd0, host_ok & host_older};
  wire [3:0] ahead_seq = {3'd0, host_ok} + {3'd0, rb_ok};
  wire       host_in = host_ok & (room > ahead_host);
  wire       rb_in = rb_ok & (room > ahead_rb);
  wire       seq_in = seq_valid & (room > ahead_seq);
  // An apply also waits for the sequencer, so that a last unit-complete report goes out first.
  // Any answer waits for the completions that arose before it.
  wire       settled = host_idle & rb_idle & (seq_idle | (answer != CODE_APPLIED)) & seq_none;
  wire       answer_in = cfg_hold & settled & (room != 4'd0);
  wire       host_push = host_in | answer_in;

  wire [63:0] seq_word = {CODE_COMPLETE, seq_owner, seq_ident, seq_tag};
  wire [63:0] host_word = answer_in ? {answer, 28'd0, request} : {host_code, 1'b0, host_ident, 32'd0};
  wire [63:0] rb_word = {rb_code, 1'b1, rb_ident, 32'd0};

  wire [3:0] taken_in = {3'd0, seq_in} + {3'd0, host_push} + {3'd0, rb_in};

  // Store places of the reports taken now, one-hot for each source, worked out a cycle ahead
  // of the write so that the store's selects come straight from registers.
  wire [3:0] pushes = {3'd0, entry_valid[0]} + {3'd0, entry_valid[1]} + {3'd0, entry_valid[2]};
  wire [2:0] first_pos = wr_ptr + pushes[2:0];
  wire [2:0] host_pos = first_pos + {2'd0, rb_in & ~host_older};
  wire [2:0] rb_pos = first_pos + {2'd0, host_in & host_older};
  wire [2:0] seq_pos = first_pos + {2'd0, host_push} + {2'd0, rb_in};
  wire [23:0] slot_next = {{8{rb_in}} & (8'd1 << rb_pos), {8{host_push}} & (8'd1 << host_pos), {8{seq_in}} & (8'd1 << seq_pos)};

  // port side
  wire taken = out_valid[out_turn] & st_ready;
  wire fill = (stored != 4'd0) & ~out_valid[fill_turn];

  // configuration
  always @(posedge clk) begin
    if (rst) begin
      cfg_hold <= 1'b0;
      cfg_planes <= 2'd2;
      cfg_size <= 2'd2;
      cfg_die_map <= 16'hFFFF;
    end else begin
      if (cfg_valid)
        cfg_hold <= 1'b1;
      else if (answer_in)
        cfg_hold <= 1'b0;
      if (answer_in && answer == CODE_APPLIED) begin
        cfg_planes <= req_planes[2] ? 2'd2 : req_planes[1] ? 2'd1 : 2'd0;
        cfg_size <= req_kb[4] ? 2'd2 : req_kb[3] ? 2'd1 : 2'd0;
        cfg_die_map <= request[31:16];
      end
    end
  end

  // The value is steady while the packet's trailer is checked, so it loads until the hold.
  always @(posedge clk) begin
    if (~cfg_hold)
      request <= cfg_value;
  end

  // report order
  always @(posedge clk) begin
    if (rst) begin
      seq_wait <= 4'd0;
      host_seen <= 1'b0;
      host_after <= 4'd0;
      rb_seen <= 1'b0;
      rb_fresh <= 1'b0;
      rb_after <= 4'd0;
      host_first <= 1'b0;
    end else begin
      seq_wait <= seq_wait + {1'd0, seq_arise} - {3'd0, seq_in};
      host_seen <= host_valid & ~host_in;
      host_after <= (host_seen ? host_after : seq_before_host) - {3'd0, seq_in};
      rb_seen <= rb_valid & ~rb_in;
      rb_fresh <= rb_valid & ~rb_in & ~rb_seen & ~rb_early;
      rb_after <= (rb_seen ? rb_after : seq_before_rb) - {3'd0, seq_in};
      host_first <= host_older;
    end
  end

  // queue pointers, counts and output registers
  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= 3'b000;
      entry_slot <= 24'd0;
      wr_ptr <= 3'd0;
      rd_ptr <= 3'd0;
      stored <= 4'd0;
      room <= 4'd8;
      out_valid <= 2'b00;
      out_turn <= 1'b0;
      fill_turn <= 1'b0;
    end else begin
      entry_valid <= {rb_in, host_push, seq_in};
      entry_slot <= slot_next;
      wr_ptr <= wr_ptr + pushes[2:0];
      stored <= stored + pushes - {3'd0, fill};
      room <= room - taken_in + {3'd0, taken};
      if (fill) begin
        rd_ptr <= rd_ptr + 3'd1;
        fill_turn <= ~fill_turn;
      end
      if (taken)
        out_turn <= ~out_turn;
      if (fill)
        out_valid[fill_turn] <= 1'b1;
      if (taken)
        out_valid[out_turn] <= 1'b0;
    end
  end

  // The entry words are read only in the cycle after their source is taken. They are clocked
  // while any source offers a report or an answer waits, which keeps the room arithmetic off
  // the enable.
  wire entry_clk;

  clock_gate u_cg_entry (
    .clk    (clk),
    .en     (seq_valid | host_valid | rb_valid | cfg_hold | rst | bist_on),
    .test_en(cg_test),
    .gclk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry_word <= {rb_word, host_word, seq_word};
  end

  // store entries, each clocked when it is written
  wire [7:0] store_load;

  genvar n;

  generate
    for (n = 0; n < 8; n = n + 1) begin : u_store
      reg  [63:0] word;
      wire        store_clk;

      assign store_load[n] = entry_slot[n] | entry_slot[8 + n] | entry_slot[16 + n];

      clock_gate u_cg (
        .clk    (clk),
        .en     (store_load[n] | rst | bist_on),
        .test_en(cg_test),
        .gclk   (store_clk)
      );

      always @(posedge store_clk) begin
        if (entry_slot[n])
          word <= entry_word[63:0];
        else if (entry_slot[8 + n])
          word <= entry_word[127:64];
        else if (entry_slot[16 + n])
          word <= entry_word[191:128];
      end

      assign store[64*n +: 64] = word;
    end
  endgenerate

  // An empty output register follows the queue's head, so that it holds it once filled. st_data
  // shows it even while st_valid is low, so it must still follow the head in every cycle. Its
  // gate opens after a fill or a write to the head's place and stays open until it has loaded
  // while empty.
  wire head_write = |(store_load & (8'd1 << rd_ptr));

  always @(posedge clk) begin
    if (rst)
      out_stale <= 2'b11;
    else
      out_stale <= (out_valid & out_stale) | {2{fill | head_write}};
  end

  genvar k;

  generate
    for (k = 0; k < 2; k = k + 1) begin : u_out
      reg  [63:0] word;
      wire        out_clk;

      clock_gate u_cg (
        .clk    (clk),
        .en     ((~out_valid[k] & out_stale[k]) | rst | bist_on),
        .test_en(cg_test),
        .gclk   (out_clk)
      );

      always @(posedge out_clk) begin
        if (~out_valid[k])
          word <= store[64*rd_ptr +: 64];
      end

      assign out_data[64*k +: 64] = word;
    end
  endgenerate

  assign seq_ack = seq_in;
  assign host_ack = host_in;
  assign rb_ack = rb_in;
  assign st_valid = out_valid[out_turn] & ~rst;
  assign st_data = out_turn ? out_data[127:64] : out_data[63:0];
  assign queue_empty = room == 4'd8;

endmodule

`default_nettype wire
