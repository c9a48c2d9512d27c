module fhg_ecpri_tx
  import fhg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [47:0] dst_mac,
  input  logic [47:0] src_mac,
  input  logic [15:0] pc_id,

  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [7:0]  sample_frame,
  input  logic [31:0] sample,

  output logic [63:0] m_axis_ul_tdata,
  output logic [7:0]  m_axis_ul_tkeep,
  output logic        m_axis_ul_tlast,
  output logic        m_axis_ul_tvalid,
  input  logic        m_axis_ul_tready,

  output logic        frame_sent,
  output logic        frame_dropped
);

  // samples are stored in pairs, and payload beat k sends pair k-3 with the I half of the pair after it
  localparam int PAIRS = READS_PER_FRAME / 2;
  localparam int FIRST_PAYLOAD_BEAT = 3;
  localparam int LAST_BEAT = FRAME_BEATS - 1;
  localparam logic [7:0] LAST_KEEP = 8'hFF >> (8 * FRAME_BEATS - FRAME_BYTES);

  // cycle 8: packetizer input register
  logic        input_valid;
  logic        input_first;
  logic [7:0]  input_frame;
  logic [31:0] input_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_first <= sample_first;
    input_frame <= sample_frame;
    input_sample <= sample;
  end

  // writer: a burst that finds its slot full is dropped whole
  logic [1:0]  slot_full;
  logic [1:0]  slot_shift;
  logic [1:0][7:0] slot_seq_id;
  logic        write_slot;
  logic        writing;
  logic        odd_sample;
  logic [4:0]  pairs_written;
  logic [31:0] even_sample;
  logic [63:0] new_pair;
  logic        write_pair;
  logic        write_done;
  logic        burst_start;
  logic        read_slot;
  logic        read_done;

  assign burst_start = input_valid && input_first;
  assign write_pair = input_valid && !input_first && writing && odd_sample;
  assign write_done = write_pair && (pairs_written == 5'(PAIRS - 1));
  assign new_pair = {even_sample, input_sample};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      odd_sample <= 1'b0;
      pairs_written <= '0;
      write_slot <= 1'b0;
      slot_full <= '0;
      frame_dropped <= 1'b0;
    end else begin
      frame_dropped <= burst_start && slot_full[write_slot];
      if (burst_start) begin
        writing <= !slot_full[write_slot];
        odd_sample <= 1'b1;
        pairs_written <= '0;
      end else if (input_valid && writing) begin
        odd_sample <= !odd_sample;
        if (write_pair) begin
          pairs_written <= pairs_written + 5'd1;
        end
        if (write_done) begin
          writing <= 1'b0;
          write_slot <= !write_slot;
        end
      end

      for (int s = 0; s < 2; s++) begin
        if (write_done && (write_slot == 1'(s))) begin
          slot_full[s] <= 1'b1;
        end else if (read_done && (read_slot == 1'(s))) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start && !slot_full[write_slot]) begin
      slot_seq_id[write_slot] <= input_frame;
    end
    if (input_valid && (input_first || !odd_sample)) begin
      even_sample <= input_sample;
    end
  end

  // beat reader
  logic [4:0]  read_beat;
  logic        advance;
  logic        load;
  logic [63:0] head;
  logic [15:0] second;
  logic [7:0]  seq_id;
  logic [63:0] beat;

  assign advance = !m_axis_ul_tvalid || m_axis_ul_tready;
  assign load = advance && slot_full[read_slot];
  assign read_done = load && (read_beat == 5'(LAST_BEAT));

  // frame storage: one shift register per slot, pairs enter at the tail and leave at the head
  logic [1:0][63:0] slot_head;
  logic [1:0][15:0] slot_second;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                   slot_clk;
    logic [PAIRS-1:0][63:0] storage;

    assign slot_shift[s] = (write_pair && (write_slot == 1'(s)))
                        || (load && (read_slot == 1'(s)) && (read_beat >= 5'(FIRST_PAYLOAD_BEAT)));

    fhg_clk_gate u_slot_gate (
      .clk(clk),
      .enable(slot_shift[s]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      storage <= {new_pair, storage[PAIRS-1:1]};
    end

    assign slot_head[s] = storage[0];
    assign slot_second[s] = storage[1][63:48];
  end

  assign head = slot_head[read_slot];
  assign second = slot_second[read_slot];
  assign seq_id = slot_seq_id[read_slot];

  // beat contents, frame byte 8k+b in bits 8b+7:8b
  always_comb begin
    case (read_beat)
      5'd0: beat = {src_mac[39:32], src_mac[47:40],
                    dst_mac[7:0], dst_mac[15:8], dst_mac[23:16], dst_mac[31:24], dst_mac[39:32], dst_mac[47:40]};
      5'd1: beat = {8'h00, 8'h10, ETHERTYPE_ECPRI[7:0], ETHERTYPE_ECPRI[15:8],
                    src_mac[7:0], src_mac[15:8], src_mac[23:16], src_mac[31:24]};
      5'd2: beat = {head[55:48], head[63:56], 8'h80, seq_id,
                    pc_id[7:0], pc_id[15:8], 8'(ECPRI_PAYLOAD_SIZE), 8'(ECPRI_PAYLOAD_SIZE >> 8)};
      default: beat = {second[7:0], second[15:8],
                       head[7:0], head[15:8], head[23:16], head[31:24],
                       head[39:32], head[47:40]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_ul_tvalid <= 1'b0;
      m_axis_ul_tlast <= 1'b0;
      read_beat <= '0;
      read_slot <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= m_axis_ul_tvalid && m_axis_ul_tready && m_axis_ul_tlast;
      if (advance) begin
        m_axis_ul_tvalid <= slot_full[read_slot];
      end
      if (load) begin
        m_axis_ul_tlast <= read_done;
        read_beat <= read_done ? '0 : read_beat + 5'd1;
        if (read_done) begin
          read_slot <= !read_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_ul_tdata <= beat;
      m_axis_ul_tkeep <= read_done ? LAST_KEEP : 8'hFF;
    end
  end

endmodule
