module lg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [2:0] stage_n;
  logic       late = 1'b0;
  string      path;
  string      late_name;

  // an instance named by +late_reset_sync=NAME releases one edge after the design would
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("late_reset_sync=%s", late_name)) begin
      late = names_instance(path, late_name);
    end
    if (late) begin
      $display("lg_reset_sync: late release in %s", path);
    end
  end

  // whole path, or its last levels after a dot
  function automatic logic names_instance(input string full, input string name);
    int start;
    if (name.len() == 0 || name.len() > full.len()) begin
      return 1'b0;
    end
    start = full.len() - name.len();
    if (full.substr(start, full.len() - 1) != name) begin
      return 1'b0;
    end
    return start == 0 || full.substr(start - 1, start - 1) == ".";
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_n <= 3'b000;
    end else begin
      stage_n <= {stage_n[1:0], 1'b1};
    end
  end

  assign rst = scan_mode ? !rst_n : !(late ? stage_n[2] : stage_n[1]);

endmodule
