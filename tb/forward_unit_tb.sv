module forward_unit_tb;

  localparam int           PIXELS          = 128 * 128;
  localparam int           WORDS           = 1024;
  localparam int           CASE_ENTRIES    = 1 + PIXELS + WORDS + 1;
  localparam logic [127:0] CASE_END        = 128'h454E44;
  localparam int           RESET_CYCLES    = 40;
  localparam int           DONE_LATENCY    = 8512;   // last pixel's transfer to spectrum_done
  localparam int           QUIET_CYCLES    = 200;
  localparam int           WATCHDOG_CYCLES = 30000;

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

  // RUN STATE
  logic [127:0] case_data [CASE_ENTRIES];
  string        case_name;
  string        case_file;
  real          period_ns = 0.0;
  longint       period_ps = 0;
  bit           released = 1'b0;                     // core_rst_n has risen
  bit           failed = 1'b0;
  int           reset_edges = 0;
  int           cycle = 0;                           // the cycle that the current edge ends
  int           sent = 0;                            // pixels transferred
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

  // CASE AND CLOCK
  initial begin
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case");
    case_file = {"tests/cases/", case_name, ".hex"};
    for (int entry = 0; entry < CASE_ENTRIES; entry++)
      case_data[entry] = '1;
    $readmemh(case_file, case_data);
    if (case_data[CASE_ENTRIES - 1] !== CASE_END)
      fail($sformatf("%s lacks its end marker", case_file));
    if (case_data[0] > 128'h7F7F || case_data[0][7] || case_data[0][6:0] == '0 || case_data[0][14:8] == '0)
      fail($sformatf("%s: offsets entry %0h is not two nonzero 7-bit offsets", case_file, case_data[0]));
    for (int pixel = 0; pixel < PIXELS; pixel++)
      if (case_data[1 + pixel] > 128'hFFF)
        fail($sformatf("%s: pixel %0d is not a 12-bit value", case_file, pixel));
    config_column_offset = case_data[0][6:0];
    config_row_offset = case_data[0][14:8];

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

  // RESET AND FIRST PIXEL
  // Pixel 0 is offered from the edge at which core_rst_n rises and held until
  // pixel_ready takes it, so a unit that takes pixels during its two cycles of
  // refusal sees pixel 0 more than once.
  initial begin
    wait (period_ps != 0);
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n  <= 1'b1;
    released    <= 1'b1;
    pixel_valid <= 1'b1;
    pixel_first <= 1'b1;
    pixel_data  <= case_data[1][11:0];
  end

  // WATCHDOG
  initial begin
    wait (period_ps != 0);
    #((RESET_CYCLES + WATCHDOG_CYCLES + 100) * period_ps * 1ps);
    fail("watchdog: the clock or the bench stopped");
  end

  // PORT CHECKS AND PIXEL SENDER
  always @(posedge core_clk) begin
    if (!released) begin
      reset_edges++;
      if (reset_edges > 3 && (pixel_ready || spectrum_write || spectrum_done))
        fail($sformatf("in reset: pixel_ready %b, spectrum_write %b, spectrum_done %b",
                       pixel_ready, spectrum_write, spectrum_done));
    end else begin
      cycle++;

      // Ready
      if (cycle <= 2)
        ready_wanted = 1'b0;
      else if (sent < PIXELS || cycle == last_pixel_cycle + 1)
        ready_wanted = 1'b1;
      else
        ready_wanted = spectrum_done || dones != 0;
      if (pixel_ready !== ready_wanted && sent < PIXELS)
        fail($sformatf("pixel_ready is %b, expected %b, pixel %0d offered", pixel_ready, ready_wanted, sent));
      else if (pixel_ready !== ready_wanted)
        fail($sformatf("pixel_ready is %b, expected %b, %0d cycles after the last pixel",
                       pixel_ready, ready_wanted, cycle - last_pixel_cycle));

      // Sender
      if (pixel_valid && pixel_ready) begin
        sent++;
        pixel_first <= 1'b0;
        if (sent == PIXELS) begin
          last_pixel_cycle = cycle;
          pixel_valid <= 1'b0;
          pixel_data  <= '0;
        end else begin
          pixel_data <= case_data[1 + sent][11:0];
        end
      end

      // Spectrum words
      if (spectrum_write) begin
        if (written == WORDS)
          fail($sformatf("spectrum word written after the %0dth, address %0d", WORDS, spectrum_address));
        else if (spectrum_address !== written[9:0])
          fail($sformatf("spectrum write %0d to address %0d", written, spectrum_address));
        else if (spectrum_data !== case_data[1 + PIXELS + written])
          fail($sformatf("spectrum word %0d: expected %032h got %032h",
                         written, case_data[1 + PIXELS + written], spectrum_data));
        written++;
        last_write_cycle = cycle;
      end

      // Done
      if (spectrum_done) begin
        dones++;
        if (dones > 1)
          fail($sformatf("second spectrum_done, %0d cycles after the first", cycle - done_cycle));
        else if (sent != PIXELS)
          fail($sformatf("spectrum_done with %0d of %0d pixels transferred", sent, PIXELS));
        else if (written != WORDS)
          fail($sformatf("spectrum_done after %0d of %0d spectrum words", written, WORDS));
        else if (last_write_cycle >= cycle)
          fail("spectrum_done in the cycle of the last spectrum write");
        else if (cycle - last_pixel_cycle != DONE_LATENCY)
          fail($sformatf("spectrum_done %0d cycles after the last pixel (cycle %0d), expected %0d",
                         cycle - last_pixel_cycle, last_pixel_cycle, DONE_LATENCY));
        done_cycle = cycle;
      end

      // End of run
      if (dones == 1 && cycle == done_cycle + QUIET_CYCLES && !failed) begin
        $display("last pixel in cycle %0d, %0d spectrum words, spectrum_done in cycle %0d (%0d cycles later)",
                 last_pixel_cycle, written, done_cycle, done_cycle - last_pixel_cycle);
        $display("BENCH PASS");
        $finish;
      end
      if (cycle == WATCHDOG_CYCLES)
        fail($sformatf("watchdog: %0d pixels transferred, %0d spectrum words, %0d spectrum_done",
                       sent, written, dones));
    end
  end

endmodule
