// Self-checking top-level testbench of the Fandango-PFE prefetch engine.

module fandango_tb;

  // RECORD KINDS OF THE CASE FILES
  localparam int KIND_END           = 8'h00;
  localparam int KIND_ACTIVATE      = 8'h01;
  localparam int KIND_PRECHARGE     = 8'h02;
  localparam int KIND_PRECHARGE_ALL = 8'h03;
  localparam int KIND_READ          = 8'h04;
  localparam int KIND_WRITE         = 8'h05;
  localparam int KIND_WAIT          = 8'h06;
  localparam int KIND_BURST         = 8'h07;
  localparam int KIND_COUNT         = 8'h08;
  localparam int KIND_CTRL          = 8'h09;
  localparam int KIND_PF_READY      = 8'h0A;
  localparam int KIND_HOLD          = 8'h0B;
  localparam int KIND_SWEEP         = 8'h0C;
  localparam int KIND_FILL          = 8'h0D;
  localparam int KIND_QUIET         = 8'h0E;
  localparam int KIND_SLOT          = 8'h0F;
  localparam int KIND_SEEN          = 8'h10;
  localparam int KIND_RESERVED      = 8'h11;    // scheduler operation 3

  // SLOT STATES AND EXPECTATIONS
  localparam int INVALID  = 0;
  localparam int PENDING  = 1;
  localparam int POISONED = 2;
  localparam int VALID    = 3;

  localparam int EXPECT_ANY  = 0;
  localparam int EXPECT_MISS = 1;
  localparam int EXPECT_HIT  = 2;

  // REGISTERS
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CTRL   = 12'h008;
  localparam logic [11:0] ADDR_SWEEP  = 12'h00C;
  localparam logic [11:0] ADDR_COUNT  = 12'h100;

  localparam int COUNTERS = 14;
  localparam int C_DEMANDS = 0, C_HITS = 1, C_WRITE_INVALIDATIONS = 2, C_FILLS = 3;
  localparam int C_FILLS_DROPPED = 4, C_TRIGGERS = 5, C_BURSTS = 6, C_BURSTS_DROPPED = 7;
  localparam int C_COMMANDS = 8, C_WITHDRAWN = 9, C_LINES_DROPPED = 10;
  localparam int C_TRAINED = 11, C_TRAININGS_DROPPED = 12, C_EARLY_DROPPED = 13;

  // NEIGHBOUR PF_READY MODES
  localparam int PF_ON     = 0;
  localparam int PF_RANDOM = 1;
  localparam int PF_LEVEL  = 2;

  localparam int BURST_SLOTS = 24;             // the top's default, which the bench never overrides
  localparam int EARLY_ENTRIES = 4;
  localparam int CLOSE_QUEUE = 8;

  localparam int RING = 1024;
  localparam int MEMORY_ENTRIES = 8192;
  localparam int MAX_FAILURES = 12;

  // PORTS

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         dmd_valid = 1'b0;
  logic         dmd_ready;
  logic         dmd_subch = 1'b0;
  logic [4:0]   dmd_bank = '0;
  logic [17:0]  dmd_row = '0;
  logic [6:0]   dmd_line = '0;
  logic [9:0]   dmd_req_id = '0;
  logic         dmd_write = 1'b0;

  logic         sch_valid = 1'b0;
  logic         sch_ready;
  logic [1:0]   sch_op = '0;
  logic         sch_subch = 1'b0;
  logic [4:0]   sch_bank = '0;
  logic [17:0]  sch_row = '0;

  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [8:0]   fill_slot = '0;
  logic         fill_subch = 1'b0;
  logic [4:0]   fill_bank = '0;
  logic [17:0]  fill_row = '0;
  logic [6:0]   fill_line = '0;
  logic [511:0] fill_data = '0;

  logic         pf_valid;
  logic         pf_ready = 1'b0;
  logic         pf_subch;
  logic [4:0]   pf_bank;
  logic [17:0]  pf_row;
  logic [6:0]   pf_line;
  logic [8:0]   pf_slot;

  logic         rsp_valid;
  logic         rsp_hit;
  logic [9:0]   rsp_req_id;
  logic         rsp_data_valid;
  logic [511:0] rsp_data;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // Single slave on the bus, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  fandango dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dmd_valid     (dmd_valid),
    .dmd_ready     (dmd_ready),
    .dmd_subch     (dmd_subch),
    .dmd_bank      (dmd_bank),
    .dmd_row       (dmd_row),
    .dmd_line      (dmd_line),
    .dmd_req_id    (dmd_req_id),
    .dmd_write     (dmd_write),
    .sch_valid     (sch_valid),
    .sch_ready     (sch_ready),
    .sch_op        (sch_op),
    .sch_subch     (sch_subch),
    .sch_bank      (sch_bank),
    .sch_row       (sch_row),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_slot     (fill_slot),
    .fill_subch    (fill_subch),
    .fill_bank     (fill_bank),
    .fill_row      (fill_row),
    .fill_line     (fill_line),
    .fill_data     (fill_data),
    .pf_valid      (pf_valid),
    .pf_ready      (pf_ready),
    .pf_subch      (pf_subch),
    .pf_bank       (pf_bank),
    .pf_row        (pf_row),
    .pf_line       (pf_line),
    .pf_slot       (pf_slot),
    .rsp_valid     (rsp_valid),
    .rsp_hit       (rsp_hit),
    .rsp_req_id    (rsp_req_id),
    .rsp_data_valid(rsp_data_valid),
    .rsp_data      (rsp_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // RUN STATE

  string test_name;
  real   period_ns = 1.111;
  real   hclk_period_ns = 2.5;
  int    cycle = 0;
  int    failures = 0;
  bit    case_mode = 1'b0;

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, reason);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  // Reduction XOR rather than $isunknown, which Icarus gets wrong on a concatenation.
  function automatic bit unknown(input logic [639:0] value);
    return (^value) === 1'bx;
  endfunction

  // ADDRESS HELPERS

  function automatic logic [30:0] line_address(input logic subch, input logic [4:0] bank,
                                               input logic [17:0] row, input logic [6:0] line);
    return {subch, bank, row, line};
  endfunction

  function automatic logic [7:0] buffer_set(input logic [30:0] address);
    return address[7:0] ^ address[15:8] ^ address[23:16] ^ {1'b0, address[30:24]};
  endfunction

  function automatic int bank_of(input logic [30:0] address);
    return int'(address[30:25]);
  endfunction

  function automatic int ones(input logic [31:0] value);
    int total = 0;
    for (int i = 0; i < 32; i++) total += int'(value[i]);
    return total;
  endfunction

  // MEMORY MODEL

  logic [30:0]  memory_key [MEMORY_ENTRIES];
  bit           memory_used [MEMORY_ENTRIES];
  logic [511:0] memory_data [MEMORY_ENTRIES];
  int           writes_done = 0;

  function automatic logic [511:0] line_default(input logic [30:0] address);
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[word*32 +: 32] = ({1'b0, address} * 32'h9E37_79B1) ^ (32'h0101_0101 * (word + 1)) ^ 32'h5A00_0000;
    return value;
  endfunction

  function automatic int memory_index(input logic [30:0] address);
    int index = int'((address ^ (address >> 13)) & (MEMORY_ENTRIES - 1));
    for (int probe = 0; probe < MEMORY_ENTRIES; probe++) begin
      if (!memory_used[index] || memory_key[index] == address) return index;
      index = (index + 1) & (MEMORY_ENTRIES - 1);
    end
    return -1;
  endfunction

  function automatic logic [511:0] memory_read(input logic [30:0] address);
    int index = memory_index(address);
    if (index >= 0 && memory_used[index]) return memory_data[index];
    return line_default(address);
  endfunction

  function automatic void memory_write(input logic [30:0] address);
    int index = memory_index(address);
    logic [511:0] value;
    writes_done++;
    for (int word = 0; word < 16; word++)
      value[word*32 +: 32] = {writes_done[15:0], 4'(word), 12'hB0D} ^ {1'b0, address};
    if (index < 0) begin
      fail("memory model full");
      return;
    end
    memory_used[index] = 1'b1;
    memory_key[index] = address;
    memory_data[index] = value;
  endfunction

  // TRANSFER RINGS

  int           demand_head = 0, demand_tail = 0;
  logic [30:0]  demand_address [RING];
  logic [9:0]   demand_id [RING];
  bit           demand_is_write [RING];
  int           demand_due [RING];
  int           demand_case [RING];
  int           demand_accepted [RING];

  int           event_head = 0, event_tail = 0;
  logic [1:0]   event_op [RING];
  logic [30:0]  event_address [RING];
  int           event_due [RING];
  int           event_accepted [RING];

  int           fill_head = 0, fill_tail = 0;
  logic [8:0]   ring_fill_slot [RING];
  logic [30:0]  ring_fill_address [RING];
  logic [511:0] ring_fill_data [RING];
  int           ring_fill_due [RING];
  int           fill_accepted [RING];
  int           last_fill_due = 0;

  function automatic int push_demand(input logic [30:0] address, input logic [9:0] id,
                                     input bit write, input int due, input int expect_code);
    int index = demand_tail % RING;
    if (demand_tail - demand_head >= RING) fail("demand ring overflow");
    demand_address[index] = address;
    demand_id[index] = id;
    demand_is_write[index] = write;
    demand_due[index] = due;
    demand_case[index] = expect_code;
    demand_accepted[index] = -1;
    demand_tail++;
    return demand_tail - 1;
  endfunction

  function automatic int push_event(input logic [1:0] op, input logic [30:0] address, input int due);
    int index = event_tail % RING;
    if (event_tail - event_head >= RING) fail("event ring overflow");
    event_op[index] = op;
    event_address[index] = address;
    event_due[index] = due;
    event_accepted[index] = -1;
    event_tail++;
    return event_tail - 1;
  endfunction

  function automatic int push_fill(input logic [8:0] slot, input logic [30:0] address,
                                   input logic [511:0] data, input int due);
    int index = fill_tail % RING;
    if (fill_tail - fill_head >= RING) fail("fill ring overflow");
    if (due < last_fill_due) due = last_fill_due;
    last_fill_due = due;
    ring_fill_slot[index] = slot;
    ring_fill_address[index] = address;
    ring_fill_data[index] = data;
    ring_fill_due[index] = due;
    fill_accepted[index] = -1;
    fill_tail++;
    return fill_tail - 1;
  endfunction

  // NEIGHBOUR SETTINGS

  int  pf_mode = PF_ON;
  int  pf_percent = 100;
  bit  pf_level = 1'b1;
  bit  pf_level_next = 1'b1;
  int  pf_level_edge = -1;                // edge from which pf_level_next applies
  bit  fills_held = 1'b0;
  bit  fills_manual = 1'b0;
  int  fill_latency_min = 8;
  int  fill_latency_max = 24;

  int           manual_count = 0;
  logic [8:0]   manual_slot [RING];
  logic [30:0]  manual_address [RING];
  logic [511:0] manual_data [RING];

  // DRIVERS
  // Inputs change at the falling edge, so every rising edge samples settled values.

  always @(negedge clk) begin
    int index;

    index = demand_head % RING;
    if (demand_head != demand_tail && demand_due[index] <= cycle + 1) begin
      dmd_valid  <= 1'b1;
      {dmd_subch, dmd_bank, dmd_row, dmd_line} <= demand_address[index];
      dmd_req_id <= demand_id[index];
      dmd_write  <= demand_is_write[index];
    end else begin
      dmd_valid <= 1'b0;
    end

    index = event_head % RING;
    if (event_head != event_tail && event_due[index] <= cycle + 1) begin
      sch_valid <= 1'b1;
      sch_op    <= event_op[index];
      sch_subch <= event_address[index][30];
      sch_bank  <= event_address[index][29:25];
      sch_row   <= event_address[index][24:7];
    end else begin
      sch_valid <= 1'b0;
    end

    index = fill_head % RING;
    if (!fills_held && fill_head != fill_tail && ring_fill_due[index] <= cycle + 1) begin
      fill_valid <= 1'b1;
      fill_slot  <= ring_fill_slot[index];
      {fill_subch, fill_bank, fill_row, fill_line} <= ring_fill_address[index];
      fill_data  <= ring_fill_data[index];
    end else begin
      fill_valid <= 1'b0;
    end

    if (pf_level_edge >= 0 && cycle + 1 >= pf_level_edge) begin
      pf_level = pf_level_next;
      pf_level_edge = -1;
    end
    case (pf_mode)
      PF_ON:     pf_ready <= 1'b1;
      PF_RANDOM: pf_ready <= ($urandom % 100) < pf_percent;
      default:   pf_ready <= pf_level;
    endcase
  end

  // BANK TABLE OF THE BENCH
  // table_* holds the events accepted up to the last edge, earlier_* one edge before that.

  bit          table_open [64];
  logic [17:0] table_row [64];
  bit          earlier_open [64];
  logic [17:0] earlier_row [64];
  int          close_edge [64];
  int          close_touched [64];
  int          close_events [CLOSE_QUEUE];   // edges of the last closes that took a trainer entry
  int          close_count = 0;

  // PER ACTIVATION
  logic [17:0] activation_row [64];
  bit          bank_vague [64];              // early demands may replay in this activation
  bit          early_possible [64];          // while the early queue is not known exactly
  bit          touched [64][4];
  int          trigger_edge [64][4];
  int          first_demand [64][128];
  logic [31:0] command_mask [64][4];
  logic [31:0] checked_mask [64][4];
  bit          checked [64][4];
  bit          first_command_seen [64][4];
  int          first_command_edge [64][4];
  int          last_offset [64][4];
  int          last_reveal [64][4];            // edge of the last command revealed
  bit          check_round_robin = 1'b0;
  int          recent_region [64];             // bank * 4 + region of the last revealed commands
  int          reveals = 0;
  logic [8:0]  command_slot [64][128];
  bit          command_slot_known [64][128];

  // EARLY QUEUE OF THE BENCH
  // Exact until a case that the specification leaves open, then ranges until the
  // block's own queue must be empty again.
  int          early_used = 0;
  int          early_bank [EARLY_ENTRIES];
  logic [17:0] early_row [EARLY_ENTRIES];
  logic [6:0]  early_line [EARLY_ENTRIES];
  bit          early_ready [EARLY_ENTRIES];
  int          early_since [EARLY_ENTRIES];  // first edge at which a ready entry may replay
  int          early_vague_until = -1000;
  bit          early_vague_always = 1'b0;
  int          last_replay_edge = -1000;
  int          last_replay_bank = -1;
  bit          edge_demand = 1'b0;
  int          early_replays = 0;

  // BUFFER MODEL
  int          slot_state [512];
  logic [30:0] slot_line [512];
  int          slot_valid_since [512];
  int          slot_previous_state [512];
  int          slot_previous_edge [512];
  bit          slot_outstanding [512];
  bit          replace [256];
  bit          replace_known [256];
  bit          replace_previous [256];
  bit          replace_previous_known [256];
  int          replace_previous_edge [256];
  bit          set_vague [256];

  // PIPELINE OF THE BENCH
  bit          stage_demand [8];
  int          stage_demand_entry [8];
  bit          stage_fill [8];
  logic [8:0]  stage_fill_slot [8];
  logic [30:0] stage_fill_address [8];
  int          last_write_edge [256];

  bit          fill_waiting = 1'b0;
  int          fill_waiting_since = 0;
  logic [8:0]  fill_waiting_slot;
  logic [30:0] fill_waiting_address;
  bit          demand_fired_before = 1'b0;
  int          longest_fill_wait = 0;
  int          fill_wait_releases = 0;
  int          early_ready_drops = 0;

  // RESPONSE SCOREBOARD
  localparam int BOARD = 64;
  int           board_head = 0, board_tail = 0;
  int           board_edge [BOARD];
  logic [30:0]  board_address [BOARD];
  logic [9:0]   board_id [BOARD];
  bit           board_write [BOARD];
  logic [511:0] board_data [BOARD];
  int           board_expect [BOARD];
  int           board_case [BOARD];
  bit           data_due = 1'b0;
  int           data_edge = 0;
  logic [511:0] data_expected;

  // COMMAND STATE
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [30:0] previous_address;
  logic [8:0]  previous_slot;
  bit          may_hide = 1'b0;
  int          last_hide_edge = -1000;
  int          last_pf_valid_edge = -1000;
  int          pf_idle_samples = 0;

  // COUNTS
  int  count_low [COUNTERS];
  int  count_high [COUNTERS];
  bit  count_known [COUNTERS];
  int  reset_release_edge = -1000;
  int  queue_exact_until = -1000;          // last edge at which the close queue's count is exact
  int  hits_seen = 0;
  int  misses_seen = 0;
  int  withdrawals_seen = 0;
  int  commands_seen = 0;
  int  fills_seen = 0;
  int  same_edge_reservations = 0;
  int  max_hit_latency = 0;
  int  max_data_latency = 0;
  int  max_prefetch_latency = 0;
  int  isolated_bursts = 0;

  // WORKLOAD MEASUREMENT
  bit  measure_transfers = 1'b0;
  int  offered_cycles = 0;
  int  transfers = 0;
  bit  measure_prefetch = 1'b0;
  int  workload_expected [64];
  int  workload_accepted [64];
  int  workload_trigger [64];
  int  workload_region [64];
  int  prefetch_cycles = 0;
  int  prefetch_commands = 0;

  task automatic clear_core_model();
    for (int b = 0; b < 64; b++) begin
      table_open[b] = 1'b0;
      table_row[b] = '0;
      earlier_open[b] = 1'b0;
      earlier_row[b] = '0;
      close_edge[b] = -1000;
      close_touched[b] = 0;
      activation_row[b] = '0;
      bank_vague[b] = 1'b0;
      early_possible[b] = 1'b0;
      workload_expected[b] = 0;
      workload_accepted[b] = 0;
      workload_trigger[b] = 0;
      workload_region[b] = 0;
      for (int r = 0; r < 4; r++) begin
        touched[b][r] = 1'b0;
        trigger_edge[b][r] = -1000;
        command_mask[b][r] = '0;
        checked_mask[b][r] = '0;
        checked[b][r] = 1'b0;
        first_command_seen[b][r] = 1'b0;
        first_command_edge[b][r] = -1;
        last_offset[b][r] = -1;
        last_reveal[b][r] = -1;
      end
      for (int l = 0; l < 128; l++) begin
        first_demand[b][l] = -1;
        command_slot[b][l] = '0;
        command_slot_known[b][l] = 1'b0;
      end
    end
    for (int s = 0; s < 512; s++) begin
      slot_state[s] = INVALID;
      slot_line[s] = '0;
      slot_valid_since[s] = 0;
      slot_previous_state[s] = INVALID;
      slot_previous_edge[s] = -1000;
      slot_outstanding[s] = 1'b0;
    end
    for (int s = 0; s < 256; s++) begin
      replace[s] = 1'b0;
      replace_known[s] = 1'b1;
      replace_previous[s] = 1'b0;
      replace_previous_known[s] = 1'b1;
      replace_previous_edge[s] = -1000;
      set_vague[s] = 1'b0;
      last_write_edge[s] = -1000;
    end
    for (int i = 0; i < 8; i++) begin
      stage_demand[i] = 1'b0;
      stage_fill[i] = 1'b0;
    end
    for (int n = 0; n < COUNTERS; n++) begin
      count_low[n] = 0;
      count_high[n] = 0;
    end
    fill_waiting = 1'b0;
    demand_fired_before = 1'b0;
    board_head = board_tail;
    data_due = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    may_hide = 1'b0;
    last_hide_edge = -1000;
    close_count = 0;
    early_used = 0;
    early_vague_until = -1000;
    early_vague_always = 1'b0;
    last_replay_edge = -1000;
    last_replay_bank = -1;
  endtask

  task automatic clear_rings();
    demand_head = demand_tail;
    event_head = event_tail;
    fill_head = fill_tail;
    last_fill_due = 0;
  endtask

  initial begin
    for (int i = 0; i < MEMORY_ENTRIES; i++) begin
      memory_used[i] = 1'b0;
      memory_key[i] = '0;
    end
    for (int n = 0; n < COUNTERS; n++) count_known[n] = 1'b0;
    count_known[C_DEMANDS] = 1'b1;
    count_known[C_HITS] = 1'b1;
    count_known[C_WRITE_INVALIDATIONS] = 1'b1;
    count_known[C_FILLS] = 1'b1;
    count_known[C_FILLS_DROPPED] = 1'b1;
    count_known[C_TRIGGERS] = 1'b1;
    count_known[C_COMMANDS] = 1'b1;
    count_known[C_WITHDRAWN] = 1'b1;
    count_known[C_TRAINED] = 1'b1;
    count_known[C_TRAININGS_DROPPED] = 1'b1;
    count_known[C_EARLY_DROPPED] = 1'b1;
    clear_core_model();
  end

  function automatic void count_add(input int number, input int low, input int high);
    count_low[number] += low;
    count_high[number] += high;
  endfunction

  // SLOT STATE UPDATES

  function automatic void set_slot(input int slot, input int state, input int edge_number);
    if (slot_previous_edge[slot] != edge_number) slot_previous_state[slot] = slot_state[slot];
    slot_previous_edge[slot] = edge_number;
    slot_state[slot] = state;
  endfunction

  function automatic void set_replace(input int index, input bit way, input bit known, input int edge_number);
    if (replace_previous_edge[index] != edge_number) begin
      replace_previous[index] = replace[index];
      replace_previous_known[index] = replace_known[index];
    end
    replace_previous_edge[index] = edge_number;
    replace[index] = way;
    replace_known[index] = known;
  endfunction

  // Ways that a reservation may take, from the slot states before or after edge_number.
  function automatic logic [1:0] reservable(input int index, input int edge_number, input bit use_previous);
    int state [2];
    bit way_named;
    bit named_known;
    for (int way = 0; way < 2; way++) begin
      int slot = way * 256 + index;
      state[way] = (use_previous && slot_previous_edge[slot] == edge_number) ? slot_previous_state[slot]
                                                                     : slot_state[slot];
    end
    way_named = (use_previous && replace_previous_edge[index] == edge_number) ? replace_previous[index] : replace[index];
    named_known = (use_previous && replace_previous_edge[index] == edge_number) ? replace_previous_known[index]
                                                                          : replace_known[index];
    if (state[0] == INVALID) return 2'b01;
    if (state[1] == INVALID) return 2'b10;
    if (state[0] == VALID && state[1] == VALID) return named_known ? (way_named ? 2'b10 : 2'b01) : 2'b11;
    // One way valid and the other reserved: the valid way is taken, whichever way the
    // replacement bit names.
    if (state[0] == VALID) return 2'b01;
    if (state[1] == VALID) return 2'b10;
    return 2'b00;
  endfunction

  // CLOSE AND ACTIVATE

  function automatic void finish_activation(input int b);
    for (int r = 0; r < 4; r++) begin
      if (case_mode) begin
        if (command_mask[b][r] != 0 && !checked[b][r])
          fail($sformatf("unexpected prefetch in bank %0d row %h region %0d: lines %h",
                         b, activation_row[b], r, command_mask[b][r]));
        if (checked[b][r] && command_mask[b][r] != checked_mask[b][r])
          fail($sformatf("prefetch after its check in bank %0d region %0d: lines %h, checked %h",
                         b, r, command_mask[b][r], checked_mask[b][r]));
      end
      touched[b][r] = 1'b0;
      trigger_edge[b][r] = -1000;
      command_mask[b][r] = '0;
      checked_mask[b][r] = '0;
      checked[b][r] = 1'b0;
      first_command_seen[b][r] = 1'b0;
      first_command_edge[b][r] = -1;
      last_offset[b][r] = -1;
      last_reveal[b][r] = -1;
    end
    for (int l = 0; l < 128; l++) begin
      first_demand[b][l] = -1;
      command_slot_known[b][l] = 1'b0;
    end
  endfunction

  // Returns 1 when the bank was open. A precharge of a closed bank changes nothing.
  function automatic bit close_bank(input int b, input int edge_number);
    int regions = 0;
    if (!table_open[b]) return 1'b0;
    for (int i = early_used - 1; i >= 0; i--) begin
      if (early_bank[i] != b || !early_ready[i]) continue;
      // A ready entry that could replay at this very edge may replay or be dropped.
      if (early_since[i] <= edge_number && !edge_demand)
        early_unsure(edge_number, 1'b0, "precharge where a ready entry may replay");
      early_remove(i);
      early_count(C_EARLY_DROPPED, edge_number);
    end
    for (int r = 0; r < 4; r++) regions += int'(touched[b][r]);
    close_touched[b] = regions;
    // Replayed early demands may touch regions that the bench did not see as tracked.
    count_add(C_TRAINED, regions, bank_vague[b] ? 4 : regions);
    table_open[b] = 1'b0;
    close_edge[b] = edge_number;
    return 1'b1;
  endfunction

  function automatic void activate_bank(input int b, input logic [17:0] row, input int edge_number);
    // A training still queued for this bank may be dropped.
    if (close_edge[b] > edge_number - 600 && close_touched[b] >= 0) begin
      count_add(C_TRAINED, -close_touched[b], 0);
      count_add(C_TRAININGS_DROPPED, 0, 1);
    end
    close_touched[b] = -1;
    finish_activation(b);
    table_open[b] = 1'b1;
    table_row[b] = row;
    activation_row[b] = row;
    bank_vague[b] = !early_exact(edge_number) && early_possible[b];
    for (int i = early_used - 1; i >= 0; i--) begin
      if (early_bank[i] != b) continue;
      if (early_row[i] == row) begin
        early_ready[i] = 1'b1;
        early_since[i] = edge_number + 1;
      end else begin
        early_remove(i);
        early_count(C_EARLY_DROPPED, edge_number);
      end
    end
  endfunction

  // EARLY QUEUE

  function automatic bit early_exact(input int x);
    return !early_vague_always && x > early_vague_until;
  endfunction

  // From here on the block's queue may differ from the bench's, for a while or for good.
  function automatic void early_unsure(input int x, input bit for_good, input string reason);
    if (early_exact(x)) begin
      if (for_good) $display("note %s cycle %0d: early queue taken as ranges to the end: %s", test_name, x, reason);
      else $display("note %s cycle %0d: early queue taken as ranges for a while: %s", test_name, x, reason);
      count_add(C_EARLY_DROPPED, 0, early_used + 1);
      count_add(C_TRIGGERS, 0, early_used + 1);
      for (int i = 0; i < early_used; i++) begin
        early_possible[early_bank[i]] = 1'b1;
        bank_vague[early_bank[i]] = 1'b1;
      end
    end
    if (for_good) early_vague_always = 1'b1;
    if (early_vague_until < x + 16) early_vague_until = x + 16;
  endfunction

  function automatic void early_count(input int number, input int x);
    if (early_exact(x)) count_add(number, 1, 1);
    else count_add(number, 0, 1);
  endfunction

  function automatic bit early_holds(input int b);
    for (int i = 0; i < early_used; i++)
      if (early_bank[i] == b) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit early_waits(input int b);
    for (int i = 0; i < early_used; i++)
      if (early_bank[i] == b && !early_ready[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void early_remove(input int position);
    for (int i = position; i + 1 < early_used; i++) begin
      early_bank[i] = early_bank[i + 1];
      early_row[i] = early_row[i + 1];
      early_line[i] = early_line[i + 1];
      early_ready[i] = early_ready[i + 1];
      early_since[i] = early_since[i + 1];
    end
    early_used--;
  endfunction

  function automatic void early_push(input int b, input logic [17:0] row, input logic [6:0] line,
                                     input bit ready, input int since);
    early_bank[early_used] = b;
    early_row[early_used] = row;
    early_line[early_used] = line;
    early_ready[early_used] = ready;
    early_since[early_used] = since;
    early_used++;
  endfunction

  // The oldest entry that is ready at edge x, or -1.
  function automatic int early_oldest_ready(input int x);
    for (int i = 0; i < early_used; i++)
      if (early_ready[i] && early_since[i] <= x) return i;
    return -1;
  endfunction

  // EDGE PROCESSING

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      check_reset_outputs("at a clock edge");
    end else begin
      process_edge(cycle);
    end
  end

  task automatic check_reset_outputs(input string where);
    if ({dmd_ready, sch_ready, fill_ready, pf_valid, rsp_valid, rsp_data_valid} !== 6'b0)
      fail($sformatf("ready or valid output not 0 in core reset (%s): dmd_ready %b sch_ready %b fill_ready %b pf_valid %b rsp_valid %b rsp_data_valid %b",
                     where, dmd_ready, sch_ready, fill_ready, pf_valid, rsp_valid, rsp_data_valid));
  endtask

  always @(negedge rst_n) begin
    clear_core_model();
    clear_pf_neighbour();
    #0.05;
    check_reset_outputs("just after assertion");
  end

  always @(posedge rst_n) reset_release_edge = cycle;

  function automatic void clear_pf_neighbour();
    // The read-data path discards every outstanding prefetch read.
    fill_head = fill_tail;
    last_fill_due = 0;
    manual_count = 0;
  endfunction

  task automatic process_edge(input int x);
    bit dmd_fire, sch_fire, fill_fire, pf_fire;
    bit settling;

    if (unknown({dmd_ready, sch_ready, fill_ready, pf_valid, rsp_valid, rsp_data_valid})) begin
      fail($sformatf("unknown value on a ready or valid output: dmd_ready %b sch_ready %b fill_ready %b pf_valid %b rsp_valid %b rsp_data_valid %b",
                     dmd_ready, sch_ready, fill_ready, pf_valid, rsp_valid, rsp_data_valid));
      return;
    end
    dmd_fire  = dmd_valid && dmd_ready;
    edge_demand = dmd_fire;
    sch_fire  = sch_valid && sch_ready;
    fill_fire = fill_valid && fill_ready;
    pf_fire   = pf_valid && pf_ready;
    settling  = x <= reset_release_edge + 8;

    check_readies(x, settling);
    check_commands(x, pf_fire);

    for (int b = 0; b < 64; b++) begin
      earlier_open[b] = table_open[b];
      earlier_row[b] = table_row[b];
    end
    if (sch_fire) accept_event(x);

    buffer_edge(x);
    if (fill_waiting && !demand_fired_before) begin
      int index = (x + 1) % 8;
      stage_fill[index] = 1'b1;
      stage_fill_slot[index] = fill_waiting_slot;
      stage_fill_address[index] = fill_waiting_address;
      if (x - fill_waiting_since > longest_fill_wait) longest_fill_wait = x - fill_waiting_since;
      fill_waiting = 1'b0;
    end
    if (fill_fire) accept_fill(x);

    check_responses(x);
    if (dmd_fire) begin
      accept_demand(x);
      early_wait_check(x);
    end else begin
      early_replay(x);
    end
    if (!early_vague_always && early_vague_until >= 0 && x > early_vague_until && early_used == 0) begin
      for (int b = 0; b < 64; b++) early_possible[b] = 1'b0;
      early_vague_until = -1000;
    end

    if (measure_transfers && (dmd_valid || fill_valid)) begin
      offered_cycles++;
      transfers += int'(dmd_fire) + int'(fill_fire);
    end

    demand_fired_before = dmd_fire;
  endtask

  // READY RULES

  task automatic check_readies(input int x, input bit settling);
    bit fill_expected = !fill_waiting || !demand_fired_before;
    // A fill accepted at f has waited 8 cycles at f + 8, so dmd_ready is low at f + 9 and
    // the fill enters at f + 10.
    bit for_fill = fill_waiting && x - fill_waiting_since == 9;
    // For an early entry ready from edge s the same count gives s + 5, and the block may take
    // one edge more. Whether an entry that becomes the oldest after a replay counts its wait
    // from s or from then is not stated, so only the later bound is required.
    int oldest = early_oldest_ready(x - 1);
    bit early_due = oldest >= 0 && early_since[oldest] <= x - 6 && last_replay_edge <= x - 7;
    bit early_may = !early_exact(x) && early_used > 0;
    if (fill_ready !== fill_expected && !(settling && !fill_ready))
      fail($sformatf("fill_ready %b, expected %b (fill register %s, demand register %s)", fill_ready,
                     fill_expected, fill_waiting ? "full" : "empty", demand_fired_before ? "full" : "empty"));
    for (int i = 0; i < early_used; i++)
      if (early_ready[i] && early_since[i] <= x - 5) early_may = 1'b1;
    if (!dmd_ready) begin
      if (for_fill) fill_wait_releases++;
      else if (early_due || early_may) early_ready_drops++;
      else if (!settling) fail("dmd_ready low with no fill waiting 8 cycles and no early entry waiting 4");
    end else if (!settling) begin
      if (for_fill) fail($sformatf("dmd_ready high although the fill accepted at %0d has waited 8 cycles",
                                   fill_waiting_since));
      if (early_due && early_exact(x))
        fail($sformatf("dmd_ready high although the early entry of bank %0d, ready from %0d, still waits",
                       early_bank[oldest], early_since[oldest]));
    end
    if (fill_waiting && x - fill_waiting_since > 10)
      fail($sformatf("fill accepted at %0d still waits", fill_waiting_since));
    if (!sch_ready && !settling && closes_pending(x) < CLOSE_QUEUE - 2)
      fail($sformatf("sch_ready low with at most %0d close events queued for training", closes_pending(x)));
    if (x <= queue_exact_until && !settling) check_ready_exact(x);
  endtask

  // While training waits for the sweep, no entry leaves the close queue, so it holds every
  // close since the reset. A close accepted at edge P is queued from edge P+1, and sch_ready
  // is 0 in the cycle after a cycle with fewer than three free entries: the value sampled at
  // edge x follows the closes accepted up to edge x-3.
  task automatic check_ready_exact(input int x);
    int queued = 0;
    bit expected;
    if (close_count > CLOSE_QUEUE) begin
      fail($sformatf("%0d close events in the sweep, more than the bench counts exactly", close_count));
      return;
    end
    for (int i = 0; i < close_count; i++)
      if (close_events[i] <= x - 3) queued++;
    expected = queued < CLOSE_QUEUE - 2;
    if (sch_ready !== expected)
      fail($sformatf("sch_ready %b at edge %0d, expected %b with %0d close events queued in the sweep",
                     sch_ready, x, expected, queued));
  endtask

  // Close events whose training may still be queued: recent ones, and every one near
  // a reset, since training waits for the sweep.
  function automatic int closes_pending(input int x);
    int total = 0;
    for (int i = 0; i < CLOSE_QUEUE && i < close_count; i++)
      if (close_events[i] > x - 600 || x < reset_release_edge + 1000) total++;
    return total;
  endfunction

  // BANK EVENTS

  task automatic accept_event(input int x);
    int index = event_head % RING;
    int b = int'({sch_subch, sch_bank});
    bit closed = 1'b0;
    event_accepted[index] = x;
    event_head++;
    case (sch_op)
      2'd0: activate_bank(b, sch_row, x);
      2'd1: closed = close_bank(b, x);
      2'd2: for (int bank = 0; bank < 32; bank++) closed |= close_bank(int'(sch_subch) * 32 + bank, x);
      default: ;
    endcase
    if (closed) close_event(x);
  endtask

  function automatic void close_event(input int x);
    close_events[close_count % CLOSE_QUEUE] = x;
    close_count++;
    // A second command may wait unseen behind the visible one and be withdrawn with it.
    if (may_hide || pf_valid) count_add(C_WITHDRAWN, 0, 1);
  endfunction

  // DEMANDS

  task automatic accept_demand(input int x);
    int index = demand_head % RING;
    int entry = board_tail % BOARD;
    logic [30:0] address = {dmd_subch, dmd_bank, dmd_row, dmd_line};
    int b = bank_of(address);
    int region = int'(dmd_line[6:5]);

    demand_accepted[index] = x;
    demand_head++;
    count_add(C_DEMANDS, 1, 1);

    if (board_tail - board_head >= BOARD) fail("scoreboard overflow");
    board_edge[entry] = x;
    board_address[entry] = address;
    board_id[entry] = dmd_req_id;
    board_write[entry] = dmd_write;
    board_data[entry] = memory_read(address);
    board_expect[entry] = EXPECT_ANY;
    board_case[entry] = demand_case[index];
    board_tail++;
    stage_demand[(x + 2) % 8] = 1'b1;
    stage_demand_entry[(x + 2) % 8] = entry;
    if (dmd_write) memory_write(address);

    demand_footprint(b, dmd_row, dmd_line, x);
  endtask

  // Footprint update of a demand or of a replayed entry, as at its E0
  function automatic void track(input int b, input logic [6:0] line, input int x, input bit sure);
    int region = int'(line[6:5]);
    if (!touched[b][region]) begin
      touched[b][region] = 1'b1;
      trigger_edge[b][region] = x;
      count_add(C_TRIGGERS, int'(sure), 1);
      if (measure_prefetch && workload_expected[b] > 0) workload_trigger[b] = x;
    end
    if (first_demand[b][line] < 0) first_demand[b][line] = x;
  endfunction

  function automatic void demand_footprint(input int b, input logic [17:0] row, input logic [6:0] line,
                                           input int x);
    bit open_row = table_open[b] && table_row[b] == row;
    bit holds = early_holds(b);

    if (early_exact(x)) begin
      if (open_row && !holds) begin
        // The entry replayed at the edge before may still count as held for its bank.
        if (last_replay_edge == x - 1 && last_replay_bank == b) begin
          early_unsure(x, 1'b0, "demand right after the replay of its bank's last entry");
          early_possible[b] = 1'b1;
          bank_vague[b] = 1'b1;
          track(b, line, x, 1'b0);
        end else begin
          track(b, line, x, 1'b1);
        end
      end else if (early_used == EARLY_ENTRIES) begin
        count_add(C_EARLY_DROPPED, 1, 1);
      end else begin
        if (open_row && early_waits(b))
          early_unsure(x, 1'b1, "demand to the open row behind an entry for another row");
        else if (early_used == EARLY_ENTRIES - 1 && last_replay_edge == x - 1)
          early_unsure(x, !open_row, "demand to a nearly full queue as an entry replays");
        if (!early_exact(x)) begin
          early_possible[b] = 1'b1;
          if (table_open[b]) bank_vague[b] = 1'b1;
        end
        early_push(b, row, line, open_row, x + 1);
      end
      return;
    end

    if (open_row && !holds && !early_possible[b]) begin
      track(b, line, x, 1'b1);
      return;
    end
    // Held in the early queue, or not tracked when the queue is full.
    if ((open_row && early_waits(b)) || (!open_row && early_used >= EARLY_ENTRIES - 1))
      early_vague_always = 1'b1;
    if (early_vague_until < x + 16) early_vague_until = x + 16;
    early_possible[b] = 1'b1;
    if (table_open[b]) bank_vague[b] = 1'b1;
    count_add(C_TRIGGERS, 0, 1);
    count_add(C_EARLY_DROPPED, 0, 1);
    if (open_row && !holds) track(b, line, x, 1'b0);
    else if (early_used < EARLY_ENTRIES) early_push(b, row, line, open_row, x + 1);
  endfunction

  // Edge without a demand: the oldest ready entry replays as a demand accepted here.
  function automatic void early_replay(input int x);
    int i = early_oldest_ready(x);
    int b;
    bit sure = early_exact(x);
    if (i < 0) return;
    b = early_bank[i];
    if (table_open[b] && table_row[b] == early_row[i]) begin
      if (!sure) bank_vague[b] = 1'b1;
      track(b, early_line[i], x, sure);
    end
    if (!sure) count_add(C_EARLY_DROPPED, 0, 1);
    early_remove(i);
    last_replay_edge = x;
    last_replay_bank = b;
    early_replays++;
  endfunction

  // Ready entries of two activates wait behind demands: which one's wait lowers
  // dmd_ready is not stated.
  function automatic void early_wait_check(input int x);
    int first = early_oldest_ready(x);
    if (first < 0) return;
    for (int i = 0; i < early_used; i++)
      if (early_ready[i] && early_since[i] < early_since[first])
        early_unsure(x, 1'b0, "ready entries of two activates wait");
  endfunction

  // FILLS

  task automatic accept_fill(input int x);
    int index = fill_head % RING;
    fill_accepted[index] = x;
    fill_head++;
    fills_seen++;
    count_add(C_FILLS, 1, 1);
    slot_outstanding[fill_slot] = 1'b0;
    fill_waiting = 1'b1;
    fill_waiting_since = x;
    fill_waiting_slot = fill_slot;
    fill_waiting_address = {fill_subch, fill_bank, fill_row, fill_line};
  endtask

  // BUFFER PIPELINE AT E2

  task automatic buffer_edge(input int x);
    int stage = x % 8;

    if (stage_demand[stage]) begin
      int entry = stage_demand_entry[stage];
      logic [30:0] address = board_address[entry];
      int index = int'(buffer_set(address));
      stage_demand[stage] = 1'b0;
      if (board_write[entry]) begin
        bit invalidated = 1'b0;
        bit uncertain = set_vague[index];
        for (int way = 0; way < 2; way++) begin
          int slot = way * 256 + index;
          if (slot_state[slot] == VALID && slot_line[slot] == address) begin
            // A reservation hidden behind a waiting command may have taken this copy.
            if (last_hide_edge >= slot_valid_since[slot]) uncertain = 1'b1;
            set_slot(slot, INVALID, x);
            invalidated = 1'b1;
          end else if (slot_state[slot] == PENDING) begin
            set_slot(slot, POISONED, x);
          end
        end
        last_write_edge[index] = x;
        if (uncertain) count_add(C_WRITE_INVALIDATIONS, 0, 1);
        else if (invalidated) count_add(C_WRITE_INVALIDATIONS, 1, 1);
        board_expect[entry] = EXPECT_MISS;
      end else begin
        int hit_way = -1;
        for (int way = 1; way >= 0; way--) begin
          int slot = way * 256 + index;
          if (slot_state[slot] == VALID && slot_line[slot] == address) hit_way = way;
        end
        if (hit_way < 0) begin
          board_expect[entry] = EXPECT_MISS;
        end else if (set_vague[index] || last_hide_edge >= slot_valid_since[hit_way * 256 + index]) begin
          board_expect[entry] = EXPECT_ANY;
          set_replace(index, 1'b0, 1'b0, x);
        end else begin
          board_expect[entry] = EXPECT_HIT;
          set_replace(index, !hit_way[0], 1'b1, x);
        end
      end
    end

    if (stage_fill[stage]) begin
      int slot = int'(stage_fill_slot[stage]);
      int index = slot % 256;
      stage_fill[stage] = 1'b0;
      if (slot_state[slot] == PENDING) begin
        set_slot(slot, VALID, x);
        slot_line[slot] = stage_fill_address[stage];
        slot_valid_since[slot] = x;
        set_replace(index, !stage_fill_slot[stage][8], !set_vague[index], x);
      end else begin
        if (slot_state[slot] == POISONED) set_slot(slot, INVALID, x);
        if (set_vague[index]) count_add(C_FILLS_DROPPED, 0, 1);
        else count_add(C_FILLS_DROPPED, 1, 1);
        return;
      end
      if (set_vague[index]) begin
        count_add(C_FILLS_DROPPED, 0, 1);
      end
    end
  endtask

  // RESPONSES

  task automatic check_responses(input int x);
    if (rsp_data_valid) begin
      if (!data_due || data_edge != x) fail("rsp_data_valid without a hit one cycle before");
      else if (rsp_data !== data_expected) fail("hit data differs from the line's memory value at the demand");
    end else if (data_due && data_edge == x) begin
      fail("rsp_data_valid missing one cycle after a hit");
    end
    if (data_due && data_edge <= x) data_due = 1'b0;

    if (rsp_valid) begin
      if (board_head == board_tail) begin
        fail("response with no demand outstanding");
      end else begin
        int entry = board_head % BOARD;
        int latency = x - board_edge[entry];
        board_head++;
        if (latency != 4)
          fail($sformatf("response latency %0d cycles, expected 4", latency));
        if (rsp_req_id !== board_id[entry])
          fail($sformatf("response req_id %h, expected %h", rsp_req_id, board_id[entry]));
        if (board_write[entry] && rsp_hit) fail("write answered with rsp_hit");
        if (board_expect[entry] == EXPECT_HIT && !rsp_hit)
          fail($sformatf("read of line %h missed, the buffer holds it", board_address[entry]));
        if (board_expect[entry] == EXPECT_MISS && rsp_hit)
          fail($sformatf("read of line %h hit, the buffer does not hold it", board_address[entry]));
        if (board_case[entry] == EXPECT_HIT && !rsp_hit)
          fail($sformatf("read of line %h missed, the model expects a hit", board_address[entry]));
        if (board_case[entry] == EXPECT_MISS && rsp_hit)
          fail($sformatf("demand of line %h hit, the model expects a miss", board_address[entry]));
        if (board_expect[entry] == EXPECT_ANY && !rsp_hit && !board_write[entry]) begin
          int index = int'(buffer_set(board_address[entry]));
          for (int way = 0; way < 2; way++)
            if (slot_state[way * 256 + index] == VALID && slot_line[way * 256 + index] == board_address[entry])
              set_slot(way * 256 + index, INVALID, x);
          set_vague[index] = 1'b1;
        end
        if (rsp_hit) begin
          hits_seen++;
          count_add(C_HITS, 1, 1);
          data_due = 1'b1;
          data_edge = x + 1;
          data_expected = board_data[entry];
          if (latency > max_hit_latency) max_hit_latency = latency;
          if (latency + 1 > max_data_latency) max_data_latency = latency + 1;
        end else begin
          misses_seen++;
        end
      end
    end

    if (board_head != board_tail && board_edge[board_head % BOARD] + 4 < x) begin
      fail($sformatf("no response for the demand accepted at %0d", board_edge[board_head % BOARD]));
      board_head++;
    end
  endtask

  // PREFETCH COMMANDS

  task automatic check_commands(input int x, input bit pf_fire);
    logic [30:0] address = {pf_subch, pf_bank, pf_row, pf_line};
    int b = bank_of(address);
    int region = int'(pf_line[6:5]);
    bit waiting_before = previous_valid && !previous_ready;
    bit same = pf_valid && address == previous_address && pf_slot == previous_slot;
    bit revealed;
    bit withdrawn;

    if (pf_valid && unknown({address, pf_slot})) fail("unknown value on the pf_ fields");

    // Stability and withdrawal. The withdrawn command left the register at P + 1 and its
    // slot becomes invalid at P + 2, after the reservation of the command that shows now.
    withdrawn = 1'b0;
    if (waiting_before && !same) begin
      int previous_bank = bank_of(previous_address);
      if (close_edge[previous_bank] == x - 2) begin
        withdrawals_seen++;
        count_add(C_WITHDRAWN, 1, 1);
        withdrawn = slot_state[previous_slot] == PENDING || slot_state[previous_slot] == POISONED;
      end else begin
        fail($sformatf("command for line %h slot %h changed while waiting on pf_ready",
                       previous_address, previous_slot));
      end
    end
    revealed = pf_valid && !(waiting_before && same);
    if (revealed) reveal_command(x, address, b, region);
    if (withdrawn) set_slot(int'(previous_slot), INVALID, x);

    if (pf_valid) begin
      pf_idle_samples = 0;
      if (!earlier_open[b] || earlier_row[b] != pf_row)
        fail($sformatf("command for line %h of a row that is not open", address));
      if (pf_slot[7:0] != buffer_set(address))
        fail($sformatf("command slot %h is not in the set of line %h", pf_slot, address));
    end else begin
      pf_idle_samples++;
    end

    if (pf_fire) begin
      logic [511:0] data = memory_read(address);
      commands_seen++;
      count_add(C_COMMANDS, 1, 1);
      if (slot_outstanding[pf_slot]) fail($sformatf("slot %h named again before its fill returned", pf_slot));
      slot_outstanding[pf_slot] = 1'b1;
      if (command_mask[b][region][pf_line[4:0]])
        fail($sformatf("line %h commanded twice in one activation", address));
      command_mask[b][region][pf_line[4:0]] = 1'b1;
      command_slot[b][pf_line] = pf_slot;
      command_slot_known[b][pf_line] = 1'b1;
      if (measure_prefetch && workload_expected[b] > 0) workload_accepted[b]++;
      if (fills_manual) begin
        manual_slot[manual_count % RING] = pf_slot;
        manual_address[manual_count % RING] = address;
        manual_data[manual_count % RING] = data;
        manual_count++;
      end else begin
        void'(push_fill(pf_slot, address, data,
                        x + fill_latency_min + int'($urandom % (fill_latency_max - fill_latency_min + 1))));
      end
    end

    if (measure_prefetch) measure_prefetch_edge(x, pf_fire);
    if (pf_valid) last_pf_valid_edge = x;

    previous_valid = pf_valid;
    previous_ready = pf_ready;
    previous_address = address;
    previous_slot = pf_slot;
    if (pf_valid && !pf_ready) begin
      may_hide = 1'b1;
      last_hide_edge = x;
    end else if (!pf_valid) begin
      may_hide = 1'b0;
    end
  endtask

  task automatic reveal_command(input int x, input logic [30:0] address, input int b, input int region);
    int index = int'(buffer_set(address));
    int slot = int'(pf_slot);
    bit exact = !may_hide;
    int reserved = x - 1;
    int demanded = first_demand[b][address[6:0]];

    // Reservation at the edge before the command shows, unless one may hide behind it
    if (slot_state[slot] == PENDING || slot_state[slot] == POISONED) begin
      if (!(exact && slot_previous_edge[slot] == reserved
            && (slot_previous_state[slot] == INVALID || slot_previous_state[slot] == VALID)))
        fail($sformatf("command for line %h takes slot %h, which is still reserved", address, pf_slot));
    end else if (exact && !set_vague[index]) begin
      logic [1:0] ways = reservable(index, reserved, 1'b1) | reservable(index, reserved, 1'b0);
      if (!ways[pf_slot[8]])
        fail($sformatf("command for line %h reserved way %0d of set %h, allowed ways %b",
                       address, pf_slot[8], index, ways));
    end
    if (exact && last_write_edge[index] == reserved) same_edge_reservations++;
    // A hidden reservation may have been poisoned before the bench saw it.
    if (!exact && last_write_edge[index] >= last_hide_edge - 64) set_vague[index] = 1'b1;
    if (exact && slot_previous_edge[slot] == reserved && slot_previous_state[slot] == VALID
        && slot_state[slot] == INVALID)
      count_add(C_WRITE_INVALIDATIONS, -1, 0);
    set_slot(slot, PENDING, reserved);
    slot_line[slot] = address;

    // Lowest offset first within a burst, round robin between bursts
    if (int'(address[4:0]) <= last_offset[b][region])
      fail($sformatf("line %h commanded after offset %0d of its burst", address, last_offset[b][region]));
    last_offset[b][region] = int'(address[4:0]);
    last_reveal[b][region] = x;
    if (check_round_robin) check_turns(b * 4 + region);

    // Demanded lines are not prefetched
    if (exact && !bank_vague[b] && demanded >= 0) begin
      if (demanded <= trigger_edge[b][region] + 2)
        fail($sformatf("line %h demanded at %0d, by the trigger at %0d or in its window, is prefetched",
                       address, demanded, trigger_edge[b][region]));
      // Removed from the burst two edges after the demand, so picked at demanded + 1 at the latest
      else if (x >= demanded + 4)
        fail($sformatf("line %h demanded at %0d is prefetched afterwards", address, demanded));
    end

    // Trigger to first command
    if (!first_command_seen[b][region]) begin
      first_command_seen[b][region] = 1'b1;
      first_command_edge[b][region] = x;
      if (!bank_vague[b] && trigger_edge[b][region] >= 0
          && last_pf_valid_edge < trigger_edge[b][region] - 16 + 1) begin
        int latency = x - trigger_edge[b][region];
        isolated_bursts++;
        if (latency > max_prefetch_latency) max_prefetch_latency = latency;
        if (latency > 6) fail($sformatf("uncontended prefetch latency %0d cycles, limit 6", latency));
      end
    end
  endtask

  // Between two commands of one burst, every other burst gets at most one turn.
  function automatic void check_turns(input int key);
    int span = -1;
    for (int back = 1; back <= 63 && back <= reveals; back++)
      if (span < 0 && recent_region[(reveals - back) % 64] == key) span = back - 1;
    for (int first = 1; first <= span; first++)
      for (int second = first + 1; second <= span; second++)
        if (recent_region[(reveals - first) % 64] == recent_region[(reveals - second) % 64]) begin
          int other = recent_region[(reveals - first) % 64];
          fail($sformatf("bank %0d region %0d had two turns between two of bank %0d region %0d",
                         other / 4, other % 4, key / 4, key % 4));
        end
    recent_region[reveals % 64] = key;
    reveals++;
  endfunction

  task automatic measure_prefetch_edge(input int x, input bit pf_fire);
    bit holding = 1'b0;
    for (int b = 0; b < 64; b++)
      if (workload_expected[b] > 0 && workload_trigger[b] > 0 && x >= workload_trigger[b] + 6
          && workload_accepted[b] - int'(pf_fire && bank_of({pf_subch, pf_bank, pf_row, pf_line}) == b)
             < workload_expected[b])
        holding = 1'b1;
    if (holding && pf_ready) begin
      prefetch_cycles++;
      prefetch_commands += int'(pf_fire);
    end
    // Round robin gives a loaded burst its first turn within one turn of every other slot.
    for (int b = 0; b < 64; b++)
      if (workload_expected[b] > 0 && workload_trigger[b] > 0 && !first_command_seen[b][workload_region[b]]
          && x == workload_trigger[b] + 6 + BURST_SLOTS)
        fail($sformatf("burst of bank %0d waits %0d cycles for its first turn", b, x - workload_trigger[b]));
  endtask

  // AHB-LITE MONITOR
  // AHB outputs are looked at in the middle of the hclk cycle, where they hold what the
  // next rising edge samples.

  bit ahb_busy = 1'b0;
  int hclk_count = 0;
  int core_release_hclk = -1000;

  int core_fall_hclk = -1000;
  int reset_fall_edge = -1;                // rst_n falls in the low phase of hclk after this edge

  initial forever begin
    @(negedge hclk);
    if (reset_fall_edge >= 0 && hclk_count >= reset_fall_edge) begin
      #0.4;
      rst_n = 1'b0;
      reset_fall_edge = -1;
    end
  end

  always @(posedge hclk) hclk_count = hclk_count + 1;
  always @(posedge rst_n) core_release_hclk = hclk_count;
  always @(negedge rst_n) core_fall_hclk = hclk_count;

  bit ahb_previous_error_first = 1'b0;

  always @(negedge hclk) begin
    bit first;
    bit second;
    first = ahb_hresp && !ahb_hreadyout;
    second = ahb_hresp && ahb_hreadyout;
    if (unknown({ahb_hreadyout, ahb_hresp})) begin
      if (hresetn) fail($sformatf("unknown value on hreadyout %b or hresp %b", ahb_hreadyout, ahb_hresp));
    end else if (!hresetn) begin
      if (!ahb_hreadyout) fail("hreadyout low in fabric reset");
      ahb_previous_error_first = 1'b0;
    end else begin
      if (ahb_previous_error_first && !second) fail("ERROR response not held for its second cycle");
      if (second && !ahb_previous_error_first) fail("ERROR response without its first cycle");
      if (!ahb_busy && (!ahb_hreadyout || ahb_hresp)) fail("AHB slave not ready and OKAY while idle");
      ahb_previous_error_first = first;
    end
  end

  // AHB-LITE MASTER

  // Every access runs in this one process, so the access sequence exists once.
  bit           request_pending = 1'b0;
  logic [11:0]  request_address;
  bit           request_write;
  logic [2:0]   request_size;
  logic [31:0]  request_write_data;
  logic [1:0]   request_trans;
  bit           request_immediate = 1'b0;
  logic [31:0]  reply_data;
  bit           reply_error;
  int           reply_waits;
  bit           reply_abandoned;
  int           address_phase_edge;       // hclk edge that samples the last address phase

  task automatic ahb_perform(input logic [11:0] address, input bit write, input logic [2:0] size,
                            input logic [31:0] write_data, input logic [1:0] trans,
                            output logic [31:0] read_data, output bit error, output int waits,
                            output bit abandoned);
    waits = 0;
    error = 1'b0;
    abandoned = 1'b0;
    read_data = '0;
    if (!request_immediate) @(negedge hclk);
    request_immediate = 1'b0;
    while (!ahb_hreadyout) @(negedge hclk);
    ahb_busy = trans[1];
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    address_phase_edge = hclk_count + 1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    while (!ahb_hreadyout) begin
      if (!hresetn) begin
        abandoned = 1'b1;
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB access to %h hangs", address));
        break;
      end
      @(negedge hclk);
    end
    if (!hresetn) abandoned = 1'b1;
    error = ahb_hresp;
    read_data = ahb_hrdata;
    if (!abandoned && trans[1] && !error && !write && unknown(ahb_hrdata))
      fail($sformatf("unknown read data from %h", address));
    @(negedge hclk);
    ahb_busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (request_pending);
      ahb_perform(request_address, request_write, request_size, request_write_data, request_trans,
                  reply_data, reply_error, reply_waits, reply_abandoned);
      request_pending = 1'b0;
    end
  end

  task automatic ahb_access(input logic [11:0] address, input bit write, input logic [2:0] size,
                            input logic [31:0] write_data, input logic [1:0] trans,
                            output logic [31:0] read_data, output bit error, output int waits,
                            output bit abandoned);
    request_address = address;
    request_write = write;
    request_size = size;
    request_write_data = write_data;
    request_trans = trans;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = reply_data;
    error = reply_error;
    waits = reply_waits;
    abandoned = reply_abandoned;
  endtask

  // Address phase driven at once, for an access in the first cycle after a reset.
  task automatic ahb_read_now(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit abandoned;
    int waits;
    request_immediate = 1'b1;
    ahb_access(address, 1'b0, 3'd2, '0, 2'b10, data, error, waits, abandoned);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error,
                          output int waits);
    bit abandoned;
    ahb_access(address, 1'b0, 3'd2, '0, 2'b10, data, error, waits, abandoned);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output bit error,
                           output int waits);
    bit abandoned;
    logic [31:0] unused;
    ahb_access(address, 1'b1, 3'd2, data, 2'b10, unused, error, waits, abandoned);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input bit zero_wait);
    logic [31:0] data;
    bit error;
    int waits;
    ahb_read(address, data, error, waits);
    if (error) fail($sformatf("read of register %h answered ERROR", address));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h", address, data, value));
    if (zero_wait && waits != 0) fail($sformatf("fabric register %h took %0d wait states", address, waits));
  endtask

  task automatic expect_error(input logic [11:0] address, input bit write, input logic [2:0] size);
    logic [31:0] data;
    bit error;
    int waits;
    bit abandoned;
    ahb_access(address, write, size, 32'hFFFF_FFFF, 2'b10, data, error, waits, abandoned);
    if (!error) fail($sformatf("%s of %h with hsize %0d answered OKAY, expected ERROR (%0d hclk edges after rst_n rose)",
                               write ? "write" : "read", address, size, hclk_count - core_release_hclk));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    bit error;
    int waits;
    ahb_write(address, value, error, waits);
    if (error) fail($sformatf("write of register %h answered ERROR", address));
  endtask

  task automatic read_counter(input int number, output logic [31:0] value);
    bit error;
    int waits;
    ahb_read(ADDR_COUNT + 12'(4 * number), value, error, waits);
    if (error) fail($sformatf("read of COUNT%0d answered ERROR", number));
  endtask

  task automatic check_counters(input string label);
    logic [31:0] value;
    for (int n = 0; n < COUNTERS; n++) begin
      if (!count_known[n]) continue;
      read_counter(n, value);
      if (int'(value) < count_low[n] || int'(value) > count_high[n])
        fail($sformatf("%s: COUNT%0d is %0d, expected %0d to %0d", label, n, value, count_low[n],
                       count_high[n]));
    end
  endtask

  task automatic wait_sweep();
    logic [31:0] value;
    bit error;
    int waits;
    for (int poll = 0; poll < 200; poll++) begin
      ahb_read(ADDR_SWEEP, value, error, waits);
      if (!error && value[0] == 1'b0) return;
      repeat (8) @(negedge hclk);
    end
    fail("pattern table sweep does not end");
  endtask

  // TIME

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  task automatic wait_until(input int edge_number);
    while (cycle < edge_number) step();
  endtask

  task automatic wait_demand(input int ticket);
    int limit = cycle + 2000;
    while (demand_accepted[ticket % RING] < 0) begin
      if (cycle > limit) begin
        fail("demand not accepted");
        return;
      end
      step();
    end
  endtask

  task automatic wait_event(input int ticket);
    int limit = cycle + 4000;
    while (event_accepted[ticket % RING] < 0) begin
      if (cycle > limit) begin
        fail("activate or precharge not accepted");
        return;
      end
      step();
    end
  endtask

  task automatic wait_fills_delivered();
    int limit = cycle + 20000;
    while (fill_head != fill_tail || fill_waiting) begin
      if (cycle > limit) begin
        fail("fills not taken");
        return;
      end
      step();
    end
  endtask

  task automatic wait_quiet();
    int limit = cycle + 20000;
    while (demand_head != demand_tail || event_head != event_tail || board_head != board_tail
           || (!fills_held && (fill_head != fill_tail || fill_waiting)) || pf_idle_samples < 16) begin
      if (cycle > limit) begin
        fail("traffic does not settle");
        return;
      end
      step();
    end
    wait_cycles(32);
  endtask

  // SIMPLE TRAFFIC

  task automatic demand(input logic [30:0] address, input logic [9:0] id, input bit write);
    void'(push_demand(address, id, write, cycle + 1, EXPECT_ANY));
  endtask

  task automatic bank_event(input logic [1:0] op, input logic [30:0] address);
    wait_event(push_event(op, address, cycle + 1));
  endtask

  task automatic activate(input logic subch, input logic [4:0] bank, input logic [17:0] row);
    bank_event(2'd0, line_address(subch, bank, row, 7'd0));
  endtask

  task automatic precharge(input logic subch, input logic [4:0] bank);
    bank_event(2'd1, line_address(subch, bank, 18'd0, 7'd0));
  endtask

  task automatic precharge_all(input logic subch);
    bank_event(2'd2, line_address(subch, 5'd0, 18'd0, 7'd0));
  endtask

  // Trains one region: the trigger, then every other offset of the pattern, one per cycle.
  task automatic open_region(input logic subch, input logic [4:0] bank, input logic [17:0] row,
                             input logic [1:0] region, input logic [4:0] offset, input logic [9:0] id,
                             input bit write, input logic [31:0] pattern);
    demand(line_address(subch, bank, row, {region, offset}), id, write);
    for (int o = 0; o < 32; o++)
      if (pattern[o] && o != int'(offset))
        demand(line_address(subch, bank, row, {region, 5'(o)}), 10'h3A5 ^ 10'(o), 1'b0);
  endtask

  function automatic logic [17:0] row_for_set(input logic subch, input logic [4:0] bank,
                                              input logic [1:0] region, input logic [7:0] target,
                                              input logic [17:0] start);
    for (int row = int'(start); row < int'(start) + 16384; row++)
      if (buffer_set(line_address(subch, bank, 18'(row), {region, 5'd0})) == target) return 18'(row);
    return start;
  endfunction

  // CASE PLAYER
  // Each record is 128 bits: kind [127:120], gap [119:104], strict [103], aux [102:96],
  // arg [95:64], arg2 [63:32], line address [30:0]. A record takes place gap edges after
  // the edge at which the one before it finished.

  localparam int RECORDS = 4096;

  function automatic bit is_transfer(input int kind);
    return (kind >= KIND_ACTIVATE && kind <= KIND_WRITE) || kind == KIND_RESERVED;
  endfunction
  logic [127:0] records [RECORDS];

  task automatic play(input string file_name);
    int position = 0;
    int reference = cycle;
    int planned;
    logic [127:0] record;
    int kind;
    bit done = 1'b0;

    for (int i = 0; i < RECORDS; i++) records[i] = '0;
    $readmemh(file_name, records);
    if (records[0] === '0 || unknown(records[0])) begin
      fail($sformatf("case file %s is missing or empty", file_name));
      return;
    end
    case_mode = 1'b1;

    while (!done && position < RECORDS) begin
      record = records[position];
      kind = int'(record[127:120]);
      planned = reference + int'(record[119:104]);
      if (unknown(record)) begin
        fail($sformatf("record %0d of %s cannot be read", position, file_name));
        return;
      end

      if (kind == KIND_END) begin
        done = 1'b1;
      end else if (is_transfer(kind)) begin
        int group_end = position;
        int last = planned;
        int ticket [4];
        bit is_demand [4];
        while (group_end + 1 < RECORDS && records[group_end + 1][119:104] == 16'd0
               && is_transfer(int'(records[group_end + 1][127:120])) && group_end - position < 3)
          group_end++;
        wait_until(planned - 1);
        if (cycle > planned - 1 && record[103]) fail($sformatf("record %0d could not be placed in time", position));
        for (int member = position; member <= group_end; member++) begin
          logic [127:0] item = records[member];
          int member_kind = int'(item[127:120]);
          is_demand[member - position] = member_kind == KIND_READ || member_kind == KIND_WRITE;
          if (is_demand[member - position])
            ticket[member - position] = push_demand(item[30:0], item[73:64], member_kind == KIND_WRITE,
                                                      planned, int'(item[102:96]));
          else
            ticket[member - position] = push_event(member_kind == KIND_RESERVED ? 2'd3 : 2'(member_kind - KIND_ACTIVATE),
                                                   item[30:0], planned);
        end
        for (int member = position; member <= group_end; member++) begin
          int accepted;
          if (is_demand[member - position]) begin
            wait_demand(ticket[member - position]);
            accepted = demand_accepted[ticket[member - position] % RING];
          end else begin
            wait_event(ticket[member - position]);
            accepted = event_accepted[ticket[member - position] % RING];
          end
          if (records[member][103] && accepted != planned)
            fail($sformatf("record %0d accepted at %0d, planned for %0d", member, accepted, planned));
          if (accepted > last) last = accepted;
        end
        reference = last;
        position = group_end + 1;
      end else begin
        case (kind)
          KIND_WAIT: begin
            wait_until(planned);
            reference = planned;
          end
          KIND_BURST: begin
            wait_until(planned);
            check_burst(record);
            reference = planned;
          end
          KIND_SLOT: begin
            int b = bank_of(record[30:0]);
            wait_until(planned);
            if (!command_slot_known[b][record[6:0]])
              fail($sformatf("no command seen for line %h", record[30:0]));
            else if (command_slot[b][record[6:0]] != record[72:64])
              fail($sformatf("line %h reserved slot %h, the model expects %h", record[30:0],
                             command_slot[b][record[6:0]], record[72:64]));
            reference = planned;
          end
          KIND_COUNT: begin
            logic [31:0] value;
            int number = int'(record[102:96]);
            wait_until(planned);
            read_counter(number, value);
            if (value < record[95:64] || value > record[63:32])
              fail($sformatf("COUNT%0d is %0d, the model expects %0d to %0d", number, value,
                             record[95:64], record[63:32]));
            if (count_known[number] && (int'(value) < count_low[number] || int'(value) > count_high[number]))
              fail($sformatf("COUNT%0d is %0d, the bench counted %0d to %0d", number, value,
                             count_low[number], count_high[number]));
            wait_cycles(16);
            reference = cycle;
          end
          KIND_CTRL: begin
            wait_until(planned);
            write_register(ADDR_CTRL, record[95:64]);
            wait_cycles(16);
            reference = cycle;
          end
          KIND_PF_READY: begin
            wait_until(planned - 1);
            if (record[103] && cycle != planned - 1)
              fail($sformatf("pf_ready change of record %0d is late", position));
            if (pf_mode != PF_LEVEL) pf_level = pf_ready;
            pf_mode = PF_LEVEL;
            pf_level_next = record[64];
            pf_level_edge = planned + int'(record[63:32]);
            reference = planned;
          end
          KIND_HOLD: begin
            wait_until(planned - 1);
            fills_held = record[64];
            if (!fills_held) wait_fills_delivered();
            reference = cycle > planned ? cycle : planned;
          end
          KIND_SWEEP: begin
            wait_until(planned);
            wait_sweep();
            reference = cycle;
          end
          KIND_FILL: begin
            int ticket;
            wait_until(planned - 1);
            ticket = push_fill(record[72:64], record[30:0], memory_read(record[30:0]), planned);
            while (fill_accepted[ticket % RING] < 0 || fill_waiting) step();
            reference = cycle;
          end
          KIND_QUIET: begin
            wait_until(planned);
            wait_quiet();
            reference = cycle;
          end
          KIND_SEEN: begin
            int observed;
            case (int'(record[102:96]))
              0:       observed = withdrawals_seen;
              1:       observed = early_ready_drops;
              default: observed = fill_wait_releases;
            endcase
            if (observed < int'(record[95:64]))
              fail($sformatf("observation %0d seen %0d times, the case needs at least %0d", record[102:96],
                             observed, record[95:64]));
            reference = planned;
          end
          default: begin
            fail($sformatf("record %0d of %s has unknown kind %h", position, file_name, kind));
            return;
          end
        endcase
        position++;
      end
    end

    if (!done) fail($sformatf("case file %s has no end record", file_name));
    for (int b = 0; b < 64; b++) finish_activation(b);
  endtask

  task automatic check_burst(input logic [127:0] record);
    int b = bank_of(record[30:0]);
    int region = int'(record[6:5]);
    logic [31:0] must = record[95:64];
    logic [31:0] may = record[63:32];
    logic [31:0] seen = command_mask[b][region];
    if (activation_row[b] != record[24:7]) begin
      fail($sformatf("burst check for bank %0d row %h, but its last row is %h", b, record[24:7],
                     activation_row[b]));
      return;
    end
    if ((seen & must) != must || (seen & ~(must | may)) != 0)
      fail($sformatf("bank %0d row %h region %0d prefetched lines %h, the model expects %h (and may %h)",
                     b, record[24:7], region, seen, must, may));
    checked[b][region] = 1'b1;
    checked_mask[b][region] = seen;
  endtask

  // TESTS

  task automatic reset_both();
    #0.2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(negedge clk);
    #0.13;
    hresetn = 1'b1;
    repeat (3) @(negedge clk);
    #0.21;
    rst_n = 1'b1;
    for (int wait_count = 0; wait_count < 40 && !dmd_ready; wait_count++) step();
    if (!dmd_ready) fail("dmd_ready does not rise after reset");
    step();
  endtask

  task automatic expect_prefetch(input int b, input int region, input logic [31:0] lines, input string label);
    if (command_mask[b][region] != lines)
      fail($sformatf("%s: bank %0d region %0d prefetched %h, expected %h", label, b, region,
                     command_mask[b][region], lines));
  endtask

  task automatic print_figures();
    if (offered_cycles == 0 || prefetch_cycles == 0 || isolated_bursts == 0 || max_hit_latency == 0) begin
      fail($sformatf("workload figures could not be measured: %0d offered cycles, %0d holding cycles, %0d uncontended bursts, %0d hits",
                     offered_cycles, prefetch_cycles, isolated_bursts, hits_seen));
      return;
    end
    $display("FIGURE transfers_per_kilocycle %0d", transfers * 1000 / offered_cycles);
    $display("FIGURE prefetches_per_kilocycle %0d", prefetch_commands * 1000 / prefetch_cycles);
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    $display("FIGURE data_latency_cycles %0d", max_data_latency);
    $display("FIGURE prefetch_latency_cycles %0d", max_prefetch_latency);
    $display("FIGURE cycles %0d", cycle);
    $display("summary workload: %0d transfers in %0d offered cycles, %0d commands in %0d holding cycles",
             transfers, offered_cycles, prefetch_commands, prefetch_cycles);
  endtask

  // WORKLOAD
  // Eight keys (offset 0, requester 100 + k) learn full regions. Group A then prefetches
  // alone into buffer block k, is read back alone, and group B prefetches into the
  // same blocks while the demand stream reads group A. Group C then replaces by the
  // replacement bit in every set.

  task automatic train_workload_keys();
    activate(1'b0, 5'd0, 18'h10);
    activate(1'b0, 5'd1, 18'h11);
    for (int k = 0; k < 8; k++)
      open_region(1'b0, 5'(k / 4), 18'h10 + 18'(k / 4), 2'(k % 4), 5'd0, 10'h100 + 10'(k), 1'b0, 32'hFFFF_FFFF);
    wait_quiet();
    precharge(1'b0, 5'd0);
    precharge(1'b0, 5'd1);
    wait_cycles(300);
  endtask

  task automatic test_workload();
    logic [17:0] rows [27];
    int stream;

    wait_sweep();
    measure_transfers = 1'b1;
    train_workload_keys();

    for (int k = 0; k < 27; k++) begin
      rows[k] = row_for_set(1'b1, 5'(k), 2'(k % 4), 8'((k % 8) * 32), 18'h200 + 18'(k) * 18'h100);
      if (k < 16) activate(1'b1, 5'(k), rows[k]);
    end

    // Fills alone
    measure_prefetch = 1'b1;
    check_round_robin = 1'b1;
    for (int k = 0; k < 8; k++) workload_expected[32 + k] = 31;
    for (int k = 0; k < 24; k++) workload_region[32 + k] = k % 4;
    for (int k = 0; k < 8; k++) begin
      demand(line_address(1'b1, 5'(k), rows[k], {2'(k % 4), 5'd0}), 10'h100 + 10'(k), 1'b0);
      wait_cycles(4);
    end
    wait_quiet();

    // Demands alone
    for (int k = 0; k < 8; k++)
      for (int o = 1; o < 32; o++)
        demand(line_address(1'b1, 5'(k), rows[k], {2'(k % 4), 5'(o)}), 10'(o * 8 + k), 1'b0);
    wait_quiet();

    // Both
    for (int k = 8; k < 16; k++) workload_expected[32 + k] = 31;
    stream = 0;
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 8; k++) begin
        if (round == 0) demand(line_address(1'b1, 5'(k + 8), rows[k + 8], {2'(k % 4), 5'd0}), 10'h100 + 10'(k), 1'b0);
        for (int o = 1; o < 32; o++) begin
          demand(line_address(1'b1, 5'(k), rows[k], {2'(k % 4), 5'(o)}), 10'(stream), 1'b0);
          stream++;
        end
        while (demand_tail - demand_head > 64) step();
      end
    end
    wait_quiet();
    for (int k = 8; k < 16; k++)
      if (workload_accepted[32 + k] != 31)
        fail($sformatf("bank %0d burst issued %0d of 31 lines", 32 + k, workload_accepted[32 + k]));
    measure_prefetch = 1'b0;
    measure_transfers = 1'b0;
    check_round_robin = 1'b0;

    // Group B read back, so every replacement bit names way 0, then group C replaces it
    for (int k = 8; k < 16; k++)
      for (int o = 1; o < 32; o++)
        demand(line_address(1'b1, 5'(k), rows[k], {2'(k % 4), 5'(o)}), 10'(o * 16 + k), 1'b0);
    wait_quiet();
    measure_prefetch = 1'b1;
    check_round_robin = 1'b1;
    for (int k = 16; k < 24; k++) begin
      workload_expected[32 + k] = 31;
      activate(1'b1, 5'(k), rows[k]);
    end
    for (int k = 16; k < 24; k++) begin
      demand(line_address(1'b1, 5'(k), rows[k], {2'(k % 4), 5'd0}), 10'h100 + 10'(k % 8), 1'b0);
      wait_cycles(3);
    end
    wait_quiet();
    for (int k = 16; k < 24; k++)
      if (workload_accepted[32 + k] != 31)
        fail($sformatf("bank %0d burst issued %0d of 31 lines", 32 + k, workload_accepted[32 + k]));
    measure_prefetch = 1'b0;
    check_round_robin = 1'b0;

    // Reads and writes over groups C and A
    for (int o = 1; o < 32; o++)
      for (int k = 0; k < 24; k += (k == 7 ? 9 : 1))
        demand(line_address(1'b1, 5'(k), rows[k], {2'(k % 4), 5'(o)}), 10'(o * 32 + k), (o + k) % 6 == 0);
    wait_quiet();

    // Close groups B and C before group A, so the keys end with group A's full footprints
    for (int k = 8; k < 24; k++) precharge(1'b1, 5'(k));
    precharge_all(1'b1);
    wait_cycles(400);

    // Uncontended triggers
    for (int k = 24; k < 27; k++) begin
      activate(1'b1, 5'(k), rows[k]);
      wait_cycles(20);
      demand(line_address(1'b1, 5'(k), rows[k], {2'(k % 4), 5'd0}), 10'h100 + 10'(k % 8), 1'b0);
      wait_quiet();
      expect_prefetch(32 + k, k % 4, 32'hFFFF_FFFE, "uncontended burst");
    end
    for (int k = 24; k < 27; k++)
      for (int o = 1; o < 32; o += 3)
        demand(line_address(1'b1, 5'(k), rows[k], {2'(k % 4), 5'(o)}), 10'(o), 1'b0);
    wait_quiet();

    count_known[C_BURSTS] = 1'b1;
    count_low[C_BURSTS] = 27;
    count_high[C_BURSTS] = 27;
    count_known[C_BURSTS_DROPPED] = 1'b1;
    count_known[C_LINES_DROPPED] = 1'b1;
    check_counters("workload");
    print_figures();
  endtask

  // CORE RESET ALONE

  bit ctrl_resets_start = 1'b0;
  bit ctrl_resets_done = 1'b0;

  task automatic test_core_reset();
    logic [17:0] rows [4];
    logic [8:0] late_slot;
    logic [30:0] late_address;
    logic [511:0] late_data;
    logic [31:0] value;
    bit error, in_flight_error;
    int waits, first, ticket;

    wait_sweep();
    activate(1'b0, 5'd0, 18'h20);
    open_region(1'b0, 5'd0, 18'h20, 2'd0, 5'd0, 10'h155, 1'b0, 32'hFFFF_FFFF);
    wait_quiet();
    precharge(1'b0, 5'd0);
    wait_cycles(200);
    write_register(ADDR_CTRL, 32'h0000_0001);

    // Traffic with prefetches outstanding
    fill_latency_min = 40;
    fill_latency_max = 60;
    pf_mode = PF_RANDOM;
    pf_percent = 70;
    for (int k = 0; k < 4; k++) begin
      rows[k] = 18'h300 + 18'(k);
      activate(1'b1, 5'(k), rows[k]);
    end
    for (int k = 0; k < 4; k++)
      demand(line_address(1'b1, 5'(k), rows[k], {2'(k), 5'd0}), 10'h155, 1'b0);
    for (int n = 0; n < 40; n++)
      demand(line_address(1'b1, 5'(n % 4), rows[n % 4], {2'((n % 4) + 1), 5'(n)}), 10'(n), n % 5 == 0);
    wait_cycles(45);
    if (fill_head == fill_tail) fail("no prefetch outstanding when the core reset comes");
    late_slot = ring_fill_slot[fill_head % RING];
    late_address = ring_fill_address[fill_head % RING];
    late_data = ring_fill_data[fill_head % RING];

    // rst_n during a counter read that waits on the crossing
    fork
      ahb_write(ADDR_CTRL, 32'h0000_0061, in_flight_error, waits);
      begin
        repeat (2) @(negedge hclk);
        #0.29;
        rst_n = 1'b0;
      end
    join
    clear_rings();
    pf_mode = PF_ON;
    fill_latency_min = 8;
    fill_latency_max = 24;

    repeat (6) @(negedge hclk);
    expect_error(ADDR_COUNT + 12'd12, 1'b0, 3'd2);
    expect_error(ADDR_CTRL, 1'b0, 3'd2);
    expect_read(ADDR_STATUS, 32'h1, 32'h1, 1'b1);
    expect_read(ADDR_ID, 32'h4650_4501, 32'hFFFF_FFFF, 1'b1);

    // An access on every port in the first cycle after the reset
    void'(push_demand(line_address(1'b1, 5'd0, rows[0], 7'd3), 10'h3C3, 1'b0, cycle + 1, EXPECT_MISS));
    first = push_event(2'd0, line_address(1'b1, 5'd5, 18'h555, 7'd0), cycle + 1);
    ticket = push_fill(late_slot, late_address, late_data, cycle + 1);
    wait_cycles(12);
    @(negedge hclk);
    #0.3;
    rst_n = 1'b1;

    // Reads from the first hclk edge after the release, CTRL at the fourth and the eighth
    for (int i = 0; i < 9; i++) pipeline_address[i] = (i == 3 || i == 6) ? ADDR_CTRL : ADDR_STATUS;
    ahb_pipeline(9, 1'b1);
    if (pipeline_edge[0] != core_release_hclk + 1 || pipeline_edge[3] != core_release_hclk + 4)
      fail($sformatf("reads after the core reset start at hclk edge %0d, CTRL at %0d, rst_n rose after edge %0d",
                     pipeline_edge[0], pipeline_edge[3], core_release_hclk));
    check_seen_window(9, core_fall_hclk, core_release_hclk);
    expect_read(ADDR_ID, 32'h4650_4501, 32'hFFFF_FFFF, 1'b1);
    wait_event(first);
    while (fill_accepted[ticket % RING] < 0) step();
    if (event_accepted[first % RING] > reset_release_edge + 8)
      fail("activate offered at the end of the reset waits too long");

    error = 1'b1;
    for (int poll = 0; poll < 40 && error; poll++) ahb_read(ADDR_CTRL, value, error, waits);
    if (error) fail("CTRL still answers ERROR long after the core reset");
    else if (value !== 32'h0000_0011) fail($sformatf("CTRL is %h after the core reset, expected 00000011", value));
    expect_read(ADDR_SWEEP, 32'h1, 32'h1, 1'b0);

    // Triggers in the sweep and after it find the table empty
    demand(line_address(1'b1, 5'd5, 18'h555, 7'd0), 10'h155, 1'b0);
    wait_quiet();
    wait_sweep();
    activate(1'b1, 5'd6, 18'h556);
    demand(line_address(1'b1, 5'd6, 18'h556, 7'd32), 10'h155, 1'b0);
    wait_quiet();
    expect_prefetch(37, 0, 32'h0, "trigger in the sweep");
    expect_prefetch(38, 1, 32'h0, "trigger after the sweep");
    expect_read(ADDR_STATUS, 32'h0, 32'h1, 1'b1);
    count_known[C_BURSTS] = 1'b1;
    check_counters("after core reset");
    if (count_low[C_FILLS_DROPPED] != 1) fail("the late fill was not seen as dropped");

    // Reads across a second fall of rst_n, CTRL last
    for (int i = 0; i < 8; i++) pipeline_address[i] = i < 6 ? ADDR_STATUS : ADDR_CTRL;
    reset_fall_edge = hclk_count + 2;
    ahb_pipeline(8, 1'b0);
    check_seen_window(8, core_fall_hclk, -1);
    if (pipeline_edge[7] < core_fall_hclk + 3) fail("the last CTRL read came too early to test the reset window");
    repeat (8) @(negedge hclk);
    rst_n = 1'b1;
    wait_sweep();

    // The CTRL accesses run in a process of their own. With line coverage, Verilator split the
    // code of this process between a fork's set-up and its branches, and the build failed.
    ctrl_resets_start = 1'b1;
    wait (ctrl_resets_done);
  endtask

  // CTRL ACCESSES ACROSS A CORE RESET

  task automatic test_ctrl_across_resets();
    logic [31:0] value;
    bit error;
    int waits;
    realtime drop;                          // when the fabric drops a request on a core reset

    // rst_n falls just after the fabric has first sampled the core's acknowledge of a CTRL
    // read. The read ends OKAY at the second hclk edge after the fall and returns the value
    // that the core read before its reset.
    write_register(ADDR_CTRL, 32'h0000_0051);
    fork
      ahb_read(ADDR_CTRL, value, error, waits);
      begin
        repeat (2) @(negedge hclk);
        @(posedge hclk);                  // request up
        repeat (3) @(posedge clk);        // acknowledged
        @(posedge hclk);                  // acknowledge sampled
        #0.3;
        rst_n = 1'b0;
      end
    join
    if (error) fail("CTRL read acknowledged before rst_n fell answered ERROR");
    else if (value !== 32'h0000_0051)
      fail($sformatf("CTRL read acknowledged before rst_n fell gave %h, expected 00000051", value));
    repeat (8) @(negedge hclk);
    rst_n = 1'b1;
    wait_sweep();

    // Short core reset while a CTRL write waits on the crossing. The fabric sees the core in
    // reset and drops the write's request at the third hclk edge after rst_n falls, and rst_n
    // rises less than two clk cycles before that. The write is answered ERROR and must not
    // reach CTRL after the reset.
    fork
      ahb_write(ADDR_CTRL, 32'h0000_0061, error, waits);
      begin
        repeat (2) @(negedge hclk);
        drop = $realtime + 2.5 * hclk_period_ns;
        #0.29;
        rst_n = 1'b0;
        forever begin
          @(posedge clk);
          if ($realtime + period_ns > drop - 2.0 * period_ns + 0.3 && $realtime + period_ns < drop - 0.3) break;
        end
        #0.1;
        rst_n = 1'b1;
      end
    join
    if (!error) fail("CTRL write across a short core reset answered OKAY");
    error = 1'b1;
    for (int poll = 0; poll < 40 && error; poll++) ahb_read(ADDR_CTRL, value, error, waits);
    if (error) fail("CTRL still answers ERROR long after the short core reset");
    else if (value !== 32'h0000_0011)
      fail($sformatf("CTRL is %h after a short core reset during a write to it, expected 00000011", value));
    wait_sweep();
  endtask

  initial begin
    wait (ctrl_resets_start);
    test_ctrl_across_resets();
    ctrl_resets_done = 1'b1;
  end

  // The fabric side sees the core in reset from at most two hclk edges after rst_n falls
  // until four after it rises, so a read whose address phase is at edge a sees it from
  // a = fall + 3 to a = rise + 4. A rise_edge below 0 means the reset has not ended.
  task automatic check_seen_window(input int count, input int fall_edge, input int rise_edge);
    for (int i = 0; i < count; i++) begin
      int a = pipeline_edge[i];
      bit seen = a >= fall_edge + 3 && (rise_edge < 0 || a <= rise_edge + 4);
      bit clear = a <= fall_edge || (rise_edge >= 0 && a >= rise_edge + 5);
      string where = $sformatf("%0d hclk edges after rst_n %s", rise_edge >= 0 ? a - rise_edge : a - fall_edge,
                               rise_edge >= 0 ? "rose" : "fell");
      if (pipeline_address[i] == ADDR_STATUS) begin
        if (pipeline_error[i]) fail($sformatf("STATUS read %s answered ERROR", where));
        else if (seen && pipeline_data[i] !== 32'h1) fail($sformatf("STATUS reads %h %s", pipeline_data[i], where));
        else if (clear && pipeline_data[i] !== 32'h0) fail($sformatf("STATUS reads %h %s", pipeline_data[i], where));
      end else begin
        if (seen && !pipeline_error[i]) fail($sformatf("core register read %s answered OKAY", where));
        else if (clear && pipeline_error[i]) fail($sformatf("core register read %s answered ERROR", where));
      end
    end
  endtask

  // FABRIC RESET ALONE

  task automatic test_fabric_reset();
    logic [31:0] value;
    bit error;
    int waits;

    wait_sweep();
    activate(1'b0, 5'd0, 18'h20);
    open_region(1'b0, 5'd0, 18'h20, 2'd1, 5'd3, 10'h0AB, 1'b0, 32'h0000_0FF8);
    wait_quiet();
    precharge(1'b0, 5'd0);
    wait_cycles(200);
    write_register(ADDR_CTRL, 32'h0000_0001);

    // Core traffic that goes on through the fabric reset
    pf_mode = PF_RANDOM;
    pf_percent = 60;
    for (int k = 0; k < 6; k++) activate(1'b1, 5'(k), 18'h400 + 18'(k));
    for (int n = 0; n < 300; n++) begin
      int k = n % 6;
      if (n < 6) demand(line_address(1'b1, 5'(k), 18'h400 + 18'(k), {2'd1, 5'd3}), 10'h0AB, 1'b0);
      else demand(line_address(1'b1, 5'(k), 18'h400 + 18'(k), {2'(n % 4), 5'(n % 32)}), 10'(n), n % 7 == 0);
    end
    wait_cycles(20);

    // hresetn during the wait states of a counter read
    fork
      begin
        bit abandoned;
        logic [31:0] unused;
        ahb_access(ADDR_COUNT, 1'b0, 3'd2, '0, 2'b10, unused, error, waits, abandoned);
        if (!abandoned && !error) fail("counter read across hresetn finished with OKAY data");
      end
      begin
        repeat (2) @(negedge hclk);
        #0.71;
        hresetn = 1'b0;
      end
    join
    repeat (12) @(negedge hclk);
    #0.43;
    hresetn = 1'b1;
    ahb_read_now(ADDR_ID, value, error);
    if (error || value !== 32'h4650_4501)
      fail($sformatf("ID read in the first cycle after hresetn gave %h, %s", value, error ? "ERROR" : "OKAY"));
    expect_read(ADDR_ID, 32'h4650_4501, 32'hFFFF_FFFF, 1'b1);
    ahb_read(ADDR_CTRL, value, error, waits);
    if (error) fail("CTRL read after the fabric reset answered ERROR");
    else if (value !== 32'h0000_0001) fail($sformatf("CTRL is %h after the fabric reset, expected 00000001", value));
    expect_read(ADDR_STATUS, 32'h0, 32'h1, 1'b1);
    pf_mode = PF_ON;
    wait_quiet();
    check_counters("after fabric reset");

    // The release cases run in a process of their own. With them in this one, the generated
    // code of the fork above was split from its set-up and did not compile.
    release_cases_start = 1'b1;
    wait (release_cases_done);
  endtask

  // ACCESSES JUST AFTER A FABRIC RESET
  // COUNT0 is read last before each pulse and differs from CTRL and COUNT3, so an access answered
  // with the previous access's read data shows.

  localparam int ACCESS_CTRL_READ = 0, ACCESS_CTRL_WRITE = 1, ACCESS_COUNT_READ = 2;

  bit release_cases_start = 1'b0;
  bit release_cases_done = 1'b0;
  bit runt_armed = 1'b0;
  bit runt_in_wait = 1'b0;                 // hreadyout low when the runt pulse began

  task automatic test_fabric_release();
    logic [31:0] ctrl, demands, fills;

    // Accesses at the first and second edge after a release
    ctrl = 32'h0000_0001;
    read_counter(C_FILLS, fills);
    read_counter(C_DEMANDS, demands);
    if (demands == ctrl || demands == fills)
      fail($sformatf("COUNT0 is %h, equal to CTRL %h or COUNT3 %h, so stale read data would pass", demands, ctrl, fills));
    for (int edge_after = 1; edge_after <= 2; edge_after++) begin
      access_after_release(ACCESS_CTRL_READ, edge_after, '0, demands, fills, ctrl);
      access_after_release(ACCESS_CTRL_WRITE, edge_after, edge_after == 1 ? 32'h0000_0051 : 32'h0000_0030,
                           demands, fills, ctrl);
      access_after_release(ACCESS_COUNT_READ, edge_after, '0, demands, fills, ctrl);
    end

    // Runt hresetn pulses in wait states
    runt_during_access(1'b1, 32'h0000_0061, demands, ctrl);
    runt_during_access(1'b0, '0, demands, ctrl);
  endtask

  initial begin
    wait (release_cases_start);
    test_fabric_release();
    release_cases_done = 1'b1;
  end

  // Low for three hclk cycles, released 0.1 ns after a rising edge as an AHB-Lite fabric does
  task automatic fabric_pulse(output int release_edge);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    release_edge = hclk_count;
  endtask

  task automatic access_after_release(input int kind, input int edge_after, input logic [31:0] write_value,
                                      input logic [31:0] demands, input logic [31:0] fills,
                                      inout logic [31:0] ctrl);
    logic [11:0] address;
    logic [31:0] data, expected;
    bit error, abandoned;
    int waits, release_edge;
    string what;

    address = ADDR_CTRL;
    expected = ctrl;
    what = "read of CTRL";
    if (kind == ACCESS_CTRL_WRITE) what = $sformatf("write of %h to CTRL", write_value);
    if (kind == ACCESS_COUNT_READ) begin
      address = ADDR_COUNT + 12'(4 * C_FILLS);
      expected = fills;
      what = "read of COUNT3";
    end
    what = {what, $sformatf(" at hclk edge %0d after hresetn rose", edge_after)};

    read_counter(C_DEMANDS, data);
    if (data !== demands) fail($sformatf("COUNT0 is %h before a fabric reset, expected %h", data, demands));
    fabric_pulse(release_edge);
    if (edge_after == 2) @(negedge hclk);

    ahb_access(address, kind == ACCESS_CTRL_WRITE, 3'd2, write_value, 2'b10, data, error, waits, abandoned);
    if (address_phase_edge != release_edge + edge_after)
      fail($sformatf("%s: address phase sampled at hclk edge %0d, hresetn rose after edge %0d", what,
                     address_phase_edge, release_edge));
    if (error) begin
      fail($sformatf("%s answered ERROR after %0d wait states", what, waits));
    end else if (kind == ACCESS_CTRL_WRITE) begin
      ahb_read(ADDR_CTRL, data, error, waits);
      if (error) fail({"CTRL read after the ", what, " answered ERROR"});
      else if (data !== write_value)
        fail($sformatf("CTRL reads %h after the %s, %h before it", data, what, ctrl));
      if (!error) ctrl = data;
    end else if (data !== expected) begin
      fail($sformatf("%s gave %h after %0d wait states, expected %h", what, data, waits, expected));
    end
  endtask

  // A low pulse on hresetn that no hclk rising edge samples leaves the access alone. CTRL is
  // read last before the COUNT0 read, so stale read data shows there too.
  task automatic runt_during_access(input bit write, input logic [31:0] write_value, input logic [31:0] demands,
                                    inout logic [31:0] ctrl);
    logic [31:0] data;
    bit error, abandoned;
    int waits;
    string what;

    what = "COUNT0 read";
    if (write) what = "CTRL write";
    runt_armed = 1'b1;
    ahb_access(write ? ADDR_CTRL : ADDR_COUNT, write, 3'd2, write_value, 2'b10, data, error, waits, abandoned);
    wait (!runt_armed);
    if (!runt_in_wait) fail({"runt hresetn pulse came after the wait states of the ", what});
    if (error) fail($sformatf("%s across a runt hresetn pulse answered ERROR after %0d wait states", what, waits));
    else if (!write && data !== demands)
      fail($sformatf("%s across a runt hresetn pulse gave %h after %0d wait states, expected %h", what, data, waits,
                     demands));

    ahb_read(ADDR_CTRL, data, error, waits);
    if (write) ctrl = write_value;
    if (error) fail({"CTRL read after a runt hresetn pulse in a ", what, " answered ERROR"});
    else if (data !== ctrl)
      fail($sformatf("CTRL reads %h after a runt hresetn pulse in a %s, expected %h", data, what, ctrl));
    if (!error) ctrl = data;
  endtask

  // The runt pulse runs in a process of its own rather than in a fork beside the access, which
  // keeps forks out of the long test processes. It is low 0.4 to 0.9 ns after a rising edge,
  // clear of the falling edge where the master looks at hresetn.
  initial forever begin
    wait (runt_armed);
    repeat (2) @(negedge hclk);
    @(posedge hclk);
    #0.4;
    runt_in_wait = !ahb_hreadyout;
    hresetn = 1'b0;
    #0.5;
    hresetn = 1'b1;
    runt_armed = 1'b0;
  end

  // AHB-LITE REGISTERS

  localparam int PIPELINE = 12;
  logic [11:0] pipeline_address [PIPELINE];
  logic [31:0] pipeline_data [PIPELINE];
  bit          pipeline_error [PIPELINE];
  int          pipeline_edge [PIPELINE];      // hclk edge of the address phase

  // Reads back to back. With immediate the first address phase is driven at once, so the
  // caller picks its edge.
  task automatic ahb_pipeline(input int count, input bit immediate);
    int issued = 0;
    int completed = 0;
    int current = 0;
    bit active = 1'b0;
    int limit = 0;
    ahb_busy = 1'b1;
    if (!immediate) @(negedge hclk);
    while (completed < count && limit < 400) begin
      if (ahb_hreadyout) begin
        if (active) begin
          pipeline_data[current] = ahb_hrdata;
          pipeline_error[current] = ahb_hresp;
          completed++;
          active = 1'b0;
        end
        if (issued < count) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = pipeline_address[issued];
          ahb_hwrite = 1'b0;
          ahb_hsize = 3'd2;
          pipeline_edge[issued] = hclk_count + 1;
          current = issued;
          issued++;
          active = 1'b1;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
        end
      end
      @(negedge hclk);
      limit++;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (completed < count) fail("pipelined AHB reads do not complete");
    @(negedge hclk);
    ahb_busy = 1'b0;
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    bit error, abandoned;
    int waits;

    // Core registers answer ERROR until four hclk cycles after the core reset is seen to end.
    repeat (12) @(negedge hclk);
    expect_read(ADDR_SWEEP, 32'h1, 32'h1, 1'b0);
    expect_read(ADDR_ID, 32'h4650_4501, 32'hFFFF_FFFF, 1'b1);
    for (int low = 1; low < 4; low++) expect_read(ADDR_ID | 12'(low), 32'h4650_4501, 32'hFFFF_FFFF, 1'b1);
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b1);
    expect_read(ADDR_CTRL, 32'h11, 32'hFFFF_FFFF, 1'b0);
    wait_sweep();
    expect_read(ADDR_SWEEP, 32'h0, 32'hFFFF_FFFF, 1'b0);

    // CTRL fields
    write_register(ADDR_CTRL, 32'h71);
    expect_read(ADDR_CTRL, 32'h71, 32'hFFFF_FFFF, 1'b0);
    write_register(ADDR_CTRL | 12'h2, 32'h40);
    expect_read(ADDR_CTRL, 32'h40, 32'hFFFF_FFFF, 1'b0);
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h71, 32'hFFFF_FFFF, 1'b0);
    write_register(ADDR_CTRL, 32'h11);
    expect_read(ADDR_CTRL, 32'h11, 32'hFFFF_FFFF, 1'b0);

    // CTRL writes at every phase of hclk against clk. The read before each leaves other data
    // on the write bus until the write's data phase.
    for (int k = 0; k < 8; k++) begin
      logic [31:0] written = {25'd0, 3'(k), 3'd0, 1'b1};
      repeat (k) @(negedge hclk);
      expect_read(ADDR_ID, 32'h4650_4501, 32'hFFFF_FFFF, 1'b1);
      write_register(ADDR_CTRL, written);
      expect_read(ADDR_CTRL, written, 32'hFFFF_FFFF, 1'b0);
    end
    write_register(ADDR_CTRL, 32'h11);

    // Traffic for the counters
    activate(1'b0, 5'd3, 18'h33);
    for (int n = 0; n < 10; n++) demand(line_address(1'b0, 5'd3, 18'h33, 7'(n * 9)), 10'(n), n == 4);
    void'(push_fill(9'h1A5, line_address(1'b0, 5'd1, 18'h1, 7'd1), '0, cycle + 2));
    wait_quiet();

    // Read-only registers keep their values
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_SWEEP, 32'hFFFF_FFFF);
    for (int n = 0; n < COUNTERS; n += 13) write_register(ADDR_COUNT + 12'(4 * n), 32'hFFFF_FFFF);
    write_register(ADDR_COUNT + 12'd20, 32'h0);
    expect_read(ADDR_ID, 32'h4650_4501, 32'hFFFF_FFFF, 1'b1);
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b1);
    expect_read(ADDR_SWEEP, 32'h0, 32'hFFFF_FFFF, 1'b0);
    check_counters("after read-only writes");

    // Sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(ADDR_ID, 1'b0, 3'(size));
      expect_error(ADDR_STATUS, 1'b1, 3'(size));
      expect_error(ADDR_CTRL, 1'b1, 3'(size));
      expect_error(ADDR_COUNT + 12'd4, 1'b0, 3'(size));
    end
    expect_read(ADDR_CTRL, 32'h11, 32'hFFFF_FFFF, 1'b0);

    // Unmapped addresses
    for (int i = 0; i < 12; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h010;
        1: address = 12'h014;
        2: address = 12'h01C;
        3: address = 12'h080;
        4: address = 12'h0FC;
        5: address = 12'h138;
        6: address = 12'h13C;
        7: address = 12'h140;
        8: address = 12'h1FC;
        9: address = 12'h200;
        10: address = 12'h800;
        default: address = 12'hFFC;
      endcase
      expect_error(address, 1'b0, 3'd2);
      expect_error(address, 1'b1, 3'd2);
    end
    expect_read(ADDR_CTRL, 32'h11, 32'hFFFF_FFFF, 1'b0);

    // IDLE, BUSY and unselected transfers change nothing
    ahb_access(ADDR_CTRL, 1'b1, 3'd2, 32'h60, 2'b00, value, error, waits, abandoned);
    ahb_access(ADDR_CTRL, 1'b1, 3'd2, 32'h60, 2'b01, value, error, waits, abandoned);
    ahb_hsel = 1'b0;
    @(negedge hclk);
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_CTRL;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h60;
    @(negedge hclk);
    expect_read(ADDR_CTRL, 32'h11, 32'hFFFF_FFFF, 1'b0);

    // Back-to-back transfers, with an ERROR and a crossing among them
    pipeline_address[0] = ADDR_ID;
    pipeline_address[1] = ADDR_STATUS;
    pipeline_address[2] = 12'h020;
    pipeline_address[3] = ADDR_CTRL;
    pipeline_address[4] = ADDR_ID;
    ahb_pipeline(5, 1'b0);
    if (pipeline_error[0] || pipeline_data[0] !== 32'h4650_4501) fail("pipelined ID read");
    if (pipeline_error[1] || pipeline_data[1] !== 32'h0) fail("pipelined STATUS read");
    if (!pipeline_error[2]) fail("pipelined unmapped read answered OKAY");
    if (pipeline_error[3] || pipeline_data[3] !== 32'h11) fail("pipelined CTRL read");
    if (pipeline_error[4] || pipeline_data[4] !== 32'h4650_4501) fail("pipelined ID read after CTRL");
    pipeline_address[0] = ADDR_COUNT;
    pipeline_address[1] = ADDR_COUNT + 12'd12;
    pipeline_address[2] = ADDR_SWEEP;
    pipeline_address[3] = ADDR_COUNT + 12'd16;
    pipeline_address[4] = ADDR_ID;
    ahb_pipeline(5, 1'b0);
    if (pipeline_error[0] || int'(pipeline_data[0]) != count_low[C_DEMANDS]) fail("pipelined COUNT0 read");
    if (pipeline_error[1] || int'(pipeline_data[1]) != count_low[C_FILLS]) fail("pipelined COUNT3 read");
    if (pipeline_error[2] || pipeline_data[2][0] !== 1'b0) fail("pipelined SWEEP read");
    if (pipeline_error[3] || int'(pipeline_data[3]) != count_low[C_FILLS_DROPPED]) fail("pipelined COUNT4 read");
    if (pipeline_error[4] || pipeline_data[4] !== 32'h4650_4501) fail("pipelined ID read after the counters");
  endtask

  // CLOSE QUEUE IN THE SWEEP
  // Training waits for the 256-cycle sweep after rst_n, so the bench knows the close queue's
  // count exactly until then. Five entries leave three free and sch_ready stays 1; the sixth
  // lowers it, and it stays 0 until training frees entries after the sweep. A precharge of a
  // closed bank takes no entry, and a precharge all takes one for all the banks it closes.
  task automatic close_queue_in_sweep();
    int sixth, held;
    if (close_count != 0 || cycle > reset_release_edge + 60)
      fail("the close queue test does not start just after a reset");
    // The exact count holds up to 250 edges after the release, before the sweep can end.
    queue_exact_until = reset_release_edge + 250;
    for (int b = 16; b < 21; b++) activate(1'b0, 5'(b), 18'h2000 + 18'(b));
    activate(1'b1, 5'd16, 18'h3016);
    activate(1'b1, 5'd17, 18'h3017);
    precharge(1'b0, 5'd16);
    precharge(1'b0, 5'd17);
    precharge(1'b0, 5'd18);
    precharge(1'b0, 5'd16);
    precharge_all(1'b1);
    precharge(1'b0, 5'd19);
    if (close_count != 5) fail($sformatf("%0d closes took an entry, expected 5", close_count));
    wait_cycles(16);
    sixth = push_event(2'd1, line_address(1'b0, 5'd20, 18'd0, 7'd0), cycle + 1);
    wait_event(sixth);
    // sch_ready is still 1 at the two edges after the sixth close. An activate offered from
    // the third on, with six entries queued, waits for the sweep to end.
    wait_cycles(2);
    held = push_event(2'd0, line_address(1'b0, 5'd21, 18'h2021, 7'd0), cycle + 1);
    wait_until(queue_exact_until);
    if (event_accepted[held % RING] >= 0)
      fail($sformatf("activate accepted at edge %0d with six close events queued in the sweep",
                     event_accepted[held % RING]));
    queue_exact_until = -1000;
    wait_event(held);
    if (event_accepted[held % RING] <= reset_release_edge + 256)
      fail("activate accepted before the sweep ended");
    wait_quiet();
  endtask

  // SAME-EDGE COLLISIONS

  task automatic trigger_at(input logic [30:0] address, input logic [9:0] id, input int due);
    void'(push_demand(address, id, 1'b0, due, EXPECT_ANY));
  endtask

  // Reserved operations beside demands that wait behind an early entry of their bank. Neither
  // needs a lookup, so the trainer keeps its pattern-table cycles and the trigger after the
  // stream finds the key that the precharge trained.
  task automatic reserved_beside_training();
    int close, ticket;
    int tickets [74];

    activate(1'b0, 5'd4, 18'h44);
    open_region(1'b0, 5'd4, 18'h44, 2'd2, 5'd3, 10'h0E4, 1'b0, 32'h0000_0F08);
    activate(1'b1, 5'd24, 18'h124);
    activate(1'b1, 5'd25, 18'h125);
    demand(line_address(1'b1, 5'd24, 18'h224, 7'd0), 10'h0E6, 1'b0);
    wait_quiet();

    close = cycle + 4;
    ticket = push_event(2'd1, line_address(1'b0, 5'd4, '0, '0), close);
    for (int n = 1; n <= 72; n++) begin
      void'(push_event(2'd3, line_address(1'b1, 5'd24, 18'h324, 7'd0), close + n));
      tickets[n] = push_demand(line_address(1'b1, 5'd24, 18'h324, 7'(32 + n % 32)), 10'(n), 1'b0, close + n,
                               EXPECT_ANY);
    end
    tickets[73] = push_demand(line_address(1'b1, 5'd25, 18'h125, {2'd1, 5'd3}), 10'h0E4, 1'b0, close + 73,
                              EXPECT_ANY);
    wait_quiet();
    if (event_accepted[ticket % RING] != close)
      fail("precharge beside the reserved operations not accepted at its edge");
    for (int n = 1; n <= 73; n++)
      if (demand_accepted[tickets[n] % RING] != close + n)
        fail($sformatf("demand %0d beside the reserved operations accepted at %0d, planned for %0d", n,
                       demand_accepted[tickets[n] % RING], close + n));
    expect_prefetch(57, 1, 32'h0000_0F00, "trigger after a training beside reserved operations");

    activate(1'b1, 5'd24, 18'h224);
    wait_quiet();
    precharge(1'b1, 5'd24);
    precharge(1'b1, 5'd25);
    wait_cycles(100);
  endtask

  // Demands on the picks of every burst slot. With a burst in each slot, every burst is served
  // once in BURST_SLOTS cycles. A demand reaches the line that its burst picks at edge g, and a
  // second one, accepted at g, the line after the one picked instead. Both lines are left out
  // and every other line goes. A free cycle follows each pair, so waiting fills never lower
  // dmd_ready.
  task automatic demands_on_picks();
    logic [17:0] rows [BURST_SLOTS / 4];
    int          bank [BURST_SLOTS];
    int          region [BURST_SLOTS];
    int          order [BURST_SLOTS];
    int          tickets [2 * BURST_SLOTS];
    int          planned [2 * BURST_SLOTS];
    int          shift [3] = '{0, 11, 22};
    int          newest, count;

    activate(1'b0, 5'd5, 18'h55);
    open_region(1'b0, 5'd5, 18'h55, 2'd0, 5'd0, 10'h0E7, 1'b0, 32'hFFFF_FFFF);
    wait_quiet();
    precharge(1'b0, 5'd5);
    wait_cycles(200);

    // Three bursts share each block of 32 sets. Their offsets are turned against each other, so
    // that a set is reached by them at least three turns apart and no line is dropped.
    for (int k = 0; k < BURST_SLOTS / 4; k++) begin
      rows[k] = row_for_set(1'b1, 5'(16 + k), 2'd0, 8'((k % 2) * 128 + shift[(k / 2) % 3]),
                            18'h700 + 18'(k) * 18'h100);
      activate(1'b1, 5'(16 + k), rows[k]);
    end
    check_round_robin = 1'b1;
    for (int j = 0; j < BURST_SLOTS; j++) begin
      bank[j] = 48 + j / 4;
      region[j] = j % 4;
      demand(line_address(1'b1, 5'(16 + j / 4), rows[j / 4], {2'(j % 4), 5'd0}), 10'h0E7, 1'b0);
    end
    wait_cycles(BURST_SLOTS + 100);

    // The last BURST_SLOTS commands, one per edge, name every burst once.
    newest = cycle;
    count = 0;
    for (int x = newest - BURST_SLOTS + 1; x <= newest; x++)
      for (int j = 0; j < BURST_SLOTS; j++)
        if (last_reveal[bank[j]][region[j]] == x) begin
          if (count < BURST_SLOTS) order[count] = j;
          count++;
        end
    if (count != BURST_SLOTS) begin
      fail($sformatf("%0d of %0d bursts had a command in the last %0d edges", count, BURST_SLOTS, BURST_SLOTS));
      return;
    end

    // A command shown at x was picked at edge x - 3, and its burst picks again every
    // BURST_SLOTS edges. The burst of order i is reached 2 + i % 3 turns later.
    count = 0;
    for (int round = 0; round < 3; round++)
      for (int i = round; i < BURST_SLOTS; i += 3) begin
        int j = order[i];
        int g = last_reveal[bank[j]][region[j]] - 3 + BURST_SLOTS * (2 + round);
        int offset = last_offset[bank[j]][region[j]] + 2 + round;
        if (offset + 2 > 31) begin
          fail($sformatf("burst of bank %0d region %0d is too far on for the test", bank[j], region[j]));
          return;
        end
        planned[count] = g - 1;
        tickets[count] = push_demand(line_address(1'b1, 5'(16 + j / 4), rows[j / 4], {2'(region[j]), 5'(offset)}),
                                     10'(count), 1'b0, g - 1, EXPECT_ANY);
        planned[count + 1] = g;
        tickets[count + 1] = push_demand(line_address(1'b1, 5'(16 + j / 4), rows[j / 4],
                                                      {2'(region[j]), 5'(offset + 2)}), 10'(count + 1), 1'b0, g,
                                         EXPECT_ANY);
        count += 2;
      end
    wait_quiet();
    check_round_robin = 1'b0;
    for (int n = 0; n < count; n++)
      if (demand_accepted[tickets[n] % RING] != planned[n])
        fail($sformatf("demand on a pick accepted at %0d, planned for %0d", demand_accepted[tickets[n] % RING],
                       planned[n]));
    for (int j = 0; j < BURST_SLOTS; j++) begin
      logic [31:0] lines = 32'hFFFF_FFFE;
      for (int o = 1; o < 32; o++)
        if (first_demand[bank[j]][{2'(region[j]), 5'(o)}] >= 0) lines[o] = 1'b0;
      expect_prefetch(bank[j], region[j], lines, "burst with demands on its picks");
    end

    for (int k = 0; k < BURST_SLOTS / 4; k++) precharge(1'b1, 5'(16 + k));
    wait_cycles(300);
  endtask

  task automatic test_collide();
    logic [17:0] row_w, row_v, row_z, row_a, row_b;
    logic [7:0] target;
    int latency, t, first, start, count;

    close_queue_in_sweep();
    wait_sweep();
    activate(1'b0, 5'd0, 18'h40);
    activate(1'b0, 5'd1, 18'h41);
    for (int k = 0; k < 4; k++)
      open_region(1'b0, 5'd0, 18'h40, 2'(k), 5'd0, 10'h0C0 + 10'(k), 1'b0, 32'h0000_000F);
    open_region(1'b0, 5'd1, 18'h41, 2'd0, 5'd0, 10'h0D0, 1'b0, 32'hFFFF_FFFF);
    open_region(1'b0, 5'd1, 18'h41, 2'd1, 5'd0, 10'h0D1, 1'b0, 32'hFFFF_FFFF);
    wait_quiet();
    precharge(1'b0, 5'd0);
    precharge(1'b0, 5'd1);
    wait_cycles(300);

    // Reservation and a write's poison of its set at one edge (set with no line)
    target = 8'h40;
    row_a = row_for_set(1'b1, 5'd0, 2'd0, target, 18'h100);
    row_b = row_for_set(1'b1, 5'd1, 2'd0, target, 18'h100);
    activate(1'b1, 5'd0, row_a);
    activate(1'b1, 5'd1, row_b);
    t = cycle + 4;
    trigger_at(line_address(1'b1, 5'd0, row_a, 7'd0), 10'h0C0, t);
    wait_quiet();
    latency = first_command_edge[32][0] - t;
    if (latency < 3 || latency > 6) fail($sformatf("trigger to command latency %0d", latency));
    for (int o = 1; o < 4; o++) demand(line_address(1'b1, 5'd0, row_a, 7'(o)), 10'(o), 1'b1);
    wait_quiet();
    t = cycle + 4;
    trigger_at(line_address(1'b1, 5'd1, row_b, 7'd0), 10'h0C0, t);
    void'(push_demand(line_address(1'b1, 5'd0, row_a, 7'd1), 10'h011, 1'b1, t + latency - 3, EXPECT_MISS));
    wait_quiet();
    void'(push_demand(line_address(1'b1, 5'd1, row_b, 7'd1), 10'h012, 1'b0, cycle + 1, EXPECT_HIT));
    wait_quiet();

    // Reservation and a write's invalidation of the same way at one edge
    target = 8'h80;
    row_w = row_for_set(1'b1, 5'd2, 2'd1, target, 18'h100);
    row_v = row_for_set(1'b1, 5'd3, 2'd1, target, 18'h100);
    row_z = row_for_set(1'b1, 5'd4, 2'd1, target, 18'h100);
    activate(1'b1, 5'd2, row_w);
    activate(1'b1, 5'd3, row_v);
    activate(1'b1, 5'd4, row_z);
    demand(line_address(1'b1, 5'd2, row_w, 7'd32), 10'h0C1, 1'b0);
    wait_quiet();
    demand(line_address(1'b1, 5'd3, row_v, 7'd32), 10'h0C1, 1'b0);
    wait_quiet();
    t = cycle + 4;
    trigger_at(line_address(1'b1, 5'd4, row_z, 7'd32), 10'h0C1, t);
    void'(push_demand(line_address(1'b1, 5'd2, row_w, 7'd33), 10'h021, 1'b1, t + latency - 3, EXPECT_MISS));
    wait_quiet();
    void'(push_demand(line_address(1'b1, 5'd4, row_z, 7'd33), 10'h022, 1'b0, cycle + 1, EXPECT_HIT));
    void'(push_demand(line_address(1'b1, 5'd2, row_w, 7'd33), 10'h023, 1'b0, cycle + 2, EXPECT_MISS));
    void'(push_demand(line_address(1'b1, 5'd3, row_v, 7'd33), 10'h024, 1'b0, cycle + 3, EXPECT_ANY));
    wait_quiet();
    if (same_edge_reservations < 2) fail("the reservation never met a write at one edge");

    // Fill accepted before a demand to its line: hit when the fill's E2 is at the demand's E1
    activate(1'b1, 5'd5, 18'h505);
    fills_manual = 1'b1;
    manual_count = 0;
    demand(line_address(1'b1, 5'd5, 18'h505, 7'd64), 10'h0C2, 1'b0);
    wait_quiet();
    fills_manual = 1'b0;
    if (manual_count != 3) fail($sformatf("%0d commands for a three-line pattern", manual_count));
    t = cycle + 4;
    void'(push_fill(manual_slot[0], manual_address[0], manual_data[0], t));
    void'(push_demand(manual_address[0], 10'h031, 1'b0, t, EXPECT_MISS));
    void'(push_demand(manual_address[0], 10'h032, 1'b0, t + 1, EXPECT_MISS));
    void'(push_demand(manual_address[0], 10'h033, 1'b0, t + 4, EXPECT_HIT));
    wait_quiet();
    t = cycle + 4;
    void'(push_fill(manual_slot[1], manual_address[1], manual_data[1], t));
    void'(push_demand(manual_address[1], 10'h034, 1'b0, t + 1, EXPECT_HIT));
    void'(push_fill(manual_slot[2], manual_address[2], manual_data[2], t + 10));
    void'(push_demand(manual_address[2], 10'h035, 1'b1, t + 10, EXPECT_MISS));
    void'(push_demand(manual_address[2], 10'h036, 1'b0, t + 14, EXPECT_MISS));
    wait_quiet();

    // Fills wait behind a demand every cycle and go within the limit
    activate(1'b1, 5'd6, 18'h606);
    activate(1'b1, 5'd7, 18'h607);
    fills_held = 1'b1;
    demand(line_address(1'b1, 5'd6, 18'h606, 7'd0), 10'h0D0, 1'b0);
    demand(line_address(1'b1, 5'd7, 18'h607, 7'd96), 10'h0C3, 1'b0);
    wait_quiet();
    for (int n = 0; n < 400; n++) begin
      demand(line_address(1'b1, 5'd6, 18'h606, 7'(1 + n % 31)), 10'(n), n % 23 == 11);
      if (n == 8) fills_held = 1'b0;
      if (n % 16 == 0) step();
    end
    wait_quiet();

    // Fills alone are taken every cycle
    activate(1'b1, 5'd8, 18'h808);
    fills_held = 1'b1;
    demand(line_address(1'b1, 5'd8, 18'h808, 7'd32), 10'h0D1, 1'b0);
    wait_quiet();
    first = fill_head;
    count = fill_tail - fill_head;
    fills_held = 1'b0;
    wait_fills_delivered();
    start = fill_accepted[first % RING];
    if (count != 31) fail($sformatf("%0d fills held for a 31-line burst", count));
    else if (fill_accepted[(first + count - 1) % RING] - start != count - 1)
      fail($sformatf("%0d fills alone took %0d cycles", count, fill_accepted[(first + count - 1) % RING] - start + 1));
    wait_quiet();

    for (int b = 0; b < 9; b++) precharge(1'b1, 5'(b));
    wait_cycles(400);
    check_counters("collisions");

    reserved_beside_training();
    demands_on_picks();
    check_counters("reserved operations and demands on picks");
  endtask

  // RANDOM TRAFFIC
  // Bursts of random patterns share the buffer sets while random demands, writes,
  // precharges, fill latencies and pf_ready run against the bench's own buffer model.

  task automatic test_stress();
    logic [31:0] patterns [8];
    logic [4:0]  offsets [8];
    logic [17:0] rows [32];
    logic [1:0]  regions [32];
    bit          opened [32];
    int          b, k;

    wait_sweep();
    // conf_min 0 keeps every key bursting while its pattern follows the random footprints.
    write_register(ADDR_CTRL, 32'h0000_0001);
    activate(1'b0, 5'd0, 18'h10);
    activate(1'b0, 5'd1, 18'h11);
    for (int key = 0; key < 8; key++) begin
      offsets[key] = 5'($urandom % 32);
      patterns[key] = $urandom | $urandom | (32'h1 << offsets[key]);
      open_region(1'b0, 5'(key / 4), 18'h10 + 18'(key / 4), 2'(key % 4), offsets[key], 10'h200 + 10'(key),
                  1'b0, patterns[key]);
    end
    wait_quiet();
    precharge(1'b0, 5'd0);
    precharge(1'b0, 5'd1);
    wait_cycles(300);
    for (int i = 0; i < 32; i++) opened[i] = 1'b0;

    for (int round = 0; round < 6; round++) begin
      pf_mode = (round % 3 == 0) ? PF_ON : PF_RANDOM;
      pf_percent = 45 + 10 * round;
      fill_latency_min = 1 + round;
      fill_latency_max = 12 + 8 * round;
      for (int i = 0; i < 12; i++) begin
        b = (round * 7 + i * 3) % 32;
        if (opened[b]) continue;
        regions[b] = 2'($urandom % 4);
        rows[b] = row_for_set(1'b1, 5'(b), regions[b], 8'(($urandom % 8) * 32), 18'($urandom % 200000));
        activate(1'b1, 5'(b), rows[b]);
        opened[b] = 1'b1;
        k = int'($urandom % 8);
        demand(line_address(1'b1, 5'(b), rows[b], {regions[b], offsets[k]}), 10'h200 + 10'(k), 1'b0);
        wait_cycles(int'($urandom % 6));
      end
      wait_cycles(40 + int'($urandom % 80));
      for (int n = 0; n < 240; n++) begin
        int choice = int'($urandom % 100);
        b = int'($urandom % 32);
        for (int tries = 0; tries < 4 && !opened[b]; tries++) b = int'($urandom % 32);
        if (choice < 4) begin
          void'(push_demand(line_address(1'b1, 5'(b), 18'($urandom), 7'($urandom)), 10'($urandom), 1'b0,
                            cycle + 1, EXPECT_ANY));
        end else if (choice < 6 && opened[b]) begin
          void'(push_event(2'd1, line_address(1'b1, 5'(b), '0, '0), cycle + 1));
          opened[b] = 1'b0;
        end else if (opened[b]) begin
          logic [1:0] region = (choice < 80) ? regions[b] : 2'($urandom % 4);
          logic [4:0] offset = 5'($urandom % 32);
          // Mostly lines that were prefetched, so that reads hit and writes invalidate
          for (int tries = 0; tries < 8 && choice < 70 && !command_mask[32 + b][region][offset]; tries++)
            offset = 5'($urandom % 32);
          void'(push_demand(line_address(1'b1, 5'(b), rows[b], {region, offset}), 10'($urandom),
                            choice % 7 == 0, cycle + 1, EXPECT_ANY));
        end
        if (n % 2 == 0) step();
      end
      wait_quiet();
      precharge_all(1'b1);
      for (int i = 0; i < 32; i++) opened[i] = 1'b0;
      wait_cycles(60);
    end
    pf_mode = PF_ON;
    wait_cycles(400);
    check_counters("random traffic");
  endtask

  task automatic play_case(input string name);
    play({"tests/cases/", name, ".hex"});
    wait_quiet();
  endtask

  // Each test runs in its own process, which keeps the generated simulation code in pieces
  // that compile quickly.
  localparam int TEST_WORKLOAD = 0, TEST_CASE = 1, TEST_CORE_RESET = 2, TEST_FABRIC_RESET = 3;
  localparam int TEST_AHB = 4, TEST_COLLIDE = 5, TEST_STRESS = 6, TEST_UNKNOWN = 7;

  bit started = 1'b0;
  int test_number = TEST_UNKNOWN;

  function automatic int number_of(input string name);
    if (name == "workload") return TEST_WORKLOAD;
    if (name == "buffer" || name == "training" || name == "precharge" || name == "early" || name == "reopen")
      return TEST_CASE;
    if (name == "core_reset") return TEST_CORE_RESET;
    if (name == "fabric_reset") return TEST_FABRIC_RESET;
    if (name == "ahb") return TEST_AHB;
    if (name == "collide") return TEST_COLLIDE;
    if (name == "stress") return TEST_STRESS;
    return TEST_UNKNOWN;
  endfunction

  initial begin
    wait (started && test_number == TEST_WORKLOAD);
    test_workload();
    finish_run();
  end

  initial begin
    wait (started && test_number == TEST_CASE);
    play_case(test_name);
    finish_run();
  end

  initial begin
    wait (started && test_number == TEST_CORE_RESET);
    test_core_reset();
    finish_run();
  end

  initial begin
    wait (started && test_number == TEST_FABRIC_RESET);
    test_fabric_reset();
    finish_run();
  end

  initial begin
    wait (started && test_number == TEST_AHB);
    test_ahb();
    finish_run();
  end

  initial begin
    wait (started && test_number == TEST_COLLIDE);
    test_collide();
    finish_run();
  end

  initial begin
    wait (started && test_number == TEST_STRESS);
    test_stress();
    finish_run();
  end

  initial begin
    wait (started && test_number == TEST_UNKNOWN);
    fail({"unknown test ", test_name});
    finish_run();
  end

  // MAIN

  localparam int BUDGET_CYCLES = 40000;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    test_number = number_of(test_name);
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock is not locked to the core clock.
  initial begin
    #0.37;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  initial begin
    #1;
    wait (cycle >= BUDGET_CYCLES);
    fail($sformatf("watchdog after %0d cycles", BUDGET_CYCLES));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  initial begin
    #0.01;
    reset_both();
    started = 1'b1;
  end

  task automatic finish_run();
    $display("summary %s: %0d cycles, %0d hits, %0d misses, %0d commands, %0d fills, %0d withdrawn",
             test_name, cycle, hits_seen, misses_seen, commands_seen, fills_seen, withdrawals_seen);
    $display("summary %s: longest fill wait %0d, fill releases %0d, early replays %0d, early demand ready drops %0d, same-edge reservations %0d",
             test_name, longest_fill_wait, fill_wait_releases, early_replays, early_ready_drops, same_edge_reservations);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

endmodule
