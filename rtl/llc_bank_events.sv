// Occupancy event outputs
module llc_bank_events (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fill,
  input  logic [3:0] fill_class,
  input  logic       evict,
  input  logic [3:0] evict_class,
  input  logic       parity,
  output logic       evt_fill_valid,
  output logic [3:0] evt_fill_class,
  output logic       evt_evict_valid,
  output logic [3:0] evt_evict_class,
  output logic       evt_parity,
  output logic       busy
);

  // Load a class only with its event, so that an idle class output stays known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_fill_valid <= 1'b0;
      evt_fill_class <= '0;
      evt_evict_valid <= 1'b0;
      evt_evict_class <= '0;
      evt_parity <= 1'b0;
    end else begin
      evt_fill_valid <= fill;
      evt_evict_valid <= evict;
      evt_parity <= parity;
      if (fill) begin
        evt_fill_class <= fill_class;
      end
      if (evict) begin
        evt_evict_class <= evict_class;
      end
    end
  end

  assign busy = evt_fill_valid | evt_evict_valid | evt_parity;

endmodule
