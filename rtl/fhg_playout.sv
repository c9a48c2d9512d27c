module fhg_playout
  import fhg_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               hold,

  input  logic [4:0]                         prefill,
  input  logic [7:0]                         underflow_limit,

  input  logic                               lead_frame_last,
  input  logic                               lead_sample_valid,
  input  logic [4:0]                         lead_sample_index,

  input  logic                               commit,
  input  logic [7:0]                         commit_seq_id,
  output logic [BUFFER_FRAMES-1:0]           page_valid,
  output logic [7:0]                         position,
  output logic                               acquired,
  output logic                               playing,
  output logic                               underflow,
  output logic                               step,

  output logic [AXC_PER_LINK-1:0]            rd_en,
  output logic [7:0]                         rd_addr,
  input  logic [AXC_PER_LINK-1:0][31:0]      rd_data,
  output logic                               idle,

  output logic [29:0]                        dl_sample
);

  // page table: valid bits and the seq_id of each page
  logic [BUFFER_FRAMES-1:0][7:0] page_seq_id;
  logic [5:0]                    valid_count;
  logic [7:0]                    underflow_run;
  logic                          frame_playing;
  logic [4:0]                    frame_page;

  logic [4:0]  commit_page;
  logic        acquiring;
  logic [7:0]  next_position;
  logic [7:0]  stepped_position;
  logic [4:0]  next_page;
  logic        advance;
  logic        commit_plays;
  logic        prefill_met;
  logic        next_plays;
  logic [7:0]  next_run;
  logic        reacquire;
  logic [4:0]  prefill_pages;
  logic        set_valid;
  logic        clear_valid;

  assign commit_page = commit_seq_id[4:0];
  assign acquiring = commit && !acquired;
  assign next_position = position + 8'd1;
  assign next_page = next_position[4:0];
  assign prefill_pages = (prefill == '0) ? 5'd1 : prefill;

  // frame step: play on, or start once prefill pages are valid
  // the frame step sees a commit in its own cycle, for the start, the prefill count and the page it plays,
  // and an acquiring commit plays in the frame that it starts, since the table is empty until it
  assign commit_plays = commit && (acquiring || (commit_seq_id == next_position));
  assign stepped_position = acquiring ? commit_seq_id : next_position;
  assign prefill_met = (valid_count >= 6'(prefill_pages))
                    || (commit && (valid_count == 6'(prefill_pages) - 6'd1));
  assign advance = lead_frame_last && (acquired || acquiring) && (playing || prefill_met);
  assign next_plays = (page_valid[next_page] && (page_seq_id[next_page] == next_position)) || commit_plays;
  assign next_run = (underflow_run == 8'hFF) ? underflow_run : underflow_run + 8'd1;
  assign reacquire = advance && !next_plays && (underflow_limit != '0) && (next_run >= underflow_limit);

  // the depacketizer takes a stop as a step too, as a message still arriving at the stop may be acquired or dropped
  assign step = advance;

  // a commit never lands on the page freed in the same cycle, which is 32 frames behind it
  assign set_valid = commit && !reacquire;
  assign clear_valid = advance && page_valid[position[4:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_valid <= '0;
      valid_count <= '0;
      position <= '0;
      acquired <= 1'b0;
      playing <= 1'b0;
      underflow <= 1'b0;
      underflow_run <= '0;
      frame_playing <= 1'b0;
      frame_page <= '0;
    end else begin
      underflow <= advance && !next_plays;

      if (reacquire) begin
        page_valid <= '0;
        valid_count <= '0;
        acquired <= 1'b0;
        playing <= 1'b0;
        underflow_run <= '0;
        frame_playing <= 1'b0;
      end else begin
        // the set comes last, because an acquiring commit's page can be that of the P held from before the stop
        if (advance) begin
          page_valid[position[4:0]] <= 1'b0;
        end
        if (set_valid) begin
          page_valid[commit_page] <= 1'b1;
        end
        valid_count <= valid_count + 6'(set_valid) - 6'(clear_valid);

        if (acquiring) begin
          acquired <= 1'b1;
          position <= commit_seq_id - 8'd1;
        end

        if (advance) begin
          playing <= 1'b1;
          position <= stepped_position;
          frame_playing <= next_plays;
          frame_page <= stepped_position[4:0];
          underflow_run <= next_plays ? '0 : next_run;
        end
      end
    end
  end

  // seq_id entries load only on a commit, each behind its own clock gate
  for (genvar p = 0; p < BUFFER_FRAMES; p++) begin : g_page
    logic seq_clk;

    fhg_clk_gate u_seq_gate (
      .clk(clk),
      .enable(set_valid && (commit_page == 5'(p))),
      .scan_en(scan_en),
      .gated_clk(seq_clk)
    );

    logic [7:0] seq_id;

    always_ff @(posedge seq_clk) begin
      seq_id <= commit_seq_id;
    end

    assign page_seq_id[p] = seq_id;
  end

  // sram read, one sample a cycle in the lead schedule, with no read for samples past the last sram
  logic [1:0] lead_sram;
  logic       lead_read;

  assign lead_sram = lead_sample_index[4:3];
  assign lead_read = lead_sample_valid && frame_playing && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
    end else begin
      for (int a = 0; a < AXC_PER_LINK; a++) begin
        rd_en[a] <= lead_read && (lead_sram == 2'(a));
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= {frame_page, lead_sample_index[2:0]};
  end

  assign idle = !(|rd_en);

  // read data registered at the sram pins, then selected a cycle later
  logic [AXC_PER_LINK-1:0]       read_access;
  logic [AXC_PER_LINK-1:0]       read_returned;
  logic [AXC_PER_LINK-1:0][29:0] read_word;
  logic [29:0]                   selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_access <= '0;
      read_returned <= '0;
    end else begin
      read_access <= rd_en;
      read_returned <= read_access;
    end
  end

  for (genvar a = 0; a < AXC_PER_LINK; a++) begin : g_capture
    always_ff @(posedge clk) begin
      read_word[a] <= {rd_data[a][31:17], rd_data[a][15:1]};
    end
  end

  // zero unless this sram was read, so march data and held frames send zero iq
  always_comb begin
    selected = '0;
    for (int a = 0; a < AXC_PER_LINK; a++) begin
      if (read_returned[a]) begin
        selected = selected | read_word[a];
      end
    end
  end

  // broadcast sample, same stage as the transmit timing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_sample <= '0;
    end else begin
      dl_sample <= selected;
    end
  end

endmodule
