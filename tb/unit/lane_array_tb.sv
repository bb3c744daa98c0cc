module lane_array_tb;

  logic clk = 1'b0;
  logic [2:0] done;
  logic [2:0] failed;

  always #5 clk = !clk;

  lane_array_harness #(.LANES(6)) u_lanes6 (
    .clk    (clk),
    .done   (done[0]),
    .failed (failed[0])
  );

  lane_array_harness #(.LANES(8)) u_lanes8 (
    .clk    (clk),
    .done   (done[1]),
    .failed (failed[1])
  );

  lane_array_harness #(.LANES(12)) u_lanes12 (
    .clk    (clk),
    .done   (done[2]),
    .failed (failed[2])
  );

  initial begin
    wait (done == 3'b111);
    if (failed != 3'b000) begin
      $display("FAIL lane array, lanes 6/8/12 failed %b", failed);
    end else begin
      $display("PASS");
    end
    $finish;
  end

  // guard against a hang
  initial begin
    #2_000_000_000;
    $display("FAIL lane array timeout");
    $finish;
  end

endmodule
