// Copies between the clock domains. The settings go from the ring domain to
// the main domain by a four-phase handshake on demand, and the status counters
// go the other way by a second handshake that repeats without pause. Only the
// request and acknowledge levels and the main domain's ready flag pass through
// synchronizers. The data words are held still while they are sampled.
module ros_settings_sync (
  input  logic        clk,
  input  logic        main_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_mode,

  input  logic        settings_enable,
  input  logic [2:0]  settings_clutter_width,
  input  logic [15:0] settings_censor_threshold,
  input  logic [15:0] settings_half_threshold,
  input  logic        settings_changed,

  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [2:0]  cfg_clutter_width,
  output logic [15:0] cfg_censor_threshold,
  output logic [15:0] cfg_half_threshold,

  input  logic        dwell_dropped,
  input  logic        count_dwells,
  input  logic        count_censored,

  output logic        status_main_ready,
  output logic        status_copy_pending,
  output logic [15:0] status_dropped,
  output logic [15:0] status_dwells,
  output logic [15:0] status_censored
);

  localparam int SETTINGS_WIDTH = 36;

  // Synchronized levels
  logic copy_request;
  logic copy_acknowledge;
  logic status_request;
  logic status_acknowledge;
  logic request_seen;
  logic acknowledge_seen;
  logic main_ready_seen;
  logic status_request_seen;
  logic status_acknowledge_seen;

  ros_synchronizer u_request_sync (
    .clk      (clk),
    .rst_n    (main_rst_n),
    .async_in (copy_request),
    .sync_out (request_seen)
  );

  ros_synchronizer u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (copy_acknowledge),
    .sync_out (acknowledge_seen)
  );

  ros_synchronizer u_main_ready_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (cfg_valid),
    .sync_out (main_ready_seen)
  );

  ros_synchronizer u_status_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (status_request),
    .sync_out (status_request_seen)
  );

  ros_synchronizer u_status_acknowledge_sync (
    .clk      (clk),
    .rst_n    (main_rst_n),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_seen)
  );

  // Ring side of the settings copy
  // copy_wanted leaves reset set, so every ring reset is followed by a copy of
  // the reset values.
  logic copy_wanted;
  logic copy_start;
  logic write_waiting;
  logic write_in_copy;
  logic start_condition;

  assign start_condition = ~copy_request & ~copy_start & ~acknowledge_seen
                         & (copy_wanted | ~main_ready_seen);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      copy_wanted <= 1'b1;
      copy_start <= 1'b0;
      copy_request <= 1'b0;
      write_waiting <= 1'b0;
      write_in_copy <= 1'b0;
    end else begin
      copy_start <= start_condition;

      if (settings_changed) begin
        copy_wanted <= 1'b1;
      end else if (copy_start) begin
        copy_wanted <= 1'b0;
      end

      if (settings_changed) begin
        write_waiting <= 1'b1;
      end else if (copy_start) begin
        write_waiting <= 1'b0;
      end

      if (copy_start) begin
        copy_request <= 1'b1;
        write_in_copy <= write_waiting;
      end else if (copy_request & acknowledge_seen) begin
        copy_request <= 1'b0;
        write_in_copy <= 1'b0;
      end
    end
  end

  // A write counts from the cycle in which its register holds the new value,
  // which is the cycle in which settings_changed is high.
  assign status_main_ready = main_ready_seen & ~settings_changed & ~copy_wanted & ~copy_start & ~copy_request;
  assign status_copy_pending = settings_changed | write_waiting | write_in_copy;

  // Settings snapshot, still while copy_request is high
  logic snapshot_clock;
  logic [SETTINGS_WIDTH-1:0] snapshot;

  ros_clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (copy_start),
    .test_enable (scan_mode),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (copy_start) begin
      snapshot <= {settings_enable, settings_clutter_width, settings_censor_threshold, settings_half_threshold};
    end
  end

  // Main side of the settings copy
  // The request must stay high through capture and two more checks before the
  // commit, so a copy that a ring reset cuts off never reaches cfg_*.
  logic capture;
  logic confirm_first;
  logic confirm_second;
  logic commit;
  logic main_idle;

  assign main_idle = ~capture & ~confirm_first & ~confirm_second & ~commit & ~copy_acknowledge;

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      capture <= 1'b0;
      confirm_first <= 1'b0;
      confirm_second <= 1'b0;
      commit <= 1'b0;
      copy_acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      capture <= main_idle & request_seen;
      confirm_first <= capture & request_seen;
      confirm_second <= confirm_first & request_seen;
      commit <= confirm_second & request_seen;
      copy_acknowledge <= commit | (copy_acknowledge & request_seen);
      if (commit) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  // Staging and committed settings
  logic staging_clock;
  logic commit_clock;
  logic [SETTINGS_WIDTH-1:0] staging;

  ros_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_mode),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (capture) begin
      staging <= snapshot;
    end
  end

  ros_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_mode),
    .gated_clk   (commit_clock)
  );

  always_ff @(posedge commit_clock or negedge main_rst_n) begin
    if (!main_rst_n) begin
      cfg_enable <= 1'b1;
      cfg_clutter_width <= 3'd3;
      cfg_censor_threshold <= 16'hffff;
      cfg_half_threshold <= 16'h0040;
    end else if (commit) begin
      {cfg_enable, cfg_clutter_width, cfg_censor_threshold, cfg_half_threshold} <= staging;
    end
  end

  // Status counters
  logic count_event;
  logic dropped_event;
  logic dwells_event;
  logic censored_event;
  logic counter_clock;
  logic [15:0] dropped_count;
  logic [15:0] dwells_count;
  logic [15:0] censored_count;

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      count_event <= 1'b0;
      dropped_event <= 1'b0;
      dwells_event <= 1'b0;
      censored_event <= 1'b0;
    end else begin
      count_event <= dwell_dropped | count_dwells;
      dropped_event <= dwell_dropped;
      dwells_event <= count_dwells;
      censored_event <= count_dwells & count_censored;
    end
  end

  ros_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (count_event),
    .test_enable (scan_mode),
    .gated_clk   (counter_clock)
  );

  always_ff @(posedge counter_clock or negedge main_rst_n) begin
    if (!main_rst_n) begin
      dropped_count <= 16'd0;
      dwells_count <= 16'd0;
      censored_count <= 16'd0;
    end else begin
      if (dropped_event && dropped_count != 16'hffff) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (dwells_event) begin
        dwells_count <= dwells_count + 16'd1;
      end
      if (censored_event) begin
        censored_count <= censored_count + 16'd1;
      end
    end
  end

  // Main side of the counter copy
  logic counter_load;
  logic counter_snapshot_clock;
  logic [47:0] counter_snapshot;

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      counter_load <= 1'b0;
      status_request <= 1'b0;
    end else begin
      counter_load <= ~status_request & ~counter_load & ~status_acknowledge_seen;
      if (counter_load) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_seen) begin
        status_request <= 1'b0;
      end
    end
  end

  ros_clock_gate u_counter_snapshot_gate (
    .clk         (clk),
    .enable      (counter_load),
    .test_enable (scan_mode),
    .gated_clk   (counter_snapshot_clock)
  );

  always_ff @(posedge counter_snapshot_clock) begin
    if (counter_load) begin
      counter_snapshot <= {censored_count, dwells_count, dropped_count};
    end
  end

  // Ring side of the counter copy
  // status_acknowledge leaves reset set, so the main side drops a request
  // that a ring reset cut off and loads a new snapshot before the next
  // capture; no snapshot taken before the ring reset is handed over.
  logic status_capture;
  logic status_clock;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_capture <= 1'b0;
      status_acknowledge <= 1'b1;
    end else begin
      status_capture <= status_request_seen & ~status_acknowledge & ~status_capture;
      if (status_capture) begin
        status_acknowledge <= 1'b1;
      end else if (!status_request_seen) begin
        status_acknowledge <= 1'b0;
      end
    end
  end

  ros_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_capture),
    .test_enable (scan_mode),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_dropped <= 16'd0;
      status_dwells <= 16'd0;
      status_censored <= 16'd0;
    end else if (status_capture) begin
      {status_censored, status_dwells, status_dropped} <= counter_snapshot;
    end
  end

endmodule
