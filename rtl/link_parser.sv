// Link packet parser: headers, register writes, table loads and frame words.
module link_parser
  import placer_dhr_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        head_valid,
  input  logic        head_control,
  input  logic [63:0] head_data,
  output logic        take,
  input  logic        run,
  input  logic        kz_table_valid,
  input  logic        phasor_table_valid,
  input  logic        forward_idle,
  input  logic        half_available,
  input  logic        pipeline_idle,
  input  logic        search_busy,
  input  logic        frame_pending,
  input  logic        word_wanted,
  output logic        frame_accept,
  output logic        frame_cut,
  output logic        pixel_word_push,
  output logic        register_write,
  output logic [2:0]  register_address,
  output logic [31:0] register_data,
  output logic        status_request,
  output logic [1:0]  table_clear,
  output logic [1:0]  table_set,
  output logic        kz_write,
  output logic [9:0]  kz_address,
  output logic [63:0] kz_data,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_data,
  output logic [1:0]  malformed_event,
  output logic        frame_dropped_event,
  output logic        table_refused_event,
  output logic        overflow_event
);

  typedef enum logic [2:0] {
    SKIP,
    IDLE,
    FRAME_LOAD,
    FRAME_DROP,
    KZ_LOAD,
    KZ_DROP,
    PHASOR_LOAD,
    PHASOR_DROP
  } state_t;

  localparam logic [11:0] FRAME_LAST = 12'(FRAME_WORDS - 1);
  localparam logic [11:0] KZ_LAST = 12'(KZ_TABLE_WORDS - 1);
  localparam logic [11:0] PHASOR_LAST = 12'(PHASOR_TABLE_WORDS - 1);

  state_t      state;
  state_t      state_next;
  logic [11:0] word_count;
  logic        stray_run;

  // PHASOR HOLD
  logic        hold_valid;
  logic        hold_second;
  logic [6:0]  hold_index;
  logic [63:0] hold_data;
  logic        hold_emit;

  // HEADER DECODE
  logic [7:0] header_type;
  logic [7:0] header_field;
  logic       is_frame;
  logic       is_register;
  logic       is_table;
  logic       is_marker;
  logic       address_used;
  logic       table_known;
  logic       header_malformed;
  logic       packet_open;
  logic       frame_room;
  logic       table_allowed;

  assign header_type = head_data[63:56];
  assign header_field = head_data[55:48];
  assign is_frame = header_type == TYPE_FRAME;
  assign is_register = header_type == TYPE_REGISTER;
  assign is_table = header_type == TYPE_TABLE;
  assign is_marker = header_type == TYPE_OVERFLOW;
  assign address_used = header_field[7:3] == 5'd0;
  assign table_known = header_field[7:1] == 7'd0;
  assign header_malformed = ~is_marker & ~is_frame & ~(is_register & address_used) & ~(is_table & table_known);
  assign packet_open = state != SKIP && state != IDLE;

  // The frame being cut in this cycle frees its half and the forward unit, so
  // a frame header that cuts an accepted frame needs no other room.
  assign frame_room = state == FRAME_LOAD || (forward_idle && half_available && !frame_pending);
  assign table_allowed = ~run & pipeline_idle & ~search_busy;

  // WORD TAKE
  // Headers wait for the phasor hold to drain, so a later table header or a
  // link reset never meets a half-written phasor word. They also wait while a
  // register write stands in the station, so the next header sees the new
  // RUN value and a status request queued after it counts its refusal.
  logic take_header;
  logic take_data;
  logic data_ready;

  always_comb begin
    case (state)
      FRAME_LOAD: data_ready = word_wanted;
      PHASOR_LOAD: data_ready = ~hold_valid | hold_second;
      default: data_ready = 1'b1;
    endcase
  end

  assign take = head_valid & ~reset & (head_control ? ~hold_valid & ~register_write : data_ready);
  assign take_header = take & head_control;
  assign take_data = take & ~head_control;

  logic last_word;

  always_comb begin
    case (state)
      FRAME_LOAD, FRAME_DROP: last_word = word_count == FRAME_LAST;
      KZ_LOAD, KZ_DROP: last_word = word_count == KZ_LAST;
      default: last_word = word_count == PHASOR_LAST;
    endcase
  end

  // PACKET DECISIONS
  assign frame_cut = take_header & (state == FRAME_LOAD);
  assign frame_accept = take_header & is_frame & run & kz_table_valid & phasor_table_valid & frame_room;
  assign pixel_word_push = take_data & (state == FRAME_LOAD);

  // REGISTER FILE STATION
  // The register file is placed in the strip, far from the receive FIFO, so
  // the register write and the table-flag pulses leave the parser registered.
  logic       register_write_next;
  logic [1:0] table_clear_next;
  logic [1:0] table_set_next;

  assign register_write_next = take_header & is_register & address_used & (header_field[2:0] != REG_STATUS_REQUEST[2:0]);
  assign table_clear_next[0] = take_header & is_table & table_known & ~header_field[0] & table_allowed;
  assign table_clear_next[1] = take_header & is_table & table_known & header_field[0] & table_allowed;
  assign table_set_next[0] = take_data & (state == KZ_LOAD) & last_word;
  assign table_set_next[1] = hold_emit & hold_second & (hold_index == PHASOR_LAST[6:0]);

  always_ff @(posedge clock) begin
    if (reset) begin
      register_write <= 1'b0;
      table_clear <= 2'd0;
      table_set <= 2'd0;
    end else begin
      register_write <= register_write_next;
      table_clear <= table_clear_next;
      table_set <= table_set_next;
    end
  end

  always_ff @(posedge clock) begin
    if (register_write_next) begin
      register_address <= header_field[2:0];
      register_data <= head_data[31:0];
    end
  end

  // EVENTS
  logic cut_short;
  logic header_bad;
  logic stray_start;

  assign cut_short = take_header & packet_open;
  assign header_bad = take_header & header_malformed;
  assign stray_start = take_data & (state == IDLE) & ~stray_run;
  assign malformed_event = {1'b0, cut_short} + {1'b0, header_bad} + {1'b0, stray_start};
  assign frame_dropped_event = take_header & is_frame & ~frame_accept;
  assign table_refused_event = take_header & is_table & table_known & ~table_allowed;
  assign overflow_event = take_header & is_marker;

  // NEXT STATE
  always_comb begin
    state_next = state;
    if (take_header) begin
      if (is_marker) begin
        if (packet_open)
          state_next = SKIP;
      end else if (is_frame) begin
        if (frame_accept)
          state_next = FRAME_LOAD;
        else
          state_next = FRAME_DROP;
      end else if (is_register && address_used) begin
        state_next = IDLE;
      end else if (is_table && table_known && !header_field[0]) begin
        if (table_allowed)
          state_next = KZ_LOAD;
        else
          state_next = KZ_DROP;
      end else if (is_table && table_known) begin
        if (table_allowed)
          state_next = PHASOR_LOAD;
        else
          state_next = PHASOR_DROP;
      end else begin
        state_next = SKIP;
      end
    end else if (take_data && packet_open && last_word) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= SKIP;
      word_count <= 12'd0;
      stray_run <= 1'b0;
    end else begin
      state <= state_next;
      if (take_header)
        word_count <= 12'd0;
      else if (take_data)
        word_count <= word_count + 12'd1;
      if (take_header)
        stray_run <= 1'b0;
      else if (take_data && state == IDLE)
        stray_run <= 1'b1;
    end
  end

  // STATUS REQUEST
  // Registered once, so that the status record sees the counts of every
  // event up to and including its own header.
  always_ff @(posedge clock) begin
    if (reset)
      status_request <= 1'b0;
    else
      status_request <= take_header & is_register & address_used & (header_field[2:0] == REG_STATUS_REQUEST[2:0]);
  end

  // WAVENUMBER TABLE WORDS
  always_ff @(posedge clock) begin
    if (reset)
      kz_write <= 1'b0;
    else
      kz_write <= take_data & (state == KZ_LOAD);
  end

  always_ff @(posedge clock) begin
    if (take_data && state == KZ_LOAD) begin
      kz_address <= word_count[9:0];
      kz_data <= head_data;
    end
  end

  // PHASOR ENTRIES
  assign hold_emit = hold_valid & ~reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_second <= 1'b0;
    end else if (take_data && state == PHASOR_LOAD) begin
      hold_valid <= 1'b1;
      hold_second <= 1'b0;
    end else if (hold_valid) begin
      hold_valid <= ~hold_second;
      hold_second <= ~hold_second;
    end
  end

  always_ff @(posedge clock) begin
    if (take_data && state == PHASOR_LOAD) begin
      hold_index <= word_count[6:0];
      hold_data <= head_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      table_write <= 1'b0;
    else
      table_write <= hold_emit;
  end

  always_ff @(posedge clock) begin
    if (hold_valid) begin
      table_address <= {hold_index, hold_second};
      table_data <= hold_second ? hold_data[63:32] : hold_data[31:0];
    end
  end

endmodule
