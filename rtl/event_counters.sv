// Fourteen wrapping 32-bit event counters in the core domain.

module event_counters (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [13:0]       count_event,
  output logic [14*32-1:0]  counters
);

  logic [13:0][31:0] count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      for (int index = 0; index < 14; index++) begin
        if (count_event[index]) begin
          count[index] <= count[index] + 32'd1;
        end
      end
    end
  end

  assign counters = count;

endmodule
