// One lane of a tile: the i-particle, register file, multiplier, adder, front end, accumulators
// and nearest neighbour that work on one i-particle. A control word is registered at the lane edge
// and issues in the next cycle, when it reads the register file and its other sources into the
// operand registers. Each op carries its write-back and its accumulator and nearest-neighbour
// update down its own pipeline, so ops in flight complete correctly while bubbles pass.
module lane #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]      ucode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [127:0]     jword_q,
  input  logic [63:0]      position_j,
  input  logic [31:0]      staging_vx,
  input  logic [31:0]      staging_vy,
  input  logic [31:0]      staging_vz,
  input  logic [31:0]      staging_m,
  input  logic [31:0]      eps2,
  input  logic [7:0]       scale_acc,
  input  logic [7:0]       scale_jerk,
  input  logic [7:0]       scale_pot,
  input  logic [31:0]      nn_index,
  output logic [6:0][63:0] accumulators,
  output logic [6:0]       flags,
  output logic [63:0]      nearest
);

  // Offsets in cycles after the issue cycle
  // operands are registered at the end of the issue cycle
  localparam int OperandStage = 1;
  // multiplier and adder have four register stages
  localparam int UnitLatency = 4;
  // results are written at the end of issue + 5, so word n + 6 reads them
  localparam int WriteStage = OperandStage + UnitLatency;
  // front-end inputs are registered like the operands, and the unit takes three stages
  localparam int FrontendLatency = 3;
  // the result is there from issue + 4, so word n + 4 can select it
  localparam int FrontendStage = OperandStage + FrontendLatency;
  // accumulators and nearest neighbour clear after the drain of the same word has read them
  localparam int ClearStage = 1;

  if (WriteStage + 1 != 6 || FrontendStage != 4) begin : g_distance_check
    $error("lane pipeline does not give the kernel's distances of 6 and 4 words");
  end

  localparam logic [3:0] LoadIBase = (LANE == 0) ? 4'd4 : 4'd12;

  // FP32 constants of the operand sources
  localparam logic [31:0] Half = 32'h3F00_0000;
  localparam logic [31:0] OneHalf = 32'h3FC0_0000;
  localparam logic [31:0] Three = 32'h4040_0000;
  localparam logic [31:0] MinusZero = 32'h8000_0000;
  localparam logic [31:0] One = 32'h3F80_0000;

  // Lane copy of the control word
  // The copies are kept apart from the other lane's so that each lane has its own edge register
  // near it, because synthesis would otherwise merge the identical flops of both lanes.
  logic       mul_we;
  logic       add_we;
  logic [2:0] acc;
  logic       nn;
  logic [2:0] fe;
  logic [3:0] load;
  logic       clear;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_we <= 1'b0;
      add_we <= 1'b0;
      acc <= 3'd0;
      nn <= 1'b0;
      fe <= 3'd0;
      load <= 4'd0;
      clear <= 1'b0;
    end else begin
      mul_we <= ucode[27];
      add_we <= ucode[33];
      acc <= ucode[41:39];
      nn <= ucode[44];
      fe <= ucode[49:47];
      load <= ucode[53:50];
      clear <= ucode[60];
    end
  end

  logic [4:0] ra;
  logic [4:0] rb;
  logic [3:0] mul_a_source;
  logic [3:0] mul_b_source;
  logic [3:0] add_a_source;
  logic [3:0] add_b_source;
  logic       add_sub;
  logic [4:0] mul_wa;
  logic [4:0] add_wa;
  logic [1:0] acc_age;
  logic [1:0] nn_age;

  (* keep *)
  always_ff @(posedge clk) begin
    ra <= ucode[4:0];
    rb <= ucode[9:5];
    mul_a_source <= ucode[13:10];
    mul_b_source <= ucode[17:14];
    add_a_source <= ucode[21:18];
    add_b_source <= ucode[25:22];
    add_sub <= ucode[26];
    mul_wa <= ucode[32:28];
    add_wa <= ucode[38:34];
    acc_age <= ucode[43:42];
    nn_age <= ucode[46:45];
  end

  // i-particle
  logic [63:0] i_x;
  logic [63:0] i_y;
  logic [63:0] i_z;
  logic [31:0] i_vx;
  logic [31:0] i_vy;
  logic [31:0] i_vz;
  logic [31:0] i_index;
  logic [2:0]  i_clk;

  for (genvar w = 0; w < 3; w++) begin : g_i_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (load == LoadIBase + 4'(w)),
      .scan_en   (scan_en),
      .gated_clk (i_clk[w])
    );
  end

  always_ff @(posedge i_clk[0]) begin
    i_x <= jword_q[63:0];
    i_y <= jword_q[127:64];
  end

  always_ff @(posedge i_clk[1]) begin
    i_z <= jword_q[63:0];
    i_vx <= jword_q[95:64];
    i_vy <= jword_q[127:96];
  end

  always_ff @(posedge i_clk[2]) begin
    i_vz <= jword_q[31:0];
    i_index <= jword_q[95:64];
  end

  // Record history, newest entry in bit 0
  logic       push;
  logic       push_skip;
  logic [3:0] skip_history;

  assign push = (load == 4'd3);
  assign push_skip = jword_q[127] || (jword_q[95:64] == i_index);

  // A push in the clearing word lands after the clear, because that load belongs to the words that follow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_history <= 4'b1111;
    end else if (clear && push) begin
      skip_history <= {3'b111, push_skip};
    end else if (clear) begin
      skip_history <= 4'b1111;
    end else if (push) begin
      skip_history <= {skip_history[2:0], push_skip};
    end
  end

  logic [2:0] issue_acc;
  logic       issue_nn;

  assign issue_acc = skip_history[acc_age] ? 3'd0 : acc;
  assign issue_nn = nn && !skip_history[nn_age];

  // Register file
  logic [31:0] rf_a;
  logic [31:0] rf_b;
  logic        write_enable;
  logic [4:0]  write_address;
  logic [31:0] write_data;

  register_file u_register_file (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_address_a (ra),
    .read_address_b (rb),
    .read_data_a    (rf_a),
    .read_data_b    (rf_b),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // Operand sources
  logic [31:0] frontend_result;
  logic [31:0] sources [16];

  assign sources[0] = rf_a;
  assign sources[1] = rf_b;
  assign sources[2] = frontend_result;
  assign sources[3] = staging_vx;
  assign sources[4] = staging_vy;
  assign sources[5] = staging_vz;
  assign sources[6] = staging_m;
  assign sources[7] = i_vx;
  assign sources[8] = i_vy;
  assign sources[9] = i_vz;
  assign sources[10] = eps2;
  assign sources[11] = Half;
  assign sources[12] = OneHalf;
  assign sources[13] = Three;
  assign sources[14] = MinusZero;
  assign sources[15] = One;

  // Operand registers
  logic [31:0] mul_a_q;
  logic [31:0] mul_b_q;
  logic [31:0] add_a_q;
  logic [31:0] add_b_q;
  logic        add_sub_q;

  logic [31:0] mul_a_operand;
  logic [31:0] mul_b_operand;
  logic [31:0] add_a_operand;
  logic [31:0] add_b_operand;

  always_comb begin
    mul_a_operand = 32'd0;
    mul_b_operand = 32'd0;
    add_a_operand = 32'd0;
    add_b_operand = 32'd0;
    for (int s = 0; s < 16; s++) begin
      mul_a_operand |= sources[s] & {32{mul_a_source == 4'(s)}};
      mul_b_operand |= sources[s] & {32{mul_b_source == 4'(s)}};
      add_a_operand |= sources[s] & {32{add_a_source == 4'(s)}};
      add_b_operand |= sources[s] & {32{add_b_source == 4'(s)}};
    end
  end

  always_ff @(posedge clk) begin
    mul_a_q <= mul_a_operand;
    mul_b_q <= mul_b_operand;
    add_a_q <= add_a_operand;
    add_b_q <= add_b_operand;
    add_sub_q <= add_sub;
  end

  // Units
  logic [31:0] product;
  logic [31:0] sum;

  fp32_mul u_mul (
    .clk     (clk),
    .a       (mul_a_q),
    .b       (mul_b_q),
    .product (product)
  );

  fp32_add u_add (
    .clk      (clk),
    .a        (add_a_q),
    .b        (add_b_q),
    .subtract (add_sub_q),
    .sum      (sum)
  );

  // Front end
  // The seed operand shares the low half of the i-position register, because a word uses only one of them.
  logic        frontend_load;
  logic        frontend_clk;
  logic [63:0] frontend_operand;
  logic [63:0] frontend_operand_q;
  logic [2:0]  fe_q;

  assign frontend_load = (fe >= 3'd1) && (fe <= 3'd4);

  always_comb begin
    case (fe)
      3'd1: frontend_operand = i_x;
      3'd2: frontend_operand = i_y;
      3'd3: frontend_operand = i_z;
      default: frontend_operand = {32'd0, rf_a};
    endcase
  end

  clock_gate u_frontend_gate (
    .clk       (clk),
    .enable    (frontend_load),
    .scan_en   (scan_en),
    .gated_clk (frontend_clk)
  );

  always_ff @(posedge frontend_clk) begin
    frontend_operand_q <= frontend_operand;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_q <= 3'd0;
    end else begin
      fe_q <= fe;
    end
  end

  lane_frontend u_frontend (
    .clk          (clk),
    .op           (fe_q),
    .position_j   (position_j),
    .position_i   (frontend_operand_q),
    .seed_operand (frontend_operand_q[31:0]),
    .result       (frontend_result)
  );

  // Write-back pipeline, entry s holds the op issued s + 1 cycles ago
  logic       write_enable_pipe [WriteStage];
  logic [4:0] write_address_pipe [WriteStage];
  logic       write_product_pipe [WriteStage];
  logic [2:0] acc_pipe [WriteStage];
  logic       nn_pipe [WriteStage];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < WriteStage; s++) begin
        write_enable_pipe[s] <= 1'b0;
        acc_pipe[s] <= 3'd0;
        nn_pipe[s] <= 1'b0;
      end
    end else begin
      write_enable_pipe[0] <= mul_we || add_we;
      acc_pipe[0] <= issue_acc;
      nn_pipe[0] <= issue_nn;
      for (int s = 1; s < WriteStage; s++) begin
        write_enable_pipe[s] <= write_enable_pipe[s-1];
        acc_pipe[s] <= acc_pipe[s-1];
        nn_pipe[s] <= nn_pipe[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address_pipe[0] <= mul_we ? mul_wa : add_wa;
    write_product_pipe[0] <= mul_we;
    for (int s = 1; s < WriteStage; s++) begin
      write_address_pipe[s] <= write_address_pipe[s-1];
      write_product_pipe[s] <= write_product_pipe[s-1];
    end
  end

  assign write_enable = write_enable_pipe[WriteStage-1];
  assign write_address = write_address_pipe[WriteStage-1];
  assign write_data = write_product_pipe[WriteStage-1] ? product : sum;

  // Clear follows the drain read
  logic clear_pipe [ClearStage];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < ClearStage; s++) begin
        clear_pipe[s] <= 1'b0;
      end
    end else begin
      clear_pipe[0] <= clear;
      for (int s = 1; s < ClearStage; s++) begin
        clear_pipe[s] <= clear_pipe[s-1];
      end
    end
  end

  // Accumulators and nearest neighbour
  accumulator_bank u_accumulators (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .product      (product),
    .select       (acc_pipe[WriteStage-1]),
    .scale_acc    (scale_acc),
    .scale_jerk   (scale_jerk),
    .scale_pot    (scale_pot),
    .clear        (clear_pipe[ClearStage-1]),
    .accumulators (accumulators),
    .flags        (flags)
  );

  nearest_neighbor u_nearest (
    .clk     (clk),
    .scan_en (scan_en),
    .r2      (sum),
    .index   (nn_index),
    .valid   (nn_pipe[WriteStage-1]),
    .clear   (clear_pipe[ClearStage-1]),
    .nearest (nearest)
  );

endmodule
