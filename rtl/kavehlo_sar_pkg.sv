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

  // Client counts of the parameter NUM_CLIENTS
  localparam int MIN_CLIENTS    = 4;
  localparam int MAX_CLIENTS    = 8;

  // Storage sizes that no client count changes
  localparam int INSERT_LIMIT   = 12;
  localparam int DESKEW_WORDS   = 64;
  localparam int PAYLOAD_ROWS   = 256;

  // Payload buffer margins, from the RTL timing from a pick to its words
  // (specification, section 7.1.5). A pick sees the queue count of the
  // cycle before and its last word arrives eight cycles after it, so nine
  // words can arrive after the count seen. It sees the client's held
  // words two cycles old, so ten of the client's words can arrive after
  // them, and two more are spare.
  localparam int QUEUE_MARGIN   = 9;
  localparam int ROOM_MARGIN    = 12;

  // --------------------------------------------------------------------------
  // Sizes by client count
  // --------------------------------------------------------------------------

  // The accumulator and write queue depths come from the depth search of
  // the specification, section 7.1, at each client count: the smallest
  // write queue with which no case loses a block or fills an accumulator.
  // The package cannot see the parameter, so each module that holds one of
  // these takes it from NUM_CLIENTS through these functions, and the last
  // entry is that of eight clients. The accumulator depth is a power of
  // two, because its write pointer wraps at its width, and at least
  // INSERT_LIMIT + 4, so that a pop of three leaves room for four blocks.
  function automatic int acc_depth_of(input int clients);
    case (clients)
      4:       return 32;
      5:       return 32;
      6:       return 32;
      7:       return 32;
      default: return 32;
    endcase
  endfunction

  function automatic int queue_depth_of(input int clients);
    case (clients)
      4:       return 16;
      5:       return 18;
      6:       return 20;
      7:       return 22;
      default: return 23;
    endcase
  endfunction

  // Accumulator level and room, 0 to the depth
  function automatic int acc_level_bits_of(input int clients);
    return $clog2(acc_depth_of(clients) + 1);
  endfunction

  // Write queue count, 0 to the depth
  function automatic int queue_count_bits_of(input int clients);
    return $clog2(queue_depth_of(clients) + 1);
  endfunction

  // Payload memory rows of each bank and words of each client
  function automatic int client_rows_of(input int clients);
    return PAYLOAD_ROWS / clients;
  endfunction

  function automatic int client_words_of(input int clients);
    return 2 * client_rows_of(clients);
  endfunction

  // Fill thresholds at reset: 16 words, and the client's words less 24
  localparam int THRESH_LOW_RESET = 16;
  localparam int THRESH_HIGH_GAP  = 24;

  function automatic int thresh_high_reset_of(input int clients);
    return client_words_of(clients) - THRESH_HIGH_GAP;
  endfunction

  // Deepest accumulator of any client count, for bounds outside the RTL
  function automatic int deepest_acc();
    int depth;
    depth = 0;
    for (int clients = MIN_CLIENTS; clients <= MAX_CLIENTS; clients++) begin
      if (acc_depth_of(clients) > depth) depth = acc_depth_of(clients);
    end
    return depth;
  endfunction

  localparam int ACC_DEPTH      = deepest_acc();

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
