// Unit testbench of the lane arithmetic, replaying vector files and comparing every output bit.
module fpu_tb;

  localparam int MulLatency = 4;
  localparam int AddLatency = 4;
  localparam int FrontendLatency = 3;
  localparam int FixedLatency = 2;
  localparam int ReportLimit = 5;

  logic clk;

  initial clk = 1'b0;

  always #5 clk = ~clk;

  // units under test
  logic        [31:0] mul_a;
  logic        [31:0] mul_b;
  logic        [31:0] mul_product;
  logic        [31:0] add_a;
  logic        [31:0] add_b;
  logic               add_subtract;
  logic        [31:0] add_sum;
  logic        [2:0]  frontend_op;
  logic        [63:0] frontend_position_j;
  logic        [63:0] frontend_position_i;
  logic        [31:0] frontend_seed_operand;
  logic        [31:0] frontend_result;
  logic        [31:0] fixed_value;
  logic signed [7:0]  fixed_scale;
  logic signed [63:0] fixed_fixed;
  logic               fixed_saturated;

  fp32_mul u_fp32_mul (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (mul_product)
  );

  fp32_add u_fp32_add (
    .clk      (clk),
    .a        (add_a),
    .b        (add_b),
    .subtract (add_subtract),
    .sum      (add_sum)
  );

  lane_frontend u_lane_frontend (
    .clk          (clk),
    .op           (frontend_op),
    .position_j   (frontend_position_j),
    .position_i   (frontend_position_i),
    .seed_operand (frontend_seed_operand),
    .result       (frontend_result)
  );

  fp32_to_fixed u_fp32_to_fixed (
    .clk       (clk),
    .value     (fixed_value),
    .scale     (fixed_scale),
    .fixed     (fixed_fixed),
    .saturated (fixed_saturated)
  );

  // vectors
  logic [31:0] mul_in_a [$];
  logic [31:0] mul_in_b [$];
  logic [31:0] mul_expected [$];
  logic [31:0] add_in_a [$];
  logic [31:0] add_in_b [$];
  logic        add_in_subtract [$];
  logic [31:0] add_expected [$];
  logic [2:0]  frontend_in_op [$];
  logic [63:0] frontend_in_j [$];
  logic [63:0] frontend_in_i [$];
  logic [31:0] frontend_in_seed [$];
  logic [31:0] frontend_expected [$];
  logic [31:0] fixed_in_value [$];
  logic [7:0]  fixed_in_scale [$];
  logic [63:0] fixed_expected [$];
  logic        fixed_expected_flag [$];

  function automatic int open_vectors(input string directory, input string name);
    int handle;
    handle = $fopen({directory, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/%s", directory, name);
    end
    return handle;
  endfunction

  task automatic read_mul(input string directory);
    int          handle;
    int          count;
    string       line;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    handle = open_vectors(directory, "mul.vec");
    while ($fgets(line, handle) != 0) begin
      count = $sscanf(line, "%h %h %h", x, y, z);
      if (count != 3) $fatal(1, "mul.vec: unparsed line after vector %0d", mul_expected.size());
      mul_in_a.push_back(x);
      mul_in_b.push_back(y);
      mul_expected.push_back(z);
    end
    $fclose(handle);
  endtask

  task automatic read_add(input string directory);
    int          handle;
    int          count;
    string       line;
    logic [31:0] x;
    logic [31:0] y;
    logic        s;
    logic [31:0] z;
    handle = open_vectors(directory, "add.vec");
    while ($fgets(line, handle) != 0) begin
      count = $sscanf(line, "%h %h %h %h", x, y, s, z);
      if (count != 4) $fatal(1, "add.vec: unparsed line after vector %0d", add_expected.size());
      add_in_a.push_back(x);
      add_in_b.push_back(y);
      add_in_subtract.push_back(s);
      add_expected.push_back(z);
    end
    $fclose(handle);
  endtask

  task automatic read_frontend(input string directory);
    int          handle;
    int          count;
    string       line;
    logic [2:0]  o;
    logic [63:0] j;
    logic [63:0] i;
    logic [31:0] s;
    logic [31:0] z;
    handle = open_vectors(directory, "frontend.vec");
    while ($fgets(line, handle) != 0) begin
      count = $sscanf(line, "%h %h %h %h %h", o, j, i, s, z);
      if (count != 5) $fatal(1, "frontend.vec: unparsed line after vector %0d", frontend_expected.size());
      frontend_in_op.push_back(o);
      frontend_in_j.push_back(j);
      frontend_in_i.push_back(i);
      frontend_in_seed.push_back(s);
      frontend_expected.push_back(z);
    end
    $fclose(handle);
  endtask

  task automatic read_fixed(input string directory);
    int          handle;
    int          count;
    string       line;
    logic [31:0] v;
    logic [7:0]  s;
    logic [63:0] z;
    logic        f;
    handle = open_vectors(directory, "fixed.vec");
    while ($fgets(line, handle) != 0) begin
      count = $sscanf(line, "%h %h %h %h", v, s, z, f);
      if (count != 4) $fatal(1, "fixed.vec: unparsed line after vector %0d", fixed_expected.size());
      fixed_in_value.push_back(v);
      fixed_in_scale.push_back(s);
      fixed_expected.push_back(z);
      fixed_expected_flag.push_back(f);
    end
    $fclose(handle);
  endtask

  // replay
  int mul_failures = 0;
  int add_failures = 0;
  int frontend_failures = 0;
  int fixed_failures = 0;

  initial begin
    string directory;
    int    cycles;
    int    k;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "missing +vectors=DIR");
    end
    read_mul(directory);
    read_add(directory);
    read_frontend(directory);
    read_fixed(directory);

    cycles = mul_expected.size() + MulLatency;
    if (add_expected.size() + AddLatency > cycles) cycles = add_expected.size() + AddLatency;
    if (frontend_expected.size() + FrontendLatency > cycles) cycles = frontend_expected.size() + FrontendLatency;
    if (fixed_expected.size() + FixedLatency > cycles) cycles = fixed_expected.size() + FixedLatency;

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);

      // check what was applied exactly one latency ago
      k = t - MulLatency;
      if (k >= 0 && k < mul_expected.size() && mul_product !== mul_expected[k]) begin
        mul_failures++;
        if (mul_failures <= ReportLimit) begin
          $display("MISMATCH fp32_mul %08h * %08h: got %08h, expected %08h",
                   mul_in_a[k], mul_in_b[k], mul_product, mul_expected[k]);
        end
      end
      k = t - AddLatency;
      if (k >= 0 && k < add_expected.size() && add_sum !== add_expected[k]) begin
        add_failures++;
        if (add_failures <= ReportLimit) begin
          $display("MISMATCH fp32_add %08h %s %08h: got %08h, expected %08h",
                   add_in_a[k], add_in_subtract[k] ? "-" : "+", add_in_b[k], add_sum, add_expected[k]);
        end
      end
      k = t - FrontendLatency;
      if (k >= 0 && k < frontend_expected.size() && frontend_result !== frontend_expected[k]) begin
        frontend_failures++;
        if (frontend_failures <= ReportLimit) begin
          $display("MISMATCH lane_frontend op %0d j %016h i %016h seed %08h: got %08h, expected %08h",
                   frontend_in_op[k], frontend_in_j[k], frontend_in_i[k], frontend_in_seed[k],
                   frontend_result, frontend_expected[k]);
        end
      end
      k = t - FixedLatency;
      if (k >= 0 && k < fixed_expected.size()
          && (fixed_fixed !== fixed_expected[k] || fixed_saturated !== fixed_expected_flag[k])) begin
        fixed_failures++;
        if (fixed_failures <= ReportLimit) begin
          $display("MISMATCH fp32_to_fixed %08h scale %0d: got %016h flag %b, expected %016h flag %b",
                   fixed_in_value[k], $signed(fixed_in_scale[k]), fixed_fixed, fixed_saturated,
                   fixed_expected[k], fixed_expected_flag[k]);
        end
      end

      // apply the next vectors
      if (t < mul_expected.size()) begin
        mul_a = mul_in_a[t];
        mul_b = mul_in_b[t];
      end
      if (t < add_expected.size()) begin
        add_a = add_in_a[t];
        add_b = add_in_b[t];
        add_subtract = add_in_subtract[t];
      end
      if (t < frontend_expected.size()) begin
        frontend_op = frontend_in_op[t];
        frontend_position_j = frontend_in_j[t];
        frontend_position_i = frontend_in_i[t];
        frontend_seed_operand = frontend_in_seed[t];
      end else begin
        frontend_op = 3'd0;
      end
      if (t < fixed_expected.size()) begin
        fixed_value = fixed_in_value[t];
        fixed_scale = fixed_in_scale[t];
      end
    end

    $display("RESULT fp32_mul %0d %0d", mul_expected.size(), mul_failures);
    $display("RESULT fp32_add %0d %0d", add_expected.size(), add_failures);
    $display("RESULT lane_frontend %0d %0d", frontend_expected.size(), frontend_failures);
    $display("RESULT fp32_to_fixed %0d %0d", fixed_expected.size(), fixed_failures);
    $finish;
  end

endmodule
