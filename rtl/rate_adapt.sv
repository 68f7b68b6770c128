// ----------------------------------------------------------------------------
// rate_adapt.sv : fullest-first picker with idle insertion
// ----------------------------------------------------------------------------

module rate_adapt
  import kavehlo_sar_pkg::*;
#(parameter  int NUM_CLIENTS = 6,
  localparam int LEVEL_BITS  = acc_level_bits_of(NUM_CLIENTS)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [NUM_CLIENTS-1:0][LEVEL_BITS-1:0] acc_level,
  input  logic [NUM_CLIENTS-1:0][3:0][65:0] acc_head,
  input  logic [NUM_CLIENTS-1:0][3:0]       acc_head_insert,
  input  logic [NUM_CLIENTS-1:0]            fill_low,
  input  logic [NUM_CLIENTS-1:0]            fill_high,
  input  logic [NUM_CLIENTS-1:0]            room,
  input  logic                              queue_ready,
  output logic [NUM_CLIENTS-1:0]            acc_pop,
  output logic [NUM_CLIENTS-1:0]            acc_pop_three,
  output logic [NUM_CLIENTS-1:0]            acc_delete,
  output logic [NUM_CLIENTS-1:0]            inserted,
  output logic                              pick_valid,
  output logic [2:0]                        pick_client,
  output logic [3:0][65:0]                  pick_block
);

  // --------------------------------------------------------------------------
  // Fill flags
  // --------------------------------------------------------------------------

  // Insertion is held off while a client's accumulator fills. Every pick
  // that inserts takes only three blocks, so a start from empty memories
  // with mostly idle traffic would otherwise need a pick in every cycle.
  logic [NUM_CLIENTS-1:0] insert_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_enable <= '0;
      acc_delete    <= '0;
    end else begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        insert_enable[c] <= fill_low[c] && acc_level[c] < LEVEL_BITS'(INSERT_LIMIT);
      end
      acc_delete <= fill_high;
    end
  end

  // --------------------------------------------------------------------------
  // Insertion point per client
  // --------------------------------------------------------------------------

  // The accumulators decode insert_point as each block is written and keep
  // the flag beside it, so no 66-bit compare stands between the head read
  // and the pick.
  logic [NUM_CLIENTS-1:0][2:0] insert_after;
  logic [NUM_CLIENTS-1:0]      insert_any;

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      insert_after[c][0] = acc_head_insert[c][0];
      insert_after[c][1] = acc_head_insert[c][1] && !insert_after[c][0];
      insert_after[c][2] = acc_head_insert[c][2] && !insert_after[c][0] && !acc_head_insert[c][1];
      insert_any[c]      = insert_enable[c] && insert_after[c] != 3'b000;
    end
  end

  assign acc_pop_three = acc_pop & insert_any;

  // --------------------------------------------------------------------------
  // Pick decision
  // --------------------------------------------------------------------------

  logic [NUM_CLIENTS-1:0]      last_pick;
  logic                        hold_off;
  logic [NUM_CLIENTS-1:0][7:0] residue_bits;

  // Round robin order starts after the last pick
  logic [NUM_CLIENTS-1:0][NUM_CLIENTS-1:0] ahead;

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      for (int j = 0; j < NUM_CLIENTS; j++) begin
        ahead[c][j] = 1'b0;
        for (int w = 0; w < NUM_CLIENTS; w++) begin
          if ((c + 2 * NUM_CLIENTS - w - 1) % NUM_CLIENTS < (j + 2 * NUM_CLIENTS - w - 1) % NUM_CLIENTS) begin
            ahead[c][j] = ahead[c][j] | last_pick[w];
          end
        end
      end
    end
  end

  // The level does not yet show the pop under way in this cycle, which takes
  // four blocks or, with an insertion, three. Both cases are decided from the
  // raw level differences, and the insertion check selects one at the end.
  logic signed [LEVEL_BITS:0] difference [NUM_CLIENTS][NUM_CLIENTS];

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      for (int j = 0; j < NUM_CLIENTS; j++) begin
        difference[c][j] = $signed({1'b0, acc_level[c]}) - $signed({1'b0, acc_level[j]});
      end
    end
  end

  logic [1:0][NUM_CLIENTS-1:0]                  eligible;
  logic [1:0][NUM_CLIENTS-1:0][NUM_CLIENTS-1:0] at_least;
  logic [1:0][NUM_CLIENTS-1:0]                  win_case;
  logic [NUM_CLIENTS-1:0]                       win;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (acc_pop[c]) begin
          eligible[v][c] = acc_level[c] >= (v == 1 ? LEVEL_BITS'(7) : LEVEL_BITS'(8));
        end else begin
          eligible[v][c] = acc_level[c] >= LEVEL_BITS'(4);
        end
        eligible[v][c] = eligible[v][c] && room[c] && queue_ready && !hold_off;
        for (int j = 0; j < NUM_CLIENTS; j++) begin
          if (acc_pop[c]) begin
            at_least[v][c][j] = difference[c][j] >= (v == 1 ? (LEVEL_BITS + 1)'(3) : (LEVEL_BITS + 1)'(4));
          end else if (acc_pop[j]) begin
            at_least[v][c][j] = difference[c][j] >= (v == 1 ? (LEVEL_BITS + 1)'(-3) : (LEVEL_BITS + 1)'(-4));
          end else begin
            at_least[v][c][j] = difference[c][j] >= (LEVEL_BITS + 1)'(0);
          end
        end
      end
    end
  end

  // Fullest eligible client, the first in round robin order among equals
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        win_case[v][c] = eligible[v][c];
        for (int j = 0; j < NUM_CLIENTS; j++) begin
          if (j != c && eligible[v][j] && at_least[v][j][c] && (ahead[j][c] || !at_least[v][c][j])) begin
            win_case[v][c] = 1'b0;
          end
        end
      end
    end
  end

  assign win = acc_pop_three != '0 ? win_case[1] : win_case[0];

  logic [NUM_CLIENTS-1:0] full_word;

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      full_word[c] = residue_bits[c] == 8'd255;
    end
  end

  // A pick that fills a second word leaves the next cycle to the gearbox
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_pop      <= '0;
      last_pick    <= NUM_CLIENTS'(1) << (NUM_CLIENTS - 1);
      hold_off     <= 1'b0;
      residue_bits <= '0;
    end else begin
      acc_pop  <= win;
      hold_off <= (win & full_word) != '0;
      if (win != '0) begin
        last_pick <= win;
      end
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (win[c]) begin
          residue_bits[c] <= residue_bits[c] + 8'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block select
  // --------------------------------------------------------------------------

  // Wide selects come from register copies of about 33 loads each. The
  // copies carry keep so that synthesis does not merge them back into one flop.
  localparam int SELECT_COPIES = 8;

  logic [NUM_CLIENTS-1:0][SELECT_COPIES-1:0] select_copy;

  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_select
    for (genvar k = 0; k < SELECT_COPIES; k++) begin : g_copy
      logic copy;
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          copy <= 1'b0;
        end else begin
          copy <= win[c];
        end
      end
      assign select_copy[c][k] = copy;
    end
  end

  logic [NUM_CLIENTS-1:0][263:0] head_client;
  logic [NUM_CLIENTS-1:0][263:0] head_select;
  logic [263:0]                  head;

  assign head_client = acc_head;

  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_head
    for (genvar k = 0; k < SELECT_COPIES; k++) begin : g_group
      assign head_select[c][33 * k +: 33] = {33{select_copy[c][k]}} & head_client[c][33 * k +: 33];
    end
  end

  always_comb begin
    head = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      head = head | head_select[c];
    end
  end

  logic [2:0] after;
  logic [2:0] client;

  always_comb begin
    after  = '0;
    client = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      after = after | ({3{acc_pop_three[c]}} & insert_after[c]);
      if (acc_pop[c]) begin
        client = client | 3'(c);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Idle insertion
  // --------------------------------------------------------------------------

  logic                   picked_valid;
  logic [2:0]             picked_client;
  logic [NUM_CLIENTS-1:0] picked_three;
  logic [3:0][65:0]       picked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid  <= 1'b0;
      picked_client <= '0;
      picked_three  <= '0;
    end else begin
      picked_valid  <= acc_pop != '0;
      picked_client <= client;
      picked_three  <= acc_pop_three;
    end
  end

  always_ff @(posedge clk) begin
    picked <= head;
  end

  // Blocks 2 and 3 take the head block below, the idle block or their own
  localparam int BLOCK_COPIES = 2;

  logic [3:1][BLOCK_COPIES-1:0] take_idle;
  logic [3:2][BLOCK_COPIES-1:0] take_lower;
  logic [3:2]                   lower_next;

  assign lower_next[2] = after[0];
  assign lower_next[3] = after[0] || after[1];

  for (genvar i = 1; i < 4; i++) begin : g_idle_block
    for (genvar k = 0; k < BLOCK_COPIES; k++) begin : g_copy
      logic copy;
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          copy <= 1'b0;
        end else begin
          copy <= after[i - 1];
        end
      end
      assign take_idle[i][k] = copy;
    end
  end

  for (genvar i = 2; i < 4; i++) begin : g_lower_block
    for (genvar k = 0; k < BLOCK_COPIES; k++) begin : g_copy
      logic copy;
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          copy <= 1'b0;
        end else begin
          copy <= lower_next[i];
        end
      end
      assign take_lower[i][k] = copy;
    end
  end

  logic [3:0][65:0] block;

  assign block[0] = picked[0];

  for (genvar k = 0; k < BLOCK_COPIES; k++) begin : g_block
    assign block[1][33 * k +: 33] = take_idle[1][k] ? IDLE_BLOCK[33 * k +: 33] : picked[1][33 * k +: 33];
    for (genvar i = 2; i < 4; i++) begin : g_lower
      assign block[i][33 * k +: 33] = take_lower[i][k] ? picked[i - 1][33 * k +: 33]
                                    : take_idle[i][k]  ? IDLE_BLOCK[33 * k +: 33]
                                    : picked[i][33 * k +: 33];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      pick_client <= '0;
      inserted    <= '0;
    end else begin
      pick_valid  <= picked_valid;
      pick_client <= picked_client;
      inserted    <= picked_three;
    end
  end

  always_ff @(posedge clk) begin
    pick_block <= block;
  end

endmodule
