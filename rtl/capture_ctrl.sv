// Capture control

module capture_ctrl #(
  parameter int TARGETS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               link_up,
  input  logic               words_one,
  input  logic               words_two,
  input  logic               overflow,
  input  logic               head_first,
  input  logic               head_end,
  output logic               fifo_read,
  input  logic [24:0]        fifo_word,
  input  logic [TARGETS-1:0] target_enable,
  output logic [TARGETS-1:0] store_write_enable,
  output logic [9:0]         store_write_address,
  output logic [24:0]        store_write_data,
  output logic [TARGETS-1:0] queue_push,
  output logic [TARGETS-1:0] capture_discard,
  input  logic               bus_valid,
  input  logic               bus_write,
  input  logic [15:0]        bus_address,
  output logic [31:0]        capture_read_data
);

  localparam logic [15:0] CAPTURES_ADDRESS = 16'h0012;
  localparam logic [15:0] DISCARDS_ADDRESS = 16'h0013;

  logic               capturing;
  logic [9:0]         pop_address;
  logic               start;
  logic               drain;
  logic               fault;
  logic               take;
  logic               last;
  logic               read_valid;
  logic               read_first;
  logic               read_complete;
  logic               read_discard;
  logic [9:0]         read_address;
  logic               write_valid;
  logic               write_first;
  logic               write_complete;
  logic               write_discard;
  logic [TARGETS-1:0] capture_targets;
  logic [TARGETS-1:0] write_targets;
  logic [15:0]        captures;
  logic [15:0]        discards;

  // Decide what to take from the FIFO
  assign start = ~capturing & link_up & words_two & head_first & ~head_end & ~overflow;
  assign drain = ~capturing & link_up & words_one & ~(head_first & ~head_end);
  assign fault = capturing & (~link_up | overflow | ~words_one);
  assign take = capturing & ~fault;
  assign last = head_end | (pop_address == 10'd1023);
  assign fifo_read = start | drain | take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      pop_address <= '0;
    end else begin
      if (start) begin
        capturing <= 1'b1;
        pop_address <= 10'd1;
      end else if (fault || (take && last)) begin
        capturing <= 1'b0;
      end else if (take) begin
        pop_address <= pop_address + 10'd1;
      end
    end
  end

  // Follow each word out of the FIFO register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_complete <= 1'b0;
      read_discard <= 1'b0;
    end else begin
      read_valid <= start | take | fault;
      read_first <= start;
      read_complete <= take & last;
      read_discard <= fault;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_address <= '0;
    end else begin
      read_address <= pop_address;
    end
  end

  // Pass it to the store write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_complete <= 1'b0;
      write_discard <= 1'b0;
    end else begin
      write_valid <= read_valid;
      write_first <= read_first;
      write_complete <= read_complete;
      write_discard <= read_discard;
    end
  end

  // A discard writes an end word in place of the missing sample
  always_ff @(posedge clk) begin
    store_write_address <= read_address;
    if (read_discard) begin
      store_write_data <= {1'b1, 24'd0};
    end else begin
      store_write_data <= fifo_word;
    end
  end

  // Sample 0 goes to the targets enabled in this cycle, later words follow it
  assign write_targets = write_first ? target_enable : capture_targets;
  assign store_write_enable = write_valid ? write_targets : '0;
  assign queue_push = (write_valid & write_first) ? target_enable : '0;
  assign capture_discard = write_discard ? capture_targets : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_targets <= '0;
    end else if (write_valid && write_first) begin
      capture_targets <= target_enable;
    end
  end

  // Count completed and discarded captures
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captures <= '0;
      discards <= '0;
    end else begin
      if (write_complete && captures != 16'hFFFF) begin
        captures <= captures + 16'd1;
      end
      if (write_discard && discards != 16'hFFFF) begin
        discards <= discards + 16'd1;
      end
    end
  end

  // Return register reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read_data <= '0;
    end else begin
      capture_read_data <= '0;
      if (bus_valid && !bus_write) begin
        case (bus_address)
          CAPTURES_ADDRESS: capture_read_data <= {16'd0, captures};
          DISCARDS_ADDRESS: capture_read_data <= {16'd0, discards};
          default: capture_read_data <= '0;
        endcase
      end
    end
  end

endmodule
