// Occupancy feedback
module llc_top_feedback (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0]        bank_evt_fill_valid,
  input  logic [7:0][3:0]   bank_evt_fill_class,
  input  logic [7:0]        bank_evt_evict_valid,
  input  logic [7:0][3:0]   bank_evt_evict_class,

  input  logic [15:0]       epoch_length,
  input  logic [15:0][13:0] target,
  output logic [15:0][13:0] occupancy,
  output logic [15:0][7:0]  factor,

  output logic              fac_valid,
  output logic [3:0]        fac_class,
  output logic [7:0]        fac_value,
  output logic              fac_commit
);

  localparam logic [13:0] OCCUPANCY_MAX = 14'd8192;
  localparam logic [7:0]  FACTOR_RESET = 8'd64;
  localparam logic [7:0]  FACTOR_STEP = 8'd8;
  localparam logic [7:0]  FACTOR_MIN = 8'd1;
  localparam logic [7:0]  FACTOR_MAX = 8'd255;

  logic [7:0]            fill_valid;
  logic [7:0][3:0]       fill_class;
  logic [7:0]            evict_valid;
  logic [7:0][3:0]       evict_class;
  logic [15:0][3:0]      fill_count;
  logic [15:0][3:0]      evict_count;
  logic [15:0][3:0]      fill_count_next;
  logic [15:0][3:0]      evict_count_next;
  logic [3:0]            fill_total;
  logic [3:0]            fill_total_next;
  logic [15:0][13:0]     count;
  logic [15:0][14:0]     occupancy_sum;
  logic [15:0][13:0]     occupancy_next;
  logic [16:0]           epoch_count;
  logic [16:0]           epoch_sum;
  logic [16:0]           epoch_limit;
  logic                  epoch_done;
  logic                  epoch_end;
  logic [15:0][7:0]      factor_next;
  logic                  broadcast_busy;
  logic                  broadcast_busy_next;
  logic [4:0]            broadcast_index;
  logic [4:0]            broadcast_index_next;
  logic                  broadcast_again;
  logic                  broadcast_again_next;
  logic                  send_valid;
  logic                  send_commit;
  logic [3:0]            send_class;

  // Capture bank events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      evict_valid <= '0;
    end else begin
      fill_valid <= bank_evt_fill_valid;
      evict_valid <= bank_evt_evict_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_class <= bank_evt_fill_class;
    evict_class <= bank_evt_evict_class;
  end

  // Count events per class
  always_comb begin
    fill_count_next = '0;
    evict_count_next = '0;
    fill_total_next = '0;
    for (int bank = 0; bank < 8; bank++) begin
      fill_total_next = fill_total_next + 4'(fill_valid[bank]);
      for (int class_index = 0; class_index < 16; class_index++) begin
        if (fill_valid[bank] && fill_class[bank] == 4'(class_index)) begin
          fill_count_next[class_index] = fill_count_next[class_index] + 4'd1;
        end
        if (evict_valid[bank] && evict_class[bank] == 4'(class_index)) begin
          evict_count_next[class_index] = evict_count_next[class_index] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      evict_count <= '0;
      fill_total <= '0;
    end else begin
      fill_count <= fill_count_next;
      evict_count <= evict_count_next;
      fill_total <= fill_total_next;
    end
  end

  // Update the occupancy counters, saturating at both ends
  always_comb begin
    for (int class_index = 0; class_index < 16; class_index++) begin
      occupancy_sum[class_index] = {1'b0, count[class_index]}
                                 + {11'd0, fill_count[class_index]}
                                 - {11'd0, evict_count[class_index]};
      if (occupancy_sum[class_index][14]) begin
        occupancy_next[class_index] = '0;
      end else if (occupancy_sum[class_index][13:0] > OCCUPANCY_MAX) begin
        occupancy_next[class_index] = OCCUPANCY_MAX;
      end else begin
        occupancy_next[class_index] = occupancy_sum[class_index][13:0];
      end
    end
  end

  // End the epoch at the first install that reaches the length
  always_comb begin
    epoch_limit = {epoch_length == '0, epoch_length};
    epoch_sum = epoch_count + {13'd0, fill_total};
    epoch_done = fill_total != '0 && epoch_sum >= epoch_limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      epoch_count <= '0;
      epoch_end <= 1'b0;
    end else begin
      count <= occupancy_next;
      epoch_count <= epoch_done ? '0 : epoch_sum;
      epoch_end <= epoch_done;
    end
  end

  // The counters stop at 8192, the slice's line count
  assign occupancy = count;

  // Step each factor toward its target
  always_comb begin
    for (int class_index = 0; class_index < 16; class_index++) begin
      factor_next[class_index] = factor[class_index];
      if (epoch_end) begin
        if (occupancy[class_index] > target[class_index]) begin
          if (factor[class_index] > FACTOR_MAX - FACTOR_STEP) begin
            factor_next[class_index] = FACTOR_MAX;
          end else begin
            factor_next[class_index] = factor[class_index] + FACTOR_STEP;
          end
        end else if (occupancy[class_index] < target[class_index]) begin
          if (factor[class_index] < FACTOR_MIN + FACTOR_STEP) begin
            factor_next[class_index] = FACTOR_MIN;
          end else begin
            factor_next[class_index] = factor[class_index] - FACTOR_STEP;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor <= {16{FACTOR_RESET}};
    end else begin
      factor <= factor_next;
    end
  end

  // Sequence the broadcast: 16 classes, then the commit. A step during a
  // broadcast runs another one after the commit, so the banks always end on
  // the latest factors.
  always_comb begin
    send_valid = 1'b0;
    send_commit = 1'b0;
    send_class = broadcast_index[3:0];
    broadcast_busy_next = broadcast_busy;
    broadcast_index_next = broadcast_index;
    broadcast_again_next = broadcast_again || (epoch_end && broadcast_busy);
    if (broadcast_busy) begin
      if (broadcast_index == 5'd16) begin
        send_commit = 1'b1;
        broadcast_busy_next = broadcast_again_next;
        broadcast_index_next = '0;
        broadcast_again_next = 1'b0;
      end else begin
        send_valid = 1'b1;
        broadcast_index_next = broadcast_index + 5'd1;
      end
    end else if (epoch_end) begin
      send_valid = 1'b1;
      send_class = '0;
      broadcast_busy_next = 1'b1;
      broadcast_index_next = 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_busy <= 1'b0;
      broadcast_index <= '0;
      broadcast_again <= 1'b0;
      fac_valid <= 1'b0;
      fac_commit <= 1'b0;
      fac_class <= '0;
      fac_value <= '0;
    end else begin
      broadcast_busy <= broadcast_busy_next;
      broadcast_index <= broadcast_index_next;
      broadcast_again <= broadcast_again_next;
      fac_valid <= send_valid;
      fac_commit <= send_commit;
      if (send_valid) begin
        fac_class <= send_class;
        fac_value <= factor_next[send_class];
      end
    end
  end

endmodule
