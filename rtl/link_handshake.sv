// Crossing link handshake

module link_handshake (
  input  logic clk_a,
  input  logic rst_a_n,
  output logic link_up_a,
  input  logic clk_b,
  input  logic rst_b_n,
  output logic link_up_b
);

  // Each side raises alive only after the other side reports that it sees
  // this side down, so a reset of any width is seen across before the link
  // can come back. The acknowledgement synchronizers reset to "not seen",
  // so a fresh reset never trusts an answer from before it.

  logic alive_a;
  logic alive_b;
  logic sees_down_a;
  logic sees_down_b;
  logic peer_alive_a;
  logic peer_alive_b;
  logic seen_down_a;
  logic seen_down_b;

  // Side A synchronizers
  sync_2ff u_alive_to_a (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (alive_b),
    .q     (peer_alive_a)
  );

  sync_2ff u_ack_to_a (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (sees_down_b),
    .q     (seen_down_a)
  );

  // Side A state
  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      alive_a <= 1'b0;
      sees_down_a <= 1'b1;
      link_up_a <= 1'b0;
    end else begin
      if (seen_down_a) begin
        alive_a <= 1'b1;
      end
      sees_down_a <= ~peer_alive_a;
      link_up_a <= alive_a & peer_alive_a & ~seen_down_a;
    end
  end

  // Side B synchronizers
  sync_2ff u_alive_to_b (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (alive_a),
    .q     (peer_alive_b)
  );

  sync_2ff u_ack_to_b (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (sees_down_a),
    .q     (seen_down_b)
  );

  // Side B state
  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      alive_b <= 1'b0;
      sees_down_b <= 1'b1;
      link_up_b <= 1'b0;
    end else begin
      if (seen_down_b) begin
        alive_b <= 1'b1;
      end
      sees_down_b <= ~peer_alive_b;
      link_up_b <= alive_b & peer_alive_b & ~seen_down_b;
    end
  end

endmodule
