module output_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              bias_load,
  input  logic [31:0]       bias_word,
  input  logic [3:0]        tree_step,
  input  logic [15:0][15:0] products,
  input  logic              copy_fields,
  input  logic [30:0]       candidate_fields,
  output logic              active,
  output logic              track_valid,
  output logic [63:0]       track_word
);

  function automatic logic [15:0] saturate(input logic [21:0] value);
    if (value[21:15] == {7{value[21]}})
      return value[15:0];
    return {value[21], {15{~value[21]}}};
  endfunction

  function automatic logic saturates(input logic [21:0] value);
    return value[21:15] != {7{value[21]}};
  endfunction

  // output biases b[32] and b[33]
  logic               bias_clk;
  logic signed [15:0] z_bias;
  logic signed [15:0] angle_bias;

  clock_gate u_bias_gate (
    .clk         (clk),
    .enable      (bias_load),
    .test_enable (scan_en),
    .gated_clk   (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    z_bias <= bias_word[15:0];
    angle_bias <= bias_word[31:16];
  end

  // first tree stage, four sums of four products
  logic               tree_clk;
  logic signed [15:0] product [16];
  logic [3:0][17:0]   partial;

  for (genvar lane = 0; lane < 16; lane++) begin : g_product
    assign product[lane] = products[lane];
  end

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (|tree_step),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    for (int group = 0; group < 4; group++)
      partial[group] <= 18'(product[4 * group]) + 18'(product[4 * group + 1]) + 18'(product[4 * group + 2]) + 18'(product[4 * group + 3]);
  end

  // second tree stage and output sums
  logic [3:0]         sum_step;
  logic               z_clk;
  logic               angle_clk;
  logic signed [23:0] z_sum;
  logic signed [23:0] angle_sum;
  logic signed [23:0] z_bias_wide;
  logic signed [23:0] angle_bias_wide;
  logic signed [23:0] addend;
  logic signed [23:0] total;

  assign z_bias_wide = 24'(z_bias);
  assign angle_bias_wide = 24'(angle_bias);

  // sum_step is one-hot, so the addend is an and-or rather than a mux chain
  assign addend = ({24{sum_step[0]}} & z_bias_wide) | ({24{sum_step[1]}} & angle_bias_wide) | ({24{sum_step[2]}} & z_sum) | ({24{sum_step[3]}} & angle_sum);
  assign total = addend + 24'(signed'(partial[0])) + 24'(signed'(partial[1])) + 24'(signed'(partial[2])) + 24'(signed'(partial[3]));

  clock_gate u_z_gate (
    .clk         (clk),
    .enable      (sum_step[0] | sum_step[2]),
    .test_enable (scan_en),
    .gated_clk   (z_clk)
  );

  clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (sum_step[1] | sum_step[3]),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge z_clk)
    z_sum <= total;

  always_ff @(posedge angle_clk)
    angle_sum <= total;

  // candidate fields, {frame, expert, mask, seed}
  logic        fields_clk;
  logic [30:0] fields;

  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (copy_fields),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk)
    fields <= candidate_fields;

  // sequencing
  logic word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_step <= '0;
      word_valid <= 1'b0;
      track_valid <= 1'b0;
    end else begin
      sum_step <= tree_step;
      word_valid <= sum_step[3];
      track_valid <= word_valid;
    end
  end

  assign active = (|sum_step) | word_valid | track_valid;

  // track word
  // the clear after a valid word also runs on the gated clock, so track_valid is part of the enable
  logic        track_clk;
  logic        saturated;
  logic [63:0] word;

  assign saturated = saturates(angle_sum[23:2]) | saturates(z_sum[23:2]);
  assign word = {fields[30:11], saturated, fields[10:0], saturate(angle_sum[23:2]), saturate(z_sum[23:2])};

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (word_valid | track_valid),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n)
      track_word <= '0;
    else
      track_word <= word_valid ? word : '0;
  end

endmodule
