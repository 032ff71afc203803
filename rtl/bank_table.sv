// Open flag and open row of every bank, kept from the activate and precharge stream.

module bank_table (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              sch_valid,
  output logic              sch_ready,
  input  logic [1:0]        sch_op,
  input  logic              sch_subch,
  input  logic [4:0]        sch_bank,
  input  logic [17:0]       sch_row,

  input  logic              train_queue_full,

  output logic              event_valid,
  output logic [1:0]        event_op,
  output logic              event_subch,
  output logic [4:0]        event_bank,
  output logic [17:0]       event_row,

  output logic [63:0]       bank_open,
  output logic [63:0][17:0] bank_row
);

  localparam logic [1:0] OP_ACTIVATE      = 2'd0;
  localparam logic [1:0] OP_PRECHARGE     = 2'd1;
  localparam logic [1:0] OP_PRECHARGE_ALL = 2'd2;

  logic ready_q;
  logic accept;

  // INPUT REGISTER
  assign sch_ready = ready_q & reset_n;
  assign accept = sch_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      ready_q <= !train_queue_full;
      // The reserved op is taken off the stream here and never becomes an event.
      event_valid <= accept & (sch_op != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    event_op <= sch_op;
    event_subch <= sch_subch;
    event_bank <= sch_bank;
    event_row <= sch_row;
  end

  // BANK STATE
  logic [5:0] event_bank_id;

  assign event_bank_id = {event_subch, event_bank};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_open <= '0;
    end else if (event_valid) begin
      case (event_op)
        OP_ACTIVATE: bank_open[event_bank_id] <= 1'b1;
        OP_PRECHARGE: bank_open[event_bank_id] <= 1'b0;
        OP_PRECHARGE_ALL: bank_open[32*event_subch +: 32] <= '0;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid && event_op == OP_ACTIVATE) begin
      bank_row[event_bank_id] <= event_row;
    end
  end

endmodule
