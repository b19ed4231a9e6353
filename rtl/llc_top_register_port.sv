// Register port handshake
module llc_top_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        clk,
  input  logic        clk_reg_rst_n,
  input  logic        clk_rst_n,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [15:0] access_write_data,
  input  logic [15:0] access_read_data
);

  logic        request;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [15:0] hold_write_data;
  logic        acknowledge_seen;
  logic        acknowledge_rise;

  logic        request_seen;
  logic        start;
  logic        pending;
  logic        pending_write;
  logic        acknowledge;
  logic [15:0] read_data;

  // Register the request and hold its fields on reg_clk
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_req && !request) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_write_data <= reg_wdata;
    end
  end

  llc_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(clk_reg_rst_n),
    .d(request),
    .q(request_seen)
  );

  // Take the held fields into clk once the request is seen. No access starts
  // while the clk domain is in reset, but one already started completes.
  always_comb begin
    start = request_seen && !acknowledge && !pending && clk_rst_n;
    access_write = pending && pending_write;
  end

  always_ff @(posedge clk) begin
    if (!clk_reg_rst_n) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      pending <= start;
      if (pending) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_write <= hold_write;
      access_address <= hold_address;
      access_write_data <= hold_write_data;
    end
    if (pending && !pending_write) begin
      read_data <= access_read_data;
    end
  end

  // Return the acknowledge and the read data on reg_clk
  llc_sync #(
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  always_comb begin
    acknowledge_rise = acknowledge_seen && !reg_ack;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= acknowledge_seen;
      if (acknowledge_rise) begin
        reg_rdata <= read_data;
      end
    end
  end

endmodule
