// Word formats and sizes shared by the readout units.
package evr_pkg;

  // SIZES
  localparam int COLUMNS      = 320;               // columns per segment
  localparam int FLAG_BITS    = 2 * COLUMNS;       // ON and OFF flags of one segment
  localparam int SEGMENTS     = 4;                 // segments per row
  localparam int GROUPS       = COLUMNS / 16;      // 16-column groups per segment
  localparam int VECTORS      = 2 * GROUPS;        // group vectors per segment
  localparam int ROWS         = 360;               // rows per array half
  localparam int BANKS        = 4;                 // SRAM banks per channel
  localparam int BANK_WORDS   = 512;
  localparam int FIFO_WORDS   = BANKS * BANK_WORDS;
  localparam int POINTER_BITS = 12;                // word pointer with wrap bit

  // WORD TYPES
  localparam logic [1:0] TYPE_PAD       = 2'b00;
  localparam logic [1:0] TYPE_HEADER    = 2'b01;
  localparam logic [1:0] TYPE_TIME_HIGH = 2'b10;
  localparam logic [1:0] TYPE_VECTOR    = 2'b11;

  localparam logic [31:0] PAD_WORD = 32'h0000_0000;

  function automatic logic [31:0] header_word(logic half, logic [8:0] row, logic frame_start, logic [15:0] time_low);
    return {TYPE_HEADER, half, row, frame_start, 3'b000, time_low};
  endfunction

  function automatic logic [31:0] time_high_word(logic half, logic [15:0] time_high);
    return {TYPE_TIME_HIGH, half, 13'd0, time_high};
  endfunction

  function automatic logic [31:0] vector_word(logic half, logic polarity, logic [6:0] group, logic [15:0] mask);
    return {TYPE_VECTOR, half, polarity, group, 5'd0, mask};
  endfunction

endpackage
