module fhg_ecpri_rx
  import fhg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          hold,
  input  logic                          dl_enable,
  input  logic [15:0]                   dl_pc_id,

  input  logic [63:0]                   s_axis_dl_tdata,
  input  logic [7:0]                    s_axis_dl_tkeep,
  input  logic                          s_axis_dl_tlast,
  input  logic                          s_axis_dl_tuser,
  input  logic                          s_axis_dl_tvalid,
  output logic                          s_axis_dl_tready,

  input  logic [BUFFER_FRAMES-1:0]      page_valid,
  input  logic [7:0]                    position,
  input  logic                          acquired,
  input  logic                          step,
  output logic                          commit,
  output logic [7:0]                    commit_seq_id,

  output logic [AXC_PER_LINK-1:0]       wr_en,
  output logic [7:0]                    wr_addr,
  output logic [31:0]                   wr_data,
  output logic                          idle,

  output logic                          format_error,
  output logic                          late,
  output logic                          early,
  output logic                          duplicate
);

  localparam int LAST_BEAT = FRAME_BEATS - 1;
  localparam logic [7:0] LAST_KEEP = 8'hFF >> (8 * FRAME_BEATS - FRAME_BYTES);

  // input register
  logic [4:0]  input_count;
  logic        accept;
  logic        beat_valid;
  logic [4:0]  beat_index;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        beat_user;

  assign accept = s_axis_dl_tvalid && s_axis_dl_tready;

  always_ff @(posedge clk) begin
    beat_data <= s_axis_dl_tdata;
    beat_keep <= s_axis_dl_tkeep;
    beat_last <= s_axis_dl_tlast;
    beat_user <= s_axis_dl_tuser;
    beat_index <= input_count;
  end

  // a payload beat brings two samples for one sram, so the next cycle takes no beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      input_count <= '0;
      s_axis_dl_tready <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        input_count <= s_axis_dl_tlast ? '0 : ((input_count == 5'h1F) ? input_count : input_count + 5'd1);
      end
      s_axis_dl_tready <= !hold && !(accept && (input_count >= 5'd3));
    end
  end

  // beat bytes, byte b in bits 8b+7:8b
  function automatic logic [7:0] beat_byte(input logic [63:0] data, input int b);
    return data[8*b +: 8];
  endfunction

  logic [15:0] ethertype;
  logic [15:0] payload_size;
  logic [15:0] pc_id;
  logic [7:0]  seq_id_byte;
  logic        header_1_bad;
  logic        header_2_bad;
  logic        length_bad;

  assign ethertype = {beat_byte(beat_data, 4), beat_byte(beat_data, 5)};
  assign payload_size = {beat_byte(beat_data, 0), beat_byte(beat_data, 1)};
  assign pc_id = {beat_byte(beat_data, 2), beat_byte(beat_data, 3)};
  assign seq_id_byte = beat_byte(beat_data, 4);

  assign header_1_bad = (ethertype != ETHERTYPE_ECPRI)
                     || (beat_data[55:52] != 4'h1)
                     || (beat_byte(beat_data, 7) != 8'h00);
  assign header_2_bad = (payload_size != 16'(ECPRI_PAYLOAD_SIZE)) || (pc_id != dl_pc_id);
  assign length_bad = beat_last ? ((beat_index != 5'(LAST_BEAT)) || (beat_keep != LAST_KEEP))
                                : (beat_index >= 5'(LAST_BEAT));

  // window against the frame being played
  typedef enum logic [1:0] {
    VERDICT_ACCEPT,
    VERDICT_LATE,
    VERDICT_EARLY,
    VERDICT_DUPLICATE
  } verdict_t;

  // every check sees P and the page table as a frame step in the same cycle leaves them,
  // so P counts one more and the page that the step frees is free
  logic [7:0] header_distance;
  logic [7:0] header_step_distance;
  logic       page_taken;
  logic [7:0] frame_distance;
  logic [7:0] frame_step_distance;
  verdict_t   header_verdict;
  logic       window_lost;

  assign header_distance = seq_id_byte - position;
  assign header_step_distance = step ? header_distance - 8'd1 : header_distance;
  assign page_taken = page_valid[seq_id_byte[4:0]] && !(step && (seq_id_byte[4:0] == position[4:0]));

  always_comb begin
    if (!acquired) begin
      header_verdict = VERDICT_ACCEPT;
    end else if ((header_step_distance == '0) || header_step_distance[7]) begin
      header_verdict = VERDICT_LATE;
    end else if (header_step_distance >= 8'(BUFFER_FRAMES)) begin
      header_verdict = VERDICT_EARLY;
    end else if (page_taken) begin
      header_verdict = VERDICT_DUPLICATE;
    end else begin
      header_verdict = VERDICT_ACCEPT;
    end
  end

  // only the play position moves, so a message that drops out of the window has become late
  logic [7:0] seq_id;

  assign frame_distance = seq_id - position;
  assign frame_step_distance = step ? frame_distance - 8'd1 : frame_distance;
  assign window_lost = acquired && ((frame_step_distance == '0) || (frame_step_distance >= 8'(BUFFER_FRAMES)));

  // per-frame state, restarted by beat 0
  logic     frame_enabled;
  logic     format_bad;
  verdict_t verdict;
  logic     first_beat;
  logic     enabled;
  logic     payload_beat;
  logic     frame_format_bad;
  verdict_t frame_verdict;
  logic     frame_good;

  assign first_beat = (beat_index == '0);
  assign enabled = first_beat ? dl_enable : frame_enabled;
  assign payload_beat = beat_valid && (beat_index >= 5'd3) && (beat_index <= 5'(LAST_BEAT));

  always_comb begin
    frame_format_bad = (format_bad && !first_beat) || length_bad || (beat_last && beat_user);
    frame_verdict = first_beat ? VERDICT_ACCEPT : verdict;
    if (beat_index == 5'd1) begin
      frame_format_bad = frame_format_bad || header_1_bad;
    end
    if (beat_index == 5'd2) begin
      frame_format_bad = frame_format_bad || header_2_bad;
      frame_verdict = header_verdict;
    end else if ((beat_index > 5'd2) && (verdict == VERDICT_ACCEPT) && window_lost) begin
      frame_verdict = VERDICT_LATE;
    end
  end

  assign frame_good = !frame_format_bad && (frame_verdict == VERDICT_ACCEPT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_enabled <= 1'b0;
      format_bad <= 1'b0;
      verdict <= VERDICT_ACCEPT;
      seq_id <= '0;
    end else if (beat_valid) begin
      frame_enabled <= enabled;
      format_bad <= frame_format_bad;
      verdict <= frame_verdict;
      if (beat_index == 5'd2) begin
        seq_id <= seq_id_byte;
      end
    end
  end

  // frame outcome at the last beat, one counter each
  logic outcome;

  assign outcome = beat_valid && beat_last && enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
      format_error <= 1'b0;
      late <= 1'b0;
      early <= 1'b0;
      duplicate <= 1'b0;
    end else begin
      commit <= outcome && frame_good;
      format_error <= outcome && frame_format_bad;
      late <= outcome && !frame_format_bad && (frame_verdict == VERDICT_LATE);
      early <= outcome && !frame_format_bad && (frame_verdict == VERDICT_EARLY);
      duplicate <= outcome && !frame_format_bad && (frame_verdict == VERDICT_DUPLICATE);
    end
  end

  always_ff @(posedge clk) begin
    commit_seq_id <= seq_id;
  end

  // a payload beat ends the sample begun in the beat before, holds one whole sample and begins the next
  logic [15:0] carried_i;
  logic [31:0] first_sample;
  logic [31:0] second_sample;
  logic [3:0]  pair_index;
  logic        write_pair;

  assign first_sample = {carried_i, beat_byte(beat_data, 0), beat_byte(beat_data, 1)};
  assign second_sample = {beat_byte(beat_data, 2), beat_byte(beat_data, 3),
                          beat_byte(beat_data, 4), beat_byte(beat_data, 5)};
  assign pair_index = 4'(beat_index - 5'd3);
  assign write_pair = payload_beat && enabled && frame_good;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      carried_i <= {beat_byte(beat_data, 6), beat_byte(beat_data, 7)};
    end
  end

  // sram writes, the second sample of a pair one cycle after the first
  logic                    second_pending;
  logic [AXC_PER_LINK-1:0] second_sram;
  logic [7:0]              second_addr;
  logic [31:0]             second_data;
  logic [AXC_PER_LINK-1:0] pair_sram;

  always_comb begin
    for (int a = 0; a < AXC_PER_LINK; a++) begin
      pair_sram[a] = (pair_index[3:2] == 2'(a));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= '0;
      second_pending <= 1'b0;
    end else begin
      wr_en <= write_pair ? pair_sram : (second_pending ? second_sram : '0);
      second_pending <= write_pair;
    end
  end

  // data follows every payload beat, and the checks gate only the enables
  always_ff @(posedge clk) begin
    if (payload_beat) begin
      wr_addr <= {seq_id[4:0], pair_index[1:0], 1'b0};
      wr_data <= first_sample;
      second_sram <= pair_sram;
      second_addr <= {seq_id[4:0], pair_index[1:0], 1'b1};
      second_data <= second_sample;
    end else begin
      wr_addr <= second_addr;
      wr_data <= second_data;
    end
  end

  assign idle = !s_axis_dl_tready && !beat_valid && !second_pending && !(|wr_en);

  // assertions are armed by the first reset, since a simulation may start from any state
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the input throttle keeps a payload beat out of the cycle that writes the second sample
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(second_pending && write_pair));
    end
  end

endmodule
