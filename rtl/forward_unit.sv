// Forward-spectrum partition: row and column transforms through a corner-turn.
module forward_unit (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         pixel_valid,
  input  logic [11:0]  pixel_data,
  input  logic         pixel_first,
  output logic         pixel_ready,
  input  logic         frame_abort,
  input  logic [6:0]   config_column_offset,
  input  logic [6:0]   config_row_offset,
  output logic         spectrum_write,
  output logic [9:0]   spectrum_address,
  output logic [127:0] spectrum_data,
  output logic         spectrum_done
);

  typedef enum logic [2:0] {
    IDLE,
    ROW,
    ROW_FLUSH,
    ROW_DRAIN,
    COLUMN,
    COLUMN_FLUSH,
    COLUMN_DRAIN
  } state_t;

  logic               reset;
  logic               pixel_valid_q;
  logic [11:0]        pixel_data_q;
  logic               pixel_first_q;
  logic               frame_abort_q;
  logic [6:0]         config_column_offset_q;
  logic [6:0]         config_row_offset_q;

  state_t             state;
  state_t             state_next;
  logic               discard;
  logic               frame_start;
  logic               pixel_accept;
  logic               last_sample;
  logic               sample_step;
  logic [6:0]         sample_count;
  logic [6:0]         line_count;
  logic [6:0]         column_offset;
  logic [6:0]         row_offset;
  logic [6:0]         carrier_index;
  logic [6:0]         carrier_step;

  logic               datapath_clock;
  logic               column_issue;
  logic               column_valid;
  logic               column_valid_d;
  logic               column_zero;
  logic               column_zero_d;
  logic [6:0]         column_carrier;
  logic [6:0]         column_carrier_d;
  logic [31:0]        read_data;

  logic               mixer_valid;
  logic signed [15:0] mixer_real;
  logic signed [15:0] mixer_imag;
  logic [6:0]         mixer_carrier;
  logic               mixed_valid;
  logic signed [15:0] mixed_real;
  logic signed [15:0] mixed_imag;

  logic               fft_valid;
  logic signed [15:0] fft_real;
  logic signed [15:0] fft_imag;

  logic               output_active;
  logic               output_column;
  logic [7:0]         skip_count;
  logic [6:0]         position;
  logic [6:0]         block;
  logic               take;
  logic               keep;
  logic               word_complete;
  logic               phase_end;
  logic               row_done;
  logic               column_done;
  logic [10:0]        word_address;
  logic               corner_write;

  assign scan_out = '0;

  // BOUNDARY INPUTS
  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
    pixel_valid_q <= pixel_valid;
    pixel_data_q <= pixel_data;
    pixel_first_q <= pixel_first;
    frame_abort_q <= frame_abort;
    config_column_offset_q <= config_column_offset;
    config_row_offset_q <= config_row_offset;
  end

  // FRAME CONTROL
  assign discard = reset || frame_abort_q;
  assign frame_start = state == IDLE && pixel_valid_q && pixel_first_q && !discard;
  assign pixel_accept = frame_start || (state == ROW && pixel_valid_q && !discard);
  assign last_sample = sample_count == 7'd127;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (frame_start)
          state_next = ROW;
      ROW:
        if (pixel_accept && last_sample && line_count == 7'd127)
          state_next = ROW_FLUSH;
      ROW_FLUSH:
        if (last_sample)
          state_next = ROW_DRAIN;
      ROW_DRAIN:
        if (row_done)
          state_next = COLUMN;
      COLUMN:
        if (last_sample && line_count == 7'd63)
          state_next = COLUMN_FLUSH;
      COLUMN_FLUSH:
        if (last_sample)
          state_next = COLUMN_DRAIN;
      COLUMN_DRAIN:
        if (column_done)
          state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
    if (discard)
      state_next = IDLE;
  end

  always_ff @(posedge core_clk) begin
    if (reset)
      state <= IDLE;
    else
      state <= state_next;
  end

  // PIXEL READY
  // Pixels are taken by count, never stalled, so pixel_ready falls only after
  // the frame's 16,384th pixel, in the second cycle after it at the port. A
  // sender that sees pixel_ready through its own register therefore has no
  // pixel of the frame left to send when it falls. It rises with
  // spectrum_done and stays high through an abort.
  always_ff @(posedge core_clk) begin
    if (reset)
      pixel_ready <= 1'b0;
    else
      pixel_ready <= state_next == IDLE || state_next == ROW;
  end

  // SAMPLE AND LINE COUNTS
  assign sample_step = pixel_accept || state == ROW_FLUSH || state == COLUMN || state == COLUMN_FLUSH;

  always_ff @(posedge core_clk) begin
    if (discard) begin
      sample_count <= '0;
      line_count <= '0;
    end else if (sample_step) begin
      sample_count <= sample_count + 1'b1;
      if (state == COLUMN && last_sample && line_count == 7'd63)
        line_count <= '0;
      else if ((state == ROW || state == COLUMN) && last_sample)
        line_count <= line_count + 1'b1;
    end
  end

  // CARRIER
  always_ff @(posedge core_clk) begin
    if (frame_start) begin
      column_offset <= config_column_offset_q;
      row_offset <= config_row_offset_q;
    end
  end

  always_comb begin
    if (state == IDLE)
      carrier_step = config_column_offset_q;
    else if (state == COLUMN)
      carrier_step = row_offset;
    else
      carrier_step = column_offset;
  end

  always_ff @(posedge core_clk) begin
    if (discard)
      carrier_index <= '0;
    else if (pixel_accept || state == COLUMN)
      carrier_index <= last_sample ? 7'd0 : carrier_index + carrier_step;
  end

  // DATAPATH CLOCK
  clock_gate u_datapath_gate (
    .clock        (core_clk),
    .enable       (state != IDLE || frame_start),
    .test_enable  (scan_en),
    .reset_active (reset),
    .gated_clock  (datapath_clock)
  );

  // COLUMN READ
  // Flush zeros take the read path too, so they stay behind the last sample.
  assign column_issue = state == ROW_FLUSH || state == COLUMN || state == COLUMN_FLUSH;

  always_ff @(posedge core_clk) begin
    if (discard) begin
      column_valid <= 1'b0;
      column_valid_d <= 1'b0;
    end else begin
      column_valid <= column_issue;
      column_valid_d <= column_valid;
    end
    column_zero <= state != COLUMN;
    column_zero_d <= column_zero;
  end

  always_ff @(posedge datapath_clock) begin
    column_carrier <= carrier_index;
    column_carrier_d <= column_carrier;
  end

  forward_corner_turn u_corner_turn (
    .clock          (core_clk),
    .datapath_clock (datapath_clock),
    .write          (corner_write),
    .write_address  (word_address),
    .write_data     (spectrum_data),
    .read           (state == COLUMN),
    .read_address   ({sample_count, line_count[5:2]}),
    .read_sample    (line_count[1:0]),
    .read_data      (read_data)
  );

  // CARRIER MIXER
  assign mixer_valid = pixel_accept || column_valid_d;
  assign mixer_real = !column_valid_d ? {1'b0, pixel_data_q, 3'b000} : column_zero_d ? 16'sd0 : read_data[15:0];
  assign mixer_imag = column_valid_d && !column_zero_d ? read_data[31:16] : 16'sd0;
  assign mixer_carrier = column_valid_d ? column_carrier_d : carrier_index;

  carrier_mixer u_mixer (
    .clock          (core_clk),
    .datapath_clock (datapath_clock),
    .clear          (discard),
    .sample_valid   (mixer_valid),
    .sample_real    (mixer_real),
    .sample_imag    (mixer_imag),
    .carrier_index  (mixer_carrier),
    .mixed_valid    (mixed_valid),
    .mixed_real     (mixed_real),
    .mixed_imag     (mixed_imag)
  );

  // FFT
  forward_fft u_fft (
    .clock          (core_clk),
    .datapath_clock (datapath_clock),
    .clear          (discard),
    .test_enable    (scan_en),
    .reset_active   (reset),
    .in_valid       (mixed_valid),
    .in_real        (mixed_real),
    .in_imag        (mixed_imag),
    .out_valid      (fft_valid),
    .out_real       (fft_real),
    .out_imag       (fft_imag)
  );

  // OUTPUT ORDER
  // The first 127 outputs of a frame are pipeline fill, and the 128 after the
  // last row are the transform of the row flush.
  assign take = fft_valid && output_active && skip_count == 8'd0;
  assign keep = take && !position[0];
  assign word_complete = keep && position[2:1] == 2'd3;
  assign phase_end = take && position == 7'd127 && block == (output_column ? 7'd63 : 7'd127);
  assign row_done = phase_end && !output_column;
  assign column_done = phase_end && output_column;

  always_ff @(posedge core_clk) begin
    if (discard) begin
      output_active <= 1'b0;
    end else if (frame_start) begin
      output_active <= 1'b1;
      output_column <= 1'b0;
      skip_count <= 8'd127;
      position <= '0;
      block <= '0;
    end else if (fft_valid && output_active) begin
      if (skip_count != 8'd0) begin
        skip_count <= skip_count - 1'b1;
      end else if (row_done) begin
        output_column <= 1'b1;
        skip_count <= 8'd128;
        position <= '0;
        block <= '0;
      end else if (column_done) begin
        output_active <= 1'b0;
      end else begin
        position <= position + 1'b1;
        if (position == 7'd127)
          block <= block + 1'b1;
      end
    end
  end

  // GATHER
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_clock;
    logic [31:0] slot_data;

    clock_gate u_slot_gate (
      .clock        (core_clk),
      .enable       (keep && position[2:1] == 2'(slot)),
      .test_enable  (scan_en),
      .reset_active (reset),
      .gated_clock  (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data <= {fft_imag, fft_real};
    end

    if (slot == 3) begin : g_address
      always_ff @(posedge slot_clock) begin
        word_address <= {block, position[6:3]};
      end
    end
  end

  // WORD WRITES
  always_ff @(posedge core_clk) begin
    if (discard) begin
      corner_write <= 1'b0;
      spectrum_write <= 1'b0;
      spectrum_done <= 1'b0;
    end else begin
      corner_write <= word_complete && !output_column;
      spectrum_write <= word_complete && output_column;
      spectrum_done <= column_done;
    end
  end

  assign spectrum_data = {g_slot[3].slot_data, g_slot[2].slot_data, g_slot[1].slot_data, g_slot[0].slot_data};
  assign spectrum_address = word_address[9:0];

endmodule
