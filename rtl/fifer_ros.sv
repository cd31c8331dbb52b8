// Fifer-ROS range-overlay separator, top level
module fifer_ros #(
  parameter int SHARE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [15:0] smp_tag,
  output logic        smp_ready,

  output logic        res_valid,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'b0;

  // Resets
  logic main_rst_n;
  logic ring_domain_rst_n;

  ros_reset_sync u_main_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (main_rst_n)
  );

  ros_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_domain_rst_n)
  );

  // Register ring
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;

  ros_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_domain_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  logic        settings_enable;
  logic [2:0]  settings_clutter_width;
  logic [15:0] settings_censor_threshold;
  logic [15:0] settings_half_threshold;
  logic        settings_changed;
  logic        status_main_ready;
  logic        status_copy_pending;
  logic [15:0] status_dropped;
  logic [15:0] status_dwells;
  logic [15:0] status_censored;

  ros_registers u_registers (
    .ring_clk                  (ring_clk),
    .rst_n                     (ring_domain_rst_n),
    .scan_mode                 (scan_mode),
    .reg_write                 (reg_write),
    .reg_address               (reg_address),
    .reg_write_data            (reg_write_data),
    .reg_read_data             (reg_read_data),
    .settings_enable           (settings_enable),
    .settings_clutter_width    (settings_clutter_width),
    .settings_censor_threshold (settings_censor_threshold),
    .settings_half_threshold   (settings_half_threshold),
    .settings_changed          (settings_changed),
    .status_main_ready         (status_main_ready),
    .status_copy_pending       (status_copy_pending),
    .status_dropped            (status_dropped),
    .status_dwells             (status_dwells),
    .status_censored           (status_censored)
  );

  // Settings and status between the domains
  logic        cfg_valid;
  logic        cfg_enable;
  logic [2:0]  cfg_clutter_width;
  logic [15:0] cfg_censor_threshold;
  logic [15:0] cfg_half_threshold;
  logic        dwell_dropped;
  logic        count_dwells;
  logic        count_censored;

  ros_settings_sync u_settings_sync (
    .clk                       (clk),
    .main_rst_n                (main_rst_n),
    .ring_clk                  (ring_clk),
    .ring_rst_n                (ring_domain_rst_n),
    .scan_mode                 (scan_mode),
    .settings_enable           (settings_enable),
    .settings_clutter_width    (settings_clutter_width),
    .settings_censor_threshold (settings_censor_threshold),
    .settings_half_threshold   (settings_half_threshold),
    .settings_changed          (settings_changed),
    .cfg_valid                 (cfg_valid),
    .cfg_enable                (cfg_enable),
    .cfg_clutter_width         (cfg_clutter_width),
    .cfg_censor_threshold      (cfg_censor_threshold),
    .cfg_half_threshold        (cfg_half_threshold),
    .dwell_dropped             (dwell_dropped),
    .count_dwells              (count_dwells),
    .count_censored            (count_censored),
    .status_main_ready         (status_main_ready),
    .status_copy_pending       (status_copy_pending),
    .status_dropped            (status_dropped),
    .status_dwells             (status_dwells),
    .status_censored           (status_censored)
  );

  // Input buffer
  logic        bank_available;
  logic        record_available;
  logic        dwell_start;
  logic [15:0] dwell_tag;
  logic        sample_valid;
  logic        sample_first;
  logic [5:0]  sample_index;
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  ros_input_buffer #(
    .SHARE (SHARE)
  ) u_inbuf (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_mode        (scan_mode),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_tag          (smp_tag),
    .smp_ready        (smp_ready),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .bank_available   (bank_available),
    .record_available (record_available),
    .dwell_start      (dwell_start),
    .dwell_tag        (dwell_tag),
    .dwell_dropped    (dwell_dropped),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample_index     (sample_index),
    .sample_i         (sample_i),
    .sample_q         (sample_q)
  );

  // Cohere and window
  logic               fwd_in_valid;
  logic               fwd_in_first;
  logic signed [17:0] fwd_in_re;
  logic signed [17:0] fwd_in_im;

  ros_cohere #(
    .SHARE (SHARE)
  ) u_cohere (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_mode    (scan_mode),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_index (sample_index),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .fwd_in_valid (fwd_in_valid),
    .fwd_in_first (fwd_in_first),
    .fwd_in_re    (fwd_in_re),
    .fwd_in_im    (fwd_in_im)
  );

  // Transform engine
  logic               inv_in_valid;
  logic               inv_in_first;
  logic signed [23:0] inv_in_re;
  logic signed [23:0] inv_in_im;
  logic               fwd_out_valid;
  logic               fwd_out_first;
  logic [5:0]         fwd_out_index;
  logic signed [23:0] fwd_out_re;
  logic signed [23:0] fwd_out_im;
  logic               inv_out_valid;
  logic               inv_out_first;
  logic [5:0]         inv_out_index;
  logic signed [15:0] inv_out_re;
  logic signed [15:0] inv_out_im;

  ros_transform #(
    .SHARE (SHARE)
  ) u_transform (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_mode     (scan_mode),
    .fwd_in_valid  (fwd_in_valid),
    .fwd_in_first  (fwd_in_first),
    .fwd_in_re     (fwd_in_re),
    .fwd_in_im     (fwd_in_im),
    .inv_in_valid  (inv_in_valid),
    .inv_in_first  (inv_in_first),
    .inv_in_re     (inv_in_re),
    .inv_in_im     (inv_in_im),
    .fwd_out_valid (fwd_out_valid),
    .fwd_out_first (fwd_out_first),
    .fwd_out_index (fwd_out_index),
    .fwd_out_re    (fwd_out_re),
    .fwd_out_im    (fwd_out_im),
    .inv_out_valid (inv_out_valid),
    .inv_out_first (inv_out_first),
    .inv_out_index (inv_out_index),
    .inv_out_re    (inv_out_re),
    .inv_out_im    (inv_out_im)
  );

  // Spectral stage
  logic        inv_frame_start;
  logic        half_available;
  logic        spectral_done;
  logic [5:0]  spectral_velocity;
  logic        spectral_half;
  logic        spectral_censored;
  logic [95:0] trip1_fields;
  logic [2:0]  trip1_saturated;

  ros_spectral #(
    .SHARE (SHARE)
  ) u_spectral (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_mode            (scan_mode),
    .dwell_start          (dwell_start),
    .cfg_clutter_width    (cfg_clutter_width),
    .cfg_censor_threshold (cfg_censor_threshold),
    .cfg_half_threshold   (cfg_half_threshold),
    .bank_available       (bank_available),
    .fwd_out_valid        (fwd_out_valid),
    .fwd_out_first        (fwd_out_first),
    .fwd_out_index        (fwd_out_index),
    .fwd_out_re           (fwd_out_re),
    .fwd_out_im           (fwd_out_im),
    .inv_in_valid         (inv_in_valid),
    .inv_in_first         (inv_in_first),
    .inv_in_re            (inv_in_re),
    .inv_in_im            (inv_in_im),
    .inv_frame_start      (inv_frame_start),
    .half_available       (half_available),
    .spectral_done        (spectral_done),
    .spectral_velocity    (spectral_velocity),
    .spectral_half        (spectral_half),
    .spectral_censored    (spectral_censored),
    .trip1_fields         (trip1_fields),
    .trip1_saturated      (trip1_saturated)
  );

  // Trip-2 path
  logic        result_space;
  logic        trip2_reserve;
  logic        trip2_done;
  logic [95:0] trip2_fields;
  logic [2:0]  trip2_saturated;

  ros_trip2 #(
    .SHARE (SHARE)
  ) u_trip2 (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_mode       (scan_mode),
    .inv_out_valid   (inv_out_valid),
    .inv_out_first   (inv_out_first),
    .inv_out_index   (inv_out_index),
    .inv_out_re      (inv_out_re),
    .inv_out_im      (inv_out_im),
    .inv_frame_start (inv_frame_start),
    .half_available  (half_available),
    .result_space    (result_space),
    .trip2_reserve   (trip2_reserve),
    .trip2_done      (trip2_done),
    .trip2_fields    (trip2_fields),
    .trip2_saturated (trip2_saturated)
  );

  // Dwell records
  logic [15:0] head_tag;
  logic [2:0]  head_clutter_width;
  logic [5:0]  head_velocity;
  logic        head_half;
  logic        head_censored;
  logic [95:0] head_trip1_fields;
  logic [2:0]  head_trip1_saturated;
  logic        record_release;

  ros_dwell_records u_records (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_mode            (scan_mode),
    .dwell_start          (dwell_start),
    .dwell_tag            (dwell_tag),
    .cfg_clutter_width    (cfg_clutter_width),
    .record_available     (record_available),
    .spectral_done        (spectral_done),
    .spectral_velocity    (spectral_velocity),
    .spectral_half        (spectral_half),
    .spectral_censored    (spectral_censored),
    .trip1_fields         (trip1_fields),
    .trip1_saturated      (trip1_saturated),
    .head_tag             (head_tag),
    .head_clutter_width   (head_clutter_width),
    .head_velocity        (head_velocity),
    .head_half            (head_half),
    .head_censored        (head_censored),
    .head_trip1_fields    (head_trip1_fields),
    .head_trip1_saturated (head_trip1_saturated),
    .record_release       (record_release)
  );

  // Output
  ros_output u_output (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_mode            (scan_mode),
    .trip2_reserve        (trip2_reserve),
    .result_space         (result_space),
    .trip2_done           (trip2_done),
    .trip2_fields         (trip2_fields),
    .trip2_saturated      (trip2_saturated),
    .head_tag             (head_tag),
    .head_clutter_width   (head_clutter_width),
    .head_velocity        (head_velocity),
    .head_half            (head_half),
    .head_censored        (head_censored),
    .head_trip1_fields    (head_trip1_fields),
    .head_trip1_saturated (head_trip1_saturated),
    .record_release       (record_release),
    .res_valid            (res_valid),
    .res_last             (res_last),
    .res_data             (res_data),
    .res_ready            (res_ready),
    .count_dwells         (count_dwells),
    .count_censored       (count_censored)
  );

endmodule
