// Fantail-KVA top level
module fantail_kva (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // ingress
  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic         ingress_first,
  input  logic [127:0] ingress_data,

  // egress
  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [255:0] egress_data,
  output logic         egress_last,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [41:0]  scan_in,
  output logic [41:0]  scan_out
);

endmodule
