// Futility factor copies
module llc_bank_factors #(
  parameter int CLASSES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fac_valid,
  input  logic [3:0]             fac_class,
  input  logic [7:0]             fac_value,
  input  logic                   fac_commit,
  output logic [CLASSES*8-1:0]   factors,
  output logic                   busy
);

  localparam logic [7:0] RESET_FACTOR = 8'd64;

  logic                 load_valid;
  logic [3:0]           load_class;
  logic [7:0]           load_value;
  logic                 load_commit;
  logic [CLASSES*8-1:0] shadow;

  // Capture the broadcast at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_commit <= 1'b0;
    end else begin
      load_valid <= fac_valid;
      load_commit <= fac_commit;
    end
  end

  always_ff @(posedge clk) begin
    load_class <= fac_class;
    load_value <= fac_value;
  end

  // Load the shadow copy
  // Decode the class into one enable per byte. An indexed part-select with a
  // variable start comes back from synthesis as a shifted select that one
  // simulator evaluates wrongly, so the write is kept to fixed slices.
  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (!rst_n) begin
        shadow[class_index*8 +: 8] <= RESET_FACTOR;
      end else if (load_valid && load_class == class_index[3:0]) begin
        shadow[class_index*8 +: 8] <= load_value;
      end
    end
  end

  // Switch all classes at the commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factors <= {CLASSES{RESET_FACTOR}};
    end else if (load_commit) begin
      factors <= shadow;
    end
  end

  assign busy = load_valid | load_commit;

endmodule
