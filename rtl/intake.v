// Stream intake. It takes one plane-page at a time: the first header is checked and looked up
// in the tracker, a slot is claimed for the die's channel, and each sector is written into its
// bank while its CRC is folded in, one beat a cycle. After the last sector's good CRC the
// plane-page is committed to the tracker and handed to the sequencer. A plane-page that fails
// anywhere is consumed to its end, its slot is released and one report is queued. The host copy
// (STREAM 0) also takes configuration packets; the read-back copy treats them as format errors.
`default_nettype none

module intake #(
  parameter STREAM = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         cg_test,
  input  wire         bist_on,
  // stream
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [127:0] in_data,
  input  wire         in_last,
  // configuration
  input  wire [1:0]   cfg_planes,
  input  wire [1:0]   cfg_size,
  input  wire [15:0]  cfg_die_map,
  input  wire         cfg_hold,
  input  wire         cfg_last,
  output wire         cfg_valid,
  output wire [31:0]  cfg_value,
  // tracker port
  output wire         key_valid,
  output wire         key_commit,
  output wire [3:0]   key_die,
  output wire [15:0]  key_wl,
  output wire         key_mode,
  output wire [3:0]   key_index,
  input  wire         res_valid,
  input  wire         res_pass,
  input  wire         res_wait,
  input  wire         res_alloc,
  input  wire [6:0]   res_entry,
  input  wire [1:0]   res_size,
  // die held between a lookup and its commit
  output wire         hold_valid,
  output wire [3:0]   hold_die,
  // slots
  output wire         claim_valid,
  output wire [1:0]   claim_channel,
  input  wire         claim_grant,
  input  wire [2:0]   claim_slot,
  output reg          release_valid,
  output wire [2:0]   release_slot,
  // staging write
  output wire         wr_valid,
  output wire [2:0]   wr_slot,
  output wire [1:0]   wr_sector,
  output wire [7:0]   wr_addr,
  output wire [127:0] wr_data,
  // descriptor of a new unit
  output wire         desc_valid,
  output wire [6:0]   desc_entry,
  output wire [127:0] desc_data,
  // committed plane-page to the sequencer
  output wire         push_valid,
  output wire [2:0]   push_slot,
  output wire [6:0]   push_entry,
  output wire [3:0]   push_index,
  output wire         push_last,      // last plane-page of its unit
  output wire [1:0]   push_plane,
  output wire [1:0]   push_page,
  output wire [1:0]   push_size,
  output wire [1:0]   push_die,       // within the channel
  output reg  [3:0]   push_channel,   // one-hot
  output wire [15:0]  push_wl,
  output wire         push_mode,
  // report: code and {die, plane, page, mode, sector, word line}
  output wire         rep_valid,
  output wire [3:0]   rep_code,
  output wire [26:0]  rep_ident,
  output wire         rep_early,      // found at a first header's check, a cycle after its beat
  input  wire         rep_ack,
  output wire         idle
);

  localparam [3:0] IDLE    = 4'd0;
  localparam [3:0] CHECK   = 4'd1;
  localparam [3:0] LOOKUP  = 4'd2;
  localparam [3:0] CLAIM   = 4'd3;
  localparam [3:0] FILL    = 4'd4;
  localparam [3:0] COMMIT  = 4'd5;
  localparam [3:0] RESOLVE = 4'd6;
  localparam [3:0] DROP    = 4'd7;
  localparam [3:0] CONFIG  = 4'd8;

  localparam [3:0] CODE_CRC    = 4'd2;
  localparam [3:0] CODE_FORMAT = 4'd3;
  localparam [3:0] CODE_ORDER  = 4'd4;
  localparam [3:0] CODE_DIE    = 4'd5;

  reg [3:0]   state;

  // pin register
  reg         pin_valid;
  reg [127:0] pin_data;
  reg         pin_last;
  reg         pin_header;
  reg         header_next;
  reg         ready;
  reg         ready_out;

  // plane-page in progress
  reg [127:0] head;
  reg [1:0]   sector;
  reg [8:0]   count;
  reg [2:0]   slot;
  reg [2:0]   drop_left;
  reg [31:0]  crc;

  // pending report
  reg         report;
  reg [3:0]   report_code;
  reg [1:0]   report_sector;
  reg         report_blank;
  reg         report_early;

  // A first header may start its plane-page. Its fields are captured on every cycle between
  // plane-pages unless a report still needs them, which keeps the holds off the enables. A
  // configuration packet holds only headers taken after its last beat, so a header that was
  // already waiting in the pin register then starts as soon as this intake is free.
  reg  pin_early;
  wire begin_page = (state == IDLE) & pin_valid & (~cfg_hold | pin_early) & ~bist_on & ~report;
  wire capture = (state == IDLE) & ~report;

  // first header fields
  wire [3:0]  head_kind = head[127:124];
  wire [15:0] head_wl = head[47:32];
  wire [1:0]  head_sector = head[10:9];
  wire        head_mode = head[8];
  wire [1:0]  head_page = head[7:6];
  wire [1:0]  head_plane = head[5:4];
  wire [3:0]  head_die = head[3:0];

  // sectors of a plane-page in force, kept for the plane-page in progress
  reg [2:0] sectors;
  reg [1:0] last_sector;

  always @(posedge clk) begin
    if (capture) begin
      push_channel <= 4'd1 << pin_data[3:2];
      case (cfg_size)
        2'd0: begin
          sectors <= 3'd1;
          last_sector <= 2'd0;
        end
        2'd1: begin
          sectors <= 3'd2;
          last_sector <= 2'd1;
        end
        default: begin
          sectors <= 3'd4;
          last_sector <= 2'd3;
        end
      endcase
    end
  end

  // plane check
  reg plane_bad;

  always @* begin
    case (cfg_planes)
      2'd0:    plane_bad = head_plane != 2'd0;
      2'd1:    plane_bad = head_plane[1];
      default: plane_bad = 1'b0;
    endcase
  end

  // Plane-page index and whether it is the last of its unit, taken from the first header as
  // it is captured, so that the commit and the sequencer see registers.
  wire [1:0] pin_page = pin_data[7:6];
  wire [1:0] pin_plane = pin_data[5:4];
  wire       pin_mode = pin_data[8];
  reg  [3:0] index;
  reg        last_index;

  always @(posedge clk) begin
    if (capture) begin
      case (cfg_planes)
        2'd0: begin
          index <= {2'd0, pin_page};
          last_index <= pin_mode ? (pin_page == 2'd2) : 1'b1;
        end
        2'd1: begin
          index <= {1'b0, pin_page, pin_plane[0]};
          last_index <= (pin_mode ? (pin_page == 2'd2) : 1'b1) & pin_plane[0];
        end
        default: begin
          index <= {pin_page, pin_plane};
          last_index <= (pin_mode ? (pin_page == 2'd2) : 1'b1) & (pin_plane == 2'd3);
        end
      endcase
    end
  end

  // first header checks
  wire sector_kind = head_kind == 4'd1;
  wire config_kind = (head_kind == 4'd2) && (STREAM == 0);
  wire field_bad = (head_sector != 2'd0) | plane_bad | (head_page == 2'd3) | (~head_mode & (head_page != 2'd0));
  wire die_bad = ~cfg_die_map[head_die];
  wire lookup_go = sector_kind & ~pin_last & ~field_bad & ~die_bad;

  // A first header with a later sector number (a late resend, or the tail of a plane-page whose
  // framing was lost) drops only the sectors left in the plane-page it names, so the next
  // sector-0 header starts a plane-page.
  wire [2:0] head_left = ({1'b0, head_sector} < sectors) ? sectors - {1'b0, head_sector} : 3'd1;

  // beat checks
  wire later_bad = (pin_data[127:124] != 4'd1) | (pin_data[10:9] != sector) | pin_last;
  wire later_blank = pin_data[127:124] != 4'd1;
  wire trailer = count == 9'd256;
  wire crc_good = crc == pin_data[31:0];

  // Framing. A sector ends on its 258th beat and a configuration packet on its second, even
  // without last, so that a lost last costs only its own plane-page. A beat with last ends
  // either of them early. The only beat taken in CONFIG is the packet's trailer.
  reg [8:0] beats;
  wire      frame_end = (state == CONFIG) | (beats == 9'd257);

  // the beat in the pin register is the last of its sector or packet
  wire pin_end = header_next;

  // sectors still to end on a failure, less the one that this beat ends
  wire [2:0] drop_rest = sectors - {1'b0, sector} - {2'd0, pin_end};
  wire       drop_none = (sector == last_sector) & pin_end;

  // CRC, restarted at each header
  wire [31:0] crc_next;

  crc32_128 u_crc (
    .restart(pin_header),
    .crc_in (crc),
    .data   (pin_data),
    .crc_out(crc_next)
  );

  // Beats leave the pin register only in these states. A first header waits in it through the
  // checks, the lookup and the slot claim and is then used by the fill, drop or configuration
  // state like any other header, which keeps the tracker and slot results off the pin controls.
  wire pin_take = pin_valid & ((state == FILL) | (state == DROP) | (state == CONFIG));
  wire accept = in_valid & in_ready;

  // pin register and ready
  always @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      header_next <= 1'b1;
      ready <= 1'b1;
      ready_out <= 1'b1;
    end else begin
      if (accept) begin
        pin_valid <= 1'b1;
        header_next <= in_last | (~header_next & frame_end);
        beats <= header_next ? 9'd1 : beats + 9'd1;
      end else if (pin_take) begin
        pin_valid <= 1'b0;
      end
      // A header may have to wait, so ready drops for one cycle behind every header. The port
      // has its own copy of the flop, away from the pin register's enables.
      ready <= ~(accept & header_next) & ~(pin_valid & ~pin_take);
      ready_out <= ~(accept & header_next) & ~(pin_valid & ~pin_take);
    end
  end

  // The beat in the pin register was taken no later than a configuration packet's last beat
  // if it was already there while that beat was checked.
  always @(posedge clk) begin
    if (rst)
      pin_early <= 1'b0;
    else if (accept)
      pin_early <= 1'b0;
    else if (cfg_last)
      pin_early <= 1'b1;
  end

  // The data side is clocked only on an accepted beat. The gate's enable comes from in_valid,
  // a late input, and must settle before the clock reaches the gate, ahead of the flops.
  // Unlike the other gates it leaves BIST out, since a header that waits here must outlast
  // a BIST run.
  wire pin_clk;

  clock_gate u_cg_pin (
    .clk    (clk),
    .en     (accept | rst),
    .test_en(cg_test),
    .gclk   (pin_clk)
  );

  always @(posedge pin_clk) begin
    pin_data <= in_data;
    pin_last <= in_last;
    pin_header <= header_next;
  end

  // running CRC, clocked as each beat leaves the pin register, and held through BIST
  wire crc_clk;

  clock_gate u_cg_crc (
    .clk    (clk),
    .en     (pin_take | rst),
    .test_en(cg_test),
    .gclk   (crc_clk)
  );

  always @(posedge crc_clk) begin
    crc <= crc_next;
  end

  // first header register, clocked only between plane-pages
  wire head_clk;

  clock_gate u_cg_head (
    .clk    (clk),
    .en     (capture | rst | bist_on),
    .test_en(cg_test),
    .gclk   (head_clk)
  );

  always @(posedge head_clk) begin
    if (capture)
      head <= pin_data;
  end

  // plane-page control
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      report <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      release_valid <= 1'b0;
      if (rep_ack)
        report <= 1'b0;

      case (state)
        IDLE: begin
          if (begin_page) begin
            sector <= 2'd0;
            state <= CHECK;
          end
        end

        CHECK: begin
          report_sector <= 2'd0;
          report_blank <= 1'b0;
          // the header is still in the pin register and is dropped with the rest
          drop_left <= sector_kind ? head_left : 3'd1;
          if (config_kind & ~pin_last) begin
            state <= CONFIG;
          end else if (~sector_kind) begin
            report <= 1'b1;
            report_code <= CODE_FORMAT;
            report_blank <= 1'b1;
            state <= DROP;
          end else if (pin_last | field_bad) begin
            report <= 1'b1;
            report_code <= CODE_FORMAT;
            state <= DROP;
          end else if (die_bad) begin
            report <= 1'b1;
            report_code <= CODE_DIE;
            state <= DROP;
          end else begin
            state <= LOOKUP;
          end
        end

        LOOKUP: begin
          if (res_valid) begin
            if (res_pass) begin
              state <= CLAIM;
            end else if (res_wait) begin
              state <= CHECK;
            end else begin
              report <= 1'b1;
              report_code <= CODE_ORDER;
              drop_left <= sectors;
              state <= DROP;
            end
          end
        end

        CLAIM: begin
          count <= 9'd0;
          if (claim_grant) begin
            slot <= claim_slot;
            state <= FILL;
          end
        end

        FILL: begin
          if (pin_valid) begin
            report_sector <= sector;
            report_blank <= 1'b0;
            drop_left <= drop_rest;
            if (pin_header) begin
              count <= 9'd0;
              if (later_bad) begin
                report <= 1'b1;
                report_code <= CODE_FORMAT;
                report_blank <= later_blank;
                release_valid <= 1'b1;
                state <= drop_none ? IDLE : DROP;
              end
            end else if (~trailer) begin
              count <= count + 9'd1;
              if (pin_last) begin
                report <= 1'b1;
                report_code <= CODE_FORMAT;
                release_valid <= 1'b1;
                state <= drop_none ? IDLE : DROP;
              end
            end else if (~pin_last) begin
              report <= 1'b1;
              report_code <= CODE_FORMAT;
              release_valid <= 1'b1;
              state <= drop_none ? IDLE : DROP;
            end else if (~crc_good) begin
              report <= 1'b1;
              report_code <= CODE_CRC;
              release_valid <= 1'b1;
              state <= drop_none ? IDLE : DROP;
            end else if (sector == last_sector) begin
              state <= COMMIT;
            end else begin
              sector <= sector + 2'd1;
            end
          end
        end

        COMMIT: begin
          state <= RESOLVE;
        end

        RESOLVE: begin
          if (res_valid)
            state <= IDLE;
        end

        DROP: begin
          if (pin_valid & pin_end) begin
            drop_left <= drop_left - 3'd1;
            if (drop_left == 3'd1)
              state <= IDLE;
          end
        end

        CONFIG: begin
          if (pin_valid & ~pin_header) begin
            report_blank <= 1'b1;
            state <= IDLE;
            if (~pin_last) begin
              report <= 1'b1;
              report_code <= CODE_FORMAT;
            end else if (~crc_good) begin
              report <= 1'b1;
              report_code <= CODE_CRC;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // stream ready follows the core reset and BIST
  assign in_ready = ready_out & ~rst & ~bist_on;

  // tracker key
  assign key_valid = ((state == CHECK) & lookup_go) | (state == COMMIT);
  assign key_commit = state == COMMIT;
  assign key_die = head_die;
  assign key_wl = head_wl;
  assign key_mode = head_mode;
  assign key_index = index;

  // Die hand-over, from a passing lookup result to the commit key. A lookup that waits holds
  // nothing, so that two intakes waiting for one die never stop each other.
  assign hold_valid = ((state == LOOKUP) & res_pass) | (state == CLAIM) | (state == FILL) | (state == COMMIT);
  assign hold_die = head_die;

  // slot
  assign claim_valid = state == CLAIM;
  assign claim_channel = head_die[3:2];
  assign release_slot = slot;

  // staging write
  assign wr_valid = (state == FILL) & pin_valid & ~pin_header & ~trailer & ~pin_last;
  assign wr_slot = slot;
  assign wr_sector = sector;
  assign wr_addr = count[7:0];
  assign wr_data = pin_data;

  // commit outcome; a commit always passes, since the hand-over keeps the other intake off the die
  wire committed = (state == RESOLVE) & res_valid;

  assign desc_valid = committed & res_alloc;
  assign desc_entry = res_entry;
  assign desc_data = head;

  assign push_valid = committed;
  assign push_slot = slot;
  assign push_entry = res_entry;
  assign push_index = index;
  assign push_last = last_index;
  assign push_plane = head_plane;
  assign push_page = head_page;
  assign push_size = res_size;
  assign push_die = head_die[1:0];
  assign push_wl = head_wl;
  assign push_mode = head_mode;

  // A good configuration packet holds both intakes from the cycle after its CRC check, so that
  // no header taken after its last beat can start.
  assign cfg_valid = (state == CONFIG) & pin_valid & ~pin_header & pin_last & crc_good;
  assign cfg_value = head[31:0];

  // A first header's faults are found in CHECK, a cycle later after its beat than the other
  // faults, so the status queue orders such a report a cycle earlier. A new report is only
  // raised while none is pending.
  always @(posedge clk) begin
    if (~report)
      report_early <= state == CHECK;
  end

  // report
  assign rep_valid = report;
  assign rep_early = report_early;
  assign rep_code = report_code;
  assign rep_ident = report_blank ? {9'd0, report_sector, 16'd0}
                                  : {head_die, head_plane, head_page, head_mode, report_sector, head_wl};

  // a header taken before a configuration packet ended is in flight until it starts
  assign idle = (state == IDLE) & ~report & ~release_valid & ~(pin_valid & pin_early);

endmodule

`default_nettype wire
