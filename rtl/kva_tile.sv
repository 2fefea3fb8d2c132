// Fantail-KVA tile
module kva_tile #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // spine
  input  logic         spine_key_select,
  input  logic         spine_key_query,
  input  logic [1:0]   spine_key_head,
  input  logic [127:0] spine_key_data,
  input  logic         spine_value_select,
  input  logic [127:0] spine_value_data,
  input  logic [63:0]  spine_value_prob,
  input  logic [19:0]  spine_value_shift,
  input  logic         spine_start,
  input  logic         spine_start_qk,
  input  logic         spine_start_pv,
  input  logic         spine_drain_select,
  input  logic [1:0]   spine_drain_head,

  // chain, west
  input  logic         chain_in_valid,
  input  logic         chain_in_drain,
  input  logic         chain_in_sat,
  input  logic [31:0]  chain_in_data,

  // chain, east
  output logic         chain_out_valid,
  output logic         chain_out_drain,
  output logic         chain_out_sat,
  output logic [31:0]  chain_out_data,

  // scan
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  assign chain_out_valid = 1'b0;
  assign chain_out_drain = 1'b0;
  assign chain_out_sat = 1'b0;
  assign chain_out_data = '0;
  assign scan_out = '0;

endmodule
