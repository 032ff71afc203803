// Footprints, trigger detection and the early demand queue of the open rows.

module footprint_tracker (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              demand_valid,
  input  logic              demand_subch,
  input  logic [4:0]        demand_bank,
  input  logic [17:0]       demand_row,
  input  logic [6:0]        demand_line,
  input  logic [9:0]        demand_req_id,
  input  logic              demand_write,
  output logic              demand_hold,

  input  logic              event_valid,
  input  logic [1:0]        event_op,
  input  logic              event_subch,
  input  logic [4:0]        event_bank,
  input  logic [17:0]       event_row,
  input  logic [63:0]       bank_open,
  input  logic [63:0][17:0] bank_row,

  output logic              lookup_claim,
  output logic              lookup_valid,
  output logic [7:0]        lookup_index,
  output logic [7:0]        lookup_tag,
  output logic [5:0]        lookup_bank,
  output logic [17:0]       lookup_row,
  output logic [1:0]        lookup_region,
  output logic [4:0]        lookup_offset,

  output logic              track_valid,
  output logic [5:0]        track_bank,
  output logic [17:0]       track_row,
  output logic [6:0]        track_line,

  input  logic              footprint_read_valid,
  input  logic [5:0]        footprint_read_bank,
  output logic [63:0]       footprint_read_lo,
  output logic [63:0]       footprint_read_hi,
  output logic [63:0]       signature_read,
  output logic [255:0]      touched,

  output logic              count_trigger,
  output logic              count_early_drop
);

  localparam logic [1:0] OP_ACTIVATE      = 2'd0;
  localparam logic [1:0] OP_PRECHARGE     = 2'd1;
  localparam logic [1:0] OP_PRECHARGE_ALL = 2'd2;

  localparam int QUEUE_DEPTH = 4;
  localparam logic [2:0] WAIT_LIMIT = 3'd4;

  // EVENT DECODE
  logic [5:0] event_bank_id;
  logic       event_activate;
  logic       event_precharge;
  logic       event_precharge_all;

  assign event_bank_id = {event_subch, event_bank};
  assign event_activate = event_valid & (event_op == OP_ACTIVATE);
  assign event_precharge = event_valid & (event_op == OP_PRECHARGE);
  assign event_precharge_all = event_valid & (event_op == OP_PRECHARGE_ALL);

  // DEMAND VIEW OF ITS BANK
  // The event register holds the activate or precharge accepted at the same
  // edge as the demand, and the demand must see it, so it overrides the state.
  logic [5:0]  demand_bank_id;
  logic [10:0] demand_signature;
  logic        demand_event_bank;
  logic        demand_event_opens;
  logic        demand_event_closes;
  logic        demand_state_on_row;
  logic        demand_on_row;
  logic [7:0]  demand_key;
  logic        demand_touched;

  assign demand_bank_id = {demand_subch, demand_bank};
  assign demand_signature = {demand_write, demand_req_id};
  assign demand_event_bank = event_bank_id == demand_bank_id;
  assign demand_event_opens = event_activate & demand_event_bank;
  assign demand_event_closes = (event_precharge & demand_event_bank) | (event_precharge_all & (event_subch == demand_subch));
  assign demand_state_on_row = bank_open[demand_bank_id] & (bank_row[demand_bank_id] == demand_row);
  assign demand_on_row = demand_event_opens ? (event_row == demand_row) : (demand_state_on_row & !demand_event_closes);
  assign demand_key = {demand_bank_id, demand_line[6:5]};
  assign demand_touched = touched[demand_key] & !demand_event_opens;

  // EARLY QUEUE STATE
  // Entries are kept compacted in arrival order, entry 0 oldest.
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_ready;
  logic [QUEUE_DEPTH-1:0] entry_touched;                  // copy of the touched flag of its region
  logic [2:0]             entry_wait [QUEUE_DEPTH];       // cycles waited while ready, saturating
  logic [5:0]             entry_bank [QUEUE_DEPTH];
  logic [17:0]            entry_row [QUEUE_DEPTH];
  logic [6:0]             entry_line [QUEUE_DEPTH];
  logic [10:0]            entry_signature [QUEUE_DEPTH];

  // EVENTS AGAINST THE ENTRIES
  logic [QUEUE_DEPTH-1:0] entry_drop;
  logic [QUEUE_DEPTH-1:0] entry_wake;
  logic [QUEUE_DEPTH-1:0] entry_demand_bank;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic same_bank;
    logic same_row;
    logic closes;

    assign same_bank = entry_bank[i] == event_bank_id;
    assign same_row = entry_row[i] == event_row;
    assign closes = (event_precharge & same_bank) | (event_precharge_all & (entry_bank[i][5] == event_subch));
    assign entry_drop[i] = entry_valid[i] & ((entry_ready[i] & closes) | (event_activate & same_bank & !same_row));
    assign entry_wake[i] = entry_valid[i] & event_activate & same_bank & same_row;
    assign entry_demand_bank[i] = entry_valid[i] & !entry_drop[i] & (entry_bank[i] == demand_bank_id);
  end

  // OLDEST READY ENTRY
  logic [QUEUE_DEPTH-1:0] head_select;
  logic [5:0]             replay_bank;
  logic [17:0]            replay_row;
  logic [6:0]             replay_line;
  logic [10:0]            replay_signature;
  logic                   head_waited;
  logic                   head_touched;

  always_comb begin
    logic older_ready;
    older_ready = 1'b0;
    replay_bank = '0;
    replay_row = '0;
    replay_line = '0;
    replay_signature = '0;
    head_waited = 1'b0;
    head_touched = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_select[i] = entry_valid[i] & entry_ready[i] & !older_ready;
      older_ready = older_ready | (entry_valid[i] & entry_ready[i]);
      replay_bank = replay_bank | (entry_bank[i] & {6{head_select[i]}});
      replay_row = replay_row | (entry_row[i] & {18{head_select[i]}});
      replay_line = replay_line | (entry_line[i] & {7{head_select[i]}});
      replay_signature = replay_signature | (entry_signature[i] & {11{head_select[i]}});
      head_waited = head_waited | (head_select[i] & (entry_wait[i] == WAIT_LIMIT));
      head_touched = head_touched | (head_select[i] & entry_touched[i]);
    end
  end

  // A ready entry is open on its row in the state, so only the event can stop
  // its replay. Each entry keeps its own copy of the touched flag of its
  // region, which takes the 256-way select off the replay path.
  logic replay_candidate;
  logic replay_touched;
  logic replay_trigger;

  assign replay_candidate = |(head_select & ~entry_drop);
  assign replay_touched = head_touched & !(event_activate & (event_bank_id == replay_bank));
  assign replay_trigger = replay_candidate & !replay_touched;

  // APPLY A DEMAND OR A REPLAY
  // The oldest ready entry is replayed only when the demand register is empty,
  // so the valid flop selects between the two candidates. demand_applies
  // arrives last and only reaches registers.
  logic        demand_trigger;
  logic        demand_applies;
  logic        replay_go;
  logic        apply;
  logic        apply_trigger;
  logic [5:0]  apply_bank;
  logic [17:0] apply_row;
  logic [6:0]  apply_line;
  logic [10:0] apply_signature;

  assign demand_trigger = !demand_touched;
  assign demand_applies = demand_valid & demand_on_row & !(|entry_demand_bank);
  assign replay_go = replay_candidate & !demand_valid;
  assign apply = demand_applies | replay_go;
  assign apply_trigger = demand_valid ? (demand_applies & demand_trigger) : replay_trigger;
  assign apply_bank = demand_valid ? demand_bank_id : replay_bank;
  assign apply_row = demand_valid ? demand_row : replay_row;
  assign apply_line = demand_valid ? demand_line : replay_line;
  assign apply_signature = demand_valid ? demand_signature : replay_signature;

  // PATTERN LOOKUP
  function automatic logic [7:0] pattern_index(input logic [4:0] offset, input logic [10:0] signature);
    pattern_index = signature[7:0] ^ {offset, signature[10:8]};
  endfunction

  // The pattern table port is claimed without the row compare, which comes too
  // late for the macro address. The claim covers every trigger. It is also
  // raised for a demand to an open bank on another row, and when an event in
  // the same cycle closes the bank or drops a queue entry.
  logic [255:0] region_claimable;
  logic         demand_queued;
  logic         demand_claim;
  logic         replay_claim;

  for (genvar b = 0; b < 64; b++) begin : g_region_claimable
    assign region_claimable[4*b +: 4] = {4{bank_open[b]}} & ~touched[4*b +: 4];
  end

  always_comb begin
    demand_queued = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      demand_queued = demand_queued | (entry_valid[i] & (entry_bank[i] == demand_bank_id));
    end
  end

  assign demand_claim = (region_claimable[demand_key] | demand_event_opens) & !(demand_queued & !event_valid);
  assign replay_claim = (|head_select) & (!head_touched | event_activate);
  assign lookup_claim = demand_valid ? demand_claim : replay_claim;
  assign lookup_valid = apply_trigger;
  assign lookup_index = pattern_index(apply_line[4:0], apply_signature);
  assign lookup_tag = {apply_signature[10:8], apply_line[4:0]};
  assign lookup_bank = apply_bank;
  assign lookup_row = apply_row;
  assign lookup_region = apply_line[6:5];
  assign lookup_offset = apply_line[4:0];

  // TOUCHED FLAGS
  // A trigger that sees an activate of its bank at the same edge sets its flag after the clear.
  logic [7:0]   apply_key;
  logic [255:0] touched_set;

  assign apply_key = {apply_bank, apply_line[6:5]};
  assign touched_set = {255'd0, apply_trigger} << apply_key;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      touched <= '0;
    end else begin
      for (int b = 0; b < 64; b++) begin
        if (event_activate && 6'(b) == event_bank_id) begin
          touched[4*b +: 4] <= touched_set[4*b +: 4];
        end else begin
          touched[4*b +: 4] <= touched[4*b +: 4] | touched_set[4*b +: 4];
        end
      end
    end
  end

  // TRACK REGISTERS
  logic        track_trigger;
  logic [10:0] track_signature;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      track_valid <= 1'b0;
      track_trigger <= 1'b0;
    end else begin
      track_valid <= apply;
      track_trigger <= apply_trigger;
    end
  end

  always_ff @(posedge clk) begin
    track_bank <= apply_bank;
    track_row <= apply_row;
    track_line <= apply_line;
    track_signature <= apply_signature;
  end

  assign count_trigger = track_trigger;

  // FOOTPRINT AND SIGNATURE REGISTER FILES
  // The register files are written from the track registers, one edge after
  // the touched flags, to keep the apply decision off the macro pins. A demand
  // that counts for a row is applied at or before the edge that accepts the
  // row's precharge (P) and written by P+1. The trainer reads the closed bank
  // at P+3 at the earliest (queued at P+1, started at P+2), so the read never
  // meets such a write at one edge and always sees it.
  // A trigger rewrites the whole region field with its one offset, so the
  // footprint of an older row never needs clearing. Later demands set one bit.
  function automatic logic [63:0] footprint_mask(input logic half, input logic [4:0] offset, input logic trigger);
    logic [31:0] field;
    field = trigger ? 32'hffff_ffff : (32'd1 << offset);
    footprint_mask = half ? {field, 32'd0} : {32'd0, field};
  endfunction

  function automatic logic [63:0] footprint_data(input logic [4:0] offset);
    footprint_data = {2{32'd1 << offset}};
  endfunction

  function automatic logic [63:0] signature_mask(input logic [1:0] region);
    signature_mask = 64'hffff << (16 * region);
  endfunction

  sram_64x64 u_footprint_lo (
    .clk          (clk),
    .read_enable  (footprint_read_valid),
    .read_address (footprint_read_bank),
    .read_data    (footprint_read_lo),
    .write_enable (track_valid & !track_line[6]),
    .write_address(track_bank),
    .write_mask   (footprint_mask(track_line[5], track_line[4:0], track_trigger)),
    .write_data   (footprint_data(track_line[4:0]))
  );

  sram_64x64 u_footprint_hi (
    .clk          (clk),
    .read_enable  (footprint_read_valid),
    .read_address (footprint_read_bank),
    .read_data    (footprint_read_hi),
    .write_enable (track_valid & track_line[6]),
    .write_address(track_bank),
    .write_mask   (footprint_mask(track_line[5], track_line[4:0], track_trigger)),
    .write_data   (footprint_data(track_line[4:0]))
  );

  sram_64x64 u_signature (
    .clk          (clk),
    .read_enable  (footprint_read_valid),
    .read_address (footprint_read_bank),
    .read_data    (signature_read),
    .write_enable (track_trigger),
    .write_address(track_bank),
    .write_mask   (signature_mask(track_line[6:5])),
    .write_data   ({4{track_line[4:0], track_signature}})
  );

  // QUEUE UPDATE
  // An entry leaves when it is replayed or dropped, and the rest close up in order.
  logic [QUEUE_DEPTH-1:0] entry_keep;
  logic                   queue_room;
  logic                   demand_enqueue;
  logic                   demand_untracked;

  assign entry_keep = entry_valid & ~entry_drop & ~(head_select & {QUEUE_DEPTH{replay_go}});
  assign queue_room = !(&entry_keep);
  assign demand_enqueue = demand_valid & !demand_applies & queue_room;
  assign demand_untracked = demand_valid & !demand_applies & !queue_room;

  // Flags of each entry as it stays, and its place once the queue closes up.
  logic [QUEUE_DEPTH-1:0] held_ready;
  logic [QUEUE_DEPTH-1:0] held_touched;
  logic [2:0]             held_wait [QUEUE_DEPTH];
  logic [2:0]             held_position [QUEUE_DEPTH];
  logic [2:0]             held_count;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_held
    assign held_ready[i] = entry_ready[i] | entry_wake[i];
    assign held_touched[i] = (entry_touched[i] & !(event_activate & (entry_bank[i] == event_bank_id))) | (apply_trigger & (apply_key == {entry_bank[i], entry_line[i][6:5]}));
    assign held_wait[i] = !entry_ready[i] ? 3'd0 : ((entry_wait[i] == WAIT_LIMIT) ? WAIT_LIMIT : entry_wait[i] + 3'd1);
  end

  always_comb begin
    held_count = 3'd0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      held_position[i] = held_count;
      held_count = held_count + {2'b00, entry_keep[i]};
    end
  end

  logic [QUEUE_DEPTH-1:0] next_valid;
  logic [QUEUE_DEPTH-1:0] next_ready;
  logic [QUEUE_DEPTH-1:0] next_touched;
  logic [2:0]             next_wait [QUEUE_DEPTH];
  logic [5:0]             next_bank [QUEUE_DEPTH];
  logic [17:0]            next_row [QUEUE_DEPTH];
  logic [6:0]             next_line [QUEUE_DEPTH];
  logic [10:0]            next_signature [QUEUE_DEPTH];

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      next_valid[j] = 1'b0;
      next_ready[j] = 1'b0;
      next_touched[j] = 1'b0;
      next_wait[j] = 3'd0;
      next_bank[j] = entry_bank[j];
      next_row[j] = entry_row[j];
      next_line[j] = entry_line[j];
      next_signature[j] = entry_signature[j];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (entry_keep[i] && held_position[i] == 3'(j)) begin
          next_valid[j] = 1'b1;
          next_ready[j] = held_ready[i];
          next_touched[j] = held_touched[i];
          next_wait[j] = held_wait[i];
          next_bank[j] = entry_bank[i];
          next_row[j] = entry_row[i];
          next_line[j] = entry_line[i];
          next_signature[j] = entry_signature[i];
        end
      end
      if (demand_enqueue && held_count == 3'(j)) begin
        next_valid[j] = 1'b1;
        next_ready[j] = demand_on_row;
        next_touched[j] = demand_touched | (apply_trigger & (apply_key == demand_key));
        next_bank[j] = demand_bank_id;
        next_row[j] = demand_row;
        next_line[j] = demand_line;
        next_signature[j] = demand_signature;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
      entry_touched <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_wait[i] <= 3'd0;
      end
    end else begin
      entry_valid <= next_valid;
      entry_ready <= next_ready;
      entry_touched <= next_touched;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_wait[i] <= next_wait[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_bank[i] <= next_bank[i];
      entry_row[i] <= next_row[i];
      entry_line[i] <= next_line[i];
      entry_signature[i] <= next_signature[i];
    end
  end

  // DEMAND HOLD
  // A hold frees one demand cycle two cycles later, and the oldest entry is
  // still waiting until then, so no further hold is raised in between.
  logic [1:0] hold_history;

  assign demand_hold = head_waited & !(|hold_history);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_history <= 2'b00;
    end else begin
      hold_history <= {hold_history[0], demand_hold};
    end
  end

  // EARLY DROP COUNT
  // Several entries can be dropped at one edge while the counter takes one
  // pulse per cycle, so the excess waits here. It never exceeds the queue depth.
  logic [2:0] drop_count;
  logic [2:0] drop_backlog;
  logic [2:0] drop_total;

  always_comb begin
    drop_count = {2'b00, demand_untracked};
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      drop_count = drop_count + {2'b00, entry_drop[i]};
    end
  end

  assign drop_total = drop_backlog + drop_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_backlog <= 3'd0;
      count_early_drop <= 1'b0;
    end else begin
      drop_backlog <= drop_total - {2'b00, drop_total != 3'd0};
      count_early_drop <= drop_total != 3'd0;
    end
  end

endmodule
