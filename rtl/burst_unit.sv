// Burst slots, the one-line-per-cycle pick and the prefetch command register.

module burst_unit #(
  parameter int BURST_SLOTS = 24
) (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              event_valid,
  input  logic [1:0]        event_op,
  input  logic              event_subch,
  input  logic [4:0]        event_bank,

  input  logic [5:0]        lookup_bank,

  input  logic              candidate_valid,
  input  logic [5:0]        candidate_bank,
  input  logic [17:0]       candidate_row,
  input  logic [1:0]        candidate_region,
  input  logic [31:0]       candidate_mask,

  input  logic              track_valid,
  input  logic [5:0]        track_bank,
  input  logic [17:0]       track_row,
  input  logic [6:0]        track_line,

  output logic              reserve_valid,
  output logic [30:0]       reserve_address,
  input  logic              reserve_grant,
  input  logic              reserve_way,
  input  logic [7:0]        reserve_set,
  output logic [2:0]        withdraw_valid,
  output logic [2:0][8:0]   withdraw_slot,

  output logic              pf_valid,
  input  logic              pf_ready,
  output logic              pf_subch,
  output logic [4:0]        pf_bank,
  output logic [17:0]       pf_row,
  output logic [6:0]        pf_line,
  output logic [8:0]        pf_slot,

  output logic              count_burst_start,
  output logic              count_burst_drop,
  output logic              count_pf_accept,
  output logic              count_pf_withdraw,
  output logic              count_line_drop
);

  // LOWEST SET BIT

  function automatic logic [31:0] lowest_line(input logic [31:0] lines);
    logic [31:0] below;
    below = lines << 1;
    for (int span = 1; span < 32; span = span * 2) begin
      below = below | (below << span);
    end
    return lines & ~below;
  endfunction

  function automatic logic [BURST_SLOTS-1:0] slots_above(input logic [BURST_SLOTS-1:0] slots);
    logic [BURST_SLOTS-1:0] above;
    above = slots << 1;
    for (int span = 1; span < BURST_SLOTS; span = span * 2) begin
      above = above | (above << span);
    end
    return above;
  endfunction

  function automatic logic [4:0] line_offset(input logic [31:0] line_bit);
    logic [4:0] offset;
    offset = '0;
    for (int index = 0; index < 32; index++) begin
      if (line_bit[index]) begin
        offset = offset | index[4:0];
      end
    end
    return offset;
  endfunction

  // EVENT DECODE

  logic [5:0] event_bank_id;
  logic       event_stop_one;       // activate or precharge of one bank
  logic       event_precharge;
  logic       event_precharge_all;

  assign event_bank_id       = {event_subch, event_bank};
  assign event_stop_one      = event_valid && !event_op[1];
  assign event_precharge     = event_valid && event_op == 2'd1;
  assign event_precharge_all = event_valid && event_op == 2'd2;

  // DEMANDED LINE

  logic [31:0] track_line_bit;

  assign track_line_bit = 32'b1 << track_line[4:0];

  // SLOT STATE
  // A slot keeps its lowest line as an offset beside a mask of the lines above it, so that the pick reads
  // the offset without a priority encoder. A lowest line that has been picked or demanded is dead. The
  // pick then takes the next line, which moves down at the next edge.

  logic [BURST_SLOTS-1:0]        slot_active;
  logic [BURST_SLOTS-1:0]        slot_first_live;
  logic [BURST_SLOTS-1:0][5:0]   slot_bank;
  logic [BURST_SLOTS-1:0][17:0]  slot_row;
  logic [BURST_SLOTS-1:0][1:0]   slot_region;
  logic [BURST_SLOTS-1:0][4:0]   slot_first;     // lowest line, live until picked or demanded
  logic [BURST_SLOTS-1:0][31:0]  slot_rest;      // lines above it not yet picked

  logic [BURST_SLOTS-1:0]        slot_stopping;
  logic [BURST_SLOTS-1:0]        slot_grant;
  logic [BURST_SLOTS-1:0]        slot_load;
  logic [BURST_SLOTS-1:0]        slot_write;
  logic [BURST_SLOTS-1:0]        slot_next_active;
  logic [BURST_SLOTS-1:0]        slot_next_live;
  logic [BURST_SLOTS-1:0][4:0]   slot_next_first;
  logic [BURST_SLOTS-1:0][31:0]  slot_next_rest;
  logic [BURST_SLOTS-1:0][4:0]   slot_pick_offset;
  logic [BURST_SLOTS-1:0]        slot_pick_empty;

  for (genvar slot = 0; slot < BURST_SLOTS; slot++) begin : g_slot
    logic        event_match;
    logic        track_hit;
    logic [31:0] track_bit;
    logic [31:0] rest_first_bit;
    logic [4:0]  rest_first;
    logic        rest_first_valid;
    logic        track_on_first;
    logic        track_on_rest_first;
    logic        first_dead;
    logic        shift;
    logic [31:0] rest_kept;
    logic [31:0] rest_shifted;

    // stop on an activate or precharge of its bank
    assign event_match = slot_bank[slot] == event_bank_id;
    assign slot_stopping[slot] = (event_stop_one && event_match)
                              || (event_precharge_all && slot_bank[slot][5] == event_subch);

    // demanded line of this region
    assign track_hit = track_valid
                    && track_bank == slot_bank[slot]
                    && track_row == slot_row[slot]
                    && track_line[6:5] == slot_region[slot];
    assign track_bit = track_hit ? track_line_bit : '0;

    assign rest_first_bit   = lowest_line(slot_rest[slot]);
    assign rest_first       = line_offset(rest_first_bit);
    assign rest_first_valid = |slot_rest[slot];

    assign track_on_first      = track_hit && track_line[4:0] == slot_first[slot];
    assign track_on_rest_first = |(track_bit & rest_first_bit);
    assign first_dead          = !slot_first_live[slot] || track_on_first;

    // A dead lowest line passes the pick to the next one. When that one is demanded in the same cycle the
    // slot gives no line and the pick is lost.
    assign slot_pick_offset[slot] = first_dead ? rest_first : slot_first[slot];
    assign slot_pick_empty[slot]  = first_dead && (!rest_first_valid || track_on_rest_first);

    // step to the next line after a pick or a dead lowest line
    assign shift        = slot_grant[slot] || first_dead;
    assign rest_kept    = slot_rest[slot] & ~track_bit;
    assign rest_shifted = rest_kept & ~rest_first_bit;

    assign slot_next_first[slot]  = shift ? rest_first : slot_first[slot];
    assign slot_next_rest[slot]   = shift ? rest_shifted : rest_kept;
    assign slot_next_live[slot]   = !shift
                                 || (rest_first_valid && !track_on_rest_first && !(slot_grant[slot] && first_dead));
    assign slot_next_active[slot] = !slot_stopping[slot] && (slot_next_live[slot] || (shift && |rest_shifted));
  end

  // SLOT LOAD
  // The trigger was on its open row when it was looked up, so instead of reading the bank table the lookup
  // bank is followed through the two cycles to the load. A precharge in the lookup cycle, or an activate or
  // precharge after it, cancels the burst. An activate in the lookup cycle is the one that opened the row.

  logic [5:0]  watch_bank;
  logic        watch_alive;
  logic        candidate_alive;
  logic        lookup_closing;
  logic        watch_stopping;

  assign lookup_closing = (event_precharge && lookup_bank == event_bank_id)
                       || (event_precharge_all && lookup_bank[5] == event_subch);
  assign watch_stopping = (event_stop_one && watch_bank == event_bank_id)
                       || (event_precharge_all && watch_bank[5] == event_subch);

  always_ff @(posedge clk) begin
    watch_bank <= lookup_bank;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      watch_alive     <= 1'b0;
      candidate_alive <= 1'b0;
    end else begin
      watch_alive     <= !lookup_closing;
      candidate_alive <= watch_alive && !watch_stopping;
    end
  end

  // A line demanded in the load cycle is left out, and when it is the lowest the next line becomes the first.
  logic [31:0] candidate_first_bit;
  logic [31:0] candidate_second_bit;
  logic        candidate_track_hit;
  logic [31:0] candidate_track_bit;
  logic        track_on_candidate_first;
  logic [31:0] load_first_bit;
  logic [4:0]  load_first;
  logic [31:0] load_rest;
  logic        candidate_stopping;
  logic        load_ok;
  logic [BURST_SLOTS-1:0] slot_free;
  logic [BURST_SLOTS-1:0] free_choice;
  logic        any_free;

  assign candidate_first_bit  = lowest_line(candidate_mask);
  assign candidate_second_bit = lowest_line(candidate_mask & ~candidate_first_bit);

  assign candidate_track_hit = track_valid
                            && track_bank == candidate_bank
                            && track_row == candidate_row
                            && track_line[6:5] == candidate_region;
  assign candidate_track_bit      = candidate_track_hit ? track_line_bit : '0;
  assign track_on_candidate_first = |(candidate_track_bit & candidate_first_bit);

  assign load_first_bit = track_on_candidate_first ? candidate_second_bit : candidate_first_bit;
  assign load_first     = track_on_candidate_first ? line_offset(candidate_second_bit)
                                                   : line_offset(candidate_first_bit);
  assign load_rest      = candidate_mask & ~candidate_track_bit & ~load_first_bit;

  assign candidate_stopping = (event_stop_one && candidate_bank == event_bank_id)
                           || (event_precharge_all && candidate_bank[5] == event_subch);

  assign load_ok = candidate_valid
                && candidate_alive
                && !candidate_stopping
                && |(candidate_mask & ~candidate_track_bit);

  // lowest free slot
  assign slot_free   = ~slot_active;
  assign free_choice = slot_free & ~slots_above(slot_free);
  assign any_free    = |slot_free;

  assign slot_load  = load_ok ? free_choice : '0;
  assign slot_write = candidate_valid ? free_choice : '0;

  // PICK
  // Round robin over slots with lines. The pick waits on room downstream, never on pf_ready.

  logic                   picked_valid;
  logic [5:0]             picked_bank;
  logic [17:0]            picked_row;
  logic [6:0]             picked_line;
  logic                   tail_valid;
  logic                   pick_allowed;
  logic [BURST_SLOTS-1:0] request;
  logic [BURST_SLOTS-1:0] request_after;
  logic [BURST_SLOTS-1:0] request_after_first;
  logic [BURST_SLOTS-1:0] request_first;
  logic [BURST_SLOTS-1:0] round_robin_after;   // slots after the last one picked
  logic                   pick;
  logic                   pick_line_valid;
  logic [5:0]             pick_bank;
  logic [17:0]            pick_row;
  logic [6:0]             pick_line;

  assign pick_allowed = !picked_valid || !tail_valid;
  assign request      = pick_allowed ? slot_active & ~slot_stopping : '0;
  assign pick         = |request;

  assign request_after       = request & round_robin_after;
  assign request_after_first = request_after & ~slots_above(request_after);
  assign request_first       = request & ~slots_above(request);
  assign slot_grant          = |request_after ? request_after_first : request_first;

  always_comb begin
    pick_line_valid = 1'b0;
    pick_bank       = '0;
    pick_row        = '0;
    pick_line       = '0;
    for (int slot = 0; slot < BURST_SLOTS; slot++) begin
      pick_line_valid = pick_line_valid | (slot_grant[slot] & !slot_pick_empty[slot]);
      pick_bank       = pick_bank | (slot_grant[slot] ? slot_bank[slot] : 6'b0);
      pick_row        = pick_row | (slot_grant[slot] ? slot_row[slot] : 18'b0);
      pick_line       = pick_line | (slot_grant[slot] ? {slot_region[slot], slot_pick_offset[slot]} : 7'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_active       <= '0;
      slot_first_live   <= '0;
      round_robin_after <= '0;
    end else begin
      slot_active     <= slot_load | (slot_active & slot_next_active);
      slot_first_live <= slot_write | (slot_active & slot_next_live) | (~slot_active & slot_first_live);
      if (pick) begin
        round_robin_after <= slots_above(slot_grant);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BURST_SLOTS; slot++) begin
      if (slot_write[slot]) begin
        slot_bank[slot]   <= candidate_bank;
        slot_row[slot]    <= candidate_row;
        slot_region[slot] <= candidate_region;
        slot_first[slot]  <= load_first;
        slot_rest[slot]   <= load_rest;
      end else if (slot_active[slot]) begin
        slot_first[slot]  <= slot_next_first[slot];
        slot_rest[slot]   <= slot_next_rest[slot];
      end
    end
  end

  // PICKED LINE

  logic picked_closing;
  logic push;

  assign picked_closing = (event_precharge && picked_bank == event_bank_id)
                       || (event_precharge_all && picked_bank[5] == event_subch);

  // The picked line is reserved and pushed only while fewer than two commands are held, and a line of a
  // bank being closed is dropped without a reservation.
  assign reserve_valid   = picked_valid && !tail_valid && !picked_closing;
  assign reserve_address = {picked_bank, picked_row, picked_line};
  assign push            = reserve_valid && reserve_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      picked_valid <= 1'b0;
    end else if (pick) begin
      picked_valid <= pick_line_valid;
    end else begin
      picked_valid <= picked_valid && tail_valid && !picked_closing;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      picked_bank <= pick_bank;
      picked_row  <= pick_row;
      picked_line <= pick_line;
    end
  end

  // COMMAND REGISTER
  // Two entries. The head drives the pins. The next entry in order is either the tail or the line being
  // pushed, and pf_ready only chooses whether the head holds or takes it.

  logic        head_valid;
  logic [5:0]  head_bank;
  logic [17:0] head_row;
  logic [6:0]  head_line;
  logic [8:0]  head_slot;
  logic [5:0]  tail_bank;
  logic [17:0] tail_row;
  logic [6:0]  tail_line;
  logic [8:0]  tail_slot;
  logic        head_closing;
  logic        tail_closing;
  logic        head_can_stay;
  logic        head_stays;
  logic        incoming_valid;
  logic [5:0]  incoming_bank;
  logic [17:0] incoming_row;
  logic [6:0]  incoming_line;
  logic [8:0]  incoming_slot;

  assign head_closing = (event_precharge && head_bank == event_bank_id)
                     || (event_precharge_all && head_bank[5] == event_subch);
  assign tail_closing = (event_precharge && tail_bank == event_bank_id)
                     || (event_precharge_all && tail_bank[5] == event_subch);

  assign incoming_valid = tail_valid ? !tail_closing : push;
  assign incoming_bank  = tail_valid ? tail_bank : picked_bank;
  assign incoming_row   = tail_valid ? tail_row : picked_row;
  assign incoming_line  = tail_valid ? tail_line : picked_line;
  assign incoming_slot  = tail_valid ? tail_slot : {reserve_way, reserve_set};

  assign head_can_stay = head_valid && !head_closing;
  assign head_stays    = head_can_stay && !pf_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_stays || incoming_valid;
      tail_valid <= head_stays && incoming_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_stays) begin
      head_bank <= incoming_bank;
      head_row  <= incoming_row;
      head_line <= incoming_line;
      head_slot <= incoming_slot;
    end
    tail_bank <= incoming_bank;
    tail_row  <= incoming_row;
    tail_line <= incoming_line;
    tail_slot <= incoming_slot;
  end

  // The reset gate keeps pf_valid low from the moment rst_n is asserted.
  assign pf_valid = head_valid && reset_n;
  assign pf_subch = head_bank[5];
  assign pf_bank  = head_bank[4:0];
  assign pf_row   = head_row;
  assign pf_line  = head_line;
  assign pf_slot  = head_slot;

  // WITHDRAWAL
  // Held commands of a closed bank are released from registers one edge later, so that pf_ready does not
  // reach the buffer's slot state. A head accepted at the closing edge is served and not withdrawn.

  logic       withdraw_head_valid;
  logic       withdraw_tail_valid;
  logic [8:0] withdraw_head_slot;
  logic [8:0] withdraw_tail_slot;
  logic [1:0] withdraw_backlog;
  logic [2:0] withdraw_total;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      withdraw_head_valid <= 1'b0;
      withdraw_tail_valid <= 1'b0;
    end else begin
      withdraw_head_valid <= head_valid && head_closing && !pf_ready;
      withdraw_tail_valid <= tail_valid && tail_closing;
    end
  end

  always_ff @(posedge clk) begin
    withdraw_head_slot <= head_slot;
    withdraw_tail_slot <= tail_slot;
  end

  assign withdraw_valid = {1'b0, withdraw_tail_valid, withdraw_head_valid};
  assign withdraw_slot  = {9'b0, withdraw_tail_slot, withdraw_head_slot};

  // COUNTER PULSES
  // Two withdrawals at one edge give two pulses on consecutive cycles.

  assign withdraw_total = {1'b0, withdraw_backlog} + {2'b0, withdraw_head_valid} + {2'b0, withdraw_tail_valid};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_burst_start <= 1'b0;
      count_burst_drop  <= 1'b0;
      count_pf_accept   <= 1'b0;
      count_pf_withdraw <= 1'b0;
      count_line_drop   <= 1'b0;
      withdraw_backlog  <= '0;
    end else begin
      count_burst_start <= load_ok && any_free;
      count_burst_drop  <= load_ok && !any_free;
      count_pf_accept   <= head_valid && pf_ready;
      count_pf_withdraw <= withdraw_total != 3'd0;
      count_line_drop   <= reserve_valid && !reserve_grant;
      withdraw_backlog  <= withdraw_total[1:0] - {1'b0, withdraw_total != 3'd0};
    end
  end

endmodule
