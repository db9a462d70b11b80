// Echo crossing FIFO

module echo_fifo (
  input  logic        clk_echo,
  input  logic        rst_echo_n,
  input  logic        write_enable,
  input  logic [25:0] write_word,
  output logic        write_ready,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        read_enable,
  output logic [24:0] read_word,
  output logic        head_first,
  output logic        head_end,
  output logic        words_one,
  output logic        words_two,
  output logic        overflow,
  output logic        link_up
);

  localparam int unsigned DEPTH = 8;

  logic        link_up_echo;
  logic        core_up_echo;
  logic        clear_pending;
  logic [25:0] store [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_core;
  logic [3:0]  write_pointer_core;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  count_next;
  logic [25:0] head_word;

  link_handshake u_link (
    .clk_a     (clk_echo),
    .rst_a_n   (rst_echo_n),
    .link_up_a (link_up_echo),
    .clk_b     (clk_core),
    .rst_b_n   (rst_core_n),
    .link_up_b (link_up)
  );

  // Take the core's link state into the echo domain
  sync_2ff u_core_up (
    .clk   (clk_echo),
    .rst_n (rst_echo_n),
    .d     (link_up),
    .q     (core_up_echo)
  );

  // Accept samples only once both sides are up
  always_ff @(posedge clk_echo or negedge rst_echo_n) begin
    if (!rst_echo_n) begin
      write_ready <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      write_ready <= link_up_echo & core_up_echo;
      clear_pending <= ~write_ready;
    end
  end

  // The write pointer has no reset, so that an echo reset cannot move it
  // under the core's synchronizer while the core still reads. It is cleared
  // once the echo side has been down for two cycles, by when the core side
  // has dropped the link and stopped reading.
  always_ff @(posedge clk_echo) begin
    if (clear_pending && !write_ready) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
    end
  end

  always_ff @(posedge clk_echo) begin
    if (write_enable) begin
      store[write_pointer[2:0]] <= write_word;
    end
  end

  // Bring the write pointer across
  sync_2ff #(
    .WIDTH (4)
  ) u_write_pointer (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign write_pointer_core[3] = write_gray_core[3];
  assign write_pointer_core[2] = ^write_gray_core[3:2];
  assign write_pointer_core[1] = ^write_gray_core[3:1];
  assign write_pointer_core[0] = ^write_gray_core[3:0];

  // Count the words waiting for the core
  assign read_pointer_next = read_pointer + {3'd0, read_enable};
  assign count_next = write_pointer_core - read_pointer_next;
  assign head_word = store[read_pointer[2:0]];
  assign head_first = head_word[24];
  assign head_end = head_word[25];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer <= '0;
      words_one <= 1'b0;
      words_two <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (!link_up) begin
        read_pointer <= '0;
      end else begin
        read_pointer <= read_pointer_next;
      end
      words_one <= link_up & (count_next != 4'd0) & (count_next <= 4'(DEPTH));
      words_two <= link_up & (count_next >= 4'd2) & (count_next <= 4'(DEPTH));
      overflow <= link_up & (count_next > 4'(DEPTH));
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_enable) begin
      read_word <= {head_word[25], head_word[23:0]};
    end
  end

endmodule
