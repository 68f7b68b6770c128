// ----------------------------------------------------------------------------
// kavehlo_sar_pkg.sv : block sizes, 66b block codes and decodes
// ----------------------------------------------------------------------------

package kavehlo_sar_pkg;

  // Group and calendar
  localparam int LANES          = 4;
  localparam int POSITIONS      = 10;
  localparam int SLOTS          = LANES * POSITIONS;
  localparam int OH_PERIOD      = 10231;
  localparam int OH_FRAME       = 8;
  localparam int CLIENT_BITS    = 3;

  // Storage sizes
  localparam int ACC_DEPTH      = 32;
  localparam int QUEUE_DEPTH    = 16;
  localparam int INSERT_LIMIT   = 12;
  localparam int DESKEW_WORDS   = 64;
  localparam int PAYLOAD_ROWS   = 256;

  // Scan ports
  localparam int SCAN_CHAINS    = 40;

  // 66b block fields
  localparam int BLOCK_BITS     = 66;
  localparam logic [1:0] SH_DATA    = 2'b01;
  localparam logic [1:0] SH_CONTROL = 2'b10;

  // Block type field of a control block, payload bits 7:0
  localparam logic [7:0] TYPE_IDLE      = 8'h1E;
  localparam logic [7:0] TYPE_ORDERED   = 8'h4B;
  localparam logic [7:0] TYPE_START     = 8'h78;
  localparam logic [7:0] TYPE_TERM0     = 8'h87;
  localparam logic [7:0] TYPE_TERM1     = 8'h99;
  localparam logic [7:0] TYPE_TERM2     = 8'hAA;
  localparam logic [7:0] TYPE_TERM3     = 8'hB4;
  localparam logic [7:0] TYPE_TERM4     = 8'hCC;
  localparam logic [7:0] TYPE_TERM5     = 8'hD2;
  localparam logic [7:0] TYPE_TERM6     = 8'hE1;
  localparam logic [7:0] TYPE_TERM7     = 8'hFF;

  // FlexE overhead marker, O code in payload bits 35:32
  localparam logic [3:0] OCODE_FLEXE    = 4'h5;

  localparam logic [65:0] IDLE_BLOCK = {SH_CONTROL, 56'h0, TYPE_IDLE};

  // Idle, terminate or ordered set other than the overhead marker
  function automatic logic insert_point(input logic [65:0] block);
    logic control;
    control = block[65:64] == SH_CONTROL;
    case (block[7:0])
      TYPE_IDLE:    insert_point = control && block[63:8] == '0;
      TYPE_ORDERED: insert_point = control && block[35:32] != OCODE_FLEXE;
      TYPE_TERM0,
      TYPE_TERM1,
      TYPE_TERM2,
      TYPE_TERM3,
      TYPE_TERM4,
      TYPE_TERM5,
      TYPE_TERM6,
      TYPE_TERM7:   insert_point = control;
      default:      insert_point = 1'b0;
    endcase
  endfunction

endpackage
