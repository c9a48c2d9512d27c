module fhg_link
  import fhg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cpri_rx_data,
  input  logic [3:0]  cpri_rx_k,
  input  logic        cpri_rx_err,
  input  logic        cpri_rx_valid,
  output logic [31:0] cpri_tx_data,
  output logic [3:0]  cpri_tx_k,
  output logic        cpri_tx_valid,
  output logic        ul_sync,
  output logic [7:0]  ul_wr_frame,
  input  logic        ul_rd_en,
  input  logic [9:0]  ul_rd_addr,
  output logic [31:0] ul_rd_data,
  input  logic        dl_word_valid,
  input  logic [4:0]  dl_word_index,
  input  logic [7:0]  dl_bf_index,
  input  logic [7:0]  dl_hfn,
  input  logic [11:0] dl_bfn,
  input  logic        dl_sample_valid,
  input  logic [29:0] dl_sample,
  input  logic        cfg_tx_enable,
  input  logic        cfg_delay_clear,
  output logic [15:0] sts_delay_last,
  output logic [15:0] sts_delay_min,
  output logic [15:0] sts_delay_max,
  output logic [7:0]  sts_rx_hfn,
  output logic [11:0] sts_rx_bfn,
  output logic        sts_rx_err,
  output logic        sts_sync_loss,
  input  logic        mbist_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [3:0]  mbist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // The top registers the reset beside this pin (one edge after its own
  // logic); held inactive in scan like the top's synchronizers
  logic link_rst_n;

  assign link_rst_n = rst_n || test_mode;

  // boundary input registers; only byte 0's k flag is ever read
  logic [31:0] rx_data;
  logic        rx_k;
  logic        rx_error;
  logic        rx_valid;
  logic        read_request;
  logic [9:0]  read_address;
  logic        word_valid;
  logic [4:0]  word_index;
  logic [7:0]  bf_index;
  logic [7:0]  hfn;
  logic [11:0] bfn;
  logic        sample_valid;
  logic [29:0] sample;
  logic        tx_enable;
  logic        delay_clear;
  logic        bist_mode;
  logic        bist_start;

  always_ff @(posedge clk) begin
    rx_data <= cpri_rx_data;
    rx_k <= cpri_rx_k[0];
    rx_error <= cpri_rx_err;
    read_address <= ul_rd_addr;
    word_index <= dl_word_index;
    bf_index <= dl_bf_index;
    hfn <= dl_hfn;
    bfn <= dl_bfn;
    sample <= dl_sample;
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      rx_valid <= 1'b0;
      read_request <= 1'b0;
      word_valid <= 1'b0;
      sample_valid <= 1'b0;
      tx_enable <= 1'b0;
      delay_clear <= 1'b0;
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      rx_valid <= cpri_rx_valid;
      read_request <= ul_rd_en;
      word_valid <= dl_word_valid;
      sample_valid <= dl_sample_valid;
      tx_enable <= cfg_tx_enable;
      delay_clear <= cfg_delay_clear;
      bist_mode <= mbist_en;
      bist_start <= mbist_start;
    end
  end

  // memory bist; leaving it restarts the datapath from reset
  logic                             func_idle;
  logic                             func_hold;
  logic                             restart;
  logic                             datapath_rst_n;
  logic                             bist_en;
  logic                             bist_a_men;
  logic                             bist_a_wen;
  logic                             bist_a_ren;
  logic [7:0]                       bist_a_addr;
  logic [31:0]                      bist_a_din;
  logic                             bist_b_men;
  logic                             bist_b_wen;
  logic                             bist_b_ren;
  logic [7:0]                       bist_b_addr;
  logic [31:0]                      bist_b_din;
  logic [AXC_PER_LINK*32-1:0]       sram_a_data;
  logic [AXC_PER_LINK*32-1:0]       sram_b_data;
  logic [AXC_PER_LINK-1:0]          bist_fail;
  logic [AXC_PER_LINK-1:0]          write_enable;
  logic [AXC_PER_LINK-1:0][7:0]     write_address;
  logic [AXC_PER_LINK-1:0][29:0]    write_sample;

  assign func_idle = !(|write_enable);
  assign datapath_rst_n = link_rst_n && !restart;

  fhg_mbist #(
    .NUM_SRAMS(AXC_PER_LINK)
  ) u_mbist (
    .clk(clk),
    .rst_n(link_rst_n),
    .mode(bist_mode),
    .start(bist_start),
    .func_idle(func_idle),
    .func_hold(func_hold),
    .restart(restart),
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
    .sram_a_dout(sram_a_data),
    .sram_b_dout(sram_b_data),
    .done(mbist_done),
    .fail(bist_fail)
  );

  assign mbist_fail = 4'(bist_fail);

  // receive
  logic        sync_lost;
  logic        hyperframe_received;
  logic        iq_valid;
  logic [4:0]  iq_index;
  logic [7:0]  iq_frame;
  logic [31:0] iq_data;

  fhg_deframer u_deframer (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .rx_data(rx_data),
    .rx_k(rx_k),
    .rx_error(rx_error),
    .rx_valid(rx_valid),
    .sync_lost(sync_lost),
    .hyperframe_received(hyperframe_received),
    .iq_valid(iq_valid),
    .iq_index(iq_index),
    .iq_frame(iq_frame),
    .iq_data(iq_data),
    .rx_hfn(sts_rx_hfn),
    .rx_bfn(sts_rx_bfn),
    .rx_error_pulse(sts_rx_err),
    .sync_loss_pulse(sts_sync_loss)
  );

  fhg_unpacker u_unpacker (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .func_hold(func_hold),
    .sync_lost(sync_lost),
    .iq_valid(iq_valid),
    .iq_index(iq_index),
    .iq_frame(iq_frame),
    .iq_data(iq_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_sample(write_sample),
    .ul_sync(ul_sync),
    .ul_wr_frame(ul_wr_frame)
  );

  // transmit, two cycles from the dl ports to the cpri ports
  fhg_framer u_framer (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .tx_enable(tx_enable),
    .word_valid(word_valid),
    .word_index(word_index),
    .bf_index(bf_index),
    .hfn(hfn),
    .bfn(bfn),
    .sample_valid(sample_valid),
    .sample(sample),
    .cpri_tx_data(cpri_tx_data),
    .cpri_tx_k(cpri_tx_k),
    .cpri_tx_valid(cpri_tx_valid)
  );

  // the k flag of byte 0 is set only on word 0 of basic frame 0
  fhg_delay_meas u_delay_meas (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .hyperframe_sent(cpri_tx_k[0]),
    .hyperframe_received(hyperframe_received),
    .clear(delay_clear),
    .delay_last(sts_delay_last),
    .delay_min(sts_delay_min),
    .delay_max(sts_delay_max)
  );

  // skew buffers and read path: input register, sram read, register at the sram pins, mux and output register
  logic [AXC_PER_LINK-1:0]          read_enable;
  logic [AXC_PER_LINK-1:0]          read_done;
  logic [AXC_PER_LINK-1:0]          read_select;
  logic [AXC_PER_LINK-1:0][31:0]    read_word;
  logic [31:0]                      read_mux;

  for (genvar a = 0; a < AXC_PER_LINK; a++) begin : g_skew
    logic        read_clk;
    logic [31:0] sram_word;

    assign read_enable[a] = read_request && (read_address[9:8] == AXC_BITS'(a)) && !func_hold;

    fhg_sram_2p256x32 u_buffer (
      .clk(clk),
      .rst_n(link_rst_n),
      .test_mode(test_mode),
      .wr_en(write_enable[a]),
      .wr_addr(write_address[a]),
      .wr_data({2'b01, write_sample[a]}),
      .rd_en(read_enable[a]),
      .rd_addr(read_address[7:0]),
      .rd_data(sram_b_data[32*a +: 32]),
      .bist_en(bist_en),
      .bist_a_men(bist_a_men),
      .bist_a_wen(bist_a_wen),
      .bist_a_ren(bist_a_ren),
      .bist_a_addr(bist_a_addr),
      .bist_a_din(bist_a_din),
      .bist_a_dout(sram_a_data[32*a +: 32]),
      .bist_b_men(bist_b_men),
      .bist_b_wen(bist_b_wen),
      .bist_b_ren(bist_b_ren),
      .bist_b_addr(bist_b_addr),
      .bist_b_din(bist_b_din)
    );

    fhg_clk_gate u_read_gate (
      .clk(clk),
      .enable(read_done[a]),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      sram_word <= sram_b_data[32*a +: 32];
    end

    assign read_word[a] = sram_word;
  end

  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      read_done <= '0;
      read_select <= '0;
    end else begin
      read_done <= read_enable;
      read_select <= read_done;
    end
  end

  // zero unless a read was made, so march data never reaches ul_rd_data
  always_comb begin
    read_mux = '0;
    for (int a = 0; a < AXC_PER_LINK; a++) begin
      if (read_select[a]) begin
        read_mux = read_mux | read_word[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    ul_rd_data <= read_mux;
  end

  assign scan_out = 4'd0;

endmodule
