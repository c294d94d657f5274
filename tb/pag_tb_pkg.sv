// Testbench formulas and record layouts shared with the reference model
package pag_tb_pkg;

  // Stream record operations
  localparam int OP_PAGE = 1;
  localparam int OP_CONFIG = 2;
  localparam int OP_RAW = 3;
  localparam int OP_DELAY = 4;
  localparam int OP_SYNC = 5;
  localparam int OP_WAIT_IDLE = 6;
  localparam int OP_STATUS_READY = 7;
  localparam int OP_CHANNEL_READY = 8;
  localparam int OP_WAIT_START = 9;
  localparam int OP_MARK = 10;
  localparam int OP_END = 15;

  // Error injection
  localparam int ERR_NONE = 0;
  localparam int ERR_DATA_BIT = 1;
  localparam int ERR_HEADER_BIT = 2;
  localparam int ERR_TRAILER_CRC = 3;
  localparam int ERR_EARLY_LAST = 4;
  localparam int ERR_SECTOR_NUMBER = 5;
  localparam int ERR_HEADER_LAST = 6;
  localparam int ERR_TRAILER_NO_LAST = 7;

  // Ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HOLD_LAST = 3;
  localparam int READY_CREDIT = 4;

  // Expectation kinds
  localparam int EXP_PAGE = 1;
  localparam int EXP_STATUS = 2;

  localparam int FLAG_SYNC_LAST = 1;
  localparam int FLAG_TAKEN_AFTER_MARK = 2;
  localparam int FLAG_TIMED_LAST = 4;
  localparam int FLAG_NO_LAST = 8;

  // Status codes
  localparam int ST_UNIT_COMPLETE = 1;
  localparam int ST_CRC_ERROR = 2;
  localparam int ST_FORMAT_ERROR = 3;
  localparam int ST_ORDER_ERROR = 4;
  localparam int ST_DIE_ERROR = 5;
  localparam int ST_CONFIG_APPLIED = 6;
  localparam int ST_CONFIG_BUSY = 7;
  localparam int ST_CONFIG_REFUSED = 8;

  localparam int VARIANT_NORMAL = 0;
  localparam int VARIANT_INVERT = 1;

  typedef struct {
    int channel;
    int die;
    int plane;
    int page;
    int mode;
    int sectors;
    int wl;
    logic [31:0] tag;
    logic [31:0] crc;
    int record;
    int index;
    int units;
    int variant;
    int after_mark;
    int before_mark;
    int unit;
  } page_t;

  typedef struct {
    logic [63:0] word;
    logic [63:0] mask;
    int record;
    int alternate_code;
  } report_t;

  function automatic logic [31:0] fmix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] data_beat(input logic [31:0] tag, input int sector,
                                             input int beat, input int variant);
    logic [127:0] word;
    logic [31:0] a;
    logic [31:0] index;
    logic [31:0] seed;
    if (variant == VARIANT_INVERT) begin
      a = fmix32(tag ^ 32'h5A5A5A5A);
      word = {a, ~a, a, ~a};
      return (beat % 2 == 0) ? word : ~word;
    end
    for (int k = 0; k < 4; k++) begin
      index = 32'((sector * 256 + beat) * 4 + k);
      seed = tag * 32'h9E3779B1 + index * 32'h7FEB352D + 32'h165667B1;
      word = {word[95:0], fmix32(seed)};
    end
    return word;
  endfunction

  // CRC-32/MPEG-2, most significant bit first

  function automatic logic [31:0] crc_update128(input logic [31:0] crc, input logic [127:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 127; i >= 0; i--) begin
      if (c[31] ^ data[i]) c = {c[30:0], 1'b0} ^ 32'h04C11DB7;
      else c = {c[30:0], 1'b0};
    end
    return c;
  endfunction

  function automatic logic [31:0] crc_update32(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 31; i >= 0; i--) begin
      if (c[31] ^ data[i]) c = {c[30:0], 1'b0} ^ 32'h04C11DB7;
      else c = {c[30:0], 1'b0};
    end
    return c;
  endfunction

  function automatic logic [31:0] page_crc(input logic [31:0] tag, input int sectors,
                                           input int variant);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int s = 0; s < sectors; s++)
      for (int b = 0; b < 256; b++)
        crc = crc_update128(crc, data_beat(tag, s, b, variant));
    return crc;
  endfunction

  // Headers and status words

  function automatic logic [127:0] sector_header(input int die, input int plane, input int page,
                                                 input int mode, input int wl,
                                                 input logic [31:0] tag, input int sector);
    logic [127:0] h;
    h = '0;
    h[127:124] = 4'd1;
    h[95:64] = tag;
    h[47:32] = 16'(wl);
    h[10:9] = 2'(sector);
    h[8] = 1'(mode);
    h[7:6] = 2'(page);
    h[5:4] = 2'(plane);
    h[3:0] = 4'(die);
    return h;
  endfunction

  function automatic logic [127:0] config_header(input int die_map, input int page_kb,
                                                 input int planes);
    logic [127:0] h;
    h = '0;
    h[127:124] = 4'd2;
    h[31:16] = 16'(die_map);
    h[15:8] = 8'(page_kb);
    h[2:0] = 3'(planes);
    return h;
  endfunction

  function automatic logic [63:0] status_word(input int code, input int stream, input int die,
                                              input int plane, input int page, input int mode,
                                              input int sector, input int wl,
                                              input logic [31:0] low);
    return {4'(code), 1'(stream), 4'(die), 2'(plane), 2'(page), 1'(mode), 2'(sector), 16'(wl),
            low};
  endfunction

  // Portable random numbers, identical in every simulator

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h2545F491 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
