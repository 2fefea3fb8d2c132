// Tile reset X check testbench
`timescale 1ns/10ps
module kva_tile_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam real PERIOD = 1.0;

  // pins
  logic        clk;
  logic        rst_n;
  logic        chain_out_valid;
  logic        chain_out_drain;
  logic        chain_out_sat;
  logic [31:0] chain_out_data;
  logic [2:0]  scan_out;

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
    .scan_en            (1'b0),
    .scan_in            (3'b0),
    .scan_out           (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // control outputs, named for the report
  localparam int CONTROLS = 3;
  localparam string NAMES [CONTROLS] = '{"chain_out_valid", "chain_out_drain", "chain_out_sat"};
  logic [CONTROLS-1:0] controls;

  assign controls = {chain_out_sat, chain_out_drain, chain_out_valid};

  initial begin
    int unknown_cycles [CONTROLS];
    int first_unknown [CONTROLS];
    int failures;

    // Confirm the run starts with unknown registers
    rst_n = 1'b1;
    #(PERIOD / 4);
    $display("xcheck: %0d of %0d control outputs unknown before reset", $countbits(controls, 'x, 'z), CONTROLS);
    if (!$isunknown(controls)) begin
      $error("xcheck: every control output is known before reset, so the run does not start at X");
    end

    // Hold the reset with the clock running and the inputs idle
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: reset held for %0d cycles, checking %0d cycles from its release", RESET_CYCLES, CHECK_CYCLES);

    // Sample every control output once a cycle from the release on
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
      if (cycle % 100 == 99) begin
        $display("xcheck: %0d cycles checked", cycle + 1);
      end
      @(negedge clk);
    end

    // Report each output
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("FAIL %s: X or Z in %0d of %0d cycles, first %0d cycles after the release", NAMES[index],
                 unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
        failures++;
      end else begin
        $display("PASS %s: 0 or 1 in all %0d cycles", NAMES[index], CHECK_CYCLES);
      end
    end
    if (failures != 0) begin
      $error("xcheck: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    end
    $finish;
  end

endmodule
