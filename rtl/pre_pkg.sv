// ----------------------------------------------------------------------------
// pre_pkg.sv : Sukkur-PRE constants, codes and save-area layout
// ----------------------------------------------------------------------------
package pre_pkg;

  // ------------------------------------------------------------------------
  // Fixed sizes
  // ------------------------------------------------------------------------
  localparam int SLOTS        = 256;
  localparam int SLOT_W       = 96;
  localparam int WS_WORDS     = 128;
  localparam int WS_W         = 64;
  localparam int RF_ROWS      = 2048;
  localparam int RF_W         = 1024;
  localparam int LINE_W       = 512;
  localparam int REC_W        = 256;
  localparam int ADDR_W       = 42;
  localparam int LINE_NUM_W   = 13;
  localparam int STAGE_ROWS   = 64;
  localparam int FORMAT_VER   = 1;
  localparam logic [31:0] HEADER_MAGIC = 32'h5350_5245;

  // ------------------------------------------------------------------------
  // Packet opcodes
  // ------------------------------------------------------------------------
  localparam logic [3:0] OP_SET_BASE = 4'd1;
  localparam logic [3:0] OP_PREEMPT  = 4'd2;
  localparam logic [3:0] OP_RESTORE  = 4'd3;
  localparam logic [3:0] OP_STATUS   = 4'd4;
  localparam logic [3:0] OP_CONFIG   = 4'd5;

  // ------------------------------------------------------------------------
  // Event codes
  // ------------------------------------------------------------------------
  localparam logic [3:0] EV_SAVE_DONE    = 4'd1;
  localparam logic [3:0] EV_RESTORE_DONE = 4'd2;
  localparam logic [3:0] EV_ERROR        = 4'd3;
  localparam logic [3:0] EV_STATUS       = 4'd4;

  // ------------------------------------------------------------------------
  // Error codes
  // ------------------------------------------------------------------------
  localparam logic [7:0] ERR_BAD_OPCODE   = 8'd1;
  localparam logic [7:0] ERR_NOT_RUNNING  = 8'd2;
  localparam logic [7:0] ERR_NOT_STOPPED  = 8'd3;
  localparam logic [7:0] ERR_BAD_HEADER   = 8'd4;
  localparam logic [7:0] ERR_PROTOCOL     = 8'd5;
  localparam logic [7:0] ERR_BAD_REGISTER = 8'd6;

  // ------------------------------------------------------------------------
  // Engine states
  // ------------------------------------------------------------------------
  localparam logic [3:0] ST_RUN       = 4'd0;
  localparam logic [3:0] ST_SAVING    = 4'd1;
  localparam logic [3:0] ST_STOPPED   = 4'd2;
  localparam logic [3:0] ST_RESTORING = 4'd3;

  // ------------------------------------------------------------------------
  // Save-area layout, in 64-byte lines from the base
  // ------------------------------------------------------------------------
  localparam int RF_LINES   = 2 * RF_ROWS;
  localparam int SLOT_LINES = SLOTS / 4;
  localparam int WS_LINES   = WS_WORDS / 8;

  function automatic int rec_lines(input int entries);
    return entries / 2;
  endfunction

  function automatic int state_lines(input int entries);
    return (2 * entries + LINE_W - 1) / LINE_W;
  endfunction

  function automatic int line_rf(input int entries);
    return 1;
  endfunction

  function automatic int line_rec(input int entries);
    return 1 + RF_LINES;
  endfunction

  function automatic int line_state(input int entries);
    return line_rec(entries) + rec_lines(entries);
  endfunction

  function automatic int line_slot(input int entries);
    return line_state(entries) + state_lines(entries);
  endfunction

  function automatic int line_bitmap(input int entries);
    return line_slot(entries) + SLOT_LINES;
  endfunction

  function automatic int line_ws(input int entries);
    return line_bitmap(entries) + 1;
  endfunction

  function automatic int line_total(input int entries);
    return line_ws(entries) + WS_LINES;
  endfunction

  // Header line, valid or invalid
  function automatic logic [LINE_W-1:0] header_line(input int entries, input logic valid);
    logic [LINE_W-1:0] line;
    line         = '0;
    line[31:0]   = valid ? HEADER_MAGIC : 32'h0;
    line[47:32]  = 16'(entries);
    line[63:48]  = 16'(line_total(entries));
    line[71:64]  = 8'(FORMAT_VER);
    return line;
  endfunction

  // ------------------------------------------------------------------------
  // Restore read order
  // ------------------------------------------------------------------------
  // The register file is read first, so that every row sits at an even
  // sequence number and both halves share one staging row. The bitmap is
  // read ahead of the slots because a slot goes back to the issue stage
  // only when its bitmap bit is set.
  localparam logic [2:0] SEG_RF     = 3'd0;
  localparam logic [2:0] SEG_REC    = 3'd1;
  localparam logic [2:0] SEG_STATE  = 3'd2;
  localparam logic [2:0] SEG_BITMAP = 3'd3;
  localparam logic [2:0] SEG_SLOT   = 3'd4;
  localparam logic [2:0] SEG_WS     = 3'd5;

  function automatic int seq_rec(input int entries);
    return RF_LINES;
  endfunction

  function automatic int seq_state(input int entries);
    return seq_rec(entries) + rec_lines(entries);
  endfunction

  function automatic int seq_bitmap(input int entries);
    return seq_state(entries) + state_lines(entries);
  endfunction

  function automatic int seq_slot(input int entries);
    return seq_bitmap(entries) + 1;
  endfunction

  function automatic int seq_ws(input int entries);
    return seq_slot(entries) + SLOT_LINES;
  endfunction

  function automatic int seq_total(input int entries);
    return seq_ws(entries) + WS_LINES;
  endfunction

endpackage
