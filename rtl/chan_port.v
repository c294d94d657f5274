// Channel port: 128-bit words from the read crossbar wait in a 4-word FIFO and leave as
// 32-bit beats, bits [127:96] first, through the port register, one beat a cycle while
// ch_ready is high. The plane-page's CRC-32/MPEG-2 is folded in as each beat enters the
// port register, so ch_crc holds the whole plane-page's CRC while ch_last is shown. The
// identity of the current and the next plane-page sits in a 2-deep queue whose head drives
// the sideband and pops when the last beat is taken, so it changes only between plane-pages.
`default_nettype none

module chan_port (
  input  wire         clk,
  input  wire         rst,
  input  wire         cg_test,
  input  wire         bist_on,
  input  wire [127:0] word,
  input  wire         word_valid,
  input  wire         word_last,
  output wire         word_taken,
  input  wire         id_push,
  input  wire [3:0]   id_die,
  input  wire [1:0]   id_plane,
  input  wire [1:0]   id_page,
  input  wire         id_mode,
  input  wire [6:0]   id_unit,
  input  wire [15:0]  id_wl,
  output wire         id_full,
  output wire         page_done,
  output wire         ch_valid,
  input  wire         ch_ready,
  output wire [31:0]  ch_data,
  output wire         ch_last,
  output wire [31:0]  ch_crc,
  output wire [3:0]   ch_die,
  output wire [1:0]   ch_plane,
  output wire [1:0]   ch_page,
  output wire         ch_mode,
  output wire [6:0]   ch_unit,
  output wire [15:0]  ch_wl
);

  // control state; read pointer and beat are one-hot to keep the gearbox select shallow
  reg [1:0] wr_ptr;
  reg [3:0] head_sel;
  reg [2:0] fifo_count;
  reg [3:0] beat_sel;
  reg       port_valid;
  reg       port_last;
  reg       page_start;
  reg [1:0] id_count;
  reg       word_taken_q;
  reg       page_done_q;

  // data state
  wire [127:0] entry_word [0:3];
  wire [3:0]   entry_last;
  reg [31:0]  port_data;
  reg [31:0]  crc;
  reg [31:0]  id_head;
  reg [31:0]  id_next;

  // handshake; rst is left out of accept because every register it steers is reset anyway
  wire fifo_nonempty = fifo_count != 3'd0;
  wire can_accept = port_valid & ~bist_on;
  wire word_end = beat_sel[3];

  // ch_ready arrives late from the channel, so every register steered by the
  // handshake has both of its next values worked out from registered state,
  // one for a beat taken (suffix _t) and one for a beat held (_h), and
  // ch_ready only picks between them in front of the register.
  wire advance_t = ~port_valid | can_accept;
  wire advance_h = ~port_valid;
  wire take_t = advance_t & fifo_nonempty;
  wire take_h = advance_h & fifo_nonempty;
  wire pop_t = take_t & word_end;
  wire pop_h = take_h & word_end;
  wire page_end_t = can_accept & port_last;
  wire take = ch_ready ? take_t : take_h;
  wire pop = ch_ready ? pop_t : pop_h;
  wire page_end = ch_ready & page_end_t;

  // gearbox
  reg [127:0] head_word;
  reg         head_last;
  reg [31:0]  beat_data;
  integer     e;

  always @* begin
    head_word = 128'd0;
    head_last = 1'b0;
    for (e = 0; e < 4; e = e + 1) begin
      head_word = head_word | ({128{head_sel[e]}} & entry_word[e]);
      head_last = head_last | (head_sel[e] & entry_last[e]);
    end
    beat_data = ({32{beat_sel[0]}} & head_word[127:96])
              | ({32{beat_sel[1]}} & head_word[95:64])
              | ({32{beat_sel[2]}} & head_word[63:32])
              | ({32{beat_sel[3]}} & head_word[31:0]);
  end

  // CRC restarts on the first beat of each plane-page
  wire [31:0] crc_base = page_start ? 32'hFFFFFFFF : crc;
  wire [31:0] crc_next;

  crc32_32 u_crc (
    .crc_in (crc_base),
    .data   (beat_data),
    .crc_out(crc_next)
  );

  // next control state for each outcome
  wire [3:0] head_sel_rot = {head_sel[2:0], head_sel[3]};
  wire [3:0] beat_sel_rot = {beat_sel[2:0], beat_sel[3]};
  wire [2:0] fifo_count_in = fifo_count + {2'd0, word_valid};
  wire       word_last_beat = head_last & word_end;

  wire [3:0] head_sel_t = pop_t ? head_sel_rot : head_sel;
  wire [3:0] head_sel_h = pop_h ? head_sel_rot : head_sel;
  wire [2:0] fifo_count_t = fifo_count_in - {2'd0, pop_t};
  wire [2:0] fifo_count_h = fifo_count_in - {2'd0, pop_h};
  wire [3:0] beat_sel_t = take_t ? beat_sel_rot : beat_sel;
  wire [3:0] beat_sel_h = take_h ? beat_sel_rot : beat_sel;
  wire       port_valid_t = advance_t ? fifo_nonempty : port_valid;
  wire       port_valid_h = advance_h ? fifo_nonempty : port_valid;
  wire       port_last_t = take_t ? word_last_beat : port_last;
  wire       port_last_h = take_h ? word_last_beat : port_last;
  wire       page_start_t = take_t ? word_last_beat : page_start;
  wire       page_start_h = take_h ? word_last_beat : page_start;

  // control registers
  always @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 2'd0;
      head_sel <= 4'b0001;
      fifo_count <= 3'd0;
      beat_sel <= 4'b0001;
      port_valid <= 1'b0;
      port_last <= 1'b0;
      page_start <= 1'b1;
      word_taken_q <= 1'b0;
      page_done_q <= 1'b0;
    end else begin
      if (word_valid)
        wr_ptr <= wr_ptr + 2'd1;
      head_sel <= ch_ready ? head_sel_t : head_sel_h;
      fifo_count <= ch_ready ? fifo_count_t : fifo_count_h;
      beat_sel <= ch_ready ? beat_sel_t : beat_sel_h;
      port_valid <= ch_ready ? port_valid_t : port_valid_h;
      port_last <= ch_ready ? port_last_t : port_last_h;
      page_start <= ch_ready ? page_start_t : page_start_h;
      word_taken_q <= pop;
      page_done_q <= page_end;
    end
  end

  // identity queue count
  wire [1:0] id_count_t = id_push & ~page_end_t ? id_count + 2'd1
                        : page_end_t & ~id_push ? id_count - 2'd1
                        : id_count;
  wire [1:0] id_count_h = id_push ? id_count + 2'd1 : id_count;

  always @(posedge clk) begin
    if (rst)
      id_count <= 2'd0;
    else
      id_count <= ch_ready ? id_count_t : id_count_h;
  end

  // FIFO entries, each clocked only when it is written
  genvar g;

  generate
    for (g = 0; g < 4; g = g + 1) begin : u_entry
      reg [127:0] fifo_word;
      reg         fifo_last;
      wire        write = word_valid & (wr_ptr == g);
      wire        entry_clk;

      clock_gate u_cg (
        .clk    (clk),
        .en     (write | rst | bist_on),
        .test_en(cg_test),
        .gclk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (write) begin
          fifo_word <= word;
          fifo_last <= word_last;
        end
      end

      assign entry_word[g] = fifo_word;
      assign entry_last[g] = fifo_last;
    end
  endgenerate

  // port register and CRC, gated while the port is empty
  wire port_clk;

  clock_gate u_cg_port (
    .clk    (clk),
    .en     (port_valid | fifo_nonempty | rst | bist_on),
    .test_en(cg_test),
    .gclk   (port_clk)
  );

  wire [31:0] port_data_t = take_t ? beat_data : port_data;
  wire [31:0] port_data_h = take_h ? beat_data : port_data;
  wire [31:0] crc_t = take_t ? crc_next : crc;
  wire [31:0] crc_h = take_h ? crc_next : crc;

  always @(posedge port_clk) begin
    port_data <= ch_ready ? port_data_t : port_data_h;
    crc <= ch_ready ? crc_t : crc_h;
  end

  // identity queue; the head always drives the sideband
  wire [31:0] id_in = {id_die, id_plane, id_page, id_mode, id_unit, id_wl};
  wire [31:0] id_head_t;
  wire [31:0] id_next_t;
  wire [31:0] id_head_h;
  wire [31:0] id_next_h;

  assign id_head_t = ~page_end_t ? id_head_h
                   : id_push && id_count == 2'd1 ? id_in
                   : id_next;
  assign id_next_t = ~page_end_t ? id_next_h
                   : id_push ? id_in
                   : id_next;
  assign id_head_h = id_push && id_count == 2'd0 ? id_in : id_head;
  assign id_next_h = id_push && id_count != 2'd0 ? id_in : id_next;

  // The queue changes only on a push or at a plane-page's end, so ch_ready stays off the enable.
  wire id_clk;

  clock_gate u_cg_id (
    .clk    (clk),
    .en     (id_push | page_end_t | rst | bist_on),
    .test_en(cg_test),
    .gclk   (id_clk)
  );

  always @(posedge id_clk) begin
    id_head <= ch_ready ? id_head_t : id_head_h;
    id_next <= ch_ready ? id_next_t : id_next_h;
  end

  // outputs
  assign word_taken = word_taken_q;
  assign page_done = page_done_q;
  assign id_full = id_count == 2'd2;
  assign ch_valid = port_valid & ~rst & ~bist_on;
  assign ch_data = port_data;
  assign ch_last = port_last;
  assign ch_crc = crc;
  assign ch_die = id_head[31:28];
  assign ch_plane = id_head[27:26];
  assign ch_page = id_head[25:24];
  assign ch_mode = id_head[23];
  assign ch_unit = id_head[22:16];
  assign ch_wl = id_head[15:0];

endmodule

`default_nettype wire
