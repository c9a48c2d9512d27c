module fhg_top
  import fhg_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axil_aclk,
  input  logic        axil_aresetn,

  input  logic [31:0] cpri0_rx_data,
  input  logic [3:0]  cpri0_rx_k,
  input  logic        cpri0_rx_err,
  input  logic        cpri0_rx_valid,
  output logic [31:0] cpri0_tx_data,
  output logic [3:0]  cpri0_tx_k,
  output logic        cpri0_tx_valid,

  input  logic [31:0] cpri1_rx_data,
  input  logic [3:0]  cpri1_rx_k,
  input  logic        cpri1_rx_err,
  input  logic        cpri1_rx_valid,
  output logic [31:0] cpri1_tx_data,
  output logic [3:0]  cpri1_tx_k,
  output logic        cpri1_tx_valid,

  input  logic [31:0] cpri2_rx_data,
  input  logic [3:0]  cpri2_rx_k,
  input  logic        cpri2_rx_err,
  input  logic        cpri2_rx_valid,
  output logic [31:0] cpri2_tx_data,
  output logic [3:0]  cpri2_tx_k,
  output logic        cpri2_tx_valid,

  input  logic [31:0] cpri3_rx_data,
  input  logic [3:0]  cpri3_rx_k,
  input  logic        cpri3_rx_err,
  input  logic        cpri3_rx_valid,
  output logic [31:0] cpri3_tx_data,
  output logic [3:0]  cpri3_tx_k,
  output logic        cpri3_tx_valid,

  output logic [63:0] m_axis_ul_tdata,
  output logic [7:0]  m_axis_ul_tkeep,
  output logic        m_axis_ul_tlast,
  output logic        m_axis_ul_tvalid,
  input  logic        m_axis_ul_tready,

  input  logic [63:0] s_axis_dl_tdata,
  input  logic [7:0]  s_axis_dl_tkeep,
  input  logic        s_axis_dl_tlast,
  input  logic        s_axis_dl_tuser,
  input  logic        s_axis_dl_tvalid,
  output logic        s_axis_dl_tready,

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

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic        scan_clk_top,
  input  logic        scan_clk_link0,
  input  logic        scan_clk_link1,
  input  logic        scan_clk_link2,
  input  logic        scan_clk_link3
);

  // clock roots
  logic clk;
  logic axil_clk;

  fhg_clk_mux u_clk_mux_core (
    .func_clk(core_clk),
    .test_clk(scan_clk_top),
    .test_mode(test_mode),
    .clk_out(clk)
  );

  fhg_clk_mux u_clk_mux_axil (
    .func_clk(axil_aclk),
    .test_clk(scan_clk_top),
    .test_mode(test_mode),
    .clk_out(axil_clk)
  );

  // resets
  logic rst_n;
  logic axil_rst_n;

  fhg_reset_sync u_reset_sync_core (
    .clk(clk),
    .rst_n_async(core_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n)
  );

  // Each partition's reset passes one more register, which the flow places
  // beside the partition's rst_n pin. Until run 17 that register stood inside
  // the partition, and the synchronized reset crossed the top and the
  // partition's input delay to it in one cycle: flat timing read -0.158 ns of
  // setup to u_link0/reset_sampled. The partitions still leave reset one edge
  // after the top's logic, as before. The four copies are kept apart, since
  // synthesis would merge equal registers.
  logic [NUM_LINKS-1:0] link_rst_n;

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_link_reset
    logic retimed;

    (* keep *)
    always_ff @(posedge clk) retimed <= rst_n;

    // held inactive in scan, as the synchronizer's output is
    assign link_rst_n[i] = retimed | test_mode;
  end

  fhg_reset_sync u_reset_sync_axil (
    .clk(axil_clk),
    .rst_n_async(axil_aresetn),
    .test_mode(test_mode),
    .rst_n_sync(axil_rst_n)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // register access
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  fhg_axil_slave u_axil_slave (
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .axil_rst_n_pin(axil_aresetn || test_mode),
    .core_clk(clk),
    .core_rst_n(rst_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wstrb(reg_wstrb),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  logic                       ul_enable;
  logic                       dl_enable;
  logic [NUM_LINKS-1:0]       link_enable;
  logic [1:0]                 comb_shift;
  logic [4:0]                 late_limit;
  logic [47:0]                ul_dst_mac;
  logic [47:0]                ul_src_mac;
  logic [15:0]                ul_pc_id;
  logic [15:0]                dl_pc_id;
  logic [4:0]                 prefill;
  logic [7:0]                 underflow_limit;
  logic                       bist_mode;
  logic                       mbist_start;
  logic [NUM_LINKS-1:0]       tx_enable;
  logic [NUM_LINKS-1:0]       delay_clear;

  // partition status
  logic [NUM_LINKS-1:0]       ul_sync;
  logic [NUM_LINKS-1:0][7:0]  ul_wr_frame;
  logic [NUM_LINKS-1:0][31:0] ul_rd_data;
  logic [NUM_LINKS-1:0][15:0] delay_last;
  logic [NUM_LINKS-1:0][15:0] delay_min;
  logic [NUM_LINKS-1:0][15:0] delay_max;
  logic [NUM_LINKS-1:0][7:0]  rx_hfn;
  logic [NUM_LINKS-1:0][11:0] rx_bfn;
  logic [NUM_LINKS-1:0]       rx_err;
  logic [NUM_LINKS-1:0]       sync_loss;
  logic [NUM_LINKS-1:0]       link_bist_done;
  logic [NUM_LINKS-1:0][3:0]  link_bist_fail;

  // memory bist mode, reaching the engines only once the uplink reads have drained
  logic bist_hold;
  logic bist_entered;
  logic mbist_en;
  logic top_func_hold;
  logic align_busy;
  logic pipeline_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      bist_entered <= 1'b0;
    end else if (!align_busy && !pipeline_busy) begin
      bist_entered <= 1'b1;
    end
  end

  // last cell before the partition ports, because case analysis holds its output
  assign mbist_en = bist_entered && !test_mode;

  assign bist_hold = bist_mode || top_func_hold;

  // top datapath, restarted on bist exit
  logic       bist_restart;
  logic [1:0] restart_stretch;
  logic       datapath_rst_n;

  // The partitions see mbist_en through a boundary register and clear their
  // status a cycle or two after this engine. Hold the restart until then, so
  // that no block here samples pre-bist ul_sync or ul_wr_frame after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_stretch <= '0;
    end else begin
      restart_stretch <= {restart_stretch[0], bist_restart};
    end
  end

  assign datapath_rst_n = rst_n && !bist_restart && !(|restart_stretch);

  // transmit timing and broadcast
  logic        lead_frame_last;
  logic        lead_sample_valid;
  logic [4:0]  lead_sample_index;
  logic        dl_word_valid;
  logic [4:0]  dl_word_index;
  logic [7:0]  dl_bf_index;
  logic [7:0]  dl_hfn;
  logic [11:0] dl_bfn;
  logic        dl_sample_valid;
  logic [29:0] dl_sample;

  fhg_tx_timing u_tx_timing (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .lead_frame_last(lead_frame_last),
    .lead_sample_valid(lead_sample_valid),
    .lead_sample_index(lead_sample_index),
    .dl_word_valid(dl_word_valid),
    .dl_word_index(dl_word_index),
    .dl_bf_index(dl_bf_index),
    .dl_hfn(dl_hfn),
    .dl_bfn(dl_bfn),
    .dl_sample_valid(dl_sample_valid)
  );

  // alignment controller and read pipeline
  logic [NUM_LINKS-1:0] ul_rd_en;
  logic [9:0]           ul_rd_addr;
  logic                 read_valid;
  logic                 read_first;
  logic [7:0]           read_frame;
  logic [NUM_LINKS-1:0] late_event;
  logic [NUM_LINKS-1:0] early_event;
  logic [NUM_LINKS-1:0] align_joined;
  logic [NUM_LINKS-1:0] align_sync;
  logic [7:0]           align_next_frame;
  logic                 align_active;

  fhg_align u_align (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .ul_enable(ul_enable),
    .link_enable(link_enable),
    .stop(bist_hold),
    .late_limit(late_limit),
    .ul_sync(ul_sync),
    .ul_wr_frame(ul_wr_frame),
    .ul_rd_en(ul_rd_en),
    .ul_rd_addr(ul_rd_addr),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_frame(read_frame),
    .busy(align_busy),
    .late_event(late_event),
    .early_event(early_event),
    .joined(align_joined),
    .sync(align_sync),
    .next_frame(align_next_frame),
    .active(align_active)
  );

  logic        combined_valid;
  logic        combined_first;
  logic [7:0]  combined_frame;
  logic [31:0] combined_sample;
  logic        combined_clipped;

  fhg_combiner u_combiner (
    .clk(clk),
    .rst_n(rst_n),
    .comb_shift(comb_shift),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_mask(ul_rd_en),
    .read_frame(read_frame),
    .ul_rd_data(ul_rd_data),
    .sample_valid(combined_valid),
    .sample_first(combined_first),
    .sample_frame(combined_frame),
    .sample(combined_sample),
    .clipped(combined_clipped),
    .busy(pipeline_busy)
  );

  logic ul_frame_sent;
  logic ul_frame_dropped;

  fhg_ecpri_tx u_ecpri_tx (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dst_mac(ul_dst_mac),
    .src_mac(ul_src_mac),
    .pc_id(ul_pc_id),
    .sample_valid(combined_valid),
    .sample_first(combined_first),
    .sample_frame(combined_frame),
    .sample(combined_sample),
    .m_axis_ul_tdata(m_axis_ul_tdata),
    .m_axis_ul_tkeep(m_axis_ul_tkeep),
    .m_axis_ul_tlast(m_axis_ul_tlast),
    .m_axis_ul_tvalid(m_axis_ul_tvalid),
    .m_axis_ul_tready(m_axis_ul_tready),
    .frame_sent(ul_frame_sent),
    .frame_dropped(ul_frame_dropped)
  );

  // assertions are armed by the first reset, since a simulation may start from any state
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the read address reaches the packetizer input a fixed number of cycles later
  localparam int LATENCY_LIMIT = 9;

  // history cleared by reset, as the pipeline is, so a short reset cuts it too
  logic [UL_LATENCY-1:0] read_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_history <= '0;
    end else begin
      read_history <= {read_history[UL_LATENCY-2:0], read_valid};
    end
  end

  uplink_latency : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    (u_ecpri_tx.input_valid == read_history[UL_LATENCY-1]) && (UL_LATENCY <= LATENCY_LIMIT)
  );

  // downlink
  logic [BUFFER_FRAMES-1:0]         page_valid;
  logic [7:0]                       dl_position;
  logic                             dl_acquired;
  logic                             dl_playing;
  logic                             dl_underflow;
  logic                             dl_step;
  logic                             commit;
  logic [7:0]                       commit_seq_id;
  logic                             rx_idle;
  logic                             playout_idle;
  logic                             dl_format_error;
  logic                             dl_late;
  logic                             dl_early;
  logic                             dl_duplicate;
  logic [AXC_PER_LINK-1:0]          playout_wr_en;
  logic [7:0]                       playout_wr_addr;
  logic [31:0]                      playout_wr_data;
  logic [AXC_PER_LINK-1:0]          playout_rd_en;
  logic [7:0]                       playout_rd_addr;
  logic [AXC_PER_LINK-1:0][31:0]    playout_rd_data;

  fhg_ecpri_rx u_ecpri_rx (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .hold(bist_hold),
    .dl_enable(dl_enable),
    .dl_pc_id(dl_pc_id),
    .s_axis_dl_tdata(s_axis_dl_tdata),
    .s_axis_dl_tkeep(s_axis_dl_tkeep),
    .s_axis_dl_tlast(s_axis_dl_tlast),
    .s_axis_dl_tuser(s_axis_dl_tuser),
    .s_axis_dl_tvalid(s_axis_dl_tvalid),
    .s_axis_dl_tready(s_axis_dl_tready),
    .page_valid(page_valid),
    .position(dl_position),
    .acquired(dl_acquired),
    .step(dl_step),
    .commit(commit),
    .commit_seq_id(commit_seq_id),
    .wr_en(playout_wr_en),
    .wr_addr(playout_wr_addr),
    .wr_data(playout_wr_data),
    .idle(rx_idle),
    .format_error(dl_format_error),
    .late(dl_late),
    .early(dl_early),
    .duplicate(dl_duplicate)
  );

  fhg_playout u_playout (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .hold(bist_hold),
    .prefill(prefill),
    .underflow_limit(underflow_limit),
    .lead_frame_last(lead_frame_last),
    .lead_sample_valid(lead_sample_valid),
    .lead_sample_index(lead_sample_index),
    .commit(commit),
    .commit_seq_id(commit_seq_id),
    .page_valid(page_valid),
    .position(dl_position),
    .acquired(dl_acquired),
    .playing(dl_playing),
    .underflow(dl_underflow),
    .step(dl_step),
    .rd_en(playout_rd_en),
    .rd_addr(playout_rd_addr),
    .rd_data(playout_rd_data),
    .idle(playout_idle),
    .dl_sample(dl_sample)
  );

  // playout srams and their bist engine
  logic                          bist_en;
  logic                          bist_a_men;
  logic                          bist_a_wen;
  logic                          bist_a_ren;
  logic [7:0]                    bist_a_addr;
  logic [31:0]                   bist_a_din;
  logic                          bist_b_men;
  logic                          bist_b_wen;
  logic                          bist_b_ren;
  logic [7:0]                    bist_b_addr;
  logic [31:0]                   bist_b_din;
  logic [AXC_PER_LINK*32-1:0]    sram_a_dout;
  logic                          top_bist_done;
  logic [AXC_PER_LINK-1:0]       top_bist_fail;

  fhg_sram_2p256x32 u_playout0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .wr_en(playout_wr_en[0]),
    .wr_addr(playout_wr_addr),
    .wr_data(playout_wr_data),
    .rd_en(playout_rd_en[0]),
    .rd_addr(playout_rd_addr),
    .rd_data(playout_rd_data[0]),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_a_addr(bist_a_addr),
    .bist_a_din(bist_a_din),
    .bist_a_dout(sram_a_dout[31:0]),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_b_addr(bist_b_addr),
    .bist_b_din(bist_b_din)
  );

  fhg_sram_2p256x32 u_playout1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .wr_en(playout_wr_en[1]),
    .wr_addr(playout_wr_addr),
    .wr_data(playout_wr_data),
    .rd_en(playout_rd_en[1]),
    .rd_addr(playout_rd_addr),
    .rd_data(playout_rd_data[1]),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_a_addr(bist_a_addr),
    .bist_a_din(bist_a_din),
    .bist_a_dout(sram_a_dout[63:32]),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_b_addr(bist_b_addr),
    .bist_b_din(bist_b_din)
  );

  if (AXC_PER_LINK > 2) begin : g_playout2
    fhg_sram_2p256x32 u_playout2 (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .wr_en(playout_wr_en[2]),
      .wr_addr(playout_wr_addr),
      .wr_data(playout_wr_data),
      .rd_en(playout_rd_en[2]),
      .rd_addr(playout_rd_addr),
      .rd_data(playout_rd_data[2]),
      .bist_en(bist_en),
      .bist_a_men(bist_a_men),
      .bist_a_wen(bist_a_wen),
      .bist_a_ren(bist_a_ren),
      .bist_a_addr(bist_a_addr),
      .bist_a_din(bist_a_din),
      .bist_a_dout(sram_a_dout[95:64]),
      .bist_b_men(bist_b_men),
      .bist_b_wen(bist_b_wen),
      .bist_b_ren(bist_b_ren),
      .bist_b_addr(bist_b_addr),
      .bist_b_din(bist_b_din)
    );
  end

  if (AXC_PER_LINK > 3) begin : g_playout3
    fhg_sram_2p256x32 u_playout3 (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .wr_en(playout_wr_en[3]),
      .wr_addr(playout_wr_addr),
      .wr_data(playout_wr_data),
      .rd_en(playout_rd_en[3]),
      .rd_addr(playout_rd_addr),
      .rd_data(playout_rd_data[3]),
      .bist_en(bist_en),
      .bist_a_men(bist_a_men),
      .bist_a_wen(bist_a_wen),
      .bist_a_ren(bist_a_ren),
      .bist_a_addr(bist_a_addr),
      .bist_a_din(bist_a_din),
      .bist_a_dout(sram_a_dout[127:96]),
      .bist_b_men(bist_b_men),
      .bist_b_wen(bist_b_wen),
      .bist_b_ren(bist_b_ren),
      .bist_b_addr(bist_b_addr),
      .bist_b_din(bist_b_din)
    );
  end

  fhg_mbist #(
    .NUM_SRAMS(AXC_PER_LINK)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .mode(mbist_en),
    .start(mbist_start),
    .func_idle(rx_idle && playout_idle),
    .func_hold(top_func_hold),
    .restart(bist_restart),
    .bist_en(bist_en),
    .sram_a_men(bist_a_men),
    .sram_a_wen(bist_a_wen),
    .sram_a_ren(bist_a_ren),
    .sram_a_addr(bist_a_addr),
    .sram_a_din(bist_a_din),
    .sram_b_men(bist_b_men),
    .sram_b_wen(bist_b_wen),
    .sram_b_ren(bist_b_ren),
    .sram_b_addr(bist_b_addr),
    .sram_b_din(bist_b_din),
    .sram_a_dout(sram_a_dout),
    .sram_b_dout(playout_rd_data),
    .done(top_bist_done),
    .fail(top_bist_fail)
  );

  // link partitions, each clocked through its own mux beside its clk pin
  logic link0_clk;

  fhg_clk_mux u_clk_mux_link0 (
    .func_clk(core_clk),
    .test_clk(scan_clk_link0),
    .test_mode(test_mode),
    .clk_out(link0_clk)
  );

  fhg_link u_link0 (
    .clk(link0_clk),
    .rst_n(link_rst_n[0]),
    .cpri_rx_data(cpri0_rx_data),
    .cpri_rx_k(cpri0_rx_k),
    .cpri_rx_err(cpri0_rx_err),
    .cpri_rx_valid(cpri0_rx_valid),
    .cpri_tx_data(cpri0_tx_data),
    .cpri_tx_k(cpri0_tx_k),
    .cpri_tx_valid(cpri0_tx_valid),
    .ul_sync(ul_sync[0]),
    .ul_wr_frame(ul_wr_frame[0]),
    .ul_rd_en(ul_rd_en[0]),
    .ul_rd_addr(ul_rd_addr),
    .ul_rd_data(ul_rd_data[0]),
    .dl_word_valid(dl_word_valid),
    .dl_word_index(dl_word_index),
    .dl_bf_index(dl_bf_index),
    .dl_hfn(dl_hfn),
    .dl_bfn(dl_bfn),
    .dl_sample_valid(dl_sample_valid),
    .dl_sample(dl_sample),
    .cfg_tx_enable(tx_enable[0]),
    .cfg_delay_clear(delay_clear[0]),
    .sts_delay_last(delay_last[0]),
    .sts_delay_min(delay_min[0]),
    .sts_delay_max(delay_max[0]),
    .sts_rx_hfn(rx_hfn[0]),
    .sts_rx_bfn(rx_bfn[0]),
    .sts_rx_err(rx_err[0]),
    .sts_sync_loss(sync_loss[0]),
    .mbist_en(mbist_en),
    .mbist_start(mbist_start),
    .mbist_done(link_bist_done[0]),
    .mbist_fail(link_bist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out()
  );

  logic link1_clk;

  fhg_clk_mux u_clk_mux_link1 (
    .func_clk(core_clk),
    .test_clk(scan_clk_link1),
    .test_mode(test_mode),
    .clk_out(link1_clk)
  );

  fhg_link u_link1 (
    .clk(link1_clk),
    .rst_n(link_rst_n[1]),
    .cpri_rx_data(cpri1_rx_data),
    .cpri_rx_k(cpri1_rx_k),
    .cpri_rx_err(cpri1_rx_err),
    .cpri_rx_valid(cpri1_rx_valid),
    .cpri_tx_data(cpri1_tx_data),
    .cpri_tx_k(cpri1_tx_k),
    .cpri_tx_valid(cpri1_tx_valid),
    .ul_sync(ul_sync[1]),
    .ul_wr_frame(ul_wr_frame[1]),
    .ul_rd_en(ul_rd_en[1]),
    .ul_rd_addr(ul_rd_addr),
    .ul_rd_data(ul_rd_data[1]),
    .dl_word_valid(dl_word_valid),
    .dl_word_index(dl_word_index),
    .dl_bf_index(dl_bf_index),
    .dl_hfn(dl_hfn),
    .dl_bfn(dl_bfn),
    .dl_sample_valid(dl_sample_valid),
    .dl_sample(dl_sample),
    .cfg_tx_enable(tx_enable[1]),
    .cfg_delay_clear(delay_clear[1]),
    .sts_delay_last(delay_last[1]),
    .sts_delay_min(delay_min[1]),
    .sts_delay_max(delay_max[1]),
    .sts_rx_hfn(rx_hfn[1]),
    .sts_rx_bfn(rx_bfn[1]),
    .sts_rx_err(rx_err[1]),
    .sts_sync_loss(sync_loss[1]),
    .mbist_en(mbist_en),
    .mbist_start(mbist_start),
    .mbist_done(link_bist_done[1]),
    .mbist_fail(link_bist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out()
  );

  logic link2_clk;

  fhg_clk_mux u_clk_mux_link2 (
    .func_clk(core_clk),
    .test_clk(scan_clk_link2),
    .test_mode(test_mode),
    .clk_out(link2_clk)
  );

  fhg_link u_link2 (
    .clk(link2_clk),
    .rst_n(link_rst_n[2]),
    .cpri_rx_data(cpri2_rx_data),
    .cpri_rx_k(cpri2_rx_k),
    .cpri_rx_err(cpri2_rx_err),
    .cpri_rx_valid(cpri2_rx_valid),
    .cpri_tx_data(cpri2_tx_data),
    .cpri_tx_k(cpri2_tx_k),
    .cpri_tx_valid(cpri2_tx_valid),
    .ul_sync(ul_sync[2]),
    .ul_wr_frame(ul_wr_frame[2]),
    .ul_rd_en(ul_rd_en[2]),
    .ul_rd_addr(ul_rd_addr),
    .ul_rd_data(ul_rd_data[2]),
    .dl_word_valid(dl_word_valid),
    .dl_word_index(dl_word_index),
    .dl_bf_index(dl_bf_index),
    .dl_hfn(dl_hfn),
    .dl_bfn(dl_bfn),
    .dl_sample_valid(dl_sample_valid),
    .dl_sample(dl_sample),
    .cfg_tx_enable(tx_enable[2]),
    .cfg_delay_clear(delay_clear[2]),
    .sts_delay_last(delay_last[2]),
    .sts_delay_min(delay_min[2]),
    .sts_delay_max(delay_max[2]),
    .sts_rx_hfn(rx_hfn[2]),
    .sts_rx_bfn(rx_bfn[2]),
    .sts_rx_err(rx_err[2]),
    .sts_sync_loss(sync_loss[2]),
    .mbist_en(mbist_en),
    .mbist_start(mbist_start),
    .mbist_done(link_bist_done[2]),
    .mbist_fail(link_bist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out()
  );

  logic link3_clk;

  fhg_clk_mux u_clk_mux_link3 (
    .func_clk(core_clk),
    .test_clk(scan_clk_link3),
    .test_mode(test_mode),
    .clk_out(link3_clk)
  );

  fhg_link u_link3 (
    .clk(link3_clk),
    .rst_n(link_rst_n[3]),
    .cpri_rx_data(cpri3_rx_data),
    .cpri_rx_k(cpri3_rx_k),
    .cpri_rx_err(cpri3_rx_err),
    .cpri_rx_valid(cpri3_rx_valid),
    .cpri_tx_data(cpri3_tx_data),
    .cpri_tx_k(cpri3_tx_k),
    .cpri_tx_valid(cpri3_tx_valid),
    .ul_sync(ul_sync[3]),
    .ul_wr_frame(ul_wr_frame[3]),
    .ul_rd_en(ul_rd_en[3]),
    .ul_rd_addr(ul_rd_addr),
    .ul_rd_data(ul_rd_data[3]),
    .dl_word_valid(dl_word_valid),
    .dl_word_index(dl_word_index),
    .dl_bf_index(dl_bf_index),
    .dl_hfn(dl_hfn),
    .dl_bfn(dl_bfn),
    .dl_sample_valid(dl_sample_valid),
    .dl_sample(dl_sample),
    .cfg_tx_enable(tx_enable[3]),
    .cfg_delay_clear(delay_clear[3]),
    .sts_delay_last(delay_last[3]),
    .sts_delay_min(delay_min[3]),
    .sts_delay_max(delay_max[3]),
    .sts_rx_hfn(rx_hfn[3]),
    .sts_rx_bfn(rx_bfn[3]),
    .sts_rx_err(rx_err[3]),
    .sts_sync_loss(sync_loss[3]),
    .mbist_en(mbist_en),
    .mbist_start(mbist_start),
    .mbist_done(link_bist_done[3]),
    .mbist_fail(link_bist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out()
  );

  // register file
  fhg_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req(reg_req),
    .req_write(reg_write),
    .req_addr(reg_addr),
    .req_wdata(reg_wdata),
    .req_wstrb(reg_wstrb),
    .ack(reg_ack),
    .ack_rdata(reg_rdata),
    .ul_enable(ul_enable),
    .dl_enable(dl_enable),
    .link_enable(link_enable),
    .comb_shift(comb_shift),
    .late_limit(late_limit),
    .ul_dst_mac(ul_dst_mac),
    .ul_src_mac(ul_src_mac),
    .ul_pc_id(ul_pc_id),
    .dl_pc_id(dl_pc_id),
    .prefill(prefill),
    .underflow_limit(underflow_limit),
    .bist_mode(bist_mode),
    .bist_start(mbist_start),
    .tx_enable(tx_enable),
    .delay_clear(delay_clear),
    .bist_done({top_bist_done, link_bist_done}),
    .bist_fail({4'(top_bist_fail), link_bist_fail}),
    .align_joined(align_joined),
    .align_sync(align_sync),
    .align_next_frame(align_next_frame),
    .align_active(align_active),
    .clipped(combined_clipped),
    .dl_playing(dl_playing),
    .dl_acquired(dl_acquired),
    .dl_position(dl_position),
    .rx_hfn(rx_hfn),
    .rx_bfn(rx_bfn),
    .delay_last(delay_last),
    .delay_min(delay_min),
    .delay_max(delay_max),
    .late_event(late_event),
    .early_event(early_event),
    .ul_frame_event(ul_frame_sent),
    .ul_drop_event(ul_frame_dropped),
    .dl_rx_ok_event(commit),
    .dl_format_event(dl_format_error),
    .dl_late_event(dl_late),
    .dl_early_event(dl_early),
    .dl_duplicate_event(dl_duplicate),
    .dl_underflow_event(dl_underflow),
    .rx_err_event(rx_err),
    .sync_loss_event(sync_loss)
  );

endmodule
