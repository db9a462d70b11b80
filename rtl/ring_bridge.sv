// Ring to core access bridge

module ring_bridge (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        link_up_ring,
  input  logic        issue,
  input  logic        issue_write,
  input  logic [15:0] issue_address,
  input  logic [31:0] issue_write_data,
  input  logic        reply_hold,
  output logic        ready,
  output logic        done,
  output logic [31:0] read_data,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        link_up_core,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  // Use a toggle rather than four phases, so that an access costs one crossing
  // each way and frames 12 bytes apart find the bridge idle. A reset clears a
  // side's toggle and ready flag at once, and the other side acts on a toggle
  // only after two steady cycles, by when the flag's fall has arrived too.

  // Ring side state
  logic        request_toggle;
  logic        ring_alive;
  logic        pending;
  logic        ack_sync;
  logic        ack_last;
  logic        core_ready_sync;
  logic        core_alive;
  logic        lost;
  logic        abandon;
  logic        settled;
  logic        finish;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;

  // Core side state
  logic        ack_toggle;
  logic        core_ready;
  logic        busy;
  logic        request_sync;
  logic        request_last;
  logic        ring_alive_sync;
  logic        peer_alive;
  logic        request_stable;
  logic        start;

  // Synchronize the core flags into the ring domain
  sync_2ff #(
    .WIDTH (2)
  ) u_to_ring (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     ({core_ready, ack_toggle}),
    .q     ({core_ready_sync, ack_sync})
  );

  // Decode the ring side handshake
  assign core_alive = link_up_ring && core_ready_sync;
  assign settled = ack_sync == ack_last && ack_sync == request_toggle;
  assign ready = core_alive && settled && !pending;
  assign abandon = lost || !core_alive;
  assign finish = pending && !reply_hold;
  assign done = finish && !abandon && settled;

  // Ring side control
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request_toggle <= 1'b0;
      ring_alive <= 1'b0;
      pending <= 1'b0;
      lost <= 1'b0;
      ack_last <= 1'b0;
    end else begin
      ring_alive <= link_up_ring;
      ack_last <= ack_sync;

      if (issue) begin
        request_toggle <= ~request_toggle;
        pending <= 1'b1;
      end else if (finish && (settled || abandon)) begin
        pending <= 1'b0;
      end

      // Remember a core that went down, even if it is back before the reply
      if (issue) begin
        lost <= 1'b0;
      end else if (pending && !core_alive) begin
        lost <= 1'b1;
      end
    end
  end

  // Hold the request fields while the core takes them
  always_ff @(posedge clk_ring) begin
    if (issue) begin
      held_write <= issue_write;
      held_address <= issue_address;
      held_write_data <= issue_write_data;
    end
  end

  // Take the read data once the acknowledgement is seen
  always_ff @(posedge clk_ring) begin
    if (done) begin
      read_data <= access_read_data;
    end
  end

  // Synchronize the ring flags into the core domain
  sync_2ff #(
    .WIDTH (2)
  ) u_to_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({ring_alive, request_toggle}),
    .q     ({ring_alive_sync, request_sync})
  );

  // Decode the core side handshake
  assign peer_alive = link_up_core && ring_alive_sync;
  assign request_stable = request_sync == request_last;
  assign start = core_ready && peer_alive && request_stable && request_sync != ack_toggle && !busy;

  // Core side control
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ack_toggle <= 1'b0;
      core_ready <= 1'b0;
      busy <= 1'b0;
      request_last <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      request_last <= request_sync;
      access_valid <= start;

      if (start) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      // Acknowledge a finished access, or follow the ring while it is down
      if (access_done && core_ready) begin
        ack_toggle <= ~ack_toggle;
      end else if (!core_ready && !busy) begin
        ack_toggle <= request_sync;
      end

      // Come up only when idle and in step with the ring toggle
      if (core_ready) begin
        core_ready <= peer_alive;
      end else begin
        core_ready <= peer_alive && !busy && request_stable && ack_toggle == request_sync;
      end
    end
  end

  // Take the request fields, held stable by the ring side
  always_ff @(posedge clk_core) begin
    if (start) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

endmodule
