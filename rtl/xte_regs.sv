// AXI4-Lite register file

module xte_regs
  import xte_pkg::*;
(
  input  logic                   aclk,
  input  logic                   axi_rst_n,
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic                   start_taken,
  output logic                   resend_taken,
  output logic                   continuous,
  output logic [SCALE_W-1:0]     scale,
  output logic [MU_W-1:0]        mu,
  output logic                   readback_pending,
  output logic [SRAM_ADDR_W-1:0] readback_word,
  output logic                   readback_high,
  input  logic                   readback_valid,
  input  logic [31:0]            readback_data,
  input  logic                   busy,
  input  logic                   set_valid,
  input  logic                   resend_pending,
  input  logic                   stream_stalled,
  input  logic [7:0]             ignored_starts,
  input  logic [7:0]             dropped_snapshots,
  input  logic [7:0]             sets_completed
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] SCALE_WORD = 10'h002;
  localparam logic [9:0] MU_WORD = 10'h003;
  localparam logic [9:0] KCMD_WORD = 10'h004;
  localparam int READBACK_WORDS = KERNEL_WORDS * 2;

  // Input registers
  logic        aw_valid_in;
  logic [11:2] aw_addr_in;
  logic        w_valid_in;
  logic [15:0] w_data_in;
  logic [1:0]  w_strb_in;
  logic        ar_valid_in;
  logic [11:2] ar_addr_in;

  always_ff @(posedge aclk) begin
    aw_valid_in <= s_axi_awvalid;
    aw_addr_in <= s_axi_awaddr[11:2];
    w_valid_in <= s_axi_wvalid;
    w_data_in <= s_axi_wdata[15:0];
    w_strb_in <= s_axi_wstrb[1:0];
    ar_valid_in <= s_axi_arvalid;
    ar_addr_in <= s_axi_araddr[11:2];
  end

  // Byte offsets and the upper bytes hold no register bits
  logic unused_pins;

  assign unused_pins = ^{s_axi_awaddr[1:0], s_axi_wdata[31:16], s_axi_wstrb[3:2], s_axi_araddr[1:0]};

  // Register the core's signals into aclk
  // Every signal from the clk domain is taken by one aclk register before any logic, so that no crossing path
  // carries logic, and the read-back response, its data and the core reset stay aligned.
  logic        core_reset;
  logic        status_busy;
  logic        status_set_valid;
  logic        status_resend;
  logic        status_stalled;
  logic [7:0]  status_ignored;
  logic [7:0]  status_dropped;
  logic [7:0]  status_completed;
  logic        response_toggle;
  logic [31:0] response_data;
  logic        core_response_toggle;
  logic [31:0] core_response_data;

  always_ff @(posedge aclk) begin
    core_reset <= ~core_rst_n;
    status_busy <= busy;
    status_set_valid <= set_valid;
    status_resend <= resend_pending;
    status_stalled <= stream_stalled;
    status_ignored <= ignored_starts;
    status_dropped <= dropped_snapshots;
    status_completed <= sets_completed;
    response_toggle <= core_response_toggle;
    response_data <= core_response_data;
  end

  // Write channel
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ACCEPT,
    WRITE_RESPONSE
  } write_state_t;

  write_state_t write_state;
  logic         aw_ready;
  logic         w_ready;
  logic         b_valid;
  logic         start_pulse;
  logic         start_write;
  logic         start_refused;
  logic         resend_pulse;
  logic         resend_write;
  logic         resend_refused;
  logic         write_handshake;
  logic                 continuous_write;
  logic [SCALE_W-1:0]   scale_write;
  logic [MU_W-1:0]      mu_write;

  assign start_write = aw_addr_in[11:2] == CTRL_WORD & w_strb_in[0] & w_data_in[0];
  assign start_refused = start_write & core_reset;
  assign resend_write = aw_addr_in[11:2] == KCMD_WORD & w_strb_in[0] & w_data_in[0];
  assign resend_refused = resend_write & core_reset;

  // The write transfers at the edge that ends WRITE_ACCEPT only if the master still drives both valids then. A master
  // drops them only in reset, so a write without its handshake has no effect and gets no response.
  assign write_handshake = aw_ready & w_ready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      write_state <= WRITE_IDLE;
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      s_axi_bresp <= OKAY;
      start_pulse <= 1'b0;
      resend_pulse <= 1'b0;
      continuous_write <= 1'b0;
      scale_write <= '0;
      mu_write <= '0;
    end else begin
      start_pulse <= 1'b0;
      resend_pulse <= 1'b0;
      case (write_state)
        WRITE_IDLE: begin
          if (aw_valid_in && w_valid_in) begin
            aw_ready <= 1'b1;
            w_ready <= 1'b1;
            write_state <= WRITE_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          aw_ready <= 1'b0;
          w_ready <= 1'b0;
          if (!write_handshake) begin
            write_state <= WRITE_IDLE;
          end else begin
            s_axi_bresp <= start_refused | resend_refused ? SLVERR : OKAY;
            write_state <= WRITE_RESPONSE;
            resend_pulse <= resend_write & ~core_reset;
            if (aw_addr_in[11:2] == CTRL_WORD && w_strb_in[0] && !start_refused) begin
              continuous_write <= w_data_in[1];
              start_pulse <= w_data_in[0];
            end
            if (aw_addr_in[11:2] == SCALE_WORD && w_strb_in[0]) begin
              scale_write[7:0] <= w_data_in[7:0];
            end
            if (aw_addr_in[11:2] == SCALE_WORD && w_strb_in[1]) begin
              scale_write[15:8] <= w_data_in[15:8];
            end
            if (aw_addr_in[11:2] == MU_WORD && w_strb_in[0]) begin
              mu_write <= w_data_in[MU_W-1:0];
            end
          end
        end
        WRITE_RESPONSE: begin
          if (!b_valid) begin
            write_state <= WRITE_IDLE;
          end
        end
        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  // Response register, cleared by bready at the pin
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      b_valid <= 1'b0;
    end else if (write_handshake) begin
      b_valid <= 1'b1;
    end else if (s_axi_bready) begin
      b_valid <= 1'b0;
    end
  end

  assign s_axi_awready = aw_ready & axi_rst_n;
  assign s_axi_wready = w_ready & axi_rst_n;
  assign s_axi_bvalid = b_valid & axi_rst_n;

  // Read channel
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ACCEPT,
    READ_WAIT,
    READ_RESPONSE
  } read_state_t;

  read_state_t read_state;
  logic        ar_ready;
  logic        read_handshake;
  logic        r_valid;
  logic        request_toggle;
  logic        response_seen;
  logic [8:0]  readback_index;
  logic        readback_access;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic [31:0] register_data;

  assign readback_access = ar_addr_in[11] & ar_addr_in[10:2] < 9'(READBACK_WORDS);

  // As for writes, a read acts only if arvalid is still 1 at the edge that ends READ_ACCEPT
  assign read_handshake = ar_ready & s_axi_arvalid;

  always_comb begin
    case (ar_addr_in[11:2])
      CTRL_WORD: register_data = {30'b0, continuous_write, 1'b0};
      STATUS_WORD: register_data = {status_completed, status_dropped, status_ignored, 3'b0, status_stalled,
                                     status_resend, core_reset, status_set_valid, status_busy};
      SCALE_WORD: register_data = {16'b0, scale_write};
      MU_WORD: register_data = {29'b0, mu_write};
      default: register_data = '0;
    endcase
  end

  // Answer registers at once, read-back when the core responds or is reset
  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    if (read_handshake) begin
      if (!readback_access) begin
        respond = 1'b1;
        respond_data = register_data;
      end else if (core_reset) begin
        respond = 1'b1;
        respond_error = 1'b1;
      end
    end else if (read_state == READ_WAIT) begin
      if (core_reset) begin
        respond = 1'b1;
        respond_error = 1'b1;
      end else if (response_toggle != response_seen) begin
        respond = 1'b1;
        respond_data = response_data;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      read_state <= READ_IDLE;
      ar_ready <= 1'b0;
      request_toggle <= 1'b0;
      response_seen <= 1'b0;
      readback_index <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (ar_valid_in) begin
            ar_ready <= 1'b1;
            read_state <= READ_ACCEPT;
          end
        end
        READ_ACCEPT: begin
          ar_ready <= 1'b0;
          if (!read_handshake) begin
            read_state <= READ_IDLE;
          end else if (respond) begin
            read_state <= READ_RESPONSE;
          end else begin
            request_toggle <= ~request_toggle;
            readback_index <= ar_addr_in[10:2];
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (respond) begin
            response_seen <= response_toggle;
            read_state <= READ_RESPONSE;
          end
        end
        READ_RESPONSE: begin
          if (!r_valid) begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase

      // Follow the core's reset so that no stale request or response survives it
      if (core_reset) begin
        request_toggle <= 1'b0;
        response_seen <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      r_valid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else if (respond) begin
      r_valid <= 1'b1;
      s_axi_rresp <= respond_error ? SLVERR : OKAY;
      s_axi_rdata <= respond_data;
    end else if (s_axi_rready) begin
      r_valid <= 1'b0;
    end
  end

  assign s_axi_arready = ar_ready & axi_rst_n;
  assign s_axi_rvalid = r_valid & axi_rst_n;

  // Register the register file's outputs into clk
  // Every signal from the aclk domain is taken by one clk register before any logic, for the same reason as
  // the aclk registers above. The synchronized AXI reset crosses with the request toggle, so the two stay aligned.
  logic                   start_request;
  logic                   resend_request;
  logic                   request_toggle_core;
  logic [8:0]             readback_index_core;
  logic                   axi_reset_core;

  always_ff @(posedge clk) begin
    start_request <= start_pulse;
    resend_request <= resend_pulse;
    continuous <= continuous_write;
    scale <= scale_write;
    mu <= mu_write;
    request_toggle_core <= request_toggle;
    readback_index_core <= readback_index;
    axi_reset_core <= ~axi_rst_n;
  end

  // Start handoff, reset to taken so that a pulse straddling the core reset is lost
  logic start_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_seen <= 1'b1;
    end else begin
      start_seen <= start_request;
    end
  end

  assign start_taken = start_request & ~start_seen;

  // Resend handoff, the same detector as the start
  logic resend_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      resend_seen <= 1'b1;
    end else begin
      resend_seen <= resend_request;
    end
  end

  assign resend_taken = resend_request & ~resend_seen;

  // Read-back handoff, cleared by either reset
  logic request_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n || axi_reset_core) begin
      request_seen <= 1'b0;
      core_response_toggle <= 1'b0;
    end else if (readback_valid) begin
      request_seen <= ~request_seen;
      core_response_toggle <= ~core_response_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_valid) begin
      core_response_data <= readback_data;
    end
  end

  assign readback_pending = request_toggle_core ^ request_seen;
  assign readback_word = readback_index_core[8:1];
  assign readback_high = readback_index_core[0];

endmodule
