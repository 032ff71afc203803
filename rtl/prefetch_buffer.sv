// Prefetch line buffer of 256 sets by 2 ways, with the demand, fill and response pipeline.

module prefetch_buffer (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             dmd_valid,
  output logic             dmd_ready,
  input  logic             dmd_subch,
  input  logic [4:0]       dmd_bank,
  input  logic [17:0]      dmd_row,
  input  logic [6:0]       dmd_line,
  input  logic [9:0]       dmd_req_id,
  input  logic             dmd_write,

  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [8:0]       fill_slot,
  input  logic             fill_subch,
  input  logic [4:0]       fill_bank,
  input  logic [17:0]      fill_row,
  input  logic [6:0]       fill_line,
  input  logic [511:0]     fill_data,

  output logic             rsp_valid,
  output logic             rsp_hit,
  output logic [9:0]       rsp_req_id,
  output logic             rsp_data_valid,
  output logic [511:0]     rsp_data,

  output logic             demand_valid,
  output logic             demand_subch,
  output logic [4:0]       demand_bank,
  output logic [17:0]      demand_row,
  output logic [6:0]       demand_line,
  output logic [9:0]       demand_req_id,
  output logic             demand_write,
  input  logic             demand_hold,

  input  logic             reserve_valid,
  input  logic [30:0]      reserve_address,
  output logic             reserve_grant,
  output logic             reserve_way,
  output logic [7:0]       reserve_set,

  input  logic [2:0]       withdraw_valid,
  input  logic [2:0][8:0]  withdraw_slot,

  output logic             count_demand,
  output logic             count_read_hit,
  output logic             count_write_invalidate,
  output logic             count_fill,
  output logic             count_fill_drop
);

  // Bit 1 marks a reserved slot, so the reservation and tag-write checks read one bit
  localparam logic [1:0] SLOT_INVALID  = 2'b00;
  localparam logic [1:0] SLOT_VALID    = 2'b01;
  localparam logic [1:0] SLOT_PENDING  = 2'b10;
  localparam logic [1:0] SLOT_POISONED = 2'b11;

  localparam int FILL_PATIENCE = 8;

  function automatic logic [7:0] set_index(input logic [30:0] address);
    return address[7:0] ^ address[15:8] ^ address[23:16] ^ {1'b0, address[30:24]};
  endfunction

  function automatic logic [15:0] decode_nibble(input logic [3:0] value);
    return 16'd1 << value;
  endfunction

  // Two-level one-hot select of one bit per set, used instead of a 256-way mux tree to keep select fanout low
  function automatic logic pick(input logic [255:0] plane, input logic [15:0] high, input logic [15:0] low);
    logic [15:0] group;
    for (int index = 0; index < 16; index++) begin
      group[index] = |(plane[16 * index +: 16] & low);
    end
    return |(group & high);
  endfunction

  logic [1:0][255:0][1:0] slot_state;    // [way][set]
  logic [255:0]           replace_way;   // way to replace next
  logic                   fill_commit;

  // DEMAND INPUT REGISTER

  logic dmd_ready_q;
  logic dmd_accept;

  assign dmd_ready  = dmd_ready_q & reset_n;
  assign dmd_accept = dmd_valid & dmd_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      demand_valid <= 1'b0;
    end else begin
      demand_valid <= dmd_accept;
    end
  end

  // The fields load every cycle because they are only read while demand_valid is 1
  always_ff @(posedge clk) begin
    demand_subch  <= dmd_subch;
    demand_bank   <= dmd_bank;
    demand_row    <= dmd_row;
    demand_line   <= dmd_line;
    demand_req_id <= dmd_req_id;
    demand_write  <= dmd_write;
  end

  logic [7:0]  dmd_set;
  logic [30:0] demand_address;
  logic [7:0]  demand_set;
  logic [15:0] demand_high;
  logic [15:0] demand_low;

  assign dmd_set        = set_index({dmd_subch, dmd_bank, dmd_row, dmd_line});
  assign demand_address = {demand_subch, demand_bank, demand_row, demand_line};

  // The set and its nibble selects are formed at the pins to shorten the E1 state lookup
  always_ff @(posedge clk) begin
    demand_set  <= dmd_set;
    demand_high <= decode_nibble(dmd_set[7:4]);
    demand_low  <= decode_nibble(dmd_set[3:0]);
  end

  // FILL INPUT REGISTER

  logic         fill_in_valid;
  logic [8:0]   fill_in_slot;
  logic [15:0]  fill_in_high;
  logic [15:0]  fill_in_low;
  logic [30:0]  fill_in_address;
  logic [511:0] fill_in_data;
  logic         fill_accept;
  logic         fill_accepted;
  logic         fill_goes;

  assign fill_ready  = (!fill_in_valid || !demand_valid) & reset_n;
  assign fill_accept = fill_valid & fill_ready;
  assign fill_goes   = fill_in_valid & !demand_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_in_valid <= 1'b0;
      fill_accepted <= 1'b0;
    end else begin
      fill_in_valid <= fill_accept | (fill_in_valid & demand_valid);
      fill_accepted <= fill_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_in_slot    <= fill_slot;
      fill_in_high    <= decode_nibble(fill_slot[7:4]);
      fill_in_low     <= decode_nibble(fill_slot[3:0]);
      fill_in_address <= {fill_subch, fill_bank, fill_row, fill_line};
      fill_in_data    <= fill_data;
    end
  end

  // READY CONTROL

  logic [2:0] fill_wait;
  logic       fill_blocked;
  logic       fill_starved;

  assign fill_blocked = fill_in_valid & demand_valid;
  assign fill_starved = fill_blocked && (fill_wait == 3'(FILL_PATIENCE - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_wait <= '0;
    end else if (fill_blocked) begin
      fill_wait <= fill_wait + 3'd1;
    end else begin
      fill_wait <= '0;
    end
  end

  // A fill starved for eight cycles or an early demand replay each empty the demand register for one cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dmd_ready_q <= 1'b1;
    end else begin
      dmd_ready_q <= !(demand_hold || fill_starved);
    end
  end

  // SET SUMMARIES

  logic [1:0][1:0][255:0] state_plane;   // [way][bit][set]
  logic [255:0]           set_open;      // some way can be reserved
  logic [255:0]           set_choice;    // way a reservation takes

  for (genvar set = 0; set < 256; set++) begin : g_summary
    logic [1:0] free;
    logic [1:0] open;

    assign state_plane[0][0][set] = slot_state[0][set][0];
    assign state_plane[0][1][set] = slot_state[0][set][1];
    assign state_plane[1][0][set] = slot_state[1][set][0];
    assign state_plane[1][1][set] = slot_state[1][set][1];

    assign free[0] = slot_state[0][set] == SLOT_INVALID;
    assign free[1] = slot_state[1][set] == SLOT_INVALID;
    assign open[0] = !slot_state[0][set][1];
    assign open[1] = !slot_state[1][set][1];

    // With one way reserved the other valid way is taken whatever the replacement bit names
    assign set_open[set]   = open[0] | open[1];
    assign set_choice[set] = !free[0] & (free[1] | (open[1] & (!open[0] | replace_way[set])));
  end

  // E1 TAG ACCESS

  logic         e1_valid;
  logic         e1_fill;
  logic         e1_write;
  logic [7:0]   e1_set;
  logic [1:0]   e1_state [2];            // state of the set after the E1 edge
  logic [1:0]   e1_lookup;               // read of a valid way, for the data enables
  logic         e1_way;
  logic         e1_tag_written;
  logic [30:0]  e1_address;
  logic [9:0]   e1_req_id;
  logic [511:0] e1_fill_data;

  logic        fill_way;
  logic [7:0]  fill_set;
  logic [15:0] access_high;
  logic [15:0] access_low;
  logic [1:0]  access_state [2];
  logic [1:0]  fill_slot_reserved;
  logic        fill_reserved;
  logic        tag_write;
  logic [1:0]  tag_enable;
  logic [7:0]  tag_address;
  logic [33:0] tag_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][33:0] tag_read;            // bits 33:31 are written as zero and never compared
  /* verilator lint_on UNUSEDSIGNAL */

  assign fill_way    = fill_in_slot[8];
  assign fill_set    = fill_in_slot[7:0];
  assign tag_address = demand_valid ? demand_set : fill_set;
  assign access_high = demand_valid ? demand_high : fill_in_high;
  assign access_low  = demand_valid ? demand_low : fill_in_low;

  // The fill has its own lookup from flops because its result gates the tag macro enables
  for (genvar way = 0; way < 2; way++) begin : g_access
    assign access_state[way][0]    = pick(state_plane[way][0], access_high, access_low);
    assign access_state[way][1]    = pick(state_plane[way][1], access_high, access_low);
    assign fill_slot_reserved[way] = pick(state_plane[way][1], fill_in_high, fill_in_low);
  end

  // A second fill for the slot that commits at this edge must not replace the tag of the now valid line
  assign fill_reserved = (fill_way ? fill_slot_reserved[1] : fill_slot_reserved[0])
                       && !(fill_commit && e1_way == fill_way && e1_set == fill_set);

  // A fill writes its tag only into a reserved slot, so a stray fill never corrupts a valid line
  assign tag_write      = !demand_valid;
  assign tag_enable[0]  = demand_valid | (fill_goes & fill_reserved & !fill_way);
  assign tag_enable[1]  = demand_valid | (fill_goes & fill_reserved & fill_way);
  assign tag_write_data = {3'b000, fill_in_address};

  for (genvar way = 0; way < 2; way++) begin : g_tag
    sram_256x34 u_sram (
      .clk       (clk),
      .enable    (tag_enable[way]),
      .write     (tag_write),
      .address   (tag_address),
      .write_data(tag_write_data),
      .read_data (tag_read[way])
    );
  end

  // E1 REGISTERS

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= demand_valid | fill_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_fill        <= !demand_valid;
    e1_write       <= demand_write;
    e1_set         <= tag_address;
    e1_way         <= fill_way;
    e1_tag_written <= fill_reserved;
    e1_address     <= demand_address;
    e1_req_id      <= demand_req_id;
    e1_fill_data   <= fill_in_data;
  end

  // E2 COMPARE

  logic       demand_read_op;
  logic       demand_write_op;
  logic       fill_op;
  logic [1:0] tag_equal;
  logic [1:0] line_hit;
  logic       read_hit;
  logic       hit_way;
  logic       fill_current_pending;
  logic       fill_current_poisoned;
  logic [1:0] fill_write;
  logic [1:0] data_enable;

  assign demand_read_op  = e1_valid & !e1_fill & !e1_write;
  assign demand_write_op = e1_valid & !e1_fill & e1_write;
  assign fill_op         = e1_valid & e1_fill;

  assign tag_equal[0] = tag_read[0][30:0] == e1_address;
  assign tag_equal[1] = tag_read[1][30:0] == e1_address;
  assign line_hit[0]  = tag_equal[0] & (e1_state[0] == SLOT_VALID);
  assign line_hit[1]  = tag_equal[1] & (e1_state[1] == SLOT_VALID);
  assign read_hit     = demand_read_op & (line_hit[0] | line_hit[1]);
  assign hit_way      = !line_hit[0];

  assign fill_current_pending  = (e1_way ? e1_state[1] : e1_state[0]) == SLOT_PENDING;
  assign fill_current_poisoned = (e1_way ? e1_state[1] : e1_state[0]) == SLOT_POISONED;
  assign fill_commit           = fill_op & e1_tag_written & fill_current_pending;
  assign fill_write[0]         = fill_commit & !e1_way;
  assign fill_write[1]         = fill_commit & e1_way;

  // This is the critical path from the tag macros, so the compare meets only a flop and the early fill term.
  // A line held in both ways enables both, and the response takes way 0.
  assign data_enable[0] = (tag_equal[0] & e1_lookup[0]) | fill_write[0];
  assign data_enable[1] = (tag_equal[1] & e1_lookup[1]) | fill_write[1];

  // E2 DATA ACCESS

  logic [7:0][127:0] data_read;

  for (genvar index = 0; index < 8; index++) begin : g_data
    sram_256x128 u_sram (
      .clk       (clk),
      .enable    (data_enable[index % 2]),
      .write     (e1_fill),
      .address   (e1_set),
      .write_data(e1_fill_data[128 * (index / 2) +: 128]),
      .read_data (data_read[index])
    );
  end

  // E2 SLOT UPDATE

  logic [1:0]      e2_update;
  logic [1:0][1:0] e2_state;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      e2_update[way] = 1'b0;
      e2_state[way]  = e1_state[way];
      if (demand_write_op) begin
        e2_update[way] = 1'b1;
        if (line_hit[way]) begin
          e2_state[way] = SLOT_INVALID;
        end else if (e1_state[way] == SLOT_PENDING) begin
          e2_state[way] = SLOT_POISONED;
        end
      end
      if (fill_op && e1_way == way[0]) begin
        e2_update[way] = 1'b1;
        if (fill_commit) begin
          e2_state[way] = SLOT_VALID;
        end else if (fill_current_poisoned) begin
          e2_state[way] = SLOT_INVALID;
        end
      end
    end
  end

  // RESERVATION

  logic [15:0] reserve_high;
  logic [15:0] reserve_low;
  logic        reserve_take;

  assign reserve_set   = set_index(reserve_address);
  assign reserve_high  = decode_nibble(reserve_set[7:4]);
  assign reserve_low   = decode_nibble(reserve_set[3:0]);
  assign reserve_grant = pick(set_open, reserve_high, reserve_low);
  assign reserve_way   = pick(set_choice, reserve_high, reserve_low);
  assign reserve_take  = reserve_valid & reserve_grant;

  // SLOT STATE

  // The way and enable are folded into the upper nibble, which keeps the late grant off the 512 slot gates
  logic [15:0]           update_low;
  logic [1:0][15:0]      update_high;
  logic [1:0][15:0]      take_high;
  logic [2:0][15:0]      withdraw_low;
  logic [2:0][1:0][15:0] withdraw_high;

  assign update_low = decode_nibble(e1_set[3:0]);

  for (genvar way = 0; way < 2; way++) begin : g_way_decode
    assign update_high[way] = decode_nibble(e1_set[7:4]) & {16{e2_update[way]}};
    assign take_high[way]   = reserve_high & {16{reserve_take && reserve_way == way}};
  end

  for (genvar port = 0; port < 3; port++) begin : g_withdraw_decode
    assign withdraw_low[port]     = decode_nibble(withdraw_slot[port][3:0]);
    assign withdraw_high[port][0] = decode_nibble(withdraw_slot[port][7:4]) & {16{withdraw_valid[port] & !withdraw_slot[port][8]}};
    assign withdraw_high[port][1] = decode_nibble(withdraw_slot[port][7:4]) & {16{withdraw_valid[port] & withdraw_slot[port][8]}};
  end

  // A reservation wins over every other change at its edge, and a withdrawal wins over a write's poisoning
  for (genvar way = 0; way < 2; way++) begin : g_slot_way
    for (genvar set = 0; set < 256; set++) begin : g_slot
      logic update_hit;
      logic reserve_hit;
      logic withdraw_hit;

      assign update_hit   = update_high[way][set / 16] & update_low[set % 16];
      assign reserve_hit  = take_high[way][set / 16] & reserve_low[set % 16];
      assign withdraw_hit = (withdraw_high[0][way][set / 16] & withdraw_low[0][set % 16])
                          | (withdraw_high[1][way][set / 16] & withdraw_low[1][set % 16])
                          | (withdraw_high[2][way][set / 16] & withdraw_low[2][set % 16]);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          slot_state[way][set] <= SLOT_INVALID;
        end else if (reserve_hit) begin
          slot_state[way][set] <= SLOT_PENDING;
        end else if (withdraw_hit) begin
          slot_state[way][set] <= SLOT_INVALID;
        end else if (update_hit) begin
          slot_state[way][set] <= e2_state[way];
        end
      end
    end
  end

  // E1 STATE

  // The set is read at E0, so every change that the E1 edge makes to it is applied here as well
  logic [1:0] access_next [2];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      access_next[way] = access_state[way];
      if (e2_update[way] && e1_set == tag_address) begin
        access_next[way] = e2_state[way];
      end
      for (int port = 0; port < 3; port++) begin
        if (withdraw_valid[port] && withdraw_slot[port] == {way[0], tag_address}) begin
          access_next[way] = SLOT_INVALID;
        end
      end
      if (reserve_take && reserve_way == way[0] && reserve_set == tag_address) begin
        access_next[way] = SLOT_PENDING;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < 2; way++) begin
      e1_state[way] <= access_next[way];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e1_lookup <= '0;
    end else begin
      for (int way = 0; way < 2; way++) begin
        e1_lookup[way] <= demand_valid && !demand_write && access_next[way] == SLOT_VALID;
      end
    end
  end

  // REPLACEMENT

  // The bits have no reset because the fill that makes the second way of a set valid writes the bit before a reservation can read it
  always_ff @(posedge clk) begin
    if (read_hit) begin
      replace_way[e1_set] <= !hit_way;
    end else if (fill_commit) begin
      replace_way[e1_set] <= !e1_way;
    end
  end

  // E2 REGISTERS

  logic       e2_valid;
  logic       e2_hit;
  logic       e2_hit_way;
  logic       e2_invalidated;
  logic       e2_fill_drop;
  logic [9:0] e2_req_id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e2_valid       <= 1'b0;
      e2_hit         <= 1'b0;
      e2_invalidated <= 1'b0;
      e2_fill_drop   <= 1'b0;
    end else begin
      e2_valid       <= e1_valid & !e1_fill;
      e2_hit         <= read_hit;
      e2_invalidated <= demand_write_op & (line_hit[0] | line_hit[1]);
      e2_fill_drop   <= fill_op & !fill_commit;
    end
  end

  always_ff @(posedge clk) begin
    e2_hit_way <= hit_way;
    e2_req_id  <= e1_req_id;
  end

  // E3 RESPONSE

  logic         rsp_valid_q;
  logic [511:0] data_channel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid_q <= 1'b0;
      rsp_hit     <= 1'b0;
    end else begin
      rsp_valid_q <= e2_valid;
      rsp_hit     <= e2_hit;
    end
  end

  always_ff @(posedge clk) begin
    rsp_req_id <= e2_req_id;
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_channel
    always_ff @(posedge clk) begin
      data_channel[128 * quarter +: 128] <= e2_hit_way ? data_read[2 * quarter + 1] : data_read[2 * quarter];
    end
  end

  assign rsp_valid = rsp_valid_q & reset_n;

  // E4 DATA

  logic rsp_data_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_data_valid_q <= 1'b0;
    end else begin
      rsp_data_valid_q <= rsp_hit;
    end
  end

  // Outside rsp_data_valid the data pins carry whatever the channel held
  always_ff @(posedge clk) begin
    rsp_data <= data_channel;
  end

  assign rsp_data_valid = rsp_data_valid_q & reset_n;

  // EVENT PULSES

  assign count_demand           = demand_valid;
  assign count_read_hit         = e2_hit;
  assign count_write_invalidate = e2_invalidated;
  assign count_fill             = fill_accepted;
  assign count_fill_drop        = e2_fill_drop;

endmodule
