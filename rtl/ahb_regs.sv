// AHB-Lite register slave with a request/acknowledge crossing into the core domain.

module ahb_regs (
  input  logic              hclk,
  input  logic              hresetn,          // sampled at each hclk edge, as AHB-Lite releases it
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              ahb_hsel,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic              ahb_hready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       ahb_haddr,         // bits 1:0 are ignored
  input  logic [1:0]        ahb_htrans,        // bit 0 tells SEQ from NONSEQ only
  input  logic [31:0]       ahb_hwdata,        // only the CTRL fields are stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,

  input  logic              clk,
  input  logic              reset_n,
  output logic              ctrl_enable,
  output logic [2:0]        ctrl_conf_min,
  input  logic              sweep_busy,
  input  logic [14*32-1:0]  counters
);

  localparam logic [31:0] BLOCK_ID = 32'h4650_4501;

  localparam logic [3:0] INDEX_CTRL  = 4'd14;   // 0 to 13 are the counters
  localparam logic [3:0] INDEX_SWEEP = 4'd15;

  // CORE RESET SEEN FROM THE FABRIC

  logic core_reset_hclk_n;
  logic core_alive;
  logic core_in_reset;

  reset_sync u_core_reset_seen (
    .clk       (hclk),
    .reset_in_n(rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_hclk_n)
  );

  // Not cleared by the fabric reset, so that a fabric reset alone never shows the core as reset
  sync_cell u_core_alive_sync (
    .clk    (hclk),
    .reset_n(1'b1),
    .d      (core_reset_hclk_n),
    .q      (core_alive)
  );

  assign core_in_reset = !core_alive;

  // ADDRESS DECODE

  logic [9:0] word;
  logic       start;
  logic       size_ok;
  logic       hit_id;
  logic       hit_status;
  logic       hit_ctrl;
  logic       hit_sweep;
  logic       hit_count;
  logic       hit_core;
  logic [3:0] core_index;
  logic       decode_error;
  logic       decode_handshake;

  assign word  = ahb_haddr[11:2];
  assign start = ahb_hsel & ahb_hready & ahb_htrans[1];

  assign size_ok    = ahb_hsize == 3'b010;
  assign hit_id     = word == 10'h000;
  assign hit_status = word == 10'h001;
  assign hit_ctrl   = word == 10'h002;
  assign hit_sweep  = word == 10'h003;
  assign hit_count  = (word[9:4] == 6'h04) && (word[3:0] <= 4'd13);
  assign hit_core   = hit_ctrl | hit_sweep | hit_count;

  always_comb begin
    if (hit_ctrl) begin
      core_index = INDEX_CTRL;
    end else if (hit_sweep) begin
      core_index = INDEX_SWEEP;
    end else begin
      core_index = word[3:0];
    end
  end

  // Writes to the read-only core registers finish without a handshake
  assign decode_error     = !size_ok || !(hit_id || hit_status || hit_core) || (hit_core && core_in_reset);
  assign decode_handshake = hit_core && (!ahb_hwrite || hit_ctrl);

  // BUS STATE

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_ERROR,
    BUS_CORE
  } bus_state_t;

  bus_state_t  bus_state;
  logic        ready_q;
  logic        error_q;
  logic [31:0] read_data_q;
  logic [2:0]  settle;            // hclk edges left before the first request after a reset
  logic        access_write;
  logic [3:0]  access_index;
  logic        raise;
  logic        request;
  logic        request_write;
  logic [3:0]  request_index;
  logic        request_enable;
  logic [2:0]  request_conf_min;
  logic        ack_seen;
  logic [31:0] core_read_data;

  // A reset can drop a request before the core sees it fall, and the core may still answer it up to three clk
  // edges later. The next request therefore waits until the eighth hclk edge after the last edge of the reset,
  // so that the acknowledge synchronizer has shown any such answer first as long as clk runs at half of hclk's
  // frequency or faster. An access started meanwhile is held in wait states.
  localparam logic [2:0] SETTLE_EDGES = 3'd7;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= SETTLE_EDGES;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign raise = bus_state == BUS_CORE && !core_in_reset && !request && !ack_seen && settle == 3'd0;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_state <= BUS_IDLE;
      ready_q   <= 1'b1;
      error_q   <= 1'b0;
      request   <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          ready_q <= 1'b1;
          error_q <= 1'b0;
          if (start && decode_error) begin
            ready_q   <= 1'b0;
            error_q   <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (start && decode_handshake) begin
            ready_q   <= 1'b0;
            bus_state <= BUS_CORE;
          end
        end
        BUS_ERROR: begin
          ready_q   <= 1'b1;
          error_q   <= 1'b1;
          bus_state <= BUS_IDLE;
        end
        BUS_CORE: begin
          if (core_in_reset) begin
            request   <= 1'b0;
            error_q   <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (request && ack_seen) begin
            request   <= 1'b0;
            ready_q   <= 1'b1;
            bus_state <= BUS_IDLE;
          end else if (raise) begin
            request <= 1'b1;
          end
        end
        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // The request's address and write data change only as it rises and stay stable while it is up, which makes
  // them safe to sample in the core domain
  always_ff @(posedge hclk) begin
    if (bus_state == BUS_IDLE && start) begin
      access_write <= ahb_hwrite;
      access_index <= core_index;
    end
    if (raise) begin
      request_write    <= access_write;
      request_index    <= access_index;
      request_enable   <= ahb_hwdata[0];
      request_conf_min <= ahb_hwdata[6:4];
    end
  end

  always_ff @(posedge hclk) begin
    if (bus_state == BUS_IDLE && start && !ahb_hwrite && hit_id) begin
      read_data_q <= BLOCK_ID;
    end else if (bus_state == BUS_IDLE && start && !ahb_hwrite && hit_status) begin
      read_data_q <= {31'd0, core_in_reset};
    end else if (bus_state == BUS_CORE && request && ack_seen) begin
      read_data_q <= core_read_data;
    end
  end

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp     = error_q;
  assign ahb_hrdata    = read_data_q;

  // CORE SIDE OF THE HANDSHAKE

  logic core_request;
  logic core_ack;
  logic core_act;

  sync_cell u_request_sync (
    .clk    (clk),
    .reset_n(reset_n),
    .d      (request),
    .q      (core_request)
  );

  assign core_act = core_request & !core_ack;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ack      <= 1'b0;
      ctrl_enable   <= 1'b1;
      ctrl_conf_min <= 3'd1;
    end else begin
      core_ack <= core_request;
      if (core_act && request_write && request_index == INDEX_CTRL) begin
        ctrl_enable   <= request_enable;
        ctrl_conf_min <= request_conf_min;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_act) begin
      case (request_index)
        INDEX_CTRL:  core_read_data <= {25'd0, ctrl_conf_min, 3'd0, ctrl_enable};
        INDEX_SWEEP: core_read_data <= {31'd0, sweep_busy};
        default:     core_read_data <= counters[32 * request_index +: 32];
      endcase
    end
  end

  sync_cell u_acknowledge_sync (
    .clk    (hclk),
    .reset_n(hresetn),
    .d      (core_ack),
    .q      (ack_seen)
  );

endmodule
