// Calibration crossing FIFO

module cal_fifo (
  input  logic        clk_cal,
  input  logic        rst_cal_n,
  input  logic [71:0] cal_word,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  output logic [31:0] cal_read_data,
  output logic        link_up,
  output logic [71:0] returned
);

  // The core starts once it sees two words. The pointer crossings hide two
  // to four words, so the buffer then holds four to six and sits between
  // the empty and full points as seen from either side.
  localparam logic [3:0] START_LEVEL = 4'd2;

  logic          cal_link_up;
  logic          core_ready_cal;
  logic [3:0]    read_gray_cal;
  logic [3:0]    read_binary_cal;
  logic          write_active;
  logic          full;
  logic [3:0]    write_binary;
  logic [3:0]    write_gray;
  logic [3:0]    write_next;
  logic          writer_idle;
  logic          drop_pending;
  logic [72:0]   storage [8];

  logic          writer_idle_core;
  logic [3:0]    write_gray_core;
  logic [3:0]    write_gray_late;
  logic          writer_idle_before;
  logic          reader_active;
  logic [3:0]    write_binary_core;
  logic          core_ready;
  logic          writer_running;
  logic [3:0]    read_binary;
  logic [3:0]    read_gray;
  logic [3:0]    read_next;
  logic [3:0]    level;
  logic          started;
  logic          reading;
  logic          available;
  logic [72:0]   read_word;
  logic [15:0]   drop_count;
  logic [15:0]   repeat_count;
  logic [31:0]   read_value;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  link_handshake u_link (
    .clk_a     (clk_cal),
    .rst_a_n   (rst_cal_n),
    .link_up_a (cal_link_up),
    .clk_b     (clk),
    .rst_b_n   (rst_n),
    .link_up_b (link_up)
  );

  // Write side synchronizers
  sync_2ff u_ready_to_cal (
    .clk   (clk_cal),
    .rst_n (rst_cal_n),
    .d     (core_ready),
    .q     (core_ready_cal)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_read_pointer_to_cal (
    .clk   (clk_cal),
    .rst_n (rst_cal_n),
    .d     (read_gray),
    .q     (read_gray_cal)
  );

  // Write every cal cycle while both sides are ready, dropping when full
  assign write_active = cal_link_up && core_ready_cal;
  assign read_binary_cal = gray_to_binary(read_gray_cal);
  assign full = (write_binary[3] != read_binary_cal[3]) && (write_binary[2:0] == read_binary_cal[2:0]);
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge clk_cal or negedge rst_cal_n) begin
    if (!rst_cal_n) begin
      writer_idle <= 1'b1;
      write_binary <= '0;
      write_gray <= '0;
      drop_pending <= 1'b0;
    end else if (!write_active) begin
      writer_idle <= 1'b1;
      write_binary <= '0;
      write_gray <= '0;
      drop_pending <= 1'b0;
    end else begin
      writer_idle <= 1'b0;
      if (full) begin
        drop_pending <= 1'b1;
      end else begin
        write_binary <= write_next;
        write_gray <= binary_to_gray(write_next);
        drop_pending <= 1'b0;
      end
    end
  end

  // Mark the word after a drop so that the drop is counted in the core
  always_ff @(posedge clk_cal) begin
    if (write_active && !full) begin
      storage[write_binary[2:0]] <= {drop_pending, cal_word};
    end
  end

  // Read side synchronizers
  sync_2ff u_idle_to_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (writer_idle),
    .q     (writer_idle_core)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_write_pointer_to_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // Delay the write pointer one cycle behind the idle flag, so that a writer
  // reset is always seen as idle before its cleared pointer is used
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_late <= '0;
      writer_idle_before <= 1'b0;
    end else begin
      write_gray_late <= write_gray_core;
      writer_idle_before <= writer_idle_core;
    end
  end

  // Raise ready once the writer has been seen idle for two cycles, so its
  // cleared pointer has arrived too, and drop it when the link falls or the
  // running writer is seen idle. Ready is a flop because it crosses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      writer_running <= 1'b0;
    end else if (!link_up || (writer_running && writer_idle_core)) begin
      core_ready <= 1'b0;
      writer_running <= 1'b0;
    end else if (!core_ready) begin
      core_ready <= writer_idle_core && writer_idle_before;
    end else if (!writer_idle_core) begin
      writer_running <= 1'b1;
    end
  end

  // Read one word per cycle once started, repeating the last when empty
  assign reader_active = core_ready && link_up && !(writer_running && writer_idle_core);
  assign write_binary_core = gray_to_binary(write_gray_late);
  assign level = write_binary_core - read_binary;
  assign available = (level != 4'd0);
  assign reading = started || level >= START_LEVEL;
  assign read_word = storage[read_binary[2:0]];
  assign read_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      started <= 1'b0;
      returned <= '0;
      drop_count <= '0;
      repeat_count <= '0;
    end else if (!reader_active) begin
      read_binary <= '0;
      read_gray <= '0;
      started <= 1'b0;
      returned <= '0;
    end else if (reading) begin
      started <= 1'b1;
      if (available) begin
        read_binary <= read_next;
        read_gray <= binary_to_gray(read_next);
        returned <= read_word[71:0];
        drop_count <= drop_count + {15'd0, read_word[72] && drop_count != 16'hFFFF};
      end else begin
        repeat_count <= repeat_count + {15'd0, repeat_count != 16'hFFFF};
      end
    end
  end

  // Counters
  always_comb begin
    case (bus_address)
      16'h0010: read_value = {16'd0, drop_count};
      16'h0011: read_value = {16'd0, repeat_count};
      default:  read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_read_data <= '0;
    end else begin
      cal_read_data <= (bus_valid && !bus_write) ? read_value : '0;
    end
  end

endmodule
