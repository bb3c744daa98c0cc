`timescale 1ns/1ps

// second top level beside the unchanged bench: dumps the activity of dut over one window, then stops
module power_dump;

  real start_ns;
  real end_ns;
  string file_name;

  initial begin
    if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)) begin
      $display("power_dump: no window given, nothing dumped");
    end else begin
      if (!$value$plusargs("dump_file=%s", file_name)) begin
        file_name = "activity.saif";
      end
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars(0, lucerne_gme_tb.dut);
      #(end_ns - start_ns);
      $display("power_dump: %0.3f to %0.3f ns in %0s", start_ns, end_ns, file_name);
      $finish;
    end
  end

endmodule
