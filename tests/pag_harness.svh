// Ports, clocks and common tasks of the pag testbenches, included inside each bench module
localparam int HALF_LOW_PS = 355;       // clk: 0.709 ns, rising at 354 + 709 k ps
localparam int HALF_HIGH_PS = 354;
localparam int CLK_PS = HALF_HIGH_PS + HALF_LOW_PS;
localparam int TCK_PS = 20000;
localparam int TCK_HALF_PS = TCK_PS / 2;
localparam logic [31:0] CONFIG = 32'hffff_0401;  // all dies, 4 KB pages, one plane
localparam int POLL_LIMIT = 40;

logic clk = 1'b0;
logic tck = 1'b0;
logic rst_n = 1'b0;
logic trst_n = 1'b0;

logic hw_valid = 1'b0;
logic hw_last = 1'b0;
logic [127:0] hw_data = '0;
wire hw_ready;
logic rb_valid = 1'b0;
logic rb_last = 1'b0;
logic [127:0] rb_data = '0;
wire rb_ready;
wire st_valid;
logic st_ready = 1'b1;
wire [63:0] st_data;

// Every channel is ready unless the bench drives ch_ready itself.
logic [3:0] ch_ready = '1;
wire ch0_ready = ch_ready[0];
wire ch1_ready = ch_ready[1];
wire ch2_ready = ch_ready[2];
wire ch3_ready = ch_ready[3];
wire ch0_valid, ch1_valid, ch2_valid, ch3_valid;
wire ch0_last, ch1_last, ch2_last, ch3_last;
wire [31:0] ch0_data, ch1_data, ch2_data, ch3_data;
wire [31:0] ch0_crc, ch1_crc, ch2_crc, ch3_crc;
wire [3:0] ch0_die, ch1_die, ch2_die, ch3_die;
wire [1:0] ch0_plane, ch1_plane, ch2_plane, ch3_plane;
wire [1:0] ch0_page, ch1_page, ch2_page, ch3_page;
wire ch0_mode, ch1_mode, ch2_mode, ch3_mode;
wire [6:0] ch0_unit, ch1_unit, ch2_unit, ch3_unit;
wire [15:0] ch0_wl, ch1_wl, ch2_wl, ch3_wl;

logic tap_sel = 1'b0;
logic tap_capture_dr = 1'b0;
logic tap_shift_dr = 1'b0;
logic tap_update_dr = 1'b0;
logic tap_tdi = 1'b0;
wire tap_tdo;

logic scan_en = 1'b0;
logic test_mode = 1'b0;
logic [47:0] scan_in = '0;
wire [47:0] scan_out;

pag dut (.*);

initial forever begin
  #(HALF_HIGH_PS / 1000.0) clk = 1'b1;
  #(HALF_LOW_PS / 1000.0) clk = 1'b0;
end
always #(TCK_HALF_PS / 1000.0) tck = ~tck;

function automatic longint now_ps();
  return longint'($realtime * 1000.0);
endfunction

// ---------------------------------------------------------------- checks
int errors = 0;
string run_name = "";
string first_error = "";

task automatic fail(input string message);
  errors++;
  if (first_error == "") first_error = message;
  $display("ERROR %0t: %s", $realtime, message);
endtask

// The last line of the log is the verdict that the make rules read.
task automatic finish_bench();
  if (errors > 0) $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
  else $display("BENCH PASS");
  $finish;
endtask

function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [127:0] word);
  for (int i = 127; i >= 0; i--) begin
    logic feedback = crc[31] ^ word[i];
    crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04c1_1db7 : 32'h0);
  end
  return crc;
endfunction

