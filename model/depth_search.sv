// ----------------------------------------------------------------------------
// depth_search.sv : accumulator and write queue depth search
// Run: verilator --binary --top-module depth_search -Mdir build/depth/obj rtl/kavehlo_sar_pkg.sv model/depth_search.sv && build/depth/obj/Vdepth_search +clients=4
// ----------------------------------------------------------------------------

module depth_search;

  import kavehlo_sar_pkg::*;

  // Model limits, MAX_CLIENTS from the package
  localparam int ACC_RING        = 256;
  localparam int MAX_QUEUE       = 128;
  localparam int HISTORY         = 16;
  localparam int TOP_CALENDARS   = 8;

  // Accumulator pop one cycle after the pick
  localparam int RELEASE_DELAY   = 1;

  // Run lengths
  localparam int SETTLE_CYCLES   = 2000;

  // Fill thresholds at reset, from the package
  localparam int THRESH_LOW      = THRESH_LOW_RESET;

  // Lane column timing
  localparam int LANE_LAG        = 2;
  localparam int LANE_PERCENT    = 60;

  // Framer slack in words a client
  localparam int SLACKS [3]      = '{2, 6, 12};

  // Calendars of the testbench's bank-run and write queue runs, and the
  // calendar on which gathered reads first lost blocks
  localparam string BANK_RUN_CALENDAR    = "0203201023123021020023203002032300220222";
  localparam string WRITE_QUEUE_CALENDAR = "1233013330303032332303331313033333323333";
  localparam string GATHER_LOSS_CALENDAR = "1002222022322222112232222202220032122223";

  // Calendars of the loss reported at eight clients with a queue of 16
  // words: client 1 or client 7 on 33 slots, six one-slot clients beside it
  localparam string EIGHT_CLIENT_CALENDAR_1 = "1102411111111111111153111171116111111111";
  localparam string EIGHT_CLIENT_CALENDAR_7 = "7772777777777177077767777777747377777775";

  // Request rule of the framer port, in words
  localparam int REQUEST_LIMIT   = 4;

  // Case options
  localparam int LANES_FIXED      = 0;
  localparam int LANES_RANDOM     = 1;
  localparam int FRAMER_SMOOTH    = 0;
  localparam int FRAMER_RANDOM    = 1;
  localparam int FRAMER_LOCKSTEP  = 2;
  localparam int FRAMER_BURST     = 3;
  localparam int FRAMER_BANK_RUNS = 4;
  localparam int FRAMER_GATHERED  = 5;
  localparam int RESIDUE_RANDOM   = 0;
  localparam int RESIDUE_ALIGNED  = 1;
  localparam int RESIDUE_CONVERGE = 2;
  localparam int WRITE_IN_ORDER   = 0;
  localparam int WRITE_PER_BANK   = 1;
  localparam int WRITE_ANY_ORDER  = 2;
  localparam int WRITE_ONE_PAIR   = 3;
  localparam int WRITE_BANK_HEADS = 4;
  localparam int WRITE_HEAD_PAIRS = 5;
  localparam int TIMING_EARLY     = 0;
  localparam int TIMING_RTL       = 1;

  // --------------------------------------------------------------------------
  // Case settings and results
  // --------------------------------------------------------------------------

  int          clients;
  int          calendar [SLOTS];
  int          lane_pattern;
  int          framer_policy;
  int          framer_slack;
  int          framer_gather;
  int          framer_limit;
  int          residue_mode;
  int          idle_percent;
  int          offset_ppm;
  int          start_fill;
  int          stopped_client;
  bit          from_empty;
  int          acc_depth;
  int          queue_depth;
  int          queue_margin;
  int          room_margin;
  int          trace_case;
  int          measure_cycles;
  int          write_rule;
  int          write_limit;
  int          timing;
  int          level_lag;
  int          word_delay;
  int          queue_lag;
  int          room_lag;
  int          insert_lag;
  int          delete_lag;
  int          commit_lag;
  int          insert_limit;
  bit          demand_rule;
  int unsigned case_seed;
  string       case_label;

  int          result_acc;
  int          result_acc_client;
  int          result_queue;
  int          result_stall;
  int          result_lost;
  int          result_lost_idle;
  int          result_lost_data;
  int          result_lost_low;
  int          result_lost_normal;
  int          result_lost_high;
  int          result_lost_first;
  int          result_lost_last;
  int          result_lost_stopped;
  int          result_wraps;
  int          result_inserted;
  int          result_deleted;
  int          result_underflow;
  int          result_fill_min;
  int          result_fill_max;
  int          result_held_over;
  real         result_band;
  bit          result_outside;
  int          result_errors;

  int          case_number;
  int          total_errors;
  int          worst_acc;
  int          worst_queue;
  int          worst_stall;
  string       worst_acc_text;
  int          worst_queue_acc;
  string       worst_queue_text;
  string       worst_stall_text;

  // Losses by family, stopped clients left out
  int          family_cases [string];
  int          family_loss_cases [string];
  int          family_lost_idle [string];
  int          family_lost_data [string];
  int          family_deleted [string];
  int          family_acc [string];
  int          family_queue [string];
  real         family_band [string];

  int          top_calendar [2][TOP_CALENDARS][SLOTS];
  int          top_score [2][TOP_CALENDARS];
  int          top_count [2];

  // --------------------------------------------------------------------------
  // Simulation state
  // --------------------------------------------------------------------------

  bit          acc_content [MAX_CLIENTS][ACC_RING];
  int          acc_write [MAX_CLIENTS];
  int          acc_release [MAX_CLIENTS];
  int          acc_logical [MAX_CLIENTS];
  int          level_history [MAX_CLIENTS][HISTORY];
  int          committed_history [MAX_CLIENTS][HISTORY];
  int          run_end_history [MAX_CLIENTS][HISTORY];
  int          memory_history [MAX_CLIENTS][HISTORY];
  int          queue_history [HISTORY];
  int          pick_client [HISTORY];
  int          pick_taken [HISTORY];
  int          word_client [HISTORY];
  int          residue [MAX_CLIENTS];
  int          queue_client [MAX_QUEUE];
  int          queue_bank [MAX_QUEUE];
  int          queue_word [MAX_QUEUE];
  int          queue_count;
  int          write_pointer [MAX_CLIENTS];
  int          read_pointer [MAX_CLIENTS];
  int          committed [MAX_CLIENTS];
  int          queued [MAX_CLIENTS];
  real         credit [MAX_CLIENTS];
  real         read_rate [MAX_CLIENTS];
  real         block_rate [MAX_CLIENTS];
  int          position_blocks [POSITIONS][MAX_CLIENTS];
  int          client_slots [MAX_CLIENTS];
  int          burst_order [MAX_CLIENTS];
  bit          burst_active;
  int          burst_index;
  int          burst_length;
  int          burst_wait;
  int          run_bank;
  bit          draining;
  real         balance [MAX_CLIENTS];
  real         balance_low [MAX_CLIENTS];
  real         balance_high [MAX_CLIENTS];
  int          framer_issued [MAX_CLIENTS];
  int          underflow_client [HISTORY];
  int unsigned random_state;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % $unsigned(limit));
  endfunction

  // --------------------------------------------------------------------------
  // Case text
  // --------------------------------------------------------------------------

  function automatic string calendar_text();
    string text;
    text = "";
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (calendar[slot] < 0) text = {text, "-"};
      else text = {text, $sformatf("%0d", calendar[slot])};
    end
    return text;
  endfunction

  function automatic string setting_text();
    string lanes;
    string framer;
    string phases;
    string pipeline;
    lanes = (lane_pattern == LANES_FIXED) ? "fixed" : "random";
    pipeline = "rtl";
    if (timing == TIMING_EARLY) pipeline = "early";
    case (framer_policy)
      FRAMER_SMOOTH:   framer = "smooth";
      FRAMER_RANDOM:   framer = "random";
      FRAMER_LOCKSTEP: framer = "lockstep";
      FRAMER_BURST:    framer = "burst";
      FRAMER_GATHERED: framer = "gathered";
      default:         framer = "bank_runs";
    endcase
    case (residue_mode)
      RESIDUE_RANDOM:  phases = "random";
      RESIDUE_ALIGNED: phases = "aligned";
      default:         phases = "converge";
    endcase
    return $sformatf("clients %0d calendar %s lanes %s framer %s slack %0d gather %0d limit %0d residue %s idle %0d offset %0d start %0d stopped %0d write_rule %0d timing %s acc_depth %0d queue_depth %0d insert_limit %0d seed %0d",
                     clients, calendar_text(), lanes, framer, framer_slack, framer_gather, framer_limit, phases,
                     idle_percent, offset_ppm, from_empty ? 0 : start_fill, stopped_client,
                     write_rule, pipeline, acc_depth, queue_depth, insert_limit, case_seed);
  endfunction

  // --------------------------------------------------------------------------
  // Framer request choice
  // --------------------------------------------------------------------------

  function automatic int largest_credit(int bank, real minimum);
    int  choice;
    real best;
    choice = -1;
    best = minimum;
    for (int client = 0; client < clients; client++) begin
      if (client == stopped_client || read_rate[client] == 0.0) continue;
      if (committed[client] == 0 && credit[client] < real'(framer_slack)) continue;
      if (bank >= 0 && read_pointer[client] % 2 != bank) continue;
      if (credit[client] >= best) begin
        if (choice < 0 || credit[client] > credit[choice]) choice = client;
      end
    end
    return choice;
  endfunction

  function automatic int in_flight(int cycle);
    int count;
    count = 0;
    for (int ahead = 1; ahead <= word_delay + 1; ahead++) begin
      if (word_client[(cycle + ahead) % HISTORY] >= 0) count++;
    end
    return count;
  endfunction

  // The framer takes the bank of each client's next word from its own read
  // count, which an underflow response winds back. Ties go to the higher
  // client number, as in the testbench.
  function automatic int bank_run_choice();
    int  choice;
    real best;
    choice = -1;
    best = 1.0;
    for (int client = 0; client < clients; client++) begin
      if (credit[client] >= best && framer_issued[client] % 2 == run_bank) begin
        best = credit[client];
        choice = client;
      end
    end
    if (choice < 0) begin
      run_bank = 1 - run_bank;
      best = real'(framer_slack);
      for (int client = 0; client < clients; client++) begin
        if (credit[client] >= best) begin
          best = credit[client];
          choice = client;
        end
      end
    end
    if (choice >= 0) framer_issued[choice]++;
    return choice;
  endfunction

  // Client with the most credit whose next word lies in the run's bank
  function automatic int run_bank_client();
    int  choice;
    real best;
    choice = -1;
    best = 1.0;
    for (int client = 0; client < clients; client++) begin
      if (credit[client] >= best && framer_issued[client] % 2 == run_bank) begin
        best = credit[client];
        choice = client;
      end
    end
    return choice;
  endfunction

  // Gathered bank runs, as in the testbench: no run starts until every
  // client read holds the gather level of credit, and the runs then follow
  // back to back until no client has a word of credit
  function automatic int gathered_choice();
    int  choice;
    real best;
    bit  gathered;
    if (!draining) begin
      gathered = 1;
      for (int client = 0; client < clients; client++) begin
        if (read_rate[client] > 0.0 && credit[client] < real'(framer_gather)) gathered = 0;
      end
      draining = gathered;
    end
    choice = -1;
    if (draining) begin
      choice = run_bank_client();
      if (choice < 0) begin
        run_bank = 1 - run_bank;
        choice = run_bank_client();
        draining = (choice >= 0);
      end
    end
    if (choice < 0) begin
      best = real'(framer_slack);
      for (int client = 0; client < clients; client++) begin
        if (credit[client] >= best) begin
          best = credit[client];
          choice = client;
        end
      end
    end
    if (choice >= 0) framer_issued[choice]++;
    return choice;
  endfunction

  // Under the request rule a client is read before its credit passes the
  // limit. Reading the earliest deadline within one lap of the clients keeps
  // every client inside, because the clients' rates add up to less than one
  // word a cycle.
  //
  // That holds at four clients, but not when several one-slot clients reach
  // the limit together beside a large client: at eight clients seven
  // one-slot clients due within one lap and the large client's reads in
  // that lap need more reads than the lap has cycles. A read is therefore
  // also due, the earliest deadline first, whenever the reads that keep
  // every client at or below the limit over the next span cycles fill
  // those cycles, for any span up to DEMAND_SPAN.
  localparam int DEMAND_SPAN = 64;

  // A client needs ceil(credit + rate x (span - 1) - limit) reads, which is
  // less than its credit over the limit, plus its rate x (span - 1), plus
  // one. The reads needed can therefore fill the span only while it is
  // shorter than (excess + count - rates) / (1 - rates), and only clients
  // that pass the limit within that bound are counted.
  function automatic bit reads_due();
    int  active [MAX_CLIENTS];
    int  active_count;
    int  last_span;
    real excess;
    real rates;
    real bound;
    excess = 0.0;
    rates = 0.0;
    active_count = 0;
    for (int client = 0; client < clients; client++) begin
      if (client == stopped_client || read_rate[client] == 0.0) continue;
      if (credit[client] > real'(framer_limit)) excess += credit[client] - real'(framer_limit);
      rates += read_rate[client];
      active_count++;
    end
    if (active_count == 0) return 0;
    bound = (rates < 1.0) ? (excess + real'(active_count) - rates) / (1.0 - rates) : real'(DEMAND_SPAN);
    last_span = (bound >= real'(DEMAND_SPAN)) ? DEMAND_SPAN : int'($floor(bound)) + 1;
    active_count = 0;
    for (int client = 0; client < clients; client++) begin
      if (client == stopped_client || read_rate[client] == 0.0) continue;
      if (credit[client] + read_rate[client] * real'(last_span - 1) > real'(framer_limit)) begin
        active[active_count] = client;
        active_count++;
      end
    end
    for (int span = 1; span <= last_span; span++) begin
      int needed;
      needed = 0;
      for (int index = 0; index < active_count; index++) begin
        real over;
        over = credit[active[index]] + read_rate[active[index]] * real'(span - 1) - real'(framer_limit);
        if (over > 0.0) needed += int'($ceil(over));
      end
      if (needed >= span) return 1;
    end
    return 0;
  endfunction

  function automatic int urgent_client();
    int  choice;
    real soonest;
    choice = -1;
    soonest = real'(clients);
    for (int client = 0; client < clients; client++) begin
      real deadline;
      if (client == stopped_client || read_rate[client] == 0.0 || credit[client] < 1.0) continue;
      deadline = (real'(framer_limit) - credit[client]) / read_rate[client];
      if (deadline < soonest) begin
        soonest = deadline;
        choice = client;
      end
    end
    if (choice < 0 && demand_rule && reads_due()) begin
      for (int client = 0; client < clients; client++) begin
        real deadline;
        if (client == stopped_client || read_rate[client] == 0.0 || credit[client] < 1.0) continue;
        deadline = (real'(framer_limit) - credit[client]) / read_rate[client];
        if (choice < 0 || deadline < soonest) begin
          soonest = deadline;
          choice = client;
        end
      end
    end
    return choice;
  endfunction

  function automatic int choose_read(int cycle);
    int  choice;
    int  forced;
    int  candidates [MAX_CLIENTS];
    int  candidate_count;
    int  target;
    bit  all_ready;

    forced = largest_credit(-1, real'(framer_slack));
    choice = -1;

    if (framer_limit > 0) begin
      choice = urgent_client();
      if (choice >= 0) begin
        framer_issued[choice]++;
        return choice;
      end
    end

    case (framer_policy)

      FRAMER_SMOOTH: begin
        choice = largest_credit(-1, 1.0);
      end

      FRAMER_RANDOM: begin
        choice = forced;
        if (choice < 0 && random_below(2) == 0) begin
          candidate_count = 0;
          for (int client = 0; client < clients; client++) begin
            if (client == stopped_client || committed[client] == 0) continue;
            if (credit[client] >= 1.0) begin
              candidates[candidate_count] = client;
              candidate_count++;
            end
          end
          if (candidate_count > 0) choice = candidates[random_below(candidate_count)];
        end
      end

      // Block the bank of the oldest queued word, its own client first
      FRAMER_LOCKSTEP: begin
        if (queue_count > 0) begin
          target = queue_bank[0];
          if (queue_client[0] != stopped_client
              && credit[queue_client[0]] >= 1.0
              && committed[queue_client[0]] > 0
              && read_pointer[queue_client[0]] % 2 == target) begin
            choice = queue_client[0];
          end
          else begin
            choice = largest_credit(target, 1.0);
          end
        end
        if (choice < 0) choice = forced;
      end

      // Every client on the run's bank, then the other bank
      FRAMER_BANK_RUNS: begin
        choice = bank_run_choice();
      end

      FRAMER_GATHERED: begin
        choice = gathered_choice();
      end

      // Gather every client on an even word, then read them all back to back
      default: begin
        if (burst_active) begin
          choice = burst_order[burst_index];
          burst_index++;
          if (burst_index == burst_length) burst_active = 0;
        end
        else begin
          all_ready = 1;
          burst_length = 0;
          for (int client = 0; client < clients; client++) begin
            if (client == stopped_client || read_rate[client] == 0.0) continue;
            if (credit[client] < 1.0 || committed[client] == 0 || read_pointer[client] % 2 != 0) all_ready = 0;
            burst_order[burst_length] = client;
            burst_length++;
          end
          if (all_ready && burst_length > 0) begin
            // Start with four words in flight, or after 32 cycles of waiting for them
            if (in_flight(cycle) >= 4 || burst_wait >= 32) begin
              for (int index = burst_length - 1; index > 0; index--) begin
                int swap = random_below(index + 1);
                int held = burst_order[index];
                burst_order[index] = burst_order[swap];
                burst_order[swap] = held;
              end
              choice = burst_order[0];
              burst_index = 1;
              burst_active = (burst_length > 1);
              burst_wait = 0;
            end
            else begin
              burst_wait++;
            end
          end
          if (choice < 0) choice = forced;
          if (choice < 0) choice = largest_credit(1, 1.0);
        end
      end

    endcase

    return choice;
  endfunction

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  task automatic run_case();
    int  rows;
    int  words;
    int  thresh_high;
    int  measure_start;
    int  total_cycles;
    int  column;
    int  delivered;
    bit  wrap_empty;
    int  round_robin;
    int  picks;
    int  wraps_total;
    int  enqueued;
    int  written;
    int  reads;
    string line;

    rows = PAYLOAD_ROWS / clients;
    words = 2 * rows;
    thresh_high = words - THRESH_HIGH_GAP;
    // Spread neighbouring seeds across the xorshift state, which must not be zero
    random_state = case_seed * 2654435761 + 1;
    if (random_state == 0) random_state = 1;

    // Calendar to blocks a column
    for (int client = 0; client < MAX_CLIENTS; client++) begin
      client_slots[client] = 0;
      for (int position = 0; position < POSITIONS; position++) position_blocks[position][client] = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (calendar[slot] >= 0 && calendar[slot] < clients) begin
        position_blocks[slot / LANES][calendar[slot]]++;
        client_slots[calendar[slot]]++;
      end
    end

    // Rates a core cycle, overhead column removed
    for (int client = 0; client < MAX_CLIENTS; client++) begin
      block_rate[client] = 0.75 * real'(client_slots[client]) / 10.0
                           * real'(OH_PERIOD - 1) / real'(OH_PERIOD);
      read_rate[client] = block_rate[client] / 4.0 * 257.0 / 256.0
                          * (1.0 + real'(offset_ppm) * 1.0e-6);
      if (client == stopped_client || client >= clients) read_rate[client] = 0.0;
    end

    // Initial state
    for (int client = 0; client < MAX_CLIENTS; client++) begin
      acc_write[client] = 0;
      acc_release[client] = 0;
      acc_logical[client] = 0;
      residue[client] = (residue_mode == RESIDUE_RANDOM) ? random_below(256) : 0;
      committed[client] = from_empty ? 0 : start_fill;
      write_pointer[client] = committed[client];
      read_pointer[client] = 0;
      framer_issued[client] = 0;
      balance[client] = 0.0;
      balance_low[client] = 0.0;
      balance_high[client] = 0.0;
      queued[client] = 0;
      credit[client] = 0.0;
      for (int slot = 0; slot < HISTORY; slot++) begin
        level_history[client][slot] = 0;
        committed_history[client][slot] = committed[client];
        run_end_history[client][slot] = committed[client];
        memory_history[client][slot] = committed[client];
      end
    end
    for (int slot = 0; slot < HISTORY; slot++) begin
      queue_history[slot] = 0;
      pick_client[slot] = -1;
      pick_taken[slot] = 0;
      word_client[slot] = -1;
      underflow_client[slot] = -1;
    end
    queue_count = 0;
    run_bank = 0;
    draining = 0;
    burst_active = 0;
    burst_wait = 0;
    column = random_below(OH_PERIOD);
    delivered = 0;
    wrap_empty = 0;
    round_robin = clients - 1;
    picks = 0;
    wraps_total = 0;
    enqueued = 0;
    written = 0;
    reads = 0;

    result_acc = 0;
    result_acc_client = 0;
    result_queue = 0;
    result_stall = 0;
    result_lost = 0;
    result_lost_idle = 0;
    result_lost_data = 0;
    result_lost_low = 0;
    result_lost_normal = 0;
    result_lost_high = 0;
    result_lost_first = -1;
    result_lost_last = -1;
    result_lost_stopped = 0;
    result_wraps = 0;
    result_inserted = 0;
    result_deleted = 0;
    result_underflow = 0;
    result_fill_min = words;
    result_fill_max = 0;
    result_held_over = -words;
    result_band = 0.0;
    result_outside = 0;
    result_errors = 0;

    measure_start = from_empty ? 0 : SETTLE_CYCLES;
    total_cycles = measure_start + measure_cycles;

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      bit measuring;
      int now_slot;
      int queue_slot;
      int room_slot;
      int insert_slot;
      int delete_slot;
      int level_slot;
      int insert_level_slot;
      int release_slot;
      bit deliver;
      int available;
      int pick;
      int best_level;
      bit blocked;
      bit queue_ready;
      int read_client;
      int read_bank;
      int fullest;
      int writes;
      int scan;
      bit bank_busy [2];
      int single_client;
      int run_end [MAX_CLIENTS];
      bit [MAX_CLIENTS-1:0] seen;

      measuring = (cycle >= measure_start);
      now_slot = cycle % HISTORY;
      queue_slot = (cycle + HISTORY - queue_lag) % HISTORY;
      room_slot = (cycle + HISTORY - room_lag) % HISTORY;
      insert_slot = (cycle + HISTORY - insert_lag) % HISTORY;
      delete_slot = (cycle + HISTORY - delete_lag) % HISTORY;
      level_slot = (cycle + HISTORY - level_lag) % HISTORY;
      insert_level_slot = (cycle + HISTORY - level_lag - 1) % HISTORY;
      release_slot = (cycle + HISTORY - RELEASE_DELAY) % HISTORY;

      // Residue phases
      if (cycle == measure_start && residue_mode != RESIDUE_RANDOM) begin
        for (int client = 0; client < clients; client++) begin
          if (residue_mode == RESIDUE_ALIGNED) begin
            residue[client] = 255;
          end
          else begin
            int ahead = int'(block_rate[client] / 4.0 * 200.0);
            if (ahead < 1) ahead = 1;
            if (ahead > 256) ahead = 256;
            residue[client] = 256 - ahead;
          end
        end
      end

      // Framer credit
      for (int client = 0; client < clients; client++) credit[client] += read_rate[client];

      // Release of the pick made a cycle ago
      if (pick_client[release_slot] >= 0) begin
        acc_release[pick_client[release_slot]] += pick_taken[release_slot];
      end

      // Lane column, never ahead of the fixed pattern
      available = (3 * (cycle + 1) + 3) / 4;
      if (lane_pattern == LANES_FIXED) begin
        deliver = (cycle % 4 != 3);
      end
      else begin
        deliver = (delivered < available)
                  && (delivered < available - LANE_LAG || random_below(100) < LANE_PERCENT);
      end

      // Accumulator writes and idle deletion
      if (deliver) begin
        delivered++;
        if (column > 0) begin
          int position = (column - 1) % POSITIONS;
          for (int client = 0; client < clients; client++) begin
            bit deleted_one = 0;
            for (int block = 0; block < position_blocks[position][client]; block++) begin
              bit idle = (random_below(100) < idle_percent);
              if (idle && !deleted_one && committed_history[client][delete_slot] > thresh_high) begin
                deleted_one = 1;
                if (measuring) result_deleted++;
                continue;
              end
              // An entry released at this edge can take a new block
              if (acc_write[client] - acc_release[client] + 1 > acc_depth) begin
                if (measuring && client == stopped_client) begin
                  result_lost_stopped++;
                end
                else if (measuring) begin
                  int fill_seen = committed_history[client][delete_slot];
                  result_lost++;
                  if (idle) result_lost_idle++;
                  else result_lost_data++;
                  if (fill_seen < THRESH_LOW) result_lost_low++;
                  else if (fill_seen > thresh_high) result_lost_high++;
                  else result_lost_normal++;
                  if (result_lost_first < 0) result_lost_first = cycle;
                  result_lost_last = cycle;
                end
                continue;
              end
              acc_content[client][acc_write[client] % ACC_RING] = idle;
              acc_write[client]++;
            end
          end
        end
        column = (column + 1) % OH_PERIOD;
      end

      // Accumulator occupancy
      fullest = 0;
      for (int client = 0; client < clients; client++) begin
        int occupancy = acc_write[client] - acc_release[client];
        if (occupancy > fullest) fullest = occupancy;
        if (measuring && client != stopped_client && occupancy > result_acc) begin
          result_acc = occupancy;
          result_acc_client = client;
        end
      end

      // Picker
      pick = -1;
      pick_client[now_slot] = -1;
      if (wrap_empty) begin
        wrap_empty = 0;
        if (measuring) result_wraps++;
      end
      else begin
        queue_ready = (queue_history[queue_slot] + queue_margin <= queue_depth);
        best_level = -1;
        blocked = 0;
        for (int step = 1; step <= clients; step++) begin
          int client = (round_robin + step) % clients;
          int view = level_history[client][level_slot];

          // Own picks not yet released are taken off the level seen
          for (int back = 1; back < level_lag + RELEASE_DELAY; back++) begin
            int slot = (cycle + HISTORY - back) % HISTORY;
            if (pick_client[slot] == client) view -= pick_taken[slot];
          end
          if (view >= 4) begin
            if (!queue_ready || memory_history[client][room_slot] + room_margin > words) begin
              blocked = 1;
            end
            else if (view > best_level) begin
              best_level = view;
              pick = client;
            end
          end
        end
        if (pick < 0 && blocked && measuring) result_stall++;
      end

      // Pick with idle insertion
      if (pick >= 0) begin
        int taken = 4;
        if (committed_history[pick][insert_slot] < THRESH_LOW
            && level_history[pick][insert_level_slot] < insert_limit) begin
          for (int index = 0; index < 3; index++) begin
            if (acc_content[pick][(acc_logical[pick] + index) % ACC_RING]) taken = 3;
          end
          if (taken == 3 && measuring) result_inserted++;
        end
        acc_logical[pick] += taken;
        if (acc_logical[pick] > acc_write[pick]) begin
          $display("ERROR case %0d cycle %0d: client %0d picked beyond its blocks", case_number, cycle, pick);
          result_errors++;
        end
        pick_client[now_slot] = pick;
        pick_taken[now_slot] = taken;
        round_robin = pick;
        picks++;

        // Residue and gearbox words
        residue[pick]++;
        if (word_client[(cycle + word_delay) % HISTORY] >= 0) begin
          $display("ERROR case %0d cycle %0d: two gearbox words in one cycle", case_number, cycle);
          result_errors++;
        end
        word_client[(cycle + word_delay) % HISTORY] = pick;
        if (residue[pick] == 256) begin
          residue[pick] = 0;
          word_client[(cycle + word_delay + 1) % HISTORY] = pick;
          wraps_total++;
          wrap_empty = 1;
        end
      end

      // Underflow responses, four cycles after their requests
      if (underflow_client[now_slot] >= 0) begin
        framer_issued[underflow_client[now_slot]]--;
        underflow_client[now_slot] = -1;
      end

      // Framer read takes its bank
      read_client = choose_read(cycle);
      read_bank = -1;
      if (read_client >= 0) begin
        credit[read_client] -= 1.0;
        if (committed[read_client] > 0) begin
          read_bank = read_pointer[read_client] % 2;
          read_pointer[read_client]++;
          reads++;
        end
        else begin
          if (measuring) result_underflow++;
          if (framer_policy >= FRAMER_BANK_RUNS) underflow_client[(cycle + 4) % HISTORY] = read_client;
        end
      end

      // Words read against the client's rate, over every window since the
      // measurement started or since the client's last underflow
      for (int client = 0; client < clients; client++) begin
        balance[client] += read_rate[client];
        if (client == read_client && read_bank >= 0) balance[client] -= 1.0;
        if (client == read_client && read_bank < 0 || cycle == measure_start) begin
          balance_low[client] = balance[client];
          balance_high[client] = balance[client];
        end
        if (balance[client] < balance_low[client]) balance_low[client] = balance[client];
        if (balance[client] > balance_high[client]) balance_high[client] = balance[client];
        if (measuring && client != stopped_client && balance_high[client] - balance_low[client] > result_band) begin
          result_band = balance_high[client] - balance_low[client];
        end
      end
      if (measuring && framer_limit > 0 && result_band > real'(framer_limit) && !result_outside) begin
        $display("ERROR case %0d cycle %0d: framer outside the request rule", case_number, cycle);
        result_errors++;
        result_outside = 1;
      end

      // Payload writes, oldest first
      bank_busy[0] = (read_bank == 0);
      bank_busy[1] = (read_bank == 1);
      seen = '0;
      writes = 0;
      scan = 0;
      if (write_rule >= WRITE_ONE_PAIR) begin
        bit head [MAX_QUEUE];
        bit chosen [MAX_QUEUE];
        int kept;

        // Client heads, and whether one client holds every queued word
        single_client = (queue_count > 0) ? queue_client[0] : -1;
        for (int index = 0; index < queue_count; index++) begin
          head[index] = !seen[queue_client[index]];
          seen[queue_client[index]] = 1;
          chosen[index] = 0;
          if (queue_client[index] != single_client) single_client = -1;
        end

        // Oldest head of each free bank, or only the oldest head on a free bank
        for (int bank = 0; bank < 2; bank++) begin
          for (int index = 0; index < queue_count; index++) begin
            if (head[index] && queue_bank[index] == bank) begin
              if (!bank_busy[bank]) chosen[index] = 1;
              break;
            end
          end
        end
        if (write_rule == WRITE_ONE_PAIR) begin
          int oldest;
          oldest = -1;
          for (int index = 0; index < queue_count; index++) begin
            if (chosen[index] && oldest < 0) oldest = index;
            else chosen[index] = 0;
          end
        end

        // A lone client's second word goes to the other bank in a cycle without a read
        if (single_client >= 0 && read_bank < 0 && queue_count >= 2) begin
          chosen[0] = 1;
          chosen[1] = 1;
        end

        // In a cycle without a read, a bank without a client head takes the
        // word right behind the head written on the other bank
        if (write_rule == WRITE_HEAD_PAIRS && read_bank < 0) begin
          for (int bank = 0; bank < 2; bank++) begin
            bit bank_head;
            bank_head = 0;
            for (int index = 0; index < queue_count; index++) begin
              if (head[index] && queue_bank[index] == bank) bank_head = 1;
            end
            for (int index = 0; index < queue_count && !bank_head; index++) begin
              if (chosen[index] && head[index] && queue_bank[index] != bank) begin
                for (int later = index + 1; later < queue_count; later++) begin
                  if (queue_client[later] == queue_client[index]) begin
                    chosen[later] = 1;
                    break;
                  end
                end
                break;
              end
            end
          end
        end

        kept = 0;
        for (int index = 0; index < queue_count; index++) begin
          if (chosen[index]) begin
            if (bank_busy[queue_bank[index]]) begin
              $display("ERROR case %0d cycle %0d: write on a busy bank", case_number, cycle);
              result_errors++;
            end
            bank_busy[queue_bank[index]] = 1;
            writes++;
            written++;
            queued[queue_client[index]]--;
          end
          else begin
            queue_client[kept] = queue_client[index];
            queue_bank[kept] = queue_bank[index];
            queue_word[kept] = queue_word[index];
            kept++;
          end
        end
        queue_count = kept;
      end
      while (write_rule < WRITE_ONE_PAIR && scan < queue_count && writes < write_limit) begin
        int client;
        client = queue_client[scan];
        if (!bank_busy[queue_bank[scan]] && (write_rule == WRITE_ANY_ORDER || !seen[client])) begin
          bank_busy[queue_bank[scan]] = 1;
          writes++;
          written++;
          queued[client]--;
          for (int index = scan; index < queue_count - 1; index++) begin
            queue_client[index] = queue_client[index + 1];
            queue_bank[index] = queue_bank[index + 1];
            queue_word[index] = queue_word[index + 1];
          end
          queue_count--;
        end
        else begin
          seen[client] = 1;
          scan++;
        end
      end

      // Gearbox word enters the queue
      if (word_client[now_slot] >= 0) begin
        int client;
        client = word_client[now_slot];
        word_client[now_slot] = -1;
        if (queue_count >= queue_depth || queue_count >= MAX_QUEUE) begin
          $display("ERROR case %0d cycle %0d: write queue overflow", case_number, cycle);
          result_errors++;
        end
        else begin
          queue_client[queue_count] = client;
          queue_bank[queue_count] = write_pointer[client] % 2;
          queue_word[queue_count] = write_pointer[client];
          queue_count++;
          write_pointer[client]++;
          queued[client]++;
          enqueued++;
        end
      end

      // Committed fill ends at the oldest queued word of the client, and shows a written word commit_lag cycles later
      for (int client = 0; client < clients; client++) run_end[client] = write_pointer[client];
      for (int index = queue_count - 1; index >= 0; index--) run_end[queue_client[index]] = queue_word[index];
      for (int client = 0; client < clients; client++) begin
        run_end_history[client][now_slot] = run_end[client];
        committed[client] = run_end_history[client][(cycle + HISTORY - commit_lag) % HISTORY] - read_pointer[client];
      end

      // Histories and checks
      queue_history[now_slot] = queue_count;
      if (measuring && queue_count > result_queue) result_queue = queue_count;
      for (int client = 0; client < clients; client++) begin
        level_history[client][now_slot] = acc_write[client] - acc_release[client];
        committed_history[client][now_slot] = committed[client];
        memory_history[client][now_slot] = write_pointer[client] - read_pointer[client];
        if (measuring && write_pointer[client] - read_pointer[client] - (words - room_margin) > result_held_over) begin
          result_held_over = write_pointer[client] - read_pointer[client] - (words - room_margin);
        end
        if (write_pointer[client] - read_pointer[client] > words) begin
          $display("ERROR case %0d cycle %0d: payload memory overflow, client %0d", case_number, cycle, client);
          result_errors++;
        end
        if (measuring && client != stopped_client && read_rate[client] > 0.0) begin
          if (committed[client] < result_fill_min) result_fill_min = committed[client];
          if (committed[client] > result_fill_max) result_fill_max = committed[client];
        end
      end

      if (case_number == trace_case) begin
        $display("trace cycle %0d column %0d deliver %0d fullest %0d pick %0d read %0d bank %0d writes %0d queue %0d",
                 cycle, column, deliver, fullest, pick, read_client, read_bank, writes, queue_count);
      end
    end

    // Word conservation
    begin
      int in_pipe;
      int held;
      int queued_total;
      in_pipe = 0;
      held = 0;
      queued_total = 0;
      for (int slot = 0; slot < HISTORY; slot++) if (word_client[slot] >= 0) in_pipe++;
      for (int client = 0; client < clients; client++) begin
        held += write_pointer[client] - read_pointer[client] - queued[client] - (from_empty ? 0 : start_fill);
        queued_total += queued[client];
      end
      if (picks + wraps_total != enqueued + in_pipe || enqueued != written + queue_count
          || written - reads != held || queued_total != queue_count) begin
        $display("ERROR case %0d: word count mismatch", case_number);
        result_errors++;
      end
    end

    total_errors += result_errors;
    line = $sformatf("case %0d %s %s acc %0d client %0d queue %0d stall %0d lost %0d lost_stopped %0d wraps %0d inserted %0d deleted %0d underflow %0d fill %0d..%0d held_over %0d band %0.2f errors %0d",
                     case_number, case_label, setting_text(), result_acc, result_acc_client,
                     result_queue, result_stall, result_lost, result_lost_stopped, result_wraps,
                     result_inserted, result_deleted, result_underflow, result_fill_min,
                     result_fill_max, result_held_over, result_band, result_errors);
    $display("%s", line);

    // Where the lost blocks went
    if (result_lost > 0) begin
      $display("loss case %0d %s idle %0d data %0d fill_low %0d fill_normal %0d fill_high %0d cycles %0d..%0d",
               case_number, case_label, result_lost_idle, result_lost_data, result_lost_low,
               result_lost_normal, result_lost_high, result_lost_first, result_lost_last);
    end
    if (stopped_client < 0) begin
      if (!family_cases.exists(case_label)) begin
        family_cases[case_label] = 0;
        family_loss_cases[case_label] = 0;
        family_lost_idle[case_label] = 0;
        family_lost_data[case_label] = 0;
        family_deleted[case_label] = 0;
        family_acc[case_label] = 0;
        family_queue[case_label] = 0;
        family_band[case_label] = 0.0;
      end
      if (result_acc > family_acc[case_label]) family_acc[case_label] = result_acc;
      if (result_queue > family_queue[case_label]) family_queue[case_label] = result_queue;
      if (result_band > family_band[case_label]) family_band[case_label] = result_band;
      family_cases[case_label]++;
      if (result_lost > 0) family_loss_cases[case_label]++;
      family_lost_idle[case_label] += result_lost_idle;
      family_lost_data[case_label] += result_lost_data;
      family_deleted[case_label] += result_deleted;
    end

    // Worst cases, stopped clients left out
    if (stopped_client < 0) begin
      if (result_acc > worst_acc) begin
        worst_acc = result_acc;
        worst_acc_text = line;
      end
      if (result_queue > worst_queue || (result_queue == worst_queue && result_acc > worst_queue_acc)) begin
        worst_queue = result_queue;
        worst_queue_acc = result_acc;
        worst_queue_text = line;
      end
      if (result_stall > worst_stall) begin
        worst_stall = result_stall;
        worst_stall_text = line;
      end
    end
    case_number++;
  endtask

  // --------------------------------------------------------------------------
  // Calendar builders
  // --------------------------------------------------------------------------

  task automatic clear_calendar();
    for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = -1;
  endtask

  // Small clients 1 and up on one slot each, client 0 on large_slots free slots
  task automatic build_large_small(int positions [MAX_CLIENTS], int large_slots, bit scatter);
    int free_slots [SLOTS];
    int free_count;
    clear_calendar();
    for (int client = 1; client < clients; client++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (calendar[positions[client] * LANES + lane] < 0) begin
          calendar[positions[client] * LANES + lane] = client;
          break;
        end
      end
    end
    free_count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (calendar[slot] < 0) begin
        free_slots[free_count] = slot;
        free_count++;
      end
    end
    if (scatter) begin
      for (int index = free_count - 1; index > 0; index--) begin
        int swap = random_below(index + 1);
        int held = free_slots[index];
        free_slots[index] = free_slots[swap];
        free_slots[swap] = held;
      end
    end
    for (int index = 0; index < large_slots && index < free_count; index++) begin
      calendar[free_slots[index]] = 0;
    end
  endtask

  task automatic build_random_calendar();
    int weight [MAX_CLIENTS];
    int total;
    int unassigned;
    total = 0;
    for (int client = 0; client < clients; client++) begin
      weight[client] = (random_below(4) == 0) ? 20 + random_below(60) : 1 + random_below(10);
      total += weight[client];
    end
    unassigned = random_below(3) == 0 ? random_below(30) : 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (random_below(100) < unassigned) begin
        calendar[slot] = -1;
      end
      else begin
        int draw = random_below(total);
        calendar[slot] = 0;
        for (int client = 0; client < clients; client++) begin
          if (draw < weight[client]) begin
            calendar[slot] = client;
            break;
          end
          draw -= weight[client];
        end
      end
    end
  endtask

  // List 0 keeps the fullest accumulators, list 1 the longest queues
  task automatic remember_calendar(int list, int score);
    int lowest;
    for (int entry = 0; entry < top_count[list]; entry++) begin
      bit same;
      same = 1;
      for (int slot = 0; slot < SLOTS; slot++) if (top_calendar[list][entry][slot] != calendar[slot]) same = 0;
      if (same) begin
        if (score > top_score[list][entry]) top_score[list][entry] = score;
        return;
      end
    end
    if (top_count[list] < TOP_CALENDARS) begin
      lowest = top_count[list];
      top_count[list]++;
    end
    else begin
      lowest = 0;
      for (int entry = 1; entry < TOP_CALENDARS; entry++) if (top_score[list][entry] < top_score[list][lowest]) lowest = entry;
      if (score <= top_score[list][lowest]) return;
    end
    top_score[list][lowest] = score;
    for (int slot = 0; slot < SLOTS; slot++) top_calendar[list][lowest][slot] = calendar[slot];
  endtask

  task automatic remember_case();
    remember_calendar(0, result_acc);
    remember_calendar(1, result_queue);
  endtask

  task automatic default_settings();
    lane_pattern = LANES_FIXED;
    framer_policy = FRAMER_SMOOTH;
    framer_slack = 2;
    residue_mode = RESIDUE_RANDOM;
    idle_percent = 0;
    offset_ppm = 0;
    start_fill = 28;
    stopped_client = -1;
    from_empty = 0;
    framer_gather = 0;
    framer_limit = 0;
  endtask

  task automatic random_settings();
    lane_pattern = random_below(2);
    framer_policy = random_below(5);
    framer_slack = SLACKS[random_below(3)];
    residue_mode = random_below(3);
  endtask

  // --------------------------------------------------------------------------
  // Case plan
  // --------------------------------------------------------------------------

  localparam int MAX_PLANNED = 32768;

  int          planned_count;
  int          planned_calendar [MAX_PLANNED][SLOTS];
  int          planned_lanes [MAX_PLANNED];
  int          planned_framer [MAX_PLANNED];
  int          planned_slack [MAX_PLANNED];
  int          planned_gather [MAX_PLANNED];
  int          planned_limit [MAX_PLANNED];
  int          planned_residue [MAX_PLANNED];
  int          planned_idle [MAX_PLANNED];
  int          planned_offset [MAX_PLANNED];
  int          planned_start [MAX_PLANNED];
  int          planned_stopped [MAX_PLANNED];
  bit          planned_empty [MAX_PLANNED];
  bit          planned_remember [MAX_PLANNED];
  int unsigned planned_seed [MAX_PLANNED];
  string       planned_label [MAX_PLANNED];

  task automatic plan_case(bit remember);
    if (planned_count == MAX_PLANNED) begin
      $display("ERROR more than %0d cases planned", MAX_PLANNED);
      $finish;
    end
    for (int slot = 0; slot < SLOTS; slot++) planned_calendar[planned_count][slot] = calendar[slot];
    planned_lanes[planned_count] = lane_pattern;
    planned_framer[planned_count] = framer_policy;
    planned_slack[planned_count] = framer_slack;
    planned_gather[planned_count] = framer_gather;
    planned_limit[planned_count] = framer_limit;
    planned_residue[planned_count] = residue_mode;
    planned_idle[planned_count] = idle_percent;
    planned_offset[planned_count] = offset_ppm;
    planned_start[planned_count] = start_fill;
    planned_stopped[planned_count] = stopped_client;
    planned_empty[planned_count] = from_empty;
    planned_remember[planned_count] = remember;
    planned_seed[planned_count] = case_seed;
    planned_label[planned_count] = case_label;
    planned_count++;
  endtask

  task automatic load_case(int index);
    for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = planned_calendar[index][slot];
    lane_pattern = planned_lanes[index];
    framer_policy = planned_framer[index];
    framer_slack = planned_slack[index];
    framer_gather = planned_gather[index];
    framer_limit = planned_limit[index];
    residue_mode = planned_residue[index];
    idle_percent = planned_idle[index];
    offset_ppm = planned_offset[index];
    start_fill = planned_start[index];
    stopped_client = planned_stopped[index];
    from_empty = planned_empty[index];
    case_seed = planned_seed[index];
    case_label = planned_label[index];
  endtask

  // Worst calendars, kept for the rule families
  int          refine_count;
  int          refine_calendar [2 * TOP_CALENDARS + 1][SLOTS];
  int          rule_limit;

  // Refinement, rate adaptation, start-up and stopped clients on the worst calendars
  task automatic plan_refined(int base_seed);

    // Worst calendars under every setting
    case_label = "refine";
    refine_count = 0;
    for (int list = 0; list < 2; list++) begin
      for (int entry = 0; entry < top_count[list]; entry++) begin
        bit repeated;
        repeated = 0;
        for (int earlier = 0; earlier < refine_count; earlier++) begin
          bit same;
          same = 1;
          for (int slot = 0; slot < SLOTS; slot++) if (refine_calendar[earlier][slot] != top_calendar[list][entry][slot]) same = 0;
          if (same) repeated = 1;
        end
        if (!repeated) begin
          for (int slot = 0; slot < SLOTS; slot++) refine_calendar[refine_count][slot] = top_calendar[list][entry][slot];
          refine_count++;
        end
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) refine_calendar[refine_count][slot] = slot % clients;
    refine_count++;
    for (int entry = 0; entry < refine_count; entry++) begin
      for (int policy = FRAMER_SMOOTH; policy <= FRAMER_BANK_RUNS; policy++) begin
        for (int slack = 0; slack < 3; slack++) begin
          for (int pattern = LANES_FIXED; pattern <= LANES_RANDOM; pattern++) begin
            for (int phase = RESIDUE_RANDOM; phase <= RESIDUE_CONVERGE; phase++) begin
              default_settings();
              for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = refine_calendar[entry][slot];
              framer_policy = policy;
              framer_slack = SLACKS[slack];
              lane_pattern = pattern;
              residue_mode = phase;
              case_seed = base_seed * 15485863 + planned_count;
              plan_case(0);
            end
          end
        end
      end
    end

    // Rate adaptation held at a threshold
    case_label = "adapt";
    for (int entry = 0; entry < refine_count; entry++) begin
      for (int content = 0; content < 2; content++) begin
        for (int direction = 0; direction < 2; direction++) begin
          for (int policy = 0; policy < 2; policy++) begin
            default_settings();
            for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = refine_calendar[entry][slot];
            idle_percent = (content == 0) ? 30 : 100;
            offset_ppm = (direction == 0) ? 10000 : -10000;
            start_fill = (direction == 0) ? THRESH_LOW : 2 * (PAYLOAD_ROWS / clients) - THRESH_HIGH_GAP;
            framer_policy = (policy == 0) ? FRAMER_SMOOTH : FRAMER_BURST;
            lane_pattern = LANES_RANDOM;
            case_seed = base_seed * 32452843 + planned_count;
            plan_case(0);
          end
        end
      end
    end

    // Start from empty memories with idle traffic
    case_label = "startup";
    for (int entry = 0; entry < refine_count; entry++) begin
      default_settings();
      for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = refine_calendar[entry][slot];
      idle_percent = 100;
      from_empty = 1;
      lane_pattern = LANES_RANDOM;
      case_seed = base_seed * 49979687 + planned_count;
      plan_case(0);
    end

    // One client no longer read
    case_label = "stopped";
    for (int client = 0; client < 2; client++) begin
      default_settings();
      for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = refine_calendar[0][slot];
      stopped_client = client;
      lane_pattern = LANES_RANDOM;
      case_seed = base_seed * 67867967 + planned_count;
      plan_case(0);
    end

    // Start from empty memories with one data block in ten
    case_label = "startup_data";
    for (int entry = 0; entry < refine_count; entry++) begin
      default_settings();
      for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = refine_calendar[entry][slot];
      idle_percent = 90;
      from_empty = 1;
      lane_pattern = LANES_RANDOM;
      case_seed = base_seed * 86028121 + planned_count;
      plan_case(0);
    end
  endtask

  // Every order held inside the request rule, the gathered one at each level
  task automatic plan_rule_orders(string label, int base_seed, int seeds);
    int stored [SLOTS];
    for (int slot = 0; slot < SLOTS; slot++) stored[slot] = calendar[slot];
    for (int variant = 0; variant < FRAMER_GATHERED + rule_limit - 1; variant++) begin
      for (int pattern = LANES_FIXED; pattern <= LANES_RANDOM; pattern++) begin
        for (int phase = RESIDUE_RANDOM; phase <= RESIDUE_CONVERGE; phase++) begin
          for (int repeat_seed = 0; repeat_seed < seeds; repeat_seed++) begin
            default_settings();
            for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = stored[slot];
            case_label = label;
            framer_policy = (variant < FRAMER_GATHERED) ? variant : FRAMER_GATHERED;
            framer_gather = (variant < FRAMER_GATHERED) ? 0 : variant - FRAMER_GATHERED + 1;
            framer_slack = rule_limit;
            framer_limit = rule_limit;
            lane_pattern = pattern;
            residue_mode = phase;
            case_seed = base_seed * 2750159 + planned_count;
            plan_case(0);
          end
        end
      end
    end
  endtask

  task automatic load_calendar(string text);
    for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = int'(text[slot]) - int'("0");
  endtask

  // Families run again with the framer inside the request rule
  task automatic plan_rule(int base_seed);
    int earlier_count;
    int gather;

    // Named calendars and the refined ones under every order
    clear_calendar();
    load_calendar(GATHER_LOSS_CALENDAR);
    plan_rule_orders("rule_named", base_seed, 2);
    load_calendar(WRITE_QUEUE_CALENDAR);
    plan_rule_orders("rule_named", base_seed, 2);
    load_calendar(BANK_RUN_CALENDAR);
    plan_rule_orders("rule_named", base_seed, 2);

    // Calendars of review findings R1 and R3
    for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = 0;
    for (int client = 1; client < clients; client++) calendar[31 + client] = client;
    plan_rule_orders("rule_named", base_seed, 2);
    clear_calendar();
    for (int slot = 0; slot < SLOTS - SLOTS % clients; slot++) calendar[slot] = slot % clients;
    plan_rule_orders("rule_named", base_seed, 2);
    for (int entry = 0; entry < refine_count; entry++) begin
      for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = refine_calendar[entry][slot];
      plan_rule_orders("rule_refine", base_seed, 1);
    end

    // Gathered reads on the calendar of every earlier case but the refined
    // ones, each gather level in turn
    earlier_count = planned_count;
    gather = 0;
    for (int index = 0; index < earlier_count; index++) begin
      if (planned_label[index] == "refine" || planned_label[index].substr(0, 4) == "rule_"
          || planned_stopped[index] >= 0 || planned_idle[index] > 0) continue;
      default_settings();
      for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = planned_calendar[index][slot];
      case_label = "rule_gathered";
      framer_policy = FRAMER_GATHERED;
      framer_gather = 1 + gather % (rule_limit - 1);
      framer_slack = rule_limit;
      framer_limit = rule_limit;
      lane_pattern = LANES_RANDOM;
      residue_mode = gather % 3;
      case_seed = base_seed * 3367900 + planned_count;
      plan_case(0);
      gather++;
    end

    // Rate adaptation and start-up on the refined calendars, read gathered
    for (int entry = 0; entry < refine_count; entry++) begin
      for (int content = 0; content < 2; content++) begin
        for (int direction = 0; direction < 2; direction++) begin
          default_settings();
          for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = refine_calendar[entry][slot];
          case_label = "rule_adapt";
          idle_percent = (content == 0) ? 30 : 100;
          offset_ppm = (direction == 0) ? 10000 : -10000;
          start_fill = (direction == 0) ? THRESH_LOW : 2 * (PAYLOAD_ROWS / clients) - THRESH_HIGH_GAP;
          framer_policy = FRAMER_GATHERED;
          framer_gather = 1 + (content + direction) % (rule_limit - 1);
          framer_slack = rule_limit;
          framer_limit = rule_limit;
          lane_pattern = LANES_RANDOM;
          case_seed = base_seed * 5800079 + planned_count;
          plan_case(0);
        end
      end
      default_settings();
      for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = refine_calendar[entry][slot];
      case_label = "rule_startup";
      idle_percent = 90;
      from_empty = 1;
      framer_policy = FRAMER_GATHERED;
      framer_gather = 1 + entry % (rule_limit - 1);
      framer_slack = rule_limit;
      framer_limit = rule_limit;
      lane_pattern = LANES_RANDOM;
      case_seed = base_seed * 7368787 + planned_count;
      plan_case(0);
    end

    // The reported eight-client calendars under every order, last, so that
    // no earlier case changes its seed
    if (clients == 8) begin
      load_calendar(EIGHT_CLIENT_CALENDAR_1);
      plan_rule_orders("rule_named", base_seed, 2);
      load_calendar(EIGHT_CLIENT_CALENDAR_7);
      plan_rule_orders("rule_named", base_seed, 2);
    end
  endtask

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------

  initial begin
    int random_cases;
    int shard;
    int shards;
    int base_seed;
    int enumerate;
    int positions [MAX_CLIENTS];
    int enumerated;
    string calendar_string;
    string option;
    bit    replay;
    bit    refined;
    bit    ruled;

    clients = 6;
    timing = TIMING_RTL;
    random_cases = 2000;
    shard = 0;
    shards = 1;
    base_seed = 1;
    enumerate = 1;
    trace_case = -1;
    measure_cycles = 20000;
    write_rule = WRITE_HEAD_PAIRS;
    insert_limit = INSERT_LIMIT;
    if ($value$plusargs("timing=%s", option)) timing = (option == "early") ? TIMING_EARLY : TIMING_RTL;

    // Pick to payload word and flag ages as in the RTL, or the earlier estimate
    if (timing == TIMING_RTL) begin
      level_lag = 1;
      word_delay = 7;
      queue_lag = 1;
      room_lag = 2;
      insert_lag = 2;
      delete_lag = 3;
      commit_lag = 1;
      queue_margin = QUEUE_MARGIN;
      room_margin = ROOM_MARGIN;
    end
    else begin
      level_lag = 2;
      word_delay = 4;
      queue_lag = 4;
      room_lag = 4;
      insert_lag = 4;
      delete_lag = 4;
      commit_lag = 0;
      queue_margin = word_delay + 1 + queue_lag;
      room_margin = word_delay + 1 + room_lag;
    end
    void'($value$plusargs("clients=%d", clients));

    // Sizes of the RTL at this client count, unless given
    acc_depth = acc_depth_of(clients);
    queue_depth = queue_depth_of(clients);
    void'($value$plusargs("acc_depth=%d", acc_depth));
    void'($value$plusargs("queue_depth=%d", queue_depth));
    void'($value$plusargs("queue_margin=%d", queue_margin));
    void'($value$plusargs("room_margin=%d", room_margin));
    void'($value$plusargs("random_cases=%d", random_cases));
    void'($value$plusargs("shard=%d", shard));
    void'($value$plusargs("shards=%d", shards));
    void'($value$plusargs("seed=%d", base_seed));
    void'($value$plusargs("enumerate=%d", enumerate));
    void'($value$plusargs("trace=%d", trace_case));
    void'($value$plusargs("cycles=%d", measure_cycles));
    void'($value$plusargs("write_rule=%d", write_rule));
    void'($value$plusargs("insert_limit=%d", insert_limit));
    rule_limit = REQUEST_LIMIT;
    void'($value$plusargs("rule_limit=%d", rule_limit));
    demand_rule = 1;
    void'($value$plusargs("demand_rule=%d", demand_rule));
    write_limit = (write_rule == WRITE_PER_BANK) ? 2 : 1;
    if (clients < MIN_CLIENTS || clients > MAX_CLIENTS || acc_depth >= ACC_RING - 8 || queue_depth > MAX_QUEUE
        || write_rule < WRITE_IN_ORDER || write_rule > WRITE_HEAD_PAIRS || rule_limit == 1 || rule_limit < 0) begin
      $display("ERROR settings out of range");
      $finish;
    end

    case_number = 0;
    total_errors = 0;
    worst_acc = -1;
    worst_queue = -1;
    worst_queue_acc = -1;
    worst_stall = -1;
    top_count[0] = 0;
    top_count[1] = 0;
    case_seed = base_seed;
    random_state = base_seed;
    planned_count = 0;

    // One case as printed, for replay and trace
    replay = $value$plusargs("calendar=%s", calendar_string);
    if (replay) begin
      default_settings();
      for (int slot = 0; slot < SLOTS; slot++) begin
        calendar[slot] = (calendar_string[slot] == "-") ? -1 : int'(calendar_string[slot]) - int'("0");
      end
      if ($value$plusargs("lanes=%s", option)) lane_pattern = (option == "random") ? LANES_RANDOM : LANES_FIXED;
      if ($value$plusargs("framer=%s", option)) begin
        case (option)
          "random":   framer_policy = FRAMER_RANDOM;
          "lockstep": framer_policy = FRAMER_LOCKSTEP;
          "burst":    framer_policy = FRAMER_BURST;
          "bank_runs": framer_policy = FRAMER_BANK_RUNS;
          "gathered":  framer_policy = FRAMER_GATHERED;
          default:    framer_policy = FRAMER_SMOOTH;
        endcase
      end
      if ($value$plusargs("residue=%s", option)) begin
        case (option)
          "aligned":  residue_mode = RESIDUE_ALIGNED;
          "converge": residue_mode = RESIDUE_CONVERGE;
          default:    residue_mode = RESIDUE_RANDOM;
        endcase
      end
      void'($value$plusargs("slack=%d", framer_slack));
      void'($value$plusargs("gather=%d", framer_gather));
      void'($value$plusargs("limit=%d", framer_limit));
      void'($value$plusargs("idle=%d", idle_percent));
      void'($value$plusargs("offset=%d", offset_ppm));
      void'($value$plusargs("start=%d", start_fill));
      void'($value$plusargs("stopped=%d", stopped_client));
      void'($value$plusargs("case_seed=%d", case_seed));
      from_empty = (start_fill == 0);
      case_label = "replay";
      plan_case(0);
    end
    else begin

      // Named cases from the design review
      if (shard == 0) begin
        default_settings();
        case_label = "review_R1";
        clear_calendar();
        for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = 0;
        for (int client = 1; client < clients; client++) calendar[31 + client] = client;
        for (int policy = FRAMER_SMOOTH; policy <= FRAMER_BURST; policy++) begin
          for (int pattern = LANES_FIXED; pattern <= LANES_RANDOM; pattern++) begin
            framer_policy = policy;
            lane_pattern = pattern;
            case_seed = base_seed + planned_count;
            plan_case(1);
          end
        end

        default_settings();
        case_label = "review_R3";
        clear_calendar();
        for (int slot = 0; slot < SLOTS - SLOTS % clients; slot++) calendar[slot] = slot % clients;
        for (int slack = 0; slack < 3; slack++) begin
          framer_policy = FRAMER_LOCKSTEP;
          framer_slack = SLACKS[slack];
          case_seed = base_seed + planned_count;
          plan_case(0);
        end

        default_settings();
        case_label = "burst_175g";
        clear_calendar();
        for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = 0;
        for (int client = 1; client < clients; client++) calendar[31 + client] = client;
        framer_policy = FRAMER_BURST;
        for (int slack = 0; slack < 3; slack++) begin
          framer_slack = SLACKS[slack];
          case_seed = base_seed + planned_count;
          plan_case(0);
        end

        // Calendar of the testbench's write queue run, read in bank runs
        default_settings();
        case_label = "bank_runs";
        clear_calendar();
        for (int slot = 0; slot < SLOTS; slot++) calendar[slot] = int'(BANK_RUN_CALENDAR[slot]) - int'("0");
        framer_policy = FRAMER_BANK_RUNS;
        lane_pattern = LANES_RANDOM;
        for (int slack = 4; slack <= 12; slack += 4) begin
          for (int phase = RESIDUE_RANDOM; phase <= RESIDUE_CONVERGE; phase++) begin
            framer_slack = slack;
            residue_mode = phase;
            case_seed = base_seed + planned_count;
            plan_case(1);
          end
        end
      end

      // Every placement of the small clients, large client on every free slot
      if (enumerate != 0) begin
        case_label = "enumerate";
        enumerated = 0;
        for (int client = 1; client < clients; client++) positions[client] = 0;
        forever begin
          bit legal;
          int per_position [POSITIONS];
          legal = 1;
          for (int position = 0; position < POSITIONS; position++) per_position[position] = 0;
          for (int client = 1; client < clients; client++) begin
            per_position[positions[client]]++;
            if (per_position[positions[client]] > LANES) legal = 0;
          end
          if (legal) begin
            if (enumerated % shards == shard) begin
              for (int pattern = LANES_FIXED; pattern <= LANES_RANDOM; pattern++) begin
                default_settings();
                case_seed = base_seed + planned_count;
                random_state = case_seed;
                build_large_small(positions, SLOTS, 0);
                lane_pattern = pattern;
                plan_case(1);
              end
            end
            enumerated++;
          end

          // Next non-decreasing position list
          begin
            int client;
            client = clients - 1;
            while (client >= 1 && positions[client] == POSITIONS - 1) client--;
            if (client < 1) break;
            positions[client]++;
            for (int later = client + 1; later < clients; later++) positions[later] = positions[client];
          end
        end
      end

      // Sampled large client sizes, placements and settings
      case_label = "sampled";
      for (int index = 0; index < random_cases; index++) begin
        int per_position [POSITIONS];
        default_settings();
        case_seed = base_seed * 7919 + planned_count;
        random_state = case_seed;
        for (int position = 0; position < POSITIONS; position++) per_position[position] = 0;
        for (int client = 1; client < clients; client++) begin
          do positions[client] = random_below(POSITIONS);
          while (per_position[positions[client]] == LANES);
          per_position[positions[client]]++;
        end
        build_large_small(positions, 1 + random_below(SLOTS - clients + 1), 1);
        random_settings();
        plan_case(1);
      end

      // Random calendars
      case_label = "random";
      for (int index = 0; index < random_cases; index++) begin
        default_settings();
        case_seed = base_seed * 104729 + planned_count;
        random_state = case_seed;
        build_random_calendar();
        random_settings();
        plan_case(1);
      end
    end

    // Run the plan, and plan the refinement once the first families have run.
    // The case runs from this one call, because Verilator copies a task into
    // every call site and each copy adds minutes to the C++ build.
    refined = replay;
    ruled = replay || rule_limit == 0;
    forever begin
      if (case_number == planned_count) begin
        if (!refined) begin
          plan_refined(base_seed);
          refined = 1;
        end
        else if (!ruled) begin
          plan_rule(base_seed);
          ruled = 1;
        end
        else begin
          break;
        end
        continue;
      end
      load_case(case_number);
      run_case();
      if (planned_remember[case_number - 1]) remember_case();
    end

    // Summary
    $display("summary clients %0d write_rule %0d acc_depth %0d queue_depth %0d queue_margin %0d room_margin %0d cases %0d errors %0d",
             clients, write_rule, acc_depth, queue_depth, queue_margin, room_margin, case_number, total_errors);
    $display("worst accumulator %0d : %s", worst_acc, worst_acc_text);
    $display("worst queue %0d : %s", worst_queue, worst_queue_text);
    $display("worst stall %0d : %s", worst_stall, worst_stall_text);
    foreach (family_cases[label]) begin
      $display("family %-13s cases %5d with_loss %4d lost_idle %7d lost_data %7d deleted %8d acc %3d queue %3d band %5.2f",
               label, family_cases[label], family_loss_cases[label], family_lost_idle[label],
               family_lost_data[label], family_deleted[label], family_acc[label], family_queue[label],
               family_band[label]);
    end
    $finish;
  end

endmodule
