module forward_unit_tb;

  localparam int           PIXELS            = 128 * 128;
  localparam int           WORDS             = 1024;
  localparam int           CASE_ENTRIES      = 1 + PIXELS + WORDS + 1;
  localparam logic [127:0] CASE_END          = 128'h454E44;
  localparam string        FIRST_FILE        = "tests/cases/forward_ports.hex";
  localparam string        SECOND_FILE       = "tests/cases/forward_second_frame.hex";
  localparam int           RESET_CYCLES      = 40;
  localparam int           RESET_PIXEL       = 8250;   // row 64, sample 58
  localparam int           RESET_HOLD_CYCLES = 4;      // the interface's minimum
  localparam int           DONE_LATENCY      = 8512;   // last pixel's transfer to spectrum_done
  localparam int           QUIET_CYCLES      = 200;
  localparam int           FRAME_CYCLES      = 30000;  // watchdog, for each frame sent

  // DESIGN PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         pixel_valid = 1'b0;
  logic [11:0]  pixel_data = '0;
  logic         pixel_first = 1'b0;
  logic         pixel_ready;
  logic         frame_abort = 1'b0;
  logic [6:0]   config_column_offset = '0;
  logic [6:0]   config_row_offset = '0;
  logic         spectrum_write;
  logic [9:0]   spectrum_address;
  logic [127:0] spectrum_data;
  logic         spectrum_done;

  forward_unit dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .pixel_valid          (pixel_valid),
    .pixel_data           (pixel_data),
    .pixel_first          (pixel_first),
    .pixel_ready          (pixel_ready),
    .frame_abort          (frame_abort),
    .config_column_offset (config_column_offset),
    .config_row_offset    (config_row_offset),
    .spectrum_write       (spectrum_write),
    .spectrum_address     (spectrum_address),
    .spectrum_data        (spectrum_data),
    .spectrum_done        (spectrum_done)
  );

  // CASE SETTINGS
  string        case_name;
  int           frames = 1;                          // frames whose pixels are sent
  int           spectra = 1;                         // frames whose spectrum is expected
  bit           next_frame_early = 1'b0;
  bit           reset_in_frame = 1'b0;
  int           watchdog_cycles = 0;
  logic [127:0] first_data [CASE_ENTRIES];
  logic [127:0] second_data [CASE_ENTRIES];

  // RUN STATE
  real          period_ns = 0.0;
  longint       period_ps = 0;
  bit           released = 1'b0;                     // core_rst_n has risen after power-up
  bit           failed = 1'b0;
  int           reset_edges = 0;
  int           cycle = 0;                           // the cycle that the current edge ends
  int           frame = 0;                           // frame whose pixels are offered
  int           sent = 0;                            // its pixels transferred
  bit           in_reset = 1'b0;                     // core_rst_n driven 0 in a frame
  int           reset_fall_cycle = 0;                // core_rst_n driven 0 at this cycle's edge
  int           release_cycle = 0;                   // core_rst_n driven 1 at this cycle's edge
  int           refuse_first = 1;
  int           refuse_last = 2;
  bit           busy = 1'b0;                         // a frame's pixels are all in, no spectrum_done yet
  int           spectrum_frame = 0;
  int           last_pixel_cycle = 0;
  int           written = 0;
  int           last_write_cycle = 0;
  int           dones = 0;
  int           done_cycle = 0;
  logic         ready_wanted;

  task automatic fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  function automatic logic [127:0] entry(int index, int source);
    return source == 0 ? first_data[index] : second_data[index];
  endfunction

  task automatic check_file(string file, int source);
    if (entry(CASE_ENTRIES - 1, source) !== CASE_END)
      fail($sformatf("%s lacks its end marker", file));
    if (entry(0, source) > 128'h7F7F || entry(0, source)[7] || entry(0, source)[6:0] == '0
        || entry(0, source)[14:8] == '0)
      fail($sformatf("%s: offsets entry %0h is not two nonzero 7-bit offsets", file, entry(0, source)));
    for (int pixel = 0; pixel < PIXELS; pixel++)
      if (entry(1 + pixel, source) > 128'hFFF)
        fail($sformatf("%s: pixel %0d is not a 12-bit value", file, pixel));
  endtask

  // SENDER
  task automatic offer(int pixel);
    pixel_valid <= 1'b1;
    pixel_first <= (pixel == 0);
    pixel_data  <= entry(1 + pixel, frame)[11:0];
  endtask

  task automatic withdraw();
    pixel_valid <= 1'b0;
    pixel_first <= 1'b0;
    pixel_data  <= '0;
  endtask

  // Pixel 0 is offered from the edge at which core_rst_n rises and held until
  // pixel_ready takes it, so a unit that takes pixels during its two cycles of
  // refusal sees pixel 0 more than once.
  task automatic release_reset(int next_frame);
    core_rst_n <= 1'b1;
    released = 1'b1;
    in_reset = 1'b0;
    release_cycle = cycle;
    refuse_last = cycle + 2;
    frame = next_frame;
    sent = 0;
    offer(0);
  endtask

  task automatic assert_reset();
    core_rst_n <= 1'b0;
    in_reset = 1'b1;
    reset_fall_cycle = cycle;
    refuse_first = cycle + 2;
    refuse_last = 32'h7FFF_FFFF;  // until core_rst_n rises
  endtask

  function automatic string position();
    if (in_reset && cycle == reset_fall_cycle + 1)
      return "in the first cycle with core_rst_n 0";
    if (in_reset)
      return $sformatf("%0d cycles after the first edge at which core_rst_n is 0", cycle - reset_fall_cycle - 1);
    if (cycle <= release_cycle + 3)
      return $sformatf("%0d cycles after core_rst_n rose, frame %0d's pixel 0 offered",
                       cycle - release_cycle, frame);
    if (busy && pixel_valid)
      return $sformatf("%0d cycles after frame %0d's last pixel, frame %0d's pixel %0d offered",
                       cycle - last_pixel_cycle, spectrum_frame, frame, sent);
    if (busy)
      return $sformatf("%0d cycles after frame %0d's last pixel", cycle - last_pixel_cycle, spectrum_frame);
    if (pixel_valid)
      return $sformatf("frame %0d's pixel %0d offered", frame, sent);
    return $sformatf("%0d cycles after spectrum_done", cycle - done_cycle);
  endfunction

  // CASE AND CLOCK
  initial begin
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case");
    case (case_name)
      "forward_ports": ;
      "forward_next_frame": begin
        frames = 2;
        spectra = 2;
        next_frame_early = 1'b1;
      end
      "forward_reset": begin
        frames = 2;
        reset_in_frame = 1'b1;
      end
      default:
        fail($sformatf("unknown case %s", case_name));
    endcase
    watchdog_cycles = frames * FRAME_CYCLES;

    for (int index = 0; index < CASE_ENTRIES; index++) begin
      first_data[index] = '1;
      second_data[index] = '1;
    end
    $readmemh(FIRST_FILE, first_data);
    check_file(FIRST_FILE, 0);
    if (frames == 2) begin
      $readmemh(SECOND_FILE, second_data);
      check_file(SECOND_FILE, 1);
      if (second_data[0] !== first_data[0])
        fail($sformatf("%s: offsets entry %0h differs from the first frame's %0h",
                       SECOND_FILE, second_data[0], first_data[0]));
    end
    config_column_offset = first_data[0][6:0];
    config_row_offset = first_data[0][14:8];

    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < 0.01)
      fail("no +period_ns");
    wait (!failed);

    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    $display("case %s: offsets %0d and %0d, core_clk period %0d ps",
             case_name, config_column_offset, config_row_offset, period_ps);
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      core_clk = 1'b1;
      #((period_ps / 2) * 1ps);
      core_clk = 1'b0;
    end
  end

  // WATCHDOG
  initial begin
    wait (period_ps != 0);
    #((RESET_CYCLES + watchdog_cycles + 100) * period_ps * 1ps);
    fail("watchdog: the clock or the bench stopped");
  end

  // PORT CHECKS AND PIXEL SENDER
  always @(posedge core_clk) begin
    if (!released) begin
      // Power-up reset
      // pixel_ready is 0 from the cycle after the first edge. The spectrum
      // outputs are judged only once the unit's registered reset has acted.
      reset_edges++;
      if (reset_edges >= 2 && pixel_ready !== 1'b0)
        fail($sformatf("in reset, %0d cycles after the first edge: pixel_ready is %b, expected 0",
                       reset_edges - 1, pixel_ready));
      if (reset_edges > 3 && (spectrum_write || spectrum_done))
        fail($sformatf("in reset: spectrum_write %b, spectrum_done %b", spectrum_write, spectrum_done));
      if (reset_edges == RESET_CYCLES)
        release_reset(0);
    end else begin
      cycle++;

      // Ready
      if (cycle >= refuse_first && cycle <= refuse_last)
        ready_wanted = 1'b0;
      else if (busy)
        ready_wanted = spectrum_done;
      else
        ready_wanted = 1'b1;
      if (pixel_ready !== ready_wanted)
        fail($sformatf("pixel_ready is %b, expected %b, %s", pixel_ready, ready_wanted, position()));

      // Spectrum words
      if (spectrum_write) begin
        if (!busy)
          fail($sformatf("spectrum word written to address %0d with no frame complete, %s",
                         spectrum_address, position()));
        else if (written == WORDS)
          fail($sformatf("frame %0d: spectrum word written after the %0dth, address %0d",
                         spectrum_frame, WORDS, spectrum_address));
        else if (spectrum_address !== written[9:0])
          fail($sformatf("frame %0d: spectrum write %0d to address %0d",
                         spectrum_frame, written, spectrum_address));
        else if (spectrum_data !== entry(1 + PIXELS + written, spectrum_frame))
          fail($sformatf("frame %0d: spectrum word %0d: expected %032h got %032h",
                         spectrum_frame, written, entry(1 + PIXELS + written, spectrum_frame), spectrum_data));
        written++;
        last_write_cycle = cycle;
      end

      // Done
      if (spectrum_done) begin
        if (!busy)
          fail($sformatf("spectrum_done with no frame complete, %s", position()));
        else if (written != WORDS)
          fail($sformatf("frame %0d: spectrum_done after %0d of %0d spectrum words",
                         spectrum_frame, written, WORDS));
        else if (last_write_cycle >= cycle)
          fail($sformatf("frame %0d: spectrum_done in the cycle of the last spectrum write", spectrum_frame));
        else if (cycle - last_pixel_cycle != DONE_LATENCY)
          fail($sformatf("frame %0d: spectrum_done %0d cycles after the last pixel (cycle %0d), expected %0d",
                         spectrum_frame, cycle - last_pixel_cycle, last_pixel_cycle, DONE_LATENCY));
        else
          $display("frame %0d: last pixel in cycle %0d, %0d words, spectrum_done in cycle %0d (%0d cycles later)",
                   spectrum_frame, last_pixel_cycle, written, cycle, cycle - last_pixel_cycle);
        busy = 1'b0;
        dones++;
        done_cycle = cycle;
      end

      // Transfer
      if (pixel_valid && pixel_ready && !in_reset) begin
        sent++;
        if (sent == PIXELS) begin
          busy = 1'b1;
          spectrum_frame = frame;
          last_pixel_cycle = cycle;
          written = 0;
          if (next_frame_early && frame + 1 < frames) begin
            frame++;
            sent = 0;
            offer(0);
          end else begin
            withdraw();
          end
        end else begin
          offer(sent);
          if (reset_in_frame && frame == 0 && sent == RESET_PIXEL) begin
            $display("frame %0d: core_rst_n driven 0 after pixel %0d, in cycle %0d", frame, sent - 1, cycle);
            assert_reset();
          end
        end
      end

      // Reset in the frame
      // The sender is reset with the unit, so it withdraws its pixel at the
      // first edge at which core_rst_n is 0. A pixel transferred in the cycle
      // that ends there is lost with the frame.
      if (in_reset && cycle == reset_fall_cycle + 1) begin
        if (pixel_valid && pixel_ready)
          $display("frame %0d: pixel %0d transferred in the first cycle with core_rst_n 0, lost with the frame",
                   frame, sent);
        withdraw();
      end
      if (in_reset && cycle == reset_fall_cycle + RESET_HOLD_CYCLES)
        release_reset(frame + 1);

      // End of run
      if (dones == spectra && cycle == done_cycle + QUIET_CYCLES && !failed) begin
        $display("BENCH PASS");
        $finish;
      end
      if (cycle == watchdog_cycles)
        fail($sformatf("watchdog: frame %0d at %0d pixels, %0d spectrum words, %0d spectrum_done",
                       frame, sent, written, dones));
    end
  end

endmodule
