module fhg_axil_slave (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        axil_rst_n_pin,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // core reset state, stretched to two core cycles so that an axil edge always samples it
  logic core_reset_delayed;
  logic core_running;
  logic core_ready;

  always_ff @(posedge core_clk) begin
    core_reset_delayed <= core_rst_n;
    core_running <= core_rst_n && core_reset_delayed;
  end

  // its two stages also keep the core out of reset a full axil cycle before anything is forwarded
  fhg_sync2 u_core_ready_sync (
    .clk(axil_clk),
    .data_in(core_running),
    .data_out(core_ready)
  );

  // handshake outputs
  logic awready_registered;
  logic wready_registered;
  logic bvalid_registered;
  logic arready_registered;
  logic rvalid_registered;

  // axil side, one access at a time
  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   request;
  logic   ack_seen;
  logic [31:0] ack_data;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      state <= IDLE;
      awready_registered <= 1'b0;
      wready_registered <= 1'b0;
      arready_registered <= 1'b0;
      bvalid_registered <= 1'b0;
      rvalid_registered <= 1'b0;
      request <= 1'b0;
    end else begin
      request <= 1'b0;
      case (state)
        IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            awready_registered <= 1'b1;
            wready_registered <= 1'b1;
            state <= ACCEPT;
          end else if (s_axil_arvalid) begin
            arready_registered <= 1'b1;
            state <= ACCEPT;
          end
        end
        ACCEPT: begin
          awready_registered <= 1'b0;
          wready_registered <= 1'b0;
          arready_registered <= 1'b0;
          if (core_ready) begin
            request <= 1'b1;
            state <= WAIT;
          end else begin
            bvalid_registered <= reg_write;
            rvalid_registered <= !reg_write;
            state <= RESPOND;
          end
        end
        WAIT: begin
          if (!core_ready || ack_seen) begin
            bvalid_registered <= reg_write;
            rvalid_registered <= !reg_write;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if ((bvalid_registered && s_axil_bready) || (rvalid_registered && s_axil_rready)) begin
            bvalid_registered <= 1'b0;
            rvalid_registered <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The registers clear only two edges after the pin falls, and a reset may
  // last two cycles. Gate them with the pin and the synchronized reset, so
  // that every edge from the fall to the release sees 0.
  logic outputs_enabled;

  assign outputs_enabled = axil_rst_n_pin && axil_rst_n;
  assign s_axil_awready = awready_registered && outputs_enabled;
  assign s_axil_wready = wready_registered && outputs_enabled;
  assign s_axil_bvalid = bvalid_registered && outputs_enabled;
  assign s_axil_arready = arready_registered && outputs_enabled;
  assign s_axil_rvalid = rvalid_registered && outputs_enabled;

  // the master holds its channels until the ready pulse, so they are captured a cycle early
  always_ff @(posedge axil_clk) begin
    if (state == IDLE) begin
      if (s_axil_awvalid && s_axil_wvalid) begin
        reg_write <= 1'b1;
        reg_addr <= s_axil_awaddr[11:2];
        reg_wdata <= s_axil_wdata;
        reg_wstrb <= s_axil_wstrb;
      end else begin
        reg_write <= 1'b0;
        reg_addr <= s_axil_araddr[11:2];
      end
    end
  end

  // response, SLVERR with zero data while the core is or was in reset
  logic response_ok;

  assign response_ok = (state == WAIT) && core_ready && ack_seen;

  always_ff @(posedge axil_clk) begin
    if (((state == ACCEPT) && !core_ready) || ((state == WAIT) && (!core_ready || ack_seen))) begin
      s_axil_bresp <= response_ok ? OKAY : SLVERR;
      s_axil_rresp <= response_ok ? OKAY : SLVERR;
      s_axil_rdata <= response_ok ? ack_data : '0;
    end
  end

  // core end, cleared by either reset
  logic core_end_rst_n;
  logic request_delayed;
  logic core_settled;
  logic core_settling;

  assign core_end_rst_n = core_rst_n && axil_rst_n;

  // the edge detector runs through reset, so a request that straddles a reset release is dropped, not issued late
  always_ff @(posedge core_clk) begin
    request_delayed <= request;
  end

  always_ff @(posedge core_clk) begin
    if (!core_end_rst_n) begin
      core_settling <= 1'b0;
      core_settled <= 1'b0;
      reg_req <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      core_settling <= 1'b1;
      core_settled <= core_settling;
      reg_req <= request && !request_delayed && core_settled;
      if (request && !request_delayed) begin
        ack_seen <= 1'b0;
      end else if (reg_ack) begin
        ack_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_ack) begin
      ack_data <= reg_rdata;
    end
  end

endmodule
