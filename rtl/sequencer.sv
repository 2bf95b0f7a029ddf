// The sequencer runs each queued pass from the microcode SRAM: the prologue once, the body once
// for every round and then loop_extra times on null rounds, and the epilogue. Before each body
// iteration that reads records it issues all-zero words until the round is written, and before the
// epilogue until the result FIFO has credit for the pass. A j-load becomes a buffer read and an
// i-load takes its word from the pass descriptor, and the distributor's writes fill the slots that
// neither of them uses.
module sequencer #(
  parameter int RESULT_WORDS = 17
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // pass queue
  input  logic [1:0]        queue_count,
  input  logic              queue_head,
  input  logic [1:0]        queue_filled,
  input  logic [1:0][27:0]  entry_prog,
  input  logic [1:0][23:0]  entry_count,
  input  logic [1:0][31:0]  entry_eps2,
  input  logic [1:0][23:0]  entry_scale,
  input  logic [1:0][319:0] entry_particle0,
  input  logic [1:0][319:0] entry_particle1,
  output logic              queue_pop,
  output logic              busy,

  // rounds and result credits
  input  logic              round_written,
  output logic              round_release,
  input  logic              credit_return,

  // distributor writes
  input  logic              write_request,
  input  logic [7:0]        write_addr,
  input  logic [7:0]        write_mask,
  input  logic [127:0]      write_data,
  output logic              write_grant,

  // register access to the microcode
  input  logic              ucode_access,
  input  logic              ucode_write,
  input  logic [7:0]        ucode_addr,
  input  logic [63:0]       ucode_wdata,
  output logic [63:0]       ucode_rdata,

  // microcode SRAM
  output logic              ram_ce,
  output logic              ram_we,
  output logic [7:0]        ram_addr,
  output logic [63:0]       ram_wd,
  input  logic [63:0]       ram_rd,

  // slot entering column 0
  output logic [63:0]       spine_word,
  output logic [7:0]        spine_addr,
  output logic [127:0]      spine_data,
  output logic [7:0]        spine_mask,
  output logic              spine_read,
  output logic              spine_null,
  output logic              spine_marker,
  output logic              spine_idata
);

  localparam int RingRounds = 84;
  localparam logic [7:0] LastSlotBase = 8'(3 * (RingRounds - 1));
  localparam int FifoDepth = 32;
  localparam logic signed [6:0] CreditsNeeded = 7'(RESULT_WORDS);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PROLOGUE,
    PHASE_HEAD,
    PHASE_BODY,
    PHASE_TAIL,
    PHASE_EPILOGUE
  } phase_t;

  phase_t            phase;
  logic [7:0]        pc;
  logic              run_entry;
  logic [7:0]        loop_start;
  logic [7:0]        loop_end;
  logic [7:0]        prog_end;
  logic [21:0]       rounds_left;
  logic [3:0]        extra_left;
  logic              iteration_real;
  logic [7:0]        iteration_slot;
  logic [7:0]        read_slot;
  logic [6:0]        rounds_ready;
  logic signed [6:0] credits;

  // Pass selection
  logic        run_queued;
  logic [27:0] run_prog;
  logic [23:0] run_count;

  assign run_queued = queue_count == 2'd2 || (queue_count == 2'd1 && queue_head == run_entry);
  assign run_prog = entry_prog[run_entry];
  assign run_count = entry_count[run_entry];

  // Fetch decision
  logic       issue;
  logic       issue_null;
  logic [7:0] issue_slot;
  logic       issue_release;
  logic       begin_real;
  logic       begin_null;
  logic       pass_end;
  logic       drain_seen;

  assign begin_real = phase == PHASE_HEAD && rounds_left != 22'd0 && rounds_ready != 7'd0;
  assign begin_null = phase == PHASE_HEAD && rounds_left == 22'd0 && extra_left != 4'd0;

  always_comb begin
    issue = 1'b0;
    issue_null = 1'b1;
    issue_slot = iteration_slot;
    issue_release = 1'b0;
    case (phase)
      PHASE_PROLOGUE: begin
        issue = 1'b1;
      end
      PHASE_HEAD: begin
        issue = begin_real || begin_null;
        issue_null = !begin_real;
        issue_slot = read_slot;
        issue_release = begin_real && loop_start == loop_end;
      end
      PHASE_BODY: begin
        issue = 1'b1;
        issue_null = !iteration_real;
        issue_release = iteration_real && pc == loop_end;
      end
      PHASE_EPILOGUE: begin
        issue = 1'b1;
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  // We end a pass only once the distributor is done with it, so the popped entry is free for both.
  assign pass_end = (phase == PHASE_TAIL && queue_filled[run_entry] && loop_end == prog_end)
                    || (phase == PHASE_EPILOGUE && pc == prog_end);

  // Program counter and loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      run_entry <= 1'b0;
      pc <= 8'd0;
      rounds_left <= 22'd0;
      extra_left <= 4'd0;
      iteration_real <= 1'b0;
      read_slot <= 8'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (run_queued) begin
            pc <= 8'd0;
            rounds_left <= 22'(({1'b0, run_count} + 25'd7) >> 3);
            extra_left <= run_prog[27:24];
            if (run_prog[7:0] == 8'd0) begin
              phase <= PHASE_HEAD;
            end else begin
              phase <= PHASE_PROLOGUE;
            end
          end
        end

        PHASE_PROLOGUE: begin
          pc <= pc + 8'd1;
          if (pc + 8'd1 == loop_start) begin
            phase <= PHASE_HEAD;
          end
        end

        PHASE_HEAD: begin
          if (begin_real || begin_null) begin
            iteration_real <= begin_real;
            if (loop_start != loop_end) begin
              pc <= pc + 8'd1;
              phase <= PHASE_BODY;
            end
          end else if (rounds_left == 22'd0) begin
            phase <= PHASE_TAIL;
          end
          if (begin_real) begin
            rounds_left <= rounds_left - 22'd1;
            read_slot <= read_slot == LastSlotBase ? 8'd0 : read_slot + 8'd3;
          end
          if (begin_null) begin
            extra_left <= extra_left - 4'd1;
          end
        end

        PHASE_BODY: begin
          if (pc == loop_end) begin
            pc <= loop_start;
            phase <= PHASE_HEAD;
          end else begin
            pc <= pc + 8'd1;
          end
        end

        PHASE_TAIL: begin
          if (pass_end) begin
            run_entry <= !run_entry;
            phase <= PHASE_IDLE;
          end else if (queue_filled[run_entry] && credits >= CreditsNeeded) begin
            pc <= loop_end + 8'd1;
            phase <= PHASE_EPILOGUE;
          end
        end

        PHASE_EPILOGUE: begin
          if (pass_end) begin
            run_entry <= !run_entry;
            phase <= PHASE_IDLE;
          end else begin
            pc <= pc + 8'd1;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE) begin
      loop_start <= run_prog[7:0];
      loop_end <= run_prog[15:8];
      prog_end <= run_prog[23:16];
    end
    if (begin_real) begin
      iteration_slot <= read_slot;
    end
  end

  assign busy = phase != PHASE_IDLE;

  // Rounds written and not yet begun, and result FIFO credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounds_ready <= 7'd0;
      credits <= 7'(FifoDepth);
    end else begin
      rounds_ready <= rounds_ready + {6'd0, round_written} - {6'd0, begin_real};
      if (credit_return && !drain_seen && credits != 7'(FifoDepth)) begin
        credits <= credits + 7'sd1;
      end else if (drain_seen && !credit_return) begin
        credits <= credits - 7'sd1;
      end
    end
  end

  // Microcode SRAM inputs, straight from these registers to the pins
  logic ram_wd_clk;

  clock_gate u_wd_gate (
    .clk       (clk),
    .enable    (ucode_access && ucode_write),
    .scan_en   (scan_en),
    .gated_clk (ram_wd_clk)
  );

  always_ff @(posedge ram_wd_clk) begin
    ram_wd <= ucode_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= issue || ucode_access;
      ram_we <= ucode_access && ucode_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= ucode_access ? ucode_addr : pc;
  end

  assign ucode_rdata = ram_rd;

  // Fetch pipeline: the SRAM address stage, the SRAM output stage, the word read back, and one
  // more word stage so that a j-load's buffer read leaves one slot ahead of its word.
  logic        fetch_valid;
  logic        fetch_null;
  logic [7:0]  fetch_slot;
  logic        fetch_entry;
  logic        fetch_release;
  logic        fetch_end;
  logic        output_valid;
  logic        output_null;
  logic [7:0]  output_slot;
  logic        output_entry;
  logic        output_release;
  logic        output_end;
  logic [63:0] word_read;
  logic        read_null;
  logic [7:0]  read_slot_tag;
  logic        read_entry;
  logic        read_release;
  logic        read_end;
  logic [63:0] word_delayed;
  logic        delayed_entry;
  logic        delayed_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_release <= 1'b0;
      fetch_end <= 1'b0;
      output_valid <= 1'b0;
      output_release <= 1'b0;
      output_end <= 1'b0;
      word_read <= 64'd0;
      read_release <= 1'b0;
      read_end <= 1'b0;
      word_delayed <= 64'd0;
      delayed_end <= 1'b0;
    end else begin
      fetch_valid <= issue;
      fetch_release <= issue_release;
      fetch_end <= pass_end;
      output_valid <= fetch_valid;
      output_release <= fetch_release;
      output_end <= fetch_end;
      word_read <= output_valid ? ram_rd : 64'd0;
      read_release <= output_release;
      read_end <= output_end;
      word_delayed <= word_read;
      delayed_end <= read_end;
    end
  end

  always_ff @(posedge clk) begin
    fetch_null <= issue_null;
    fetch_slot <= issue_slot;
    fetch_entry <= run_entry;
    output_null <= fetch_null;
    output_slot <= fetch_slot;
    output_entry <= fetch_entry;
    read_null <= output_null;
    read_slot_tag <= output_slot;
    read_entry <= output_entry;
    delayed_entry <= read_entry;
  end

  // We release a round when its last word reaches the slot merge, so the distributor's first write
  // into the freed slot enters the spine behind every read of it.
  assign round_release = read_release;
  assign queue_pop = delayed_end;
  assign drain_seen = word_read[55:54] != 2'd0;

  // Slot merge
  logic [3:0]   load_read;
  logic [3:0]   load_delayed;
  logic         j_load;
  logic         i_load;
  logic [319:0] particle0;
  logic [319:0] particle1;
  logic [127:0] i_word;

  assign load_read = word_read[53:50];
  assign load_delayed = word_delayed[53:50];
  assign j_load = load_read == 4'd1 || load_read == 4'd2 || load_read == 4'd3;
  assign particle0 = entry_particle0[delayed_entry];
  assign particle1 = entry_particle1[delayed_entry];

  // i-record and parameter words in record layout
  always_comb begin
    i_load = 1'b1;
    i_word = 128'd0;
    case (load_delayed)
      4'd4: i_word = particle0[127:0];
      4'd5: i_word = particle0[255:128];
      4'd6: i_word = {32'd0, particle0[319:288], 32'd0, particle0[287:256]};
      4'd7: i_word = {72'd0, entry_scale[delayed_entry], entry_eps2[delayed_entry]};
      4'd12: i_word = particle1[127:0];
      4'd13: i_word = particle1[255:128];
      4'd14: i_word = {32'd0, particle1[319:288], 32'd0, particle1[287:256]};
      default: i_load = 1'b0;
    endcase
  end

  assign write_grant = write_request && !j_load && !i_load;

  assign spine_word = word_delayed;
  assign spine_read = j_load && !read_null;
  assign spine_null = j_load && read_null;
  assign spine_marker = load_read == 4'd3;
  assign spine_idata = i_load;
  assign spine_addr = j_load ? read_slot_tag + {6'd0, load_read[1:0] - 2'd1} : write_addr;
  assign spine_mask = write_grant ? write_mask : 8'd0;
  assign spine_data = i_load ? i_word : write_data;

endmodule
