// Four-way pattern history table with its lookup pipeline, trainer port and reset sweep.

module pattern_table (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         ctrl_enable,
  input  logic [2:0]   ctrl_conf_min,
  output logic         sweep_busy,

  input  logic         lookup_claim,
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_index,
  input  logic [7:0]   lookup_tag,
  input  logic [5:0]   lookup_bank,
  input  logic [17:0]  lookup_row,
  input  logic [1:0]   lookup_region,
  input  logic [4:0]   lookup_offset,

  output logic         candidate_valid,
  output logic [5:0]   candidate_bank,
  output logic [17:0]  candidate_row,
  output logic [1:0]   candidate_region,
  output logic [31:0]  candidate_mask,

  input  logic         train_request,
  input  logic         train_write,
  input  logic [7:0]   train_index,
  input  logic [3:0]   train_write_way,
  input  logic [255:0] train_write_data,
  output logic         train_grant,
  output logic [255:0] train_read_data
);

  // SWEEP
  // The valid bits live in the SRAM, so every set is written invalid after
  // reset, with ranks 0 to 3 in ways 0 to 3.
  logic [7:0] sweep_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_busy <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweep_busy) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'hff) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // PORT ARBITRATION
  // The sweep comes first, then a lookup, then the trainer. A lookup takes the
  // port on the early lookup_claim, which covers every lookup_valid, and
  // lookup_valid decides at the next edge whether the read is used. The
  // trainer also waits in a claimed cycle without a lookup.
  logic       train_access;
  logic [7:0] quiet_address;

  assign train_grant = !sweep_busy & !lookup_claim;
  assign train_access = train_request & train_grant;
  assign quiet_address = sweep_busy ? sweep_index : train_index;

  logic [63:0] read_data [4];

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;

    assign enable = sweep_busy | lookup_claim | (train_access & (!train_write | train_write_way[w]));
    assign write = sweep_busy | (train_access & train_write & train_write_way[w]);
    assign address = (lookup_claim & !sweep_busy) ? lookup_index : quiet_address;
    assign write_data = sweep_busy ? {44'd0, w[1:0], 18'd0} : train_write_data[64*w +: 64];

    sram_256x64 u_sram (
      .clk       (clk),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(write_data),
      .read_data (read_data[w])
    );

    assign train_read_data[64*w +: 64] = read_data[w];
  end

  // LOOKUP E1
  logic        lookup_read;
  logic [7:0]  read_tag;
  logic [4:0]  read_offset;
  logic [5:0]  read_bank;
  logic [17:0] read_row;
  logic [1:0]  read_region;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_read <= 1'b0;
    end else begin
      lookup_read <= lookup_valid & !sweep_busy;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= lookup_tag;
    read_offset <= lookup_offset;
    read_bank <= lookup_bank;
    read_row <= lookup_row;
    read_region <= lookup_region;
  end

  // LOOKUP E2
  // Tag, confidence and the remaining lines are checked for every way in
  // parallel right behind the SRAM outputs. At most one way can match, so the
  // pattern is picked by an AND-OR on the match bits instead of a priority mux.
  logic [31:0] keep_mask;
  logic [3:0]  way_match;
  logic [31:0] way_lines [4];
  logic [31:0] match_lines;

  assign keep_mask = ~(32'd1 << read_offset);

  for (genvar w = 0; w < 4; w++) begin : g_match
    logic tag_equal;
    logic confident;

    assign way_lines[w] = read_data[w][54:23] & keep_mask;
    assign tag_equal = read_data[w][63] & (read_data[w][62:55] == read_tag);
    assign confident = read_data[w][22:20] >= ctrl_conf_min;
    assign way_match[w] = tag_equal & confident & (|way_lines[w]);
  end

  assign match_lines = (way_lines[0] & {32{way_match[0]}}) | (way_lines[1] & {32{way_match[1]}}) | (way_lines[2] & {32{way_match[2]}}) | (way_lines[3] & {32{way_match[3]}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= lookup_read & ctrl_enable & (|way_match);
    end
  end

  always_ff @(posedge clk) begin
    candidate_bank <= read_bank;
    candidate_row <= read_row;
    candidate_region <= read_region;
    candidate_mask <= match_lines;
  end

endmodule