// ----------------------------------------------------------- status words
function automatic logic [63:0] completion(input int stream, input int die, input logic [15:0] wl,
                                           input logic [31:0] tag);
  return {4'd1, 1'(stream), 4'(die), 2'd0, 2'd0, 1'b0, 2'd0, wl, tag};
endfunction

function automatic logic [63:0] format_error(input int stream);
  return {4'd3, 1'(stream), 59'd0};
endfunction

function automatic logic [63:0] crc_error(input int stream, input int die, input logic [15:0] wl);
  return {4'd2, 1'(stream), 4'(die), 2'd0, 2'd0, 1'b0, 2'd0, wl, 32'd0};
endfunction

function automatic logic [63:0] die_error(input int stream, input int die, input logic [15:0] wl);
  return {4'd5, 1'(stream), 4'(die), 2'd0, 2'd0, 1'b0, 2'd0, wl, 32'd0};
endfunction

// --------------------------------------------------------------- streams
// Stream 0 is the host, stream 1 the read-back. A beat is put on the port
// after a falling edge and held until taken.
task automatic put_beat(input int stream, input logic [127:0] data, input logic last);
  if (stream == 0) {hw_valid, hw_data, hw_last} = {1'b1, data, last};
  else {rb_valid, rb_data, rb_last} = {1'b1, data, last};
  do @(posedge clk); while ((stream == 0 ? hw_ready : rb_ready) !== 1'b1);
  @(negedge clk);
  if (stream == 0) {hw_valid, hw_data, hw_last} = '0;
  else {rb_valid, rb_data, rb_last} = '0;
endtask

task automatic send_config(input logic [31:0] setting = CONFIG);
  logic [127:0] header = '0;
  header[127:124] = 4'd2;
  header[31:0] = setting;
  put_beat(0, header, 1'b0);
  put_beat(0, {96'b0, crc_word(32'hffff_ffff, header)}, 1'b1);
endtask

// Sector 0 header of a single-plane SLC plane-page
function automatic logic [127:0] sector_header(input int die, input logic [15:0] wl, input logic [31:0] tag);
  logic [127:0] header = '0;
  header[127:124] = 4'd1;
  header[95:64] = tag;
  header[47:32] = wl;
  header[3:0] = 4'(die);
  return header;
endfunction

// Unknown kind, ended by last on its second beat, so one format error
task automatic send_bad_frame(input int stream);
  put_beat(stream, {4'd3, 124'd0}, 1'b0);
  put_beat(stream, '0, 1'b1);
endtask

// ------------------------------------------------------------------ TAP
// Signals change after a falling edge of tck and act on the next rising edge.
task automatic tap_write(input logic [63:0] word);
  @(negedge tck);
  tap_sel = 1'b1;
  tap_shift_dr = 1'b1;
  for (int i = 0; i < 64; i++) begin
    tap_tdi = word[i];
    @(negedge tck);
  end
  tap_shift_dr = 1'b0;
endtask

task automatic tap_update();
  tap_update_dr = 1'b1;
  @(negedge tck);
  tap_update_dr = 1'b0;
  tap_sel = 1'b0;
endtask

task automatic tap_read(output logic [63:0] word);
  @(negedge tck);
  tap_sel = 1'b1;
  tap_capture_dr = 1'b1;
  @(negedge tck);
  tap_capture_dr = 1'b0;
  tap_shift_dr = 1'b1;
  tap_tdi = 1'b0;
  for (int i = 0; i < 64; i++) begin
    word[i] = tap_tdo;
    @(negedge tck);
  end
  tap_shift_dr = 1'b0;
  tap_sel = 1'b0;
endtask

// Shift the start in and wait until the Update-DR edge falls at least 50 ps
// from every clk edge. This keeps the crossing from racing in a zero-delay
// simulation and makes cycle counts from the edge exact.
task automatic tap_load_start(input logic [25:0] mask, output longint update_ps);
  tap_write({37'b0, mask, 1'b1});
  while (((now_ps() + TCK_HALF_PS - HALF_HIGH_PS) % CLK_PS) < 50 ||
         ((now_ps() + TCK_HALF_PS - HALF_HIGH_PS) % CLK_PS) > CLK_PS - 50)
    @(negedge tck);
  update_ps = now_ps() + TCK_HALF_PS;
endtask

// Read until done with the acknowledge fallen
task automatic poll(output logic [63:0] result, output int polls);
  polls = 0;
  do begin
    tap_read(result);
    polls++;
  end while (!(result[0] === 1'b1 && result[3] === 1'b0) && polls < POLL_LIMIT);
endtask

// ---------------------------------------------------------------- resets
task automatic reset_both();
  {hw_valid, rb_valid} = '0;
  st_ready = 1'b1;
  rst_n = 1'b0;
  trst_n = 1'b0;
  repeat (5) @(negedge tck);
  trst_n = 1'b1;
  @(negedge tck);
  @(negedge clk);
  rst_n = 1'b1;
  repeat (8) @(negedge clk);
endtask
