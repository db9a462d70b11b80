// Register ring node

module ring_node #(
  parameter logic [7:0] RING_NODE = 8'h12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        issue,
  output logic        issue_write,
  output logic [15:0] issue_address,
  output logic [31:0] issue_write_data,
  output logic        reply_hold,
  input  logic        bridge_ready,
  input  logic        bridge_done,
  input  logic [31:0] bridge_read_data
);

  localparam int STAGES = 23;
  localparam int BYTE1_AGE = 16;
  localparam int BYTE7_AGE = 22;

  // Stage 1 is the pin register and the output register is the 24th stage
  logic [STAGES:1][7:0] pipe_data;
  logic [STAGES:1]      pipe_valid;

  logic [2:0]  stage2_index;
  logic [2:0]  stage1_index;
  logic        frame_end;

  logic [BYTE1_AGE:1] node_mark;
  logic [4:0]  newest_age;
  logic [4:0]  prev_age;
  logic        newest_ok;
  logic        prev_ok;
  logic        accepted;
  logic        byte1_out;
  logic [2:0]  reply_step;
  logic [7:0]  reply_byte;
  logic [7:0]  out_byte;

  // Delay line data
  always_ff @(posedge clk) begin
    pipe_data[1] <= ring_in_data;
    for (int s = 2; s <= STAGES; s++) begin
      pipe_data[s] <= pipe_data[s-1];
    end
  end

  // Delay line valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[STAGES-1:1], ring_in_valid};
    end
  end

  // Index of the byte in stage 1
  assign stage1_index = pipe_valid[2] ? stage2_index + 3'd1 : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_index <= '0;
    end else begin
      stage2_index <= stage1_index;
    end
  end

  // Complete frame for this node, byte 7 in stage 1 and byte 0 in stage 8
  assign frame_end = pipe_valid[1] && stage1_index == 3'd7 && pipe_data[8] == RING_NODE;

  // Hand the access to the bridge
  assign issue = frame_end && bridge_ready;
  assign issue_write = pipe_data[7][0];
  assign issue_address = {pipe_data[6], pipe_data[5]};
  assign issue_write_data = {pipe_data[4], pipe_data[3], pipe_data[2], pipe_data[1]};

  // Mark frames for this node until their byte 1 reaches the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_mark <= '0;
    end else begin
      node_mark <= {node_mark[BYTE1_AGE-1:1], frame_end};
    end
  end

  // Age and outcome of the last two accesses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_age <= '1;
      prev_age <= '1;
      newest_ok <= 1'b0;
      prev_ok <= 1'b0;
    end else begin
      if (issue) begin
        newest_age <= 5'd1;
        prev_age <= (newest_age == '1) ? newest_age : newest_age + 5'd1;
        newest_ok <= 1'b0;
        prev_ok <= newest_ok;
      end else begin
        if (newest_age != '1) begin
          newest_age <= newest_age + 5'd1;
        end
        if (prev_age != '1) begin
          prev_age <= prev_age + 5'd1;
        end
        if (bridge_done) begin
          newest_ok <= 1'b1;
        end
      end
    end
  end

  // Keep the read data until the previous reply has taken byte 7
  assign reply_hold = prev_age < 5'(BYTE7_AGE);

  // Accepted when the access finished before its byte 1 leaves
  assign byte1_out = node_mark[BYTE1_AGE];
  assign accepted = (newest_age == 5'(BYTE1_AGE) && (newest_ok || bridge_done)) || (prev_age == 5'(BYTE1_AGE) && prev_ok);

  // Count reply bytes 2 to 7 of an accepted read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_step <= '0;
    end else begin
      if (byte1_out && accepted && !pipe_data[STAGES][0]) begin
        reply_step <= 3'd1;
      end else if (reply_step == 3'd0 || reply_step == 3'd6) begin
        reply_step <= 3'd0;
      end else begin
        reply_step <= reply_step + 3'd1;
      end
    end
  end

  // Pick the read data byte, most significant first
  always_comb begin
    case (reply_step)
      3'd3:    reply_byte = bridge_read_data[31:24];
      3'd4:    reply_byte = bridge_read_data[23:16];
      3'd5:    reply_byte = bridge_read_data[15:8];
      default: reply_byte = bridge_read_data[7:0];
    endcase
  end

  // Rewrite reply bytes on their way out
  always_comb begin
    if (byte1_out) begin
      out_byte = {accepted, pipe_data[STAGES][6:0]};
    end else if (reply_step >= 3'd3) begin
      out_byte = reply_byte;
    end else begin
      out_byte = pipe_data[STAGES];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    ring_out_data <= out_byte;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pipe_valid[STAGES];
    end
  end

endmodule
