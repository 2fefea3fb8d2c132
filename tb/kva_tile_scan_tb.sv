// Tile scan shift testbench
`timescale 1ns/10ps
module kva_tile_scan_tb;

  localparam int CHAINS = 3;
  localparam int MAX_LENGTH = 2000;
  localparam int SHIFT_CYCLES = 2 * MAX_LENGTH + 200;
  localparam int MIN_COMPARED = 64;
  localparam real PERIOD = 10.0;

  // pins
  logic               clk;
  logic               rst_n;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic               chain_out_valid;
  logic               chain_out_drain;
  logic               chain_out_sat;
  logic [31:0]        chain_out_data;

  kva_tile dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .spine_key_select   (1'b0),
    .spine_key_query    (1'b0),
    .spine_key_head     (2'b0),
    .spine_key_data     (128'b0),
    .spine_value_select (1'b0),
    .spine_value_data   (128'b0),
    .spine_value_prob   (64'b0),
    .spine_value_shift  (20'b0),
    .spine_start        (1'b0),
    .spine_start_qk     (1'b0),
    .spine_start_pv     (1'b0),
    .spine_drain_select (1'b0),
    .spine_drain_head   (2'b0),
    .chain_in_valid     (1'b0),
    .chain_in_drain     (1'b0),
    .chain_in_sat       (1'b0),
    .chain_in_data      (32'b0),
    .chain_out_valid    (chain_out_valid),
    .chain_out_drain    (chain_out_drain),
    .chain_out_sat      (chain_out_sat),
    .chain_out_data     (chain_out_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // shift clock of the shift mode
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // patterns sent and seen, one bit a cycle
  logic [CHAINS-1:0] sent [SHIFT_CYCLES];
  logic [CHAINS-1:0] seen [SHIFT_CYCLES];

  // Return the lag at which a chain's output repeats its input, with the polarity, or 0
  function automatic int find_lag(input int chain, output bit inverted);
    for (int lag = 1; lag <= SHIFT_CYCLES - MIN_COMPARED; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = lag; cycle < SHIFT_CYCLES && match; cycle++) begin
          match = seen[cycle][chain] === (sent[cycle - lag][chain] ^ polarity[0]);
        end
        if (match) begin
          inverted = polarity[0];
          return lag;
        end
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  initial begin
    logic [31:0] lfsr [CHAINS];
    int expected_length [CHAINS];
    int expected_invert [CHAINS];
    int failures;

    // Read the expected length and polarity of each chain from the netlist trace
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), expected_invert[chain])) begin
        $error("scan: no expected length or polarity given for chain %0d", chain);
        failures++;
      end
      lfsr[chain] = 32'hACE1_0001 + 32'h1357_9BDF * chain;
    end

    // Hold the shift mode, with the reset pin high as the specification asks
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan: shifting %0d cycles of a pseudo-random pattern into %0d chains", SHIFT_CYCLES, CHAINS);

    // Drive each bit at the falling edge and sample the outputs before it
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[cycle] = scan_in;
      if (cycle % 1000 == 999) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    // Measure each chain and compare with the trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int length;
      length = find_lag(chain, inverted);
      if (length == 0) begin
        $display("FAIL chain %0d: scan_out[%0d] never repeats scan_in[%0d] (trace: %0d flops)",
                 chain, chain, chain, expected_length[chain]);
        failures++;
      end else if (length != expected_length[chain] || inverted != expected_invert[chain]) begin
        $display("FAIL chain %0d: measured %0d flops %s, trace gives %0d %s", chain, length,
                 inverted ? "inverted" : "true", expected_length[chain],
                 expected_invert[chain] ? "inverted" : "true");
        failures++;
      end else begin
        $display("PASS chain %0d: measured length %0d, %s, as traced", chain, length,
                 inverted ? "inverted" : "true");
      end
    end

    if (failures != 0) begin
      $error("scan: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan: all %0d chains shift", CHAINS);
    end
    $finish;
  end

endmodule
