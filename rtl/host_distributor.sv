// The distributor takes host words through a two-word FIFO and writes them into the j-buffers for
// the oldest queued pass that still lacks records. Record r of a pass goes to tile r mod 8, and
// every round of eight records takes the next slot of the ring. The last round of a pass is padded
// with null records, so the next pass starts at tile 0. host_ready is registered and is high only
// while the queued passes need more words, the FIFO has room and the ring is not full.
module host_distributor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             host_valid,
  input  logic [127:0]     host_data,
  output logic             host_ready,

  input  logic             queue_push,
  input  logic [23:0]      push_count,
  input  logic [1:0]       queue_count,
  input  logic             queue_head,
  input  logic [1:0]       queue_filled,
  input  logic [1:0][23:0] entry_count,
  output logic             fill_done,
  output logic             fill_entry,

  input  logic             round_release,
  output logic             round_written,

  output logic             write_request,
  output logic [7:0]       write_addr,
  output logic [7:0]       write_mask,
  output logic [127:0]     write_data,
  input  logic             write_grant
);

  localparam int RingRounds = 84;
  localparam logic [7:0] LastSlotBase = 8'(3 * (RingRounds - 1));

  // Host FIFO
  logic             host_ready_q;
  logic             accept;
  logic             fifo_pop;
  logic [1:0]       fifo_count;
  logic             fifo_write_pointer;
  logic             fifo_read_pointer;
  logic [1:0][127:0] fifo_word;

  // The port is forced low as soon as the synchronized reset asserts, before any clock edge.
  assign host_ready = host_ready_q && rst_n;
  assign accept = host_valid && host_ready;

  for (genvar e = 0; e < 2; e++) begin : g_fifo
    logic         entry_clk;
    logic [127:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && fifo_write_pointer == e[0]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= host_data;
    end

    assign fifo_word[e] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
    end else begin
      fifo_count <= fifo_count + {1'b0, accept} - {1'b0, fifo_pop};
      if (accept) begin
        fifo_write_pointer <= !fifo_write_pointer;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= !fifo_read_pointer;
      end
    end
  end

  // Fill state
  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_RECORDS,
    FILL_PAD
  } fill_state_t;

  fill_state_t fill_state;
  logic [23:0] records_left;
  logic [1:0]  word_index;
  logic [2:0]  tile_index;
  logic [7:0]  slot_base;
  logic [6:0]  ring_fill;
  logic        entry_waiting;
  logic        round_start;
  logic        round_done;
  logic        pass_done;
  logic        record_done;

  assign entry_waiting = (queue_count == 2'd2 || (queue_count == 2'd1 && queue_head == fill_entry))
                         && !queue_filled[fill_entry];
  assign round_start = tile_index == 3'd0 && word_index == 2'd0;
  assign record_done = write_grant && word_index == 2'd2;

  // Write request
  always_comb begin
    write_request = 1'b0;
    if (fill_state == FILL_RECORDS) begin
      write_request = fifo_count != 2'd0 && (!round_start || ring_fill < 7'(RingRounds));
    end else if (fill_state == FILL_PAD) begin
      write_request = 1'b1;
    end
  end

  assign write_addr = slot_base + {6'd0, word_index};
  assign write_mask = fill_state == FILL_PAD ? 8'hff << tile_index : 8'd1 << tile_index;
  assign write_data = fill_state == FILL_PAD ? {word_index == 2'd2, 127'd0} : fifo_word[fifo_read_pointer];
  assign fifo_pop = write_grant && fill_state == FILL_RECORDS;

  // Round and pass ends
  always_comb begin
    round_done = 1'b0;
    pass_done = 1'b0;
    if (fill_state == FILL_IDLE) begin
      pass_done = entry_waiting && entry_count[fill_entry] == 24'd0;
    end else if (record_done && fill_state == FILL_PAD) begin
      round_done = 1'b1;
      pass_done = 1'b1;
    end else if (record_done) begin
      round_done = tile_index == 3'd7;
      pass_done = tile_index == 3'd7 && records_left == 24'd1;
    end
  end

  assign fill_done = pass_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_entry <= 1'b0;
      records_left <= 24'd0;
      word_index <= 2'd0;
      tile_index <= 3'd0;
      slot_base <= 8'd0;
      round_written <= 1'b0;
    end else begin
      round_written <= round_done;

      if (pass_done) begin
        fill_entry <= !fill_entry;
      end

      if (round_done) begin
        slot_base <= slot_base == LastSlotBase ? 8'd0 : slot_base + 8'd3;
      end

      case (fill_state)
        FILL_IDLE: begin
          if (entry_waiting && entry_count[fill_entry] != 24'd0) begin
            records_left <= entry_count[fill_entry];
            fill_state <= FILL_RECORDS;
          end
        end

        FILL_RECORDS: begin
          if (write_grant) begin
            word_index <= word_index == 2'd2 ? 2'd0 : word_index + 2'd1;
          end
          if (record_done) begin
            records_left <= records_left - 24'd1;
            tile_index <= tile_index + 3'd1;
            if (records_left == 24'd1 && tile_index == 3'd7) begin
              fill_state <= FILL_IDLE;
            end else if (records_left == 24'd1) begin
              fill_state <= FILL_PAD;
            end
          end
        end

        FILL_PAD: begin
          if (write_grant) begin
            word_index <= word_index == 2'd2 ? 2'd0 : word_index + 2'd1;
          end
          if (record_done) begin
            tile_index <= 3'd0;
            fill_state <= FILL_IDLE;
          end
        end

        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  // Ring occupancy: rounds written and not yet released by the sequencer
  logic [6:0] ring_fill_next;

  assign ring_fill_next = ring_fill + {6'd0, round_done} - {6'd0, round_release};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_fill <= 7'd0;
    end else begin
      ring_fill <= ring_fill_next;
    end
  end

  // Words that the queued passes still need from the host. A pushed pass and a host transfer are
  // both counted a cycle late, so the count is built from registers only and host_valid just
  // selects between the two outcomes of this cycle.
  logic [26:0] words_needed;
  logic [26:0] words_due;
  logic [26:0] push_words;
  logic [26:0] push_words_less;
  logic        accepted;
  logic [1:0]  fifo_kept;
  logic        room_kept;
  logic        room_taken;
  logic        ring_room;

  always_ff @(posedge clk) begin
    if (queue_push && rst_n) begin
      push_words <= {3'd0, push_count} + {2'd0, push_count, 1'b0};
      push_words_less <= {3'd0, push_count} + {2'd0, push_count, 1'b0} - 27'd1;
    end else begin
      push_words <= 27'd0;
      push_words_less <= '1;
    end
  end

  assign words_due = words_needed + (accepted ? push_words_less : push_words);
  assign fifo_kept = fifo_count - {1'b0, fifo_pop};
  assign room_kept = words_due != 27'd0 && fifo_kept != 2'd2;
  assign room_taken = words_due > 27'd1 && fifo_kept == 2'd0;
  assign ring_room = ring_fill_next != 7'(RingRounds);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_needed <= 27'd0;
      accepted <= 1'b0;
      host_ready_q <= 1'b0;
    end else begin
      words_needed <= words_due;
      accepted <= accept;
      host_ready_q <= (accept ? room_taken : room_kept) && ring_room;
    end
  end

endmodule
