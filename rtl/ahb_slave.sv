// The AHB-Lite slave answers the identification and pass staging registers without wait states,
// from registered outputs. STATUS, a START and the microcode window are in the clk domain, so their
// data phase holds HREADYOUT low while the request crosses. A bad size, an unaligned or unmapped
// address and a clk-domain access while that domain is in reset get the two-cycle ERROR response
// and change nothing. An address phase sampled at the last edge of our reset is kept and served
// once the reset has ended, with HREADYOUT low meanwhile.
module ahb_slave (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         hresetn_port,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // staging registers
  output logic [27:0]  stage_prog,
  output logic [23:0]  stage_count,
  output logic [31:0]  stage_eps2,
  output logic [23:0]  stage_scale,
  output logic [319:0] stage_particle0,
  output logic [319:0] stage_particle1,

  // requests to the clk domain
  input  logic         clk_domain_ready,
  input  logic         request_ready,
  output logic         request_start,
  output logic [2:0]   request_op,
  output logic [8:0]   request_addr,
  output logic [31:0]  request_data,
  input  logic         response_valid,
  input  logic         response_error,
  input  logic [31:0]  response_data
);

  // Command codes, shared with the clk-domain registers
  localparam logic [2:0] OpStatusRead = 3'd0;
  localparam logic [2:0] OpStatusWrite = 3'd1;
  localparam logic [2:0] OpStart = 3'd2;
  localparam logic [2:0] OpUcodeRead = 3'd4;
  localparam logic [2:0] OpUcodeWriteLow = 3'd6;
  localparam logic [2:0] OpUcodeWriteHigh = 3'd7;

  localparam logic [31:0] IdValue = 32'h4650_0100;
  localparam int StagingCount = 24;

  // Transfer state
  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_CONTROL,
    SLAVE_CROSS,
    SLAVE_WAIT,
    SLAVE_ERROR,
    SLAVE_ERROR_END,
    SLAVE_HELD
  } slave_state_t;

  slave_state_t slave_state;
  logic         slave_ready;
  logic         hreadyout_q;
  logic         address_phase;
  logic         phase_done;
  logic         take;
  logic [2:0]   pending_op;
  logic [8:0]   pending_ucode;
  logic         pending_read;

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign phase_done = slave_state == SLAVE_IDLE || slave_state == SLAVE_ERROR_END;
  assign take = slave_ready && ((phase_done && address_phase) || slave_state == SLAVE_HELD);

  // Address phase held over the end of the reset
  logic [15:0] held_haddr;
  logic        held_hwrite;
  logic [2:0]  held_hsize;
  logic [15:0] phase_haddr;
  logic        phase_hwrite;
  logic [2:0]  phase_hsize;

  always_ff @(posedge hclk) begin
    if (!slave_ready && address_phase) begin
      held_haddr <= ahb_haddr;
      held_hwrite <= ahb_hwrite;
      held_hsize <= ahb_hsize;
    end
  end

  assign phase_haddr = slave_state == SLAVE_HELD ? held_haddr : ahb_haddr;
  assign phase_hwrite = slave_state == SLAVE_HELD ? held_hwrite : ahb_hwrite;
  assign phase_hsize = slave_state == SLAVE_HELD ? held_hsize : ahb_hsize;

  // Address decode
  typedef enum logic [2:0] {
    ACCESS_ERROR,
    ACCESS_READ,
    ACCESS_WRITE,
    ACCESS_CONTROL,
    ACCESS_CLOCK
  } access_t;

  access_t    access;
  logic [4:0] access_index;
  logic       access_staging;
  logic [2:0] access_op;
  logic [8:0] access_ucode;
  logic [5:0] word;

  assign word = phase_haddr[7:2];
  assign access_ucode = phase_haddr[10:2] - 9'h100;

  always_comb begin
    access = ACCESS_ERROR;
    access_index = 5'd0;
    access_staging = 1'b0;
    access_op = phase_hwrite ? OpStatusWrite : OpStatusRead;
    if (phase_hsize != 3'b010 || phase_haddr[1:0] != 2'b00) begin
      access = ACCESS_ERROR;
    end else if (phase_haddr[15:12] == 4'h0 && (phase_haddr[11:10] == 2'b01 || phase_haddr[11:10] == 2'b10)) begin
      access = ACCESS_CLOCK;
      if (!phase_hwrite) begin
        access_op = OpUcodeRead;
      end else if (phase_haddr[2]) begin
        access_op = OpUcodeWriteHigh;
      end else begin
        access_op = OpUcodeWriteLow;
      end
    end else if (phase_haddr[15:8] == 8'h00) begin
      access = ACCESS_READ;
      if (phase_hwrite) begin
        access = ACCESS_WRITE;
      end
      access_staging = 1'b1;
      if (word == 6'd0) begin
        access_staging = 1'b0;
      end else if (word == 6'd1) begin
        if (phase_hwrite) begin
          access = ACCESS_CONTROL;
        end
        access_staging = 1'b0;
      end else if (word == 6'd2) begin
        access = ACCESS_CLOCK;
        access_staging = 1'b0;
      end else if (word >= 6'd3 && word <= 6'd6) begin
        access_index = 5'(word - 6'd3);
      end else if (word >= 6'd8 && word <= 6'd17) begin
        access_index = 5'(word - 6'd4);
      end else if (word >= 6'd24 && word <= 6'd33) begin
        access_index = 5'(word - 6'd10);
      end else begin
        access = ACCESS_ERROR;
        access_staging = 1'b0;
      end
    end
  end

  // Reset of the staging registers
  // The clear waits while a request crosses, because a START copies these registers on the clk
  // side until it is acknowledged. The slave stays in reset until the clear is done. A request that
  // starts at the first edge of the reset also holds the clear off, since hresetn does not stop it.
  logic crossing_free;
  logic clear_staging;
  logic staging_stale;

  assign crossing_free = (request_ready || !clk_domain_ready) && !request_start;
  assign clear_staging = (!hrst_n || staging_stale) && crossing_free;
  assign slave_ready = hrst_n && !staging_stale;

  always_ff @(posedge hclk) begin
    staging_stale <= (!hrst_n || staging_stale) && !clear_staging;
  end

  // Staging registers: PROG, COUNT, EPS2, SCALE, then lane 0 and lane 1 (X_LO to INDEX)
  logic [StagingCount-1:0][31:0] staging;
  logic [StagingCount-1:0][31:0] staging_mask;
  logic                          write_pending;
  logic [4:0]                    write_index;
  logic                          write_staging;
  logic [31:0]                   staging_data;

  // The clear zeroes the write bus once, and every register loads from it under its own gate.
  assign staging_data = clear_staging ? 32'd0 : ahb_hwdata;

  for (genvar i = 0; i < StagingCount; i++) begin : g_staging
    logic        register_clk;
    logic [31:0] value;

    if (i == 0) begin : g_prog
      assign staging_mask[i] = 32'h0fff_ffff;
    end else if (i == 1 || i == 3) begin : g_narrow
      assign staging_mask[i] = 32'h00ff_ffff;
    end else begin : g_full
      assign staging_mask[i] = 32'hffff_ffff;
    end

    clock_gate u_gate (
      .clk       (hclk),
      .enable    (clear_staging || (write_staging && write_index == 5'(i))),
      .scan_en   (scan_en),
      .gated_clk (register_clk)
    );

    always_ff @(posedge register_clk) begin
      value <= staging_data & staging_mask[i];
    end

    assign staging[i] = value;
  end

  assign stage_prog = staging[0][27:0];
  assign stage_count = staging[1][23:0];
  assign stage_eps2 = staging[2];
  assign stage_scale = staging[3][23:0];
  assign stage_particle0 = staging[13:4];
  assign stage_particle1 = staging[23:14];

  // Read data, with the write of the data phase in this cycle passed through
  logic [31:0] read_value;

  always_comb begin
    if (access_staging && write_staging && write_index == access_index) begin
      read_value = ahb_hwdata & staging_mask[access_index];
    end else if (access_staging) begin
      read_value = staging[access_index];
    end else if (word == 6'd0) begin
      read_value = IdValue;
    end else begin
      read_value = 32'd0;
    end
  end

  // HREADYOUT is high while hresetn is asserted, as AHB-Lite asks. Between the release of the port
  // and the release of our synchronized reset it is held low, so a transfer that the master starts
  // in the first cycle after the reset waits instead of being lost.
  assign ahb_hreadyout = hrst_n ? hreadyout_q : !hresetn_port;
  assign write_staging = write_pending && slave_state == SLAVE_IDLE;

  // A START waits in its data phase for HWDATA, the other clk-domain accesses go straight out.
  assign request_start = request_ready
                         && (slave_state == SLAVE_CROSS || (slave_state == SLAVE_CONTROL && ahb_hwdata[0]));
  assign request_op = slave_state == SLAVE_CONTROL ? OpStart : pending_op;
  assign request_addr = pending_ucode;
  assign request_data = ahb_hwdata;

  always_ff @(posedge hclk) begin
    if (!slave_ready) begin
      // While hresetn is low each edge takes a new sample, so only the address phase at the last
      // edge of the reset is kept. While the reset waits for a crossing request, a kept phase
      // stays until it is served.
      write_pending <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      if (address_phase) begin
        hreadyout_q <= 1'b0;
        slave_state <= SLAVE_HELD;
      end else if (!hrst_n || ahb_hready) begin
        hreadyout_q <= 1'b1;
        slave_state <= SLAVE_IDLE;
      end
    end else begin
      case (slave_state)
        SLAVE_CONTROL: begin
          if (!ahb_hwdata[0]) begin
            hreadyout_q <= 1'b1;
            slave_state <= SLAVE_IDLE;
          end else if (!clk_domain_ready) begin
            ahb_hresp <= 1'b1;
            slave_state <= SLAVE_ERROR;
          end else if (request_start) begin
            slave_state <= SLAVE_WAIT;
          end
        end

        SLAVE_CROSS: begin
          if (!clk_domain_ready) begin
            ahb_hresp <= 1'b1;
            slave_state <= SLAVE_ERROR;
          end else if (request_start) begin
            slave_state <= SLAVE_WAIT;
          end
        end

        SLAVE_WAIT: begin
          if (response_valid && response_error) begin
            ahb_hresp <= 1'b1;
            slave_state <= SLAVE_ERROR;
          end else if (response_valid) begin
            hreadyout_q <= 1'b1;
            ahb_hrdata <= pending_read ? response_data : 32'd0;
            slave_state <= SLAVE_IDLE;
          end
        end

        SLAVE_ERROR: begin
          hreadyout_q <= 1'b1;
          slave_state <= SLAVE_ERROR_END;
        end

        default: begin
          write_pending <= 1'b0;
          hreadyout_q <= 1'b1;
          ahb_hresp <= 1'b0;
          ahb_hrdata <= 32'd0;
          slave_state <= SLAVE_IDLE;
          if (take) begin
            case (access)
              ACCESS_READ: begin
                ahb_hrdata <= read_value;
              end
              ACCESS_WRITE: begin
                write_pending <= access_staging;
              end
              ACCESS_CONTROL: begin
                hreadyout_q <= 1'b0;
                slave_state <= SLAVE_CONTROL;
              end
              ACCESS_CLOCK: begin
                hreadyout_q <= 1'b0;
                if (clk_domain_ready) begin
                  slave_state <= SLAVE_CROSS;
                end else begin
                  ahb_hresp <= 1'b1;
                  slave_state <= SLAVE_ERROR;
                end
              end
              default: begin
                hreadyout_q <= 1'b0;
                ahb_hresp <= 1'b1;
                slave_state <= SLAVE_ERROR;
              end
            endcase
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (take) begin
      pending_op <= access_op;
      pending_ucode <= access_ucode;
      pending_read <= !phase_hwrite;
      write_index <= access_index;
    end
  end

endmodule
