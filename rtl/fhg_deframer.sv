module fhg_deframer
  import fhg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] rx_data,
  input  logic        rx_k,
  input  logic        rx_error,
  input  logic        rx_valid,
  output logic        sync_lost,
  output logic        hyperframe_received,
  output logic        iq_valid,
  output logic [4:0]  iq_index,
  output logic [7:0]  iq_frame,
  output logic [31:0] iq_data,
  output logic [7:0]  rx_hfn,
  output logic [11:0] rx_bfn,
  output logic        rx_error_pulse,
  output logic        sync_loss_pulse
);

  logic        in_sync;
  logic [4:0]  word_count;
  logic [7:0]  frame_count;
  logic [6:0]  stall_cycles;
  logic [7:0]  bfn_low;
  logic        confirming;
  logic        old_position;
  logic [12:0] confirm_count;
  logic [1:0]  bad_hyperframes;

  logic        k28_5;
  logic        hyperframe_start;
  logic        confirm_point;
  logic        counting;
  logic        returned;
  logic        confirmed;
  logic        acquired;
  logic        confirm_failed;
  logic        confirm_start;
  logic        word_in_sync;
  logic        frame_complete;
  logic        misplaced;
  logic        missed;
  logic        timed_out;
  logic        control_word;
  logic        control_clk;

  assign k28_5 = rx_k && (rx_data[7:0] == K28_5) && !rx_error;
  assign hyperframe_start = (word_count == 5'd0) && (frame_count == 8'd0);
  assign confirm_point = (confirm_count == 13'd0);
  assign counting = (in_sync || old_position) && rx_valid;
  assign word_in_sync = in_sync && rx_valid;
  assign frame_complete = word_in_sync && (word_count == 5'd31);

  // out of sync: back to the old position, or a new one confirmed a hyperframe on
  assign returned = old_position && rx_valid && hyperframe_start && k28_5;
  assign confirmed = confirming && rx_valid && confirm_point && k28_5;
  assign acquired = returned || confirmed;
  assign confirm_failed = confirming && rx_valid && confirm_point && !k28_5;
  assign confirm_start = misplaced || (!in_sync && rx_valid && k28_5 && !acquired);

  // in sync: a bad expected K28.5 is ridden through twice, a misplaced one drops sync at once
  assign misplaced = word_in_sync && !hyperframe_start && k28_5;
  assign missed = word_in_sync && hyperframe_start && !k28_5;
  assign timed_out = in_sync && !frame_complete && (stall_cycles == 7'(2 * CYCLES_PER_BF - 1));
  assign sync_lost = misplaced || (missed && (bad_hyperframes == 2'd2)) || timed_out;
  assign hyperframe_received = word_in_sync && hyperframe_start && k28_5;
  assign control_word = word_in_sync && !sync_lost && (word_count == 5'd0);

  // hyperframe synchronization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_sync <= 1'b0;
      confirming <= 1'b0;
      old_position <= 1'b0;
      word_count <= 5'd0;
      frame_count <= 8'd0;
      stall_cycles <= 7'd0;
    end else begin
      if (acquired) begin
        in_sync <= 1'b1;
      end else if (sync_lost) begin
        in_sync <= 1'b0;
      end

      if (acquired || confirm_failed) begin
        confirming <= 1'b0;
      end else if (confirm_start) begin
        confirming <= 1'b1;
      end

      if (misplaced) begin
        old_position <= 1'b1;
      end else if (rx_valid && hyperframe_start) begin
        old_position <= 1'b0;
      end

      if (acquired) begin
        word_count <= 5'd1;
        frame_count <= 8'd0;
      end else if (counting) begin
        word_count <= word_count + 5'd1;
        if (word_count == 5'd31) begin
          frame_count <= frame_count + 8'd1;
        end
      end

      if (acquired || frame_complete) begin
        stall_cycles <= 7'd0;
      end else if (in_sync) begin
        stall_cycles <= stall_cycles + 7'd1;
      end
    end
  end

  // Neither register is reset, to keep loads off rst_n. Each is loaded before it is read:
  // the count when a confirm starts, the bad count when sync is taken.
  always_ff @(posedge clk) begin
    if (confirm_start) begin
      confirm_count <= 13'd1;
    end else if (confirming && rx_valid) begin
      confirm_count <= confirm_count + 13'd1;
    end

    if (acquired || hyperframe_received) begin
      bad_hyperframes <= 2'd0;
    end else if (missed) begin
      bad_hyperframes <= bad_hyperframes + 2'd1;
    end
  end

  // iq words to the unpacker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iq_valid <= 1'b0;
    end else begin
      iq_valid <= word_in_sync && !sync_lost && (word_count >= 5'd2);
    end
  end

  always_ff @(posedge clk) begin
    iq_index <= word_count - 5'd2;
    iq_frame <= frame_count;
    iq_data <= rx_data;
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_error_pulse <= 1'b0;
      sync_loss_pulse <= 1'b0;
    end else begin
      rx_error_pulse <= rx_valid && rx_error;
      sync_loss_pulse <= sync_lost;
    end
  end

  // received hfn and bfn, loaded three times a hyperframe
  fhg_clk_gate u_control_gate (
    .clk(clk),
    .enable(control_word || !rst_n),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      rx_hfn <= 8'd0;
      rx_bfn <= 12'd0;
      bfn_low <= 8'd0;
    end else begin
      case (frame_count)
        8'd1: rx_hfn <= rx_data[7:0];
        8'd2: bfn_low <= rx_data[7:0];
        8'd3: rx_bfn <= {rx_data[3:0], bfn_low};
        default: ;
      endcase
    end
  end

endmodule
