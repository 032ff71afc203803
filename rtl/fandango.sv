// Row-region spatial prefetch engine of one DDR5 channel.

module fandango #(
  parameter int BURST_SLOTS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  // Scan chains are stitched by the flow after synthesis, so scan_en and scan_in have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         dmd_valid,
  output logic         dmd_ready,
  input  logic         dmd_subch,
  input  logic [4:0]   dmd_bank,
  input  logic [17:0]  dmd_row,
  input  logic [6:0]   dmd_line,
  input  logic [9:0]   dmd_req_id,
  input  logic         dmd_write,

  input  logic         sch_valid,
  output logic         sch_ready,
  input  logic [1:0]   sch_op,
  input  logic         sch_subch,
  input  logic [4:0]   sch_bank,
  input  logic [17:0]  sch_row,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [8:0]   fill_slot,
  input  logic         fill_subch,
  input  logic [4:0]   fill_bank,
  input  logic [17:0]  fill_row,
  input  logic [6:0]   fill_line,
  input  logic [511:0] fill_data,

  output logic         pf_valid,
  input  logic         pf_ready,
  output logic         pf_subch,
  output logic [4:0]   pf_bank,
  output logic [17:0]  pf_row,
  output logic [6:0]   pf_line,
  output logic [8:0]   pf_slot,

  output logic         rsp_valid,
  output logic         rsp_hit,
  output logic [9:0]   rsp_req_id,
  output logic         rsp_data_valid,
  output logic [511:0] rsp_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // RESETS

  logic core_reset_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (core_reset_n)
  );

  assign scan_out = '0;

  // BANK TABLE

  logic              train_queue_full;
  logic              event_valid;
  logic [1:0]        event_op;
  logic              event_subch;
  logic [4:0]        event_bank;
  logic [17:0]       event_row;
  logic [63:0]       bank_open;
  logic [63:0][17:0] bank_row;

  bank_table u_bank_table (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .sch_valid        (sch_valid),
    .sch_ready        (sch_ready),
    .sch_op           (sch_op),
    .sch_subch        (sch_subch),
    .sch_bank         (sch_bank),
    .sch_row          (sch_row),
    .train_queue_full (train_queue_full),
    .event_valid      (event_valid),
    .event_op         (event_op),
    .event_subch      (event_subch),
    .event_bank       (event_bank),
    .event_row        (event_row),
    .bank_open        (bank_open),
    .bank_row         (bank_row)
  );

  // FOOTPRINT TRACKER

  logic         demand_valid;
  logic         demand_subch;
  logic [4:0]   demand_bank;
  logic [17:0]  demand_row;
  logic [6:0]   demand_line;
  logic [9:0]   demand_req_id;
  logic         demand_write;
  logic         demand_hold;
  logic         lookup_claim;
  logic         lookup_valid;
  logic [7:0]   lookup_index;
  logic [7:0]   lookup_tag;
  logic [5:0]   lookup_bank;
  logic [17:0]  lookup_row;
  logic [1:0]   lookup_region;
  logic [4:0]   lookup_offset;
  logic         track_valid;
  logic [5:0]   track_bank;
  logic [17:0]  track_row;
  logic [6:0]   track_line;
  logic         footprint_read_valid;
  logic [5:0]   footprint_read_bank;
  logic [63:0]  footprint_read_lo;
  logic [63:0]  footprint_read_hi;
  logic [63:0]  signature_read;
  logic [255:0] touched;
  logic         count_trigger;
  logic         count_early_drop;

  footprint_tracker u_footprint_tracker (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .demand_valid         (demand_valid),
    .demand_subch         (demand_subch),
    .demand_bank          (demand_bank),
    .demand_row           (demand_row),
    .demand_line          (demand_line),
    .demand_req_id        (demand_req_id),
    .demand_write         (demand_write),
    .demand_hold          (demand_hold),
    .event_valid          (event_valid),
    .event_op             (event_op),
    .event_subch          (event_subch),
    .event_bank           (event_bank),
    .event_row            (event_row),
    .bank_open            (bank_open),
    .bank_row             (bank_row),
    .lookup_claim         (lookup_claim),
    .lookup_valid         (lookup_valid),
    .lookup_index         (lookup_index),
    .lookup_tag           (lookup_tag),
    .lookup_bank          (lookup_bank),
    .lookup_row           (lookup_row),
    .lookup_region        (lookup_region),
    .lookup_offset        (lookup_offset),
    .track_valid          (track_valid),
    .track_bank           (track_bank),
    .track_row            (track_row),
    .track_line           (track_line),
    .footprint_read_valid (footprint_read_valid),
    .footprint_read_bank  (footprint_read_bank),
    .footprint_read_lo    (footprint_read_lo),
    .footprint_read_hi    (footprint_read_hi),
    .signature_read       (signature_read),
    .touched              (touched),
    .count_trigger        (count_trigger),
    .count_early_drop     (count_early_drop)
  );

  // TRAINER AND PATTERN TABLE

  logic         ctrl_enable;
  logic [2:0]   ctrl_conf_min;
  logic         sweep_busy;
  logic         train_request;
  logic         train_write;
  logic [7:0]   train_index;
  logic [3:0]   train_write_way;
  logic [255:0] train_write_data;
  logic         train_grant;
  logic [255:0] train_read_data;
  logic         count_trained;
  logic         count_train_drop;

  trainer u_trainer (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .event_valid          (event_valid),
    .event_op             (event_op),
    .event_subch          (event_subch),
    .event_bank           (event_bank),
    .bank_open            (bank_open),
    .train_queue_full     (train_queue_full),
    .sweep_busy           (sweep_busy),
    .touched              (touched),
    .footprint_read_valid (footprint_read_valid),
    .footprint_read_bank  (footprint_read_bank),
    .footprint_read_lo    (footprint_read_lo),
    .footprint_read_hi    (footprint_read_hi),
    .signature_read       (signature_read),
    .train_request        (train_request),
    .train_write          (train_write),
    .train_index          (train_index),
    .train_write_way      (train_write_way),
    .train_write_data     (train_write_data),
    .train_grant          (train_grant),
    .train_read_data      (train_read_data),
    .count_trained        (count_trained),
    .count_train_drop     (count_train_drop)
  );

  logic         candidate_valid;
  logic [5:0]   candidate_bank;
  logic [17:0]  candidate_row;
  logic [1:0]   candidate_region;
  logic [31:0]  candidate_mask;

  pattern_table u_pattern_table (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .ctrl_enable      (ctrl_enable),
    .ctrl_conf_min    (ctrl_conf_min),
    .sweep_busy       (sweep_busy),
    .lookup_claim     (lookup_claim),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .lookup_tag       (lookup_tag),
    .lookup_bank      (lookup_bank),
    .lookup_row       (lookup_row),
    .lookup_region    (lookup_region),
    .lookup_offset    (lookup_offset),
    .candidate_valid  (candidate_valid),
    .candidate_bank   (candidate_bank),
    .candidate_row    (candidate_row),
    .candidate_region (candidate_region),
    .candidate_mask   (candidate_mask),
    .train_request    (train_request),
    .train_write      (train_write),
    .train_index      (train_index),
    .train_write_way  (train_write_way),
    .train_write_data (train_write_data),
    .train_grant      (train_grant),
    .train_read_data  (train_read_data)
  );

  // BURST UNIT

  logic            reserve_valid;
  logic [30:0]     reserve_address;
  logic            reserve_grant;
  logic            reserve_way;
  logic [7:0]      reserve_set;
  logic [2:0]      withdraw_valid;
  logic [2:0][8:0] withdraw_slot;
  logic            count_burst_start;
  logic            count_burst_drop;
  logic            count_pf_accept;
  logic            count_pf_withdraw;
  logic            count_line_drop;

  burst_unit #(
    .BURST_SLOTS (BURST_SLOTS)
  ) u_burst_unit (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .event_valid       (event_valid),
    .event_op          (event_op),
    .event_subch       (event_subch),
    .event_bank        (event_bank),
    .lookup_bank       (lookup_bank),
    .candidate_valid   (candidate_valid),
    .candidate_bank    (candidate_bank),
    .candidate_row     (candidate_row),
    .candidate_region  (candidate_region),
    .candidate_mask    (candidate_mask),
    .track_valid       (track_valid),
    .track_bank        (track_bank),
    .track_row         (track_row),
    .track_line        (track_line),
    .reserve_valid     (reserve_valid),
    .reserve_address   (reserve_address),
    .reserve_grant     (reserve_grant),
    .reserve_way       (reserve_way),
    .reserve_set       (reserve_set),
    .withdraw_valid    (withdraw_valid),
    .withdraw_slot     (withdraw_slot),
    .pf_valid          (pf_valid),
    .pf_ready          (pf_ready),
    .pf_subch          (pf_subch),
    .pf_bank           (pf_bank),
    .pf_row            (pf_row),
    .pf_line           (pf_line),
    .pf_slot           (pf_slot),
    .count_burst_start (count_burst_start),
    .count_burst_drop  (count_burst_drop),
    .count_pf_accept   (count_pf_accept),
    .count_pf_withdraw (count_pf_withdraw),
    .count_line_drop   (count_line_drop)
  );

  // PREFETCH BUFFER

  logic count_demand;
  logic count_read_hit;
  logic count_write_invalidate;
  logic count_fill;
  logic count_fill_drop;

  prefetch_buffer u_prefetch_buffer (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .dmd_valid              (dmd_valid),
    .dmd_ready              (dmd_ready),
    .dmd_subch              (dmd_subch),
    .dmd_bank               (dmd_bank),
    .dmd_row                (dmd_row),
    .dmd_line               (dmd_line),
    .dmd_req_id             (dmd_req_id),
    .dmd_write              (dmd_write),
    .fill_valid             (fill_valid),
    .fill_ready             (fill_ready),
    .fill_slot              (fill_slot),
    .fill_subch             (fill_subch),
    .fill_bank              (fill_bank),
    .fill_row               (fill_row),
    .fill_line              (fill_line),
    .fill_data              (fill_data),
    .rsp_valid              (rsp_valid),
    .rsp_hit                (rsp_hit),
    .rsp_req_id             (rsp_req_id),
    .rsp_data_valid         (rsp_data_valid),
    .rsp_data               (rsp_data),
    .demand_valid           (demand_valid),
    .demand_subch           (demand_subch),
    .demand_bank            (demand_bank),
    .demand_row             (demand_row),
    .demand_line            (demand_line),
    .demand_req_id          (demand_req_id),
    .demand_write           (demand_write),
    .demand_hold            (demand_hold),
    .reserve_valid          (reserve_valid),
    .reserve_address        (reserve_address),
    .reserve_grant          (reserve_grant),
    .reserve_way            (reserve_way),
    .reserve_set            (reserve_set),
    .withdraw_valid         (withdraw_valid),
    .withdraw_slot          (withdraw_slot),
    .count_demand           (count_demand),
    .count_read_hit         (count_read_hit),
    .count_write_invalidate (count_write_invalidate),
    .count_fill             (count_fill),
    .count_fill_drop        (count_fill_drop)
  );

  // COUNTERS AND REGISTERS

  logic [13:0]      count_event;
  logic [14*32-1:0] counters;

  assign count_event = {
    count_early_drop,         // 13
    count_train_drop,         // 12
    count_trained,            // 11
    count_line_drop,          // 10
    count_pf_withdraw,        // 9
    count_pf_accept,          // 8
    count_burst_drop,         // 7
    count_burst_start,        // 6
    count_trigger,            // 5
    count_fill_drop,          // 4
    count_fill,               // 3
    count_write_invalidate,   // 2
    count_read_hit,           // 1
    count_demand              // 0
  };

  event_counters u_event_counters (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .count_event (count_event),
    .counters    (counters)
  );

  ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .ahb_hsel       (ahb_hsel),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .clk            (clk),
    .reset_n        (core_reset_n),
    .ctrl_enable    (ctrl_enable),
    .ctrl_conf_min  (ctrl_conf_min),
    .sweep_busy     (sweep_busy),
    .counters       (counters)
  );

endmodule
