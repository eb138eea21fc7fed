// Scan shift run of the top's netlist with its six partitions.
`timescale 1ps/1ps
module yamuna_ic_scan_tb;

  localparam int HALF_PERIOD = 5000;

  logic clk = 1'b0;

  always #HALF_PERIOD clk = ~clk;

  // Shift mode holds test mode and the scan enable high from the start. The other inputs stay idle.
  logic         rst_n = 1'b1;
  logic         rst_axi_n = 1'b1;
  logic         axi_clk_out;
  logic         hpu_power_req;
  logic         hpu_power_ok = 1'b1;
  logic [23:0]  fetch_req_valid = '0;
  logic [23:0]  fetch_req_ready;
  logic [719:0] fetch_req_addr = '0;
  logic [23:0]  fetch_rsp_valid;
  logic [23:0]  fetch_rsp_ready = '1;
  logic [767:0] fetch_rsp_data;
  logic [23:0]  fetch_rsp_error;
  logic         dma_req_valid;
  logic         dma_req_ready = 1'b0;
  logic [63:6]  dma_req_addr;
  logic [4:0]   dma_req_id;
  logic         dma_rsp_valid = 1'b0;
  logic         dma_rsp_ready;
  logic [255:0] dma_rsp_data = '0;
  logic [4:0]   dma_rsp_id = '0;
  logic         dma_rsp_last = 1'b0;
  logic         dma_rsp_error = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  yamuna_ic dut (.*);

  scan_shift_checker shifter (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
