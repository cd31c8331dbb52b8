// Free-running slot phase, 0 to SHARE-1
module ros_slot_counter #(
  parameter int SHARE = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic [1:0] phase
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (phase == 2'(SHARE - 1)) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

endmodule
