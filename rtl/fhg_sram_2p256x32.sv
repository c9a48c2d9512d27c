module fhg_sram_2p256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  output logic [31:0] bist_a_dout,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din
);

  // the macro is disabled in scan
  logic a_men;
  logic b_men;
  logic a_bist_men;
  logic b_bist_men;

  assign a_men = wr_en & ~test_mode;
  assign b_men = rd_en & ~test_mode;
  assign a_bist_men = bist_a_men & ~test_mode;
  assign b_bist_men = bist_b_men & ~test_mode;

  // no access in the cycle before or after a change of BIST_EN; the datasheet forbids it and
  // the Liberty model has no arc that would show it
  logic bist_en_previous;
  logic access_previous;
  logic access;

  assign access = wr_en | rd_en | bist_a_men | bist_b_men;

  // The check is armed by a reset held for two cycles, since a simulation may
  // start from any state. A synchronizer that starts at random can pass a
  // one-cycle reset pulse, and BIST_EN then falls under an access that the
  // reset itself stops.
  logic reset_previous = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    bist_en_previous <= bist_en;
    access_previous <= access;
    reset_previous <= !rst_n;
    if (!rst_n && reset_previous) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !test_mode && bist_en != bist_en_previous) begin
      assert (!access && !access_previous);
    end
  end

  // port A writes and port B reads; the datasheet asks for A_DLY and B_DLY tied high
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(1'b1),
    .A_REN(1'b0),
    .A_ADDR(wr_addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(bist_a_dout),
    .A_BM(32'hFFFFFFFF),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(bist_a_wen),
    .A_BIST_REN(bist_a_ren),
    .A_BIST_ADDR(bist_a_addr),
    .A_BIST_DIN(bist_a_din),
    .A_BIST_BM(32'hFFFFFFFF),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(1'b0),
    .B_REN(1'b1),
    .B_ADDR(rd_addr),
    .B_DIN(32'h00000000),
    .B_DLY(1'b1),
    .B_DOUT(rd_data),
    .B_BM(32'h00000000),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(bist_b_wen),
    .B_BIST_REN(bist_b_ren),
    .B_BIST_ADDR(bist_b_addr),
    .B_BIST_DIN(bist_b_din),
    .B_BIST_BM(32'hFFFFFFFF)
  );

endmodule
