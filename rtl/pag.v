// Multi-plane program aggregator and SLC fold engine
`default_nettype none

module pag #(
  parameter TRACKER_ENTRIES = 64
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         tck,
  input  wire         trst_n,
  // host-write stream
  input  wire         hw_valid,
  output wire         hw_ready,
  input  wire [127:0] hw_data,
  input  wire         hw_last,
  // read-back stream
  input  wire         rb_valid,
  output wire         rb_ready,
  input  wire [127:0] rb_data,
  input  wire         rb_last,
  // status stream
  output wire         st_valid,
  input  wire         st_ready,
  output wire [63:0]  st_data,
  // channel ports
  output wire         ch0_valid,
  input  wire         ch0_ready,
  output wire [31:0]  ch0_data,
  output wire         ch0_last,
  output wire [31:0]  ch0_crc,
  output wire [3:0]   ch0_die,
  output wire [1:0]   ch0_plane,
  output wire [1:0]   ch0_page,
  output wire         ch0_mode,
  output wire [6:0]   ch0_unit,
  output wire [15:0]  ch0_wl,
  output wire         ch1_valid,
  input  wire         ch1_ready,
  output wire [31:0]  ch1_data,
  output wire         ch1_last,
  output wire [31:0]  ch1_crc,
  output wire [3:0]   ch1_die,
  output wire [1:0]   ch1_plane,
  output wire [1:0]   ch1_page,
  output wire         ch1_mode,
  output wire [6:0]   ch1_unit,
  output wire [15:0]  ch1_wl,
  output wire         ch2_valid,
  input  wire         ch2_ready,
  output wire [31:0]  ch2_data,
  output wire         ch2_last,
  output wire [31:0]  ch2_crc,
  output wire [3:0]   ch2_die,
  output wire [1:0]   ch2_plane,
  output wire [1:0]   ch2_page,
  output wire         ch2_mode,
  output wire [6:0]   ch2_unit,
  output wire [15:0]  ch2_wl,
  output wire         ch3_valid,
  input  wire         ch3_ready,
  output wire [31:0]  ch3_data,
  output wire         ch3_last,
  output wire [31:0]  ch3_crc,
  output wire [3:0]   ch3_die,
  output wire [1:0]   ch3_plane,
  output wire [1:0]   ch3_page,
  output wire         ch3_mode,
  output wire [6:0]   ch3_unit,
  output wire [15:0]  ch3_wl,
  // test data register
  input  wire         tap_sel,
  input  wire         tap_capture_dr,
  input  wire         tap_shift_dr,
  input  wire         tap_update_dr,
  input  wire         tap_tdi,
  output wire         tap_tdo,
  // scan; the chains are stitched by the flow
  input  wire         scan_en,
  input  wire         test_mode,
  // Verilator lint_off UNUSEDSIGNAL
  input  wire [47:0]  scan_in,
  // Verilator lint_on UNUSEDSIGNAL
  output wire [47:0]  scan_out
);

  // resets and test enables
  wire rst;
  wire trst;
  wire cg_test = test_mode | scan_en;

  reset_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_out  (rst)
  );

  reset_sync u_trst_sync (
    .clk      (tck),
    .rst_n_in (trst_n),
    .test_mode(test_mode),
    .rst_out  (trst)
  );

  assign scan_out = 48'd0;

  // configuration in force
  wire [1:0]  cfg_planes;
  wire [1:0]  cfg_size;
  wire [15:0] cfg_die_map;
  wire        cfg_hold;
  wire        cfg_valid;
  wire [31:0] cfg_value;

  // BIST
  wire        bist_on;
  wire [25:0] bist_sel;
  wire        bist_ce;
  wire        bist_we;
  wire [7:0]  bist_addr;
  wire        bist_wbit;
  wire        bist_cmp;
  wire        bist_ebit;
  wire [25:0] bist_err;
  wire        block_idle;

  // intakes, host in bits [W-1:0] and read-back in bits [2W-1:W]
  wire [1:0]   key_valid;
  wire [1:0]   key_commit;
  wire [7:0]   key_die;
  wire [31:0]  key_wl;
  wire [1:0]   key_mode;
  wire [7:0]   key_index;
  wire [1:0]   res_valid;
  wire [1:0]   res_pass;
  wire [1:0]   res_wait;
  wire [1:0]   res_alloc;
  wire [13:0]  res_entry;
  wire [3:0]   res_size;
  wire [1:0]   hold_valid;
  wire [7:0]   hold_die;
  wire [1:0]   claim_valid;
  wire [3:0]   claim_channel;
  wire [1:0]   claim_grant;
  wire [2:0]   claim_slot;
  wire [1:0]   drop_valid;
  wire [5:0]   drop_slot;
  wire [1:0]   wr_valid;
  wire [5:0]   wr_slot;
  wire [3:0]   wr_sector;
  wire [15:0]  wr_addr;
  wire [255:0] wr_data;
  wire [1:0]   desc_wr_valid;
  wire [13:0]  desc_wr_entry;
  wire [255:0] desc_wr_data;
  wire [1:0]   push_valid;
  wire [5:0]   push_slot;
  wire [13:0]  push_entry;
  wire [7:0]   push_index;
  wire [3:0]   push_plane;
  wire [3:0]   push_page;
  wire [1:0]   push_last;
  wire [3:0]   push_size;
  wire [3:0]   push_die;
  wire [7:0]   push_channel;
  wire [31:0]  push_wl;
  wire [1:0]   push_mode;
  wire [1:0]   rep_valid;
  wire [7:0]   rep_code;
  wire [53:0]  rep_ident;
  wire [1:0]   rep_early;
  wire [1:0]   rep_ack;
  wire [1:0]   intake_idle;

  intake #(
    .STREAM(0)
  ) u_host (
    .clk          (clk),
    .rst          (rst),
    .cg_test      (cg_test),
    .bist_on      (bist_on),
    .in_valid     (hw_valid),
    .in_ready     (hw_ready),
    .in_data      (hw_data),
    .in_last      (hw_last),
    .cfg_planes   (cfg_planes),
    .cfg_size     (cfg_size),
    .cfg_die_map  (cfg_die_map),
    .cfg_hold     (cfg_hold),
    .cfg_last     (cfg_valid),
    .cfg_valid    (cfg_valid),
    .cfg_value    (cfg_value),
    .key_valid    (key_valid[0]),
    .key_commit   (key_commit[0]),
    .key_die      (key_die[3:0]),
    .key_wl       (key_wl[15:0]),
    .key_mode     (key_mode[0]),
    .key_index    (key_index[3:0]),
    .res_valid    (res_valid[0]),
    .res_pass     (res_pass[0]),
    .res_wait     (res_wait[0]),
    .res_alloc    (res_alloc[0]),
    .res_entry    (res_entry[6:0]),
    .res_size     (res_size[1:0]),
    .hold_valid   (hold_valid[0]),
    .hold_die     (hold_die[3:0]),
    .claim_valid  (claim_valid[0]),
    .claim_channel(claim_channel[1:0]),
    .claim_grant  (claim_grant[0]),
    .claim_slot   (claim_slot),
    .release_valid(drop_valid[0]),
    .release_slot (drop_slot[2:0]),
    .wr_valid     (wr_valid[0]),
    .wr_slot      (wr_slot[2:0]),
    .wr_sector    (wr_sector[1:0]),
    .wr_addr      (wr_addr[7:0]),
    .wr_data      (wr_data[127:0]),
    .desc_valid   (desc_wr_valid[0]),
    .desc_entry   (desc_wr_entry[6:0]),
    .desc_data    (desc_wr_data[127:0]),
    .push_valid   (push_valid[0]),
    .push_slot    (push_slot[2:0]),
    .push_entry   (push_entry[6:0]),
    .push_index   (push_index[3:0]),
    .push_plane   (push_plane[1:0]),
    .push_page    (push_page[1:0]),
    .push_last    (push_last[0]),
    .push_size    (push_size[1:0]),
    .push_die     (push_die[1:0]),
    .push_channel (push_channel[3:0]),
    .push_wl      (push_wl[15:0]),
    .push_mode    (push_mode[0]),
    .rep_valid    (rep_valid[0]),
    .rep_code     (rep_code[3:0]),
    .rep_ident    (rep_ident[26:0]),
    .rep_early    (rep_early[0]),
    .rep_ack      (rep_ack[0]),
    .idle         (intake_idle[0])
  );

  // the read-back copy takes no configuration
  // Verilator lint_off UNUSEDSIGNAL
  wire        rb_cfg_valid;
  wire [31:0] rb_cfg_value;
  // Verilator lint_on UNUSEDSIGNAL

  intake #(
    .STREAM(1)
  ) u_readback (
    .clk          (clk),
    .rst          (rst),
    .cg_test      (cg_test),
    .bist_on      (bist_on),
    .in_valid     (rb_valid),
    .in_ready     (rb_ready),
    .in_data      (rb_data),
    .in_last      (rb_last),
    .cfg_planes   (cfg_planes),
    .cfg_size     (cfg_size),
    .cfg_die_map  (cfg_die_map),
    .cfg_hold     (cfg_hold),
    .cfg_last     (cfg_valid),
    .cfg_valid    (rb_cfg_valid),
    .cfg_value    (rb_cfg_value),
    .key_valid    (key_valid[1]),
    .key_commit   (key_commit[1]),
    .key_die      (key_die[7:4]),
    .key_wl       (key_wl[31:16]),
    .key_mode     (key_mode[1]),
    .key_index    (key_index[7:4]),
    .res_valid    (res_valid[1]),
    .res_pass     (res_pass[1]),
    .res_wait     (res_wait[1]),
    .res_alloc    (res_alloc[1]),
    .res_entry    (res_entry[13:7]),
    .res_size     (res_size[3:2]),
    .hold_valid   (hold_valid[1]),
    .hold_die     (hold_die[7:4]),
    .claim_valid  (claim_valid[1]),
    .claim_channel(claim_channel[3:2]),
    .claim_grant  (claim_grant[1]),
    .claim_slot   (claim_slot),
    .release_valid(drop_valid[1]),
    .release_slot (drop_slot[5:3]),
    .wr_valid     (wr_valid[1]),
    .wr_slot      (wr_slot[5:3]),
    .wr_sector    (wr_sector[3:2]),
    .wr_addr      (wr_addr[15:8]),
    .wr_data      (wr_data[255:128]),
    .desc_valid   (desc_wr_valid[1]),
    .desc_entry   (desc_wr_entry[13:7]),
    .desc_data    (desc_wr_data[255:128]),
    .push_valid   (push_valid[1]),
    .push_slot    (push_slot[5:3]),
    .push_entry   (push_entry[13:7]),
    .push_index   (push_index[7:4]),
    .push_plane   (push_plane[3:2]),
    .push_page    (push_page[3:2]),
    .push_last    (push_last[1]),
    .push_size    (push_size[3:2]),
    .push_die     (push_die[3:2]),
    .push_channel (push_channel[7:4]),
    .push_wl      (push_wl[31:16]),
    .push_mode    (push_mode[1]),
    .rep_valid    (rep_valid[1]),
    .rep_code     (rep_code[7:4]),
    .rep_ident    (rep_ident[53:27]),
    .rep_early    (rep_early[1]),
    .rep_ack      (rep_ack[1]),
    .idle         (intake_idle[1])
  );

  // word-line tracker
  wire       done_valid;
  wire [3:0] done_die;
  wire [6:0] done_entry;
  wire [3:0] done_index;
  wire       fin_valid;
  wire       tracker_empty;

  wl_tracker #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk       (clk),
    .rst       (rst),
    .cg_test   (cg_test),
    .bist_on   (bist_on),
    .cfg_planes(cfg_planes),
    .cfg_size  (cfg_size),
    .key_valid (key_valid),
    .key_commit(key_commit),
    .key_die   (key_die),
    .key_wl    (key_wl),
    .key_mode  (key_mode),
    .key_index (key_index),
    .res_valid (res_valid),
    .res_pass  (res_pass),
    .res_wait  (res_wait),
    .res_alloc (res_alloc),
    .res_entry (res_entry),
    .res_size  (res_size),
    .hold_valid(hold_valid),
    .hold_die  (hold_die),
    .done_valid(done_valid),
    .done_die  (done_die),
    .done_entry(done_entry),
    .done_index(done_index),
    .fin_valid (fin_valid),
    .empty     (tracker_empty)
  );

  // slots
  wire [5:0] drain_release;
  wire       slots_empty;

  slot_mgr u_slots (
    .clk          (clk),
    .rst          (rst),
    .cg_test      (cg_test),
    .claim_valid  (claim_valid),
    .claim_channel(claim_channel),
    .claim_grant  (claim_grant),
    .claim_slot   (claim_slot),
    .drop_valid   (drop_valid),
    .drop_slot    (drop_slot),
    .drain_mask   (drain_release),
    .none_owned   (slots_empty)
  );

  // descriptors
  wire         desc_rd_req;
  wire [6:0]   desc_rd_entry;
  wire         desc_rd_grant;
  wire         desc_rd_valid;
  wire [127:0] desc_rd_data;
  wire         desc_idle;

  desc_store u_desc (
    .clk      (clk),
    .rst      (rst),
    .cg_test  (cg_test),
    .bist_on  (bist_on),
    .wr_valid (desc_wr_valid),
    .wr_entry (desc_wr_entry),
    .wr_data  (desc_wr_data),
    .rd_req   (desc_rd_req),
    .rd_entry (desc_rd_entry),
    .rd_grant (desc_rd_grant),
    .rd_valid (desc_rd_valid),
    .rd_data  (desc_rd_data),
    .idle     (desc_idle),
    .bist_sel (bist_sel[25:24]),
    .bist_ce  (bist_ce),
    .bist_we  (bist_we),
    .bist_addr(bist_addr[6:0]),
    .bist_wbit(bist_wbit),
    .bist_cmp (bist_cmp),
    .bist_ebit(bist_ebit),
    .bist_err (bist_err[25:24])
  );

  // sequencer
  wire [3:0]  req_valid;
  wire [19:0] req_bank;
  wire [31:0] req_addr;
  wire [3:0]  req_last;
  wire [3:0]  word_taken;
  wire [3:0]  page_done;
  wire [3:0]  id_full;
  wire [3:0]  id_push;
  wire [15:0] id_die;
  wire [7:0]  id_plane;
  wire [7:0]  id_page;
  wire [3:0]  id_mode;
  wire [27:0] id_unit;
  wire [63:0] id_wl;
  wire        seq_rep_valid;
  wire        seq_rep_owner;
  wire [26:0] seq_rep_ident;
  wire [31:0] seq_rep_tag;
  wire        seq_rep_ack;
  wire [2:0]  seq_rep_arise;
  wire        seq_idle;

  prog_seq u_seq (
    .clk         (clk),
    .rst         (rst),
    .cg_test     (cg_test),
    .bist_on     (bist_on),
    .push_valid  (push_valid),
    .push_slot   (push_slot),
    .push_entry  (push_entry),
    .push_index  (push_index),
    .push_plane  (push_plane),
    .push_page   (push_page),
    .push_last   (push_last),
    .push_size   (push_size),
    .push_die    (push_die),
    .push_channel(push_channel),
    .push_wl     (push_wl),
    .push_mode   (push_mode),
    .req_valid   (req_valid),
    .req_bank    (req_bank),
    .req_addr    (req_addr),
    .req_last    (req_last),
    .word_taken  (word_taken),
    .page_done   (page_done),
    .id_full     (id_full),
    .id_push     (id_push),
    .id_die      (id_die),
    .id_plane    (id_plane),
    .id_page     (id_page),
    .id_mode     (id_mode),
    .id_unit     (id_unit),
    .id_wl       (id_wl),
    .release_mask(drain_release),
    .done_valid  (done_valid),
    .done_die    (done_die),
    .done_entry  (done_entry),
    .done_index  (done_index),
    .fin_valid   (fin_valid),
    .desc_req    (desc_rd_req),
    .desc_entry  (desc_rd_entry),
    .desc_grant  (desc_rd_grant),
    .desc_valid  (desc_rd_valid),
    .desc_data   (desc_rd_data),
    .rep_valid   (seq_rep_valid),
    .rep_owner   (seq_rep_owner),
    .rep_ident   (seq_rep_ident),
    .rep_tag     (seq_rep_tag),
    .rep_ack     (seq_rep_ack),
    .rep_arise   (seq_rep_arise),
    .idle        (seq_idle)
  );

  // configuration and status
  wire status_empty;

  cfg_status u_cfg (
    .clk          (clk),
    .rst          (rst),
    .cg_test      (cg_test),
    .bist_on      (bist_on),
    .cfg_valid    (cfg_valid),
    .cfg_value    (cfg_value),
    .cfg_hold     (cfg_hold),
    .host_idle    (intake_idle[0]),
    .rb_idle      (intake_idle[1]),
    .seq_idle     (seq_idle),
    .tracker_empty(tracker_empty),
    .slots_empty  (slots_empty),
    .cfg_planes   (cfg_planes),
    .cfg_size     (cfg_size),
    .cfg_die_map  (cfg_die_map),
    .seq_valid    (seq_rep_valid),
    .seq_owner    (seq_rep_owner),
    .seq_ident    (seq_rep_ident),
    .seq_tag      (seq_rep_tag),
    .seq_arise    (seq_rep_arise),
    .seq_ack      (seq_rep_ack),
    .host_valid   (rep_valid[0]),
    .host_code    (rep_code[3:0]),
    .host_ident   (rep_ident[26:0]),
    .host_early   (rep_early[0]),
    .host_ack     (rep_ack[0]),
    .rb_valid     (rep_valid[1]),
    .rb_code      (rep_code[7:4]),
    .rb_ident     (rep_ident[53:27]),
    .rb_early     (rep_early[1]),
    .rb_ack       (rep_ack[1]),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_data      (st_data),
    .queue_empty  (status_empty)
  );

  assign block_idle = tracker_empty & slots_empty & (&intake_idle) & seq_idle & desc_idle & status_empty;

  // staging banks
  wire [23:0]   bank_wr_en;
  wire [191:0]  bank_wr_addr;
  wire [3071:0] bank_wr_data;
  wire [23:0]   bank_rd_en;
  wire [191:0]  bank_rd_addr;
  wire [3071:0] bank_rd_data;
  wire [23:0]   bank_rd_valid;

  wr_xbar u_wr_xbar (
    .clk         (clk),
    .rst         (rst),
    .cg_test     (cg_test),
    .in_valid    (wr_valid),
    .in_slot     (wr_slot),
    .in_sector   (wr_sector),
    .in_addr     (wr_addr),
    .in_data     (wr_data),
    .bank_wr_en  (bank_wr_en),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data)
  );

  genvar k;

  generate
    for (k = 0; k < 24; k = k + 1) begin : u_bank
      sbuf_bank u_sbuf (
        .clk      (clk),
        .rst      (rst),
        .cg_test  (cg_test),
        .wr_en    (bank_wr_en[k]),
        .wr_addr  (bank_wr_addr[8*k +: 8]),
        .wr_data  (bank_wr_data[128*k +: 128]),
        .rd_en    (bank_rd_en[k]),
        .rd_addr  (bank_rd_addr[8*k +: 8]),
        .rd_data  (bank_rd_data[128*k +: 128]),
        .rd_valid (bank_rd_valid[k]),
        .bist_on  (bist_on),
        .bist_sel (bist_sel[k]),
        .bist_ce  (bist_ce),
        .bist_we  (bist_we),
        .bist_addr(bist_addr),
        .bist_wbit(bist_wbit),
        .bist_cmp (bist_cmp),
        .bist_ebit(bist_ebit),
        .bist_err (bist_err[k])
      );
    end
  endgenerate

  // read side
  wire [511:0] ch_word;
  wire [3:0]   ch_word_valid;
  wire [3:0]   ch_word_last;

  rd_xbar u_rd_xbar (
    .clk          (clk),
    .rst          (rst),
    .cg_test      (cg_test),
    .req_valid    (req_valid),
    .req_bank     (req_bank),
    .req_addr     (req_addr),
    .req_last     (req_last),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data),
    .bank_rd_valid(bank_rd_valid),
    .ch_word      (ch_word),
    .ch_word_valid(ch_word_valid),
    .ch_word_last (ch_word_last)
  );

  // channel ports
  wire [3:0]   ch_valid;
  wire [3:0]   ch_ready = {ch3_ready, ch2_ready, ch1_ready, ch0_ready};
  wire [127:0] ch_data;
  wire [3:0]   ch_last;
  wire [127:0] ch_crc;
  wire [15:0]  ch_die;
  wire [7:0]   ch_plane;
  wire [7:0]   ch_page;
  wire [3:0]   ch_mode;
  wire [27:0]  ch_unit;
  wire [63:0]  ch_wl;

  genvar c;

  generate
    for (c = 0; c < 4; c = c + 1) begin : u_chan
      chan_port u_port (
        .clk       (clk),
        .rst       (rst),
        .cg_test   (cg_test),
        .bist_on   (bist_on),
        .word      (ch_word[128*c +: 128]),
        .word_valid(ch_word_valid[c]),
        .word_last (ch_word_last[c]),
        .word_taken(word_taken[c]),
        .id_push   (id_push[c]),
        .id_die    (id_die[4*c +: 4]),
        .id_plane  (id_plane[2*c +: 2]),
        .id_page   (id_page[2*c +: 2]),
        .id_mode   (id_mode[c]),
        .id_unit   (id_unit[7*c +: 7]),
        .id_wl     (id_wl[16*c +: 16]),
        .id_full   (id_full[c]),
        .page_done (page_done[c]),
        .ch_valid  (ch_valid[c]),
        .ch_ready  (ch_ready[c]),
        .ch_data   (ch_data[32*c +: 32]),
        .ch_last   (ch_last[c]),
        .ch_crc    (ch_crc[32*c +: 32]),
        .ch_die    (ch_die[4*c +: 4]),
        .ch_plane  (ch_plane[2*c +: 2]),
        .ch_page   (ch_page[2*c +: 2]),
        .ch_mode   (ch_mode[c]),
        .ch_unit   (ch_unit[7*c +: 7]),
        .ch_wl     (ch_wl[16*c +: 16])
      );
    end
  endgenerate

  assign ch0_valid = ch_valid[0];
  assign ch0_data = ch_data[31:0];
  assign ch0_last = ch_last[0];
  assign ch0_crc = ch_crc[31:0];
  assign ch0_die = ch_die[3:0];
  assign ch0_plane = ch_plane[1:0];
  assign ch0_page = ch_page[1:0];
  assign ch0_mode = ch_mode[0];
  assign ch0_unit = ch_unit[6:0];
  assign ch0_wl = ch_wl[15:0];

  assign ch1_valid = ch_valid[1];
  assign ch1_data = ch_data[63:32];
  assign ch1_last = ch_last[1];
  assign ch1_crc = ch_crc[63:32];
  assign ch1_die = ch_die[7:4];
  assign ch1_plane = ch_plane[3:2];
  assign ch1_page = ch_page[3:2];
  assign ch1_mode = ch_mode[1];
  assign ch1_unit = ch_unit[13:7];
  assign ch1_wl = ch_wl[31:16];

  assign ch2_valid = ch_valid[2];
  assign ch2_data = ch_data[95:64];
  assign ch2_last = ch_last[2];
  assign ch2_crc = ch_crc[95:64];
  assign ch2_die = ch_die[11:8];
  assign ch2_plane = ch_plane[5:4];
  assign ch2_page = ch_page[5:4];
  assign ch2_mode = ch_mode[2];
  assign ch2_unit = ch_unit[20:14];
  assign ch2_wl = ch_wl[47:32];

  assign ch3_valid = ch_valid[3];
  assign ch3_data = ch_data[127:96];
  assign ch3_last = ch_last[3];
  assign ch3_crc = ch_crc[127:96];
  assign ch3_die = ch_die[15:12];
  assign ch3_plane = ch_plane[7:6];
  assign ch3_page = ch_page[7:6];
  assign ch3_mode = ch_mode[3];
  assign ch3_unit = ch_unit[27:21];
  assign ch3_wl = ch_wl[63:48];

  // memory BIST
  wire        bist_req;
  wire [25:0] bist_mask;
  wire        bist_ack;
  wire [41:0] bist_result;

  mbist_ctrl u_mbist (
    .clk       (clk),
    .rst       (rst),
    .cg_test   (cg_test),
    .req_in    (bist_req),
    .mask      (bist_mask),
    .ack       (bist_ack),
    .result    (bist_result),
    .block_idle(block_idle),
    .bist_on   (bist_on),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wbit (bist_wbit),
    .bist_cmp  (bist_cmp),
    .bist_ebit (bist_ebit),
    .bist_err  (bist_err)
  );

  mbist_tdr u_tdr (
    .tck           (tck),
    .rst           (trst),
    .tap_sel       (tap_sel),
    .tap_capture_dr(tap_capture_dr),
    .tap_shift_dr  (tap_shift_dr),
    .tap_update_dr (tap_update_dr),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .req           (bist_req),
    .mask          (bist_mask),
    .ack_in        (bist_ack),
    .result_in     (bist_result)
  );

endmodule

`default_nettype wire
