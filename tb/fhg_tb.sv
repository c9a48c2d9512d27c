module fhg_tb;

  localparam int NL = 4;
  localparam int LINE = 4096;
  localparam int CONTENTS = 64;
  localparam int HFN_STEP = 13;
  localparam int BEATS = 19;
  localparam int QSIZE = 512;
  localparam int F_EST = 12;
  // the first of the two hyperframes in ul_expect, which the vector generator takes from the model
  localparam int EXPECT_HF = 1;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_BIST_CTRL = 12'h008;
  localparam logic [11:0] A_BIST_DONE = 12'h00C;
  localparam logic [11:0] A_BIST_FAIL = 12'h010;
  localparam logic [11:0] A_ALIGN_CFG = 12'h014;
  localparam logic [11:0] A_ALIGN_STATUS = 12'h018;
  localparam logic [11:0] A_LATE = 12'h020;
  localparam logic [11:0] A_EARLY = 12'h030;
  localparam logic [11:0] A_DST_LO = 12'h040;
  localparam logic [11:0] A_DST_HI = 12'h044;
  localparam logic [11:0] A_SRC_LO = 12'h048;
  localparam logic [11:0] A_SRC_HI = 12'h04C;
  localparam logic [11:0] A_UL_PC_ID = 12'h050;
  localparam logic [11:0] A_UL_FRAMES = 12'h054;
  localparam logic [11:0] A_UL_DROPS = 12'h058;
  localparam logic [11:0] A_DL_PC_ID = 12'h080;
  localparam logic [11:0] A_DL_CFG = 12'h084;
  localparam logic [11:0] A_DL_STATUS = 12'h088;
  localparam logic [11:0] A_DL_RX_OK = 12'h08C;
  localparam logic [11:0] A_DL_FORMAT = 12'h090;
  localparam logic [11:0] A_DL_LATE = 12'h094;
  localparam logic [11:0] A_DL_EARLY = 12'h098;
  localparam logic [11:0] A_DL_DUP = 12'h09C;
  localparam logic [11:0] A_DL_UNDER = 12'h0A0;
  localparam logic [11:0] A_LINK = 12'h100;

  // workload header, also used by the vector generator
  localparam logic [47:0] WL_DST = 48'h02A1B2C3D4E5;
  localparam logic [47:0] WL_SRC = 48'h02F6E7D8C9BA;
  localparam logic [15:0] WL_PC_ID = 16'h5A3C;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic axil_aclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_aresetn = 1'b0;

  logic [31:0] cpri0_rx_data, cpri1_rx_data, cpri2_rx_data, cpri3_rx_data;
  logic [3:0]  cpri0_rx_k, cpri1_rx_k, cpri2_rx_k, cpri3_rx_k;
  logic        cpri0_rx_err, cpri1_rx_err, cpri2_rx_err, cpri3_rx_err;
  logic        cpri0_rx_valid, cpri1_rx_valid, cpri2_rx_valid, cpri3_rx_valid;
  logic [31:0] cpri0_tx_data, cpri1_tx_data, cpri2_tx_data, cpri3_tx_data;
  logic [3:0]  cpri0_tx_k, cpri1_tx_k, cpri2_tx_k, cpri3_tx_k;
  logic        cpri0_tx_valid, cpri1_tx_valid, cpri2_tx_valid, cpri3_tx_valid;

  logic [63:0] m_axis_ul_tdata;
  logic [7:0]  m_axis_ul_tkeep;
  logic        m_axis_ul_tlast;
  logic        m_axis_ul_tvalid;
  logic        m_axis_ul_tready = 1'b1;

  logic [63:0] s_axis_dl_tdata = '0;
  logic [7:0]  s_axis_dl_tkeep = '0;
  logic        s_axis_dl_tlast = 1'b0;
  logic        s_axis_dl_tuser = 1'b0;
  logic        s_axis_dl_tvalid = 1'b0;
  logic        s_axis_dl_tready;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic        scan_clk_top = 1'b0;
  logic        scan_clk_link0 = 1'b0;
  logic        scan_clk_link1 = 1'b0;
  logic        scan_clk_link2 = 1'b0;
  logic        scan_clk_link3 = 1'b0;

  fhg_top dut (.*);

  // per-link views
  logic [31:0] rx_data [NL];
  logic [3:0]  rx_k [NL];
  logic        rx_err [NL];
  logic        rx_valid [NL];
  logic [31:0] tx_data [NL];
  logic [3:0]  tx_k [NL];
  logic        tx_valid [NL];

  assign cpri0_rx_data = rx_data[0];
  assign cpri1_rx_data = rx_data[1];
  assign cpri2_rx_data = rx_data[2];
  assign cpri3_rx_data = rx_data[3];
  assign cpri0_rx_k = rx_k[0];
  assign cpri1_rx_k = rx_k[1];
  assign cpri2_rx_k = rx_k[2];
  assign cpri3_rx_k = rx_k[3];
  assign cpri0_rx_err = rx_err[0];
  assign cpri1_rx_err = rx_err[1];
  assign cpri2_rx_err = rx_err[2];
  assign cpri3_rx_err = rx_err[3];
  assign cpri0_rx_valid = rx_valid[0];
  assign cpri1_rx_valid = rx_valid[1];
  assign cpri2_rx_valid = rx_valid[2];
  assign cpri3_rx_valid = rx_valid[3];
  assign tx_data[0] = cpri0_tx_data;
  assign tx_data[1] = cpri1_tx_data;
  assign tx_data[2] = cpri2_tx_data;
  assign tx_data[3] = cpri3_tx_data;
  assign tx_k[0] = cpri0_tx_k;
  assign tx_k[1] = cpri1_tx_k;
  assign tx_k[2] = cpri2_tx_k;
  assign tx_k[3] = cpri3_tx_k;
  assign tx_valid[0] = cpri0_tx_valid;
  assign tx_valid[1] = cpri1_tx_valid;
  assign tx_valid[2] = cpri2_tx_valid;
  assign tx_valid[3] = cpri3_tx_valid;

  // vectors from the reference model
  logic [31:0] ul_words [0:NL*CONTENTS*30-1];
  logic [63:0] ul_expect [0:2*256*BEATS-1];
  logic [31:0] dl_payload [0:256*32-1];
  logic [31:0] dl_tx_words [0:256*30-1];

  string test_name;
  real period_ns;
  int cycle = 0;
  int fails = 0;
  int fails_shown = 30;
  int max_cycles = 200000;
  event tick;

  task automatic fail(input string what);
    fails++;
    if (fails <= fails_shown)
      $display("BENCH FAIL %0d: %s", cycle, what);
  endtask

  // clocks: axil_aclk rises with every second core_clk rising edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.2338;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axil_aclk = ~axil_aclk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // bench view of the registers
  logic [47:0] reg_dst;
  logic [47:0] reg_src;
  logic [15:0] reg_ul_pc_id;
  logic [15:0] reg_dl_pc_id;
  int reg_shift;
  logic [3:0] reg_link_enable;
  logic reg_ul_enable;
  int reg_late_limit;
  int reg_prefill;
  int reg_underflow_limit;
  bit python_check;

  task automatic shadow_reset();
    reg_dst = '0;
    reg_src = '0;
    reg_ul_pc_id = '0;
    reg_dl_pc_id = '0;
    reg_shift = 0;
    reg_link_enable = '0;
    reg_ul_enable = 1'b0;
    reg_late_limit = 29;
    reg_prefill = 4;
    reg_underflow_limit = 8;
  endtask

  task automatic shadow_write(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      A_CTRL: begin
        reg_ul_enable = data[0];
        reg_link_enable = data[7:4];
        reg_shift = data[9:8];
      end
      A_ALIGN_CFG: reg_late_limit = data[4:0] == 0 ? 1 : data[4:0] > 29 ? 29 : int'(data[4:0]);
      A_DST_LO: reg_dst[31:0] = data;
      A_DST_HI: reg_dst[47:32] = data[15:0];
      A_SRC_LO: reg_src[31:0] = data;
      A_SRC_HI: reg_src[47:32] = data[15:0];
      A_UL_PC_ID: reg_ul_pc_id = data[15:0];
      A_DL_PC_ID: reg_dl_pc_id = data[15:0];
      A_DL_CFG: begin
        reg_prefill = data[4:0] == 0 ? 1 : int'(data[4:0]);
        reg_underflow_limit = int'(data[15:8]);
      end
      default: ;
    endcase
  endtask

  // ------------------------------------------------------------------
  // reset and mode state seen by the models
  int core_low = 0;
  bit model_reset = 1'b1;
  bit bist_mode = 1'b0;
  bit bist_quiet = 1'b0;
  int bist_zero_from = 1 << 30;
  bit checks_on = 1'b0;

  // ------------------------------------------------------------------
  // radios: loop the transmitter back with a delay, iq from the vectors
  int delay [NL];
  bit stop [NL];
  bit err_comma [NL];
  bit err_word1 [NL];
  bit err_iq [NL];
  bit err_idle [NL];
  bit drop_comma [NL];
  bit idle_comma [NL];
  int false_at [NL];
  int tx_pos [NL];
  int tx_x [NL];
  int tx_g [NL];
  int line_time [NL][LINE];
  bit line_valid [NL][LINE];
  logic [31:0] line_data [NL][LINE];
  logic [3:0] line_k [NL][LINE];
  int line_pos [NL][LINE];
  int line_x [NL][LINE];
  bit line_comma [NL][LINE];
  int line_g [NL][LINE];
  int last_sent [NL];
  int comma_sent [NL];
  int delay_seen [NL];
  int delay_measured [NL];
  int delay_least [NL];
  int delay_most [NL];

  // deframer and unpacker model per link
  bit df_sync [NL];
  bit df_ul_sync [NL];
  bit df_ul_sync_before [NL];
  int df_word [NL];
  int df_frame [NL];
  bit df_confirm [NL];
  bit df_old [NL];
  int df_count [NL];
  int df_bad [NL];
  int df_last [NL];
  int df_ptr [NL];
  bit df_published [NL];
  bit df_pending [NL];
  int df_pending_frame [NL];
  int df_complete_cycle [NL];
  int df_publish_cycle [NL];
  int df_losses [NL];
  int df_rx_errors [NL];
  int df_hfn [NL];
  logic [31:0] df_iq [NL][30];
  int df_tag [NL];
  logic [29:0] sb_sample [NL][32][32];
  bit sb_valid [NL][32];
  int sb_g [NL][32];

  function automatic int content_index(input int x, input int g);
    return (x + HFN_STEP * g) % CONTENTS;
  endfunction

  // IQ content of the radios: the vectors, the vectors halved so that no sum
  // clips, or halved with one full-scale sample on every link in every fourth
  // frame, which alone clips. The probe sample steps by one every four frames
  // and the clipped part (I or Q, either sign) every eight.
  localparam int IQ_VECTORS = 0;
  localparam int IQ_HALVED = 1;
  localparam int IQ_PROBE = 2;
  localparam int PROBE_SAMPLE = 12;

  int iq_mode = IQ_VECTORS;

  function automatic int probe_sample(input int x);
    return PROBE_SAMPLE + (x / 4) % 2;
  endfunction

  function automatic logic [31:0] iq_word(input int n, input int x, input int g, input int w);
    logic [959:0] bits;
    logic [29:0] sample;
    int base;
    int at;
    base = (n * CONTENTS + content_index(x, g)) * 30;
    if (iq_mode == IQ_VECTORS)
      return ul_words[base + w];
    for (int v = 0; v < 30; v++)
      bits[959 - 32 * v -: 32] = ul_words[base + v];
    for (int s = 0; s < 32; s++) begin
      sample = bits[959 - 30 * s -: 30];
      bits[959 - 30 * s -: 30] = {sample[29], sample[29:16], sample[14], sample[14:1]};
    end
    if (iq_mode == IQ_PROBE && x % 4 == 0) begin
      at = 959 - 30 * probe_sample(x);
      case ((x / 8) % 4)
        0: bits[at -: 15] = 15'h3FFF;
        1: bits[at - 15 -: 15] = 15'h3FFF;
        2: bits[at -: 15] = 15'h4000;
        default: bits[at - 15 -: 15] = 15'h4000;
      endcase
    end
    return bits[959 - 32 * w -: 32];
  endfunction

  task automatic radio_reset_model(input int n);
    df_sync[n] = 1'b0;
    df_ul_sync[n] = 1'b0;
    df_word[n] = 0;
    df_frame[n] = 0;
    df_confirm[n] = 1'b0;
    df_old[n] = 1'b0;
    df_ptr[n] = 0;
    df_published[n] = 1'b0;
    df_pending[n] = 1'b0;
    delay_measured[n] = 0;
    for (int s = 0; s < 32; s++)
      sb_valid[n][s] = 1'b0;
  endtask

  task automatic radio_capture(input int n);
    int idx;
    logic [31:0] word;
    logic [3:0] k;
    idx = cycle % LINE;
    line_time[n][idx] = cycle;
    line_valid[n][idx] = tx_valid[n];
    line_pos[n][idx] = -1;
    line_comma[n][idx] = 1'b0;
    line_g[n][idx] = tx_g[n];
    word = tx_data[n];
    k = tx_k[n];
    if (tx_valid[n] === 1'b1) begin
      if (tx_k[n][0] === 1'b1 && tx_data[n][7:0] === 8'hBC) begin
        tx_pos[n] = 0;
        tx_x[n] = 0;
        tx_g[n]++;
        line_g[n][idx] = tx_g[n];
      end
      if (tx_pos[n] >= 2) begin
        word = iq_word(n, tx_x[n], tx_g[n], tx_pos[n] - 2);
        k = 4'h0;
      end
      line_pos[n][idx] = tx_pos[n];
      line_x[n][idx] = tx_x[n];
      line_comma[n][idx] = tx_pos[n] == 0 && tx_x[n] == 0;
      if (tx_pos[n] >= 0) begin
        tx_pos[n]++;
        if (tx_pos[n] == 32) begin
          tx_pos[n] = 0;
          tx_x[n] = (tx_x[n] + 1) % 256;
        end
      end
    end
    line_data[n][idx] = word;
    line_k[n][idx] = k;
  endtask

  task automatic deframer_lose(input int n);
    df_sync[n] = 1'b0;
    df_ul_sync[n] = 1'b0;
    df_pending[n] = 1'b0;
    df_losses[n]++;
  endtask

  task automatic deframer_advance(input int n);
    df_word[n]++;
    if (df_word[n] == 32) begin
      df_word[n] = 0;
      df_frame[n] = (df_frame[n] + 1) % 256;
    end
  endtask

  task automatic deframer_word(input int n, input logic [31:0] data, input logic [3:0] k, input bit err);
    bit comma;
    bit at_old;
    bit confirm_point;
    logic [959:0] bits;
    int slot;
    if (df_sync[n] && cycle - df_last[n] > 72)
      deframer_lose(n);
    if (err)
      df_rx_errors[n]++;
    comma = data[7:0] == 8'hBC && k[0] && !err;
    at_old = df_word[n] == 0 && df_frame[n] == 0;

    // search, confirm, and the old count beside the confirm after a misplaced K28.5
    if (!df_sync[n]) begin
      confirm_point = df_confirm[n] && df_count[n] == 0;
      if (comma && (confirm_point || (df_old[n] && at_old))) begin
        df_sync[n] = 1'b1;
        df_confirm[n] = 1'b0;
        df_old[n] = 1'b0;
        df_bad[n] = 0;
        df_word[n] = 1;
        df_frame[n] = 0;
        df_last[n] = cycle;
        return;
      end
      if (confirm_point)
        df_confirm[n] = 1'b0;
      else if (comma) begin
        df_confirm[n] = 1'b1;
        df_count[n] = 0;
      end
      df_count[n] = (df_count[n] + 1) % 8192;
      if (df_old[n]) begin
        df_old[n] = !at_old;
        deframer_advance(n);
      end
      return;
    end

    // in sync: two bad expected K28.5 are ridden through
    if (at_old && comma) begin
      df_bad[n] = 0;
      if (delay_measured[n] == 0 || delay[n] < delay_least[n])
        delay_least[n] = delay[n];
      if (delay_measured[n] == 0 || delay[n] > delay_most[n])
        delay_most[n] = delay[n];
      delay_seen[n] = delay[n];
      delay_measured[n]++;
    end
    else if (at_old) begin
      df_bad[n]++;
      if (df_bad[n] == 3) begin
        deframer_lose(n);
        return;
      end
    end
    else if (comma) begin
      deframer_lose(n);
      df_confirm[n] = 1'b1;
      df_count[n] = 1;
      df_old[n] = 1'b1;
      deframer_advance(n);
      return;
    end
    if (df_word[n] == 0 && df_frame[n] == 1)
      df_hfn[n] = int'(data[7:0]);
    if (df_word[n] >= 2)
      df_iq[n][df_word[n] - 2] = data;
    df_word[n]++;
    if (df_word[n] == 32) begin
      for (int w = 0; w < 30; w++)
        bits[959 - 32 * w -: 32] = df_iq[n][w];
      slot = df_frame[n] % 32;
      for (int s = 0; s < 32; s++)
        sb_sample[n][slot][s] = bits[959 - 30 * s -: 30];
      sb_valid[n][slot] = 1'b1;
      sb_g[n][slot] = df_tag[n];
      df_pending[n] = 1'b1;
      df_pending_frame[n] = df_frame[n];
      df_complete_cycle[n] = cycle;
      df_last[n] = cycle;
      df_word[n] = 0;
      df_frame[n] = (df_frame[n] + 1) % 256;
    end
  endtask

  task automatic radio_emit(input int n);
    int tau;
    int idx;
    bit sent;
    logic [31:0] data;
    logic [3:0] k;
    bit err;
    tau = cycle - delay[n];
    idx = ((tau % LINE) + LINE) % LINE;
    sent = 1'b0;
    data = $urandom;
    k = ($urandom % 16 == 0) ? 4'h1 : 4'h0;
    if (k[0])
      data[7:0] = 8'hBC;
    err = 1'b0;
    if (err_idle[n]) begin
      err = 1'b1;
      err_idle[n] = 1'b0;
    end
    if (idle_comma[n]) begin
      data[7:0] = 8'hBC;
      k = 4'h1;
    end
    if (tau > last_sent[n] && tau >= 0 && line_time[n][idx] == tau) begin
      last_sent[n] = tau;
      if (!stop[n] && line_valid[n][idx]) begin
        sent = 1'b1;
        data = line_data[n][idx];
        k = line_k[n][idx];
        err = 1'b0;
        if (line_comma[n][idx]) begin
          comma_sent[n]++;
          if (err_comma[n]) begin
            err = 1'b1;
            err_comma[n] = 1'b0;
          end
        end
        if (line_pos[n][idx] == 1 && err_word1[n]) begin
          err = 1'b1;
          err_word1[n] = 1'b0;
        end
        if (line_pos[n][idx] == 17 && err_iq[n]) begin
          err = 1'b1;
          err_iq[n] = 1'b0;
        end
        // a K28.5 lost in the PCS, and one made by a bit error
        if (line_comma[n][idx] && drop_comma[n]) begin
          data[7:0] = 8'h5C;
          k = 4'h0;
          drop_comma[n] = 1'b0;
        end
        if (line_pos[n][idx] >= 0 && 32 * line_x[n][idx] + line_pos[n][idx] == false_at[n]) begin
          data[7:0] = 8'hBC;
          k = 4'h1;
          err = 1'b0;
          false_at[n] = -1;
        end
        df_tag[n] = line_g[n][idx];
      end
    end
    rx_valid[n] = sent;
    rx_data[n] = data;
    rx_k[n] = k;
    rx_err[n] = err;
    df_ul_sync_before[n] = df_ul_sync[n];
    df_published[n] = 1'b0;
    if (model_reset)
      radio_reset_model(n);
    else if (sent)
      deframer_word(n, data, k, err);
    else if (df_sync[n] && cycle - df_last[n] > 72)
      deframer_lose(n);

    // Publish three cycles after the frame's last word, as the unpacker does, since a loss of
    // sync up to then withdraws the frame.
    if (df_pending[n] && cycle - df_complete_cycle[n] == 3) begin
      df_pending[n] = 1'b0;
      df_ptr[n] = df_pending_frame[n];
      df_published[n] = 1'b1;
      df_publish_cycle[n] = cycle;
      df_ul_sync[n] = 1'b1;
    end
  endtask

  // ------------------------------------------------------------------
  // alignment controller model, two readings of a join
  // instance 0 joins on every published frame, instance 1 only when the
  // registered pointer value changes (the two differ after a reset, when the
  // first frame 0 meets a cleared pointer of 0)
  typedef struct packed {
    logic [7:0] r;
    logic [3:0] in_sum;
    logic [3:0] late;
    logic [3:0] early;
    logic [31:0] python_index;
    logic [31:0] when;
    logic clipped;
    logic [1023:0] samples;
  } decision_t;

  decision_t dq [2][QSIZE];
  int dq_head [2];
  int dq_tail [2];
  bit al_alive [2];
  bit al_joined [2][NL];
  bit al_caught [2][NL];
  int al_join [2][NL];
  int al_last [2][NL];
  bit al_active [2];
  int al_read [2];
  int al_burst [2];
  int al_late [2][NL];
  int al_early [2][NL];
  int al_drops [2];
  int al_matched [2];

  // ALIGN_STATUS.saturated: set by a decision with a clipped sample once its
  // frame is sent or dropped, cleared by a write to ALIGN_STATUS and by a core
  // reset. A decision that the design never made, as at a link disable, is
  // never taken from the queue and sets nothing.
  bit al_clipped [2];
  int al_full_scale [2];
  int al_decisions [2];
  int al_decided_r [2];
  int al_when_of [2][256];
  bit al_clipped_of [2][256];

  task automatic aligner_reset();
    for (int a = 0; a < 2; a++) begin
      dq_head[a] = 0;
      dq_tail[a] = 0;
      al_active[a] = 1'b0;
      al_burst[a] = 0;
      for (int n = 0; n < NL; n++) begin
        al_joined[a][n] = 1'b0;
        al_last[a][n] = 0;
      end
    end
  endtask

  function automatic logic [31:0] combine(input logic [29:0] s0, input logic [29:0] s1, input logic [29:0] s2,
                                          input logic [29:0] s3, input logic [3:0] in_sum, input int shift);
    int si;
    int sq;
    logic [29:0] s [NL];
    logic [15:0] oi;
    logic [15:0] oq;
    s[0] = s0;
    s[1] = s1;
    s[2] = s2;
    s[3] = s3;
    si = 0;
    sq = 0;
    for (int n = 0; n < NL; n++) begin
      if (in_sum[n]) begin
        si += int'($signed(s[n][29:15]));
        sq += int'($signed(s[n][14:0]));
      end
    end
    if (shift > 2)
      shift = 2;
    si = si >>> shift;
    sq = sq >>> shift;
    oi = si > 32767 ? 16'h7FFF : si < -32768 ? 16'h8000 : 16'(si);
    oq = sq > 32767 ? 16'h7FFF : sq < -32768 ? 16'h8000 : 16'(sq);
    return {oi, oq};
  endfunction

  function automatic bit clips(input logic [29:0] s0, input logic [29:0] s1, input logic [29:0] s2,
                               input logic [29:0] s3, input logic [3:0] in_sum, input int shift);
    int si;
    int sq;
    logic [29:0] s [NL];
    s[0] = s0;
    s[1] = s1;
    s[2] = s2;
    s[3] = s3;
    si = 0;
    sq = 0;
    for (int n = 0; n < NL; n++) begin
      if (in_sum[n]) begin
        si += int'($signed(s[n][29:15]));
        sq += int'($signed(s[n][14:0]));
      end
    end
    if (shift > 2)
      shift = 2;
    si = si >>> shift;
    sq = sq >>> shift;
    return si > 32767 || si < -32768 || sq > 32767 || sq < -32768;
  endfunction

  task automatic aligner_step(input int a);
    bit enable;
    bit changed;
    bit eligible [NL];
    bit holds [NL];
    int distance [NL];
    bit all_hold;
    bit far;
    int at_limit;
    bit any_eligible;
    bit any_joined;
    decision_t d;
    int slot;
    int g;
    bit same_g;
    bit clipped;
    bit full_scale;
    for (int n = 0; n < NL; n++) begin
      enable = reg_link_enable[n] && reg_ul_enable;
      changed = a == 0 ? df_published[n] : df_ptr[n] != al_last[a][n];
      al_last[a][n] = df_ptr[n];
      // A loss leaves the sum a cycle later than a pointer change reaches it, because the RTL's
      // joined register follows its registered sync, so keep the link for one more cycle.
      if (!(enable && (df_ul_sync[n] || df_ul_sync_before[n])))
        al_joined[a][n] = 1'b0;
      else if (changed && !al_joined[a][n]) begin
        al_joined[a][n] = 1'b1;
        al_caught[a][n] = 1'b0;
        al_join[a][n] = df_ptr[n];
        if (!al_active[a]) begin
          al_active[a] = 1'b1;
          al_read[a] = df_ptr[n];
        end
      end
    end
    any_joined = 1'b0;
    for (int n = 0; n < NL; n++)
      any_joined |= al_joined[a][n];
    if (!any_joined)
      al_active[a] = 1'b0;
    if (al_burst[a] > 0) begin
      al_burst[a]--;
      return;
    end
    if (!al_active[a])
      return;
    all_hold = 1'b1;
    at_limit = 0;
    far = 1'b0;
    any_eligible = 1'b0;
    for (int n = 0; n < NL; n++) begin
      // once R has reached J the link stays eligible while it is joined
      eligible[n] = al_joined[a][n] && (al_caught[a][n] || ((al_read[a] - al_join[a][n] + 256) % 256) < 128);
      al_caught[a][n] = eligible[n];
      distance[n] = (df_ptr[n] - al_read[a] + 256) % 256;
      holds[n] = eligible[n] && distance[n] < 128;
      any_eligible |= eligible[n];
      if (eligible[n] && !holds[n])
        all_hold = 1'b0;
      // the pace link is the second most advanced link that holds R and is not early
      if (holds[n] && distance[n] < 30 && distance[n] >= reg_late_limit)
        at_limit++;
    end
    far = at_limit >= 2;
    if (!any_eligible || !(all_hold || far))
      return;
    d = '0;
    d.r = 8'(al_read[a]);
    d.when = cycle;
    slot = al_read[a] % 32;
    same_g = 1'b1;
    g = -1;
    for (int n = 0; n < NL; n++) begin
      d.in_sum[n] = holds[n] && distance[n] < 30;
      d.late[n] = eligible[n] && !holds[n];
      d.early[n] = holds[n] && distance[n] >= 30;
      if (d.in_sum[n]) begin
        if (!sb_valid[n][slot])
          fail($sformatf("bench model: link %0d slot %0d read before it was written", n, slot));
        if (g < 0)
          g = sb_g[n][slot];
        else if (g != sb_g[n][slot])
          same_g = 1'b0;
      end
    end
    clipped = 1'b0;
    full_scale = 1'b0;
    for (int s = 0; s < 32; s++) begin
      d.samples[1023 - 32 * s -: 32] = combine(sb_sample[0][slot][s], sb_sample[1][slot][s], sb_sample[2][slot][s],
                                               sb_sample[3][slot][s], d.in_sum, reg_shift);
      clipped |= clips(sb_sample[0][slot][s], sb_sample[1][slot][s], sb_sample[2][slot][s], sb_sample[3][slot][s],
                       d.in_sum, reg_shift);
      full_scale |= clips(sb_sample[0][slot][s], sb_sample[1][slot][s], sb_sample[2][slot][s], sb_sample[3][slot][s],
                          d.in_sum, 0);
    end
    d.clipped = clipped;
    al_full_scale[a] += int'(full_scale);
    al_decisions[a]++;
    al_decided_r[a] = al_read[a];
    al_when_of[a][al_read[a]] = cycle;
    al_clipped_of[a][al_read[a]] = clipped;
    d.python_index = (d.in_sum == 4'hF && same_g && g >= EXPECT_HF && g < EXPECT_HF + 2 && python_check) ?
                     32'((g - EXPECT_HF) * 256 + al_read[a]) : '1;
    if (dq_tail[a] - dq_head[a] < QSIZE) begin
      dq[a][dq_tail[a] % QSIZE] = d;
      dq_tail[a]++;
    end
    al_read[a] = (al_read[a] + 1) % 256;
    al_burst[a] = 31;
  endtask

  // ------------------------------------------------------------------
  // uplink stream monitor
  logic [7:0] ul_bytes [160];
  int ul_beat = 0;
  int ul_frames = 0;
  int ul_last_cycle [$];
  bit ul_stalled = 1'b0;
  logic [63:0] ul_prev_data;
  logic [7:0] ul_prev_keep;
  logic ul_prev_last;
  int drop_window_until = -1;
  int tready_low_until = -1;
  bit tready_hold_low = 1'b0;
  bit tready_random = 1'b0;

  function automatic logic [7:0] expected_byte(input decision_t d, input int b);
    if (b < 6)
      return reg_dst[47 - 8 * b -: 8];
    if (b < 12)
      return reg_src[47 - 8 * (b - 6) -: 8];
    case (b)
      12: return 8'hAE;
      13: return 8'hFE;
      14: return 8'h10;
      15: return 8'h00;
      16: return 8'h00;
      17: return 8'h84;
      18: return reg_ul_pc_id[15:8];
      19: return reg_ul_pc_id[7:0];
      20: return d.r;
      21: return 8'h80;
      default: return d.samples[1023 - 8 * (b - 22) -: 8];
    endcase
  endfunction

  function automatic bit frame_matches(input decision_t d);
    for (int b = 0; b < 150; b++)
      if (ul_bytes[b] !== expected_byte(d, b))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic diagnose_frame();
    decision_t d;
    int slot;
    d = '0;
    d.r = ul_bytes[20];
    slot = int'(d.r) % 32;
    for (int m = 0; m < 16; m++) begin
      d.in_sum = 4'(m);
      for (int s = 0; s < 32; s++)
        d.samples[1023 - 32 * s -: 32] = combine(sb_sample[0][slot][s], sb_sample[1][slot][s], sb_sample[2][slot][s],
                                                 sb_sample[3][slot][s], d.in_sum, reg_shift);
      if (frame_matches(d))
        $display("bench:   the frame is the sum of links %b", d.in_sum);
    end
  endtask

  int mask_frames [16];
  int left_out [NL];

  function automatic int model_index();
    if (al_alive[0])
      return 0;
    return 1;
  endfunction

  task automatic ul_frame_done();
    bit any_alive;
    bit matched;
    decision_t d;
    logic [63:0] beat;
    ul_frames++;
    ul_last_cycle.push_back(cycle);
    any_alive = 1'b0;
    for (int a = 0; a < 2; a++) begin
      if (!al_alive[a])
        continue;
      matched = 1'b0;
      while (dq_head[a] < dq_tail[a]) begin
        d = dq[a][dq_head[a] % QSIZE];
        dq_head[a]++;
        al_clipped[a] |= d.clipped;
        if (frame_matches(d)) begin
          matched = 1'b1;
          al_matched[a]++;
          if (a == model_index()) begin
            mask_frames[d.in_sum]++;
            for (int n = 0; n < NL; n++)
              left_out[n] += int'(!d.in_sum[n]);
          end
          for (int n = 0; n < NL; n++) begin
            al_late[a][n] += int'(d.late[n]);
            al_early[a][n] += int'(d.early[n]);
          end
          if (d.python_index != '1) begin
            for (int k = 0; k < BEATS; k++) begin
              for (int b = 0; b < 8; b++)
                beat[8 * b +: 8] = (8 * k + b < 150) ? ul_bytes[8 * k + b] : 8'h00;
              if (k == BEATS - 1)
                beat[63:48] = ul_expect[d.python_index * BEATS + k][63:48];
              if (beat !== ul_expect[d.python_index * BEATS + k])
                fail($sformatf("uplink frame SEQ_ID %0d beat %0d differs from the model vectors: %h expected %h",
                               ul_bytes[20], k, beat, ul_expect[d.python_index * BEATS + k]));
            end
          end
          break;
        end
        if (cycle > drop_window_until) begin
          if (a == 0 || !al_alive[0])
            $display("bench: model %0d expected SEQ_ID %0d links %b, frame has SEQ_ID %0d", a, d.r, d.in_sum, ul_bytes[20]);
          break;
        end
        al_drops[a]++;
        for (int n = 0; n < NL; n++) begin
          al_late[a][n] += int'(d.late[n]);
          al_early[a][n] += int'(d.early[n]);
        end
      end
      if (!matched)
        al_alive[a] = 1'b0;
      any_alive |= al_alive[a];
    end
    if (!any_alive) begin
      fail($sformatf("uplink frame SEQ_ID %0d matches no decision of the alignment model", ul_bytes[20]));
      diagnose_frame();
      al_alive[0] = 1'b1;
      al_alive[1] = 1'b1;
      dq_head[0] = dq_tail[0];
      dq_head[1] = dq_tail[1];
    end
  endtask

  task automatic ul_monitor();
    bit take;
    if (model_reset) begin
      if (core_low >= 8 && m_axis_ul_tvalid !== 1'b0)
        fail("m_axis_ul_tvalid is not 0 in core reset");
      ul_beat = 0;
      ul_stalled = 1'b0;
      m_axis_ul_tready = 1'b1;
      return;
    end
    if (ul_stalled) begin
      if (m_axis_ul_tvalid !== 1'b1)
        fail("m_axis_ul_tvalid fell before its beat was taken");
      else if (m_axis_ul_tdata !== ul_prev_data || m_axis_ul_tkeep !== ul_prev_keep || m_axis_ul_tlast !== ul_prev_last)
        fail("uplink beat changed while m_axis_ul_tready was low");
    end
    if (tready_hold_low)
      m_axis_ul_tready = 1'b0;
    else if (cycle < tready_low_until)
      m_axis_ul_tready = 1'b0;
    else if (tready_random && $urandom % 97 == 0) begin
      tready_low_until = cycle + 1 + $urandom % 8;
      m_axis_ul_tready = 1'b0;
    end
    else
      m_axis_ul_tready = 1'b1;
    if (m_axis_ul_tvalid === 1'bx)
      fail("m_axis_ul_tvalid is unknown");
    take = m_axis_ul_tvalid === 1'b1 && m_axis_ul_tready;
    ul_stalled = m_axis_ul_tvalid === 1'b1 && !m_axis_ul_tready;
    ul_prev_data = m_axis_ul_tdata;
    ul_prev_keep = m_axis_ul_tkeep;
    ul_prev_last = m_axis_ul_tlast;
    if (!take)
      return;
    for (int b = 0; b < 8; b++)
      if (8 * ul_beat + b < 160)
        ul_bytes[8 * ul_beat + b] = m_axis_ul_tdata[8 * b +: 8];
    if (ul_beat < BEATS - 1) begin
      if (m_axis_ul_tkeep !== 8'hFF || m_axis_ul_tlast !== 1'b0)
        fail($sformatf("uplink beat %0d has tkeep %h tlast %b", ul_beat, m_axis_ul_tkeep, m_axis_ul_tlast));
      ul_beat++;
    end
    else begin
      if (m_axis_ul_tkeep !== 8'h3F || m_axis_ul_tlast !== 1'b1)
        fail($sformatf("last uplink beat has tkeep %h tlast %b", m_axis_ul_tkeep, m_axis_ul_tlast));
      ul_beat = 0;
      ul_frame_done();
    end
  endtask

  // ------------------------------------------------------------------
  // downlink message sender
  typedef struct packed {
    logic [7:0] seq;
    logic [3:0] kind;
    logic [15:0] gap;
    logic [31:0] not_before;
  } message_t;

  localparam int M_GOOD = 0;
  localparam int M_ETHERTYPE = 1;
  localparam int M_PC_ID = 2;
  localparam int M_SHORT = 3;
  localparam int M_LONG = 4;
  localparam int M_TUSER = 5;
  localparam int M_VERSION = 6;
  localparam int M_TYPE = 7;
  localparam int M_SIZE = 8;

  message_t mq [$];
  bit dl_stream = 1'b0;
  int dl_next_seq = 0;
  bit dl_busy = 1'b0;
  message_t dl_msg;
  logic [7:0] dl_bytes [160];
  int dl_len;
  int dl_beat;
  int dl_beats;
  int dl_gap_left;
  bit dl_handshake = 1'b0;

  // page table model
  bit pm_acquired;
  bit pm_playing;
  int pm_play;
  bit pm_valid [32];
  int pm_seq [32];
  int pm_run;
  int pm_ready_cycle;
  int pm_verdict;
  int pm_ok;
  int pm_format;
  int pm_late;
  int pm_early;
  int pm_duplicate;
  int pm_underflow;
  int pm_played_frames;
  int pm_abandoned;

  localparam int V_ACCEPT = 0;
  localparam int V_LATE = 1;
  localparam int V_EARLY = 2;
  localparam int V_DUPLICATE = 3;
  localparam int V_ACQUIRE = 4;

  task automatic playout_clear();
    pm_acquired = 1'b0;
    pm_playing = 1'b0;
    pm_run = 0;
    pm_ready_cycle = -1;
    for (int p = 0; p < 32; p++)
      pm_valid[p] = 1'b0;
  endtask

  task automatic playout_counts_reset();
    pm_ok = 0;
    pm_format = 0;
    pm_late = 0;
    pm_early = 0;
    pm_duplicate = 0;
    pm_underflow = 0;
    pm_abandoned = 0;
  endtask

  // the frame played now in the design, estimated from the transmit timing
  int tm_w0 = -1;
  int tm_w0_processed = -1;
  int tm_check_cycle = -1;

  function automatic int play_estimate();
    int pending;
    pending = 0;
    if (pm_playing && tm_w0_processed >= 0 && cycle - tm_w0_processed + F_EST >= 36)
      pending = (cycle - tm_w0_processed + F_EST) / 36;
    return (pm_play + pending) % 256;
  endfunction

  function automatic int window_verdict(input int s);
    int e;
    e = (s - play_estimate() + 256) % 256;
    if (e == 0 || e >= 128)
      return V_LATE;
    if (e >= 32)
      return V_EARLY;
    if (pm_valid[s % 32])
      return V_DUPLICATE;
    return V_ACCEPT;
  endfunction

  function automatic int valid_pages();
    int count;
    count = 0;
    for (int p = 0; p < 32; p++)
      count += int'(pm_valid[p]);
    return count;
  endfunction

  task automatic build_message(input message_t m);
    logic [31:0] sample;
    dl_len = 150;
    for (int b = 0; b < 160; b++)
      dl_bytes[b] = 8'($urandom);
    dl_bytes[12] = 8'hAE;
    dl_bytes[13] = 8'hFE;
    dl_bytes[14] = 8'h10 | 8'($urandom % 16);
    dl_bytes[15] = 8'h00;
    dl_bytes[16] = 8'h00;
    dl_bytes[17] = 8'h84;
    dl_bytes[18] = reg_dl_pc_id[15:8];
    dl_bytes[19] = reg_dl_pc_id[7:0];
    dl_bytes[20] = m.seq;
    for (int n = 0; n < 32; n++) begin
      sample = dl_payload[int'(m.seq) * 32 + n];
      for (int b = 0; b < 4; b++)
        dl_bytes[22 + 4 * n + b] = sample[31 - 8 * b -: 8];
    end
    case (int'(m.kind))
      M_ETHERTYPE: dl_bytes[13] = 8'hFF;
      M_PC_ID: dl_bytes[19] = ~reg_dl_pc_id[7:0];
      M_SHORT: dl_len = 149;
      M_LONG: dl_len = 158;
      M_VERSION: dl_bytes[14] = 8'h20;
      M_TYPE: dl_bytes[15] = 8'h02;
      M_SIZE: dl_bytes[17] = 8'h80;
      default: ;
    endcase
    dl_beats = (dl_len + 7) / 8;
  endtask

  task automatic message_beat_taken();
    int s;
    bit good;
    s = int'(dl_msg.seq);
    if (dl_beat == 2 && pm_acquired)
      pm_verdict = window_verdict(s);
    else if (dl_beat == 2)
      pm_verdict = V_ACQUIRE;
    else if (dl_beat > 2 && pm_verdict == V_ACCEPT && pm_acquired) begin
      if (((s - play_estimate() + 256) % 256) == 0) begin
        pm_verdict = V_LATE;
        pm_abandoned++;
      end
    end
    if (dl_beat != dl_beats - 1)
      return;
    if ($test$plusargs("trace"))
      $display("bench: %0d message %0d kind %0d verdict %0d, P estimate %0d, %0d pages valid", cycle, s,
               dl_msg.kind, pm_verdict, play_estimate(), valid_pages());
    good = dl_msg.kind == M_GOOD;
    if (!good) begin
      pm_format++;
      return;
    end
    if (pm_verdict == V_ACQUIRE) begin
      pm_acquired = 1'b1;
      pm_play = (s + 255) % 256;
      pm_verdict = V_ACCEPT;
    end
    case (pm_verdict)
      V_LATE: pm_late++;
      V_EARLY: pm_early++;
      V_DUPLICATE: pm_duplicate++;
      default: begin
        pm_ok++;
        pm_valid[s % 32] = 1'b1;
        pm_seq[s % 32] = s;
        if (!pm_playing && pm_ready_cycle < 0 && valid_pages() >= reg_prefill)
          pm_ready_cycle = cycle;
      end
    endcase
  endtask

  task automatic dl_sender();
    if (model_reset) begin
      s_axis_dl_tvalid = 1'b0;
      if (core_low >= 8 && s_axis_dl_tready !== 1'b0)
        fail("s_axis_dl_tready is not 0 in core reset");
      dl_busy = 1'b0;
      dl_handshake = 1'b0;
      return;
    end
    if (bist_quiet && s_axis_dl_tready !== 1'b0)
      fail("s_axis_dl_tready is not 0 in BIST mode");
    if (dl_handshake) begin
      message_beat_taken();
      dl_handshake = 1'b0;
      dl_beat++;
      dl_gap_left = dl_beat >= 2 ? int'(dl_msg.gap) : 0;
      if (dl_beat == dl_beats)
        dl_busy = 1'b0;
    end
    if (!dl_busy && mq.size() > 0 && !bist_mode &&
        (mq[0].not_before == 1 ? tm_w0_processed == tm_w0 && tm_w0 >= 0 && cycle == tm_check_cycle + 1 :
         cycle >= int'(mq[0].not_before))) begin
      dl_msg = mq.pop_front();
      build_message(dl_msg);
      dl_busy = 1'b1;
      dl_beat = 0;
      dl_gap_left = 0;
    end
    s_axis_dl_tvalid = 1'b0;
    if (!dl_busy)
      return;
    if (dl_gap_left > 0) begin
      dl_gap_left--;
      return;
    end
    s_axis_dl_tvalid = 1'b1;
    for (int b = 0; b < 8; b++)
      s_axis_dl_tdata[8 * b +: 8] = (8 * dl_beat + b < dl_len) ? dl_bytes[8 * dl_beat + b] : 8'($urandom);
    s_axis_dl_tlast = dl_beat == dl_beats - 1;
    s_axis_dl_tkeep = dl_beat == dl_beats - 1 ? 8'((1 << (dl_len - 8 * dl_beat)) - 1) : 8'hFF;
    s_axis_dl_tuser = dl_beat == dl_beats - 1 && dl_msg.kind == M_TUSER;
    dl_handshake = s_axis_dl_tready === 1'b1;
  endtask

  task automatic queue_message(input int seq, input int kind, input int gap, input int not_before);
    message_t m;
    m.seq = 8'(seq);
    m.kind = 4'(kind);
    m.gap = 16'(gap);
    m.not_before = 32'(not_before);
    mq.push_back(m);
  endtask

  // ------------------------------------------------------------------
  // transmit monitor and playout model
  int tm_pos = -1;
  int tm_x;
  int tm_g = -1;
  int tm_valid_run = 0;
  logic [31:0] tm_iq [30];
  logic [3:0] tx_enabled = 4'hF;
  int tm_played_w0 [$];
  int tm_skip_until = -1;

  task automatic play_frame(input int w0);
    bit nonzero;
    bit must_start;
    bit may_start;
    int page;
    bit played;
    logic [31:0] expect_word;
    nonzero = 1'b0;
    for (int w = 0; w < 30; w++)
      nonzero |= tm_iq[w] != 0;
    if ($test$plusargs("trace"))
      $display("bench: %0d frame at %0d, playing %0d P %0d, ready at %0d, data %0d", cycle, w0, pm_playing, pm_play,
               pm_ready_cycle, nonzero);
    if (bist_mode && w0 >= bist_zero_from && nonzero)
      fail("a transmitter sends non-zero IQ in BIST mode");
    if (!pm_playing) begin
      may_start = pm_ready_cycle >= 0 && pm_ready_cycle < w0;
      must_start = pm_ready_cycle >= 0 && pm_ready_cycle + 32 < w0;
      if (!nonzero || cycle < tm_skip_until || bist_mode) begin
        if (must_start && cycle >= tm_skip_until)
          fail($sformatf("playout did not start though %0d pages were valid", valid_pages()));
        return;
      end
      if (!may_start) begin
        fail("the transmitters send IQ before playout may start");
        return;
      end
      pm_playing = 1'b1;
    end
    pm_play = (pm_play + 1) % 256;
    page = pm_play % 32;
    played = pm_valid[page] && pm_seq[page] == pm_play;
    for (int w = 0; w < 30; w++) begin
      expect_word = played ? dl_tx_words[pm_play * 30 + w] : 32'h0;
      if (tm_iq[w] !== expect_word && cycle >= tm_skip_until && !bist_mode) begin
        fail($sformatf("transmit frame for P=%0d word %0d is %h, expected %h (%s)", pm_play, w + 2, tm_iq[w],
                       expect_word, played ? "page played" : "underflow"));
        break;
      end
    end
    if (played) begin
      pm_run = 0;
      pm_played_frames++;
      tm_played_w0.push_back(w0);
    end
    else begin
      pm_underflow++;
      pm_run++;
    end
    pm_valid[page] = 1'b0;
    if (reg_underflow_limit != 0 && pm_run >= reg_underflow_limit)
      playout_clear();
  endtask

  task automatic tx_monitor();
    logic [31:0] data;
    logic [3:0] k;
    logic [31:0] expect_data;
    logic [3:0] expect_k;
    if (model_reset) begin
      if (core_low >= 8)
        for (int n = 0; n < NL; n++)
          if (tx_valid[n] !== 1'b0 || tx_data[n] !== 32'h0 || tx_k[n] !== 4'h0)
            fail($sformatf("link %0d transmitter not idle in core reset", n));
      tm_pos = -1;
      tm_g = -1;
      tm_w0 = -1;
      tm_w0_processed = -1;
      return;
    end
    if (!checks_on)
      return;
    for (int n = 0; n < NL; n++) begin
      if (!tx_enabled[n]) begin
        if (cycle > tm_skip_until && (tx_valid[n] !== 1'b0 || tx_data[n] !== 32'h0 || tx_k[n] !== 4'h0))
          fail($sformatf("link %0d transmitter not idle with tx_enable 0", n));
      end
      else if (n > 0 && tx_enabled[0] && (tx_valid[n] !== tx_valid[0] || tx_data[n] !== tx_data[0] || tx_k[n] !== tx_k[0]))
        fail($sformatf("link %0d transmitter differs from link 0", n));
    end
    if (!tx_enabled[0])
      return;
    data = tx_data[0];
    k = tx_k[0];
    if (tx_valid[0] !== 1'b1) begin
      if (tm_pos >= 0 && tm_valid_run != 8 && cycle > tm_skip_until)
        fail($sformatf("transmit strobe gap after %0d words", tm_valid_run));
      tm_valid_run = 0;
      return;
    end
    tm_valid_run++;
    if (tm_valid_run > 8 && tm_pos >= 0 && cycle > tm_skip_until)
      fail("transmit strobe high for more than 8 cycles");
    if (k[0] && data[7:0] == 8'hBC) begin
      if (tm_pos > 0 && cycle > tm_skip_until)
        fail($sformatf("K28.5 at transmit word %0d of frame %0d", tm_pos, tm_x));
      tm_pos = 0;
      tm_x = 0;
      tm_g++;
    end
    if (tm_pos < 0)
      return;
    if (tm_pos == 0)
      tm_w0 = cycle;
    if (tm_pos < 2) begin
      expect_data = 32'h0;
      expect_k = 4'h0;
      // the transmit timing restarts at BIST exit, inside the skip window
      if (tm_pos == 0 && tm_x == 1 && cycle <= tm_skip_until)
        tm_g = int'(data[7:0]);
      if (tm_pos == 0) begin
        case (tm_x)
          0: begin
            expect_data = 32'h000000BC;
            expect_k = 4'h1;
          end
          1: expect_data = 32'(tm_g % 150);
          2: expect_data = 32'h0;
          3: expect_data = 32'h0;
          default: ;
        endcase
      end
      if ((data !== expect_data || k !== expect_k) && cycle > tm_skip_until && !bist_mode)
        fail($sformatf("transmit control word %0d of frame %0d is %h/%h, expected %h/%h", tm_pos, tm_x, data, k,
                       expect_data, expect_k));
    end
    else begin
      if (k !== 4'h0 && cycle > tm_skip_until)
        fail("K flag on a transmit IQ word");
      tm_iq[tm_pos - 2] = data;
    end
    tm_pos++;
    if (tm_pos == 32) begin
      play_frame(tm_w0);
      tm_w0_processed = tm_w0;
      tm_check_cycle = cycle;
      tm_pos = 0;
      tm_x = (tm_x + 1) % 256;
    end
  endtask

  // ------------------------------------------------------------------
  // per-cycle work
  bit core_rst_seen = 1'b0;

  always @(negedge core_clk) begin
    cycle++;
    core_low = core_rst_n ? 0 : core_low + 1;
    if (!core_rst_n)
      model_reset = 1'b1;
    else if (model_reset && core_rst_seen)
      model_reset = 1'b0;
    core_rst_seen = core_rst_n;
    if (model_reset) begin
      aligner_reset();
      playout_clear();
      al_clipped = '{default: 1'b0};
      for (int n = 0; n < NL; n++) begin
        tx_pos[n] = -1;
        tx_g[n] = -1;
        df_losses[n] = 0;
        df_rx_errors[n] = 0;
      end
    end
    for (int n = 0; n < NL; n++)
      radio_capture(n);
    for (int n = 0; n < NL; n++)
      radio_emit(n);
    if (!model_reset && !bist_mode) begin
      aligner_step(0);
      aligner_step(1);
    end
    ul_monitor();
    dl_sender();
    tx_monitor();
    if (core_low == 0 && scan_out !== 20'h0)
      fail("scan_out is not driven low");
    if (cycle > max_cycles) begin
      fail("watchdog: the run did not finish");
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
    power_window();
    ->tick;
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master
  int axil_issued_writes = 0;
  int axil_issued_reads = 0;
  int axil_b_seen = 0;
  int axil_r_seen = 0;
  bit axil_drop_ok = 1'b0;
  int axil_issue_cycle = -1;

  task automatic wait_cycles(input int n);
    repeat (n) @(tick);
  endtask

  task automatic axil_slot();
    do
      @(tick);
    while (!axil_aclk);
  endtask

  // issue a write and return once address and data are taken
  task automatic axil_write_issue(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                  output bit taken);
    bit aw_done;
    bit w_done;
    int slots;
    axil_slot();
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    axil_issue_cycle = cycle;
    aw_done = 1'b0;
    w_done = 1'b0;
    slots = 0;
    taken = 1'b0;
    forever begin
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        w_done = 1'b1;
      if (aw_done && w_done)
        break;
      axil_slot();
      if (aw_done)
        s_axil_awvalid = 1'b0;
      if (w_done)
        s_axil_wvalid = 1'b0;
      slots++;
      if (slots > 400 || !axil_aresetn) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        if (axil_aresetn)
          fail($sformatf("AXI4-Lite write to %h not taken", addr));
        return;
      end
    end
    axil_issued_writes++;
    taken = 1'b1;
    axil_slot();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic axil_write_response(output logic [1:0] resp, output bit got, output int slots);
    got = 1'b0;
    slots = 0;
    resp = 2'b11;
    forever begin
      if (s_axil_bvalid === 1'b1) begin
        resp = s_axil_bresp;
        got = 1'b1;
        return;
      end
      if (slots > 400 || !axil_aresetn)
        return;
      axil_slot();
      slots++;
    end
  endtask

  task automatic axil_write_full(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 output logic [1:0] resp);
    bit taken;
    bit got;
    int slots;
    resp = 2'b11;
    axil_write_issue(addr, data, strb, taken);
    if ($test$plusargs("trace"))
      $display("bench: %0d write %h = %h", cycle, addr, data);
    if (!taken)
      return;
    axil_write_response(resp, got, slots);
    if (!got)
      fail($sformatf("no write response for %h", addr));
    else if (resp == 2'b00 && strb == 4'hF)
      shadow_write(addr, data);
    if (got && resp == 2'b00 && addr == A_ALIGN_STATUS)
      al_clipped = '{default: 1'b0};
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axil_write_full(addr, data, 4'hF, resp);
    if (resp != 2'b00)
      fail($sformatf("write to %h answered %0d", addr, resp));
  endtask

  task automatic axil_read_full(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                                output int slots);
    bit done;
    axil_slot();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    axil_issue_cycle = cycle;
    slots = 0;
    resp = 2'b11;
    data = 32'hDEADBEEF;
    forever begin
      if (s_axil_arready === 1'b1)
        break;
      axil_slot();
      slots++;
      if (slots > 400 || !axil_aresetn) begin
        s_axil_arvalid = 1'b0;
        fail($sformatf("AXI4-Lite read of %h not taken", addr));
        return;
      end
    end
    axil_issued_reads++;
    axil_slot();
    s_axil_arvalid = 1'b0;
    done = 1'b0;
    forever begin
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        return;
      end
      axil_slot();
      slots++;
      if (slots > 400 || !axil_aresetn) begin
        fail($sformatf("no read response for %h", addr));
        return;
      end
    end
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    int slots;
    axil_read_full(addr, data, resp, slots);
    if (resp != 2'b00)
      fail($sformatf("read of %h answered %0d", addr, resp));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    axil_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // count every response handshake against the accesses issued
  always @(tick) begin
    if (axil_aclk && axil_aresetn) begin
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        axil_b_seen++;
        if (axil_b_seen > axil_issued_writes)
          fail("write response with no write outstanding");
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        axil_r_seen++;
        if (axil_r_seen > axil_issued_reads)
          fail("read response with no read outstanding");
      end
    end
  end

  // ------------------------------------------------------------------
  // scenario helpers
  task automatic hold_resets();
    checks_on = 1'b1;
    core_rst_n = 1'b0;
    axil_aresetn = 1'b0;
    wait_cycles(12);
    axil_aresetn = 1'b1;
    core_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  task automatic program_uplink(input int shift, input logic [3:0] links, input int late_limit);
    if (late_limit != 29)
      axil_write(A_ALIGN_CFG, 32'(late_limit));
    axil_write(A_CTRL, 32'h3 | (32'(links) << 4) | (32'(shift) << 8));
    axil_write(A_DST_LO, WL_DST[31:0]);
    axil_write(A_DST_HI, 32'(WL_DST[47:32]));
    axil_write(A_SRC_LO, WL_SRC[31:0]);
    axil_write(A_SRC_HI, 32'(WL_SRC[47:32]));
    axil_write(A_UL_PC_ID, 32'(WL_PC_ID));
    axil_write(A_DL_PC_ID, 32'h0000C3A5);
  endtask

  task automatic start_models();
    al_alive[0] = 1'b1;
    al_alive[1] = 1'b1;
    for (int a = 0; a < 2; a++) begin
      al_drops[a] = 0;
      al_matched[a] = 0;
      al_full_scale[a] = 0;
      for (int n = 0; n < NL; n++) begin
        al_late[a][n] = 0;
        al_early[a][n] = 0;
      end
    end
    playout_counts_reset();
    pm_played_frames = 0;
    for (int m = 0; m < 16; m++)
      mask_frames[m] = 0;
  endtask

  // the models as a core reset leaves the design
  task automatic restart_models();
    shadow_reset();
    start_models();
    ul_frames = 0;
    ul_last_cycle.delete();
  endtask

  task automatic wait_ul_frames(input int count);
    int target;
    int limit;
    target = ul_frames + count;
    limit = cycle + 36 * count + 40000;
    while (ul_frames < target && cycle < limit)
      @(tick);
    if (ul_frames < target)
      fail($sformatf("only %0d of %0d uplink frames arrived", ul_frames - target + count, count));
  endtask

  task automatic wait_played(input int count);
    int target;
    int limit;
    target = pm_played_frames + count;
    limit = cycle + 36 * count + 20000;
    while (pm_played_frames < target && cycle < limit)
      @(tick);
    if (pm_played_frames < target)
      fail($sformatf("only %0d of %0d downlink frames played", pm_played_frames - target + count, count));
  endtask

  // one good message per transmit frame while streaming
  int stream_phase = 2;
  int tm_w0_streamed = -1;
  always @(tick) begin
    if (dl_stream && !model_reset && tm_w0 >= 0 && tm_w0 != tm_w0_streamed) begin
      tm_w0_streamed = tm_w0;
      queue_message(dl_next_seq, M_GOOD, 0, tm_w0 + stream_phase);
      dl_next_seq = (dl_next_seq + 1) % 256;
    end
  end

  task automatic dl_drain();
    dl_stream = 1'b0;
    while (mq.size() > 0 || dl_busy)
      @(tick);
  endtask

  // count of frames sent in a window of whole basic frames
  function automatic int count_in(ref int list [$], input int from, input int length);
    int count;
    count = 0;
    foreach (list[i])
      if (list[i] >= from && list[i] < from + length)
        count++;
    return count;
  endfunction


  // stop the uplink and downlink, then compare every counter with the models
  task automatic final_counters(input bit check_delay);
    logic [31:0] data;
    int a;
    int rx_ok_alt;
    dl_drain();
    axil_write(A_CTRL, 32'h2 | (32'(reg_shift) << 8));
    wait_cycles(36 * (reg_prefill + reg_underflow_limit + 6) + 200);
    a = model_index();
    if (!al_alive[0] && !al_alive[1])
      fail("no alignment model survived");
    $display("bench: %0d uplink frames, model %0d (%s), %0d drops", ul_frames, a,
             a == 0 ? "join on every published frame" : "join on a pointer change", al_drops[a]);
    for (int m = 0; m < 16; m++)
      if (mask_frames[m] > 0)
        $display("bench:   %0d frames summed links %b", mask_frames[m], 4'(m));
    $display("bench:   late %0d %0d %0d %0d, early %0d %0d %0d %0d", al_late[a][0], al_late[a][1], al_late[a][2],
             al_late[a][3], al_early[a][0], al_early[a][1], al_early[a][2], al_early[a][3]);
    expect_read(A_UL_FRAMES, 32'hFFFF, 32'(ul_frames > 65535 ? 65535 : ul_frames), "UL_FRAME_COUNT");
    expect_read(A_UL_DROPS, 32'hFFFF, 32'(al_drops[a]), "UL_DROP_COUNT");
    for (int n = 0; n < NL; n++) begin
      expect_read(A_LATE + 12'(4 * n), 32'hFFFF, 32'(al_late[a][n]), $sformatf("LATE_COUNT%0d", n));
      expect_read(A_EARLY + 12'(4 * n), 32'hFFFF, 32'(al_early[a][n]), $sformatf("EARLY_COUNT%0d", n));
      expect_read(A_LINK + 12'(64 * n) + 12'h14, 32'hFFFF, 32'(df_rx_errors[n]), $sformatf("RX_ERR_COUNT%0d", n));
      expect_read(A_LINK + 12'(64 * n) + 12'h18, 32'hFFFF, 32'(df_losses[n]), $sformatf("SYNC_LOSS_COUNT%0d", n));
      if (check_delay && delay_measured[n] > 0) begin
        expect_read(A_LINK + 12'(64 * n) + 12'h08, 32'hFFFF, 32'(delay_seen[n]), $sformatf("DELAY_LAST%0d", n));
        expect_read(A_LINK + 12'(64 * n) + 12'h0C, 32'hFFFF, 32'(delay_least[n]), $sformatf("DELAY_MIN%0d", n));
        expect_read(A_LINK + 12'(64 * n) + 12'h10, 32'hFFFF, 32'(delay_most[n]), $sformatf("DELAY_MAX%0d", n));
      end
    end
    expect_read(A_DL_FORMAT, 32'hFFFF, 32'(pm_format), "DL_FORMAT_ERR");
    expect_read(A_DL_LATE, 32'hFFFF, 32'(pm_late), "DL_LATE");
    expect_read(A_DL_EARLY, 32'hFFFF, 32'(pm_early), "DL_EARLY");
    expect_read(A_DL_DUP, 32'hFFFF, 32'(pm_duplicate), "DL_DUPLICATE");
    expect_read(A_DL_UNDER, 32'hFFFF, 32'(pm_underflow), "DL_UNDERFLOW");
    // the manual leaves open whether dropped messages count as received
    axil_read(A_DL_RX_OK, data);
    rx_ok_alt = pm_ok + pm_late + pm_early + pm_duplicate;
    if (data[15:0] != 16'(pm_ok) && data[15:0] != 16'(rx_ok_alt))
      fail($sformatf("DL_RX_OK reads %0d, expected %0d or %0d", data[15:0], pm_ok, rx_ok_alt));
    else if (pm_ok != rx_ok_alt && data[15:0] == 16'(pm_ok))
      $display("bench: DL_RX_OK counts accepted messages only");
    else if (pm_ok != rx_ok_alt)
      $display("bench: DL_RX_OK counts every message that passes the format checks");
    expect_read(A_DL_STATUS, 32'h3, 32'h0, "DL_STATUS after the stream stopped");
    expect_read(A_ALIGN_STATUS, 32'h3000F, 32'(al_clipped[a]) << 17, "ALIGN_STATUS after the links were disabled");
    if (reg_shift != 0 && al_matched[a] > 0 && al_full_scale[a] == 0)
      fail($sformatf("bench: no sum exceeded 16 bits, so comb_shift %0d was not tried at full scale", reg_shift));
    $display("bench: downlink %0d played, ok %0d format %0d late %0d early %0d duplicate %0d underflow %0d",
             pm_played_frames, pm_ok, pm_format, pm_late, pm_early, pm_duplicate, pm_underflow);
  endtask

  // ALIGN_STATUS from the models, read while no link changes state
  task automatic expect_align_status(input string what);
    logic [31:0] expected;
    int a;
    a = model_index();
    expected = '0;
    for (int n = 0; n < NL; n++) begin
      expected[n] = al_joined[a][n];
      expected[4 + n] = df_ul_sync[n];
    end
    expected[16] = al_active[a];
    expected[17] = al_clipped[a];
    expect_read(A_ALIGN_STATUS, 32'h300FF, expected, what);
  endtask

  task automatic start_traffic(input int shift, input logic [3:0] links, input int late_limit, input int first_seq,
                               input logic [31:0] dl_cfg = 32'h0804);
    shadow_reset();
    start_models();
    hold_resets();
    checks_on = 1'b1;
    if (dl_cfg != 32'h0804)
      axil_write(A_DL_CFG, dl_cfg);
    program_uplink(shift, links, late_limit);
    dl_next_seq = first_seq;
    dl_stream = 1'b1;
  endtask

  task automatic set_delays(input int d0, input int d1, input int d2, input int d3);
    delay[0] = d0;
    delay[1] = d1;
    delay[2] = d2;
    delay[3] = d3;
  endtask

  // the next cycle at which link n publishes a frame in the bench timeline
  task automatic wait_link_frame(input int n);
    int start;
    start = df_publish_cycle[n];
    while (df_publish_cycle[n] == start)
      @(tick);
  endtask

  // ------------------------------------------------------------------
  // runs
  task automatic run_registers();
    set_delays(400, 410, 420, 430);
    start_traffic(0, 4'hF, 29, 100);
    expect_read(A_ID, 32'hFFFFFFFF, 32'h46484701, "ID");
    expect_read(A_ALIGN_CFG, 32'h1F, 32'd29, "ALIGN_CFG reset value");
    expect_read(A_DL_CFG, 32'hFF1F, 32'h0804, "DL_CFG reset value");
    expect_read(A_LINK + 12'h004, 32'h3, 32'h1, "LINK_CTRL0 reset value");
    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h0, "ALIGN_STATUS.saturated reset value");
    wait_ul_frames(10);
    wait_played(4);
    register_checks();
    saturation_checks();
    wait_ul_frames(10);
    final_counters(1'b0);
  endtask

  // Release 1.1 publishes nothing until a link's hyperframe is confirmed, a
  // hyperframe after its first K28.5, so the workload prints the time from
  // which every link is in sync and summed: sign-off's power window starts there.
  bit window_shown = 1'b0;
  function automatic void power_window();
    bit all_in;
    if (test_name != "workload" || window_shown)
      return;
    all_in = 1'b1;
    for (int n = 0; n < NL; n++)
      all_in &= df_ul_sync[n] && al_joined[model_index()][n];
    if (all_in) begin
      window_shown = 1'b1;
      $display("FIGURE synced_ns %0.1f", $realtime);
    end
  endfunction

  task automatic run_workload();
    int window;
    int from;
    real ul_rate;
    real dl_rate;
    set_delays(420, 437, 530, 641);
    python_check = 1'b1;
    start_traffic(0, 4'hF, 29, 200);
    expect_read(A_ID, 32'hFFFFFFFF, 32'h46484701, "ID");
    tready_random = 1'b1;
    wait_ul_frames(40);
    tready_random = 1'b0;
    wait_cycles(100);
    wait_played(4);
    from = tm_w0 + 36;
    window = 36 * 64;
    wait_cycles(window + 200);
    ul_rate = 1000.0 * 32.0 * count_in(ul_last_cycle, from + 20, window) / window;
    dl_rate = 1000.0 * 32.0 * count_in(tm_played_w0, from, window) / window;
    $display("FIGURE uplink_samples_per_kcycle %0.1f", ul_rate);
    $display("FIGURE downlink_samples_per_kcycle %0.1f", dl_rate);
    if (ul_rate < 888.0)
      fail($sformatf("uplink rate %0.1f samples per 1000 cycles, full rate is 888.9", ul_rate));
    if (dl_rate < 888.0)
      fail($sformatf("downlink rate %0.1f samples per 1000 cycles, full rate is 888.9", dl_rate));

    // status under traffic
    expect_align_status("ALIGN_STATUS in traffic");
    expect_read(A_DL_STATUS, 32'h3, 32'h3, "DL_STATUS in traffic");

    // The delay is measured on a K28.5 received in sync. A K28.5 looped back from before
    // the reset took effect can take sync falsely and put that off by a hyperframe.
    while (!(delay_measured[0] > 0 && delay_measured[1] > 0 && delay_measured[2] > 0 && delay_measured[3] > 0)
           && cycle < 40000)
      @(tick);
    for (int n = 0; n < NL; n++)
      if (delay_measured[n] == 0)
        fail($sformatf("no K28.5 received in sync on link %0d, so no round-trip delay to read", n));
    wait_ul_frames(8);
    for (int n = 0; n < NL; n++)
      expect_read(A_LINK + 12'(64 * n), 32'h0FFFFFFF, {4'h0, 12'h0, 8'(df_hfn[n]), 7'h0, 1'b1},
                  $sformatf("LINK_STATUS%0d", n));

    // a link whose transmitter is disabled goes idle
    tx_enabled[3] = 1'b0;
    tm_skip_until = cycle + 80;
    axil_write(A_LINK + 12'h0C4, 32'h0);
    wait_cycles(200);
    final_counters(1'b1);
  endtask

  // a write offered in the cycle in which a read is taken waits for that read
  task automatic read_then_write(input logic [11:0] read_addr, input logic [31:0] read_value,
                                 input logic [11:0] write_addr, input logic [31:0] write_value);
    logic [31:0] data;
    logic [1:0] resp;
    bit read_answered;
    bit write_taken;
    bit write_answered;
    int slots;
    axil_slot();
    s_axil_araddr = read_addr;
    s_axil_arvalid = 1'b1;
    slots = 0;
    while (s_axil_arready !== 1'b1 && slots < 400) begin
      axil_slot();
      slots++;
    end
    axil_issued_reads++;
    s_axil_awaddr = write_addr;
    s_axil_wdata = write_value;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    read_answered = 1'b0;
    write_taken = 1'b0;
    write_answered = 1'b0;
    data = 32'hDEADBEEF;
    resp = 2'b11;
    slots = 0;
    axil_slot();
    s_axil_arvalid = 1'b0;
    while (!(read_answered && write_answered) && slots < 400) begin
      if (s_axil_rvalid === 1'b1) begin
        read_answered = 1'b1;
        data = s_axil_rdata;
      end
      if (s_axil_bvalid === 1'b1) begin
        write_answered = 1'b1;
        resp = s_axil_bresp;
      end
      if (write_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      else if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
        write_taken = 1'b1;
        axil_issued_writes++;
      end
      axil_slot();
      slots++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!read_answered || data !== read_value)
      fail($sformatf("a read of %h taken with a write to %h behind it returned %h, expected %h", read_addr, write_addr,
                     data, read_value));
    if (!write_answered || resp != 2'b00)
      fail($sformatf("the write to %h offered while a read was taken was not answered OKAY", write_addr));
    expect_read(write_addr, 32'hFFFFFFFF, write_value, "register written while a read was outstanding");
  endtask

  task automatic register_checks();
    logic [31:0] data;
    logic [1:0] resp;
    int slots;
    bit taken;
    bit got;
    // byte strobes and a write with a read in the same cycle
    axil_write_full(A_DL_CFG, 32'h00000A05, 4'h1, resp);
    expect_read(A_DL_CFG, 32'hFFFF, 32'h00000805, "byte strobe on DL_CFG");
    axil_write(A_DL_CFG, 32'h00000804);
    axil_slot();
    s_axil_awaddr = A_SRC_LO;
    s_axil_wdata = WL_SRC[31:0];
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = A_SRC_LO;
    s_axil_arvalid = 1'b1;
    axil_issued_writes++;
    axil_issued_reads++;
    got = 1'b0;
    slots = 0;
    while (slots < 200 && !(got && !s_axil_awvalid && !s_axil_arvalid)) begin
      if (s_axil_rvalid === 1'b1) begin
        got = 1'b1;
        data = s_axil_rdata;
      end
      taken = s_axil_awready === 1'b1;
      if (s_axil_arready === 1'b1 && s_axil_arvalid) begin
        axil_slot();
        s_axil_arvalid = 1'b0;
      end
      else if (taken && s_axil_awvalid) begin
        axil_slot();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      else
        axil_slot();
      slots++;
    end
    if (!got || data !== WL_SRC[31:0])
      fail($sformatf("a read offered with a write to the same register returned %h", data));
    wait_cycles(20);
    read_then_write(A_ID, 32'h46484701, A_SRC_LO, WL_SRC[31:0]);
    read_then_write(A_DST_LO, WL_DST[31:0], A_SRC_HI, 32'(WL_SRC[47:32]));
    // unmapped addresses and read-only registers
    axil_read_full(12'h01C, data, resp, slots);
    if (resp != 2'b00 || data != 0)
      fail($sformatf("unmapped read returned %h with response %0d", data, resp));
    axil_write_full(12'h060, 32'hFFFFFFFF, 4'hF, resp);
    if (resp != 2'b00)
      fail("unmapped write not answered OKAY");
    axil_write_full(A_ID, 32'h0, 4'hF, resp);
    expect_read(A_ID, 32'hFFFFFFFF, 32'h46484701, "ID after a write");
    expect_read(A_BIST_CTRL, 32'h3, 32'h0, "BIST_CTRL");
    expect_read(A_BIST_DONE, 32'h1F, 32'h0, "BIST_DONE before any start");
    // start outside BIST mode is ignored
    axil_write(A_BIST_CTRL, 32'h2);
    wait_cycles(200);
    expect_read(A_BIST_DONE, 32'h1F, 32'h0, "BIST_DONE after a start outside BIST mode");
    expect_read(A_BIST_CTRL, 32'h3, 32'h0, "BIST_CTRL after a start outside BIST mode");
  endtask

  task automatic wait_until(input int target, input string what);
    if (cycle >= target)
      fail($sformatf("bench: %s at cycle %0d is already past", what, target));
    while (cycle < target)
      @(tick);
  endtask

  // the model's next decision on a frame two before a probe frame, and the cycle at which it will decide the probe frame
  task automatic next_probe_frame(input int a, output int r, output int base);
    int count;
    int start;
    count = al_decisions[a];
    start = cycle;
    while (cycle < start + 2000) begin
      @(tick);
      if (al_decisions[a] != count) begin
        count = al_decisions[a];
        if (al_decided_r[a] % 4 == 2)
          break;
      end
    end
    r = (al_decided_r[a] + 2) % 256;
    base = al_when_of[a][al_decided_r[a]] + 72;
  endtask

  // the probe frame must be decided on time and alone clip since the frame before the last
  task automatic check_probe_frame(input int a, input int r, input int base);
    if (al_when_of[a][r] != base || !al_clipped_of[a][r] || al_clipped_of[a][(r + 255) % 256]
        || al_clipped_of[a][(r + 254) % 256])
      fail($sformatf("bench: probe frame %0d was not decided at cycle %0d as the only clipped frame", r, base));
  endtask

  // A read and a write offered in the same slot reach the register file in the same cycle. Read probes
  // after a clear find from the ports the offset at which a request meets a probe sample's set cycle,
  // and writes are then placed in that cycle, which must read 0 after, and in the cycle before, which
  // must read 1. The probe sample steps by one every four frames, so both cycles can be reached.
  task automatic write_priority();
    int a;
    int r;
    int k;
    int base;
    int rel;
    int first_rel;
    int set_rel;
    int parity;
    int in_set_cycle;
    int before_set_cycle;
    bit found;
    bit expected;
    string where;
    logic [31:0] data;
    logic [1:0] resp;
    a = model_index();
    axil_slot();
    parity = cycle % 2;
    rel = -2;
    first_rel = 1 << 30;
    found = 1'b0;
    while (!found && rel <= 16) begin
      next_probe_frame(a, r, base);
      k = probe_sample(r);
      if ((base + k + rel) % 2 != parity)
        rel++;
      if (first_rel > rel)
        first_rel = rel;
      axil_write(A_ALIGN_STATUS, 32'h0);
      wait_until(base + k + rel - 1, "a read probe");
      axil_read(A_ALIGN_STATUS, data);
      if (axil_issue_cycle != base + k + rel)
        fail($sformatf("bench: a read probe was offered at cycle %0d, not %0d", axil_issue_cycle, base + k + rel));
      check_probe_frame(a, r, base);
      if (data[17] && rel == first_rel)
        fail("bench: the first read probe already found ALIGN_STATUS.saturated set");
      if (data[17]) begin
        found = 1'b1;
        set_rel = rel - 1;
      end
      rel++;
    end
    if (!found) begin
      fail("bench: no read probe found ALIGN_STATUS.saturated set");
      return;
    end
    in_set_cycle = 0;
    before_set_cycle = 0;
    for (int trial = 0; trial < 8; trial++) begin
      next_probe_frame(a, r, base);
      k = probe_sample(r);
      rel = (base + k + set_rel) % 2 == parity ? set_rel : set_rel - 1;
      wait_until(base + k + rel - 1, "a write");
      axil_write_full(A_ALIGN_STATUS, trial % 2 ? 32'hFFFFFFFF : 32'h0, 4'(3 * trial), resp);
      if (axil_issue_cycle != base + k + rel)
        fail($sformatf("bench: a write was offered at cycle %0d, not %0d", axil_issue_cycle, base + k + rel));
      wait_until(base + 40, "the read after a write");
      axil_read(A_ALIGN_STATUS, data);
      check_probe_frame(a, r, base);
      expected = rel != set_rel;
      where = expected ? "one cycle before" : "in";
      if (data[17] !== expected)
        fail($sformatf("ALIGN_STATUS.saturated reads %0d after a write %s the set cycle of frame %0d", data[17], where, r));
      if (expected)
        before_set_cycle++;
      else
        in_set_cycle++;
    end
    if (in_set_cycle == 0 || before_set_cycle == 0)
      fail("bench: the writes did not meet both the set cycle and the cycle before");
    $display("bench: ALIGN_STATUS written %0d times in a set cycle and %0d times a cycle before, probes from offset %0d",
             in_set_cycle, before_set_cycle, set_rel);
  endtask

  // ALIGN_STATUS.saturated at comb_shift 0: kept over reads and writes elsewhere, cleared by any write to
  // ALIGN_STATUS, and a write wins over a clipped sample in the same cycle
  task automatic saturation_checks();
    logic [1:0] resp;
    if (!al_clipped[model_index()])
      fail("bench: no sample clipped at comb_shift 0; the scenario is wrong");
    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h20000, "ALIGN_STATUS.saturated after clipping");
    iq_mode = IQ_HALVED;
    wait_ul_frames(24);
    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h20000, "ALIGN_STATUS.saturated after a read of it");
    axil_write(A_ALIGN_CFG, 32'd29);
    axil_write(12'h01C, 32'hFFFFFFFF);
    expect_read(A_ID, 32'hFFFFFFFF, 32'h46484701, "ID while ALIGN_STATUS.saturated is set");
    expect_read(A_ALIGN_CFG, 32'hFFFFFFFF, 32'd29, "ALIGN_CFG while ALIGN_STATUS.saturated is set");
    expect_read(12'h01C, 32'hFFFFFFFF, 32'h0, "unmapped word while ALIGN_STATUS.saturated is set");
    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h20000, "ALIGN_STATUS.saturated after writes elsewhere");
    axil_write_full(A_ALIGN_STATUS, 32'h0, 4'h0, resp);
    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h0, "ALIGN_STATUS.saturated after a write with no strobes");
    wait_ul_frames(8);
    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h0, "ALIGN_STATUS.saturated with no clipping since a write");
    iq_mode = IQ_PROBE;
    wait_ul_frames(24);
    write_priority();
    iq_mode = IQ_HALVED;
    wait_ul_frames(24);
    axil_write(A_ALIGN_STATUS, 32'h0);
    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h0, "ALIGN_STATUS.saturated after the probes");
    iq_mode = IQ_VECTORS;
  endtask

  int hf_start = -1;

  // a time at which no rx K28.5 is within margin cycles of [from, from + span]
  function automatic bit quiet_for_commas(input int from, input int span, input int margin);
    int next;
    if (hf_start < 0)
      return 1'b1;
    for (int n = 0; n < NL; n++)
      for (int h = 0; h < 4; h++) begin
        next = hf_start + delay[n] + 9216 * h;
        if (next + margin >= from && next - margin <= from + span)
          return 1'b0;
      end
    return 1'b1;
  endfunction

  always @(tick)
    if (model_reset)
      hf_start = -1;
    else if (tm_pos == 1 && tm_x == 0 && tm_w0 == cycle)
      hf_start = tm_w0;

  // the datapath restarts, and the models with it
  task automatic bist_leave();
    bist_quiet = 1'b0;
    tm_skip_until = cycle + 200;
    axil_write(A_BIST_CTRL, 32'h0);
    wait_cycles(4);
    bist_mode = 1'b0;
    bist_zero_from = 1 << 30;
    for (int n = 0; n < NL; n++)
      radio_reset_model(n);
    aligner_reset();
    playout_clear();
    drop_window_until = cycle;
  endtask

  // BIST entry, and the march started after the given wait
  task automatic bist_march(input int settle);
    bist_mode = 1'b1;
    axil_write(A_BIST_CTRL, 32'h1);
    bist_zero_from = cycle + 40;
    wait_cycles(settle);
    bist_quiet = 1'b1;
    axil_write(A_BIST_CTRL, 32'h3);
  endtask

  task automatic bist_run(input bit mid_traffic);
    logic [31:0] data;
    int march_start;
    int wait_start;
    // stop the downlink stream cleanly, then enter BIST with the uplink in flight
    dl_drain();
    if (mid_traffic) begin
      wait_link_frame(0);
      wait_cycles(20);
      tready_hold_low = 1'b1;
      drop_window_until = 1 << 30;
    end
    bist_march(40);
    march_start = cycle;
    // March C- makes 10 accesses a word, on 256 words, for two ports and two backgrounds
    wait_cycles(10100);
    expect_read(A_BIST_DONE, 32'h1F, 32'h0, "BIST_DONE sooner than a full March C- allows");
    do begin
      wait_cycles(20);
      axil_read(A_BIST_DONE, data);
    end while (data[4:0] != 5'h1F && cycle < march_start + 10240 + 200);
    if (data[4:0] != 5'h1F)
      fail($sformatf("BIST_DONE reads %h %0d cycles after the start, more than 10 accesses a word", data,
                     cycle - march_start));
    expect_read(A_BIST_FAIL, 32'hFFFFF, 32'h0, "BIST_FAIL");
    expect_read(A_BIST_CTRL, 32'h3, 32'h1, "BIST_CTRL in BIST mode");
    if (mid_traffic) begin
      tready_hold_low = 1'b0;
      wait_cycles(400);
    end
    // leave BIST away from any received K28.5, the deframers restart there
    wait_start = cycle;
    while (!quiet_for_commas(cycle, 300, 200) && cycle < wait_start + 20000)
      @(tick);
    bist_leave();
    expect_read(A_BIST_DONE, 32'h1F, 32'h1F, "BIST_DONE after exit");
    expect_read(A_BIST_FAIL, 32'hFFFFF, 32'h0, "BIST_FAIL after exit");
    dl_stream = 1'b1;
    wait_ul_frames(20);
    wait_played(8);
  endtask

  task automatic run_mbist();
    set_delays(400, 404, 409, 417);
    start_traffic(1, 4'hF, 29, 10);
    wait_ul_frames(12);
    wait_played(4);
    bist_run(1'b0);
    final_counters(1'b0);
    bist_exit_quiet();
  endtask

  task automatic run_bist_entry();
    set_delays(400, 430, 470, 520);
    start_traffic(2, 4'hF, 29, 60);
    wait_ul_frames(16);
    wait_played(4);
    bist_run(1'b1);
    final_counters(1'b0);
  endtask

  task automatic run_skew(input int d0, input int d1, input int d2, input int d3, input int shift);
    set_delays(d0, d1, d2, d3);
    start_traffic(shift, 4'hF, 29, 120);
    wait_ul_frames(40);
    wait_played(8);
    final_counters(1'b0);
  endtask

  // delay measurements on every link
  task automatic wait_measured(input int count);
    int start;
    start = cycle;
    while (!(delay_measured[0] >= count && delay_measured[1] >= count && delay_measured[2] >= count
             && delay_measured[3] >= count) && cycle < start + 12000)
      @(tick);
    for (int n = 0; n < NL; n++)
      if (delay_measured[n] < count)
        fail($sformatf("link %0d made %0d of %0d round-trip measurements", n, delay_measured[n], count));
  endtask

  // the loop delay grows after the first measurement, and DELAY_MIN must keep the first value
  task automatic run_round_trip();
    set_delays(1244, 1250, 1262, 1283);
    start_traffic(0, 4'hF, 29, 120);
    wait_ul_frames(40);
    wait_played(8);
    wait_measured(1);
    for (int n = 0; n < NL; n++)
      delay[n] += 3 + 2 * n;
    wait_measured(2);
    wait_ul_frames(8);
    final_counters(1'b1);
  endtask

  // link 0 leads link 3 by 30.5 frames and then link 1 does, so each is early at exactly 30 frames
  task automatic run_skew_early();
    set_delays(400, 700, 1100, 1498);
    start_traffic(2, 4'hF, 29, 120);
    wait_ul_frames(40);
    wait_played(8);
    for (int step = 0; step < 35; step++) begin
      wait_cycles(72);
      if (step < 20)
        delay[0] += 20;
      else
        delay[3] += 20;
    end
    wait_ul_frames(40);
    if (al_early[model_index()][0] == 0 || al_early[model_index()][1] == 0)
      fail("bench: the model has link 0 or link 1 never early; the scenario is wrong");
    final_counters(1'b0);
  endtask

  task automatic run_stall();
    int from;
    set_delays(400, 404, 408, 412);
    start_traffic(1, 4'hF, 29, 30);
    wait_ul_frames(24);
    // every link leaves, then link 3 joins alone at a frame whose four low bits are ones, and the others follow
    wait_link_frame(3);
    wait_cycles(2);
    axil_write(A_CTRL, 32'h3 | (32'(reg_shift) << 8));
    wait_cycles(200);
    expect_read(A_ALIGN_STATUS, 32'h1000F, 32'h0, "ALIGN_STATUS with every link disabled");
    do
      wait_link_frame(3);
    while (df_ptr[3] % 16 != 14);
    wait_cycles(2);
    axil_write(A_CTRL, 32'h83 | (32'(reg_shift) << 8));
    wait_ul_frames(4);
    wait_link_frame(3);
    wait_cycles(2);
    axil_write(A_CTRL, 32'hF3 | (32'(reg_shift) << 8));
    wait_ul_frames(8);
    // link 3 stops: it drops sync and the other three carry on
    wait_link_frame(3);
    wait_cycles(10);
    stop[3] = 1'b1;
    wait_cycles(400);
    from = cycle;
    wait_cycles(36 * 32);
    if (count_in(ul_last_cycle, from, 36 * 32) < 32)
      fail($sformatf("uplink rate fell to %0d frames in 32 frame times with one link stopped",
                     count_in(ul_last_cycle, from, 36 * 32)));
    expect_read(A_LINK + 12'h0C0, 32'h1, 32'h0, "LINK_STATUS3 sync after its words stopped");
    expect_align_status("ALIGN_STATUS with link 3 stopped");
    // link 0 falls behind while in sync and counts late
    axil_write(A_ALIGN_CFG, 32'h0);
    wait_cycles(100);
    wait_link_frame(0);
    wait_cycles(4);
    delay[0] += 28;
    wait_cycles(300);
    wait_link_frame(0);
    wait_cycles(4);
    delay[0] += 28;
    wait_cycles(300);
    from = cycle;
    wait_cycles(36 * 32);
    if (count_in(ul_last_cycle, from, 36 * 32) < 32)
      fail("uplink rate fell with link 0 late");
    if (al_late[model_index()][0] == 0)
      fail("the model has link 0 never late; the scenario is wrong");
    // link 0 pauses for one frame time and must keep sync, as its next frame still ends within 72 cycles
    wait_link_frame(0);
    wait_cycles(4);
    delay[0] += 36;
    wait_cycles(200);
    expect_read(A_LINK + 12'h000, 32'h1, 32'h1, "LINK_STATUS0 sync after a pause of one frame time");
    final_counters(1'b0);
    ul_drop_case();
  endtask

  task automatic run_resync();
    int t;
    // link 2 leads the others by nine frames
    set_delays(629, 641, 300, 652);
    start_traffic(2, 4'h7, 29, 90);
    wait_ul_frames(30);
    // link 3 is enabled mid-traffic, well inside one of its frames
    wait_link_frame(3);
    wait_cycles(12);
    axil_write(A_CTRL, 32'hF3 | (32'(reg_shift) << 8));
    // errors that count but do not disturb sync, on every link
    for (int n = 0; n < NL; n++) begin
      err_word1[n] = 1'b1;
      err_iq[n] = 1'b1;
      err_idle[n] = 1'b1;
    end
    // link 2 loses sync near frame 240 and regains it two hyperframes later, after a confirm
    while (!(df_ptr[2] == 238 && df_ul_sync[2]))
      @(tick);
    wait_cycles(10);
    stop[2] = 1'b1;
    wait_cycles(150);
    stop[2] = 1'b0;
    // link 1 sees its next K28.5 flagged by the PCS and rides through it
    err_comma[1] = 1'b1;
    t = cycle;
    while (!df_ul_sync[2] && cycle < t + 24000)
      @(tick);
    if (err_comma[1])
      fail("bench: no K28.5 was flagged on link 1");
    // link 2 then sees its next K28.5 flagged the same way, two cycles after the last word of frame 255
    err_comma[2] = 1'b1;
    wait_ul_frames(40);
    while (err_comma[2] && cycle < t + 36000)
      @(tick);
    if (err_comma[2])
      fail("bench: no K28.5 was flagged on link 2");
    wait_cycles(100);
    expect_read(A_LINK + 12'h080, 32'h1, 32'(df_ul_sync[2]), "LINK_STATUS2 sync after a flagged K28.5");
    // a false K28.5 two cycles after the last word of frame 199 drops sync before that frame is published
    false_at[2] = 32 * 200;
    while (false_at[2] >= 0 && cycle < t + 48000)
      @(tick);
    if (false_at[2] >= 0)
      fail("bench: the false K28.5 never reached link 2");
    wait_cycles(100);
    expect_read(A_LINK + 12'h080, 32'h1, 32'(df_ul_sync[2]), "LINK_STATUS2 sync after a false K28.5");
    while (!df_ul_sync[2] && cycle < t + 60000)
      @(tick);
    wait_ul_frames(10);
    final_counters(1'b0);
  endtask

  // send one message on its own, starting right after a transmit frame was
  // checked, so that the frame being played is known when its header arrives
  // messages for frame P+1 whose last beat is taken ever closer to that frame's word 0
  task automatic dl_deadline_case();
    int span;
    int x;
    int w;
    int target;
    int w_target;
    int start;
    int last_beat;
    int ahead;
    bit played;
    bit zero;
    bit seen_late;
    logic [31:0] ok_before;
    logic [31:0] late_before;
    logic [31:0] ok_after;
    logic [31:0] late_after;
    set_delays(400, 405, 410, 415);
    start_traffic(3, 4'hF, 29, 60, 32'h0001);
    wait_played(8);
    dl_drain();
    // the page table model places messages only to within a frame, so frame data is checked here
    tm_skip_until = max_cycles;
    span = 36;
    seen_late = 1'b0;
    for (int k = 16; k >= 4; k--) begin
      axil_read(A_DL_RX_OK, ok_before);
      axil_read(A_DL_LATE, late_before);
      @(tick);
      while (cycle != tm_check_cycle)
        @(tick);
      x = pm_play;
      w = tm_w0;
      target = (x + 4) % 256;
      w_target = w + 4 * 36;
      start = w_target - k - span;
      queue_message(target, M_GOOD, 0, start);
      last_beat = -1;
      while (!(cycle == tm_check_cycle && tm_w0 >= w_target) && cycle < w_target + 200) begin
        @(tick);
        if (dl_handshake && s_axis_dl_tlast)
          last_beat = cycle;
      end
      if (tm_w0 != w_target || last_beat < 0) begin
        fail($sformatf("bench: frame for P=%0d began at %0d, expected %0d, last beat at %0d", target, tm_w0, w_target,
                       last_beat));
        break;
      end
      ahead = w_target - last_beat;
      if (k == 16)
        span = last_beat - start;
      else if (ahead != k) begin
        fail($sformatf("bench: last beat %0d cycles ahead of word 0, aimed at %0d", ahead, k));
        break;
      end
      played = 1'b1;
      zero = 1'b1;
      for (int i = 0; i < 30; i++) begin
        played &= tm_iq[i] === dl_tx_words[target * 30 + i];
        zero &= tm_iq[i] === 32'h0;
      end
      axil_read(A_DL_RX_OK, ok_after);
      axil_read(A_DL_LATE, late_after);
      $display("bench: message %0d with its last beat %0d cycles ahead of word 0: %s", target, ahead,
               played ? "played" : (late_after[15:0] != late_before[15:0] ? "late" : "lost"));
      // the manual leaves open whether a late message counts as received
      if (16'(ok_after - ok_before) != 16'(played) && 16'(ok_after - ok_before) != 16'd1)
        fail($sformatf("DL_RX_OK rose by %0d for one good message", 16'(ok_after - ok_before)));
      if (!played && !zero)
        fail($sformatf("frame for P=%0d carries neither its page nor zero IQ", target));
      if (played && late_after[15:0] != late_before[15:0])
        fail($sformatf("message %0d played and counted late", target));
      if (!played && 16'(late_after - late_before) != 16'd1)
        fail($sformatf("message %0d %0d cycles ahead counted in DL_RX_OK, neither played nor late", target, ahead));
      if (ahead >= 10 && !played)
        fail($sformatf("message %0d %0d cycles ahead of word 0 not played", target, ahead));
      if (ahead <= 7 && played)
        fail($sformatf("message %0d %0d cycles ahead of word 0 played, not late", target, ahead));
      if (seen_late && played)
        fail($sformatf("message %0d %0d cycles ahead played after a later one was late", target, ahead));
      seen_late |= !played;
    end
    if (!seen_late)
      fail("bench: no message was late, so the sweep never reached the frame start");
  endtask

  // ------------------------------------------------------------------
  // frame step case: messages placed to the cycle against word 0 of a frame

  // a good message as the sender and the depacketizer's throttle take it:
  // beats 0 to 3 back to back, then one beat every other cycle
  localparam int DL_BEAT2 = 2;
  localparam int DL_LAST = 33;
  localparam int DL_SPAN = 35;

  bit step_log = 1'b0;
  int step_w0;
  int step_free;
  int step_beat2;
  int step_plan_seq [$];
  int step_plan_start [$];
  int step_msg_beat2 [$];
  int step_msg_last [$];
  int step_frame_w0 [$];
  int step_frame_seq [$];

  // SEQ_ID whose page a transmit frame carries, -1 for zero IQ, -2 for anything else
  function automatic int frame_content();
    bit zero;
    bit same;
    zero = 1'b1;
    for (int i = 0; i < 30; i++)
      zero &= tm_iq[i] === 32'h0;
    if (zero)
      return -1;
    for (int s = 0; s < 256; s++) begin
      same = 1'b1;
      for (int i = 0; i < 30 && same; i++)
        same = tm_iq[i] === dl_tx_words[s * 30 + i];
      if (same)
        return s;
    end
    return -2;
  endfunction

  function automatic string content_name(input int content);
    if (content == -1)
      return "zero IQ";
    if (content < -1)
      return "neither a page nor zero IQ";
    return $sformatf("SEQ_ID %0d", content);
  endfunction

  // logged apart from the case, which is often inside an AXI4-Lite access
  always @(tick) begin
    if (step_log && dl_busy && dl_handshake) begin
      if (dl_beat == 2)
        step_beat2 = cycle;
      if (dl_beat == dl_beats - 1) begin
        step_msg_beat2.push_back(step_beat2);
        step_msg_last.push_back(cycle);
      end
    end
    if (step_log && cycle == tm_check_cycle) begin
      step_frame_w0.push_back(tm_w0);
      step_frame_seq.push_back(frame_content());
    end
  end

  function automatic int step_word0(input int j);
    return step_w0 + 36 * j;
  endfunction

  // frame index 0 is the frame whose last word was just checked
  task automatic step_start();
    @(tick);
    while (cycle != tm_check_cycle)
      @(tick);
    step_w0 = tm_w0;
    step_free = cycle + 2;
    step_plan_seq.delete();
    step_plan_start.delete();
    step_msg_beat2.delete();
    step_msg_last.delete();
    step_frame_w0.delete();
    step_frame_seq.delete();
    step_log = 1'b1;
  endtask

  // queue a good message with beat 0 at start, or as soon as the sender is free
  task automatic step_send(input int seq, input int start, input bit exact);
    if (exact && start < step_free)
      fail($sformatf("bench: SEQ_ID %0d cannot start at %0d, the sender is busy until %0d", seq % 256, start,
                     step_free));
    if (start < step_free)
      start = step_free;
    queue_message(seq % 256, M_GOOD, 0, start);
    step_plan_seq.push_back(seq % 256);
    step_plan_start.push_back(start);
    step_free = start + DL_SPAN;
  endtask

  // every message must have been taken exactly where it was planned
  task automatic step_check_placement();
    if (step_msg_last.size() != step_plan_start.size()) begin
      fail($sformatf("bench: %0d of %0d planned messages taken", step_msg_last.size(), step_plan_start.size()));
      return;
    end
    foreach (step_plan_start[m])
      if (step_msg_beat2[m] != step_plan_start[m] + DL_BEAT2 || step_msg_last[m] != step_plan_start[m] + DL_LAST)
        fail($sformatf("bench: SEQ_ID %0d took beat 2 at %0d and its last beat at %0d, planned %0d and %0d",
                       step_plan_seq[m], step_msg_beat2[m], step_msg_last[m], step_plan_start[m] + DL_BEAT2,
                       step_plan_start[m] + DL_LAST));
  endtask

  function automatic int step_frame(input int j);
    foreach (step_frame_w0[i])
      if (step_frame_w0[i] == step_word0(j))
        return step_frame_seq[i];
    return -3;
  endfunction

  // compare frames 1 to count - 1 with the pages expected in them
  task automatic step_check_frames(input int base, input int expected [64], input int count, input string notes [64]);
    int content;
    for (int j = 1; j < count; j++) begin
      content = step_frame(j);
      if (content == -3)
        fail($sformatf("bench: no transmit frame began at %0d", step_word0(j)));
      else if (content != expected[j])
        fail($sformatf("frame %0d%s carries %s, expected %s", (base + j) % 256, notes[j], content_name(content),
                       content_name(expected[j])));
    end
  endtask

  function automatic string played_in(input int base, input int seq, input int count);
    for (int j = 1; j < count; j++)
      if (step_frame(j) == seq)
        return $sformatf("played in frame %0d", (base + j) % 256);
    return "not played";
  endfunction

  // DL_RX_OK, DL_LATE, DL_EARLY, DL_DUPLICATE and DL_UNDERFLOW
  task automatic step_counters(output logic [15:0] value [5]);
    logic [11:0] addr [5];
    logic [31:0] data;
    addr = '{A_DL_RX_OK, A_DL_LATE, A_DL_EARLY, A_DL_DUP, A_DL_UNDER};
    for (int c = 0; c < 5; c++) begin
      axil_read(addr[c], data);
      value[c] = data[15:0];
    end
  endtask

  task automatic step_expect_counters(input logic [15:0] earlier [5], input logic [15:0] later [5],
                                      input int expected [5], input string what);
    string names [5];
    names = '{"DL_RX_OK", "DL_LATE", "DL_EARLY", "DL_DUPLICATE", "DL_UNDERFLOW"};
    $display("bench: %s: DL_RX_OK +%0d, DL_LATE +%0d, DL_EARLY +%0d, DL_DUPLICATE +%0d, DL_UNDERFLOW +%0d", what,
             later[0] - earlier[0], later[1] - earlier[1], later[2] - earlier[2], later[3] - earlier[3],
             later[4] - earlier[4]);
    for (int c = 0; c < 5; c++)
      if (16'(later[c] - earlier[c]) != 16'(expected[c]))
        fail($sformatf("%s: %s rose by %0d, expected %0d", what, names[c], 16'(later[c] - earlier[c]),
                       expected[c]));
  endtask

  // a frame step in the cycle of a message's check: SEQ_ID F + 31 and a second copy of SEQ_ID F with
  // their SEQ_ID beat 8 and 7 cycles before word 0 of frame F, then acquiring messages whose last beat
  // is 9 and 10 cycles before word 0
  task automatic dl_step_case();
    localparam int LEAD = 10;
    localparam int LAST_FED = 53;
    int base;
    int expected [64];
    string notes [64];
    int frame [4];
    int ahead [4];
    int seq [4];
    bit copy [4];
    int plan [4];
    int next;
    int start;
    int last;
    logic [15:0] opened [5];
    logic [15:0] earlier [5];
    logic [15:0] later [5];
    logic [15:0] dropped [4][3];
    string what [4];
    int totals [5];

    // stop playout at the next frame, then let it acquire again with underflow_limit 0
    dl_drain();
    axil_write(A_DL_CFG, 32'h0101);
    wait_cycles(36 * 4);
    axil_write(A_DL_CFG, 32'h0001);
    step_counters(opened);
    step_start();
    base = 100;
    for (int j = 0; j < 64; j++) begin
      expected[j] = -1;
      notes[j] = "";
    end

    // acquire in frame index 3, then skip frames to stream LEAD frames ahead
    step_send(base + 3, step_word0(3) - 30 - DL_LAST, 1'b0);
    expected[3] = (base + 3) % 256;
    frame = '{17, 19, 21, 23};
    ahead = '{8, 7, 8, 7};
    copy = '{1'b0, 1'b0, 1'b1, 1'b1};
    for (int k = 0; k < 4; k++) begin
      seq[k] = (base + frame[k] + (copy[k] ? 0 : 31)) % 256;
      what[k] = $sformatf("%sSEQ_ID %0d with its SEQ_ID beat %0d cycles before word 0 of frame %0d",
                          copy[k] ? "second " : string'(""), seq[k], ahead[k], (base + frame[k]) % 256);
      if (!copy[k]) begin
        expected[frame[k] + 31] = seq[k];
        notes[frame[k] + 31] = $sformatf(" (SEQ_ID beat %0d cycles before word 0 of frame %0d)", ahead[k],
                                         (base + frame[k]) % 256);
      end
    end
    next = 0;
    for (int g = LEAD + 3; g <= LAST_FED; g++) begin
      if (g == frame[0] + 31 || g == frame[1] + 31)
        continue;
      start = step_word0(g - LEAD) + 2;
      start = start < step_free ? step_free : start;
      while (next < 4 && start + DL_SPAN > step_word0(frame[next]) - ahead[next] - DL_BEAT2) begin
        step_send(seq[next], step_word0(frame[next]) - ahead[next] - DL_BEAT2, 1'b1);
        plan[next] = step_plan_start.size() - 1;
        next++;
        start = start < step_free ? step_free : start;
      end
      if (start + DL_LAST > step_word0(g) - 12)
        fail($sformatf("bench: the message for frame %0d would be taken too late", (base + g) % 256));
      step_send(base + g, start, 1'b0);
      expected[g] = (base + g) % 256;
    end
    if (next != 4)
      fail("bench: not every placed message was queued");

    // window counters after each placed message, read before the next one ends
    earlier = opened;
    for (int k = 0; k < next; k++) begin
      last = step_plan_start[plan[k]] + DL_LAST;
      while (cycle < last + 4)
        @(tick);
      step_counters(later);
      if (k < next - 1 && cycle >= step_plan_start[plan[k + 1]] + DL_LAST)
        fail($sformatf("bench: counters for SEQ_ID %0d read after the next placed message ended", seq[k]));
      for (int c = 0; c < 3; c++)
        dropped[k][c] = later[c + 1] - earlier[c + 1];
      if (dropped[k][0] != 16'(copy[k]) || dropped[k][1] != 0 || dropped[k][2] != 0)
        fail($sformatf("%s: DL_LATE, DL_EARLY and DL_DUPLICATE rose by %0d %0d %0d, expected %0d 0 0", what[k],
                       dropped[k][0], dropped[k][1], dropped[k][2], int'(copy[k])));
      earlier = later;
    end

    // stop at the first frame left without a page
    while (cycle < step_word0(LAST_FED - 2))
      @(tick);
    axil_write(A_DL_CFG, 32'h0101);
    if (cycle >= step_word0(LAST_FED + 1) - 12)
      fail("bench: underflow_limit 1 written after the last fed frame");
    while (cycle < step_word0(LAST_FED + 5))
      @(tick);
    step_counters(later);
    step_log = 1'b0;
    step_check_placement();
    for (int k = 0; k < 4; k++)
      $display("bench: %s: late %0d, early %0d, duplicate %0d%s", what[k], dropped[k][0], dropped[k][1],
               dropped[k][2], copy[k] ? string'("") : {", ", played_in(base, seq[k], LAST_FED + 5)});
    // every fed frame is one accepted message, and the stop counts one underflow
    totals = '{0, 2, 0, 0, 1};
    for (int j = 3; j <= LAST_FED; j++) begin
      totals[0] += int'(expected[j] >= 0);
      totals[4] += int'(expected[j] < 0);
    end
    step_expect_counters(opened, later, totals, "frame step, SEQ_ID beat 8 and 7 cycles ahead");
    step_check_frames(base, expected, LAST_FED + 5, notes);

    // acquire 10 cycles ahead and play on 9 ahead, then acquire 9 ahead once playout has stopped again
    step_counters(opened);
    step_start();
    base = 200;
    for (int j = 0; j < 64; j++) begin
      expected[j] = -1;
      notes[j] = "";
    end
    step_send(base + 3, step_word0(3) - 10 - DL_LAST, 1'b1);
    step_send(base + 4, step_word0(4) - 9 - DL_LAST, 1'b1);
    step_send(base + 9, step_word0(9) - 9 - DL_LAST, 1'b1);
    expected[3] = base + 3;
    expected[4] = base + 4;
    expected[9] = base + 9;
    notes[9] = " (acquired with its last beat 9 cycles before word 0)";
    notes[10] = notes[9];
    while (cycle < step_word0(13))
      @(tick);
    step_counters(later);
    step_log = 1'b0;
    step_check_placement();
    $display("bench: acquiring SEQ_ID %0d with its last beat 10 cycles before word 0 of frame %0d: %s", base + 3,
             base + 3, played_in(base, base + 3, 13));
    $display("bench: SEQ_ID %0d with its last beat 9 cycles before word 0 of frame %0d: %s", base + 4, base + 4,
             played_in(base, base + 4, 13));
    $display("bench: acquiring SEQ_ID %0d with its last beat 9 cycles before word 0 of frame %0d: %s", base + 9,
             base + 9, played_in(base, base + 9, 13));
    // playout stops at frames 205 and 210, each counting one underflow
    totals = '{3, 0, 0, 0, 2};
    step_expect_counters(opened, later, totals, "frame step, acquiring 10 and 9 cycles ahead");
    step_check_frames(base, expected, 13, notes);
  endtask

  // m_axis_ul_tready held low just after a frame leaves, so the next frame waits at its first beat
  task automatic ul_hold_case(input int hold_cycles, input int drops);
    int last;
    int seq [3];
    int frames;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    axil_read(A_UL_DROPS, drops_before);
    frames = ul_frames;
    @(tick);
    while (ul_frames == frames)
      @(tick);
    last = int'(ul_bytes[20]);
    tready_hold_low = 1'b1;
    drop_window_until = cycle + hold_cycles + 36 * 4;
    wait_cycles(hold_cycles);
    tready_hold_low = 1'b0;
    for (int i = 0; i < 3; i++) begin
      wait_ul_frames(1);
      seq[i] = int'(ul_bytes[20]);
    end
    axil_read(A_UL_DROPS, drops_after);
    $display("bench: tready low for %0d cycles after SEQ_ID %0d: SEQ_ID %0d %0d %0d, %0d dropped", hold_cycles, last,
             seq[0], seq[1], seq[2], 16'(drops_after - drops_before));
    if (16'(drops_after - drops_before) != 16'(drops))
      fail($sformatf("UL_DROP_COUNT rose by %0d with tready low for %0d cycles, expected %0d",
                     16'(drops_after - drops_before), hold_cycles, drops));
    if (seq[0] != (last + 1) % 256 || seq[1] != (last + 2) % 256 || seq[2] != (last + 3 + drops) % 256)
      fail($sformatf("uplink SEQ_ID %0d %0d %0d after %0d, expected %0d %0d %0d", seq[0], seq[1], seq[2], last,
                     (last + 1) % 256, (last + 2) % 256, (last + 3 + drops) % 256));
  endtask

  // bursts that find both frame slots full
  task automatic ul_drop_case();
    set_delays(400, 405, 410, 415);
    start_traffic(0, 4'hF, 29, 30);
    ul_frames = 0;
    wait_ul_frames(10);
    ul_hold_case(72, 1);
    wait_ul_frames(6);
    ul_hold_case(5 * 36, 4);
    wait_ul_frames(6);
    final_counters(1'b0);
  endtask

  task automatic send_alone(input int seq, input int kind, input int gap);
    dl_drain();
    queue_message(seq, kind, gap, 1);
    while (mq.size() > 0 || dl_busy)
      @(tick);
  endtask

  task automatic run_playout();
    int p;
    set_delays(400, 405, 410, 415);
    start_traffic(3, 4'hF, 29, 240, 32'h0814);
    wait_played(24);
    // the uplink stream stalls for ten frames: the frame FIFO fills and drops
    tready_hold_low = 1'b1;
    drop_window_until = cycle + 600;
    wait_cycles(360);
    tready_hold_low = 1'b0;
    // a lost message
    dl_stream = 1'b0;
    wait_cycles(1);
    dl_next_seq = (dl_next_seq + 1) % 256;
    dl_stream = 1'b1;
    wait_played(2);
    // late, duplicate, the page being played and its next use, early
    send_alone((play_estimate() + 253) % 256, M_GOOD, 0);
    send_alone((dl_next_seq + 255) % 256, M_GOOD, 0);
    send_alone(play_estimate(), M_GOOD, 0);
    send_alone((play_estimate() + 32) % 256, M_GOOD, 0);
    send_alone((play_estimate() + 40) % 256, M_GOOD, 0);
    // format errors, each aimed at a free page in the window
    for (int kind = M_ETHERTYPE; kind <= M_SIZE; kind++)
      send_alone(dl_next_seq, kind, 0);
    send_alone(dl_next_seq, M_GOOD, 0);
    dl_next_seq = (dl_next_seq + 1) % 256;
    dl_stream = 1'b1;
    wait_played(6);
    // a message whose frame starts playing while it arrives
    dl_drain();
    while (!pm_playing || ((dl_next_seq - pm_play + 256) % 256) != 2 || tm_w0_processed != tm_w0)
      @(tick);
    queue_message(dl_next_seq, M_GOOD, 8, 1);
    dl_next_seq = (dl_next_seq + 1) % 256;
    while (mq.size() > 0 || dl_busy)
      @(tick);
    if (pm_abandoned != 1)
      fail("bench: the slow message was not abandoned in the model, the scenario missed the frame start");
    // underflows until playout stops, then a fresh acquire
    wait_cycles(36 * (reg_underflow_limit + 4));
    if (pm_playing)
      fail("bench: playout model still playing after the underflow run");
    dl_next_seq = (dl_next_seq + 100) % 256;
    dl_stream = 1'b1;
    wait_played(6);
    // a jump of the sequence: all early, underflow and reacquire
    dl_stream = 1'b0;
    wait_cycles(1);
    dl_next_seq = (dl_next_seq + 90) % 256;
    dl_stream = 1'b1;
    wait_cycles(36 * 5);
    dl_drain();
    wait_cycles(36 * (reg_prefill + reg_underflow_limit + 6));
    if (pm_playing)
      fail("bench: playout model still playing after the jump");
    dl_stream = 1'b1;
    wait_played(6);
    final_counters(1'b0);
    dl_deadline_case();
    dl_step_case();
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] resp;
    bit taken;
    bit got;
    int slots;
    int frames_at_clear;
    int frames_before;
    logic [1:0] read_resp;
    logic [15:0] value;
    logic [15:0] expected_cfg;
    int accept_edge;
    int reset_edge;
    int answer_edge;
    set_delays(420, 430, 440, 450);
    start_traffic(1, 4'hF, 29, 20);
    wait_ul_frames(20);
    wait_played(4);

    // AXI4-Lite reset alone with a read answer held by rready, and accesses offered during it
    axil_slot();
    s_axil_rready = 1'b0;
    s_axil_araddr = A_ID;
    s_axil_arvalid = 1'b1;
    slots = 0;
    while (s_axil_arready !== 1'b1 && slots < 400) begin
      axil_slot();
      slots++;
    end
    axil_slot();
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && slots < 400) begin
      axil_slot();
      slots++;
    end
    if (s_axil_rvalid !== 1'b1)
      fail("no read answer before the AXI4-Lite reset");
    axil_aresetn = 1'b0;
    wait_cycles(6);
    s_axil_araddr = A_DL_CFG;
    s_axil_arvalid = 1'b1;
    s_axil_awaddr = A_DL_CFG;
    s_axil_wdata = 32'h0000FFFF;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    for (int i = 0; i < 40; i++) begin
      @(tick);
      if (axil_aclk && (s_axil_rvalid !== 1'b0 || s_axil_bvalid !== 1'b0))
        fail("AXI4-Lite answer still valid in AXI4-Lite reset");
      if (axil_aclk && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
        fail("AXI4-Lite ready outputs not 0 with accesses offered in AXI4-Lite reset");
    end
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_rready = 1'b1;
    wait_cycles(4);
    axil_aresetn = 1'b1;
    wait_cycles(8);
    expect_read(A_DL_CFG, 32'hFF1F, 32'h0804, "DL_CFG after accesses offered in AXI4-Lite reset");

    // AXI4-Lite reset alone with a counter clear outstanding
    frames_before = ul_frames;
    axil_write_issue(A_UL_FRAMES, 32'h0, 4'hF, taken);
    frames_at_clear = ul_frames;
    axil_aresetn = 1'b0;
    wait_cycles(6);
    for (int i = 0; i < 300; i++) begin
      @(tick);
      if (axil_aclk && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
        fail("AXI4-Lite ready outputs not 0 in AXI4-Lite reset");
    end
    axil_issued_writes = 0;
    axil_issued_reads = 0;
    axil_b_seen = 0;
    axil_r_seen = 0;
    @(tick);
    axil_aresetn = 1'b1;
    // an access in the first cycle after the reset
    axil_write_full(A_DL_CFG, 32'h0805, 4'hF, resp);
    if (resp != 2'b00)
      fail($sformatf("write after AXI4-Lite reset answered %0d", resp));
    expect_read(A_DL_CFG, 32'hFF1F, 32'h0805, "DL_CFG written after AXI4-Lite reset");
    wait_cycles(36 * 20);
    axil_read(A_UL_FRAMES, data);
    if (!((data >= 32'(ul_frames - frames_at_clear - 1) && data <= 32'(ul_frames - frames_before + 1)) ||
          (data >= 32'(ul_frames - 1) && data <= 32'(ul_frames + 1))))
      fail($sformatf("UL_FRAME_COUNT reads %0d: the clear was lost in part or repeated (%0d frames since it)",
                     data, ul_frames - frames_at_clear));
    expect_read(A_CTRL, 32'h3FF, 32'h1F3 & 32'h3FF, "CTRL after AXI4-Lite reset");

    // core reset alone, mid-traffic, with a write outstanding
    while (!quiet_for_commas(cycle, 600, 150))
      @(tick);
    dl_drain();
    axil_write_issue(A_DL_CFG, 32'h0A10, 4'hF, taken);
    core_rst_n = 1'b0;
    axil_write_response(resp, got, slots);
    if (!got)
      fail("the write outstanding at core reset was not answered");
    else
      $display("bench: the write outstanding at core reset was answered %s", resp == 2'b00 ? "OKAY" : "SLVERR");
    wait_cycles(12);
    axil_read_full(A_ID, data, resp, slots);
    if (resp != 2'b10 || data != 0)
      fail($sformatf("read in core reset answered %0d with %h, expected SLVERR and 0", resp, data));
    if (slots > 6)
      fail($sformatf("read in core reset took %0d cycles", slots));
    axil_write_full(A_CTRL, 32'h1F3, 4'hF, resp);
    if (resp != 2'b10)
      fail($sformatf("write in core reset answered %0d, expected SLVERR", resp));
    wait_cycles(200);
    restart_models();
    // an access in the first cycle after the reset ends
    axil_slot();
    core_rst_n = 1'b1;
    // accesses from the first cycle after the reset ends: SLVERR means not done, OKAY means done once
    expected_cfg = 16'h0804;
    for (int i = 0; i < 6; i++) begin
      value = 16'h0610 + 16'(i);
      axil_write_full(A_DL_CFG, 32'(value), 4'hF, resp);
      if (i == 0)
        $display("bench: the write in the first cycle after core reset was answered %s", resp == 2'b00 ? "OKAY" : "SLVERR");
      if (resp == 2'b00)
        expected_cfg = value;
      axil_read_full(A_DL_CFG, data, read_resp, slots);
      if (read_resp == 2'b00 && data[15:0] != expected_cfg)
        fail($sformatf("DL_CFG reads %h after a write answered %0d, expected %h", data[15:0], resp, expected_cfg));
      else if (read_resp != 2'b00 && data != 0)
        fail("a read answered SLVERR returns data");
    end
    axil_read_full(A_DL_CFG, data, read_resp, slots);
    if (read_resp != 2'b00 || data[15:0] != expected_cfg)
      fail($sformatf("DL_CFG reads %h (response %0d) after the core reset, expected %h", data[15:0], read_resp,
                     expected_cfg));
    if (expected_cfg == 16'h0804)
      fail("no access was served after the core reset ended");
    expect_read(A_CTRL, 32'h3FF, 32'h0, "CTRL after core reset: no write repeated or invented");
    expect_read(A_UL_FRAMES, 32'hFFFF, 32'h0, "UL_FRAME_COUNT after core reset");
    axil_write(A_DL_CFG, 32'h0804);
    program_uplink(1, 4'hF, 30);
    dl_stream = 1'b1;
    wait_ul_frames(20);
    wait_played(6);
    final_counters(1'b0);
    bist_core_reset();
    short_core_resets();
    axil_short_reset();

    // short core resets against a write in flight, links quiet
    // The core registers are reset at the third edge after the pin falls, two for the synchronizer
    // and one of their own. A write accepted before that edge and answered after it must get SLVERR.
    for (int n = 0; n < NL; n++)
      stop[n] = 1'b1;
    for (int width = 1; width <= 2; width++)
      for (int offset = 0; offset < 12; offset++) begin
        value = 16'(((4 + width) << 8) | (offset + 1));
        axil_slot();
        fork
          axil_write_full(A_DL_CFG, 32'(value), 4'hF, resp);
          begin
            wait_cycles(offset);
            core_rst_n = 1'b0;
            reset_edge = cycle + 3;
            wait_cycles(width);
            core_rst_n = 1'b1;
          end
          begin
            while (s_axil_awready !== 1'b1)
              @(tick);
            accept_edge = cycle;
            while (s_axil_bvalid !== 1'b1)
              @(tick);
            answer_edge = cycle;
          end
        join
        shadow_reset();
        wait_cycles(40);
        axil_read(A_DL_CFG, data);
        if (accept_edge < reset_edge && reset_edge < answer_edge && resp != 2'b10)
          fail($sformatf("a write outstanding at a %0d-cycle core reset was answered %0d", width, resp));
        if (resp == 2'b00 && data[15:0] != value && data[15:0] != 16'h0804)
          fail($sformatf("DL_CFG reads %h after a write of %h answered OKAY", data[15:0], value));
      end
  endtask


  // core reset in BIST mode, mid-march: BIST ends, and every block starts as after any core reset
  task automatic bist_core_reset();
    int march_start;
    dl_drain();
    bist_march(40);
    march_start = cycle;
    wait_cycles(2000);
    while (!quiet_for_commas(cycle, 600, 150) && cycle < march_start + 8000)
      @(tick);
    expect_read(A_BIST_DONE, 32'h1F, 32'h0, "BIST_DONE in the march before a core reset");

    core_rst_n = 1'b0;
    bist_mode = 1'b0;
    bist_quiet = 1'b0;
    bist_zero_from = 1 << 30;
    wait_cycles(12);
    restart_models();
    axil_slot();
    core_rst_n = 1'b1;
    wait_cycles(8);
    expect_read(A_BIST_CTRL, 32'h3, 32'h0, "BIST_CTRL after a core reset in BIST mode");
    expect_read(A_BIST_DONE, 32'h1F, 32'h0, "BIST_DONE after a core reset in BIST mode");
    expect_read(A_BIST_FAIL, 32'hFFFFF, 32'h0, "BIST_FAIL after a core reset in BIST mode");
    program_uplink(1, 4'hF, 29);
    dl_stream = 1'b1;
    wait_ul_frames(20);
    wait_played(6);
    final_counters(1'b0);
  endtask

  // short core resets across the uplink burst, every hold from the minimum up
  task automatic short_core_resets();
    int hold;
    for (int pulse = -1; pulse < 14; pulse++) begin
      hold = pulse < 0 ? 12 : 2 + pulse % 7;
      if (pulse >= 0) begin
        while (m_axis_ul_tvalid === 1'b1)
          @(tick);
        while (m_axis_ul_tvalid !== 1'b1)
          @(tick);
        wait_cycles((5 * pulse) % 36);
      end
      core_rst_n = 1'b0;
      wait_cycles(hold);
      core_rst_n = 1'b1;
      wait_cycles(20);
      restart_models();
      program_uplink(1, 4'hF, 29);
      wait_ul_frames(4);
    end
    wait_ul_frames(10);
    final_counters(1'b0);
  endtask

  // two-cycle AXI4-Lite reset with a response held, read then write
  task automatic axil_short_reset();
    bit write;
    for (int kind = 0; kind < 2; kind++) begin
      write = (kind == 1);
      axil_slot();
      s_axil_rready = 1'b0;
      s_axil_bready = 1'b0;
      if (write) begin
        s_axil_awaddr = A_DL_CFG;
        s_axil_wdata = 32'h0804;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        while (s_axil_awready !== 1'b1)
          axil_slot();
        axil_slot();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        while (s_axil_bvalid !== 1'b1)
          axil_slot();
      end else begin
        s_axil_araddr = A_ID;
        s_axil_arvalid = 1'b1;
        while (s_axil_arready !== 1'b1)
          axil_slot();
        axil_slot();
        s_axil_arvalid = 1'b0;
        while (s_axil_rvalid !== 1'b1)
          axil_slot();
      end

      // values seen here are sampled at the next edge
      axil_aresetn = 1'b0;
      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
        #1;
        if (s_axil_rvalid !== 1'b0 || s_axil_bvalid !== 1'b0)
          fail($sformatf("AXI4-Lite response valid at edge %0d of a two-cycle AXI4-Lite reset", edge_count));
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          fail($sformatf("AXI4-Lite ready high at edge %0d of a two-cycle AXI4-Lite reset", edge_count));
        axil_slot();
        if (edge_count == 2)
          axil_aresetn = 1'b1;
      end
      s_axil_rready = 1'b1;
      s_axil_bready = 1'b1;
      expect_read(A_ID, 32'h0, 32'h0, "read after a two-cycle AXI4-Lite reset");
    end
  endtask

  // no uplink beat from a BIST exit until a link is back in sync
  bit ul_quiet_watch = 1'b0;

  always @(tick)
    if (ul_quiet_watch && m_axis_ul_tvalid === 1'b1)
      fail("uplink beat after a BIST exit before any link is back in sync");

  task automatic bist_exit_quiet();
    logic [31:0] data;
    int march_start;
    int limit;
    set_delays(400, 400, 440, 450);
    ul_frames = 0;
    ul_last_cycle.delete();
    start_traffic(0, 4'h3, 29, 140);
    wait_ul_frames(200);
    dl_drain();

    bist_march(46);
    march_start = cycle;
    do begin
      wait_cycles(20);
      axil_read(A_BIST_DONE, data);
    end while (data[4:0] != 5'h1F && cycle < march_start + 10240 + 400);
    if (data[4:0] != 5'h1F)
      fail($sformatf("BIST_DONE reads %h after the march", data));
    expect_read(A_BIST_FAIL, 32'hFFFFF, 32'h0, "BIST_FAIL");

    ul_quiet_watch = 1'b1;
    bist_leave();
    limit = cycle + 40000;
    while (!df_ul_sync[0] && !df_ul_sync[1] && cycle < limit)
      @(tick);
    ul_quiet_watch = 1'b0;
    if (!df_ul_sync[0] && !df_ul_sync[1])
      fail("no link back in sync after the BIST exit");

    dl_stream = 1'b1;
    wait_ul_frames(10);
    wait_played(4);
    final_counters(1'b0);
  endtask

  // ------------------------------------------------------------------
  // hyperframe sync, every case in one run or the one named by +case=
  task automatic wait_comma(input int n);
    int count;
    int start;
    count = comma_sent[n];
    start = cycle;
    while (comma_sent[n] == count && cycle < start + 10000)
      @(tick);
    if (comma_sent[n] == count)
      fail($sformatf("bench: no K28.5 reached link %0d", n));
  endtask

  task automatic wait_false(input int n);
    int start;
    start = cycle;
    while (false_at[n] >= 0 && cycle < start + 12000)
      @(tick);
    if (false_at[n] >= 0)
      fail($sformatf("bench: the false K28.5 never reached link %0d", n));
  endtask

  task automatic wait_frame_of(input int n, input int x);
    int start;
    start = cycle;
    while (!(df_sync[n] && df_frame[n] == x) && cycle < start + 20000)
      @(tick);
    if (!df_sync[n])
      fail($sformatf("bench: link %0d never reached frame %0d in sync", n, x));
  endtask

  task automatic expect_link_sync(input int n, input string what);
    bit expected;
    expected = df_ul_sync[n];
    expect_read(A_LINK + 12'(64 * n), 32'h1, 32'(expected), $sformatf("LINK_STATUS%0d %s", n, what));
    expect_read(A_LINK + 12'(64 * n) + 12'h18, 32'hFFFF, 32'(df_losses[n]), $sformatf("SYNC_LOSS_COUNT%0d %s", n, what));
  endtask

  // traffic until every link is in sync and summed
  task automatic sync_start(input int d0, input int d1, input int d2, input int d3);
    int start;
    bit all_in;
    set_delays(d0, d1, d2, d3);
    start_traffic(0, 4'hF, 29, 40);
    expect_read(A_ALIGN_STATUS, 32'h20000, 32'h0, "ALIGN_STATUS.saturated after a core reset");
    ul_frames = 0;
    ul_last_cycle.delete();
    start = cycle;
    do begin
      @(tick);
      all_in = 1'b1;
      for (int n = 0; n < NL; n++)
        all_in &= df_ul_sync[n] && al_joined[model_index()][n];
    end while (!all_in && cycle < start + 30000);
    if (!all_in)
      fail("bench: the links did not all take sync");
    wait_ul_frames(8);
    for (int n = 0; n < NL; n++)
      left_out[n] = 0;
  endtask

  task automatic expect_summed(input int n, input string what);
    if (left_out[n] != 0)
      fail($sformatf("bench: the model left link %0d out of %0d frames %s", n, left_out[n], what));
  endtask

  task automatic expect_full_rate(input string what);
    int from;
    from = cycle;
    wait_cycles(36 * 32);
    if (count_in(ul_last_cycle, from, 36 * 32) < 32)
      fail($sformatf("uplink rate fell to %0d frames in 32 frame times %s", count_in(ul_last_cycle, from, 36 * 32), what));
  endtask

  // one bad expected K28.5 costs no sample
  task automatic case_ride_one();
    sync_start(400, 410, 420, 430);
    wait_frame_of(0, 200);
    err_comma[0] = 1'b1;
    wait_comma(0);
    wait_cycles(200);
    expect_link_sync(0, "after a flagged K28.5");
    expect_full_rate("after a flagged K28.5 on link 0");
    expect_summed(0, "around a flagged K28.5");
    final_counters(1'b1);
  endtask

  // two in a row keep sync, and a good one between clears the count, on every link
  task automatic case_ride_two();
    sync_start(400, 410, 420, 430);
    wait_frame_of(3, 200);
    err_comma = '{default: 1'b1};
    wait_comma(3);
    wait_comma(3);
    drop_comma = '{default: 1'b1};
    wait_comma(3);
    err_comma = '{default: 1'b1};
    wait_comma(3);
    wait_cycles(200);
    for (int n = 0; n < NL; n++) begin
      expect_link_sync(n, "after a missing and a flagged K28.5");
      expect_summed(n, "around two bad K28.5");
    end
    expect_align_status("ALIGN_STATUS after two bad K28.5 on every link");
    expect_full_rate("after two bad K28.5 on every link");
    final_counters(1'b1);
  endtask

  // the third in a row drops sync, which returns after a confirm
  task automatic case_third();
    sync_start(400, 410, 420, 430);
    wait_frame_of(0, 200);
    drop_comma[0] = 1'b1;
    wait_comma(0);
    err_comma[0] = 1'b1;
    wait_comma(0);
    drop_comma[0] = 1'b1;
    wait_comma(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, "after the third bad K28.5");
    expect_align_status("ALIGN_STATUS after the third bad K28.5 on link 0");
    wait_comma(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, "a hyperframe after the third bad K28.5");
    wait_comma(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, "two hyperframes after the third bad K28.5");
    if (!df_ul_sync[0])
      fail("bench: link 0 did not return two hyperframes after the third bad K28.5");
    wait_ul_frames(8);
    final_counters(1'b1);
  endtask

  // Out of sync a false K28.5 starts a confirm that publishes nothing. A second one restarts
  // it, the true K28.5 after them is flagged, so the confirm fails and the next true one starts afresh.
  task automatic case_false_search();
    sync_start(400, 410, 420, 430);
    wait_frame_of(0, 100);
    stop[0] = 1'b1;
    wait_cycles(150);
    stop[0] = 1'b0;
    false_at[0] = 32 * 200 + 7;
    wait_false(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, "after a false K28.5 out of sync");
    false_at[0] = 32 * 230 + 9;
    wait_false(0);
    err_comma[0] = 1'b1;
    wait_comma(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, "after a flagged K28.5 in confirm");
    wait_comma(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, "after the confirm failed and restarted");
    expect_align_status("ALIGN_STATUS with link 0 in confirm");
    wait_comma(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, "once the true K28.5 is confirmed");
    if (!df_ul_sync[0])
      fail("bench: link 0 did not take sync after the false K28.5");
    wait_ul_frames(8);
    final_counters(1'b1);
  endtask

  // A false K28.5 in sync loses the frames up to the true one, and sync returns there. A second
  // one before the true K28.5 moves the confirm of the new position but not the old count.
  task automatic case_false_sync();
    sync_start(400, 410, 420, 430);
    for (int n = 0; n < NL; n++)
      false_at[n] = 32 * (100 + n) + 5;
    wait_false(3);
    wait_cycles(36 * 10);
    for (int n = 0; n < NL; n++)
      expect_link_sync(n, "after a false K28.5 in sync");
    expect_align_status("ALIGN_STATUS after a false K28.5 on every link");
    for (int n = 0; n < NL; n++)
      false_at[n] = 32 * (150 + n) + 9;
    wait_false(3);
    wait_cycles(36 * 10);
    expect_link_sync(0, "after a second false K28.5");
    wait_comma(3);
    wait_cycles(36 * 10);
    for (int n = 0; n < NL; n++) begin
      expect_link_sync(n, "at the old position after a false K28.5");
      if (!df_ul_sync[n])
        fail($sformatf("bench: link %0d did not return at the old position", n));
      left_out[n] = 0;
    end
    expect_full_rate("after the links returned");
    for (int n = 0; n < NL; n++)
      expect_summed(n, "after it returned");
    final_counters(1'b1);
  endtask

  // The PCS slips just before a K28.5, first losing five cycles of words and then repeating five.
  // An early K28.5 drops sync at once. A late one leaves the expected K28.5 missing, which is
  // ridden through, and drops sync where it comes. Each new position is taken a hyperframe later.
  task automatic case_slip();
    sync_start(400, 410, 420, 430);
    wait_frame_of(0, 255);
    while (df_word[0] < 8)
      @(tick);
    delay[0] -= 5;
    wait_comma(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, "after an early K28.5");
    wait_comma(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, "a hyperframe after an early K28.5");
    if (!df_ul_sync[0])
      fail("bench: link 0 did not take the position of the early K28.5");
    wait_frame_of(0, 255);
    while (df_word[0] < 8)
      @(tick);
    delay[0] += 5;
    last_sent[0] -= 5;
    wait_comma(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, "after a late K28.5");
    wait_comma(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, "a hyperframe after a late K28.5");
    if (!df_ul_sync[0])
      fail("bench: link 0 did not take the position of the late K28.5");
    wait_ul_frames(8);
    final_counters(1'b1);
  endtask

  // a pause of 72 cycles between frames keeps sync, 73 drop it, and sync returns after a confirm
  task automatic case_stall();
    sync_start(400, 410, 420, 430);
    wait_frame_of(0, 40);
    wait_link_frame(0);
    wait_cycles(4);
    delay[0] += 36;
    wait_cycles(200);
    expect_link_sync(0, "after a pause of one frame time");
    wait_link_frame(0);
    wait_cycles(4);
    delay[0] += 37;
    wait_cycles(200);
    expect_link_sync(0, "after a pause of one frame time and a cycle");
    wait_comma(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, "at the K28.5 after the time-out");
    wait_comma(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, "a hyperframe after the time-out");
    if (!df_ul_sync[0])
      fail("bench: link 0 did not return after the time-out");
    wait_ul_frames(8);
    final_counters(1'b1);
  endtask

  // Every link loses sync within three cycles of the last word of frame 99, so none publishes it and
  // the aligner goes idle before reading it. A one-cycle slip takes the idle cycle out on link 0, so
  // its false K28.5 comes in the next cycle. Links 1 and 3 see theirs two cycles on and link 2 three.
  task automatic case_withdrawn();
    sync_start(400, 410, 420, 430);
    wait_frame_of(0, 90);
    false_at = '{32 * 100, 32 * 100, 32 * 100 + 1, 32 * 100};
    wait_frame_of(0, 100);
    delay[0] -= 1;
    wait_false(3);
    wait_cycles(36 * 10);
    for (int n = 0; n < NL; n++)
      expect_link_sync(n, "after a false K28.5 right after a frame");
    expect_align_status("ALIGN_STATUS with every link out of sync after a frame");
    wait_comma(3);
    wait_cycles(36 * 10);
    for (int n = 0; n < NL; n++) begin
      expect_link_sync(n, "at the old position after a withdrawn frame");
      if (!df_ul_sync[n])
        fail($sformatf("bench: link %0d did not return after the withdrawn frame", n));
      left_out[n] = 0;
    end
    expect_full_rate("after every link withdrew a frame");
    for (int n = 0; n < NL; n++)
      expect_summed(n, "after the withdrawn frame");
    final_counters(1'b1);
  endtask

  // With a long round trip a K28.5 sent before the restart is still on the line after it, and
  // lands where the confirm cut short by the restart expects it. It must start a new confirm only.
  task automatic restart_in_confirm(input bit bist, input string what);
    int start;
    set_delays(1200, 1210, 1220, 1230);
    start_traffic(0, 4'hF, 29, 40);
    ul_frames = 0;
    ul_last_cycle.delete();
    start = cycle;
    while (tm_g < 1 && cycle < start + 12000)
      @(tick);
    wait_cycles(60);
    if (!(df_confirm[0] && !df_sync[0]))
      fail($sformatf("bench: link 0 is not in confirm at the %s", what));
    if (bist) begin
      dl_drain();
      bist_mode = 1'b1;
      axil_write(A_BIST_CTRL, 32'h1);
      bist_zero_from = cycle + 40;
      wait_cycles(40);
      bist_quiet = 1'b1;
      wait_cycles(40);
      bist_leave();
      dl_stream = 1'b1;
    end
    else begin
      dl_drain();
      start_traffic(0, 4'hF, 29, 40);
    end
    wait_comma(0);
    wait_cycles(45);
    expect_link_sync(0, $sformatf("after a K28.5 sent before the %s", what));
    wait_comma(0);
    wait_comma(0);
    wait_cycles(36 * 10);
    expect_link_sync(0, $sformatf("a hyperframe after the %s", what));
    if (!df_ul_sync[0])
      fail($sformatf("bench: link 0 did not take sync after the %s", what));
    wait_ul_frames(8);
    final_counters(1'b0);
  endtask

  // every idle word in these cases is a clean K28.5, which must count for nothing
  task automatic run_sync();
    string only;
    string names [10] = '{"ride_one", "ride_two", "third", "false_search", "false_sync", "slip", "stall",
                          "reset_confirm", "bist_confirm", "withdrawn"};
    int earlier;
    bit found;
    if (!$value$plusargs("case=%s", only))
      only = "";
    max_cycles = 400000;
    found = only == "";
    for (int n = 0; n < NL; n++)
      idle_comma[n] = 1'b1;
    foreach (names[i]) begin
      if (only != "" && only != names[i])
        continue;
      found = 1'b1;
      $display("bench: %0d case %s", cycle, names[i]);
      earlier = fails;
      case (names[i])
        "ride_one": case_ride_one();
        "ride_two": case_ride_two();
        "third": case_third();
        "false_search": case_false_search();
        "false_sync": case_false_sync();
        "slip": case_slip();
        "stall": case_stall();
        "reset_confirm": restart_in_confirm(1'b0, "core reset");
        "bist_confirm": restart_in_confirm(1'b1, "BIST exit");
        "withdrawn": case_withdrawn();
        default: ;
      endcase
      $display("bench: %0d case %s %s", cycle, names[i], fails == earlier ? "passed" : "failed");
    end
    if (!found)
      fail({"unknown case ", only});
  endtask

  // ------------------------------------------------------------------
  initial begin
    $readmemh("tests/cases/ul_rx_words.hex", ul_words);
    $readmemh("tests/cases/ul_expect.hex", ul_expect);
    $readmemh("tests/cases/dl_payload.hex", dl_payload);
    $readmemh("tests/cases/dl_tx_words.hex", dl_tx_words);
    if (!$value$plusargs("fails=%d", fails_shown))
      fails_shown = 30;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    python_check = 1'b0;
    for (int n = 0; n < NL; n++) begin
      stop[n] = 1'b0;
      err_comma[n] = 1'b0;
      err_word1[n] = 1'b0;
      err_iq[n] = 1'b0;
      err_idle[n] = 1'b0;
      drop_comma[n] = 1'b0;
      idle_comma[n] = 1'b0;
      false_at[n] = -1;
      tx_pos[n] = -1;
      tx_g[n] = -1;
      last_sent[n] = -1;
      comma_sent[n] = 0;
      df_losses[n] = 0;
      df_rx_errors[n] = 0;
      df_hfn[n] = 0;
      df_publish_cycle[n] = 0;
      rx_valid[n] = 1'b0;
      rx_data[n] = '0;
      rx_k[n] = '0;
      rx_err[n] = 1'b0;
      for (int i = 0; i < LINE; i++)
        line_time[n][i] = -1;
      radio_reset_model(n);
    end
    shadow_reset();
    aligner_reset();
    playout_clear();
    playout_counts_reset();
    case (test_name)
      "workload": run_workload();
      "registers": run_registers();
      "mbist": run_mbist();
      "resets": run_resets();
      "resync": run_resync();
      "stall": run_stall();
      "bist_entry": run_bist_entry();
      "playout": run_playout();
      "skew_29_9": run_skew(400, 700, 1100, 1476, 2);
      "skew_30_5": run_skew_early();
      "round_trip": run_round_trip();
      "sync": run_sync();
      default: fail({"unknown test ", test_name});
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", fails);
    $finish;
  end

endmodule
