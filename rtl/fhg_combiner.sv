module fhg_combiner
  import fhg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    comb_shift,

  input  logic                          read_valid,
  input  logic                          read_first,
  input  logic [NUM_LINKS-1:0]          read_mask,
  input  logic [7:0]                    read_frame,
  input  logic [NUM_LINKS-1:0][31:0]    ul_rd_data,

  output logic                          sample_valid,
  output logic                          sample_first,
  output logic [7:0]                    sample_frame,
  output logic [31:0]                   sample,
  output logic                          clipped,
  output logic                          busy
);

  // cycle counts below are edges from the read address leaving the alignment controller
  localparam int RECEIVE_STAGE = 5;

  // read tags wait out the partition stages and travel beside the data
  logic [RECEIVE_STAGE:1]                    tag_valid;
  logic [RECEIVE_STAGE:1]                    tag_first;
  logic [RECEIVE_STAGE:1][NUM_LINKS-1:0]     tag_mask;
  logic [RECEIVE_STAGE:1][7:0]               tag_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[RECEIVE_STAGE-1:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[RECEIVE_STAGE-1:1], read_first};
    tag_mask <= {tag_mask[RECEIVE_STAGE-1:1], read_mask};
    tag_frame <= {tag_frame[RECEIVE_STAGE-1:1], read_frame};
  end

  // cycle 5: receive register
  logic [NUM_LINKS-1:0][31:0] received;

  always_ff @(posedge clk) begin
    received <= ul_rd_data;
  end

  // cycle 6: sums of the links in the mask whose word is valid
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] total_i;
  logic signed [16:0] total_q;
  logic               sum_valid;
  logic               sum_first;
  logic [7:0]         sum_frame;

  // masked operands, then a balanced tree of two adder levels
  logic [NUM_LINKS-1:0][16:0] operand_i;
  logic [NUM_LINKS-1:0][16:0] operand_q;

  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      if (tag_mask[RECEIVE_STAGE][i] && received[i][30]) begin
        operand_i[i] = 17'(signed'(received[i][29:15]));
        operand_q[i] = 17'(signed'(received[i][14:0]));
      end else begin
        operand_i[i] = '0;
        operand_q[i] = '0;
      end
    end
  end

  assign total_i = (operand_i[0] + operand_i[1]) + (operand_i[2] + operand_i[3]);
  assign total_q = (operand_q[0] + operand_q[1]) + (operand_q[2] + operand_q[3]);

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
    sum_first <= tag_first[RECEIVE_STAGE];
    sum_frame <= tag_frame[RECEIVE_STAGE];
  end

  // cycle 7: arithmetic shift, 3 acting as 2, and saturation to 16 bits
  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7FFF;
    end
    return value[15:0];
  endfunction

  logic [1:0]         shift;
  logic signed [16:0] shifted_i;
  logic signed [16:0] shifted_q;

  assign shift = comb_shift[1] ? 2'd2 : {1'b0, comb_shift[0]};
  assign shifted_i = sum_i >>> shift;
  assign shifted_q = sum_q >>> shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      sum_valid <= tag_valid[RECEIVE_STAGE];
      sample_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample <= {saturate(shifted_i), saturate(shifted_q)};
    sample_first <= sum_first;
    sample_frame <= sum_frame;
  end

  // only shift 0 can clip: a 17-bit sum shifted by 1 or 2 fits in 16 bits
  assign clipped = sum_valid && (comb_shift == 2'd0)
                && ((sum_i[16] != sum_i[15]) || (sum_q[16] != sum_q[15]));

  assign busy = (|tag_valid) || sum_valid || sample_valid;

endmodule
