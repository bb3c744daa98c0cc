module lg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stage_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_n <= 2'b00;
    end else begin
      stage_n <= {stage_n[0], 1'b1};
    end
  end

  // in test mode the pin drives the reset directly
  assign rst = scan_mode ? !rst_n : !stage_n[1];

endmodule
