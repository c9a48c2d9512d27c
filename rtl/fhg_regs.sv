module fhg_regs
  import fhg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          req,
  input  logic                          req_write,
  input  logic [9:0]                    req_addr,
  input  logic [31:0]                   req_wdata,
  input  logic [3:0]                    req_wstrb,
  output logic                          ack,
  output logic [31:0]                   ack_rdata,

  output logic                          ul_enable,
  output logic                          dl_enable,
  output logic [NUM_LINKS-1:0]          link_enable,
  output logic [1:0]                    comb_shift,
  output logic [4:0]                    late_limit,
  output logic [47:0]                   ul_dst_mac,
  output logic [47:0]                   ul_src_mac,
  output logic [15:0]                   ul_pc_id,
  output logic [15:0]                   dl_pc_id,
  output logic [4:0]                    prefill,
  output logic [7:0]                    underflow_limit,
  output logic                          bist_mode,
  output logic                          bist_start,
  output logic [NUM_LINKS-1:0]          tx_enable,
  output logic [NUM_LINKS-1:0]          delay_clear,

  input  logic [NUM_LINKS:0]            bist_done,
  input  logic [4*NUM_LINKS+3:0]        bist_fail,

  input  logic [NUM_LINKS-1:0]          align_joined,
  input  logic [NUM_LINKS-1:0]          align_sync,
  input  logic [7:0]                    align_next_frame,
  input  logic                          align_active,
  input  logic                          clipped,
  input  logic                          dl_playing,
  input  logic                          dl_acquired,
  input  logic [7:0]                    dl_position,
  input  logic [NUM_LINKS-1:0][7:0]     rx_hfn,
  input  logic [NUM_LINKS-1:0][11:0]    rx_bfn,
  input  logic [NUM_LINKS-1:0][15:0]    delay_last,
  input  logic [NUM_LINKS-1:0][15:0]    delay_min,
  input  logic [NUM_LINKS-1:0][15:0]    delay_max,

  input  logic [NUM_LINKS-1:0]          late_event,
  input  logic [NUM_LINKS-1:0]          early_event,
  input  logic                          ul_frame_event,
  input  logic                          ul_drop_event,
  input  logic                          dl_rx_ok_event,
  input  logic                          dl_format_event,
  input  logic                          dl_late_event,
  input  logic                          dl_early_event,
  input  logic                          dl_duplicate_event,
  input  logic                          dl_underflow_event,
  input  logic [NUM_LINKS-1:0]          rx_err_event,
  input  logic [NUM_LINKS-1:0]          sync_loss_event
);

  // the slave holds address and data on axil_clk from a cycle before the request, so a free-running
  // core copy is valid when req arrives and keeps the decode off the path between the two clocks
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;

  always_ff @(posedge clk) begin
    access_write <= req_write;
    access_addr <= req_addr;
    access_wdata <= req_wdata;
    access_wstrb <= req_wstrb;
  end


  // word addresses
  localparam logic [9:0] ID_ADDR              = 10'h000;
  localparam logic [9:0] CTRL_ADDR            = 10'h001;
  localparam logic [9:0] BIST_CTRL_ADDR       = 10'h002;
  localparam logic [9:0] BIST_DONE_ADDR       = 10'h003;
  localparam logic [9:0] BIST_FAIL_ADDR       = 10'h004;
  localparam logic [9:0] ALIGN_CFG_ADDR       = 10'h005;
  localparam logic [9:0] ALIGN_STATUS_ADDR    = 10'h006;
  localparam logic [9:0] LATE_COUNT_ADDR      = 10'h008;
  localparam logic [9:0] EARLY_COUNT_ADDR     = 10'h00C;
  localparam logic [9:0] UL_DST_MAC_LO_ADDR   = 10'h010;
  localparam logic [9:0] UL_DST_MAC_HI_ADDR   = 10'h011;
  localparam logic [9:0] UL_SRC_MAC_LO_ADDR   = 10'h012;
  localparam logic [9:0] UL_SRC_MAC_HI_ADDR   = 10'h013;
  localparam logic [9:0] UL_PC_ID_ADDR        = 10'h014;
  localparam logic [9:0] UL_FRAME_COUNT_ADDR  = 10'h015;
  localparam logic [9:0] UL_DROP_COUNT_ADDR   = 10'h016;
  localparam logic [9:0] DL_PC_ID_ADDR        = 10'h020;
  localparam logic [9:0] DL_CFG_ADDR          = 10'h021;
  localparam logic [9:0] DL_STATUS_ADDR       = 10'h022;
  localparam logic [9:0] DL_RX_OK_ADDR        = 10'h023;
  localparam logic [9:0] DL_FORMAT_ERR_ADDR   = 10'h024;
  localparam logic [9:0] DL_LATE_ADDR         = 10'h025;
  localparam logic [9:0] DL_EARLY_ADDR        = 10'h026;
  localparam logic [9:0] DL_DUPLICATE_ADDR    = 10'h027;
  localparam logic [9:0] DL_UNDERFLOW_ADDR    = 10'h028;

  // per-link block at 0x100 + 0x40N, word offsets
  localparam logic [3:0] LINK_STATUS_OFFSET     = 4'h0;
  localparam logic [3:0] LINK_CTRL_OFFSET       = 4'h1;
  localparam logic [3:0] DELAY_LAST_OFFSET      = 4'h2;
  localparam logic [3:0] DELAY_MIN_OFFSET       = 4'h3;
  localparam logic [3:0] DELAY_MAX_OFFSET       = 4'h4;
  localparam logic [3:0] RX_ERR_COUNT_OFFSET    = 4'h5;
  localparam logic [3:0] SYNC_LOSS_COUNT_OFFSET = 4'h6;

  localparam logic [31:0] ID_VALUE = 32'h46484701;

  logic       write;
  logic       link_block;
  logic [1:0] link_number;
  logic [3:0] link_offset;

  assign write = req && access_write;
  assign link_block = (access_addr[9:6] == 4'b0001);
  assign link_number = access_addr[5:4];
  assign link_offset = access_addr[3:0];

  // byte strobes apply to every read-write field
  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data,
                                        input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
    return result;
  endfunction

  function automatic logic [15:0] merge_low(input logic [15:0] current, input logic [31:0] data,
                                            input logic [3:0] strobe);
    logic [15:0] result;
    for (int b = 0; b < 2; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
    return result;
  endfunction

  // eCPRI header registers, each behind its own clock gate
  logic [31:0] dst_mac_low;
  logic [15:0] dst_mac_high;
  logic [31:0] src_mac_low;
  logic [15:0] src_mac_high;

  localparam int HEADER_REGISTERS = 6;

  logic [HEADER_REGISTERS-1:0][9:0] header_addr;
  logic [HEADER_REGISTERS-1:0]      header_load;
  logic [HEADER_REGISTERS-1:0]      header_clk;

  assign header_addr = {DL_PC_ID_ADDR, UL_PC_ID_ADDR, UL_SRC_MAC_HI_ADDR, UL_SRC_MAC_LO_ADDR,
                        UL_DST_MAC_HI_ADDR, UL_DST_MAC_LO_ADDR};

  // the gates open in reset too, so the synchronous reset reaches the flops
  for (genvar r = 0; r < HEADER_REGISTERS; r++) begin : g_header_gate
    assign header_load[r] = write && (access_addr == header_addr[r]);

    fhg_clk_gate u_gate (
      .clk(clk),
      .enable(header_load[r] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(header_clk[r])
    );
  end

  always_ff @(posedge header_clk[0]) begin
    dst_mac_low <= rst_n ? merge(dst_mac_low, access_wdata, access_wstrb) : '0;
  end

  always_ff @(posedge header_clk[1]) begin
    dst_mac_high <= rst_n ? merge_low(dst_mac_high, access_wdata, access_wstrb) : '0;
  end

  always_ff @(posedge header_clk[2]) begin
    src_mac_low <= rst_n ? merge(src_mac_low, access_wdata, access_wstrb) : '0;
  end

  always_ff @(posedge header_clk[3]) begin
    src_mac_high <= rst_n ? merge_low(src_mac_high, access_wdata, access_wstrb) : '0;
  end

  always_ff @(posedge header_clk[4]) begin
    ul_pc_id <= rst_n ? merge_low(ul_pc_id, access_wdata, access_wstrb) : '0;
  end

  always_ff @(posedge header_clk[5]) begin
    dl_pc_id <= rst_n ? merge_low(dl_pc_id, access_wdata, access_wstrb) : '0;
  end

  assign ul_dst_mac = {dst_mac_high, dst_mac_low};
  assign ul_src_mac = {src_mac_high, src_mac_low};

  // control registers share one clock gate
  logic        control_load;
  logic        control_clk;
  logic [31:0] ctrl_value;
  logic [31:0] align_cfg_value;
  logic [31:0] dl_cfg_value;
  logic [31:0] link_ctrl_value;

  assign control_load = write && ((access_addr == CTRL_ADDR) || (access_addr == BIST_CTRL_ADDR)
                     || (access_addr == ALIGN_CFG_ADDR) || (access_addr == DL_CFG_ADDR)
                     || (link_block && (link_offset == LINK_CTRL_OFFSET)));

  fhg_clk_gate u_control_gate (
    .clk(clk),
    .enable(control_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  assign ctrl_value = {22'h0, comb_shift, link_enable, 2'b00, dl_enable, ul_enable};
  assign align_cfg_value = {27'h0, late_limit};
  assign dl_cfg_value = {16'h0, underflow_limit, 3'b000, prefill};
  assign link_ctrl_value = {31'h0, tx_enable[link_number]};

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      ul_enable <= 1'b0;
      dl_enable <= 1'b0;
      link_enable <= '0;
      comb_shift <= '0;
      bist_mode <= 1'b0;
      late_limit <= 5'd29;
      prefill <= 5'd4;
      underflow_limit <= 8'd8;
      tx_enable <= '1;
    end else begin
      if ((access_addr == CTRL_ADDR) && access_wstrb[0]) begin
        ul_enable <= access_wdata[0];
        dl_enable <= access_wdata[1];
        link_enable <= access_wdata[7:4];
      end
      if ((access_addr == CTRL_ADDR) && access_wstrb[1]) begin
        comb_shift <= access_wdata[9:8];
      end
      if ((access_addr == BIST_CTRL_ADDR) && access_wstrb[0]) begin
        bist_mode <= access_wdata[0];
      end
      if ((access_addr == ALIGN_CFG_ADDR) && access_wstrb[0]) begin
        late_limit <= access_wdata[4:0];
      end
      if ((access_addr == DL_CFG_ADDR) && access_wstrb[0]) begin
        prefill <= access_wdata[4:0];
      end
      if ((access_addr == DL_CFG_ADDR) && access_wstrb[1]) begin
        underflow_limit <= access_wdata[15:8];
      end
      if (link_block && (link_offset == LINK_CTRL_OFFSET) && access_wstrb[0]) begin
        tx_enable[link_number] <= access_wdata[0];
      end
    end
  end

  // write-one pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      delay_clear <= '0;
    end else begin
      bist_start <= write && (access_addr == BIST_CTRL_ADDR) && access_wstrb[0] && access_wdata[1];
      for (int n = 0; n < NUM_LINKS; n++) begin
        delay_clear[n] <= write && link_block && (link_number == 2'(n)) && (link_offset == LINK_CTRL_OFFSET)
                       && access_wstrb[0] && access_wdata[1];
      end
    end
  end

  // partition pulses are registered once after the long wire
  logic [NUM_LINKS-1:0] rx_err_pulse;
  logic [NUM_LINKS-1:0] sync_loss_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_err_pulse <= '0;
      sync_loss_pulse <= '0;
    end else begin
      rx_err_pulse <= rx_err_event;
      sync_loss_pulse <= sync_loss_event;
    end
  end

  // event counters, cleared by any write to their address
  localparam int COUNTERS = 4 * NUM_LINKS + 8;

  logic [COUNTERS-1:0][9:0]  counter_addr;
  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0][15:0] counter_value;

  always_comb begin
    for (int n = 0; n < NUM_LINKS; n++) begin
      counter_addr[n] = LATE_COUNT_ADDR + 10'(n);
      counter_event[n] = late_event[n];
      counter_addr[NUM_LINKS + n] = EARLY_COUNT_ADDR + 10'(n);
      counter_event[NUM_LINKS + n] = early_event[n];
      counter_addr[2 * NUM_LINKS + n] = {4'b0001, 2'(n), RX_ERR_COUNT_OFFSET};
      counter_event[2 * NUM_LINKS + n] = rx_err_pulse[n];
      counter_addr[3 * NUM_LINKS + n] = {4'b0001, 2'(n), SYNC_LOSS_COUNT_OFFSET};
      counter_event[3 * NUM_LINKS + n] = sync_loss_pulse[n];
    end
    counter_addr[4 * NUM_LINKS + 0] = UL_FRAME_COUNT_ADDR;
    counter_event[4 * NUM_LINKS + 0] = ul_frame_event;
    counter_addr[4 * NUM_LINKS + 1] = UL_DROP_COUNT_ADDR;
    counter_event[4 * NUM_LINKS + 1] = ul_drop_event;
    counter_addr[4 * NUM_LINKS + 2] = DL_RX_OK_ADDR;
    counter_event[4 * NUM_LINKS + 2] = dl_rx_ok_event;
    counter_addr[4 * NUM_LINKS + 3] = DL_FORMAT_ERR_ADDR;
    counter_event[4 * NUM_LINKS + 3] = dl_format_event;
    counter_addr[4 * NUM_LINKS + 4] = DL_LATE_ADDR;
    counter_event[4 * NUM_LINKS + 4] = dl_late_event;
    counter_addr[4 * NUM_LINKS + 5] = DL_EARLY_ADDR;
    counter_event[4 * NUM_LINKS + 5] = dl_early_event;
    counter_addr[4 * NUM_LINKS + 6] = DL_DUPLICATE_ADDR;
    counter_event[4 * NUM_LINKS + 6] = dl_duplicate_event;
    counter_addr[4 * NUM_LINKS + 7] = DL_UNDERFLOW_ADDR;
    counter_event[4 * NUM_LINKS + 7] = dl_underflow_event;
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    fhg_event_counter u_counter (
      .clk(clk),
      .rst_n(rst_n),
      .clear(write && (access_addr == counter_addr[k])),
      .increment(counter_event[k]),
      .count(counter_value[k])
    );
  end

  // saturation status, cleared by any write to ALIGN_STATUS
  logic saturated;
  logic status_clear;

  assign status_clear = write && (access_addr == ALIGN_STATUS_ADDR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (status_clear) begin
      saturated <= 1'b0;
    end else begin
      saturated <= saturated | clipped;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (access_addr == counter_addr[k]) begin
        read_value = {16'h0, counter_value[k]};
      end
    end
    if (link_block) begin
      case (link_offset)
        LINK_STATUS_OFFSET: read_value = {4'h0, rx_bfn[link_number], rx_hfn[link_number], 7'h0,
                                          align_sync[link_number]};
        LINK_CTRL_OFFSET:   read_value = link_ctrl_value;
        DELAY_LAST_OFFSET:  read_value = {16'h0, delay_last[link_number]};
        DELAY_MIN_OFFSET:   read_value = {16'h0, delay_min[link_number]};
        DELAY_MAX_OFFSET:   read_value = {16'h0, delay_max[link_number]};
        default: ;
      endcase
    end
    case (access_addr)
      ID_ADDR:            read_value = ID_VALUE;
      CTRL_ADDR:          read_value = ctrl_value;
      BIST_CTRL_ADDR:     read_value = {31'h0, bist_mode};
      BIST_DONE_ADDR:     read_value = 32'(bist_done);
      BIST_FAIL_ADDR:     read_value = 32'(bist_fail);
      ALIGN_CFG_ADDR:     read_value = align_cfg_value;
      ALIGN_STATUS_ADDR:  read_value = {15'h0, align_active, align_next_frame, align_sync, align_joined};
      UL_DST_MAC_LO_ADDR: read_value = dst_mac_low;
      UL_DST_MAC_HI_ADDR: read_value = {16'h0, dst_mac_high};
      UL_SRC_MAC_LO_ADDR: read_value = src_mac_low;
      UL_SRC_MAC_HI_ADDR: read_value = {16'h0, src_mac_high};
      UL_PC_ID_ADDR:      read_value = {16'h0, ul_pc_id};
      DL_PC_ID_ADDR:      read_value = {16'h0, dl_pc_id};
      DL_CFG_ADDR:        read_value = dl_cfg_value;
      DL_STATUS_ADDR:     read_value = {16'h0, dl_position, 6'h0, dl_acquired, dl_playing};
      default: ;
    endcase
  end

  // acknowledge one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req;
    end
  end

  // Bit 17 is ORed in at the D pin of its read data flop, where the release 2.1
  // metal ECO joins it. read_value[17] is 0 at ALIGN_STATUS, so this equals a load.
  always_ff @(posedge clk) begin
    if (req) begin
      ack_rdata <= read_value;
    end
    ack_rdata[17] <= (req ? read_value[17] : ack_rdata[17])
                  | (req && (access_addr == ALIGN_STATUS_ADDR) && saturated);
  end

endmodule
