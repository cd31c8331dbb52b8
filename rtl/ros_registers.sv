// Ring-domain registers: settings, status and counter copies
module ros_registers (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  output logic        settings_enable,
  output logic [2:0]  settings_clutter_width,
  output logic [15:0] settings_censor_threshold,
  output logic [15:0] settings_half_threshold,
  output logic        settings_changed,
  input  logic        status_main_ready,
  input  logic        status_copy_pending,
  input  logic [15:0] status_dropped,
  input  logic [15:0] status_dwells,
  input  logic [15:0] status_censored
);

  localparam logic [7:0] ADDRESS_VERSION = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_CENSOR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDRESS_HALF_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h05;
  localparam logic [7:0] ADDRESS_DWELLS = 8'h06;
  localparam logic [7:0] ADDRESS_CENSORED = 8'h07;

  localparam logic [15:0] VERSION = 16'h0100;

  // Settings registers
  // The gate also opens in reset. A simulation that starts with the reset
  // already low sees no reset edge, and these reset values are not zero.
  logic settings_clock;
  logic settings_gate_enable;

  assign settings_gate_enable = reg_write | ~rst_n;

  ros_clock_gate u_settings_gate (
    .clk         (ring_clk),
    .enable      (settings_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      settings_enable <= 1'b1;
      settings_clutter_width <= 3'd3;
      settings_censor_threshold <= 16'hffff;
      settings_half_threshold <= 16'h0040;
    end else if (reg_write) begin
      case (reg_address)
        ADDRESS_CONTROL: begin
          settings_enable <= reg_write_data[0];
          settings_clutter_width <= reg_write_data[3:1];
        end
        ADDRESS_CENSOR_THRESHOLD: begin
          settings_censor_threshold <= reg_write_data;
        end
        ADDRESS_HALF_THRESHOLD: begin
          settings_half_threshold <= reg_write_data;
        end
        default: begin
        end
      endcase
    end
  end

  // Change strobe, one cycle after the write
  logic settings_address;

  assign settings_address = (reg_address == ADDRESS_CONTROL)
                          | (reg_address == ADDRESS_CENSOR_THRESHOLD)
                          | (reg_address == ADDRESS_HALF_THRESHOLD);

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_changed <= 1'b0;
    end else begin
      settings_changed <= reg_write & settings_address;
    end
  end

  // Read multiplexer
  always_comb begin
    case (reg_address)
      ADDRESS_VERSION: reg_read_data = VERSION;
      ADDRESS_CONTROL: reg_read_data = {12'd0, settings_clutter_width, settings_enable};
      ADDRESS_CENSOR_THRESHOLD: reg_read_data = settings_censor_threshold;
      ADDRESS_HALF_THRESHOLD: reg_read_data = settings_half_threshold;
      ADDRESS_STATUS: reg_read_data = {14'd0, status_copy_pending, status_main_ready};
      ADDRESS_DROPPED: reg_read_data = status_dropped;
      ADDRESS_DWELLS: reg_read_data = status_dwells;
      ADDRESS_CENSORED: reg_read_data = status_censored;
      default: reg_read_data = 16'd0;
    endcase
  end

endmodule
