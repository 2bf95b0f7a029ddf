// Unit bench of the tile: plays a stimulus file on ucode and jword and writes every drained psum word
module tile_tb;

  parameter int LANES = 2;

  logic         clk;
  logic         rst_n;
  logic [63:0]  ucode;
  logic [127:0] jword;
  logic [63:0]  psum;
  logic [3:0]   scan_out;

  tile #(
    .LANES (LANES)
  ) u_tile (
    .clk       (clk),
    .rst_n     (rst_n),
    .ucode     (ucode),
    .jword     (jword),
    .psum      (psum),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Stimulus lines are "ucode jword" in hex, one word per cycle. A word driven in cycle T is
  // sampled by the tile at the end of T, and its drain must be on psum in cycle T + 3.
  int           stimulus;
  int           results;
  int           count;
  int           words;
  string        stimulus_path;
  string        result_path;
  logic [63:0]  next_ucode;
  logic [127:0] next_jword;
  logic [2:0]   drain_pending;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "no +stimulus");
    end
    if (!$value$plusargs("results=%s", result_path)) begin
      $fatal(1, "no +results");
    end
    stimulus = $fopen(stimulus_path, "r");
    if (stimulus == 0) begin
      $fatal(1, "cannot open %s", stimulus_path);
    end
    results = $fopen(result_path, "w");
    if (results == 0) begin
      $fatal(1, "cannot open %s", result_path);
    end

    // reset with zero words on the bus
    rst_n = 1'b0;
    ucode = 64'd0;
    jword = 128'd0;
    drain_pending = 3'd0;
    words = 0;
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    // one word per cycle
    while (!$feof(stimulus)) begin
      count = $fscanf(stimulus, "%h %h\n", next_ucode, next_jword);
      if (count != 2) begin
        if ($feof(stimulus)) begin
          break;
        end
        $fatal(1, "bad stimulus line after word %0d", words);
      end
      @(negedge clk);
      if (drain_pending[2]) begin
        $fdisplay(results, "%016h", psum);
      end
      ucode = next_ucode;
      jword = next_jword;
      drain_pending = {drain_pending[1:0], next_ucode[55:54] != 2'd0};
      words++;
    end

    // flush the last drains
    repeat (3) begin
      @(negedge clk);
      if (drain_pending[2]) begin
        $fdisplay(results, "%016h", psum);
      end
      ucode = 64'd0;
      jword = 128'd0;
      drain_pending = {drain_pending[1:0], 1'b0};
    end

    $fdisplay(results, "end %0d", words);
    $fclose(results);
    $finish;
  end

endmodule
