// Register ring node. Every word passes through one register stage from west
// to east. A read request to this node leaves as a read reply, and its data
// word is replaced by the register value on the way through. A write is
// applied in the cycle after its data word has entered the stage.
module ros_ring_node #(
  parameter logic [5:0] NODE_ADDRESS = 6'd12
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  localparam logic [1:0] OP_SINGLE = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;

  logic expect_data;
  logic read_hit;
  logic write_hit;

  // Header decode
  logic header_in;
  logic for_node;
  logic read_request;
  logic write_request;

  assign header_in = ring_in_valid & ~expect_data;
  assign for_node = ring_in_data[13:8] == NODE_ADDRESS;
  assign read_request = header_in & for_node & (ring_in_data[15:14] == OP_READ);
  assign write_request = header_in & for_node & (ring_in_data[15:14] == OP_WRITE);

  // Transaction state
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      read_hit <= 1'b0;
      write_hit <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= 8'd0;
    end else begin
      // A single word (operation 00) has no data word after it.
      expect_data <= header_in & (ring_in_data[15:14] != OP_SINGLE);
      read_hit <= read_request;
      write_hit <= write_request;
      reg_write <= write_hit & ring_in_valid;
      if (header_in) begin
        reg_address <= ring_in_data[7:0];
      end
    end
  end

  // Ring stage
  // A read request becomes a reply (op 10 to 11) by setting bit 14 only.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (read_hit) begin
        ring_out_data <= reg_read_data;
      end else begin
        ring_out_data <= {ring_in_data[15], ring_in_data[14] | read_request, ring_in_data[13:0]};
      end
    end
  end

  assign reg_write_data = ring_out_data;

endmodule
