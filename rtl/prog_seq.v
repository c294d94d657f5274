// Program sequencer. Each channel keeps its committed plane-pages in commit order, at most two
// (the channel's slot cap), and reads the oldest one not yet read out of its slot word by word,
// bank 4*slot+sector and address 0 to 255, with at most four words in flight or waiting in the
// channel port. The identity goes to the port when a plane-page starts. When the port reports a
// plane-page gone, its slot is released and its completion goes to the tracker, one at a time
// over all channels in the order the plane-pages left. For the last plane-page of a unit the
// descriptor is read and the unit-complete report queued first, so the entry stays held while
// the status queue is full.
`default_nettype none

module prog_seq (
  input  wire         clk,
  input  wire         rst,
  input  wire         cg_test,
  input  wire         bist_on,
  // committed plane-pages, stream s in bits [s*W +: W]
  input  wire [1:0]   push_valid,
  input  wire [5:0]   push_slot,
  input  wire [13:0]  push_entry,
  input  wire [7:0]   push_index,
  input  wire [3:0]   push_plane,
  input  wire [3:0]   push_page,
  input  wire [1:0]   push_last,      // last plane-page of its unit
  input  wire [3:0]   push_size,
  input  wire [3:0]   push_die,       // within the channel
  input  wire [7:0]   push_channel,   // one-hot
  input  wire [31:0]  push_wl,
  input  wire [1:0]   push_mode,
  // read crossbar, channel c in bits [c*W +: W]
  output wire [3:0]   req_valid,
  output wire [19:0]  req_bank,
  output wire [31:0]  req_addr,
  output wire [3:0]   req_last,
  // channel ports
  input  wire [3:0]   word_taken,
  input  wire [3:0]   page_done,
  input  wire [3:0]   id_full,
  output wire [3:0]   id_push,
  output wire [15:0]  id_die,
  output wire [7:0]   id_plane,
  output wire [7:0]   id_page,
  output wire [3:0]   id_mode,
  output wire [27:0]  id_unit,
  output wire [63:0]  id_wl,
  // slots
  output reg  [5:0]   release_mask,
  // tracker completion port
  output wire         done_valid,
  output wire [3:0]   done_die,
  output wire [6:0]   done_entry,
  output wire [3:0]   done_index,
  input  wire         fin_valid,
  // descriptor read
  output wire         desc_req,
  output wire [6:0]   desc_entry,
  input  wire         desc_grant,
  input  wire         desc_valid,
  // Verilator lint_off UNUSEDSIGNAL
  input  wire [127:0] desc_data,    // only the identity and the tag are reported
  // Verilator lint_on UNUSEDSIGNAL
  // unit-complete report: owner, {die, plane, page, mode, sector, word line}, command tag
  output wire         rep_valid,
  output wire         rep_owner,
  output wire [26:0]  rep_ident,
  output wire [31:0]  rep_tag,
  input  wire         rep_ack,
  output reg  [2:0]   rep_arise,    // unit completions that arose a cycle ago
  output wire         idle
);

  // Completions go to the tracker one at a time, in the order their plane-pages left the
  // channels. The head of a channel's completion queue leaves when it is sent.
  localparam [2:0] CP_IDLE   = 3'd0;
  localparam [2:0] CP_READ   = 3'd1;
  localparam [2:0] CP_DATA   = 3'd2;
  localparam [2:0] CP_SEND   = 3'd3;
  localparam [2:0] CP_WAIT   = 3'd4;
  localparam [2:0] CP_REPORT = 3'd5;

  reg [2:0]  cp_state;
  reg [6:0]  cp_entry;
  reg [3:0]  cp_index;
  reg [3:0]  cp_die;
  reg        owner;
  reg [26:0] ident;
  reg [31:0] tag;

  // A queued plane-page: {slot, entry, index, last of its unit, stream, size, plane, page, die
  // within the channel, word line, mode}. Only the stream that owns a unit commits to it, so the
  // stream is also the unit's owner.
  localparam W = 41;

  wire [2*W-1:0] pushed;

  genvar p;

  generate
    for (p = 0; p < 2; p = p + 1) begin : u_push
      assign pushed[W*p +: W] = {push_slot[3*p +: 3], push_entry[7*p +: 7], push_index[4*p +: 4],
                                 push_last[p], p[0], push_size[2*p +: 2], push_plane[2*p +: 2],
                                 push_page[2*p +: 2], push_die[2*p +: 2], push_wl[16*p +: 16],
                                 push_mode[p]};
    end
  endgenerate

  // completions waiting in each channel, head only
  wire [27:0] cq_head_entry;
  wire [15:0] cq_head_index;
  wire [3:0]  cq_head_last;
  wire [3:0]  drained_last;
  wire [3:0]  cq_head_owner;
  wire [7:0]  cq_head_die;
  wire [23:0] chan_release;
  wire [3:0]  chan_idle;

  genvar c;

  generate
    for (c = 0; c < 4; c = c + 1) begin : u_chan

      localparam [1:0] CHAN = c;

      // plane-page queue, entry 0 oldest; the first `begun` entries have started
      reg [1:0]   q_valid;
      reg [2*W-1:0] q_data;
      reg [1:0]   begun;

      // read-out of the current plane-page
      reg         started;
      reg [9:0]   count;
      reg [9:0]   cur_last;
      reg [2:0]   cur_slot;
      reg [2:0]   credits;

      // request register toward the read crossbar
      reg         rq_valid;
      reg [4:0]   rq_bank;
      reg [7:0]   rq_addr;
      reg         rq_last;

      // identity register toward the channel port
      reg         id_valid;
      reg [1:0]   id_die_low;
      reg [1:0]   id_plane_r;
      reg [1:0]   id_page_r;
      reg         id_mode_r;
      reg [6:0]   id_unit_r;
      reg [15:0]  id_wl_r;

      // completions of drained plane-pages: {entry, index, last of unit, stream, die within the
      // channel}
      reg [1:0]   cq_valid;
      reg [29:0]  cq_data;

      // plane-pages committed to this channel in this cycle, the host's first
      wire        hit0 = push_valid[0] & push_channel[c];
      wire        hit1 = push_valid[1] & push_channel[4 + c];
      wire [W-1:0] new_first = hit0 ? pushed[W-1:0] : pushed[2*W-1:W];

      // queue after this cycle's pop and pushes
      reg [1:0]     n_valid;
      reg [2*W-1:0] n_data;

      always @* begin
        n_valid = q_valid;
        n_data = q_data;
        if (page_done[c]) begin
          n_valid = {1'b0, q_valid[1]};
          n_data[W-1:0] = q_data[2*W-1:W];
        end
        if (hit0 | hit1) begin
          if (~n_valid[0]) begin
            n_valid[0] = 1'b1;
            n_data[W-1:0] = new_first;
          end else begin
            n_valid[1] = 1'b1;
            n_data[2*W-1:W] = new_first;
          end
        end
        if (hit0 & hit1) begin
          n_valid[1] = 1'b1;
          n_data[2*W-1:W] = pushed[2*W-1:W];
        end
      end

      // The next plane-page to start is the entry after the started ones, or one committed in
      // this cycle. It starts only while its completion will find room: started plane-pages and
      // waiting completions stay within two.
      wire         next_queued = q_valid[begun[0]];
      // Verilator lint_off UNUSEDSIGNAL
      wire [W-1:0] next = next_queued ? q_data[W*begun[0] +: W] : new_first;   // index is used at completion
      // Verilator lint_on UNUSEDSIGNAL
      wire [2:0]   next_slot = next[40:38];
      wire [1:0]   next_size = next[24:23];
      wire [2:0]   in_use = {1'b0, begun} + {2'd0, cq_valid[0]} + {2'd0, cq_valid[1]};
      wire         credit = (credits != 3'd0) & ~bist_on;
      wire         can_start = ~started & credit & ~id_full[c] & (in_use <= 3'd1);
      wire         start = can_start & (next_queued | hit0 | hit1);
      wire         more = started & credit;
      wire         last = count == cur_last;

      always @(posedge clk) begin
        if (rst) begin
          q_valid <= 2'b00;
          begun <= 2'd0;
          started <= 1'b0;
          credits <= 3'd4;
          rq_valid <= 1'b0;
          id_valid <= 1'b0;
        end else begin
          q_valid <= n_valid;
          begun <= begun - {1'b0, page_done[c]} + {1'b0, start};
          if (start)
            started <= 1'b1;
          else if (more & last)
            started <= 1'b0;
          credits <= credits - {2'd0, start | more} + {2'd0, word_taken[c]};
          rq_valid <= start | more;
          id_valid <= start;
        end
      end

      // plane-page queue data, clocked on a pop or a push
      wire queue_clk;

      clock_gate u_cg_queue (
        .clk    (clk),
        .en     (page_done[c] | hit0 | hit1 | rst | bist_on),
        .test_en(cg_test),
        .gclk   (queue_clk)
      );

      always @(posedge queue_clk) begin
        q_data <= n_data;
      end

      // read request, loaded every cycle
      always @(posedge clk) begin
        count <= started ? count + {9'd0, more} : 10'd1;
        rq_bank <= started ? {cur_slot, count[9:8]} : {next_slot, 2'd0};
        rq_addr <= started ? count[7:0] : 8'd0;
        rq_last <= started & last;
      end

      // Plane-page identity, clocked only between plane-pages. BIST is left out of the enable,
      // since a plane-page that BIST pauses keeps its identity.
      wire ident_clk;

      clock_gate u_cg_ident (
        .clk    (clk),
        .en     (~started | rst),
        .test_en(cg_test),
        .gclk   (ident_clk)
      );

      always @(posedge ident_clk) begin
        cur_slot <= next_slot;
        cur_last <= (next_size == 2'd0) ? 10'd255 : (next_size == 2'd1) ? 10'd511 : 10'd1023;
        id_unit_r <= next[37:31];
        id_plane_r <= next[22:21];
        id_page_r <= next[20:19];
        id_die_low <= next[18:17];
        id_wl_r <= next[16:1];
        id_mode_r <= next[0];
      end

      // completion queue: a drained plane-page leaves the plane-page queue's head
      wire       cq_take = (cp_state == CP_SEND) && (cp_die[3:2] == CHAN);
      wire [1:0] cq_shift_valid = cq_take ? {1'b0, cq_valid[1]} : cq_valid;
      wire [14:0] drained = {q_data[37:31], q_data[30:27], q_data[26], q_data[25], q_data[18:17]};

      always @(posedge clk) begin
        if (rst) begin
          cq_valid <= 2'b00;
        end else begin
          cq_valid <= cq_shift_valid;
          if (page_done[c]) begin
            if (cq_shift_valid[0])
              cq_valid[1] <= 1'b1;
            else
              cq_valid[0] <= 1'b1;
          end
        end
      end

      // completion data
      wire done_clk;

      clock_gate u_cg_done (
        .clk    (clk),
        .en     (cq_take | page_done[c] | rst | bist_on),
        .test_en(cg_test),
        .gclk   (done_clk)
      );

      always @(posedge done_clk) begin
        if (cq_take)
          cq_data[14:0] <= cq_data[29:15];
        if (page_done[c]) begin
          if (cq_shift_valid[0])
            cq_data[29:15] <= drained;
          else
            cq_data[14:0] <= drained;
        end
      end

      assign req_valid[c] = rq_valid;
      assign req_bank[5*c +: 5] = rq_bank;
      assign req_addr[8*c +: 8] = rq_addr;
      assign req_last[c] = rq_last;

      assign id_push[c] = id_valid;
      assign id_die[4*c +: 4] = {CHAN, id_die_low};
      assign id_plane[2*c +: 2] = id_plane_r;
      assign id_page[2*c +: 2] = id_page_r;
      assign id_mode[c] = id_mode_r;
      assign id_unit[7*c +: 7] = id_unit_r;
      assign id_wl[16*c +: 16] = id_wl_r;

      assign chan_release[6*c +: 6] = page_done[c] ? (6'd1 << q_data[40:38]) : 6'd0;

      assign drained_last[c] = page_done[c] & q_data[26];

      assign cq_head_entry[7*c +: 7] = cq_data[14:8];
      assign cq_head_index[4*c +: 4] = cq_data[7:4];
      assign cq_head_last[c] = cq_data[3];
      assign cq_head_owner[c] = cq_data[2];
      assign cq_head_die[2*c +: 2] = cq_data[1:0];

      assign chan_idle[c] = ~|q_valid & ~|cq_valid;

    end
  endgenerate

  // slots of drained plane-pages
  always @(posedge clk) begin
    if (rst)
      release_mask <= 6'd0;
    else
      release_mask <= chan_release[5:0] | chan_release[11:6] | chan_release[17:12] | chan_release[23:18];
  end

  // Order of the waiting completions: the channel of each, oldest first, and of those that
  // leave in one cycle the lowest channel first. There are at most eight, two a channel.
  reg  [15:0] order;
  reg  [3:0]  order_count;
  wire        found = order_count != 4'd0;
  wire [1:0]  chosen = order[1:0];
  wire        take = (cp_state == CP_IDLE) & found;

  // places of this cycle's completions, after this cycle's take
  wire [15:0] order_kept = take ? {2'b00, order[15:2]} : order;
  wire [3:0]  place0 = order_count - {3'd0, take};
  wire [3:0]  place1 = place0 + {3'd0, page_done[0]};
  wire [3:0]  place2 = place1 + {3'd0, page_done[1]};
  wire [3:0]  place3 = place2 + {3'd0, page_done[2]};
  wire [3:0]  order_fill = place3 + {3'd0, page_done[3]};

  reg [15:0] order_next;
  integer    j;

  always @* begin
    for (j = 0; j < 8; j = j + 1) begin
      if (page_done[0] && place0 == j[3:0])
        order_next[2*j +: 2] = 2'd0;
      else if (page_done[1] && place1 == j[3:0])
        order_next[2*j +: 2] = 2'd1;
      else if (page_done[2] && place2 == j[3:0])
        order_next[2*j +: 2] = 2'd2;
      else if (page_done[3] && place3 == j[3:0])
        order_next[2*j +: 2] = 2'd3;
      else
        order_next[2*j +: 2] = order_kept[2*j +: 2];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      order <= 16'd0;
      order_count <= 4'd0;
    end else begin
      order <= order_next;
      order_count <= order_fill;
    end
  end

  // Unit completions as they arise, counted for the status queue's order
  always @(posedge clk) begin
    if (rst)
      rep_arise <= 3'd0;
    else
      rep_arise <= {2'd0, drained_last[0]} + {2'd0, drained_last[1]} + {2'd0, drained_last[2]} + {2'd0, drained_last[3]};
  end

  always @(posedge clk) begin
    if (rst) begin
      cp_state <= CP_IDLE;
    end else begin
      case (cp_state)
        CP_IDLE: begin
          if (found)
            cp_state <= cq_head_last[chosen] ? CP_READ : CP_SEND;
        end
        CP_READ: begin
          if (desc_grant)
            cp_state <= CP_DATA;
        end
        CP_DATA: begin
          if (desc_valid)
            cp_state <= CP_REPORT;
        end
        CP_REPORT: begin
          if (rep_ack)
            cp_state <= CP_SEND;
        end
        CP_SEND: begin
          cp_state <= CP_WAIT;
        end
        CP_WAIT: begin
          if (fin_valid)
            cp_state <= CP_IDLE;
        end
        default: begin
          cp_state <= CP_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (cp_state == CP_IDLE) begin
      cp_entry <= cq_head_entry[7*chosen +: 7];
      cp_index <= cq_head_index[4*chosen +: 4];
      cp_die <= {chosen, cq_head_die[2*chosen +: 2]};
      owner <= cq_head_owner[chosen];
    end
  end

  // identity from the unit's first header, tag from its bits [95:64]
  wire report_load = (cp_state == CP_DATA) & desc_valid;
  wire report_clk;

  clock_gate u_cg_report (
    .clk    (clk),
    .en     (report_load | rst | bist_on),
    .test_en(cg_test),
    .gclk   (report_clk)
  );

  always @(posedge report_clk) begin
    if (report_load) begin
      ident <= {desc_data[3:0], desc_data[5:4], desc_data[7:6], desc_data[8], 2'd0, desc_data[47:32]};
      tag <= desc_data[95:64];
    end
  end

  assign done_valid = cp_state == CP_SEND;
  assign done_die = cp_die;
  assign done_entry = cp_entry;
  assign done_index = cp_index;

  assign desc_req = cp_state == CP_READ;
  assign desc_entry = cp_entry;

  assign rep_valid = cp_state == CP_REPORT;
  assign rep_owner = owner;
  assign rep_ident = ident;
  assign rep_tag = tag;

  assign idle = (&chan_idle) & (cp_state == CP_IDLE);

endmodule

`default_nettype wire
