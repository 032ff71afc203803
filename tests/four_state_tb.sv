`timescale 1ns/1ps

module four_state_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5555 clk = ~clk;
  always #1.25 hclk = ~hclk;

  logic dmd_valid;
  logic dmd_ready;
  logic dmd_subch;
  logic [4:0] dmd_bank;
  logic [17:0] dmd_row;
  logic [6:0] dmd_line;
  logic [9:0] dmd_req_id;
  logic dmd_write;
  logic sch_valid;
  logic sch_ready;
  logic [1:0] sch_op;
  logic sch_subch;
  logic [4:0] sch_bank;
  logic [17:0] sch_row;
  logic fill_valid;
  logic fill_ready;
  logic [8:0] fill_slot;
  logic fill_subch;
  logic [4:0] fill_bank;
  logic [17:0] fill_row;
  logic [6:0] fill_line;
  logic [511:0] fill_data;
  logic pf_valid;
  logic pf_ready;
  logic pf_subch;
  logic [4:0] pf_bank;
  logic [17:0] pf_row;
  logic [6:0] pf_line;
  logic [8:0] pf_slot;
  logic rsp_valid;
  logic rsp_hit;
  logic [9:0] rsp_req_id;
  logic rsp_data_valid;
  logic [511:0] rsp_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  fandango dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out),
    .dmd_valid(dmd_valid), .dmd_ready(dmd_ready), .dmd_subch(dmd_subch), .dmd_bank(dmd_bank),
    .dmd_row(dmd_row), .dmd_line(dmd_line), .dmd_req_id(dmd_req_id), .dmd_write(dmd_write),
    .sch_valid(sch_valid), .sch_ready(sch_ready), .sch_op(sch_op), .sch_subch(sch_subch),
    .sch_bank(sch_bank), .sch_row(sch_row),
    .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_slot(fill_slot), .fill_subch(fill_subch),
    .fill_bank(fill_bank), .fill_row(fill_row), .fill_line(fill_line), .fill_data(fill_data),
    .pf_valid(pf_valid), .pf_ready(pf_ready), .pf_subch(pf_subch), .pf_bank(pf_bank),
    .pf_row(pf_row), .pf_line(pf_line), .pf_slot(pf_slot),
    .rsp_valid(rsp_valid), .rsp_hit(rsp_hit), .rsp_req_id(rsp_req_id),
    .rsp_data_valid(rsp_data_valid), .rsp_data(rsp_data),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp)
  );

  // CONTROL OUTPUTS

  wire [9:0] control = {dmd_ready, sch_ready, fill_ready, pf_valid, rsp_valid, rsp_data_valid,
                        ahb_hreadyout, ahb_hresp, scan_out[0], rsp_valid & rsp_hit};

  integer unknown_cycles = 0;
  integer checked_cycles = 0;
  integer prefetch_cycles = 0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (pf_valid === 1'b1) prefetch_cycles = prefetch_cycles + 1;
      if ((^control) === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5) $display("UNKNOWN control outputs %b at %t", control, $time);
      end
    end
  end

  // STIMULUS

  integer cycle;
  initial begin
    dmd_valid = 1'b0;
    dmd_subch = 1'b0;
    dmd_bank = 5'd3;
    dmd_row = 18'd9;
    dmd_line = 7'd4;
    dmd_req_id = 10'd5;
    dmd_write = 1'b0;
    sch_valid = 1'b0;
    sch_op = 2'd0;
    sch_subch = 1'b0;
    sch_bank = 5'd3;
    sch_row = 18'd9;
    fill_valid = 1'b0;
    fill_slot = 9'd0;
    fill_subch = 1'b0;
    fill_bank = 5'd0;
    fill_row = 18'd0;
    fill_line = 7'd0;
    fill_data = {16{32'h5a5a_0f0f}};
    pf_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h000;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'd0;
    ahb_hready = 1'b1;
    scan_in = 16'd0;

    repeat (8) @(posedge clk);
    #0.2 rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    // Let the pattern table sweep end, then open a row, demand, close and
    // reopen it so that lookups, training and a burst all run.
    repeat (300) @(posedge clk);
    // The pattern is trained on the first close, so later rounds burst.
    for (cycle = 0; cycle < 4; cycle = cycle + 1) begin
      @(negedge clk) sch_valid = 1'b1;
      sch_op = 2'd0;
      @(negedge clk) sch_valid = 1'b0;
      dmd_valid = 1'b1;
      dmd_line = 7'd4;
      if (cycle == 0) begin
        @(negedge clk) dmd_line = 7'd6;
        @(negedge clk) dmd_line = 7'd9;
        @(negedge clk) dmd_line = 7'd12;
      end
      @(negedge clk) dmd_valid = 1'b0;
      repeat (10) @(negedge clk);
      sch_valid = 1'b1;
      sch_op = 2'd1;
      @(negedge clk) sch_valid = 1'b0;
      repeat (100) @(negedge clk);
    end

    @(negedge hclk) ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h100;
    @(negedge hclk) ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (40) @(posedge clk);

    // A run that never bursts would leave the prefetch path unchecked.
    if (unknown_cycles == 0 && checked_cycles > 0 && prefetch_cycles > 0)
      $display("FOUR-STATE PASS: no control output unknown in %0d cycles after reset, %0d with a prefetch command", checked_cycles, prefetch_cycles);
    else
      $display("FOUR-STATE FAIL: control outputs unknown in %0d of %0d cycles, %0d with a prefetch command", unknown_cycles, checked_cycles, prefetch_cycles);
    $finish;
  end

endmodule
