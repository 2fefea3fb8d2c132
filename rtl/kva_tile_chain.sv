// Tile chain adder
module kva_tile_chain
  import kva_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // west pins
  input  logic        chain_in_valid,
  input  logic        chain_in_drain,
  input  logic        chain_in_sat,
  input  logic [31:0] chain_in_data,

  // local operands
  input  logic [31:0] local_sum,
  input  logic        drain_read,
  input  logic        drain_flag,
  input  logic [31:0] drain_word,

  // east pins
  output logic        chain_out_valid,
  output logic        chain_out_drain,
  output logic        chain_out_sat,
  output logic [31:0] chain_out_data
);

  // West input register
  logic        west_valid;
  logic        west_drain;
  logic        west_sat;
  logic [31:0] west_data;

  always_ff @(posedge clk) begin
    west_valid <= chain_in_valid;
    west_drain <= chain_in_drain;
    west_sat <= chain_in_sat;
    west_data <= chain_in_data;
  end

  // Word tags along the adder
  // Drain and empty words pass beside the adder with their data unchanged.
  localparam int STAGES = CHAIN_LATENCY - 2;

  logic [STAGES:1]        stage_valid;
  logic [STAGES:1]        stage_drain;
  logic [STAGES:1]        stage_sat;
  logic [STAGES:1][31:0]  stage_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_drain <= '0;
      stage_sat <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], west_valid};
      stage_drain <= {stage_drain[STAGES-1:1], west_drain};
      stage_sat <= {stage_sat[STAGES-1:1], west_sat};
    end
    stage_pass <= {stage_pass[STAGES-1:1], west_data};
  end

  // Order operands by magnitude
  // Exponent 0 reads as zero, exponent 255 as an ordinary finite value.
  logic        west_zero;
  logic        local_zero;
  logic [30:0] west_key;
  logic [30:0] local_key;
  logic [23:0] west_significand;
  logic [23:0] local_significand;
  logic        west_larger;
  logic [7:0]  west_lead;
  logic [7:0]  local_lead;

  assign west_zero = west_data[30:23] == 8'd0;
  assign local_zero = local_sum[30:23] == 8'd0;
  assign west_key = west_zero ? '0 : west_data[30:0];
  assign local_key = local_zero ? '0 : local_sum[30:0];
  assign west_significand = west_zero ? '0 : {1'b1, west_data[22:0]};
  assign local_significand = local_zero ? '0 : {1'b1, local_sum[22:0]};
  assign west_larger = west_key >= local_key;
  assign west_lead = west_data[30:23] - local_sum[30:23];
  assign local_lead = local_sum[30:23] - west_data[30:23];

  logic        align_sign;
  logic [7:0]  align_exponent;
  logic [23:0] align_large;
  logic [23:0] align_small;
  logic [7:0]  align_distance;
  logic        align_subtract;

  always_ff @(posedge clk) begin
    align_sign <= west_larger ? west_data[31] : local_sum[31];
    align_exponent <= west_larger ? west_data[30:23] : local_sum[30:23];
    align_large <= west_larger ? west_significand : local_significand;
    align_small <= west_larger ? local_significand : west_significand;
    align_distance <= west_larger ? west_lead : local_lead;
    align_subtract <= west_data[31] ^ local_sum[31];
  end

  // Align and add
  // Three bits below the significand (guard, round, sticky) keep the sum exact for rounding.
  logic [4:0]  distance;
  logic [57:0] shifted;
  logic [26:0] aligned;
  logic [27:0] large_extended;
  logic [27:0] small_extended;
  logic [27:0] sum_total;
  logic [7:0]  sum_exponent;
  logic        sum_sign;

  assign distance = (align_distance > 8'd31) ? 5'd31 : align_distance[4:0];
  assign shifted = {align_small, 34'd0} >> distance;
  assign aligned = {shifted[57:32], shifted[31] || (|shifted[30:0])};
  assign large_extended = {1'b0, align_large, 3'd0};
  assign small_extended = {1'b0, aligned};

  always_ff @(posedge clk) begin
    if (align_subtract) begin
      sum_total <= large_extended - small_extended;
    end else begin
      sum_total <= large_extended + small_extended;
    end
    sum_exponent <= align_exponent;
    sum_sign <= align_sign;
  end

  // Normalize
  logic [4:0]        sum_zeros;
  logic [26:0]       normalized;
  logic [22:0]       normal_fraction;
  logic              normal_guard;
  logic              normal_sticky;
  logic signed [9:0] normal_exponent;
  logic              normal_sign;
  logic              normal_zero;

  kva_tile_leading_zeros #(
    .LEVELS (5)
  ) u_zeros (
    .value ({sum_total, 4'd0}),
    .count (sum_zeros)
  );

  assign normalized = 27'(sum_total << sum_zeros);

  always_ff @(posedge clk) begin
    normal_fraction <= normalized[26:4];
    normal_guard <= normalized[3];
    normal_sticky <= |normalized[2:0];
    normal_exponent <= 10'(sum_exponent) + 10'sd1 - 10'(sum_zeros);
    normal_sign <= sum_sign;
    normal_zero <= sum_total == '0;
  end

  // Round once to FP32
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] final_exponent;
  logic [31:0]       result;

  assign round_up = normal_guard && (normal_sticky || normal_fraction[0]);
  assign rounded = {1'b0, normal_fraction} + 24'(round_up);
  assign final_exponent = normal_exponent + 10'(rounded[23]);

  // Flush and saturate
  always_comb begin
    if (normal_zero || final_exponent < 10'sd1) begin
      result = 32'd0;
    end else if (final_exponent > 10'sd254) begin
      result = {normal_sign, 31'h7F7F_FFFF};
    end else begin
      result = {normal_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  // Drain word register
  logic        insert_valid;
  logic        insert_flag;
  logic [31:0] insert_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= drain_read;
    end
    insert_flag <= drain_flag;
    insert_word <= drain_word;
  end

  // East output register
  // A local drain word takes the slot, which the top keeps empty on the west pin.
  logic score;

  assign score = stage_valid[STAGES] && !stage_drain[STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_out_valid <= 1'b0;
      chain_out_drain <= 1'b0;
      chain_out_sat <= 1'b0;
    end else begin
      chain_out_valid <= insert_valid || stage_valid[STAGES];
      chain_out_drain <= insert_valid || stage_drain[STAGES];
      chain_out_sat <= insert_valid ? insert_flag : stage_sat[STAGES];
    end
    if (insert_valid) begin
      chain_out_data <= insert_word;
    end else if (score) begin
      chain_out_data <= result;
    end else begin
      chain_out_data <= stage_pass[STAGES];
    end
  end

endmodule
