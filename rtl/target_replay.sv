// Target replay

module target_replay #(
  parameter int TARGET_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [16:0] range_next,
  input  logic [23:0] doppler,
  input  logic        store_write_enable,
  input  logic [9:0]  store_write_address,
  input  logic [24:0] store_write_data,
  input  logic        queue_push,
  input  logic        capture_discard,
  input  logic        synth_busy,
  output logic        gated_clk,
  output logic [15:0] rotated_i,
  output logic [15:0] rotated_q,
  output logic        rotated_valid,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  output logic [31:0] replay_read_data
);

  localparam int ENTRIES = 8;
  localparam logic [15:0] BASE_ADDRESS = 16'h0100 + 16'(16 * TARGET_INDEX);
  localparam logic [15:0] OVERFLOWS_ADDRESS = BASE_ADDRESS + 16'h0008;
  localparam logic [15:0] DROPS_ADDRESS = BASE_ADDRESS + 16'h0009;
  localparam logic [15:0] REPLAYS_ADDRESS = BASE_ADDRESS + 16'h000A;

  // Due-time queue. A start is known a cycle ahead, so that the read address
  // can leave a register. Each entry holds its due cycle minus two, and its
  // compare with the cycle count is registered in hit.
  logic [19:0]         cycle_copy;
  logic [16:0]         range_copy;
  logic                due_clk;
  logic [19:0]         due [ENTRIES];
  logic [ENTRIES-1:0]  hit;
  logic [ENTRIES-1:0]  waiting;
  logic [ENTRIES-1:0]  match;
  logic [2:0]          free_slot;
  logic                full;
  logic                push;
  logic [16:0]         delay;
  logic [19:0]         due_entry;
  logic [2:0]          capture_slot;
  logic                capture_queued;
  logic                remove;
  logic [3:0]          match_count;
  logic                due_free;

  // Store state
  logic                store_valid;
  logic                store_valid_next;
  logic                end_known;
  logic [9:0]          end_address;

  // Replay control, on the gated clock
  logic                claim;
  logic                start;
  logic                late;
  logic                empty_start;
  logic                empty_drop;
  logic                replay_free;
  logic                read_active;
  logic                reading;
  logic [9:0]          read_address;
  logic                copy_known;
  logic [9:0]          copy_address;
  logic                last_known;
  logic [9:0]          last_address;
  logic                last_read;

  // Read and rotation pipeline, on the gated clock
  // Bits 31:25 of a store word are always zero and are not registered
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]         low_data;
  logic [31:0]         high_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                pending_1;
  logic                pending_2;
  logic                high_1;
  logic                high_2;
  logic [24:0]         read_low;
  logic [24:0]         read_high;
  logic [24:0]         read_word;
  logic                valid_3;
  logic                valid_4;
  logic signed [11:0]  sample_ic;
  logic signed [11:0]  sample_qs;
  logic signed [11:0]  sample_is;
  logic signed [11:0]  sample_qc;
  logic signed [11:0]  cosine_ic;
  logic signed [11:0]  sine_qs;
  logic signed [11:0]  sine_is;
  logic signed [11:0]  cosine_qc;
  logic [9:0]          cosine_phase;
  logic [9:0]          sine_phase;
  logic [11:0]         table_cosine;
  logic [11:0]         table_sine;
  logic signed [23:0]  product_ic;
  logic signed [23:0]  product_qs;
  logic signed [23:0]  product_is;
  logic signed [23:0]  product_qc;
  // The low eight bits fall off in the scaling
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0]  rotated_i_full;
  logic signed [23:0]  rotated_q_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                gate_enable;

  logic [23:0]         doppler_copy;
  logic [23:0]         phase;
  logic [23:0]         phase_next;
  logic [15:0]         overflows;
  logic [15:0]         drops;
  logic [15:0]         replays;
  logic [16:0]         drops_sum;
  logic                overflow_event;
  logic                replay_event;
  logic [3:0]          due_count;

  // Pick the first free slot
  always_comb begin
    free_slot = '0;
    for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
      if (!waiting[slot]) begin
        free_slot = 3'(slot);
      end
    end
  end

  // Count core cycles beside the queue. The counter has the reset and the
  // increment of capture_ctrl's cycle count, so it holds the same number in
  // every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_copy <= '0;
    end else begin
      cycle_copy <= cycle_copy + 20'd1;
    end
  end

  // Copy the range's integer part beside the queue. The trajectory hands over
  // the value that its range register loads in this cycle, and the copy has
  // that register's reset, so the copy holds the range of this cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_copy <= '0;
    end else begin
      range_copy <= range_next;
    end
  end

  // Queue the capture's replay
  assign full = &waiting;
  assign push = queue_push & ~full;
  assign delay = (range_copy < 17'd2) ? 17'd2 : range_copy;
  assign due_entry = cycle_copy + {3'd0, delay} - 20'd2;
  assign remove = capture_discard & capture_queued & waiting[capture_slot];

  // Compare every entry with the cycle count a cycle ahead. An entry queued
  // now is not in due yet, and with the least delay it falls due at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= '0;
    end else begin
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (push && free_slot == 3'(slot)) begin
          hit[slot] <= (delay == 17'd2);
        end else begin
          hit[slot] <= (due[slot] == cycle_copy);
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      match[slot] = waiting[slot] & hit[slot];
    end
    if (remove) begin
      match[capture_slot] = 1'b0;
    end
  end

  // Count the due entries
  always_comb begin
    match_count = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      match_count = match_count + {3'd0, match[slot]};
    end
  end

  // Claim the next cycle's replay if an entry falls due there and the target is free
  assign store_valid_next = capture_discard ? 1'b0 : (store_valid | queue_push);
  assign replay_free = (~read_active | last_read) & ~late;
  assign claim = (|match) & replay_free;
  assign start = claim & store_valid_next;

  // A claim that meets the start of a capture into this store waits one
  // cycle, so that the replay trails the write of each address. It starts
  // even if the store held no valid pulse, and a read already issued for the
  // claim is held back.
  assign late = due_free & queue_push;
  assign empty_start = due_free & ~read_active & queue_push;
  assign empty_drop = due_free & ~read_active & ~queue_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_free <= 1'b0;
    end else begin
      due_free <= claim;
    end
  end

  // Free each entry as it falls due
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      capture_slot <= '0;
      capture_queued <= 1'b0;
    end else begin
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (match[slot]) begin
          waiting[slot] <= 1'b0;
        end
      end
      if (remove) begin
        waiting[capture_slot] <= 1'b0;
      end
      if (push) begin
        waiting[free_slot] <= 1'b1;
      end
      if (queue_push) begin
        capture_slot <= free_slot;
        capture_queued <= ~full;
      end
    end
  end

  // Clock the queue's entries only in a cycle with a push
  clock_gate u_due_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_mode),
    .gated_clk   (due_clk)
  );

  always_ff @(posedge due_clk) begin
    if (push) begin
      due[free_slot] <= due_entry;
    end
  end

  // Track where the newest pulse ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      end_known <= 1'b0;
      end_address <= '0;
    end else begin
      store_valid <= store_valid_next;
      if (queue_push) begin
        end_known <= 1'b0;
      end else if (store_write_enable && (store_write_data[24] || store_write_address == 10'd1023)) begin
        end_known <= 1'b1;
        end_address <= store_write_address;
      end
    end
  end

  // A replay follows the store's end marker until its own pulse has one,
  // then keeps that copy so that a newer capture behind it cannot stop it.
  assign reading = read_active & ~late;
  assign last_known = copy_known | end_known;
  assign last_address = copy_known ? copy_address : end_address;
  assign last_read = reading & ((last_known & (read_address == last_address)) | (read_address == 10'd1023));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_address <= '0;
      copy_known <= 1'b0;
      copy_address <= '0;
    end else begin
      if (start || late) begin
        read_active <= 1'b1;
        read_address <= '0;
        copy_known <= 1'b0;
      end else if (read_active) begin
        if (last_read) begin
          read_active <= 1'b0;
        end else begin
          read_address <= read_address + 10'd1;
        end
        if (!copy_known) begin
          copy_known <= end_known;
          copy_address <= end_address;
        end
      end
    end
  end

  // Store the pulse in two macros. Each port has a clock gate of its own on the ungated
  // clock, and a read enable is 1 only while the read-side gate is open.
  sram_512x32 u_store_low (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .write_enable  (store_write_enable & ~store_write_address[9]),
    .write_address (store_write_address[8:0]),
    .write_data    ({7'd0, store_write_data}),
    .read_enable   (reading & ~read_address[9]),
    .read_address  (read_address[8:0]),
    .read_data     (low_data)
  );

  sram_512x32 u_store_high (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .write_enable  (store_write_enable & store_write_address[9]),
    .write_address (store_write_address[8:0]),
    .write_data    ({7'd0, store_write_data}),
    .read_enable   (reading & read_address[9]),
    .read_address  (read_address[8:0]),
    .read_data     (high_data)
  );

  // Gate the read side clock
  assign gate_enable = start | due_free | read_active | pending_1 | pending_2 | valid_3 | valid_4 | rotated_valid | synth_busy;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Track each read through the macro
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_1 <= 1'b0;
      pending_2 <= 1'b0;
      high_1 <= 1'b0;
      high_2 <= 1'b0;
    end else begin
      pending_1 <= reading;
      pending_2 <= pending_1;
      high_1 <= read_address[9];
      high_2 <= high_1;
    end
  end

  // Register read data at the macros with nothing in front
  always_ff @(posedge gated_clk) begin
    read_low <= low_data[24:0];
    read_high <= high_data[24:0];
  end

  // Select the bank and look up the rotation for this cycle's phase
  assign read_word = high_2 ? read_high : read_low;

  // Look up the cosine and the sine in tables of their own, each from its own
  // copy of the index, so that each sits by its multipliers. Synthesis drops
  // the unused half of each table.
  /* verilator lint_off PINCONNECTEMPTY */
  sincos_table u_cosine_table (
    .phase  (cosine_phase),
    .cosine (table_cosine),
    .sine   ()
  );

  sincos_table u_sine_table (
    .phase  (sine_phase),
    .cosine (),
    .sine   (table_sine)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      rotated_valid <= 1'b0;
    end else begin
      valid_3 <= pending_2 & ~read_word[24];
      valid_4 <= valid_3;
      rotated_valid <= valid_4;
    end
  end

  // Give each product its own operand registers, so that each sits by its multiplier
  always_ff @(posedge gated_clk) begin
    sample_ic <= read_word[11:0];
    sample_qs <= read_word[23:12];
    sample_is <= read_word[11:0];
    sample_qc <= read_word[23:12];
    cosine_ic <= table_cosine;
    sine_qs <= table_sine;
    sine_is <= table_sine;
    cosine_qc <= table_cosine;
  end

  // Rotate
  always_ff @(posedge gated_clk) begin
    product_ic <= sample_ic * cosine_ic;
    product_qs <= sample_qs * sine_qs;
    product_is <= sample_is * sine_is;
    product_qc <= sample_qc * cosine_qc;
  end

  // Keep 24 bits because a rotated 12-bit sample never exceeds 2^23 in magnitude
  assign rotated_i_full = product_ic - product_qs;
  assign rotated_q_full = product_is + product_qc;

  always_ff @(posedge gated_clk) begin
    rotated_i <= rotated_i_full[23:8];
    rotated_q <= rotated_q_full[23:8];
  end

  // Accumulate the Doppler phase. The trajectory hands over each Doppler step
  // a cycle early, so the copy holds the value of this cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_copy <= '0;
    end else begin
      doppler_copy <= doppler;
    end
  end

  assign phase_next = phase + doppler_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // Keep each table's index in registers of its own, beside the table
  always_ff @(posedge clk) begin
    cosine_phase <= phase_next[23:14];
    sine_phase <= phase_next[23:14];
  end

  // Count a cycle after the event, to keep the queue decision off the adders.
  // The claimed entry is taken off the due entries there, registered as
  // due_free. A claim that met an empty store is settled a cycle later and
  // counts at once, so that it shows in the same cycle as a claim on a valid
  // store.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_event <= 1'b0;
      replay_event <= 1'b0;
      due_count <= '0;
    end else begin
      overflow_event <= queue_push & full;
      replay_event <= start;
      due_count <= match_count;
    end
  end

  assign drops_sum = {1'b0, drops} + {13'd0, due_count} - {16'd0, due_free} + {16'd0, empty_drop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflows <= '0;
      drops <= '0;
      replays <= '0;
    end else begin
      if (overflow_event && overflows != 16'hFFFF) begin
        overflows <= overflows + 16'd1;
      end
      if (drops_sum[16]) begin
        drops <= 16'hFFFF;
      end else begin
        drops <= drops_sum[15:0];
      end
      if ((replay_event || empty_start) && replays != 16'hFFFF) begin
        replays <= replays + 16'd1;
      end
    end
  end

  // Return register reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_read_data <= '0;
    end else begin
      replay_read_data <= '0;
      if (bus_valid && !bus_write) begin
        case (bus_address)
          OVERFLOWS_ADDRESS: replay_read_data <= {16'd0, overflows};
          DROPS_ADDRESS: replay_read_data <= {16'd0, drops};
          REPLAYS_ADDRESS: replay_read_data <= {16'd0, replays};
          default: replay_read_data <= '0;
        endcase
      end
    end
  end

endmodule
