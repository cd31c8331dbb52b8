// Result FIFO and result port. A dwell takes a slot when its time-order read
// starts, is written when its trip-2 fields arrive together with the head
// dwell record, and leaves as four beats through the output register. That
// register holds whenever res_ready is low, so a beat never changes once offered.
module ros_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        trip2_reserve,
  output logic        result_space,
  input  logic        trip2_done,
  input  logic [95:0] trip2_fields,
  input  logic [2:0]  trip2_saturated,
  input  logic [15:0] head_tag,
  input  logic [2:0]  head_clutter_width,
  input  logic [5:0]  head_velocity,
  input  logic        head_half,
  input  logic        head_censored,
  input  logic [95:0] head_trip1_fields,
  input  logic [2:0]  head_trip1_saturated,
  output logic        record_release,
  output logic        res_valid,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_ready,
  output logic        count_dwells,
  output logic        count_censored
);

  localparam int SLOTS = 2;

  logic [1:0] occupied;
  logic [1:0] occupied_next;
  logic [1:0] stored;
  logic [1:0] stored_next;
  logic       write_slot;
  logic       read_slot;
  logic [1:0] beat;
  logic [SLOTS-1:0] slot_load;
  logic       available;
  logic       load;
  logic       take_beat;
  logic       last_beat;
  logic       last_taken;
  logic       output_active;
  logic       output_clk;
  logic       res_censored;

  logic [16:0] slot_flags [SLOTS];
  logic [15:0] slot_tag [SLOTS];
  logic [95:0] slot_trip1 [SLOTS];
  logic [95:0] slot_trip2 [SLOTS];
  logic [63:0] next_beat;

  // slots reserved or stored
  // A dwell whose last beat was taken leaves the counts a cycle later, which
  // keeps res_ready off every path but the output register and the beat
  // counter. Until then available discounts it, and result_space rises late.
  assign available = stored != {1'b0, last_taken};
  assign load = !res_valid || res_ready;
  assign take_beat = load && available;
  assign last_beat = take_beat && beat == 2'd3;
  assign occupied_next = occupied + 2'(trip2_reserve) - 2'(last_taken);
  assign stored_next = stored + 2'(record_release) - 2'(last_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      stored <= '0;
      result_space <= 1'b0;
      record_release <= 1'b0;
      slot_load <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      beat <= '0;
      last_taken <= 1'b0;
      output_active <= 1'b0;
      count_dwells <= 1'b0;
      count_censored <= 1'b0;
    end else begin
      occupied <= occupied_next;
      stored <= stored_next;
      result_space <= occupied_next < 2'(SLOTS);
      record_release <= trip2_done;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_load[slot] <= trip2_done && write_slot == 1'(slot);
      end
      if (trip2_done) begin
        write_slot <= !write_slot;
      end
      last_taken <= last_beat;
      if (take_beat) begin
        beat <= beat + 2'd1;
      end
      if (last_beat) begin
        read_slot <= !read_slot;
      end
      output_active <= stored_next != '0 || stored != '0 || res_valid;
      count_dwells <= res_valid && res_ready && res_last;
      count_censored <= res_valid && res_ready && res_last && res_censored;
    end
  end

  // slots, written the cycle after trip2_done while both sources still hold
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [16:0] flags;
    logic [15:0] tag;
    logic [95:0] trip1;
    logic [95:0] trip2;

    ros_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_load[slot]),
      .test_enable(scan_mode),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      flags <= {trip2_saturated, head_trip1_saturated, head_censored, head_half, head_clutter_width, head_velocity};
      tag <= head_tag;
      trip1 <= head_trip1_fields;
      trip2 <= trip2_fields;
    end

    assign slot_flags[slot] = flags;
    assign slot_tag[slot] = tag;
    assign slot_trip1[slot] = trip1;
    assign slot_trip2[slot] = trip2;
  end

  // beat layout
  always_comb begin
    case (beat)
      2'd0: next_beat = {15'd0, slot_flags[read_slot], 16'd0, slot_tag[read_slot]};
      2'd1: next_beat = {slot_trip2[read_slot][31:0], slot_trip1[read_slot][31:0]};
      2'd2: next_beat = slot_trip1[read_slot][95:32];
      default: next_beat = slot_trip2[read_slot][95:32];
    endcase
  end

  // result register
  ros_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_active),
    .test_enable(scan_mode),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else if (load) begin
      res_valid <= available;
      res_last <= beat == 2'd3;
    end
  end

  always_ff @(posedge output_clk) begin
    if (load) begin
      res_data <= next_beat;
      res_censored <= slot_flags[read_slot][10];
    end
  end

endmodule
