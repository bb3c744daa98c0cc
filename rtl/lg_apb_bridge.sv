module lg_apb_bridge (
  // apb_clk side
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        core_rst_apb,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core_clk side
  input  logic        clk,
  input  logic        rst,
  output logic        access,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  output logic [3:0]  strobe,
  input  logic [31:0] rdata,
  input  logic        error
);

  logic        req_q;
  logic        ready_q;
  logic        pslverr_q;
  logic        ack_sync;
  logic        idle;

  logic        req_sync;
  logic        armed_q;
  logic        ack_q;
  logic [31:0] rdata_hold;
  logic        error_hold;

  // apb side
  assign pready = ready_q & !apb_rst;

  // a core reset that lands while the answer waits wipes the access, so it ends in an error
  assign pslverr = pslverr_q | core_rst_apb;
  assign idle = !req_q & !ready_q;

  lg_sync #(.STAGES(2)) u_ack_sync (
    .clk      (apb_clk),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      req_q <= 1'b0;
      ready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      ready_q <= 1'b0;
      pslverr_q <= 1'b0;
      if (req_q && core_rst_apb) begin
        req_q <= 1'b0;
        ready_q <= 1'b1;
        pslverr_q <= 1'b1;
      end else if (req_q && ack_sync) begin
        req_q <= 1'b0;
        ready_q <= 1'b1;
        pslverr_q <= error_hold;
      end else if (idle && psel && core_rst_apb) begin
        ready_q <= 1'b1;
        pslverr_q <= 1'b1;
      end else if (idle && psel && !ack_sync) begin
        req_q <= 1'b1;
      end
    end
  end

  // request fields and read data, held while req or ack is high
  always_ff @(posedge apb_clk) begin
    if (idle && psel && !core_rst_apb && !ack_sync) begin
      write <= pwrite;
      addr <= paddr;
      wdata <= pwdata;
      strobe <= pstrb;
    end
    if (req_q && core_rst_apb) begin
      prdata <= '0;
    end else if (req_q && ack_sync) begin
      prdata <= rdata_hold;
    end else if (idle && psel && core_rst_apb) begin
      prdata <= '0;
    end
  end

  // core side; a request still high from before the reset is ignored
  lg_sync #(.STAGES(3)) u_req_sync (
    .clk      (clk),
    .async_in (req_q),
    .sync_out (req_sync)
  );

  assign access = req_sync & armed_q & !ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed_q <= 1'b1;
      end
      if (access) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_hold <= rdata;
      error_hold <= error;
    end
  end

endmodule
