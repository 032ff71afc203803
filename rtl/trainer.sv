// Trains the pattern table from the footprints of every closed row.

module trainer (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         event_valid,
  input  logic [1:0]   event_op,
  input  logic         event_subch,
  input  logic [4:0]   event_bank,
  input  logic [63:0]  bank_open,
  output logic         train_queue_full,

  input  logic         sweep_busy,
  input  logic [255:0] touched,

  output logic         footprint_read_valid,
  output logic [5:0]   footprint_read_bank,
  input  logic [63:0]  footprint_read_lo,
  input  logic [63:0]  footprint_read_hi,
  input  logic [63:0]  signature_read,

  output logic         train_request,
  output logic         train_write,
  output logic [7:0]   train_index,
  output logic [3:0]   train_write_way,
  output logic [255:0] train_write_data,
  input  logic         train_grant,
  input  logic [255:0] train_read_data,

  output logic         count_trained,
  output logic         count_train_drop
);

  localparam logic [1:0] OP_ACTIVATE      = 2'd0;
  localparam logic [1:0] OP_PRECHARGE     = 2'd1;
  localparam logic [1:0] OP_PRECHARGE_ALL = 2'd2;

  localparam int QUEUE_DEPTH = 8;

  // CLOSE QUEUE
  // Each entry holds one subchannel and the banks that one precharge or
  // precharge-all closed, so a precharge-all takes a single entry and its
  // banks are trained lowest first.
  logic                   queue_subch [QUEUE_DEPTH];
  logic [31:0]            queue_banks [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;
  logic [3:0]             queue_count;
  logic [3:0]             queue_count_next;

  // CLOSE EVENTS
  logic [31:0] event_bank_select;
  logic        close_one;
  logic        close_all;
  logic [31:0] close_banks;
  logic        enqueue;

  assign event_bank_select = 32'd1 << event_bank;
  assign close_one = event_valid & (event_op == OP_PRECHARGE) & bank_open[{event_subch, event_bank}];
  assign close_all = event_valid & (event_op == OP_PRECHARGE_ALL);
  assign close_banks = close_all ? bank_open[32*event_subch +: 32] : event_bank_select;
  assign enqueue = close_one | (close_all & (|close_banks));

  // An activate takes its bank out of the queue and drops its training.
  logic                   reopen;
  logic [QUEUE_DEPTH-1:0] reopen_hit;

  assign reopen = event_valid & (event_op == OP_ACTIVATE);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      reopen_hit[i] = reopen & queue_valid[i] & (queue_subch[i] == event_subch) & queue_banks[i][event_bank];
    end
  end

  // BANK START
  // The lowest bank of the head entry is found by a parallel prefix. A bank
  // reopened in this cycle is left out at once, because starting it would
  // read the footprints of the new row.
  typedef enum logic [2:0] {
    IDLE,
    START,
    FOOTPRINT,
    SET_READ,
    SET_CAPTURE,
    SET_UPDATE,
    SET_WRITE
  } state_t;

  state_t state;

  function automatic logic [31:0] banks_below(input logic [31:0] banks);
    logic [31:0] below;
    below = banks << 1;
    for (int span = 1; span < 32; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  logic        head_subch;
  logic [31:0] head_banks;
  logic [31:0] head_below;
  logic [31:0] head_first;
  logic [4:0]  head_bank;
  logic        head_ready;
  logic        start;
  logic        pop;

  assign head_subch = queue_subch[queue_head];
  assign head_banks = queue_banks[queue_head] & ~(event_bank_select & {32{reopen & (head_subch == event_subch)}});
  assign head_below = banks_below(head_banks);
  assign head_first = head_banks & ~head_below;

  always_comb begin
    head_bank = 5'd0;
    for (int b = 0; b < 32; b++) begin
      head_bank = head_bank | (5'(b) & {5{head_first[b]}});
    end
  end

  assign head_ready = (state == IDLE) & !sweep_busy & queue_valid[queue_head];
  assign start = head_ready & (|head_banks);
  assign pop = head_ready & !(|(head_banks & head_below));

  assign queue_count_next = queue_count + 4'(enqueue) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= '0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      train_queue_full <= 1'b0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (enqueue && 3'(i) == queue_tail) begin
          queue_valid[i] <= 1'b1;
        end else if (pop && 3'(i) == queue_head) begin
          queue_valid[i] <= 1'b0;
        end
      end
      queue_head <= queue_head + 3'(pop);
      queue_tail <= queue_tail + 3'(enqueue);
      queue_count <= queue_count_next;
      // The flag reaches sch_ready through this register and the ready
      // register, so three more close events can be accepted before the
      // scheduler sees it. It is raised when fewer than three entries are free.
      train_queue_full <= queue_count_next > 4'(QUEUE_DEPTH - 3);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (enqueue && 3'(i) == queue_tail) begin
        queue_subch[i] <= event_subch;
        queue_banks[i] <= close_banks;
      end else if (reopen_hit[i] || (start && 3'(i) == queue_head)) begin
        queue_banks[i] <= queue_banks[i] & ~(event_bank_select & {32{reopen_hit[i]}}) & ~(head_first & {32{start && 3'(i) == queue_head}});
      end
    end
  end

  // BANK COPY
  // The footprints of a started bank are read at the end of the next cycle.
  // An activate in that cycle takes effect at the same edge and drops the
  // training. After the read the training works from this copy and finishes
  // even if the bank reopens.
  logic [5:0]   bank;
  logic         start_drop;
  logic [3:0]   regions;
  logic [127:0] footprint;
  logic [63:0]  signature;

  assign start_drop = (state == START) & reopen & ({event_subch, event_bank} == bank);
  assign footprint_read_valid = state == START;
  assign footprint_read_bank = bank;

  always_ff @(posedge clk) begin
    if (start) begin
      bank <= {head_subch, head_bank};
    end
    if (state == FOOTPRINT) begin
      footprint <= {footprint_read_hi, footprint_read_lo};
      signature <= signature_read;
    end
  end

  // REGION SELECT
  logic [3:0]  region_first;
  logic [1:0]  region;
  logic [31:0] region_footprint;
  logic [4:0]  region_offset;
  logic [10:0] region_signature;
  logic [7:0]  region_tag;

  assign region_first = regions & (~regions + 4'd1);
  assign region = {region_first[3] | region_first[2], region_first[3] | region_first[1]};
  assign region_footprint = footprint[32*region +: 32];
  assign region_offset = signature[16*region + 11 +: 5];
  assign region_signature = signature[16*region +: 11];
  assign region_tag = {region_signature[10:8], region_offset};

  // SET COPY
  // Entry fields: valid [63], tag [62:55], pattern [54:23], confidence [22:20], rank [19:18].
  logic [45:0] set_entry [4];

  always_ff @(posedge clk) begin
    if (state == SET_CAPTURE) begin
      for (int w = 0; w < 4; w++) begin
        set_entry[w] <= train_read_data[64*w + 18 +: 46];
      end
    end
  end

  // SET UPDATE
  // A hit keeps its way, a miss takes the lowest invalid way or else the
  // least recent one.
  logic [3:0]  way_hit;
  logic [3:0]  way_free;
  logic [3:0]  way_oldest;
  logic [3:0]  hit_choice;
  logic [3:0]  free_choice;
  logic [3:0]  oldest_choice;
  logic [3:0]  way_choice;
  logic [1:0]  rank_term [4];
  logic [2:0]  confidence_term [4];
  logic [31:0] pattern_term [4];
  logic [1:0]  choice_rank;
  logic [2:0]  choice_confidence;
  logic [31:0] choice_pattern;
  logic [2:0]  new_confidence;

  for (genvar w = 0; w < 4; w++) begin : g_set_way
    assign way_hit[w] = set_entry[w][45] & (set_entry[w][44:37] == region_tag);
    assign way_free[w] = !set_entry[w][45];
    assign way_oldest[w] = set_entry[w][1:0] == 2'd3;
    assign rank_term[w] = set_entry[w][1:0] & {2{way_choice[w]}};
    assign confidence_term[w] = set_entry[w][4:2] & {3{way_choice[w]}};
    assign pattern_term[w] = set_entry[w][36:5] & {32{way_choice[w]}};
  end

  assign hit_choice = way_hit & (~way_hit + 4'd1);
  assign free_choice = way_free & (~way_free + 4'd1);
  assign oldest_choice = way_oldest & (~way_oldest + 4'd1);
  assign way_choice = (|way_hit) ? hit_choice : ((|way_free) ? free_choice : oldest_choice);
  assign choice_rank = rank_term[0] | rank_term[1] | rank_term[2] | rank_term[3];
  assign choice_confidence = confidence_term[0] | confidence_term[1] | confidence_term[2] | confidence_term[3];
  assign choice_pattern = pattern_term[0] | pattern_term[1] | pattern_term[2] | pattern_term[3];

  // Confidence rises when every predicted line was demanded and falls otherwise.
  always_comb begin
    if (!(|way_hit)) begin
      new_confidence = 3'd1;
    end else if ((choice_pattern & ~region_footprint) == 32'd0) begin
      new_confidence = (choice_confidence == 3'd7) ? 3'd7 : choice_confidence + 3'd1;
    end else begin
      new_confidence = (choice_confidence == 3'd0) ? 3'd0 : choice_confidence - 3'd1;
    end
  end

  logic [3:0] write_way;
  logic [1:0] write_rank;
  logic [2:0] write_confidence;

  always_ff @(posedge clk) begin
    if (state == SET_UPDATE) begin
      write_way <= way_choice;
      write_rank <= choice_rank;
      write_confidence <= new_confidence;
    end
  end

  // SET WRITE
  // The written way gets rank 0 and every way more recent than its old rank
  // moves one step down. Ways whose word does not change are not written.
  for (genvar w = 0; w < 4; w++) begin : g_write_way
    logic older;

    assign older = set_entry[w][1:0] < write_rank;
    assign train_write_way[w] = write_way[w] | older;
    assign train_write_data[64*w +: 64] = write_way[w] ? {1'b1, region_tag, region_footprint, write_confidence, 2'd0, 18'd0} : {set_entry[w][45:2], set_entry[w][1:0] + 2'(older), 18'd0};
  end

  assign train_request = (state == SET_READ) | (state == SET_WRITE);
  assign train_write = state == SET_WRITE;
  assign train_index = region_signature[7:0] ^ {region_offset, region_signature[10:8]};

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      regions <= 4'd0;
      count_trained <= 1'b0;
      count_train_drop <= 1'b0;
    end else begin
      count_trained <= 1'b0;
      count_train_drop <= (|reopen_hit) | start_drop;
      case (state)
        IDLE: begin
          if (start) begin
            state <= START;
          end
        end
        START: begin
          if (start_drop) begin
            state <= IDLE;
          end else begin
            state <= FOOTPRINT;
          end
        end
        // An activate of the bank clears its touched flags at the end of this
        // cycle at the earliest, so here they still belong to the closed row.
        FOOTPRINT: begin
          regions <= touched[4*bank +: 4];
          if (touched[4*bank +: 4] != 4'd0) begin
            state <= SET_READ;
          end else begin
            state <= IDLE;
          end
        end
        SET_READ: begin
          if (train_grant) begin
            state <= SET_CAPTURE;
          end
        end
        SET_CAPTURE: begin
          state <= SET_UPDATE;
        end
        SET_UPDATE: begin
          state <= SET_WRITE;
        end
        SET_WRITE: begin
          if (train_grant) begin
            count_trained <= 1'b1;
            regions <= regions & ~region_first;
            if ((regions & ~region_first) != 4'd0) begin
              state <= SET_READ;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
